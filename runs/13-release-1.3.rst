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
     - setup +0.299 ns, hold +0.108 ns, views within 4.7 ps, but the
       floorplan check failed: 38 spare islands, 2.24% of the placed cells,
       over the band of 1 to 2%
   * - 13.3
     - spare cover: an island is removed where a neighbour moved to a new
       centre covers both islands' own bins
     - placement (floorplan check), clock tree: read +0.325, loops +1.289 /
       +1.302 / +0.907 ns
     - 31 islands, 1.84%, farthest unit cell 197.3 um; setup +0.343 ns,
       hold +0.109 ns, views within 4.8 ps. This is the release layout.

Two other cover settings were tried at placement in 13.2 and dropped: bins
of 5 um gave 36 islands (2.12%), and weighting the greedy cover by occupied
bins instead of cells gave 36 at 10 um and 35 at 5 um. With the removal
step the weighting makes no difference (31 islands either way), so the
cover keeps its weighting by cells.

The SRAM read failed first at the grade. Its worst path had 4 ps of wire, so
placement could not help, and the lead of the macro clocks over their
capture registers had to carry it. The lead was derived from the read path
and the register paths into the macro inputs at the slow and fast corners
(Samphire-PUE Specification, section 12.1), which on the release layout
gives a window of 0.24 to 2.11 ns for the derated lead on the worst paths.
The tree aims at 0.80 ns at the slow corner, and routed the lead is 0.83 to
0.93 ns there and 0.33 to 0.39 ns at the fast corner (``make
clock-report``). No RTL change was needed.

The 8 other failing endpoints of release 1.2.1 were all in the cost unit,
from ``weight_q[2]`` to bits of the ``costs`` register, with 30 to 33 cells in
one cycle and three repair buffers in series (Run 13, before, section 4).
Their cause was logic depth mapped for 8.333 ns. Synthesis now maps for
7.5 ns, and the paths from ``weight_q`` to ``costs`` keep +0.385 ns or more
on the release layout (``costs[17]`` worst, sign-off parasitics).

In run 13.1 the placement repair had put a ``sg13g2_buf_1`` on
``mem_test_en`` 1.1 mm from its pin. The clock-tree script keeps an input's
lone buffer as its port buffer, so the chip's driver saw the whole wire
(229 fF, 0.73 ns slew at the slow corner), which the timing view holds as a
lumped load, and the view was up to 51.5 ps off. A lone buffer farther than
``PORT_BUFFER_REACH`` (50 um) now gets a port buffer in front of it. The
output ports whose registers lie far from the pins (``mem_test_fail``,
``mem_test_done``, ``scan_out``) have a driver of their own, and their views
agree within the limit.

In run 13.2 the netlist mapped for 7.5 ns spread the unit logic so that the
greedy cover of the spare islands needed 38 islands, and ``make
check-floorplan`` failed on the share. The greedy order leaves islands
where two neighbours together cover bins that one of them, moved, covers
alone, and the new step removes such islands until none is left. The
islands are placed before the clock tree, so the tree and the routing were
built again, and every layout figure below is from run 13.3.

The figures before and after are given in the following table.

.. list-table:: Release 1.2.1's base and release 1.3's at 7.5 / 9 ns (slow setup, fast hold; ns unless stated)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup (failing endpoints, TNS)
     - -0.359 (66, -7.773)
     - +0.343 (0)
   * - SRAM read
     - -0.359 (58, -7.106)
     - +0.343
   * - outside the classes
     - -0.152 (8, -0.667)
     - met
   * - loops, forward / reverse / top-down
     - +0.676 / +0.635 / +0.723
     - +1.236 / +1.101 / +1.028
   * - SRAM input setup
     - +1.541
     - +0.962
   * - SRAM read, capture less launch clock (derated)
     - +0.036
     - +0.584
   * - SRAM clock lead, slow corner, nominal
     - 0.30 aimed
     - 0.83 to 0.93 (0.80 aimed)
   * - ingress / egress setup
     - +0.887 / +1.480
     - +0.878 / +1.435
   * - worst hold
     - +0.112
     - +0.109
   * - SRAM input hold
     - +0.126
     - +0.109
   * - insertion at the registers, slow / typ / fast, mean
     - 3.281 / 2.022 / 1.313
     - 3.236 / 1.991 / 1.290
   * - insertion at the macros, slow, mean
     - 2.877
     - 2.360
   * - tree depth, registers, cells from the port
     - 18 to 23
     - 18 to 23
   * - register skew, slow (ps)
     - 132
     - 136
   * - hold buffers (scan, SRAM input, register, ingress, egress, loops)
     - 2,160 (1,018, 780, 218, 59, 72, 13)
     - 1,003 (581, 214, 101, 63, 44, 0)
   * - power, workload (mW)
     - 51.561 at 8.333 / 10 ns
     - 57.261

