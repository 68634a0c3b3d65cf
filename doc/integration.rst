================================
Samphire-PUE Integration Notes
================================

1 Block
=======

Samphire-PUE is a hard block of the iToF depth processor in IHP SG13G2. It sits
between the phase engine, which abuts its north edge, and the depth filter,
which abuts its south edge. It is a rectangle of 3,678.72 x 816.48 um (4.51:1)
with three relabel stages and ten SRAM macros, and its outline is fixed
(Samphire-PUE Specification, section 10).

Three revisions share the outline, pins, clock tree and power grid. The base
revision (``samphire_pue``) and the ECO revision (``samphire_pue_eco``) differ
only in the values of some output beats. Revision A1 (``samphire_pue_a1``) is
the base's first metal-only respin. It has every cell of the base in the same
place and differs from it only in metal and via layers and in two reset values
(Samphire-PUE Interface, section 4), so it can take the base's place on a
wafer whose front-end layers are already made.

2 Ports and pin placement
=========================

The ports are placed by interface as follows. Port functions are specified in
Samphire-PUE Interface, section 1.

============================ =================== ============== ============================
Interface                    Edge                Pins (R = 3)   Ports
============================ =================== ============== ============================
ingress                      north, west end     45             ``s_axis_*``
egress                       south, east end     37             ``m_axis_*``
clocks and resets            west                4              ``core_clk``, ``readout_clk``,
                                                                ``core_rst_n``,
                                                                ``readout_rst_n``
scan                         west                18             ``scan_en``, ``test_mode``,
                                                                ``scan_in[7:0]``,
                                                                ``scan_out[7:0]``
SRAM test                    west                12             ``mem_test_en``,
                                                                ``mem_test_done``,
                                                                ``mem_test_fail[9:0]``
============================ =================== ============== ============================

The west edge carries 28 + 2R pins, 34 as built, since ``mem_test_fail`` has
one bit per macro. The pin order along each edge is set in the layout scripts,
so that the ingress pins lie over the FIFO and the egress pins over the egress
logic. On the west edge each interface is one run of pins, and each bus is in
bit order from south to north. The clocks and resets lie at the west end of
the clock spine, with ``core_clk`` level with it at mid height. The SRAM test
port lies north of them, beside the test controller's registers, which
sit at mid height because they reach every macro pair. ``scan_en`` and
``test_mode`` lie just south of the clocks. Each pair of ``scan_in[i]`` and
``scan_out[i]`` is moved, once the chains are stitched, to the height of its
chain's first and last flops. The order is listed in section 9 and is the
same in all three levels.

3 Clocks
========

The block has two clock inputs, which may come from unrelated sources. No
phase relation between them is assumed, every crossing inside the block is
synchronized and constrained there, and the chip treats the two clocks as
asynchronous to each other. ``readout_clk`` may stop at any time outside a
reset and its release.

Release 1.3 is a speed grade 10% faster than the specified clocks. The grade
is the sign-off case of every level: their func constraints, sign-off
limits and layouts are at the grade's periods. The same layouts are also
timed at the specified clocks, which they meet with more margin. The clocks
of both grades are as follows.

=============== =================== =================== ======== =====================================
Clock           func, grade         func, specified     shift    Used by
=============== =================== =================== ======== =====================================
``core_clk``    133.3 MHz (7.5 ns)  120 MHz (8.333 ns)  25 MHz   core logic, SRAMs, egress, test ports
``readout_clk`` 111.1 MHz (9.0 ns)  100 MHz (10.0 ns)   25 MHz   ingress port and FIFO write side
=============== =================== =================== ======== =====================================

Both grades have the same ratio of the two periods, so a row of 640 pixels
arrives in 768 ``core_clk`` cycles at either, and the throughput and latency
of Samphire-PUE Specification, section 5, hold in core clocks. The block's
latency bound holds while the readout period is at least 1.109 core periods
(8.32 ns at the 7.5 ns core), and six plain row periods hold while it is at
least 1.155 core periods (8.66 ns), as Samphire-PUE Specification, sections
5 and 7, derives. Both grades have 1.2. A faster readout is therefore not
part of the grade, even where the core runs at 7.5 ns. At an 8 ns readout the
layout still meets setup and hold (``make faster-clocks``, run 18), but the
trailing rows of a frame that ends without its last-row tag leave after the
latency bound (Samphire-PUE Design Review, row Z1). The same rule excludes
the grade's 9.0 ns readout with the specified 8.333 ns core.

The chip team should use the following figures for each grade. The grade's
figures of each level come from the sign-off command in the record run of
91d7beb (run 18). The specified clocks' figures come from ``make
faster-clocks`` on the same layouts, which times each with a copy of the
func constraints in which only the two periods differ, so every bound
derived from a period follows. The port budgets of each grade are given in
section 5.

+--------------------------------+------------------------------------------+------------------------------+
| Figure                         | Grade, 7.5 / 9.0 ns                      | Specified, 8.333 / 10.0 ns   |
+================================+==========================================+==============================+
| Case                           | sign-off case of every level             | timed on every level         |
+--------------------------------+------------------------------------------+------------------------------+
| Worst setup slack, slow corner | +0.230 ns (base, ECO, A1),               | +1.063 ns (base, ECO, A1),   |
|                                | +0.297 ns (D1), +0.303 ns (D1-ECO)       | +1.130 ns (D1),              |
|                                |                                          | +1.136 ns (D1-ECO),          |
|                                |                                          | every path class met         |
+--------------------------------+------------------------------------------+------------------------------+
| Worst hold slack, fast corner  | +0.109 ns (base, ECO, A1),               | the same as at the grade     |
|                                | +0.105 ns (D1, D1-ECO)                   |                              |
+--------------------------------+------------------------------------------+------------------------------+
| Power, ``workload`` run,       | 55.40 mW (base), 55.29 mW (ECO),         | not measured                 |
| typical corner                 | 55.38 mW (A1), 55.60 mW (D1),            |                              |
|                                | 55.51 mW (D1-ECO)                        |                              |
+--------------------------------+------------------------------------------+------------------------------+
| Hand-off views and their SDC   | as delivered (section 8)                 | the same views, with the     |
|                                |                                          | chip's own periods           |
+--------------------------------+------------------------------------------+------------------------------+

