========================================
Run 12a: hand-off views of release 1.2.1
========================================

On release 1.2's layouts every ``core_clk`` port figure of the hand-off
Liberty views was 8 to 17.5 ps later than the layout's (run 11, section 8),
over the comparison's 10 ps, while ``readout_clk``'s figures were within
1.7 ps. The difference lies at the ``core_clk`` pin. The model writer times
every clock arc from an ideal edge at the pin, and the chip's timer adds its
own driver into the pin's capacitance. Release 1.2's ``core_clk`` pin reaches
its root buffer over 620 um of wire, so the views counted that wire twice.
The models' clock arcs are now corrected by the sign-off timer, and every
port figure of every level is within 4.2 ps of the layout.

1 Runs
======

The layouts are release 1.2's (run 11, commit fb2c2dd), not rebuilt. Their
routed DEF files kept their checksums through every step below, and no
layout stage stamp changed. The comparison was repeated on the views of
run 11 with::

    make views-compare

which gave ``largest difference 17.5 ps over 1344 port figures; 347 over
10 ps`` (base, as in run 11). The views of all three levels were then
rebuilt with the corrected corner step. The ECO and A1 targets were called
through the base's ``handoff`` target with their routed databases held as
they stand, since ``make eco-handoff`` and ``make a1-handoff`` first rebuild
each revision's layout when the build folder was made elsewhere (their stage
stamps hold the folder's path)::

    make handoff handoff-check-bad -o build/synth/samphire_pue.synth.v
    make handoff handoff-check-bad RESULTS_DIR=$PWD/build/eco/pnr HANDOFF_DIR=build/handoff/eco \
         -o $PWD/build/eco/pnr/samphire_pue.final.odb -o build/synth/samphire_pue.synth.v
    make handoff handoff-check-bad RESULTS_DIR=$PWD/build/a1/pnr HANDOFF_DIR=build/handoff/a1 \
         -o $PWD/build/a1/pnr/samphire_pue.final.odb -o build/synth/samphire_pue.synth.v
    make views-compare views-compare-bad VIEWS_LEVEL=base
    make views-compare views-compare-bad VIEWS_LEVEL=eco
    make views-compare views-compare-bad VIEWS_LEVEL=a1

Every thread count was 4. The trace of section 2 ran in OpenROAD and in the
router on the base's routed DEF, the sign-off command's SPEF of each corner
and the block's constraints.

2 Trace
=======

The path traced is ``mem_test_done`` setup, the figure that differed most:
launch from ``core_clk`` rise through ``clock_root_buffer``, the trunk
buffers 1 to 6 and 8, ``clock_gate_tap_4``, six ``sg13g2_buf_2`` and two
``sg13g2_dlygate4sd1_1`` trims, the clock gate
``u_mem_test.u_test_gate.u_cell`` (``sg13g2_slgcp_1``, CLK to GCLK) and an
inverter pair (``sg13g2_inv_4``, ``sg13g2_inv_8``) to
``u_mem_test.mem_test_done$_DFFE_PN0P_``. The layout session gives the port
its sign-off driver (``sg13g2_buf_2``) over the routed wire. The view session
gives the same driver to the model's pin, whose capacitance is the whole net
(84.3 fF at the slow corner), and adds the model's arc at the slew that the
driver gives there. The model's arcs are what the router's timer gives from
an ideal edge at the pin. The table sets them side by side, late, rising
edge at the pin, with the constraints' derates, in ps.

.. list-table:: ``mem_test_done`` setup, layout against run 11's view
   :header-rows: 1

   * - Element
     - Slow, layout / view
     - Typical, layout / view
     - Fast, layout / view
   * - slew at the pin
     - 275.1 / 277.3
     - 163.2 / 164.5
     - 95.4 / 96.7
   * - driver delay to the pin
     - 211.9 / 203.2
     - 127.0 / 119.0
     - 77.0 / 69.7
   * - wire from the pin to the root buffer
     - 0.0 / 12.8
     - 0.0 / 11.8
     - 0.0 / 10.9
   * - slew at the root buffer's input
     - 276.8 / 301.6
     - 165.6 / 187.0
     - 99.0 / 117.4
   * - root buffer, A to X
     - 210.9 / 219.5
     - 125.4 / 131.4
     - 76.7 / 81.4
   * - arrival at the root buffer's output
     - 422.8 / 435.5
     - 252.4 / 262.2
     - 153.7 / 162.0
   * - clock at every register, view minus layout
     - +13.6
     - +10.4
     - +8.6
   * - ``mem_test_done``, layout / ideal-edge timing
     - 5464.9 / 5478.5
     - 3325.5 / 3335.9
     - 2118.3 / 2127.0
   * - ``mem_test_done``, view's tables
     - 5482.3 (+17.4)
     - 3336.3 (+10.8)
     - 2128.2 (+9.9)

Below the root buffer's output both sessions time the same cells on the
same SPEF. The clock gate's CLK to GCLK arc, the inverting leaves (rise to
fall to rise) and the trims are taken by the model as the flat timer takes
them. With an ideal edge at the pin, the router (the model writer's session,
before ``write_timing_model``) and OpenROAD agree within 0.8 ps on the whole
path at the slews 0, 96.6 and 329.4 ps (5143.3, 5199.7 and 5291.7 against
5144.0, 5200.5 and 5292.5 ps), and both give the wire to the root buffer
12.8 ps. The model's tables reproduce that timing. What is left after the
clock, +3.8 ps at the slow corner, is the tables' interpolation between
their slew and load points.