Release 1.2.1's SRAM input hold buffers were 568 on short paths and 212 for
the repair's margin. With the longer lead no SRAM input path is short at the
fast corner, and the 214 left are there for the margin alone (hold buffers
by class and cause from ``make faster-clocks``). The scan hold buffers fell
from 1,018 to 581 with the new netlist and placement.

Power by class at the grade is given below, beside release 1.2.1's at the
specified clocks (run 11, which release 1.2.1 kept). Every class grows
within two points of the clocks' 11.1%, and the total by 11.1%, inside the
goal of 58.4 mW.

========================================== ============= =============
Class (mW)                                 1.2.1, 8.333  1.3, 7.5
========================================== ============= =============
clock network                              9.307         10.399
register clock pins                        8.267         9.187
register data                              4.810         5.367
SRAM macros, all ten                       24.568        27.279
combinational                              4.599         5.021
leakage                                    0.010         0.010
total                                      51.561        57.261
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
     - +1.289
     - +1.090
     - +1.236
     - +0.959
     - +1.236
   * - reverse
     - +1.302
     - +1.092
     - +1.101
     - +0.812
     - +1.101
   * - top-down
     - +0.907
     - +0.546
     - +1.028
     - +0.697
     - +1.027

The routed ECO cost 0.28, 0.29 and 0.33 ns (``make loop-report`` on each
level, the clock-tree figures from ``make stage-classes STAGE=cts`` and
``make eco-trial``).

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
     - +0.343
     - +1.176
     - +0.343
     - +0.343
   * - loops, forward / reverse / top-down
     - +1.236 / +1.101 / +1.028
     - +2.069 / +1.934 / +1.861
     - same as 7.5 / 9
     - same as 7.5 / 9
   * - SRAM read
     - +0.343
     - +1.176
     - +0.343
     - +0.343
   * - SRAM input
     - +0.962
     - +1.795
     - +0.962
     - +0.962
   * - ingress
     - +0.878
     - +1.711
     - +0.878
     - +0.878
   * - egress
     - +1.435
     - +1.852
     - +1.435
     - +1.435
   * - clock gate
     - +2.018
     - +2.851
     - +2.018
     - +1.926
   * - scan data
     - +1.950
     - +2.367
     - +1.950
     - +1.950
   * - hold, every endpoint, fast
     - +0.109
     - +0.109
     - +0.109
     - +0.109

The ECO revision and A1 were timed in the same way on their own routed
databases and sign-off parasitics (``make faster-clocks`` with
``FASTER_SIGNOFF`` and ``FASTER_DEF`` pointed at each level). At 8.333 /
10 ns the ECO revision keeps +1.178 ns of setup and A1 +1.176 ns, with hold
+0.109 ns at both, and every class meets at every case.

The 8 ns readout meets timing, but the testbench rules it out on latency
(Samphire-PUE Design Review, row Z1).

5 Targets
=========

Every target of release 1.2.1 stands below beside release 1.3's. Release
1.2.1's figures are from run 12 at the specified clocks, release 1.3's from
the record run of run 13 at the grade, base first and then ECO and A1 where
they differ.

