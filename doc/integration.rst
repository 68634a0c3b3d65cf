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
port lies just north of them, beside the test controller's registers, which
sit at mid height because they reach every macro pair. ``scan_en`` and
``test_mode`` lie just south of the clocks. Each pair of ``scan_in[i]`` and
``scan_out[i]`` is moved, once the chains are stitched, to the height of its
chain's first and last flops. The order is listed in section 9 and is the
same in all three levels.

3 Clocks
========

The block has two clock inputs, which may come from unrelated sources. They run
at the frequencies below, no phase relation between them is assumed, and every
crossing inside the block is synchronized and constrained there. The chip
treats the two clocks as asynchronous to each other.

=============== ============== =========== ===================================
Clock           func           shift       Used by
=============== ============== =========== ===================================
``core_clk``    120 MHz        25 MHz      core logic, SRAMs, egress, test ports
``readout_clk`` 100 MHz        25 MHz      ingress port and FIFO write side
=============== ============== =========== ===================================

The port budgets of section 5 are counted from the mean clock arrival at the
block's registers. The chip's clock tree must therefore deliver each clock to
the neighbours' port registers at the same time as to the block's registers,
within the stated uncertainty. The block's clock insertion delay is given by
its Liberty views (section 8). Release 1.2 clocks most registers through
clock gates behind a balanced trunk, so its insertion delay is longer than
release 1.1's, and a chip built for release 1.1 must balance its tree again.
The mean clock arrival of release 1.2 at the block's registers is as follows
(``make clock-report``, run 11).

=============== ======================= ======== ======== ========
Clock           Sinks                   slow     typ      fast
=============== ======================= ======== ======== ========
``core_clk``    registers               3.281 ns 2.022 ns 1.314 ns
``core_clk``    SRAM clock pins         2.876 ns 1.772 ns 1.158 ns
``readout_clk`` registers               1.300 ns 0.811 ns 0.540 ns
=============== ======================= ======== ======== ========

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
10 fF. The external delays and the budgets left inside the block are as
follows, with a minimum external delay of 0 ns for hold.

+--------------------------------------+--------------+--------------------+----------------------+
| Ports                                | Clock        | External delay     | Inside               |
+======================================+==============+====================+======================+
| ``s_axis_tvalid``, ``s_axis_tdata``, | readout_clk  | 4.0 ns input       | 5.7 ns               |
| ``s_axis_tlast``, ``s_axis_tuser``   |              |                    |                      |
+--------------------------------------+--------------+--------------------+----------------------+
| ``s_axis_tready``                    | readout_clk  | 4.0 ns output      | 5.7 ns               |
+--------------------------------------+--------------+--------------------+----------------------+
| ``m_axis_tvalid``, ``m_axis_tdata``, | core_clk     | 3.3 ns output      | 4.8 ns               |
| ``m_axis_tlast``, ``m_axis_tuser``   |              |                    |                      |
+--------------------------------------+--------------+--------------------+----------------------+
| ``m_axis_tready``                    | core_clk     | 3.3 ns input       | 4.8 ns               |
+--------------------------------------+--------------+--------------------+----------------------+
| ``scan_en``, ``test_mode``,          | core_clk     | 50% of the period  | 3.9 ns               |
| ``mem_test_*``                       |              |                    |                      |
+--------------------------------------+--------------+--------------------+----------------------+
| ``scan_in``, ``scan_out``            | the chain's  | 50% of the period  | 3.9 ns (core_clk),   |
|                                      | clock        |                    | 4.7 ns (readout_clk) |
+--------------------------------------+--------------+--------------------+----------------------+
| every stream, scan and test port in  | 25 MHz       | 50% of the period  | 19.7 ns              |
| shift                                |              |                    |                      |
+--------------------------------------+--------------+--------------------+----------------------+

