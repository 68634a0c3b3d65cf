===========================================================
Run 13, before: release 1.2.1's base at the speed grade
===========================================================

Release 1.2.1's routed base is timed at the grade's clocks, ``core_clk``
7.5 ns and ``readout_clk`` 9.0 ns, to give the "before" side of the grade's
closure. The base was rebuilt from a detached checkout of release 1.2.1
(commit 9a6415c) with an empty build folder on 2026-12-23, and nothing in its
design, constraints or flow was changed. Its constraints give the specified
periods, 8.333 and 10 ns, so the grade is a case of that commit's own
``make faster-clocks`` target.

1 Runs
======

The runs below were made one after the other on a machine of 15 cores, each
with the thread count that its make target pins.

.. list-table:: Runs on the base of 9a6415c
   :header-rows: 1

   * - Step
     - Commit
     - Command
     - Wall time
     - Outcome
   * - layout
     - 9a6415c
     - ``make final``
     - 1 min 56 s
     - routed, 51.68% utilization, no routing violation
   * - sign-off timing
     - 9a6415c
     - ``signoff run signoff/samphire_pue.toml --only timing --out build/signoff/samphire_pue``
     - 88 s
     - SIGNOFF PARTIAL, the 8 timing checks passed
   * - faster clocks
     - 9a6415c
     - ``make faster-clocks FASTER_CASES="base=8.333/10.000 grade=7.500/9.000 core7500_readout8000=7.500/8.000"``
     - 5 min 7 s
     - tables of sections 2 to 6
   * - endpoint split
     - 7a15e7f
     - ``make faster-clocks`` with ``FASTER_CONSTRAINTS``, ``FASTER_SIGNOFF`` and ``FASTER_DEF`` set to the
       9a6415c checkout and build, ``FASTER_CASES="7.500/9.000 7.500/10.000 7.500/8.000 9.167/11.000"``
     - 6 min 4 s
     - the endpoint table of section 4

The sign-off timing run extracted the parasitics of every corner and
wrote the run-time Liberty copy that the faster-clock sessions read. Its
figures equal those of run 11, whose layout release 1.2.1 keeps::

    figures: period_ns=8.333 setup_slack_ns=0.4735 hold_slack_ns=0.11198 timed_endpoints=25867 ...

The first case of the faster-clock run was held to them before anything
else was measured::

    base slow max: +0.4735 ns here, +0.4735 ns at sign-off
    base fast min: +0.1120 ns here, +0.1120 ns at sign-off

The last run is the reworked target of commit 7a15e7f, which reads the
periods from the func constraints and splits the failing endpoints outside
the path classes. Pointed at the old base, it took 8.333 / 10 ns as its
sign-off case and gave the same figures as the run of 9a6415c in every table
that both print, for the grade and the 8 ns readout alike. Its 9.167 / 11 ns
case, 10% slower than specified, met with +1.308 ns of setup slack.
``make faster-clocks-bad`` on that output then stopped at each of its nine
bad inputs with its own message, as it must.

2 Setup and hold by path class
==============================

Each case is timed from a copy of the func constraints in which only the two
periods change, so the 50% test and scan budgets and the crossing and reset
bounds follow. At the grade these are 3.75 ns on the test ports, 4.5 ns on
the readout scan ports and 7.5 ns on the crossings and resets. The ingress
and egress budgets stay at 4.0 and 3.3 ns. Setup at the slow corner by class
is given in the following table, with failing endpoints and TNS where any
fail.

