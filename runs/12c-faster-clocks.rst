================================
Run 12c: timing at faster clocks
================================

Release 1.2's routed base is timed at faster clocks as data for a faster
speed grade. Nothing in the design, constraints or flow is changed for it.
The layout is the routed base of fb2c2dd, clean build of run 11: its routed
DEF, the sign-off command's extracted parasitics of each corner and the
Liberty that the command read, with its run-time copy of the 512x64 view.
The tables below were made by::

    make faster-clocks FASTER_SIGNOFF=<run 11 build>/signoff/samphire_pue \
                       FASTER_DEF=<run 11 build>/pnr/samphire_pue.final.def

on commit 95b0f90, which adds the target (scripts/faster_clocks.tcl and
scripts/faster_clocks.py). It runs one OpenROAD session for each case and
corner, four threads each, set up as the sign-off command sets up its own:
parasitics read before and after the constraints, clocks propagated,
on-chip variation with common-path credit, and recovery, removal and clock
gating checks. The whole target took 7 min 29 s.

1 Cases
=======

Each case is timed from a copy of the func constraints written into the
build folder, in which only ``core_period`` and ``readout_period`` at the top
of the file are changed. The shared constraints file is copied beside it
unchanged. The uncertainty (0.25 ns setup on ``core_clk``, 0.30 ns on
``readout_clk``, 0.05 ns hold), the 5% OCV derates and the ingress and egress
budgets of 4.0 and 3.3 ns therefore stay, and every bound derived from the
periods follows them: the 50% budgets of the test and scan ports, and the
maximum delays of the crossings and the resets, which are one ``core_clk``
period. The target checks that the copy differs from the original in the
period lines alone. The bounds as the sessions read them are given below.

.. list-table:: Cases and the bounds that follow from the periods (ns)
   :header-rows: 1

   * - Case
     - core_clk
     - readout_clk
     - Test ports, 50%
     - Readout scan ports, 50%
     - Crossing and reset max delay
     - Ingress budget
     - Egress budget
   * - ``base``
     - 8.333
     - 10.000
     - 4.1665
     - 5.000
     - 8.333
     - 4.0
     - 3.3
   * - ``core7500_readout10000``
     - 7.500
     - 10.000
     - 3.7500
     - 5.000
     - 7.500
     - 4.0
     - 3.3
   * - ``core7500_readout8000``
     - 7.500
     - 8.000
     - 3.7500
     - 4.000
     - 7.500
     - 4.0
     - 3.3
   * - ``core6667_readout10000``
     - 6.667
     - 10.000
     - 3.3335
     - 5.000
     - 6.667
     - 4.0
     - 3.3
   * - ``core6667_readout8000``
     - 6.667
     - 8.000
     - 3.3335
     - 4.000
     - 6.667
     - 4.0
     - 3.3

Before anything else was measured, the first case, at release 1.2's clocks,
was held to the sign-off command's own figures of run 11. The target fails if
either differs by more than 5 ps. Its lines read::

    base slow max: +0.4735 ns here, +0.4735 ns at sign-off
    base fast min: +0.1120 ns here, +0.1120 ns at sign-off

2 Setup by path class
=====================

The classes are those of ``make path-report``, now defined once in
scripts/path_class_queries.tcl for both targets. Each cell gives the worst
setup slack at the slow corner and, where endpoints fail, their number and
the total negative slack. An endpoint counts once, at its worst slack.
Endpoints that no class reaches (register paths outside the loops) are given
in a row of their own, since the classes do not cover every path.