The inside budgets subtract the clock uncertainty (0.25 ns on ``core_clk``,
0.30 ns on ``readout_clk``) from the rest of the period. A scan port is timed
on the clock of the chain that it reaches. The input ports reach their first
register through at most two gates, and every output is driven directly by a
register.

6 Power
=======

The block has one supply, VDD and VSS, which also feeds the SRAM arrays. Its
supply pins are TopMetal1 straps that run north to south across the block's
full height. The strap pitch is set in the power grid script and will be listed
from the placed design.

The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1
straps. The block's IR analysis assumes a TopMetal2 strap of each net every
100 um. This pitch is an assumption, not a property of the chip. At the
current height of about 798 um it gives every TopMetal1 strap seven or eight
feed points. A coarser chip grid must be checked against the block's IR drop again.

The block's static IR drop is at most 3% of the supply per rail (36 mV at
1.20 V), from the feed points to every cell and macro pin, at the power of the
workload run. The drop is planned to be measured with the feed points above.
The drops of the levels add, so this 3% is part of the chip's IR budget. The
chip's own grid, from its pads to the feed points, gets the chip's total budget
less the block's 3%.

The block takes 51.6 mW on the testbench's ``workload`` run at the typical
corner: 9.3 mW in the clock network, 13.1 mW in the registers, 24.6 mW in
the SRAM macros and 4.6 mW in the logic (the sign-off command's power figures,
run 11). Nearly all of it is dynamic, so it
scales with the share of cycles in which pixels arrive.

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
build/handoff/a1/. Each target checks that its views agree with each other.
The three levels have the same outline, pins and supply pins, so their LEF
views are the same. The Liberty models and parasitics are written one
corner at a time, with only that corner's libraries loaded.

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
SDC         constraints of the ``func`` and ``shift`` modes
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
(84 fF for ``core_clk`` at the slow corner, 10 fF for ``readout_clk``). The
``core_clk`` pin reaches its root buffer over 620 um of wire, whose delay
and slew the ideal edge would count again. Each model's clock arcs are
therefore corrected by the sign-off timer on the same SPEF: it times every
register of each clock with a buffer of strength 1, 2, 4 and 8 on the pin,
over the routed wire and into the pin's capacitance alone, and the
difference at the pin slew of each buffer is taken off the arcs of that
clock, interpolated between the buffers and held beyond the strongest and
the weakest. The difference is the same at every register within 0.01 ps.
For the port driver of section 5 (``sg13g2_buf_2``) it is as follows, in ps,
rising edge, late.

=============== ========= ========= =========
Clock           Slow      Typical   Fast
=============== ========= ========= =========
``core_clk``    13.6      10.4      8.6
``readout_clk`` 1.5       1.0       0.7
=============== ========= ========= =========

The views therefore assume a driving cell at each clock pin, as the block's
sign-off does. A chip that times the block with an ideal edge at the pin
sees ``core_clk`` up to 13.7 ps earlier in the views than in the layout.
With the port driver, the views give the following insertion delays from the
pin to the block's registers (the models' clock tree paths, underated), and
the driver's own delay into the pin.

=============== ======= ================= ================= =================
Clock           Corner  Pin slew, driver  Latest register   Earliest register
=============== ======= ================= ================= =================
``core_clk``    slow    0.277, 0.194 ns   3.163 ns          2.617 ns
``core_clk``    typical 0.164, 0.113 ns   1.952 ns          1.623 ns
``core_clk``    fast    0.097, 0.066 ns   1.283 ns          1.072 ns
``readout_clk`` slow    0.048, 0.023 ns   1.309 ns          1.246 ns
``readout_clk`` typical 0.032, 0.015 ns   0.819 ns          0.773 ns
``readout_clk`` fast    0.022, 0.010 ns   0.544 ns          0.509 ns
=============== ======= ================= ================= =================

The sign-off timer gives the same latest and earliest arrivals within 2.1 ps.