.. list-table:: Worst setup slack at the slow corner, ns (failing endpoints, TNS in ns)
   :header-rows: 1

   * - Class
     - 8.333 / 10 (sign-off)
     - 7.5 / 9 (grade)
     - 7.5 / 8
   * - every endpoint
     - +0.473
     - -0.359 (66, -7.773)
     - -0.359 (66, -7.773)
   * - failing outside the classes
     - met
     - -0.152 (8, -0.667)
     - -0.152 (8, -0.667)
   * - loop_forward
     - +1.509
     - +0.676
     - +0.676
   * - loop_reverse
     - +1.468
     - +0.635
     - +0.635
   * - loop_topdown
     - +1.556
     - +0.723
     - +0.723
   * - sram_read
     - +0.473
     - -0.359 (58, -7.106)
     - -0.359 (58, -7.106)
   * - sram_input
     - +2.374
     - +1.541
     - +1.541
   * - ingress
     - +1.720
     - +0.887
     - +0.887
   * - egress
     - +1.897
     - +1.480
     - +1.480
   * - crossing
     - +5.998
     - +5.165
     - +5.165
   * - reset
     - +4.531
     - +3.698
     - +3.698
   * - clock_gate
     - +2.356
     - +1.523
     - +1.523
   * - scan_data
     - +2.432
     - +2.015
     - +2.015

At the grade 66 endpoints fail: 58 SRAM reads and the 8 register endpoints
of section 4. Every other class meets. The loops keep +0.635 to +0.723 ns,
above the +0.40 ns that the grade's loop reserve asks for forward and
reverse, and above the +0.55 ns asked for top-down. The ingress class is
bound by ``m_axis_tready``, a ``core_clk`` input with its 3.3 ns budget.

Hold does not depend on the periods and is the same in every case, as the
following table shows.

.. list-table:: Worst hold slack at the fast corner, ns, in every case
   :header-rows: 1

   * - Class
     - Hold slack
   * - every endpoint
     - +0.112
   * - failing outside the classes
     - met
   * - loop_forward
     - +0.146
   * - loop_reverse
     - +0.170
   * - loop_topdown
     - +0.172
   * - sram_read
     - +2.002
   * - sram_input
     - +0.126
   * - ingress
     - +0.112
   * - egress
     - +0.187
   * - crossing
     - untimed
   * - reset
     - +0.408
   * - clock_gate
     - +0.335
   * - scan_data
     - +0.116

3 SRAM read and SRAM inputs
===========================

The worst SRAM read at the grade runs from ``u_row_buffer.u_bank0.u_macro/A_DOUT[31]``
to ``u_row_buffer.u_bank0.group_mismatch[3]``, the SRAM test's compare, as
at 8.333 ns. Its stages are given below beside the worst loop path. The
clock columns give the capture clock's early arrival less the launch clock's
late arrival, the common-path credit, and the clock derate left after that
credit. The data path's 5% derate is given apart and is already in its cells
and wires.

.. list-table:: Worst SRAM read and loop paths at the grade, slow corner (ns, distance in um)
   :header-rows: 1

   * - Path
     - Slack
     - Access or clock to output
     - Cells
     - Wires
     - Setup
     - Capture minus launch clock
     - CRPR credit
     - Clock OCV left
     - Data OCV
     - Distance
   * - sram_read
     - -0.359
     - 6.8219
     - 0.6354
     - 0.0041
     - 0.3582
     - +0.0356
     - 0.1744
     - 0.1354
     - 0.0305
     - 279.8
   * - loop_reverse
     - +0.635
     - 0.3664
     - 5.8327
     - 0.0325
     - 0.3611
     - -0.3332
     - 0.3107
     - 0.0179
     - 0.2793
     - 238.0

The read takes 7.5 - 0.25 of uncertainty - 6.822 - 0.635 - 0.004 - 0.358 +
0.036 + 0.174 = -0.359 ns. Its wire is 4 ps over 280 um, so placement gains
nothing, and no hold buffer lies on it. The macros' clocks arrive at a mean
of 2.877 ns at the slow corner, against 3.281 ns at the registers, which is a
mean lead of 0.404 ns. On the worst read path the lead is almost all taken
by the clock derates, and the capture clock arrives only 0.036 ns after the
macro's once derated. That path needs 0.359 ns more lead than it has.

The SRAM inputs keep +1.541 ns of setup at the grade and +0.126 ns of hold at
the fast corner. Any lead added to the macro clocks comes out of the input
setup slack and adds to the input hold slack, which already takes 780 hold
buffers (section 6).

4 Failing endpoints outside the classes
=======================================

The 8 register endpoints that fail outside the path classes are all in the
cost unit, and each is a bit of its output register ``costs``. All start at
``u_cost_unit.weight_q[2]`` and are listed below with the stages of their
worst paths. The largest fanout is the largest load count of any net on the
path.

