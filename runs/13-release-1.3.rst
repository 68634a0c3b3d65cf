=====================================
Run 13: release 1.3, the speed grade
=====================================

Release 1.3 is a speed grade 10% faster than specified, with ``core_clk`` at
7.5 ns and ``readout_clk`` at 9.0 ns, so that rows arrive at 111.1 Mpixel/s
and still in 768 core clocks each. It is a new base layout with its ECO
revision and its A1 metal-only respin, each made by its script on the new
base. The testbench of release 1.2.1 is unchanged. The "before" side of every
table is release 1.2.1's base timed at the grade (Run 13, before).

1 Constraints
=============

Only the two periods of the func constraints changed, to 7.500 and 9.000 ns.
Synthesis reads the same constraints, so the netlist was mapped for the
grade. The bounds that follow from the periods are as follows (ns).

================================== ============= =========
Bound                              Specified     Grade
================================== ============= =========
``core_clk`` period                8.333         7.5
``readout_clk`` period             10.0          9.0
test ports (50% of ``core_clk``)   4.1665        3.75
readout scan ports (50%)           5.0           4.5
crossings and resets, max delay    8.333         7.5
ingress and egress budgets         4.0, 3.3      4.0, 3.3
shift period, both clocks          40            40
================================== ============= =========

No exception was added, and the uncertainty, OCV derates and corners are
unchanged.

2 Closure
=========

Each idea was judged on the placed and clock-tree base with the grade's
constraints (``make stage-classes STAGE=cts``, placement wires) before any
routing. The decided runs were as follows.

.. list-table:: Decided runs
   :header-rows: 1

   * - Run
     - Change
     - Judged at
     - Result
   * - 13.1
     - grade constraints, SRAM clock lead 0.80 ns (was 0.30)
     - clock tree: read +0.326, loops +1.400 / +1.006 / +0.909 ns
     - sign-off timing met on the first route, setup +0.313 ns, hold
       +0.110 ns, but the hand-off view of ``mem_test_en`` was 51.5 ps off
       the layout at every corner
   * - 13.2
     - port buffer at the pin in front of a lone buffer farther than 50 um
     - clock tree, then route
     - setup +0.299 ns, hold +0.108 ns, views within 4.7 ps; this is the
       release layout

The SRAM read failed first at the grade. Its worst path had 4 ps of wire, so
placement could not help, and the lead of the macro clocks over their
capture registers had to carry it. The lead was derived from the read path
and the register paths into the macro inputs at the slow and fast corners
(Samphire-PUE Specification, section 12.1), which gave a window of 0.28 to
1.65 ns for the derated lead on the worst paths. The tree now aims at 0.80 ns
at the slow corner, and routed the lead is 0.82 to 0.93 ns there and 0.32 to
0.39 ns at the fast corner. No RTL change was needed.

The 8 other failing endpoints of release 1.2.1 were all in the cost unit,
from ``weight_q[2]`` to bits of the ``costs`` register, with 30 to 33 cells in
one cycle and three repair buffers in series (Run 13, before, section 4).
Their cause was logic depth mapped for 8.333 ns. Synthesis now maps for
7.5 ns, and the same paths keep +0.418 ns (``costs[5]``, worst of them) on
the new base.

In run 13.1 the placement repair had put a ``sg13g2_buf_1`` on
``mem_test_en`` 1.1 mm from its pin. The clock-tree script keeps an input's
lone buffer as its port buffer, so the chip's driver saw the whole wire
(229 fF, 0.73 ns slew at the slow corner), which the timing view holds as a
lumped load, and the view was up to 51.5 ps off. A lone buffer farther than
``PORT_BUFFER_REACH`` (50 um) now gets a port buffer in front of it. The
output ports whose registers lie far from the pins (``mem_test_fail``,
``mem_test_done``, ``scan_out``) have a driver of their own, and their views
agree within the limit.

The figures before and after are given in the following table.