.. list-table:: Release 1.2.1 (run 12) and release 1.3 (run 13)
   :header-rows: 1

   * - Target
     - Release 1.2.1
     - Release 1.3
   * - clocks, core / readout (ns)
     - 8.333 / 10
     - 7.5 / 9
   * - power, ``workload``, typical (mW)
     - 51.561, 51.462, 51.550 (at most 57.7)
     - 57.261, 57.158, 57.248 (at most 58.4)
   * - setup, slow (ns)
     - +0.474 at every level
     - +0.343, +0.345, +0.343
   * - hold, fast (ns)
     - +0.112 at every level
     - +0.109 at every level
   * - shift setup, slow (ns)
     - +16.687, +16.535, +16.687
     - +16.678, +16.677, +16.677
   * - register skew, slow (ps)
     - 132, 141, 132
     - 136, 136, 136
   * - utilization (%)
     - 51.68, 51.77, 51.68
     - 51.44, 51.53, 51.44
   * - synthesized cells
     - 20,981, 21,262, 20,916
     - 21,356, 21,686, 21,050
   * - spare islands, share of placed cells
     - 32, 1.93%
     - 31, 1.84%
   * - static IR drop
     - 0.056%
     - 0.092%
   * - DRC, LVS
     - clean
     - clean
   * - ``pixels_per_clock``
     - 0.8334
     - 0.8334
   * - ``core_pixels_per_clock`` (``fast_readout``)
     - 0.9877
     - 0.9877 (at least 0.834)
   * - worst latency at the grade's readout (ns)
     - not run at the grade
     - 34,117.0 of 34,560
   * - plain row periods at a 6 ns readout, over (pending)
     - 325.8 ns
     - 286.0 ns
   * - loop slack, forward / reverse / top-down (ns)
     - +1.509 / +1.468 / +1.556 base, +1.306 / +1.248 / +1.077 ECO
     - +1.236 / +1.101 / +1.028 base, +0.959 / +0.812 / +0.697 ECO
   * - ECO cells added or moved
     - 208
     - 210
   * - coverage, lines and branches (%)
     - 99.69, 99.19 (ECO 99.21)
     - 99.69, 99.19 (ECO 99.21)
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20, and ``last_row_constant`` proved (run 13b)
   * - views against sign-off, largest (ps)
     - 4.2, 4.1, 4.2
     - 4.8, 4.8, 4.8
   * - lockstep with release 1.1, core cycles
     - 573,223, 586,292, 573,223
     - 573,682, 586,750, 573,682
   * - random lockstep, 60 seeds
     - not repeated
     - 26,700,316 core cycles, 0 differences at every level

6 Hand-off views
================

The views are built from the release layout at the grade's periods, one
session a corner, and compared with the sign-off port timing of each level
(``make views-compare``). The base's largest difference is 4.8 ps over 1,344
port figures, none over the 10 ps limit. The pin order is unchanged
(Samphire-PUE Integration Notes, section 9). In run 13.1 the base's views
failed this comparison on ``mem_test_en`` by up to 51.5 ps, which section 2
traces to the port's unbuffered wire.

7 Release runs and times
========================

The release runs were made on a machine of 15 cores, with the thread counts
that the make targets pin.

.. list-table:: Runs of the release
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - record
     - 4bf25e5, clean checkout, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 59 min 24 s
     - SIGNOFF PASS at all three levels (29, 30 and 30 checks, the record
       check not applicable while recording), runs/signoff.csv committed as
       340eefc
   * - release
     - 340eefc, clean checkout, empty build folder
     - ``make release``
     - 70 min 31 s
     - SIGNOFF PASS with ``--release`` for ``samphire_pue`` (30 checks),
       ``samphire_pue_eco`` (31) and ``samphire_pue_a1`` (31)
   * - CI
     - fc48884, clean clone, empty ``HOME``
     - ``.ci/run``
     - 19 min 25 s
     - passed, beside the record run
   * - kit's extra DRC rules
     - working build of 4bf25e5
     - ``make drc-extra DRC_LEVEL=base``, ``eco``, ``a1``
     - 22, 23 and 27 min
     - 862 rules, no marker at any level

``make layout-compare`` found the routed DEF and GDS of every level of the
record build and of the release build equal to the working build's, header
dates masked (0 of 733,801 DEF lines and 0 of 4,630,784 GDS records differ
at the base). Layout stages are short on this machine: placement to GDS of
the base takes about 1 min 40 s, and most of a release run is the sign-off
command's checks and the testbench runs.

8 Failed or not checked
=======================

- Run 13.1 failed the views comparison and run 13.2 the floorplan check,
  both fixed in the flow (section 2). Neither was released.
- On the clock-tree base of run 13.1, ``make stage-classes`` gave -0.011 ns
  of hold from ``m_axis_tready`` into ``u_egress.m_axis_tdata[18]`` on
  placement wires, where the flow's own timer gave +0.089 ns. The routed
  ingress class keeps +0.119 ns, and nothing was changed for it.
- Before and after figures of release 1.2.1 come from a rebuild of
  9a6415c on this machine (Run 13, before), whose sign-off figures equal
  run 11's.
- The 8 ns readout was run at the base level alone, for one way of ending a
  frame (run 13a).
