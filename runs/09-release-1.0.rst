===========================================
Run 09: release 1.0, both revisions
===========================================

Release 1.0 takes both revisions through layout and sign-off again, after
the review of runs 07 and 08 (Samphire-PUE Design Review, rows V1 to V6).
Two of its changes reach the layout. The west-edge pins are placed by
interface, with each bus in bit order, and stitching moves each scan pair to
its chain's ends. The first layout with the new pins then missed the slew
limit at one SRAM address pin (0.649 ns against 0.595 ns at the slow
corner), where a hold buffer had been legalized 200 um from the macro. Slews
are now repaired again with a 15% margin once the hold buffers are legal, in
both routing stages. The other changes touch only the testbench, the
documents and the build. The SRAM test now meets a macro with a stuck read
bit, rows flagged by an SRAM test are compared as Samphire-PUE Interface,
section 8, specifies, the testbench and report steps moved to the team's
tools (tools/README.rst), and ``make path-report`` writes the worst path of
each path class.

1 Runs
======

The record of figures, runs/signoff.csv, was written by the sign-off command
with ``--record`` from ``make signoff`` on a clean checkout of commit
ceb11e6, and committed as 9125233. The release bars compare a run's figures
with that record, so the command refuses ``--record`` together with
``--release``, and the record needs a run of its own. The release run then
started from a clean checkout of 9125233, with an empty build folder, and
ran ``make release`` once. It rebuilt synthesis, both layouts and GDS, ran
the project's own checks, built and checked the hand-off views of both
revisions, and ran the sign-off command with ``--release`` on both levels.
The record run and the release run share every input of the design and
the flow, and their figures are equal to the last digit.

.. list-table:: Runs of release 1.0
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Verdicts
   * - record
     - ceb11e6
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 5 min of build and checks, 8 min 45 s and 7 min 41 s of sign-off
     - SIGNOFF PASS for both
   * - release
     - 9125233
     - ``make release``
     - 20 min 18 s in all
     - SIGNOFF PASS for both, with ``--release``

2 Figures
=========

The figures of run 09 are compared with runs 07 and 08 below. Setup is at
the slow corner and hold at the fast corner, in the func mode unless named.

.. list-table:: Run 09 figures
   :header-rows: 1

   * - Quantity
     - Base, run 07
     - Base, run 09
     - ECO, run 08
     - ECO, run 09
   * - setup (sign-off)
     - +0.311 ns
     - +0.252 ns
     - +0.291 ns
     - +0.271 ns
   * - hold (sign-off)
     - +0.114 ns
     - +0.100 ns
     - +0.117 ns
     - +0.096 ns
   * - setup and hold, shift (sign-off)
     - +16.472, +0.116 ns
     - +16.638, +0.100 ns
     - +16.472, +0.117 ns
     - +16.638, +0.108 ns
   * - loop slack (forward, reverse, top-down), ``make loop-report``
     - +1.363, +1.646, +1.534 ns
     - +1.511, +2.012, +1.695 ns
     - +1.110, +1.415, +1.249 ns
     - +1.227, +1.795, +1.402 ns
   * - register clock skew, slow (``make clock-report``)
     - 175 ps
     - 194 ps
     - 174 ps
     - 193 ps
   * - static IR drop (worst rail)
     - 0.062%
     - 0.053%
     - 0.061%
     - 0.077%
   * - power, workload, typical
     - 63.6 mW
     - 63.7 mW
     - 63.5 mW
     - 63.5 mW
   * - utilization, routed
     - 51.91%
     - 52.06%
     - 52.00%
     - 52.20%
   * - cells added, removed, resized, moved (frozen check)
     - n/a
     - n/a
     - 196, 0, 16, 13
     - 233, 5, 101, 75
   * - coverage, lines and branches
     - 98.6%, 98.1%
     - 99.4%, 99.2%
     - 98.6%, 98.2%
     - 99.4%, 99.2%
   * - mutants, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 16 of 20
     - 27 of 30, 15 of 20
     - 28 of 30, 16 of 20
   * - die, aspect ratio (goals)
     - 3678.72 x 816.48 um
     - 3,003,601 um2, 4.506
     - unchanged
     - 3,003,601 um2, 4.506
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Base setup fell by 59 ps. Its worst setup path is now a reset recovery
check, from the core reset synchronizer to a row buffer capture register
across the west half of the die (7.48 ns of data delay). The reset pins
moved to mid height, and the synchronizer with them. The ECO's repair
rebuilt that net's buffering, which gave 1.215 ns on the same path, and its
worst setup path is the SRAM read at +0.271 ns. Register skew at the slow
corner rose from 175 to 194 ps, against the 200 ps of the specification,
with the clock root now level with the spine. The loops gained 0.15 to
0.37 ns. The ECO took 142 cells for the change, as in run 08, and 308 cells
added or moved in all against the goal of 600. Its repair resized more cells
than in run 08 (101 against 16), and 867 nets were routed again.