At the specified clocks every path inside the block and every port with a
fixed external delay gains the difference of the periods, 0.833 ns on
``core_clk`` and 1.0 ns on ``readout_clk``. A port whose external delay is
50% of the period gains half of that, and hold does not depend on the period.
In the base the worst setup path at both grades is an SRAM read, the SRAM
test's compare into a ``group_mismatch`` register of bank 0 of
``u_row_buffer`` (+0.230 ns at the grade), which is also the worst path of
the classes of ``make path-report``. In D1 the worst setup path is that
compare in bank 0 of ``u_row_buffer`` too (+0.297 ns). The worst hold path
of the base is a scan path inside the step control, from
``u_step_control.spare[1]`` to the scan data pin of
``u_step_control.beat[40]`` (+0.109 ns), which is the worst path of the scan
data class of ``make path-report``. In D1 it is an input port into the
ingress FIFO (``s_axis_tdata[7]``, +0.105 ns), the worst path of the ingress
class.

The port budgets of section 5 are counted from the mean clock arrival at the
block's registers. The chip's clock tree must therefore deliver each clock to
the neighbours' port registers at the same time as to the block's registers,
within the stated uncertainty. The block's clock insertion delay is given by
its Liberty views (section 8). Release 1.5 has a new clock tree in both
outlines (Samphire-PUE Specification, section 11). Its mean ``core_clk``
arrival at the base's registers is 0.767, 0.401 and 0.200 ns earlier than
release 1.4's at the slow, typical and fast corners (3.235, 1.991 and
1.291 ns in run 13, which run 14 rebuilt unchanged), and its ``readout_clk``
arrival is 0.180, 0.106 and 0.068 ns earlier (1.292, 0.809 and 0.539 ns). A
chip built for release 1.4 must therefore balance its ``core_clk`` tree
again, and its ``readout_clk`` tree too.

Release 1.6 lays out every level again. Its mean ``core_clk`` arrival at the
base's registers is 0.029, 0.022 and 0.020 ns later than release 1.5's at
the slow, typical and fast corners (2.468, 1.590 and 1.091 ns in run 15),
and its ``readout_clk`` arrival is 0.123, 0.075 and 0.050 ns earlier (1.112,
0.703 and 0.471 ns). A chip balanced for release 1.5 must therefore balance
both trees again.

Release 1.7 lays out every level again. Its mean ``core_clk`` arrival at the
base's registers is 0.082, 0.030 and 0.009 ns earlier than release 1.6's at
the slow, typical and fast corners (2.497, 1.612 and 1.111 ns in run 16),
and its ``readout_clk`` arrival is 0.156, 0.097 and 0.064 ns later (0.989,
0.628 and 0.421 ns). A chip balanced for release 1.6 must therefore balance
both trees again.

Release 1.8 lays out every level again. Its mean ``core_clk`` arrival at the
base's registers differs from release 1.7's by +0.010, -0.013 and -0.020 ns
at the slow, typical and fast corners (2.415, 1.582 and 1.102 ns in run 17),
and its ``readout_clk`` arrival is 0.010, 0.008 and 0.005 ns earlier (1.145,
0.725 and 0.485 ns). A chip balanced for release 1.7 must therefore balance
both trees again. The SRAM clock pins arrive 0.71 to 0.96 ns before their
capture registers at the slow corner, which the block's own timing covers
(Samphire-PUE Specification, section 12.1). The mean clock arrival of
release 1.8 is as follows (``make clock-report`` on the layout of the record
run of 91d7beb, run 18).

=============== ======================= ======== ======== ========
Clock           Sinks                   slow     typ      fast
=============== ======================= ======== ======== ========
``core_clk``    registers               2.425 ns 1.569 ns 1.082 ns
``core_clk``    SRAM clock pins         1.601 ns 1.053 ns 0.740 ns
``readout_clk`` registers               1.135 ns 0.717 ns 0.480 ns
=============== ======================= ======== ======== ========

The arrivals count the port driver of section 5 on each clock pin. The skew
among the registers is 138, 143 and 152 ps for ``core_clk`` at the slow,
typical and fast corners, and 98, 77 and 60 ps for ``readout_clk``.

4 Resets
========

``core_rst_n`` and ``readout_rst_n`` are active low. Each reset clears a
``reset_sync`` in each clock domain. The one in its own domain resets that
domain's logic, and the one in the other domain tells that domain of the
reset, which then clears its side of the ingress FIFO (Samphire-PUE
Interface, section 7). A ``reset_sync`` is two flops whose asynchronous clear
is the reset pin. It is cleared as soon as the pin falls, and its output
rises on the second edge of its clock after the pin rises. The synchronizers
of each reset are listed below.

================== ================================ ================================
Reset              ``core_clk`` synchronizer        ``readout_clk`` synchronizer
================== ================================ ================================
``core_rst_n``     ``u_core_reset_sync``            ``u_core_reset_readout_sync``
``readout_rst_n``  ``u_readout_reset_core_sync``    ``u_readout_reset_sync``
================== ================================ ================================

The chip must meet the following at each reset pin.

=================== =========================================================
Event               Requirement
=================== =========================================================
assertion           None towards either clock. The clear acts at once, and a
                    reset of one domain alone is allowed in mid-traffic.
release             None towards either clock, because each synchronizer takes
                    the rising pin on an edge of its own clock. A release close
                    to an edge moves the first cycle out of reset by one
                    cycle, which the interface allows. Both clocks must run
                    until ``s_axis_tready`` has risen, since each release also
                    passes through the other domain's synchronizer.
pulse               Low for at least the minimum pulse width of Samphire-PUE
                    Interface, section 7, at the block's pin. A shorter pulse,
                    a glitch included, can corrupt the FIFO pointers.
operation           ``test_mode`` tied to 0, so that the synchronizers drive
                    the block's resets.
scan shift          Both resets held high, with ``test_mode`` at 1.
=================== =========================================================