.. list-table:: Release 1.2.1's base and release 1.3's at 7.5 / 9 ns (slow setup, fast hold; ns unless stated)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup (failing endpoints, TNS)
     - -0.359 (66, -7.773)
     - +0.299 (0)
   * - SRAM read
     - -0.359 (58, -7.106)
     - +0.299
   * - outside the classes
     - -0.152 (8, -0.667)
     - met
   * - loops, forward / reverse / top-down
     - +0.676 / +0.635 / +0.723
     - +1.310 / +1.107 / +1.006
   * - SRAM input setup
     - +1.541
     - +0.529
   * - SRAM read, capture less launch clock (derated)
     - +0.036
     - +0.581
   * - SRAM clock lead, slow corner, nominal
     - 0.30 aimed
     - 0.82 to 0.93 (0.80 aimed)
   * - ingress / egress setup
     - +0.887 / +1.480
     - +0.961 / +1.262
   * - worst hold
     - +0.112
     - +0.108
   * - SRAM input hold
     - +0.126
     - +0.108
   * - insertion at the registers, slow / typ / fast, mean
     - 3.281 / 2.022 / 1.313
     - 3.247 / 1.996 / 1.293
   * - insertion at the macros, slow, mean
     - 2.877
     - 2.379
   * - tree depth, registers, cells from the port
     - 18 to 23
     - 18 to 23
   * - register skew, slow (ps)
     - 132
     - 103
   * - hold buffers (scan, SRAM input, register, ingress, egress, loops)
     - 2,160 (1,018, 780, 218, 59, 72, 13)
     - 1,049 (571, 214, 126, 88, 50, 0)
   * - power, workload (mW)
     - 51.561 at 8.333 / 10 ns
     - 57.207

Release 1.2.1's SRAM input hold buffers were 568 on short paths and 212 for
the repair's margin. With the longer lead no SRAM input path is short at the
fast corner, and the 214 left are there for the margin alone (hold buffers
by class and cause from ``make faster-clocks``). The scan hold buffers fell
from 1,018 to 571 with the new netlist and placement.

Power by class at the grade is given below, beside release 1.2.1's at the
specified clocks (run 11, which release 1.2.1 kept). Every class grows
within a few percent of the clocks' 11.1%, and the total by 10.9%, inside
the goal of 58.4 mW.

========================================== ============= =============
Class (mW)                                 1.2.1, 8.333  1.3, 7.5
========================================== ============= =============
clock network                              9.307         10.309
register clock pins                        8.267         9.223
register data                              4.810         5.363
SRAM macros, all ten                       24.568        27.279
combinational                              4.599         5.025
leakage                                    0.010         0.010
total                                      51.561        57.207
========================================== ============= =============

3 Loop reserve for the late change
==================================

The ECO cost the loops 0.20 to 0.22 ns (forward, reverse) and 0.48 ns
(top-down) in release 1.2. Before the base was routed, the ECO script ran
on the grade's clock-tree base (``make eco-trial``), stopped after its
repairs and was timed on placement wires. Its loops kept at least 0, as
required, and the routed base keeps more than the reserve of 0.40 ns
(forward, reverse) and 0.55 ns (top-down).

.. list-table:: Loop slack at the slow corner (ns)
   :header-rows: 1

   * - Loop
     - Base, clock tree
     - ECO trial, clock tree
     - Base, routed
     - ECO, routed
     - A1, routed
   * - forward
     - +1.400
     - +1.121
     - +1.310
     - +1.009
     - +1.310
   * - reverse
     - +1.006
     - +0.818
     - +1.107
     - +0.848
     - +1.107
   * - top-down
     - +0.909
     - +0.738
     - +1.006
     - +0.760
     - +1.005

The routed ECO cost 0.30, 0.26 and 0.25 ns.

4 The specified grade
=====================

The routed base was timed at the specified clocks by ``make faster-clocks``,
whose first case is the sign-off case read from the func constraints and
held to the sign-off command's figures within 5 ps. Every class meets at
every case, and hold does not depend on the periods.

.. list-table:: Worst setup slack at the slow corner by class, routed base of release 1.3 (ns)
   :header-rows: 1

   * - Class
     - 7.5 / 9 (sign-off)
     - 8.333 / 10
     - 7.5 / 10
     - 7.5 / 8
   * - every endpoint
     - +0.299
     - +1.132
     - +0.299
     - +0.299
   * - loops, forward / reverse / top-down
     - +1.310 / +1.107 / +1.006
     - +2.143 / +1.940 / +1.839
     - same as 7.5 / 9
     - same as 7.5 / 9
   * - SRAM read
     - +0.299
     - +1.132
     - +0.299
     - +0.299
   * - SRAM input
     - +0.529
     - +1.362
     - +0.529
     - +0.529
   * - ingress
     - +0.961
     - +1.778
     - +0.961
     - +0.961
   * - egress
     - +1.262
     - +1.678
     - +1.262
     - +1.262
   * - clock gate
     - +2.026
     - +2.859
     - +2.026
     - +1.821
   * - scan data
     - +1.960
     - +2.377
     - +1.960
     - +1.960
   * - hold, every endpoint, fast
     - +0.108
     - +0.108
     - +0.108
     - +0.108

The 8 ns readout meets timing, but the testbench rules it out on latency
(Samphire-PUE Design Review, row Z1).