``make views-compare`` (``VIEWS_LEVEL=eco`` or ``a1`` for the revisions)
times every port twice at each corner and mode with the same constraints,
on the routed layout as the sign-off command times it and on the Liberty
model in a wrapper of the same ports, and gives the largest difference of
each port class. Each reset is timed once for each clock, from an input
delay of 0 on that clock alone, by the recovery and removal checks of that
clock's synchronizer. The layout's max delay on the resets is lifted for
these figures, and both sessions must report the same kind of check. The
comparison also checks that each view carries the resets' pulse width. It
runs after each level's sign-off, since it reads that output. Run 12, on
release 1.2's layouts, gave the differences below, in ps, view minus layout,
in the ``func`` mode. The ``shift`` mode's are within 0.3 ps of them, and it
times no reset, since both are held high there. Those of the ECO revision
and of A1 are within 1.5 ps of the base revision's. A positive difference is
a later arrival allowed (inputs, setup and hold), a later release allowed
(resets) or a later arrival (outputs).

================================ ======================= ========= ========= ========= ===========
Port class                       Check                   Slow      Typical   Fast      Side
================================ ======================= ========= ========= ========= ===========
ingress inputs                   setup                   -0.8      -0.6      -0.4      pessimistic
ingress inputs                   hold                    +0.9      -0.2      +0.3      pessimistic
``s_axis_tready``                setup                   +0.4      +0.4      +0.5      pessimistic
``s_axis_tready``                hold                    +0.2      +0.4      +0.3      optimistic
egress outputs                   setup                   +0.5      +1.5      +2.2      pessimistic
egress outputs                   hold                    -2.5      -1.6      -0.4      pessimistic
``m_axis_tready``                setup                   -3.7      -1.8      -0.3      pessimistic
``m_axis_tready``                hold                    -3.0      -1.7      -0.3      optimistic
scan and test inputs             setup                   -2.3      -1.3      -0.7      pessimistic
scan and test inputs             hold                    -2.6      -1.2      -0.3      optimistic
scan and test outputs            setup                   +4.1      +2.3      +3.1      pessimistic
scan and test outputs            hold                    -4.0      -2.0      -1.1      pessimistic
resets                           recovery to core_clk    -3.0      -1.4      -0.2      pessimistic
resets                           recovery to readout_clk -0.1      -0.2      -0.1      pessimistic
resets                           removal to core_clk     -2.7      -1.2      +0.0      optimistic
resets                           removal to readout_clk  +0.1      -0.2      +0.1      optimistic
================================ ======================= ========= ========= ========= ===========

Every figure of every level is within 4.2 ps of the layout's. The largest
differences left come from the tables' interpolation between their slew and
load points. Up to release 1.2 the models were written without the clock
correction, and every ``core_clk`` figure of the views was 8 to 17.5 ps
later than the layout's (run 11). Until run 11b the models also asked up to
37.2 ps more hold margin of ``s_axis_tvalid`` than the layout needs, because
their timer took the inputs of a gate that carry one signal as switching
together, which shortens early paths and which the sign-off timer does not
do.

9 Pin order
===========

The signal pins lie on the north, south and west edges in the order below.
Each bus of the ingress and egress interfaces is in bit order from west to
east, so that the abutting neighbours can wire straight across. The west
edge is placed by interface as section 2 describes, and its buses are in bit
order from south to north. The tables are generated by
``scripts/pin_order.py`` from the routed DEF of run 09, gave the same
tables for run 10 and are regenerated
after a new layout with
``python3 scripts/pin_order.py --def build/pnr/samphire_pue.final.def --rst``.
``make handoff`` writes the same order for every pin, with its direction,
layer and both coordinates, as ``samphire_pue.pins.csv`` among the hand-off
views. Coordinates are pin centres in um from the lower left corner of the
die, which is 3,678.72 x 816.48 um. The ECO revision and A1 keep the pins, so the
order holds for all three levels. The east edge has no pins.

The 45 ingress pins face the phase engine. Each is a Metal2 rectangle of
0.2 x 0.72 um centred at y = 816.12 um, and they are numbered from west to
east as follows.