The Liberty views (section 8) carry these requirements. Each reset pin has a
``min_pulse_width_low`` of the interface's minimum pulse width, and recovery
and removal arcs (``recovery_rising`` and ``removal_rising``) to ``core_clk``
and ``readout_clk``. The arcs are the checks of the two synchronizers' flops,
seen at the block's pin. A chip that releases a reset from a register on one
of these clocks may time them, and then knows the cycle in which that domain
leaves reset. A chip whose reset source is asynchronous to a clock declares
the reset pin's paths to that clock asynchronous in its own constraints, for
example by a false path, since the synchronizer takes a release at any time.

A simulation of the block in two states must give each reset pin a falling
edge after time zero, for example by asserting it again after a first
release. Most registers sit behind clock gates that are closed in reset, so a
reset held low from time zero never clears them in two states, although it
does in four states and in silicon.

5 I/O budgets
=============

Both neighbours abut the block, and the external delays are their share of the
period. Every input is driven by an ``sg13g2_buf_2`` and every output drives
10 fF. The external delays and the budgets left inside the block at each
grade are as follows, with a minimum external delay of 0 ns for hold. The
hand-off SDC holds the grade's values.

+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| Ports                                | Clock        | External delay     | Inside, grade        | Inside, specified    |
+======================================+==============+====================+======================+======================+
| ``s_axis_tvalid``, ``s_axis_tdata``, | readout_clk  | 4.0 ns input       | 4.7 ns               | 5.7 ns               |
| ``s_axis_tlast``, ``s_axis_tuser``   |              |                    |                      |                      |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| ``s_axis_tready``                    | readout_clk  | 4.0 ns output      | 4.7 ns               | 5.7 ns               |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| ``m_axis_tvalid``, ``m_axis_tdata``, | core_clk     | 3.3 ns output      | 3.95 ns              | 4.8 ns               |
| ``m_axis_tlast``, ``m_axis_tuser``   |              |                    |                      |                      |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| ``m_axis_tready``                    | core_clk     | 3.3 ns input       | 3.95 ns              | 4.8 ns               |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| ``scan_en``, ``test_mode``,          | core_clk     | 50% of the period  | 3.5 ns               | 3.9 ns               |
| ``mem_test_*``                       |              |                    |                      |                      |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| ``scan_in``, ``scan_out``            | the chain's  | 50% of the period  | 3.5 ns (core_clk),   | 3.9 ns (core_clk),   |
|                                      | clock        |                    | 4.2 ns (readout_clk) | 4.7 ns (readout_clk) |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+
| every stream, scan and test port in  | 25 MHz       | 50% of the period  | 19.7 ns              | 19.7 ns              |
| shift                                |              |                    |                      |                      |
+--------------------------------------+--------------+--------------------+----------------------+----------------------+

The inside budgets subtract the external delay and the clock uncertainty
(0.25 ns on ``core_clk``, 0.30 ns on ``readout_clk``) from the period. At the
grade the ingress gets 9.0 - 4.0 - 0.30 = 4.7 ns, the egress 7.5 - 3.3 - 0.25
= 3.95 ns, a test port 7.5 - 3.75 - 0.25 = 3.5 ns and a scan port on
``readout_clk`` 9.0 - 4.5 - 0.30 = 4.2 ns. The ingress and egress delays are
fixed in ns, so their budgets shrink by the whole change of the period, while
the 50% delays of the test and scan ports follow the period. Shift runs at
40 ns at both grades. A scan port is timed on the clock of the chain that it
reaches. The input ports reach their first register through at most two
gates, and every output is driven directly by a register.

The port paths that ``make faster-clocks`` reports on run 18's base layout
leave the following setup slack at the slow corner.

======================================== ============ ============
Path                                     Grade        Specified
======================================== ============ ============
``s_axis_tvalid`` to its first register  +2.557 ns    +3.557 ns
``s_axis_tready`` register to the port   +3.824 ns    +4.824 ns
``m_axis_tready`` to its first register  +0.975 ns    +1.808 ns
``m_axis_tdata`` register to the port    +3.024 ns    +3.857 ns
======================================== ============ ============

6 Power
=======

The block has one supply, VDD and VSS, which also feeds the SRAM arrays. Its
supply pins are TopMetal1 straps that run north to south across the block's
full height. There are 61 straps of each net, 4 um wide and 60 um apart, and
VDD and VSS alternate every 30 um (run 18's routed DEF).

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1
straps. The block's IR analysis assumes a TopMetal2 strap of each net every
100 um. This pitch is an assumption, not a property of the chip. At the
block's height of 816.48 um it gives every TopMetal1 strap eight feed points,
488 for each net. A coarser chip grid must be checked against the block's IR
drop again.

The block's static IR drop is at most 3% of the supply per rail (36 mV at
1.20 V), from the feed points to every cell and macro pin, at the power of the
workload run. The sign-off command measures it with the feed points above.
The drops of the levels add, so this 3% is part of the chip's IR budget. The
chip's own grid, from its pads to the feed points, gets the chip's total budget
less the block's 3%.

The block takes 55.40 mW at the grade on the testbench's ``workload`` run
(``+test=workload +readout_period_ns=9``, with ``core_clk`` at 7.5 ns) at the
typical corner in release 1.8. The ECO revision takes 55.29 mW and revision
A1 55.38 mW on the same run (the sign-off command's power figures, record
run of 91d7beb, run 18). Release 1.7 took 55.96 mW at the base, release 1.6
55.28 mW, release 1.5 55.59 mW and release 1.4 57.26 mW. The base's power
is split by class as follows (``make power-report`` on that run's sign-off
power folder).

====================================== ====== =====
Class                                  mW     Share
====================================== ====== =====
clock network (buffers, gates, wires)  8.568  15.5%
register clock pins                    9.252  16.7%
register data                          5.430  9.8%
SRAM macros (ten)                      27.277 49.2%
combinational                          4.860  8.8%
leakage                                0.009  0.0%
total                                  55.397
====================================== ====== =====