.. list-table:: Worst setup slack at the slow corner by class, ns (failing endpoints, TNS in ns)
   :header-rows: 1

   * - Class
     - 8.333 / 10
     - 7.5 / 10
     - 7.5 / 8
     - 6.667 / 10
     - 6.667 / 8
   * - every endpoint
     - +0.473
     - -0.359 (66, -7.773)
     - -0.359 (66, -7.773)
     - -1.192 (494, -255.861)
     - -1.192 (494, -255.861)
   * - failing outside the classes
     - met
     - -0.152 (8, -0.667)
     - -0.152 (8, -0.667)
     - -0.985 (54, -26.356)
     - -0.985 (54, -26.356)
   * - loop_forward
     - +1.509
     - +0.676
     - +0.676
     - -0.157 (3, -0.278)
     - -0.157 (3, -0.278)
   * - loop_reverse
     - +1.468
     - +0.635
     - +0.635
     - -0.198 (7, -0.530)
     - -0.198 (7, -0.530)
   * - loop_topdown
     - +1.556
     - +0.723
     - +0.723
     - -0.110 (6, -0.321)
     - -0.110 (6, -0.321)
   * - sram_read
     - +0.473
     - -0.359 (58, -7.106)
     - -0.359 (58, -7.106)
     - -1.192 (424, -228.376)
     - -1.192 (424, -228.376)
   * - sram_input
     - +2.374
     - +1.541
     - +1.541
     - +0.708
     - +0.708
   * - ingress
     - +1.720
     - +0.887
     - +0.887
     - +0.054
     - +0.054
   * - egress
     - +1.897
     - +1.480
     - +1.480
     - +1.064
     - +1.064
   * - crossing
     - +5.998
     - +5.165
     - +5.165
     - +4.332
     - +4.332
   * - reset
     - +4.531
     - +3.698
     - +3.698
     - +2.865
     - +2.865
   * - clock_gate
     - +2.356
     - +1.523
     - +1.523
     - +0.690
     - +0.690
   * - scan_data
     - +2.432
     - +2.015
     - +2.015
     - +1.599
     - +1.599

The SRAM read binds first. At 7.5 ns it fails by 0.359 ns on 58 endpoints,
where every other class still meets. At 6.667 ns the SRAM read fails by
1.192 ns on 424 endpoints, and the three recurrence loops fail too, by 0.110
to 0.198 ns. The ingress class keeps 54 ps there, through ``m_axis_tready``
(a ``core_clk`` input, section 4). The readout period moves no figure in this
table, because the worst ``readout_clk`` port paths keep 1.48 ns or more at
8 ns (section 4), and the crossings are bounded by the ``core_clk`` period.

Hold does not depend on the periods. The worst hold slack at the fast corner
is the same in every case, as the following table shows.

.. list-table:: Worst hold slack at the fast corner by class, ns (failing endpoints)
   :header-rows: 1

   * - Class
     - 8.333 / 10
     - 7.5 / 10
     - 7.5 / 8
     - 6.667 / 10
     - 6.667 / 8
   * - every endpoint
     - +0.112
     - +0.112
     - +0.112
     - +0.112
     - +0.112
   * - failing outside the classes
     - met
     - met
     - met
     - met
     - met
   * - loop_forward
     - +0.146
     - +0.146
     - +0.146
     - +0.146
     - +0.146
   * - loop_reverse
     - +0.170
     - +0.170
     - +0.170
     - +0.170
     - +0.170
   * - loop_topdown
     - +0.172
     - +0.172
     - +0.172
     - +0.172
     - +0.172
   * - sram_read
     - +2.002
     - +2.002
     - +2.002
     - +2.002
     - +2.002
   * - sram_input
     - +0.126
     - +0.126
     - +0.126
     - +0.126
     - +0.126
   * - ingress
     - +0.112
     - +0.112
     - +0.112
     - +0.112
     - +0.112
   * - egress
     - +0.187
     - +0.187
     - +0.187
     - +0.187
     - +0.187
   * - crossing
     - untimed
     - untimed
     - untimed
     - untimed
     - untimed
   * - reset
     - +0.408
     - +0.408
     - +0.408
     - +0.408
     - +0.408
   * - clock_gate
     - +0.335
     - +0.335
     - +0.335
     - +0.335
     - +0.335
   * - scan_data
     - +0.116
     - +0.116
     - +0.116
     - +0.116
     - +0.116

3 Loop and SRAM read paths
==========================

The worst path of each recurrence loop and the worst SRAM read are split
below. The first stage is the register's clock-to-output or the macro's
access time. Cells and wires are the rest of the data path, setup is the
capture register's library setup time, and the distance is the Manhattan
distance between the launching and capturing cells. The clock columns give
the capture clock's early arrival less the launch clock's late arrival, the
common-path credit that the timer gives back, and the clock-path derate that
is left after that credit. The data path's own derate (5% late) is given
apart.