3 Worst path of each class
==========================

``make path-report`` (and ``PATH_LEVEL=eco``) times each class on the
sign-off command's parasitics and Liberty, with one session a mode and
corner. Setup is at the slow corner and hold at the fast corner. The worst
path of each class is given below, with its slack, for both revisions.

.. list-table:: Worst paths, base revision
   :header-rows: 1

   * - Class
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - forward loop
     - +1.257
     - ``u_forward_pass.out_agg[15]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[24]$_DFF_PN0_/D``
     - +0.137
     - ``u_forward_pass.cost_q[3]$_DFF_PN0_/Q`` to ``u_forward_pass.out_cost[3]$_DFF_PN0_/D``
   * - reverse loop
     - +1.797
     - ``u_reverse_pass.agg[16]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.188
     - ``u_reverse_pass.penalty_active[4]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[4]$_DFF_PN0_/D``
   * - top-down loop
     - +1.459
     - ``u_topdown.penalty_q[1]$_DFFE_PN0P_/Q`` to ``u_topdown.agg[4]$_DFF_PN0_/D``
     - +0.180
     - ``u_topdown.column_q[3]$_DFF_PN0_/Q`` to ``u_topdown.write_column[3]$_DFF_PN0_/D``
   * - SRAM read
     - +0.390
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[24]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +2.032
     - ``u_row_buffer.u_bank1.u_macro/A_DOUT[46]`` to ``u_row_buffer.capture[46]$_DFF_PN0_/D``
   * - SRAM inputs
     - +1.810
     - ``u_relabel[2].u_stage.step_odd$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[0]``
     - +0.111
     - ``u_relabel[0].u_stage.u_bank1.bist_addr_q[0]$_DFF_PN0_/Q`` to ``u_relabel[0].u_stage.u_bank1.u_macro/A_BIST_ADDR[0]``
   * - ingress ports
     - +1.651
     - ``m_axis_tready`` to ``u_egress.m_axis_tdata[3]$_DFFE_PN0P_/D``
     - +0.138
     - ``s_axis_tdata[7]`` to ``u_ingress_fifo.storage[6][7]$_DFFE_PP_/D``
   * - egress ports
     - +2.311
     - ``u_mem_test.mem_test_fail[5]$_DFF_PN0_/Q`` to ``mem_test_fail[5]``
     - +0.151
     - ``u_ingress_fifo.storage[9][28]$_DFFE_PP_/Q`` to ``scan_out[5]``
   * - FIFO crossing (max delay)
     - +5.370
     - ``u_ingress_fifo.storage[13][3]$_DFFE_PP_/Q`` to ``u_step_control.beat[3]$_DFFE_PN0P_/D``
     - untimed
     - false path
   * - reset recovery, removal
     - +0.252
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_row_buffer.capture[126]$_DFF_PN0_/RESET_B``
     - +0.282
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.read_pointer_seen[4]$_DFF_PN0_/RESET_B``
   * - clock-gate enables
     - +5.843
     - ``u_relabel[2].u_stage.out_valid$_DFF_PN0_/Q`` to ``u_egress.u_push_gate.u_cell/GATE``
     - +0.266
     - ``u_cost_unit.step$_DFF_PN0_/Q`` to ``u_cost_unit.u_clock_gate.u_cell/GATE``
   * - scan shift (shift mode)
     - +18.216
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.100
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``