The SRAM macros take 11.700 mW in the row buffer, 4.985 mW in the top-down
pass and 3.415, 3.413 and 3.764 mW in the three relabel stages. Nearly all of
the power is dynamic, so it scales with the share of cycles in which pixels
arrive and with the clock frequency. The power at the specified clocks was
not measured on this layout. For the same work at 8.333 and 10 ns it would be
about 55.40 x 7.5 / 8.333 = 49.9 mW (estimate). The static IR drop at the
grade's power is 0.679 mV (0.06%) on VDD and 0.816 mV (0.07%) on VSS, and
the ECO revision and A1 differ from it by at most 0.002 mV (the sign-off
command's IR figures, the same run).

7 Routing layers
================

Signals and clocks inside the block use Metal1 to TopMetal1, and Metal5
crosses the macros. TopMetal2 is left to the chip over the whole block, for its
power straps and its own routing.

8 Hand-off views
================

``make handoff`` builds the following views of the routed base revision in
build/handoff/, ``make eco-handoff`` those of the ECO revision in
build/handoff/eco/ and ``make a1-handoff`` those of revision A1 in
build/handoff/a1/. The views are built at the grade's periods of section 3.
Each target checks that its views agree with each other. The three levels
have the same outline, pins and supply pins, so their LEF views are the
same. The Liberty models and parasitics are written one corner at a time,
with only that corner's libraries loaded.

=========== ===============================================================
View        Content
=========== ===============================================================
GDS         full layout with the SRAM macros merged
LEF         abstract with outline, pins, TopMetal1 supply pins and
            obstructions on every layer that the block uses
Liberty     timing model of the ``func`` mode at the slow, typical and fast
            corners, with the clock insertion delay, clock arcs for a cell
            that drives the clock pin, and the resets' recovery, removal
            and pulse width (section 4)
netlist     routed Verilog netlist without fill cells, with scan chains
            stitched
SPEF        extracted parasitics at the slow, typical and fast corners
SDC         constraints of the ``func`` mode at the grade (``core_clk``
            7.5 ns, ``readout_clk`` 9.0 ns) and of the ``shift`` mode
            (40 ns), with the budgets of section 5
=========== ===============================================================

The kit's extraction rules hold one nominal model. Each SPEF view is that
extraction with its capacitance scaled by 1.12 at the slow corner, 1 at the
typical and 0.88 at the fast corner, which makes it equal to the sign-off
command's parasitics of that corner, and each Liberty model is timed on its
corner's SPEF. The models are written with the timer set to time the inputs
of a gate one at a time, as the sign-off timer does. The Liberty models leave
out the crossing constraints of the FIFO pointers, which the timing model
writer does not carry. The block's constraints bound each reset by a max
delay from its pin, which a model cannot carry either, so the models give the
resets the recovery and removal arcs and the pulse width of section 4 instead.

The model writer times every clock arc from an ideal edge at the clock pin,
while the chip drives the pin through a cell into the pin's capacitance
(9.6 fF for each of ``core_clk`` and ``readout_clk`` at the slow corner,
in the run 18 models). The ``core_clk`` pin reaches its root buffer over
about 15 um of wire (run 18's routed DEF), whose delay and slew the ideal
edge would count again. Each model's clock arcs are therefore corrected by
the sign-off timer on the same SPEF: it times every register of each clock
with a buffer of strength 1, 2, 4 and 8 on the pin, over the routed wire
and into the pin's capacitance alone, and the difference at the pin slew
of each buffer is taken off the arcs of that clock, interpolated between
the buffers and held beyond the strongest and the weakest. The difference
is the same at every register within 0.01 ps. For the port driver of
section 5 (``sg13g2_buf_2``) it is as follows, in ps, rising edge, late
(``make handoff``, run 18, the models' clock port tables).

=============== ========= ========= =========
Clock           Slow      Typical   Fast
=============== ========= ========= =========
``core_clk``    1.5       1.0       0.7
``readout_clk`` 1.5       1.0       0.7
=============== ========= ========= =========

The views therefore assume a driving cell at each clock pin, as the block's
sign-off does. A chip that times the block with an ideal edge at the pin
sees ``core_clk`` up to 1.5 ps earlier in the views than in the layout.
With the port driver, the views give the following insertion delays from the
pin to the block's clock sinks, and the driver's own delay into the pin. The
latest and earliest sinks are the models' clock tree paths (underated, rising
edge) at the pin slew that ``sg13g2_buf_2`` gives, and the slew and the
driver's delay are those of the models' clock port tables (run 18, ``make
handoff``). The earliest ``core_clk`` sink is an SRAM clock pin, since the
macros' clocks lead their capture registers (section 3).

=============== ======= ================= ================= =================
Clock           Corner  Pin slew, driver  Latest sink       Earliest sink
=============== ======= ================= ================= =================
``core_clk``    slow    0.049, 0.023 ns   2.477 ns          1.479 ns
``core_clk``    typical 0.032, 0.015 ns   1.629 ns          0.988 ns
``core_clk``    fast    0.022, 0.010 ns   1.144 ns          0.706 ns
``readout_clk`` slow    0.049, 0.023 ns   1.174 ns          1.076 ns
``readout_clk`` typical 0.032, 0.015 ns   0.742 ns          0.665 ns
``readout_clk`` fast    0.022, 0.010 ns   0.500 ns          0.440 ns
=============== ======= ================= ================= =================

With the driver's delay added, these agree within 1 ps with the latest
register and the earliest sink of ``make clock-report`` (run 18), which
counts the same driver: the latest ``core_clk`` register, the earliest
SRAM clock pin and the earliest and latest ``readout_clk`` registers.

``make views-compare`` (``VIEWS_LEVEL=eco`` or ``a1`` for the revisions)
times every port twice at each corner and mode with the same constraints,
on the routed layout as the sign-off command times it and on the Liberty
model in a wrapper of the same ports, and gives the largest difference of
each port class. Each reset is timed once for each clock, from an input
delay of 0 on that clock alone, by the recovery and removal checks of that
clock's synchronizer. The layout's max delay on the resets is lifted for
these figures, and both sessions must report the same kind of check. The
comparison also checks that each view carries the resets' pulse width. It
runs after each level's sign-off, since it reads that output. Run 18 gave
the differences below on the base revision's views, in ps, view minus
layout, in the ``func`` mode at the grade's periods (``make views-compare``).
The ``shift`` mode's differ from them by at most 0.3 ps port by port, and it
times no reset, since both are held high there. A positive difference is a
later arrival allowed (inputs, setup and hold), a later release allowed
(resets) or a later arrival (outputs). Figures marked (o) lie on the
optimistic side, where the view allows more than the layout, and the others
on the pessimistic side.

================================ ======================= ========= ========= =========
Port class                       Check                   Slow      Typical   Fast
================================ ======================= ========= ========= =========
ingress inputs                   setup                   -0.5      -0.6      -0.3
ingress inputs                   hold                    +0.5      -0.3 (o)  -0.2 (o)
``s_axis_tready``                setup                   +0.7      +0.8      +0.5
``s_axis_tready``                hold                    -0.2      -0.2      -0.1
egress outputs                   setup                   +2.1      +2.0      +1.4
egress outputs                   hold                    +1.0 (o)  +0.9 (o)  +0.4 (o)
``m_axis_tready``                setup                   +0.6 (o)  +0.0      -0.2
``m_axis_tready``                hold                    +0.4      +0.1      +0.2
scan and test inputs             setup                   -0.9      +0.4 (o)  -0.2
scan and test inputs             hold                    +1.0      +0.6      +0.2
scan and test outputs            setup                   +3.2      +2.9      +1.9
scan and test outputs            hold                    -2.5      +1.1 (o)  -0.5
resets                           recovery to core_clk    +0.7 (o)  +0.3 (o)  +0.1 (o)
resets                           recovery to readout_clk -0.1      -0.3      -0.1
resets                           removal to core_clk     +1.0      +0.1      +0.0
resets                           removal to readout_clk  +0.1      -0.3 (o)  -0.1 (o)
================================ ======================= ========= ========= =========

On run 18's layouts every figure of the base revision's views was within
3.3 ps of the layout's, over 1,344 figures of both modes and all three
corners, and none was over 10 ps. The largest was the setup figure of
``mem_test_done`` at the slow corner (+3.3 ps in ``shift``, +3.2 ps in
``func``). The largest differences left come from the tables' interpolation
between their slew and load points. The same run compared the views of the
other levels in the same way (``make views-compare``). The largest
difference is 3.3 ps at ECO and A1 and 2.7 ps at D1 and D1-ECO, over 1,344
figures each, and none is over 10 ps. Up to release 1.2 the models were
written without the clock correction, and every ``core_clk`` figure of the
views was 8 to 17.5 ps later than the layout's (run 11). Until run 11b the
models also asked up to 37.2 ps more hold margin of ``s_axis_tvalid`` than
the layout needs, because their timer took the inputs of a gate that carry
one signal as switching together, which shortens early paths and which the
sign-off timer does not do.

The views describe the block at the grade. Their ports' timing arcs do not
depend on the period, and each model's ``minimum_period`` of ``core_clk``
(7.272 ns at the slow corner) and of ``readout_clk`` (4.064 ns) lies below
the periods of both grades. A chip at the specified clocks therefore uses the
same views with its own periods of 8.333 and 10 ns and the specified grade's
port budgets of section 5. Inside the block it then has the margins of the
specified column of section 3, since the models carry no path between two
registers of the block.

9 Pin order
===========

The signal pins lie on the north, south and west edges in the order below.
Each bus of the ingress and egress interfaces is in bit order from west to
east, so that the abutting neighbours can wire straight across. The west
edge is placed by interface as section 2 describes, and its buses are in bit
order from south to north. The tables are generated by
``scripts/pin_order.py`` from the routed DEF of run 18 and are regenerated
after a new layout with
``python3 scripts/pin_order.py --def build/pnr/samphire_pue.final.def --rst``.
``make handoff`` writes the same order for every pin, with its direction,
layer and both coordinates, as ``samphire_pue.pins.csv`` among the hand-off
views. Coordinates are pin centres in um from the lower left corner of the
die, which is 3,678.72 x 816.48 um. The ECO revision and A1 keep the pins,
so the order holds for all three levels. The east edge has no pins.

Against release 1.7's order (run 17's routed DEF), every ingress pin of
release 1.8 lies 14.4 um further east, and 13 of the 16 scan pins of the
west edge follow the new chains, each between 37.8 um further south and
33.2 um further north. ``scan_in[2]``, ``scan_in[3]`` and ``scan_out[3]``,
the egress pins, the clocks, the resets, ``scan_en``, ``test_mode`` and the
SRAM test port keep their places. A chip built for release 1.7 must
therefore wire the ingress and scan ports again.

The 45 ingress pins face the phase engine. Each is a Metal2 rectangle of
0.2 x 0.72 um centred at y = 816.12 um, and they are numbered from west to
east as follows.

=== ==================== ====== === ==================== ====== === ==================== ======
No. Pin                  x (um) No. Pin                  x (um) No. Pin                  x (um)
=== ==================== ====== === ==================== ====== === ==================== ======
1   ``s_axis_tdata[0]``  131.52 16  ``s_axis_tdata[15]`` 167.52 31  ``s_axis_tdata[30]`` 203.52
2   ``s_axis_tdata[1]``  133.92 17  ``s_axis_tdata[16]`` 169.92 32  ``s_axis_tdata[31]`` 205.92
3   ``s_axis_tdata[2]``  136.32 18  ``s_axis_tdata[17]`` 172.32 33  ``s_axis_tdata[32]`` 208.32
4   ``s_axis_tdata[3]``  138.72 19  ``s_axis_tdata[18]`` 174.72 34  ``s_axis_tdata[33]`` 210.72
5   ``s_axis_tdata[4]``  141.12 20  ``s_axis_tdata[19]`` 177.12 35  ``s_axis_tdata[34]`` 213.12
6   ``s_axis_tdata[5]``  143.52 21  ``s_axis_tdata[20]`` 179.52 36  ``s_axis_tdata[35]`` 215.52
7   ``s_axis_tdata[6]``  145.92 22  ``s_axis_tdata[21]`` 181.92 37  ``s_axis_tdata[36]`` 217.92
8   ``s_axis_tdata[7]``  148.32 23  ``s_axis_tdata[22]`` 184.32 38  ``s_axis_tdata[37]`` 220.32
9   ``s_axis_tdata[8]``  150.72 24  ``s_axis_tdata[23]`` 186.72 39  ``s_axis_tdata[38]`` 222.72
10  ``s_axis_tdata[9]``  153.12 25  ``s_axis_tdata[24]`` 189.12 40  ``s_axis_tdata[39]`` 225.12
11  ``s_axis_tdata[10]`` 155.52 26  ``s_axis_tdata[25]`` 191.52 41  ``s_axis_tlast``     227.52
12  ``s_axis_tdata[11]`` 157.92 27  ``s_axis_tdata[26]`` 193.92 42  ``s_axis_tready``    229.92
13  ``s_axis_tdata[12]`` 160.32 28  ``s_axis_tdata[27]`` 196.32 43  ``s_axis_tuser[0]``  232.32
14  ``s_axis_tdata[13]`` 162.72 29  ``s_axis_tdata[28]`` 198.72 44  ``s_axis_tuser[1]``  234.72
15  ``s_axis_tdata[14]`` 165.12 30  ``s_axis_tdata[29]`` 201.12 45  ``s_axis_tvalid``    237.12
=== ==================== ====== === ==================== ====== === ==================== ======

The 37 egress pins face the depth filter. Each is a Metal2 rectangle of
0.2 x 0.72 um centred at y = 0.36 um, and they are numbered from west to
east as follows.

=== ==================== ======= === ==================== ======= === ==================== =======
No. Pin                  x (um)  No. Pin                  x (um)  No. Pin                  x (um)
=== ==================== ======= === ==================== ======= === ==================== =======
1   ``m_axis_tdata[0]``  3522.72 14  ``m_axis_tdata[13]`` 3553.92 27  ``m_axis_tdata[26]`` 3585.12
2   ``m_axis_tdata[1]``  3525.12 15  ``m_axis_tdata[14]`` 3556.32 28  ``m_axis_tdata[27]`` 3587.52
3   ``m_axis_tdata[2]``  3527.52 16  ``m_axis_tdata[15]`` 3558.72 29  ``m_axis_tdata[28]`` 3589.92
4   ``m_axis_tdata[3]``  3529.92 17  ``m_axis_tdata[16]`` 3561.12 30  ``m_axis_tdata[29]`` 3592.32
5   ``m_axis_tdata[4]``  3532.32 18  ``m_axis_tdata[17]`` 3563.52 31  ``m_axis_tdata[30]`` 3594.72
6   ``m_axis_tdata[5]``  3534.72 19  ``m_axis_tdata[18]`` 3565.92 32  ``m_axis_tdata[31]`` 3597.12
7   ``m_axis_tdata[6]``  3537.12 20  ``m_axis_tdata[19]`` 3568.32 33  ``m_axis_tlast``     3599.52
8   ``m_axis_tdata[7]``  3539.52 21  ``m_axis_tdata[20]`` 3570.72 34  ``m_axis_tready``    3601.92
9   ``m_axis_tdata[8]``  3541.92 22  ``m_axis_tdata[21]`` 3573.12 35  ``m_axis_tuser[0]``  3604.32
10  ``m_axis_tdata[9]``  3544.32 23  ``m_axis_tdata[22]`` 3575.52 36  ``m_axis_tuser[1]``  3606.72
11  ``m_axis_tdata[10]`` 3546.72 24  ``m_axis_tdata[23]`` 3577.92 37  ``m_axis_tvalid``    3609.12
12  ``m_axis_tdata[11]`` 3549.12 25  ``m_axis_tdata[24]`` 3580.32
13  ``m_axis_tdata[12]`` 3551.52 26  ``m_axis_tdata[25]`` 3582.72
=== ==================== ======= === ==================== ======= === ==================== =======

The 34 pins of the west edge are Metal3 rectangles of 0.72 x 0.2 um centred
at x = 0.36 um. They are numbered from south to north and grouped by
interface as follows. The scan pins follow their chains, so in run 18
``scan_in[2]`` lies between ``test_mode`` and the clocks, and ``scan_out[3]``
between the clocks and the SRAM test port.

======== ================ ================= ===================================================
No.      y (um)           Group             Pins, south to north
======== ================ ================= ===================================================
1 to 8   76.02 to 401.94  scan              ``scan_out[0]``, ``scan_in[0]``, ``scan_out[1]``,
                                            ``scan_in[1]``, ``scan_out[2]``, ``scan_en``,
                                            ``test_mode``, ``scan_in[2]``
9 to 12  404.04 to 410.34 clocks and resets ``readout_rst_n``, ``readout_clk``, ``core_clk``,
                                            ``core_rst_n``
13       412.44           scan              ``scan_out[3]``
14 to 25 414.54 to 437.64 SRAM test         ``mem_test_done``, ``mem_test_en``,
                                            ``mem_test_fail[0:9]``
26 to 34 439.74 to 732.06 scan              ``scan_in[3]``, ``scan_out[4]``, ``scan_in[4]``,
                                            ``scan_out[5:6]``, ``scan_in[5]``, ``scan_out[7]``,
                                            ``scan_in[6:7]``
======== ================ ================= ===================================================

10 Spare cells
==============

The base layout holds 30 islands of spare cells for metal-only changes after
its masks are made. Each island has one cell of each of twelve types
(``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1`` and
``sdfrbpq_1``), with their inputs tied low by three tie cells of the island
and their outputs open. Every cell of the units' logic lies within 200 um of a
spare cell of each type (Samphire-PUE Specification, section 10). The 360
spare cells and their 90 tie cells are 1.70% of the 26,506 placed cells that
the sign-off command counts on run 18's base. The spare flop of each island
is a sink of the clock named below, ahead of every clock gate, with its reset
tied active. The cells are named ``spare_<island>_<type>`` and are fixed, so
that every revision of the base keeps them in place. Revision A1 uses 22 of
them on run 18's base (``make a1-layout``).

The islands lie as follows, by the centre of their cells in um from the lower
left corner of the die. The table is generated by ``scripts/spare_table.py``
from the routed DEF of run 18 and is regenerated after a new layout with
``python3 scripts/spare_table.py --def build/pnr/samphire_pue.final.def --rst``.

======== ====== ====== ===================================== ===== ========= ===========
Island   x (um) y (um) Place                                 Cells Tie cells Flop clock
======== ====== ====== ===================================== ===== ========= ===========
spare_00 276.5  294.8  west of u_row_buffer                  12    3         core_clk
spare_01 735.6  398.8  u_row_buffer channel                  12    3         core_clk
spare_02 3125.5 94.5   between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_03 376.8  725.8  west of u_row_buffer                  12    3         core_clk
spare_04 1737.1 417.7  between u_topdown and u_relabel[0]    12    3         core_clk
spare_05 3285.1 415.8  u_relabel[2] channel                  12    3         core_clk
spare_06 1246.8 644.5  between u_row_buffer and u_topdown    12    3         core_clk
spare_07 367.7  417.7  west of u_row_buffer                  12    3         core_clk
spare_08 2266.1 665.3  u_relabel[0] north band               12    3         core_clk
spare_09 2686.6 395.0  u_relabel[1] channel                  12    3         core_clk
spare_10 2075.8 400.7  u_relabel[0] channel                  12    3         core_clk
spare_11 3109.4 96.4   between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_12 728.2  686.1  u_row_buffer north band               12    3         core_clk
spare_13 1021.4 368.6  u_row_buffer channel                  12    3         core_clk
spare_14 3617.0 317.5  east of u_relabel[2]                  12    3         core_clk
spare_15 102.7  614.2  west of u_row_buffer                  12    3         readout_clk
spare_16 1369.0 395.0  u_topdown channel                     12    3         core_clk
spare_17 225.8  257.0  west of u_row_buffer                  12    3         core_clk
spare_18 1659.4 646.4  u_topdown north band                  12    3         core_clk
spare_19 205.9  725.8  west of u_row_buffer                  12    3         readout_clk
spare_20 3055.2 606.7  between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_21 2870.9 756.0  u_relabel[1] north band               12    3         core_clk
spare_22 3467.0 88.8   u_relabel[2] south band               12    3         core_clk
spare_23 19.4   327.0  west of u_row_buffer                  12    3         readout_clk
spare_24 2547.1 646.4  u_relabel[1] north band               12    3         core_clk
spare_25 2369.5 345.9  between u_relabel[0] and u_relabel[1] 12    3         core_clk
spare_26 1147.0 124.7  u_row_buffer south band               12    3         core_clk
spare_27 2977.4 277.8  between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_28 617.0  94.5   u_row_buffer south band               12    3         core_clk
spare_29 1254.0 601.0  between u_row_buffer and u_topdown    12    3         core_clk
======== ====== ====== ===================================== ===== ========= ===========

11 Derivative D1
================

D1 is the block of release 1.3 laid out for the depth processor's second
chip, whose floorplan leaves it a column at most 2,451 um wide between the
phase engine (north) and the depth filter (south). Its ports, functions,
clocks, resets, I/O budgets, routing layers and test access are those of
sections 2 to 7, and only the layout differs. Two levels ship: ``samphire_pue_d1``,
the base function, and ``samphire_pue_d1_eco``, the late change made by its
script on D1's layout. Both keep D1's outline, pins, clock tree and power
grid. D1 has no A1 revision, since the second chip writes the configuration
after reset. The layout shown below is release 1.8's (the record run of
91d7beb, run 18, resized from the picture that ``make d1-final`` draws), and
its white frames are that layout's 30 islands of spare cells (section 11.4).

