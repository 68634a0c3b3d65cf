================================
Samphire-PUE Integration Notes
================================

1 Block
=======

Samphire-PUE is a hard block of the iToF depth processor in IHP SG13G2. It sits
between the phase engine, which abuts its north edge, and the depth filter,
which abuts its south edge. It is a rectangle near 4.5:1 with three relabel
stages and ten SRAM macros. The current outline, derived from the synthesized
area, is 3,583.68 x 797.58 um, on which the trial placement reached 52.4%
utilization (run 02). The outline is fixed at RTL freeze from the routed area
of the first full pass, as Samphire-PUE Specification, section 10, describes,
and may still change until then. The base revision (``samphire_pue``) and the
ECO revision (``samphire_pue_eco``) share the outline, pins, clock tree and
power grid, and differ only in the values of some output beats.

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
logic. It will be listed, with the pin layers, from the placed design, and is
the same in both revisions.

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
within the stated uncertainty. The block's clock insertion delay will be given
by its Liberty views (section 8).

4 Resets
========

``core_rst_n`` and ``readout_rst_n`` are active low. Each may be asserted and
released at any time without regard to either clock, because assertion is
asynchronous and release is synchronized inside. A reset of one domain alone is
allowed in mid-traffic, and its effect at the ports is given in Samphire-PUE
Interface, section 7, with the minimum pulse width that each reset must meet.
Both clocks must run while a reset is released, since each release is also
synchronized into the other domain before ``s_axis_tready`` rises.
``test_mode`` is tied to 0 in operation. In scan shift it is 1 and both resets
are held high.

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

7 Routing layers
================

Signals and clocks inside the block use Metal1 to TopMetal1, and Metal5
crosses the macros. TopMetal2 is left to the chip over the whole block, for its
power straps and its own routing.

8 Hand-off views
================

The Makefile builds the following views for each revision from a clean
checkout. They are planned and not yet produced.

=========== ===============================================================
View        Content
=========== ===============================================================
GDS         full layout with the SRAM macros merged
LEF         abstract with outline, pins, TopMetal1 supply pins and
            obstructions
Liberty     timing model at the slow and fast corners, with the clock
            insertion delay
netlist     routed Verilog netlist, with scan chains stitched
SPEF        extracted parasitics at the slow and fast corners
SDC         constraints of the ``func`` and ``shift`` modes
=========== ===============================================================