.. list-table:: Loop and SRAM read paths at the slow corner (ns, distance in um)
   :header-rows: 1

   * - Case
     - Path
     - Slack
     - Clock to output or access
     - Cells
     - Wires
     - Setup
     - Capture minus launch clock
     - CRPR credit
     - Clock OCV left
     - Data OCV
     - Distance
     - Hold buffers, delay
   * - 8.333 / 10
     - loop_forward
     - +1.509
     - 0.4040
     - 5.5944
     - 0.0280
     - 0.4078
     - -0.3416
     - 0.2021
     - 0.1267
     - 0.2677
     - 129.0
     - 0, 0.0000
   * - 8.333 / 10
     - loop_reverse
     - +1.468
     - 0.3664
     - 5.8327
     - 0.0325
     - 0.3611
     - -0.3332
     - 0.3107
     - 0.0179
     - 0.2793
     - 238.0
     - 0, 0.0000
   * - 8.333 / 10
     - loop_topdown
     - +1.556
     - 0.5728
     - 5.3946
     - 0.0447
     - 0.4156
     - -0.2906
     - 0.1912
     - 0.1373
     - 0.2590
     - 167.5
     - 0, 0.0000
   * - 8.333 / 10
     - sram_read
     - +0.473
     - 6.8219
     - 0.6354
     - 0.0041
     - 0.3582
     - +0.0356
     - 0.1744
     - 0.1354
     - 0.0305
     - 279.8
     - 0, 0.0000
   * - 7.5 / 10
     - loop_forward
     - +0.676
     - 0.4040
     - 5.5944
     - 0.0280
     - 0.4078
     - -0.3416
     - 0.2021
     - 0.1267
     - 0.2677
     - 129.0
     - 0, 0.0000
   * - 7.5 / 10
     - loop_reverse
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
     - 0, 0.0000
   * - 7.5 / 10
     - loop_topdown
     - +0.723
     - 0.5728
     - 5.3946
     - 0.0447
     - 0.4156
     - -0.2906
     - 0.1911
     - 0.1374
     - 0.2590
     - 167.5
     - 0, 0.0000
   * - 7.5 / 10
     - sram_read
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
     - 0, 0.0000
   * - 7.5 / 8
     - loop_forward
     - +0.676
     - 0.4040
     - 5.5944
     - 0.0280
     - 0.4078
     - -0.3416
     - 0.2021
     - 0.1267
     - 0.2677
     - 129.0
     - 0, 0.0000
   * - 7.5 / 8
     - loop_reverse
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
     - 0, 0.0000
   * - 7.5 / 8
     - loop_topdown
     - +0.723
     - 0.5728
     - 5.3946
     - 0.0447
     - 0.4156
     - -0.2906
     - 0.1911
     - 0.1374
     - 0.2590
     - 167.5
     - 0, 0.0000
   * - 7.5 / 8
     - sram_read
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
     - 0, 0.0000
   * - 6.667 / 10
     - loop_forward
     - -0.157
     - 0.4040
     - 5.5944
     - 0.0280
     - 0.4078
     - -0.3416
     - 0.2021
     - 0.1267
     - 0.2677
     - 129.0
     - 0, 0.0000
   * - 6.667 / 10
     - loop_reverse
     - -0.198
     - 0.3664
     - 5.8327
     - 0.0325
     - 0.3611
     - -0.3332
     - 0.3107
     - 0.0179
     - 0.2793
     - 238.0
     - 0, 0.0000
   * - 6.667 / 10
     - loop_topdown
     - -0.110
     - 0.5728
     - 5.3946
     - 0.0447
     - 0.4156
     - -0.2906
     - 0.1912
     - 0.1373
     - 0.2590
     - 167.5
     - 0, 0.0000
   * - 6.667 / 10
     - sram_read
     - -1.192
     - 6.8219
     - 0.6354
     - 0.0041
     - 0.3582
     - +0.0356
     - 0.1744
     - 0.1354
     - 0.0305
     - 279.8
     - 0, 0.0000
   * - 6.667 / 8
     - loop_forward
     - -0.157
     - 0.4040
     - 5.5944
     - 0.0280
     - 0.4078
     - -0.3416
     - 0.2021
     - 0.1267
     - 0.2677
     - 129.0
     - 0, 0.0000
   * - 6.667 / 8
     - loop_reverse
     - -0.198
     - 0.3664
     - 5.8327
     - 0.0325
     - 0.3611
     - -0.3332
     - 0.3107
     - 0.0179
     - 0.2793
     - 238.0
     - 0, 0.0000
   * - 6.667 / 8
     - loop_topdown
     - -0.110
     - 0.5728
     - 5.3946
     - 0.0447
     - 0.4156
     - -0.2906
     - 0.1912
     - 0.1373
     - 0.2590
     - 167.5
     - 0, 0.0000
   * - 6.667 / 8
     - sram_read
     - -1.192
     - 6.8219
     - 0.6354
     - 0.0041
     - 0.3582
     - +0.0356
     - 0.1744
     - 0.1354
     - 0.0305
     - 279.8
     - 0, 0.0000