.. list-table:: Failing endpoints outside the classes at the grade, slow corner (ns, distance in um)
   :header-rows: 1

   * - End (``u_cost_unit``)
     - Wrap, bit
     - Slack
     - Clock to output
     - Cells, delay
     - Wires
     - Setup
     - Largest fanout
     - Distance
     - Hold buffers
   * - ``costs[4]``
     - 0, 4
     - -0.1522
     - 0.4405
     - 33, 6.5458
     - 0.0271
     - 0.3703
     - 8
     - 145.1
     - 0
   * - ``costs[1]``
     - 0, 1
     - -0.1381
     - 0.4405
     - 33, 6.5233
     - 0.0277
     - 0.3758
     - 8
     - 136.6
     - 0
   * - ``costs[3]``
     - 0, 3
     - -0.1311
     - 0.4405
     - 33, 6.5204
     - 0.0274
     - 0.3705
     - 8
     - 127.1
     - 0
   * - ``costs[2]``
     - 0, 2
     - -0.1175
     - 0.4405
     - 33, 6.5159
     - 0.0275
     - 0.3611
     - 8
     - 122.9
     - 0
   * - ``costs[5]``
     - 0, 5
     - -0.1136
     - 0.4405
     - 33, 6.5133
     - 0.0273
     - 0.3603
     - 8
     - 117.2
     - 0
   * - ``costs[23]``
     - 3, 5
     - -0.0101
     - 0.4405
     - 30, 6.4015
     - 0.0292
     - 0.3675
     - 8
     - 147.2
     - 0
   * - ``costs[14]``
     - 2, 2
     - -0.0041
     - 0.4417
     - 32, 6.3806
     - 0.0307
     - 0.3823
     - 8
     - 174.8
     - 0
   * - ``costs[13]``
     - 2, 1
     - -0.0003
     - 0.4417
     - 32, 6.3784
     - 0.0299
     - 0.3814
     - 8
     - 164.5
     - 0