.. image:: images/samphire_pue_d1_layout.png

11.1 Outline and pins
---------------------

The die is 2,450.88 x 1,202.04 um (2.04:1, 2,946,056 um²), with the core
2,430.72 x 1,179.36 um inside margins of 10.08 um at the sides and 11.34 um
at the top and bottom (Samphire-PUE Specification, section 10.1). The pins
are on the same edges as the base's. The ingress pins lie on the north edge
over the west column, and the egress pins on the south edge at 1,010 to
1,096 um from the west edge, next to the lower tier's relabel 2 pair. Each
bus keeps its bit order from west to east, and the west edge holds the base's
runs, with the clocks at mid height between the tiers. The pin order of D1
follows. It is generated by ``make pin-order-doc
PIN_ORDER_DEF=build/d1/pnr/samphire_pue.final.def
PIN_ORDER_LEVEL=samphire_pue_d1`` from D1's routed DEF of run 18, and D1-ECO
has the same pins. Against release 1.7's order (run 17's routed DEF) every
ingress pin lies 24.0 um further east and every egress pin 24.0 um further
west. On the west edge 15 of the 16 scan pins follow the new chains, each
between 56.7 um further south and 23.9 um further north, and ``scan_out[3]``
keeps its place. The clocks, the resets, ``scan_en``, ``test_mode`` and the
SRAM test port lie 1.26 um further north, and ``scan_in[3]`` lies between
``test_mode`` and the clocks. A chip built for release 1.7 must therefore
wire every signal port of D1 but ``scan_out[3]`` again.