=== ==================== ====== === ==================== ====== === ==================== ======
No. Pin                  x (um) No. Pin                  x (um) No. Pin                  x (um)
=== ==================== ====== === ==================== ====== === ==================== ======
1   ``s_axis_tdata[0]``  124.32 16  ``s_axis_tdata[15]`` 160.32 31  ``s_axis_tdata[30]`` 196.32
2   ``s_axis_tdata[1]``  126.72 17  ``s_axis_tdata[16]`` 162.72 32  ``s_axis_tdata[31]`` 198.72
3   ``s_axis_tdata[2]``  129.12 18  ``s_axis_tdata[17]`` 165.12 33  ``s_axis_tdata[32]`` 201.12
4   ``s_axis_tdata[3]``  131.52 19  ``s_axis_tdata[18]`` 167.52 34  ``s_axis_tdata[33]`` 203.52
5   ``s_axis_tdata[4]``  133.92 20  ``s_axis_tdata[19]`` 169.92 35  ``s_axis_tdata[34]`` 205.92
6   ``s_axis_tdata[5]``  136.32 21  ``s_axis_tdata[20]`` 172.32 36  ``s_axis_tdata[35]`` 208.32
7   ``s_axis_tdata[6]``  138.72 22  ``s_axis_tdata[21]`` 174.72 37  ``s_axis_tdata[36]`` 210.72
8   ``s_axis_tdata[7]``  141.12 23  ``s_axis_tdata[22]`` 177.12 38  ``s_axis_tdata[37]`` 213.12
9   ``s_axis_tdata[8]``  143.52 24  ``s_axis_tdata[23]`` 179.52 39  ``s_axis_tdata[38]`` 215.52
10  ``s_axis_tdata[9]``  145.92 25  ``s_axis_tdata[24]`` 181.92 40  ``s_axis_tdata[39]`` 217.92
11  ``s_axis_tdata[10]`` 148.32 26  ``s_axis_tdata[25]`` 184.32 41  ``s_axis_tlast``     220.32
12  ``s_axis_tdata[11]`` 150.72 27  ``s_axis_tdata[26]`` 186.72 42  ``s_axis_tready``    222.72
13  ``s_axis_tdata[12]`` 153.12 28  ``s_axis_tdata[27]`` 189.12 43  ``s_axis_tuser[0]``  225.12
14  ``s_axis_tdata[13]`` 155.52 29  ``s_axis_tdata[28]`` 191.52 44  ``s_axis_tuser[1]``  227.52
15  ``s_axis_tdata[14]`` 157.92 30  ``s_axis_tdata[29]`` 193.92 45  ``s_axis_tvalid``    229.92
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
interface as follows.

======== ================ ================= =====================================================
No.      y (um)           Group             Pins, south to north
======== ================ ================= =====================================================
1 to 9   55.44 to 401.94  scan              ``scan_out[0]``, ``scan_in[0]``, ``scan_out[1]``,
                                            ``scan_in[1]``, ``scan_out[2]``, ``scan_in[2]``,
                                            ``scan_en``, ``test_mode``, ``scan_out[3]``
10 to 13 404.04 to 410.34 clocks and resets ``readout_rst_n``, ``readout_clk``, ``core_clk``,
                                            ``core_rst_n``
14 to 25 414.54 to 437.64 SRAM test         ``mem_test_done``, ``mem_test_en``,
                                            ``mem_test_fail[0:9]``
26 to 34 439.74 to 724.50 scan              ``scan_in[3]``, ``scan_out[4]``, ``scan_in[4]``,
                                            ``scan_out[5:6]``, ``scan_in[5:6]``, ``scan_out[7]``,
                                            ``scan_in[7]``
======== ================ ================= =====================================================

10 Spare cells
==============