The difference therefore comes from the pin. With a driver, the sign-off
timer's reduced model of the port net gives the driver 8.7 ps more than the
lumped pin capacitance gives, and no wire delay. From an ideal edge the wire
adds 12.8 ps and 24.3 ps of slew, which costs the root buffer another
8.6 ps. The wire runs 620 um because ``clock_root_buffer`` and
``clock_trunk_buffer_1`` were joined to the reverse loop's fence (their only
loads lie in it) and legalized at its west edge, x = 618.24 um. The net from
the pin carries 68 fF of wire (76 fF at the slow corner) and 396 ohm.
``readout_clk``, whose tree did not change, has its root buffer 14 um from
its pin. Its pin capacitance is 9.6 fF, the wire to the root buffer takes
0.3 ps from an ideal edge, and the same comparison gives 1.5 ps at the slow
corner, which is what run 11 saw. The early side is alike: ``mem_test_done``
hold was +12.4 ps at the clock and +8.5 ps with the tables' interpolation.

The layout is release 1.2's and stays so in this release, so the root
buffer can't move back to the pin. The router's model writer has no setting
for the clock pin's drive: it writes arcs from an ideal edge, and a driving
cell in its session would be counted into every arc as well as by the chip.

3 Fix
=====

The corner step of the hand-off views now corrects each model's clock arcs
after the router writes them. OpenROAD, the sign-off timer, times every
register of each clock on the corner's SPEF twice for each of the kit's
buffers of strength 1, 2, 4 and 8 on the clock pin: with the buffer over the
routed wire, and from an ideal edge with the slew that the buffer gives into
the pin's capacitance alone (``scripts/clock_port_boundary.tcl``). The
difference, plus the buffer's delay into that capacitance, is what the model
adds over the layout. It is the same at every one of the 4,375 ``core_clk``
and 722 ``readout_clk`` registers within 0.01 ps.
``scripts/view_clock_ports.py`` takes it off the clock-to-output tables
(underated, late and early), the clock tree paths, and the setup, hold,
recovery and removal tables of each clock (derated, as the model writer
writes checks), along the clock's slew axis. Between the buffers' slews the
difference is interpolated, and beyond the strongest and the weakest buffer
it keeps their values. The models keep their format and content: tables by
slew and load, early tables, the resets' checks and pulse width, and a
comment line that names the correction.

The differences taken off, late, rising edge, in ps, at the pin slew of
each buffer, were as follows at the slow corner.

=============== ========= ========= ========= =========
Clock           buf_1     buf_2     buf_4     buf_8
=============== ========= ========= ========= =========
``core_clk``    12.0      13.6      13.5      13.7
``readout_clk`` 1.8       1.5       0.7       0.4
=============== ========= ========= ========= =========

4 Figures
=========

The comparison before and after the fix gave the following largest
differences, in ps, view minus layout, over both modes. The ``core_clk``
column covers the egress, ``m_axis_tready``, test and scan figures of
``core_clk`` and the resets' checks to it, and the ``readout_clk`` column the
ingress figures, ``s_axis_tready`` and the resets' checks to it.

.. list-table:: Largest difference by level, corner and clock
   :header-rows: 1

   * - Level, corner
     - ``core_clk``, run 11
     - ``core_clk``, run 12
     - ``readout_clk``, run 11
     - ``readout_clk``, run 12
   * - base, slow
     - +17.5 (``mem_test_done`` setup)
     - +4.2 (``mem_test_done`` setup)
     - +1.7
     - +0.9
   * - base, typical
     - +12.6
     - +2.3
     - +1.0
     - -0.6
   * - base, fast
     - +11.7
     - +3.1
     - +0.9
     - +0.5
   * - ECO, slow
     - +17.5
     - +4.1
     - +1.7
     - +0.9
   * - ECO, typical
     - +12.8
     - +2.5
     - +2.5
     - +1.9
   * - ECO, fast
     - +11.7
     - +3.1
     - +1.0
     - +0.6
   * - A1, slow
     - +17.5
     - +4.2
     - +1.7
     - +0.9
   * - A1, typical
     - +12.6
     - +2.3
     - +1.0
     - -0.6
   * - A1, fast
     - +11.7
     - +3.1
     - +0.9
     - +0.5

The comparison's last lines on the base level after the fix were:

.. code-block:: text

   largest difference 4.2 ps over 1344 port figures; 0 over 10 ps; 0 timed in the layout and not by the view
   compare_views: PASS
   views-compare-bad: the bad fast model failed on each of its faults, as it must

The ECO and A1 levels gave 4.1 and 4.2 ps, no figure over 10 ps, PASS, and
the bad model failed on each of its faults at both. ``handoff-check`` passed
its 1,026 checks at every level, and ``handoff-check-bad`` failed the bad
fast model at every level, as it must. The rows ``handoff_views_base``,
``handoff_views_eco`` and ``handoff_views_a1`` were removed from
signoff/pending, which is now empty. The Integration Notes, section 8, give
the figures by port class and the views' insertion delays.

5 Not checked
=============

The correction is exact for a buffer of the kit on each clock pin, as the
block's sign-off assumes. For an ideal edge at the pin the corrected views
give ``core_clk`` up to 13.7 ps early, and a chip net between its driver and
the pin is not part of the correction. Only the sign-off driver
(``sg13g2_buf_2``) was compared port by port. The other buffers enter only
through the boundary sessions. The hand-off stamp now follows the two new
scripts through the Makefile. ``make eco-handoff`` and ``make a1-handoff``
themselves were not run here, for the reason given in section 1. The full
sign-off and ``make release`` were not run.
