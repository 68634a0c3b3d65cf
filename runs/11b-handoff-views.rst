======================================================
Run 11b: hand-off views, ingress hold and reset checks
======================================================

Run 11b traces the one difference between the hand-off Liberty models and
the sign-off timing that run 10 left open, and gives the two reset inputs
checks that the chip can time (Samphire-PUE Design Review, row X3). Up to
run 10 the models asked up to 37.2 ps more hold margin of ``s_axis_tvalid``
than the layout needs, and the comparison timed neither reset in the view.

1 Runs
======

The layouts of all three levels were rebuilt from commit e77c52d with
``make final``, ``make eco-final`` and ``make a1-final``. Their sign-off
slack equals run 10's (``signoff run --only parasitics,slack`` of each level:
setup +0.387, +0.384 and +0.387 ns, hold +0.065, +0.104 and +0.065 ns for
the base, ECO and A1). ``make views-compare`` then ran on the base with the
views of e77c52d, and on all three levels with the views of f99dde4, each
followed by ``make views-compare-bad``.

2 Cause of the ingress hold difference
======================================

The worst figure was the earliest arrival that the hold checks of
``s_axis_tvalid`` allow, at the slow corner, -0.3823 ns in the layout and
-0.3451 ns in the view. The layout's worst hold path runs from the port
through its port buffer and the FIFO's write enable logic to
``u_ingress_fifo.storage[9][29]``. The same path was timed in OpenROAD and
in the router, whose timer writes the models, on the same SPEF and the
models' own constraints (no driving cells, only the slow corner's Liberty
loaded). The clock arrival at the register agreed within 0.2 ps (0.5140 and
0.5138 ns), and so did every stage of the data path but the last two.

.. code-block:: text

   OpenROAD  0.1448  1.1792 v u_ingress_fifo._2996_/Y (sg13g2_a22oi_1)
   router    0.1157  1.1501 v u_ingress_fifo._2996_/Y (sg13g2_a22oi_1)

Both timers read 0.1524 ns from the cell's table for A1 rising to Y falling.
By default the router's timer takes the inputs of a gate that carry one
signal as switching together, and took 30.6 ps off that delay before the
early derate. OpenROAD and the sign-off command time the inputs one at a
time, which gives 0.1524 x 0.95 = 0.1448 ns. The inverter after the gate
then saw a sharper slew and was 4 ps faster too, so the router's data path
was 33 ps shorter. The model's falling hold table at zero slews (-0.48617
ns) equals the router's own figure for this path (-0.4861 ns), so the model
reproduced its timer faithfully. The other causes that were considered are
ruled out by the same sessions. The model session loads one corner's
Liberty alone, its constraints have no driving cell, the derates and the
capture clock's latency agree, and both timers read the same SPEF. The other
ingress inputs were 8 to 10 ps pessimistic before the change and 3 ps after
it, so they had the same cause.

The corner step now sets the router's timer to time such inputs one at a
time before the model is written. The setting and the timer's own report of
the stage are in tools/README.rst, section 3.

3 Reset checks
==============

The models of run 10 already held ``setup_rising`` arcs of both resets to
both clocks, which are the recovery checks of the synchronizers, but no
removal arcs, because the constraints' false path on hold removed them. The
comparison gave the resets no input delay, so it timed only the layout's
max delay and found the views untimed. The corner step now lifts the max
delay and the false path, gives each reset an input delay on both clocks,
and ``scripts/view_resets.py`` types the arcs as ``recovery_rising`` and
``removal_rising`` and adds ``min_pulse_width_low`` of 40 ns (Samphire-PUE
Interface, section 7). The comparison times each reset once for each clock,
by the check type that each session reports, and checks the pulse width in
every view. A view with the old arc types reports ``setup/core_clk`` where
the layout reports ``recovery/core_clk``, and fails.

4 Figures
=========

The comparison of the base level before and after the change gave the
following, in ps, view minus layout.

.. list-table:: Base level, make views-compare
   :header-rows: 1

   * - Figure
     - Views of e77c52d
     - Views of f99dde4
   * - ingress hold, slow / typical / fast
     - +37.2 / +23.4 / +17.4 (``s_axis_tvalid``)
     - +3.4 / +3.3 / +2.9
   * - other ingress hold, slow
     - up to +10.3 (``s_axis_tuser[1]``)
     - up to +3.4
   * - reset recovery, slow (core_clk, readout_clk)
     - not timed
     - +3.6, +2.7 (optimistic)
   * - reset removal, slow (core_clk, readout_clk)
     - not timed
     - +4.1, +3.1 (pessimistic)
   * - largest difference
     - 37.2 over 1,320 figures
     - 7.2 over 1,344 figures (``mem_test_fail[2]`` setup)
   * - figures over 10 ps
     - 12
     - 0
   * - timed in the layout, not by the view
     - 6
     - 0
   * - verdict
     - OPEN, listed in signoff/pending
     - PASS, no row

The comparison's last lines on the base level after the change were:

.. code-block:: text

   largest difference 7.2 ps over 1344 port figures; 0 over 10 ps; 0 timed in the layout and not by the view
   compare_views: PASS
   views-compare-bad: the bad fast model failed on each of its faults, as it must

The three levels after the change compare as follows. The largest
difference of each port class in the ECO revision and in A1 is within
0.1 ps of the base's, in both modes.

.. list-table:: All three levels, views of f99dde4
   :header-rows: 1

   * - Level
     - ``s_axis_tvalid`` hold, slow / typical / fast
     - Largest difference
     - Over 10 ps
     - ``views-compare-bad``
   * - base
     - +3.3 / +3.0 / +2.8
     - 7.2 (``mem_test_fail[2]`` setup, slow)
     - 0
     - fails on each of its faults
   * - ECO
     - +3.2 / +3.0 / +2.7
     - 7.1
     - 0
     - fails on each of its faults
   * - A1
     - +3.3 / +3.0 / +2.8
     - 7.2
     - 0
     - fails on each of its faults

The rows ``handoff_views_base``, ``handoff_views_eco`` and
``handoff_views_a1`` were removed from signoff/pending, since the comparison
fails while a row stands under which nothing misses.

5 Not checked
=============

The layout session's recovery and removal figures are OpenROAD's on the
sign-off parasitics with the resets' max delay lifted. The sign-off command
times that max delay in their place, so these figures are not held to its
own items, as the other port figures are. The pulse width is checked as a
value in each view, since the timer checks pulse widths on clock pins only.
The clock, loop and reset reports still run in the router with its default
timer setting, and how much their early figures move with it was not
measured. The full sign-off and ``make release`` were not run.