The same paths are the worst of their class in every case:

.. list-table:: Start and end of each path over the cases
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Start and end
   * - loop_forward
     - ``u_forward_pass.penalty_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[20]$_DFF_PN0_/D``
   * - loop_reverse
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
   * - loop_topdown
     - ``u_topdown.penalty_q[1]$_DFFE_PN0P_/Q`` to ``u_topdown.agg[3]$_DFF_PN0_/D``
   * - sram_read
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[31]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
   * - ingress_data
     - ``s_axis_tvalid`` to ``u_ingress_fifo.s_axis_tready$_DFF_PN0_/D``
   * - ingress_ready
     - ``u_ingress_fifo.s_axis_tready$_DFF_PN0_/Q`` to ``s_axis_tready``
   * - egress_ready
     - ``m_axis_tready`` to ``u_egress.m_axis_tuser[0]$_DFFE_PN0P_/D``
   * - egress_data
     - ``u_egress.m_axis_tlast$_DFFE_PN0P_/Q`` to ``m_axis_tlast``

The SRAM read is a fixed 6.822 ns macro access with 0.64 ns of logic behind
it, so it alone needs a core period of about 7.86 ns with the present
uncertainty and OCV (8.333 - 0.473). The loops need about 6.78 to 6.87 ns.
No hold buffer lies on any of these paths.

4 Port paths and the clock tree
===============================

The worst path of each port direction is given below. The budgets count
from the clock arrival at the reference register that the constraints chose
nearest the mean arrival (``at_mean_arrival``), so an input's arrival is its
external delay after that register's clock. The clock at the port's own
register is the capture clock of an input and the launch clock of an output.

.. list-table:: Port paths at the slow corner (ns)
   :header-rows: 1

   * - Case
     - Path
     - Slack
     - External delay
     - Clock at the port register
     - Clock at the budget's reference register
     - Data path
     - Hold buffers, delay
   * - 8.333 / 10
     - ingress_data
     - +3.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - 8.333 / 10
     - ingress_ready
     - +4.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - 8.333 / 10
     - egress_ready
     - +1.720
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - 8.333 / 10
     - egress_data
     - +3.797
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384
   * - 7.5 / 10
     - ingress_data
     - +3.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - 7.5 / 10
     - ingress_ready
     - +4.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - 7.5 / 10
     - egress_ready
     - +0.887
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - 7.5 / 10
     - egress_data
     - +2.964
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384
   * - 7.5 / 8
     - ingress_data
     - +1.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - 7.5 / 8
     - ingress_ready
     - +2.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - 7.5 / 8
     - egress_ready
     - +0.887
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - 7.5 / 8
     - egress_data
     - +2.964
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384
   * - 6.667 / 10
     - ingress_data
     - +3.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - 6.667 / 10
     - ingress_ready
     - +4.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - 6.667 / 10
     - egress_ready
     - +0.054
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - 6.667 / 10
     - egress_data
     - +2.131
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384
   * - 6.667 / 8
     - ingress_data
     - +1.481
     - 4.000
     - 1.2381 capture
     - 1.3644
     - 1.7297
     - 0, 0.0000
   * - 6.667 / 8
     - ingress_ready
     - +2.646
     - 4.000
     - 1.3684 launch
     - 1.3644
     - 1.0500
     - 0, 0.0000
   * - 6.667 / 8
     - egress_ready
     - +0.054
     - 3.300
     - 3.0824 capture
     - 3.4451
     - 2.3601
     - 0, 0.0000
   * - 6.667 / 8
     - egress_data
     - +2.131
     - 3.300
     - 3.4077 launch
     - 3.4451
     - 1.0233
     - 2, 0.3384

The egress data path to ``m_axis_tlast`` carries two hold buffers, which add
0.338 ns to it. The egress outputs meet with 2.1 ns or more in every case,
and the binding port path is the ``m_axis_tready`` input, whose 3.3 ns
budget leaves 54 ps at 6.667 ns.

The clock insertion at the registers and macros is given below at each
corner without derates, as ``make clock-report`` gives it, with the depth
counted in cells from the clock port.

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

The mean insertion of 3.281 ns at the slow corner is release 1.2's 3.28 ns.
The tree does not change with the period, so it takes 39% of a 8.333 ns
period and 49% of a 6.667 ns one. The port budgets count from it and do not
grow with it.

5 Hold buffers
==============