The base layout holds 32 islands of spare cells for metal-only changes after
its masks are made. Each island has one cell of each of twelve types
(``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``, ``nand2_1``, ``nor2_1``,
``and2_1``, ``or2_1``, ``xnor2_1``, ``mux2_1``, ``a21oi_1`` and
``sdfrbpq_1``), with their inputs tied low by three tie cells of the island
and their outputs open. Every cell of the units' logic lies within 200 um of a
spare cell of each type, and the 480 cells, tie cells included, are 1.93% of
the placed cells (Samphire-PUE Specification, section 10). The spare flop of
each island is a sink of the clock named below, ahead of every clock gate,
with its reset tied active. The cells are named ``spare_<island>_<type>`` and
are fixed, so that every revision of the base keeps them in place. Revision A1
uses 24 of them.

The islands lie as follows, by the centre of their cells in um from the lower
left corner of the die. The table is generated by ``scripts/spare_table.py``
from the routed DEF of run 11 and is regenerated after a new layout with
``python3 scripts/spare_table.py --def build/pnr/samphire_pue.final.def --rst``.

======== ====== ====== ===================================== ===== ========= ===========
Island   x (um) y (um) Place                                 Cells Tie cells Flop clock
======== ====== ====== ===================================== ===== ========= ===========
spare_00 275.0  298.6  west of u_row_buffer                  12    3         core_clk
spare_01 1194.5 385.6  between u_row_buffer and u_topdown    12    3         core_clk
spare_02 186.5  614.2  west of u_row_buffer                  12    3         readout_clk
spare_03 3058.8 319.4  between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_04 735.1  396.9  u_row_buffer channel                  12    3         core_clk
spare_05 2375.8 527.3  between u_relabel[0] and u_relabel[1] 12    3         core_clk
spare_06 2866.6 665.3  u_relabel[1] north band               12    3         core_clk
spare_07 3436.8 85.0   u_relabel[2] south band               12    3         core_clk
spare_08 3095.0 92.6   between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_09 1797.1 487.6  between u_topdown and u_relabel[0]    12    3         core_clk
spare_10 366.0  417.7  west of u_row_buffer                  12    3         core_clk
spare_11 3147.8 476.3  between u_relabel[1] and u_relabel[2] 12    3         core_clk
spare_12 1237.0 646.4  between u_row_buffer and u_topdown    12    3         core_clk
spare_13 2514.0 349.6  between u_relabel[0] and u_relabel[1] 12    3         core_clk
spare_14 3487.2 398.8  u_relabel[2] channel                  12    3         core_clk
spare_15 2253.6 665.3  u_relabel[0] north band               12    3         core_clk
spare_16 1460.2 396.9  u_topdown channel                     12    3         core_clk
spare_17 2077.0 395.0  u_relabel[0] channel                  12    3         core_clk
spare_18 20.4   338.3  west of u_row_buffer                  12    3         readout_clk
spare_19 2547.1 744.7  u_relabel[1] north band               12    3         core_clk
spare_20 2725.4 393.1  u_relabel[1] channel                  12    3         core_clk
spare_21 837.8  415.8  u_row_buffer channel                  12    3         core_clk
spare_22 327.1  94.5   west of u_row_buffer                  12    3         core_clk
spare_23 2912.6 648.3  u_relabel[1] north band               12    3         core_clk
spare_24 118.8  756.0  west of u_row_buffer                  12    3         readout_clk
spare_25 1297.2 124.7  between u_row_buffer and u_topdown    12    3         core_clk
spare_26 3457.2 68.0   u_relabel[2] south band               12    3         core_clk
spare_27 1696.3 646.4  u_topdown north band                  12    3         core_clk
spare_28 617.0  86.9   u_row_buffer south band               12    3         core_clk
spare_29 455.8  688.0  u_row_buffer north band               12    3         core_clk
spare_30 2192.9 164.4  u_relabel[0] south band               12    3         core_clk
spare_31 1327.0 646.4  u_topdown north band                  12    3         core_clk
======== ====== ====== ===================================== ===== ========= ===========