These paths are the cost unit's second stage: the product of the registered
residual magnitude and ``weight_q`` (the amplitude's weight), its compare
against the saturation product, and the select of the 6-bit cost. The cause
is logic depth. Each path has 30 to 33 cells and 6.38 to 6.55 ns of cell
delay in one cycle, against 27 to 31 ps of wire over 117 to 175 um, and no
hold buffer. The fanout stays within the limit of 8, but the flow's repair
put three buffers in series on a net three cells after ``weight_q[2]``, and
the path report of ``costs[4]`` gives them 0.251, 0.265 and 0.328 ns, about
0.84 ns of the path. The netlist was synthesized for the 8.333 ns
``core_clk`` of release 1.2.1, at which synthesis estimated its worst path
(an SRAM read) met with 0.04 ns to spare, so the cost unit's multipliers
were mapped with no pressure at 7.5 ns. The fix lies in the cost unit's
second stage and its mapping at the grade's period, not in placement.

The registers to check in the new base are therefore ``u_cost_unit.weight_q``
and ``u_cost_unit.costs`` (wraps 0, 2 and 3), together with the 58 SRAM read
endpoints of section 3.

5 Ports and the clock tree
==========================

The worst path of each port direction at the grade is given below. The
budgets count from the clock arrival at the reference register that the
constraints chose nearest the mean arrival.

.. list-table:: Port paths at the grade, slow corner (ns)
   :header-rows: 1

   * - Path
     - Start and end
     - Slack
     - External delay
     - Clock at the port register
     - Clock at the reference register
     - Data path
     - Hold buffers, delay
   * - ingress_data
     - ``s_axis_tvalid`` to ``u_ingress_fifo.s_axis_tready``
     - +2.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - ingress_ready
     - ``u_ingress_fifo.s_axis_tready`` to ``s_axis_tready``
     - +3.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - egress_ready
     - ``m_axis_tready`` to ``u_egress.m_axis_tuser[0]``
     - +0.887
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - egress_data
     - ``u_egress.m_axis_tlast`` to ``m_axis_tlast``
     - +2.964
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384

The clock insertion at each corner, without derates, and the depth in cells
from the clock port are given in the following table. The tree does not
change with the period.

.. list-table:: Clock insertion without derates and depth in cells from the port
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Count
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Spread (ps)
     - Depth
   * - slow
     - core_clk
     - registers
     - 4365
     - 3.226
     - 3.281
     - 3.358
     - 132
     - 18 to 23
   * - slow
     - core_clk
     - macros
     - 10
     - 2.813
     - 2.877
     - 2.925
     - 112
     - 18 to 19
   * - slow
     - readout_clk
     - registers
     - 722
     - 1.268
     - 1.299
     - 1.331
     - 63
     - 10 to 11
   * - typ
     - core_clk
     - registers
     - 4365
     - 1.972
     - 2.022
     - 2.066
     - 94
     - 18 to 23
   * - typ
     - core_clk
     - macros
     - 10
     - 1.738
     - 1.772
     - 1.798
     - 60
     - 18 to 19
   * - typ
     - readout_clk
     - registers
     - 722
     - 0.788
     - 0.811
     - 0.834
     - 46
     - 10 to 11
   * - fast
     - core_clk
     - registers
     - 4365
     - 1.264
     - 1.313
     - 1.349
     - 84
     - 18 to 23
   * - fast
     - core_clk
     - macros
     - 10
     - 1.138
     - 1.158
     - 1.171
     - 33
     - 18 to 19
   * - fast
     - readout_clk
     - registers
     - 722
     - 0.519
     - 0.540
     - 0.554
     - 35
     - 10 to 11

The mean insertion of 3.281 ns takes 44% of the grade's 7.5 ns period. The
register spread of 132 ps at the slow corner is within the 200 ps skew
target, and sign-off gave a skew of 0.132 ns.

6 Hold buffers
==============

The routed DEF holds 2,160 hold buffers (1,635 ``sg13g2_buf_1``, 21
``sg13g2_buf_2``, 4 ``sg13g2_buf_4``, 60 ``sg13g2_dlygate4sd1_1``, 77
``sg13g2_dlygate4sd2_1`` and 363 ``sg13g2_dlygate4sd3_1``). Each is judged
by the worst hold path through it, at the corner where that path has least
slack once the hold buffers on it are taken away (322 at the slow corner,
1,838 at the fast). The causes are defined as in run 12c, and they are
counted by class in the following table.

.. list-table:: Hold buffers by class and cause
   :header-rows: 1

   * - Class
     - short path
     - skew between branches
     - scan
     - repair margin only
     - Total
   * - scan_data
     - 0
     - 0
     - 1018
     - 0
     - 1018
   * - sram_input
     - 568
     - 0
     - 0
     - 212
     - 780
   * - register
     - 0
     - 0
     - 0
     - 218
     - 218
   * - egress
     - 0
     - 0
     - 0
     - 72
     - 72
   * - ingress
     - 0
     - 0
     - 0
     - 59
     - 59
   * - loop_forward
     - 0
     - 0
     - 0
     - 9
     - 9
   * - loop_reverse
     - 0
     - 0
     - 0
     - 4
     - 4
   * - total
     - 568
     - 0
     - 1018
     - 574
     - 2160

No hold buffer lies on the worst SRAM read, on the loop paths or on any of
the 8 cost unit paths. Only the egress data path to ``m_axis_tlast``
carries two, which add 0.338 ns and leave it +2.964 ns at the grade.

7 Not measured
==============

Only the func mode was timed, setup at the slow corner and hold at the fast
corner, and the typical corner only for the clock tree. The shift mode was
not timed at the grade. The sign-off run covered its timing group alone, so
power, IR drop, DRC, LVS and the function checks were not run on this build,
and the layout was not compared with run 11's by ``make layout-compare``.
Its timing figures equal run 11's and run 12c's to the last digit. The
SRAM clock lead was read from the clock report and from the worst read path
only, not for every macro and capture register, and no lead was tried. The
cause of each hold buffer rests on the worst path through it and is not a
proof that a buffer can go. The 8 cost unit paths were read from their path
split and from one full path report (``costs[4]``), and no change was tried
on them.