.. include:: pin_order/samphire_pue_d1.rst

11.2 Clocks and power
---------------------

D1's clock trunk runs up and down the west column to each tier and then
along it, so its insertion is shorter than the base's. Its tree is new in
release 1.5, as the base's is (section 3), and its mean ``core_clk`` arrival
at the registers is 0.642, 0.347 and 0.197 ns earlier than release 1.4's at
the slow, typical and fast corners (2.677, 1.664 and 1.102 ns in run 14). Its
``readout_clk`` arrival is 0.212, 0.125 and 0.082 ns earlier (1.260, 0.791 and
0.527 ns). A chip built for release 1.4's D1 must therefore balance both of
its trees again. Release 1.6's mean ``core_clk`` arrival at D1's registers
differs from release 1.5's by +0.010, -0.003 and -0.008 ns at the slow,
typical and fast corners (2.035, 1.317 and 0.905 ns in run 15), and its
``readout_clk`` arrival by -0.006, -0.003 and -0.001 ns (1.048, 0.666 and
0.445 ns). Release 1.7's mean ``core_clk`` arrival at D1's registers is
0.068, 0.048 and 0.036 ns later than release 1.6's at the slow, typical and
fast corners (2.045, 1.314 and 0.897 ns in run 16), and its ``readout_clk``
arrival is 0.129, 0.078 and 0.052 ns later (1.042, 0.663 and 0.444 ns). A
chip balanced for release 1.6's D1 must therefore balance both of its trees
again. Release 1.8's mean ``core_clk`` arrival at D1's registers is 0.024,
0.014 and 0.008 ns later than release 1.7's at the slow, typical and fast
corners (2.113, 1.362 and 0.933 ns in run 17), and its ``readout_clk``
arrival is 0.129, 0.078 and 0.051 ns earlier (1.171, 0.741 and 0.496 ns). A
chip balanced for release 1.7's D1 must therefore balance both of its trees
again. The mean arrivals of release 1.8 are as follows (``make
d1-clock-report``, on the layout of the record run of 91d7beb, run 18).