The flow's hold repair names its buffers ``hold<N>``. The routed DEF holds
2,160 of them (1,635 ``sg13g2_buf_1``, 21 ``sg13g2_buf_2``, 4
``sg13g2_buf_4``, 60 ``sg13g2_dlygate4sd1_1``, 77 ``sg13g2_dlygate4sd2_1`` and
363 ``sg13g2_dlygate4sd3_1``). For each, the worst hold path through it is
found at the slow and at the fast corner, and the corner at which that path
has least slack once the hold buffers on it are taken away is the one that
counts (322 buffers at the slow corner, 1,838 at the fast). The class is that
of the path's ends. The cause is scan when the path ends on a scan data pin.
Otherwise it is a short path when the path fails without its hold buffers
even with the clocks aligned, and skew between branches when it would pass
with the clocks aligned. A buffer whose path passes without the hold buffers
on it is counted as repair margin only: it was placed for the flow's hold
margin of 0.10 ns or on wires estimated before routing.

.. list-table:: Hold buffers by class and cause
   :header-rows: 1

   * - Class
     - short path
     - skew between branches
     - scan
     - repair margin only
     - untimed
     - Total
   * - scan_data
     - 0
     - 0
     - 1018
     - 0
     - 0
     - 1018
   * - sram_input
     - 568
     - 0
     - 0
     - 212
     - 0
     - 780
   * - register
     - 0
     - 0
     - 0
     - 218
     - 0
     - 218
   * - egress
     - 0
     - 0
     - 0
     - 72
     - 0
     - 72
   * - ingress
     - 0
     - 0
     - 0
     - 59
     - 0
     - 59
   * - loop_forward
     - 0
     - 0
     - 0
     - 9
     - 0
     - 9
   * - loop_reverse
     - 0
     - 0
     - 0
     - 4
     - 0
     - 4
   * - total
     - 568
     - 0
     - 1018
     - 574
     - 0
     - 2160

Scan takes 1,018 buffers, all on chains from a register to the next scan
data pin. The SRAM inputs take 780, 568 of them for short paths against the
macros' hold times, and their clocks arrive early, so no buffer is there
for skew. The 574 counted as repair margin only pass sign-off by that
measure without their buffers, but the measure takes the buffer's cell delay
off and leaves its wire, so they are not proved surplus. The setup paths of
sections 3 and 4 carry no hold buffer except the egress data path, where two
add 0.338 ns. The other failing endpoints of section 2 were not searched for
hold buffers.

6 Sustained rate
================

A row takes the back end 640 steps plus the row overhead, and the front end
injects at most one pixel per ``core_clk`` cycle, so the core's own row time
sets the highest sustained rate when the readout offers pixels faster than
the core can take them (Samphire-PUE Specification, section 5).

The testbench's ``fast_readout`` run offers pixels at a 6 ns readout to the
core at 8.333 ns, so that ``s_axis_tready`` holds the input back for whole
frames. It measured a core row time of 648.00 clocks after the first two rows
(646 to 651 for single rows, the longest at a configuration packet) and
printed ``FIGURE core_pixels_per_clock 0.9877``, which is 640 / 648. The
rates below take that figure at each core period. The core keeps its pace
in clocks at a faster clock, because the row time is a count of steps.

.. list-table:: Core's sustained rate at each core period, 0.9877 pixels per clock
   :header-rows: 1

   * - ``core_clk`` (ns)
     - Core rate
     - Offered at 10 ns readout
     - Offered at 8 ns readout
   * - 8.333
     - 118.5 M pixels/s
     - 100 M
     - 125 M
   * - 7.5
     - 131.7 M pixels/s
     - 100 M
     - 125 M
   * - 6.667
     - 148.1 M pixels/s
     - 100 M
     - 125 M

The core keeps up with an 8 ns readout from a 7.5 ns core clock on, and with
a 10 ns readout at every period. Where it does not keep up, the latency
bound of Samphire-PUE Specification, section 5, applies with the core row
time as the row period.

7 Not measured
==============

Only the func mode was timed, at the slow corner for setup and at the fast
corner for hold, and the typical corner only for the clock tree. The shift
mode does not depend on the func periods. The cause of each hold buffer rests
on the worst path through it, with its cell delay taken off and its wire
left, and is not a proof that a buffer can go. No path was repaired or
re-timed after a change, since nothing is changed for this record. The
core's rate at 7.5 and 6.667 ns is scaled from the bench's clock count at
8.333 ns and was not simulated at those periods.