.. list-table:: Worst paths, ECO revision
   :header-rows: 1

   * - Class
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - forward loop
     - +0.967
     - ``u_forward_pass.out_agg[15]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[24]$_DFF_PN0_/D``
     - +0.140
     - ``u_forward_pass.cost_q[3]$_DFF_PN0_/Q`` to ``u_forward_pass.out_cost[3]$_DFF_PN0_/D``
   * - reverse loop
     - +1.576
     - ``u_reverse_pass.agg[16]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.188
     - ``u_reverse_pass.penalty_active[4]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[4]$_DFF_PN0_/D``
   * - top-down loop
     - +1.169
     - ``u_topdown.previous_q[8]$_DFF_PN0_/Q`` to ``u_topdown.agg[8]$_DFF_PN0_/D``
     - +0.180
     - ``u_topdown.column_q[3]$_DFF_PN0_/Q`` to ``u_topdown.write_column[3]$_DFF_PN0_/D``
   * - SRAM read
     - +0.272
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[27]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +2.030
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[47]`` to ``u_row_buffer.capture[111]$_DFF_PN0_/D``
   * - SRAM inputs
     - +1.621
     - ``u_relabel[2].u_stage.step_odd$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``
     - +0.096
     - ``u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.u_macro/A_BIST_REN``
   * - ingress ports
     - +1.652
     - ``m_axis_tready`` to ``u_egress.m_axis_tdata[3]$_DFFE_PN0P_/D``
     - +0.138
     - ``s_axis_tdata[7]`` to ``u_ingress_fifo.storage[6][7]$_DFFE_PP_/D``
   * - egress ports
     - +2.308
     - ``u_mem_test.mem_test_fail[5]$_DFF_PN0_/Q`` to ``mem_test_fail[5]``
     - +0.151
     - ``u_ingress_fifo.storage[9][28]$_DFFE_PP_/Q`` to ``scan_out[5]``
   * - FIFO crossing (max delay)
     - +5.370
     - ``u_ingress_fifo.storage[13][3]$_DFFE_PP_/Q`` to ``u_step_control.beat[3]$_DFFE_PN0P_/D``
     - untimed
     - false path
   * - reset recovery, removal
     - +1.215
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_row_buffer.capture[126]$_DFF_PN0_/RESET_B``
     - +0.282
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.read_pointer_seen[4]$_DFF_PN0_/RESET_B``
   * - clock-gate enables
     - +5.843
     - ``u_relabel[2].u_stage.out_valid$_DFF_PN0_/Q`` to ``u_egress.u_push_gate.u_cell/GATE``
     - +0.266
     - ``u_cost_unit.step$_DFF_PN0_/Q`` to ``u_cost_unit.u_clock_gate.u_cell/GATE``
   * - scan shift (shift mode)
     - +18.217
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.108
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``

The main delays of the worst setup and hold path of each revision are as
follows, from the path report.

Base, worst setup (reset recovery, removal, +0.252 ns)::

  start   u_core_reset_sync.released$_DFF_PN0_/Q (core_clk)
  end     u_row_buffer.capture[126]$_DFF_PN0_/RESET_B (core_clk)
  launch  clock at u_core_reset_sync.released$_DFF_PN0_/CLK 2.3539
  capture clock at u_row_buffer.capture[126]$_DFF_PN0_/CLK 2.1949
  data    7.4837 to arrival 9.8376
  stages  0.3347 u_core_reset_sync.released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1); 0.2263 rebuffer3970/X (sg13g2_buf_2); 0.2171 load_slew7728/X (sg13g2_buf_4)
  check   recovery 0.2252, required 10.0891