=============== ======================= ======== ======== ========
Clock           Sinks                   slow     typ      fast
=============== ======================= ======== ======== ========
``core_clk``    registers               2.137 ns 1.376 ns 0.941 ns
``core_clk``    SRAM clock pins         1.210 ns 0.805 ns 0.569 ns
``readout_clk`` registers               1.042 ns 0.663 ns 0.445 ns
=============== ======================= ======== ======== ========

The register skew is 159, 143 and 157 ps for ``core_clk`` at the slow,
typical and fast corners, and 83, 58 and 43 ps for ``readout_clk``. The SRAM
clock pins lead their capture registers by 0.78 to 1.05 ns at the slow
corner.

D1's grid is the base's over its outline: Metal1 rails, Metal5 straps, and
TopMetal1 straps 4 um wide that alternate VDD and VSS every 30 um and are the
supply pins. With a TopMetal2 strap of each net every 100 um, as section 6
assumes, the chip feeds D1 at 484 points on VDD and 492 on VSS. D1 takes
55.60 mW on the ``workload`` run at the grade at the typical corner in
release 1.8 (D1-ECO 55.51 mW), and its static IR drop there is 0.94 mV
(0.08%) at most (the sign-off command's figures, record run of 91d7beb,
run 18). Release 1.7's D1 took 55.71 mW, release 1.6's 55.18 mW, release
1.5's 55.20 mW and release 1.4's 56.69 mW.