Base, worst hold (scan shift (shift mode), +0.100 ns)::

  start   u_reverse_pass.agg[1]$_DFF_PN0_/Q (core_clk)
  end     u_row_buffer.capture[90]$_DFF_PN0_/SCD (core_clk)
  launch  clock at u_reverse_pass.agg[1]$_DFF_PN0_/CLK 0.9509
  capture clock at u_row_buffer.capture[90]$_DFF_PN0_/CLK 1.0764
  data    0.1525 to arrival 1.1034
  stages  0.1514 u_reverse_pass.agg[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1); 0.0011 wire to u_row_buffer.capture[90]$_DFF_PN0_/SCD
  check   hold -0.0984, required 1.0031

ECO, worst setup (SRAM read, +0.272 ns)::

  start   u_row_buffer.u_bank0.u_macro/A_DOUT[27] (core_clk)
  end     u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D (core_clk)
  launch  clock at u_row_buffer.u_bank0.u_macro/A_CLK 2.1047
  capture clock at u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/CLK 2.2523
  data    7.6611 to arrival 9.7658
  stages  6.6866 u_row_buffer.u_bank0.u_macro/A_DOUT[27] (RM_IHPSG13_1P_512x64_c2_bm_bist); 0.3667 u_row_buffer.u_bank0._537_/Y (sg13g2_nor4_2); 0.1834 u_row_buffer.u_bank0._541_/Y (sg13g2_nand2b_2)
  check   setup 0.3546, required 10.0373

ECO, worst hold (SRAM inputs, +0.096 ns)::

  start   u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/Q (core_clk)
  end     u_row_buffer.u_bank0.u_macro/A_BIST_REN (core_clk)
  launch  clock at u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/CLK 0.9738
  capture clock at u_row_buffer.u_bank0.u_macro/A_BIST_CLK 0.9031
  data    0.2133 to arrival 1.1870
  stages  0.1394 u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1); 0.0715 load_slew8571/X (sg13g2_buf_2); 0.0016 wire to u_row_buffer.u_bank0.u_macro/A_BIST_REN
  check   hold 0.1626, required 1.0909

The loop classes take every register-to-register path inside each loop
region, so their worst hold paths are pipeline registers next to the
recurrence, not the recurrence itself. The ingress class starts at every
input port that is not a clock or reset, ``m_axis_tready`` among them. The
egress class ends at every output, ``mem_test_fail`` and ``scan_out``
among them. The FIFO crossing is timed by its max delay for setup and is a
false path for hold. The sign-off command's own worst items name the same
paths and slacks for setup, recovery and removal, and for the ECO's hold.
The base's worst hold item of the func mode, +0.100 ns, is the scan data
path from ``u_reverse_pass.agg[1]`` to ``u_row_buffer.capture[90]``, which
the func mode times too. The report counts it in the scan shift class,
where it is also the worst path, and not among the func classes. The
command's output setup item reads +2.292 ns against the report's +2.311 ns
for the egress class, a 19 ps difference that was not traced.

4 Report excerpts
=================

The sign-off command's verdicts of the release run read as follows.

::

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS samphire_pue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Both runs report the lock check as not applicable, because the clean
checkouts stand alone without the locked originals. ``signoff lock`` in the
project's work tree gave LOCK PASS for both locked files. The DRC notes of
both levels say that the kit's extra rules were not run, for a release of
over 10,000 cells.

5 Not checked
=============

The run's own checks left the following out. The hand-off SPEF and Liberty
views are extracted by the team's router, whose extraction gave 3.9% more
capacitance than OpenROAD's on run 07 (tools/README.rst), and they were not
compared with the sign-off command's parasitics. A row that an SRAM test
flags is compared only on what Samphire-PUE Interface, section 8, specifies,
so a row flagged in error during a test would not be caught by its pixel
values. The kit's extra DRC rules are left out, as since run 04.