11.3 Hand-off views
-------------------

``make d1-handoff`` and ``make d1-eco-handoff`` build D1's views in
build/d1/handoff and build/d1_eco/handoff, with the contents of section 8.
The two D1 levels have the same outline, pins and supply pins, so their LEF
views are the same, but they differ from the base's in every figure. Every
port figure of D1's views lies within 2.7 ps of the layout's sign-off timing
at both levels, over 1,344 figures (``make views-compare VIEWS_LEVEL=d1`` and
``d1_eco``, record run of 91d7beb, run 18; 2.4 ps in run 17).

11.4 Spare cells
----------------

D1 holds 30 islands of the base's twelve spare types, 450 cells or 1.78% of
its 25,221 placed cells, and every cell of the units' logic lies within
187.6 um of a spare cell of each type (``make d1-check-floorplan``, run 18).
The islands lie as follows. The table is generated by
``scripts/spare_table.py`` from D1's routed DEF of run 18.

======== ====== ====== ============================================ ===== ========= ===========
Island   x (um) y (um) Place                                        Cells Tie cells Flop clock
======== ====== ====== ============================================ ===== ========= ===========
spare_00 1237.4 877.0  upper, between u_row_buffer and u_topdown    12    3         core_clk
spare_01 208.1  776.8  upper, west of u_row_buffer                  12    3         core_clk
spare_02 1735.9 366.7  lower, between u_relabel[2] and u_relabel[1] 12    3         core_clk
spare_03 816.7  858.1  upper, u_row_buffer channel                  12    3         core_clk
spare_04 997.2  149.3  lower, west of u_relabel[2]                  12    3         core_clk
spare_05 477.4  867.5  upper, u_row_buffer channel                  12    3         core_clk
spare_06 1216.6 595.3  upper, between u_row_buffer and u_topdown    12    3         core_clk
spare_07 687.1  529.2  lower, west of u_relabel[2]                  12    3         core_clk
spare_08 2242.6 865.6  upper, u_relabel[0] channel                  12    3         core_clk
spare_09 1367.8 296.7  lower, u_relabel[2] channel                  12    3         core_clk
spare_10 1843.2 576.5  upper, between u_topdown and u_relabel[0]    12    3         core_clk
spare_11 1677.4 204.1  lower, between u_relabel[2] and u_relabel[1] 12    3         core_clk
spare_12 1567.2 844.8  upper, u_topdown channel                     12    3         core_clk
spare_13 2015.0 296.7  lower, u_relabel[1] channel                  12    3         core_clk
spare_14 297.6  1107.5 upper, west of u_row_buffer                  12    3         readout_clk
spare_15 226.3  576.5  upper, west of u_row_buffer                  12    3         core_clk
spare_16 1897.4 829.7  upper, between u_topdown and u_relabel[0]    12    3         core_clk
spare_17 2195.0 576.5  upper, u_relabel[0] south band               12    3         core_clk
spare_18 896.9  478.2  lower, west of u_relabel[2]                  12    3         core_clk
spare_19 26.6   686.1  upper, west of u_row_buffer                  12    3         core_clk
spare_20 1497.1 555.7  lower, u_relabel[2] north band               12    3         core_clk
spare_21 2417.0 767.3  upper, east of u_relabel[0]                  12    3         core_clk
spare_22 1018.3 325.1  lower, west of u_relabel[2]                  12    3         core_clk
spare_23 1137.1 1137.8 upper, u_row_buffer north band               12    3         core_clk
spare_24 647.0  1137.8 upper, u_row_buffer north band               12    3         core_clk
spare_25 896.9  837.3  upper, u_row_buffer channel                  12    3         core_clk
spare_26 347.0  536.8  lower, west of u_relabel[2]                  12    3         core_clk
spare_27 1637.0 26.5   lower, between u_relabel[2] and u_relabel[1] 12    3         core_clk
spare_28 2183.3 294.8  lower, u_relabel[1] channel                  12    3         core_clk
spare_29 44.6   1035.7 upper, west of u_row_buffer                  12    3         readout_clk
======== ====== ====== ============================================ ===== ========= ===========
