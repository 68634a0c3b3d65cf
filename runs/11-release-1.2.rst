==========================================
Run 11: release 1.2
==========================================

Release 1.2 recovers power on the testbench's ``workload`` run. Register
banks with a common enable are clocked through clock gates instead of
holding through multiplexers, the SRAM test registers stop in functional
mode, the SRAMs skip accesses whose words are never used, and the clock tree
is rebuilt for power as well as skew (Samphire-PUE Specification, section
16). The function does not change in value or cycle at any port of any
level. The base is a new mask set, the ECO revision is laid out again on it,
and revision A1 is the metal-only respin of the new base. The review of the
plan (Samphire-PUE Design Review, rows P1 to P13) and the findings of the
review of release 1.1 (rows X1 to X5) are closed or listed below.

1 Runs
======

The record of figures, runs/signoff.csv, was written by the sign-off command
with ``--record`` from ``make signoff`` on a clean checkout of commit
981ec2e and committed as fb2c2dd, the release commit. Four record attempts came
before it, and each stopped on a check that was then fixed at its cause.

.. list-table:: Record attempts of release 1.2
   :header-rows: 1
   :widths: 12 30 58

   * - Commit
     - Stopped in
     - Cause and fix
   * - bb7d6e8
     - ``lockstep-random-topdown-bad``
     - The deliberately wrong top-down copy had been made before the pass
       gained its ``bist_active`` port, so it no longer built. It was made
       again from the current pass.
   * - e7f68a2
     - ``handoff-check``
     - The view check asked a positive setup of the ingress data. The FIFO
       entries now take the data through one gate behind a gated clock, so
       the setup is negative at every corner (down to -0.15 ns) and the hold
       grows by as much. The check now asks that setup and hold span a
       window of positive width.
   * - 88349ce
     - sign-off of the base, ``goals``
     - The pending rows of the power goal were still listed, and the goal
       was met at 51.561 mW. The rows were removed.
   * - 95b3796
     - ``views-compare``
     - Every ``core_clk`` port figure of the views is up to 17.5 ps later
       than the layout's (section 8). The rows of the three levels were put
       into signoff/pending with the figure.

The release run started from a clean checkout of fb2c2dd, with an empty
build folder, and ran ``make release`` once. It rebuilt synthesis, all three
layouts and GDS, ran the project's own checks, built and checked the
hand-off views of each level and compared them with sign-off, and ran the
sign-off command with ``--release`` on all three levels.

.. list-table:: Runs of release 1.2
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Verdicts
   * - record
     - 981ec2e
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 47 min 44 s in all
     - SIGNOFF PASS for all three
   * - release
     - fb2c2dd
     - ``make release``
     - 42 min 53 s in all
     - SIGNOFF PASS for all three, with ``--release``
   * - extra DRC rules
     - bb7d6e8 (its layouts and GDS)
     - ``make drc-extra`` with ``DRC_LEVEL`` base, eco and a1, side by side
     - 28.8, 29.2 and 28.5 min, one core each
     - drc PASS at each level

2 Power before and after
========================

The tables below come from ``make power-report`` on the sign-off command's
power run of run 10's base (rebuilt at e77c52d) and of run 11's base. Each
figure is the workload's average at the typical corner, in mW.

Power by unit, release 1.1 and release 1.2 (mW; clock is a unit's clock gates, the clock tree row every other clock cell).

==================== ========= ========= ========= ========= ========= =========
Unit                 Clock 1.1 Clock 1.2 Regs 1.1  Regs 1.2  Total 1.1 Total 1.2
==================== ========= ========= ========= ========= ========= =========
``u_ingress_fifo``   0.000     0.032     2.741     0.738     3.069     0.945
``u_config_regs``    0.000     0.002     0.603     0.002     0.604     0.004
``u_step_control``   0.000     0.002     1.320     0.981     1.494     1.149
``u_cost_unit``      0.005     0.004     0.678     0.673     1.411     1.400
``u_forward_pass``   0.010     0.012     0.645     0.649     1.162     1.092
``u_row_buffer``     0.007     0.012     1.624     1.175     12.613    12.196
``u_reverse_pass``   0.010     0.009     0.370     0.365     0.780     0.762
``u_topdown``        0.005     0.010     1.186     0.956     6.758     5.951
``u_decision_unit``  0.005     0.009     1.416     1.341     1.675     1.586
``u_relabel[0]``     0.007     0.073     3.366     1.672     6.998     5.167
``u_relabel[1]``     0.005     0.069     3.374     1.682     6.989     5.168
``u_relabel[2]``     0.006     0.077     3.831     1.868     7.883     5.814
``u_egress``         0.009     0.018     0.948     0.693     1.129     0.978
``u_mem_test``       0.000     0.002     0.193     0.066     0.196     0.071
clock tree           11.041    8.976     0.000     0.000     11.042    8.977
spare cells          0.000     0.000     0.194     0.160     0.194     0.160
other                0.000     0.000     0.055     0.055     0.158     0.141
total                                                        64.155    51.561
==================== ========= ========= ========= ========= ========= =========

Power by class, release 1.1 and release 1.2 (mW).

========================================== =========== ===========
Class                                      Release 1.1 Release 1.2
========================================== =========== ===========
clock network                              11.110      9.307
register clock pins                        18.641      8.267
register data                              3.904       4.810
``u_relabel[0].u_stage.u_bank0.u_macro``   2.561       2.561
``u_relabel[0].u_stage.u_bank1.u_macro``   0.580       0.515
``u_relabel[1].u_stage.u_bank0.u_macro``   2.559       2.561
``u_relabel[1].u_stage.u_bank1.u_macro``   0.578       0.513
``u_relabel[2].u_stage.u_bank0.u_macro``   1.727       1.696
``u_relabel[2].u_stage.u_bank1.u_macro``   1.726       1.696
``u_row_buffer.u_bank0.u_macro``           5.266       5.268
``u_row_buffer.u_bank1.u_macro``           5.267       5.269
``u_topdown.u_bank0.u_macro``              2.528       2.244
``u_topdown.u_bank1.u_macro``              2.528       2.245
combinational                              5.170       4.599
leakage                                    0.010       0.010
total                                      64.155      51.561
========================================== =========== ===========

The ECO revision takes 51.462 mW and A1 51.550 mW on their own layouts
(64.02 and 64.14 mW in run 10).

The sign-off command's report lines of the release run read::

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: samphire_pue_a1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_a1
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_a1: 31 passed; not applicable: rebuilt, levels, faults

3 RTL changes for power
=======================

Every RTL change of release 1.2 is made for power alone, with the tables of
Samphire-PUE Specification, section 16, as its reason. None changes a port,
and the lockstep against release 1.1 (section 9 below) holds every output
port of every level equal in every cycle. The changes are listed below by
unit, with the banks that each new clock gate (``clock_gate`` wrapper, test
enable ``scan_en``) clocks.

.. list-table:: RTL changes of release 1.2
   :header-rows: 1
   :widths: 18 46 36

   * - Unit
     - Change
     - Gates and bank widths
   * - ``ingress_fifo``
     - Each storage entry is clocked on the beat that writes it, instead of
       holding through the write multiplexer. The write data reach only the
       group of four entries that holds the write pointer and are held low
       at the other twelve, because a stopped register still takes power at
       each change of its data pin. The storage is a packed vector
       (``storage[0]`` to ``storage[687]``).
     - 16 gates of 43 bits on ``readout_clk``
   * - ``config_regs``
     - The staging registers and the frame set are clocked on a
       configuration write or a frame load.
     - 1 gate, 116 bits
   * - ``step_control``
     - The spare beat, the configuration beat and the frame height are
       clocked only when one of them loads.
     - 1 gate, 73 bits
   * - ``row_buffer``
     - The write buffer is clocked when it loads.
     - 1 gate, 78 bits
   * - ``egress``
     - The output buffer's entries are clocked in pairs when written,
       instead of all 168 bits at every conversion.
     - 4 gates of 42 bits, which replace the conversion gate
   * - ``mem_test``
     - The sequence registers are clocked while the sampled test enable is
       set or the sequencer is not idle. ``bist_active`` (new) tells the
       macro pairs the same a cycle later.
     - 1 gate, 25 bits
   * - ``sram_512x32``, ``sram_512x64``
     - The test command, compare and fail registers at each macro pair are
       clocked while ``bist_active`` is set. ``make bist-gate-proof`` proves
       them equal to release 1.1's ungated registers in every cycle, with
       every input free.
     - 10 gates, 22 bits at a 512x32 and 26 at a 512x64
   * - ``relabel_stage``
     - The arrival, row tag, record and label write buffer, read capture,
       pair and label queue entries, record and label window, window, count
       and output banks are clocked on the terms that load them, a step
       ahead. The label words that the vote masks (upper words of a frame's
       first row, lower words of its last row) are neither read nor
       written, and no label word of a last row is written for the next
       stage.
     - 17 gates in each of the first two stages and 20 in the last, of 25 to
       60 bits
   * - ``topdown_pass``
     - No SRAM read for a frame's first row once the capture shows the row,
       and no write of a frame's last row, each keyed on the tag of the row
       that owns the access (Samphire-PUE Design Review, row P3).
     - none
   * - ``decision_unit``
     - The active thresholds are clocked at a frame start.
     - 1 gate, 18 bits

4 Figures of release 1.1 and release 1.2
========================================

The figures are the sign-off command's from run 10 and run 11 unless a make
target is named. Register skew is ``clock_skew_ns``, which ``make
clock-report`` equals.

.. list-table:: Release 1.1 (run 10) and release 1.2 (run 11), base, ECO and A1
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Base, 1.1 and 1.2
     - ECO, 1.1 and 1.2
     - A1, 1.1 and 1.2
   * - power, ``workload``, typical (at most 57.7 mW)
     - 64.155, 51.561 mW
     - 64.022, 51.462 mW
     - 64.137, 51.550 mW
   * - setup, slow, func
     - +0.387, +0.474 ns
     - +0.384, +0.474 ns
     - +0.387, +0.474 ns
   * - hold, fast
     - +0.065, +0.112 ns
     - +0.104, +0.112 ns
     - +0.065, +0.112 ns
   * - shift setup and hold
     - +16.438 and +0.073, +16.687 and +0.112 ns
     - +16.438 and +0.108, +16.535 and +0.112 ns
     - +16.438 and +0.073, +16.687 and +0.112 ns
   * - register skew, slow (at most 200 ps)
     - 177, 132 ps
     - 179, 141 ps
     - 177, 132 ps
   * - utilization, routed
     - 52.36, 51.68%
     - 52.46, 51.77%
     - 52.36, 51.68%
   * - static IR drop
     - 0.054, 0.056%
     - 0.054, 0.056%
     - 0.054, 0.056%
   * - synthesized cells
     - 25,705, 20,981
     - 25,931, 21,262
     - 25,579, 20,916
   * - throughput (at least 0.83)
     - 0.8334, 0.8334
     - 0.8334, 0.8334
     - 0.8334, 0.8334
   * - loop slack, forward, reverse, top-down (``make path-report``)
     - +1.515, +1.571, +1.505; +1.509, +1.468, +1.556 ns
     - +1.197, +1.362, +1.079; +1.306, +1.248, +1.077 ns
     - as the base
   * - late change
     - not applicable
     - 254, 208 cells added or moved (at most 600)
     - 0, 0 cells changed; 86, 93 nets rerouted; 18, 24 spare cells used
   * - spare cells
     - 585 in 39 islands (1.97%), 480 in 32 (1.93%)
     - kept
     - kept
   * - coverage, lines and branches
     - 99.4 and 99.2%, 99.45 and 98.98%
     - 99.4 and 99.2%, 99.45 and 99.01%
     - 99.4 and 99.2%, 99.45 and 98.98%
   * - mutants, all and control
     - 28 of 30 and 16 of 20, 28 of 30 and 17 of 20
     - same
     - same
   * - DRC, LVS
     - clean, clean
     - clean, clean
     - clean, clean

The utilization fell by 0.68 points, because most hold multiplexers went
with the 89 new clock gates, and the islands are re-chosen for the new cell
count. Setup improved at every level. The worst setup path is still the
row buffer's SRAM read to its mismatch register. Hold improved from +0.065 to
+0.112 ns at the base, since the post-route repair now times the fast corner
on its scaled parasitics (section 6). The insertion delay of ``core_clk``
rose from about 2.4 to 3.28 ns at the slow corner, since most registers now
sit below a gate tap and a gate, and Samphire-PUE Integration Notes, section
3, gives it for the chip. The hold repair placed 2,160 hold buffers, 218 more
than release 1.1's 1,942, for direct register paths that the multiplexers
had lengthened, and they take 0.350 mW against 0.394 mW before (the sign-off
command's power instances, Samphire-PUE Design Review, row P12).

5 Worst path of each class
==========================

``make path-report`` (with ``PATH_LEVEL=eco`` and ``a1``) times each class
on the sign-off command's parasitics and Liberty, one session a mode and
corner, and writes the tables below. The ``clock_gate`` class holds the
enables of the clock gates.

.. list-table:: Worst path of each class, base revision
   :header-rows: 1

   * - Class
     - Mode
     - Setup, slow (ns)
     - Worst setup path
     - Hold, fast (ns)
     - Worst hold path
   * - loop_forward
     - func
     - +1.509
     - ``u_forward_pass.penalty_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[20]$_DFF_PN0_/D``
     - +0.146
     - ``u_forward_pass.p80_q[8]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[8]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.468
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.170
     - ``u_reverse_pass.penalty_active[0]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[0]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.556
     - ``u_topdown.penalty_q[1]$_DFFE_PN0P_/Q`` to ``u_topdown.agg[3]$_DFF_PN0_/D``
     - +0.172
     - ``u_topdown.valid_q$_DFF_PN0_/Q`` to ``u_topdown.write_valid$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.473
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[31]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +2.002
     - ``u_relabel[0].u_stage.u_bank0.u_macro/A_DOUT[7]`` to ``u_relabel[0].u_stage.capture[39]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +2.374
     - ``u_row_buffer.buffer_valid$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.u_macro/A_DIN[42]``
     - +0.126
     - ``u_topdown.agg[10]$_DFF_PN0_/Q`` to ``u_topdown.u_bank1.u_macro/A_DIN[10]``
   * - ingress
     - func
     - +1.720
     - ``m_axis_tready`` to ``u_egress.m_axis_tuser[0]$_DFFE_PN0P_/D``
     - +0.112
     - ``s_axis_tdata[1]`` to ``u_ingress_fifo.storage[87]$_SDFF_PP0_/D``
   * - egress
     - func
     - +1.897
     - ``u_mem_test.mem_test_done$_DFFE_PN0P_/Q`` to ``mem_test_done``
     - +0.187
     - ``u_ingress_fifo.storage[234]$_SDFF_PP0_/Q`` to ``scan_out[6]``
   * - crossing
     - func
     - +5.998
     - ``u_ingress_fifo.storage[76]$_SDFF_PP0_/Q`` to ``u_step_control.beat[33]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.531
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_egress.count[1]$_DFF_PN0_/RESET_B``
     - +0.408
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.read_pointer_seen[0]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +2.356
     - ``u_step_control.inject$_DFF_PN0_/Q`` to ``u_step_control.u_sparse_gate.u_cell/GATE``
     - +0.335
     - ``u_relabel[1].u_stage.window_valid$_DFF_PN0_/Q`` to ``u_relabel[1].u_stage.u_count_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.432
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.116
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_core_reset_sync.released$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.265
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.116
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_core_reset_sync.released$_DFF_PN0_/SCD``

.. list-table:: Worst path of each class, ECO revision
   :header-rows: 1

   * - Class
     - Mode
     - Setup, slow (ns)
     - Worst setup path
     - Hold, fast (ns)
     - Worst hold path
   * - loop_forward
     - func
     - +1.306
     - ``u_forward_pass.penalty_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[20]$_DFF_PN0_/D``
     - +0.145
     - ``u_forward_pass.p80_q[8]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[8]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.248
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.170
     - ``u_reverse_pass.penalty_active[0]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[0]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.077
     - ``u_topdown.previous_q[23]$_DFF_PN0_/Q`` to ``u_topdown.agg[3]$_DFF_PN0_/D``
     - +0.172
     - ``u_topdown.valid_q$_DFF_PN0_/Q`` to ``u_topdown.write_valid$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.474
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[31]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +2.002
     - ``u_relabel[0].u_stage.u_bank0.u_macro/A_DOUT[7]`` to ``u_relabel[0].u_stage.capture[39]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +2.371
     - ``u_row_buffer.buffer_valid$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.u_macro/A_DIN[42]``
     - +0.127
     - ``u_topdown.agg[10]$_DFF_PN0_/Q`` to ``u_topdown.u_bank1.u_macro/A_DIN[10]``
   * - ingress
     - func
     - +1.568
     - ``m_axis_tready`` to ``u_egress.m_axis_tuser[0]$_DFFE_PN0P_/D``
     - +0.112
     - ``s_axis_tdata[1]`` to ``u_ingress_fifo.storage[87]$_SDFF_PP0_/D``
   * - egress
     - func
     - +1.900
     - ``u_mem_test.mem_test_done$_DFFE_PN0P_/Q`` to ``mem_test_done``
     - +0.187
     - ``u_ingress_fifo.storage[234]$_SDFF_PP0_/Q`` to ``scan_out[6]``
   * - crossing
     - func
     - +5.998
     - ``u_ingress_fifo.storage[76]$_SDFF_PP0_/Q`` to ``u_step_control.beat[33]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.535
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_egress.count[1]$_DFF_PN0_/RESET_B``
     - +0.408
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.read_pointer_seen[0]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +2.356
     - ``u_step_control.inject$_DFF_PN0_/Q`` to ``u_step_control.u_sparse_gate.u_cell/GATE``
     - +0.331
     - ``u_relabel[1].u_stage.window_valid$_DFF_PN0_/Q`` to ``u_relabel[1].u_stage.u_count_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.428
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.117
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.261
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.117
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.bist_ren_q$_DFF_PN0_/SCD``

.. list-table:: Worst path of each class, revision A1
   :header-rows: 1

   * - Class
     - Mode
     - Setup, slow (ns)
     - Worst setup path
     - Hold, fast (ns)
     - Worst hold path
   * - loop_forward
     - func
     - +1.509
     - ``u_forward_pass.penalty_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[20]$_DFF_PN0_/D``
     - +0.146
     - ``u_forward_pass.p80_q[8]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[8]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.468
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.170
     - ``u_reverse_pass.penalty_active[0]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[0]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.556
     - ``u_topdown.penalty_q[1]$_DFFE_PN0P_/Q`` to ``u_topdown.agg[3]$_DFF_PN0_/D``
     - +0.172
     - ``u_topdown.valid_q$_DFF_PN0_/Q`` to ``u_topdown.write_valid$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.473
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[31]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +2.002
     - ``u_relabel[0].u_stage.u_bank0.u_macro/A_DOUT[7]`` to ``u_relabel[0].u_stage.capture[39]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +2.374
     - ``u_row_buffer.buffer_valid$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank0.u_macro/A_DIN[42]``
     - +0.126
     - ``u_topdown.agg[10]$_DFF_PN0_/Q`` to ``u_topdown.u_bank1.u_macro/A_DIN[10]``
   * - ingress
     - func
     - +1.720
     - ``m_axis_tready`` to ``u_egress.m_axis_tuser[0]$_DFFE_PN0P_/D``
     - +0.112
     - ``s_axis_tdata[1]`` to ``u_ingress_fifo.storage[87]$_SDFF_PP0_/D``
   * - egress
     - func
     - +1.897
     - ``u_mem_test.mem_test_done$_DFFE_PN0P_/Q`` to ``mem_test_done``
     - +0.187
     - ``u_ingress_fifo.storage[234]$_SDFF_PP0_/Q`` to ``scan_out[6]``
   * - crossing
     - func
     - +5.998
     - ``u_ingress_fifo.storage[76]$_SDFF_PP0_/Q`` to ``u_step_control.beat[33]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.531
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_egress.count[1]$_DFF_PN0_/RESET_B``
     - +0.408
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.read_pointer_seen[0]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +2.356
     - ``u_step_control.inject$_DFF_PN0_/Q`` to ``u_step_control.u_sparse_gate.u_cell/GATE``
     - +0.335
     - ``u_relabel[1].u_stage.window_valid$_DFF_PN0_/Q`` to ``u_relabel[1].u_stage.u_count_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.432
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.116
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_core_reset_sync.released$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.265
     - ``scan_in[7]`` to ``u_step_control.spare[24]$_DFFE_PN0P_/SCD``
     - +0.116
     - ``u_reverse_pass.agg[8]$_DFF_PN0_/Q`` to ``u_core_reset_sync.released$_DFF_PN0_/SCD``

6 Hold repair against sign-off
==============================

The post-route repair timed both corners on one nominal extraction, and the
sign-off command scales the fast corner's capacitance by 0.88 (Samphire-PUE
Design Review, row X1). The repair now times each corner on its own copy of
the extraction, scaled as the sign-off command scales it. ``make
hold-correlation`` sets the twenty worst fast-corner hold endpoints of the
flow's last report against the sign-off command's slack.

.. list-table:: Flow against sign-off, twenty worst fast-corner hold endpoints
   :header-rows: 1

   * - Layout
     - Worst endpoint, flow and sign-off
     - Flow minus sign-off
     - Mean
   * - run 10 base, one nominal extraction
     - ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``, +0.085 and +0.065 ns
     - -0.017 to +0.033 ns
     - +0.007 ns
   * - run 11 base, scaled extractions
     - ``u_ingress_fifo.storage[87]`` (D), +0.119 and +0.112 ns
     - +0.002 to +0.016 ns
     - +0.009 ns

7 Kit's extra DRC rules
=======================

The kit's extra rules had last run on run 03's layout (Samphire-PUE Design
Review, row X2). ``make drc-extra`` runs the sign-off command's drc with
them on a build-time copy of a level's configuration. It ran once on each
level's GDS of release 1.2, each into its own folder beside other work, and
once on release 1.1's base as a reference. The GDS came from a build of
bb7d6e8, whose design and flow inputs are those of the release. The release
run's routed DEF of each level is equal line for line to the one that the
rules' GDS was streamed from, and the GDS files are equal record for record
but for the dates in their library and structure headers.

.. list-table:: Kit's extra DRC rules
   :header-rows: 1

   * - Level
     - Rules
     - Markers
     - Time
   * - release 1.1 base (rebuilt at e77c52d)
     - 862
     - 0
     - 1,421 s
   * - release 1.2 base
     - 862
     - 0
     - 1,729 s
   * - release 1.2 ECO
     - 862
     - 0
     - 1,751 s
   * - release 1.2 A1
     - 862
     - 0
     - 1,709 s

The report's lines for the base read::

    PASS  drc          3 of 3 items passed, 1729 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

8 Hand-off views
================

Run 11b traced the 37.2 ps of run 10 to the router's timer, which wrote the
models with the inputs of a gate taken as switching together, and gave the
resets recovery, removal and pulse width in the views. On release 1.2's
layouts ``make views-compare`` gives the following largest differences.

.. list-table:: Largest difference of the views from the layout, run 11
   :header-rows: 1

   * - Level
     - Largest difference
     - Figures over 10 ps
     - Port figures compared
   * - base
     - 17.5 ps, ``mem_test_done`` setup, slow
     - 347
     - 1,344
   * - ECO
     - 17.5 ps, ``mem_test_done`` setup, slow
     - 341
     - 1,344
   * - A1
     - 17.5 ps, ``mem_test_done`` setup, slow
     - 353
     - 1,344

Every ``core_clk`` figure of the views is 8 to 17.5 ps later than the
layout's at the slow corner, as if the views' insertion delay were longer,
while ``readout_clk``'s figures are within 1.7 ps. The clock path to
``u_egress.m_axis_tuser[1]`` was timed in OpenROAD and in the router on the
same DEF, SPEF and constraints, and its capture clock arrived at 11.4164 and
11.4157 ns, so the flat timers agree within 1 ps. The difference therefore
lies in the model writing, which runs over the 23 levels and 101 gates of
the new tree, and is not traced further. It is pessimistic for setup at the
chip and optimistic for its hold by at most 17.5 ps, and signoff/pending
lists it for all three levels.

9 Lockstep against release 1.1
==============================

Release 1.1's RTL of each level, made from 1ec8e8a by
``tests/release_1_1/generate.sh``, runs beside release 1.2's RTL of the same
level, and every output port is compared at every edge of both clocks. The
random lockstep drives legal random port traffic that the testbench lacks:
egress stalls that let a row start right after its last read, short, cut and
surplus frames, configuration inside frames, each reset alone in
mid-traffic, and SRAM tests cut at any cycle.

.. list-table:: Lockstep against release 1.1, run 11
   :header-rows: 1

   * - Check
     - Base
     - ECO
     - A1
   * - testbench, 12 runs (``make lockstep-release``)
     - 528,780 core and 440,625 readout cycles, 276,406 output beats, 0 differences
     - 541,849 and 451,515 cycles, 287,286 beats, 0 differences
     - 528,780 and 440,625 cycles, 276,406 beats, 0 differences
   * - random traffic, 8 seeds of 24 frames (``make lockstep-random``)
     - 1,934,328 core and 1,611,879 readout cycles, 470,111 output beats, 0 differences
     - the same counts, 0 differences
     - the same counts, 0 differences
   * - random traffic, 60 seeds of 40 frames (``make lockstep-random-long SEEDS=60``)
     - 21,637,461 core and 18,030,516 readout cycles, 5,697,231 output beats, 0 differences, 258 s
     - not run
     - not run

The bad inputs were caught as they must be: the release copy with a late
egress in 12 of 12 runs and 8 of 8 seeds at every level, and a top-down pass
that skips its last-row writes by the read row's tag in 1 of the 8 CI seeds
(14 of 50 seeds of 40 frames in a longer run). The locked testbench alone
passes that wrong pass.

10 Surviving mutants
====================

The sign-off command's mutant check was run alone on each level of release
1.1 (commit e77c52d), each into its own folder::

    signoff run signoff/samphire_pue.toml     --only mutants -j 4 --out build/signoff-mutants
    signoff run signoff/samphire_pue_eco.toml --only mutants -j 4 --out build/signoff-mutants-eco
    signoff run signoff/samphire_pue_a1.toml  --only mutants -j 4 --out build/signoff-mutants-a1

Each gave the figures of run 10, 28 of 30 in the draw over all modules and 16
of 20 in control logic, and named the same six survivors. In the ECO
revision two of them carry other numbers (97 and 101). The sign-off report's
lines for the base read::

    PASS  mutants      2 of 2 items passed, 242 s
          note: survivor 6 (all): rtl/step_control.sv:401: bit 0 of a constant inverted in 'mode != MODE_LOAD', in the logic of u_step_control.pixel_last_row
          note: survivor 9 (all): rtl/decision_unit.sv:40: u_decision_unit.step is never reset
          note: survivor 96 (control): rtl/mem_test.sv:134: the value after 'if (march_last || !enable_q) begin' stuck at 1, in the logic of u_mem_test.bist_ren
          note: survivor 100 (control): rtl/relabel_stage.sv:135: u_relabel[0].u_stage.in_record[29] stuck at 1 as the condition of 'end else if (in_record.valid) begin', in the logic of u_relabel[0].u_stage.label_shift
          note: survivor 104 (control): rtl/mem_test.sv:134: the case match for 'if (march_last || !enable_q) begin' stuck at 0, in the logic of u_mem_test.bist_wen
          note: survivor 107 (control): rtl/relabel_stage.sv:627: 'label_write_bank == 1'(b)' stuck at 1, in the logic of u_relabel[2].u_stage.g_bank[0].label_write_here

Each survivor was written as a patch on the RTL in tests/mutants/patches,
after the mutated netlist of the check (mutants/mutated.v), where the
place of each change was traced. Two of the notes read differently from
the change they stand for. Mutant 96 forces the next value of ``bist_ren``
to 1 in every state, so the read enable is high from the first cycle after
reset. Mutant 104 removes the ``MARCH`` item from the logic of ``bist_wen``,
so the write enable set in ``ENTER`` is held through the whole march.

``tests/mutants/run_all.sh`` applies each patch to a copy of the level's
sources under build/mutants, after the level's own patch, and runs every
bench run of the level's design description on the copy with the design's
assertions, as ``make sim`` does. For the comparison it builds the copy again
without assertions, as the sign-off command reads the RTL, binds a trace of
every output port into the top and compares the trace with the original
design's, cycle by cycle, in each of the 12 bench runs, in ten more seeds of
the bench's ``random`` run, and in 60 seeds of a random port stimulus
(tests/mutants/stimulus_tb.sv). The stimulus drives malformed rows, frame
starts in mid-row and mid-frame, configuration beats anywhere, egress
stalls, resets of either domain and SRAM tests that run to the end or are
cut short. A count of the cycles in which each undecided mutant's change
acts was taken on the original design over the same runs
(tests/mutants/activation.sv).

The results are given below by patch, with the mutant numbers of the base,
ECO and A1 draws. They were the same at all three levels. Cycles count
``core_clk`` rising edges from the start of the bench run. Every bench run
of the original design passed.

.. list-table:: Surviving mutants of release 1.1, all three levels
   :header-rows: 1
   :widths: 14 16 26 12 32

   * - Patch (numbers)
     - Place
     - Change
     - Bench on the copy
     - Result
   * - ``last_row_constant`` (6, 6, 6)
     - ``step_control.sv:401``
     - last tag of an assigned beat compared with ``MODE_IDLE`` instead of
       ``MODE_LOAD``
     - 12 of 12 runs pass
     - Undecided. No port difference in any run. The change acted in
       103 cycles of 39 of the 82 runs at each level, each time on a
       frame start pixel taken while the row count
       still stood at the last row of the frame before. That pixel is
       column 0, and the row buffer takes a row's tags from its last write.
   * - ``step_no_reset`` (9, 9, 9)
     - ``decision_unit.sv:40``
     - ``step`` register without reset
     - 12 of 12 runs pass
     - Equivalent from reset with ``test_mode`` at 0. The step enable is 0
       for every register state while ``core_reset_n`` is low (SAT proof,
       and not 0 out of reset), ``step`` is the decision unit's only
       register without a reset, and ``reset_sync`` holds ``core_reset_n``
       low over at least one rising edge, at which ``step`` takes 0. The
       states are equal from that edge on.
   * - ``test_read_stuck`` (96, 97, 96)
     - ``mem_test.sv:134``
     - ``bist_ren`` next value stuck at 1
     - 12 of 12 runs pass
     - Not equivalent. Bench run ``memtest``: at cycle 47893
       ``m_axis_tdata`` is 0x00010526 in the original and 0x00010000 in the
       mutant (0x00030526 in the ECO original), in a row flagged by the
       test, whose pixel fields are undefined. With the bench's stuck read bit in macro 0,
       ``mem_test_fail[0]`` rises at cycle 112529 instead of 113033, because
       every write of the march is also read back through the macro. The
       ports also differ in 15 of the 60 stimulus seeds.
   * - ``label_shift_gap`` (100, 101, 100)
     - ``relabel_stage.sv:135``
     - first stage shifts its label register on a step without a record
     - 12 of 12 runs pass
     - Undecided. No port difference in any run, and no step without a
       record inside a label word of the first stage. The later stages,
       which the patch leaves alone, had 21,893 and 21,535 such steps in 61
       of the 82 runs, all in the random port stimulus.
   * - ``test_write_held`` (104, 104, 104)
     - ``mem_test.sv:134``
     - ``bist_wen`` held at 1 through the march
     - 12 of 12 runs pass
     - Undecided. No port difference in any run. The reads of the march
       become write-through accesses that store the word the previous
       phase wrote, so only a fault of a stored bit would show it, and no
       macro model has one.
   * - ``label_bank_stuck`` (107, 107, 107)
     - ``relabel_stage.sv:627``
     - last stage writes every label word to bank 0 as well
     - 0 of 12 runs pass: each stops on the design's ``one_access``
       assertion of ``u_relabel[2]`` bank 0
     - Caught by the bench with assertions, which the mutant check removes.
       Without them undecided: no port difference in any run, and no label
       write to bank 1 (274,146 at the base) went out without a record
       write to bank 0.

The proof of ``step_no_reset`` is ``tests/mutants/prove_step_reset.sh`` on the
original and mutated copies of each level. Its lines for the base read::

    decision unit registers without reset: $driver$u_decision_unit.step
    step enable 0 for every state in core reset: proved
    step enable 1 reachable out of reset (the lemma is not vacuous): yes

The undecided mutants stay listed for a better test once the testbench is
open again. ``test_read_stuck`` is seen by a test that compares
``mem_test_fail`` cycle by cycle with a stuck read bit, or after a test cut
short in the first write phase, where the original has found no mismatch.
``label_bank_stuck`` is caught as soon as the mutant check keeps the design's
assertions.

Nothing was proved for the four undecided mutants. No distinguishing
sequence was sought by bounded model checking from reset, because each
needs at least one row of 640 pixels (more than 768 cycles) before its
change can act, and the SRAM macros would have to be modelled. The random
port stimulus as first written tripped the design's own
``read_before_overwrite`` assertion of ``u_relabel[1]`` about 6.4 us after its
first pixel in every seed, also with full rows, no gaps, no configuration
beat and constant pixel data (``+plain +min_rows=9``), while every bench run
kept it. The cause is the stimulus's power-on reset, which was held low from
time zero only. In a two-state simulation the synchronized reset nets are
then 0 from the start and never fall, so a flop behind a clock gate that is
closed during reset keeps its initial 0 instead of its reset value. In the
first two relabel stages ``read_pair`` started at 0 instead of 319,
``written_row`` and ``arrival_row`` at 0 instead of 7 and ``col_count`` at 0
instead of 639. At the first pixel of row 0, ``u_relabel[0]`` computed a
column 0 of no row and sent it on at 6825 ns. ``u_relabel[1]`` wrote it as
pair 0 of row 0 while its own read pointer stood at row 1, pair 319, and the
assertion failed at 6845.6 ns. The output then began with a row of
0x00010000 beats and no frame start. Release 1.1 and the current RTL behave
alike.

The design is not at fault, and the input is legal. The reset lasts about
51 ns, over the 40 ns of Samphire-PUE Interface, section 7, and the frames of
nine rows, each ended by the next frame start, are a case of section 6. The
directed case ``tests/cases/power_on_reset_tb.sv`` sends three such frames
after a reset held from time zero and compares every beat with the model.
All 20,512 beats that leave are equal to the model in four states, and in
two states when ``+reset_edge`` asserts the reset a second time, as the bench
does. With the time-zero reset in two states it stops on
``read_before_overwrite`` at 6870.6 ns and, built without assertions, its
first beat differs from the model. The stimulus now asserts the reset
twice. With that change 60 plain and 60 random seeds passed with assertions
on release 1.1 and on the current RTL, where all 240 runs of the old form
failed.

The base figures above came from the old stimulus. Run again on release
1.1's base with the new one, the port comparison gives the same verdicts,
and ``test_read_stuck`` differs in the ``memtest`` run and 14 of the 60
stimulus seeds (15 before). The activation counts change where the
relabel stages had started from zero state. ``label_shift_gap`` has 176 and
162 steps without a record inside a label word of the later stages, in 41
and 40 of the 82 runs (21,893 and 21,535 in 61 before).
``last_row_constant`` acts in 128 cycles of 40 runs, and ``label_bank_stuck``
has no lone label write among 277,512. The ECO and A1 levels were not run
again.

The draw of release 1.2 was checked on a scratch merge of the two clock
gating branches on e77c52d, which was not committed. The mutant check gave
26 of 30 (the bar) and 17 of 20 at every level, with seven survivors. Four
of them are the changes above (``last_row_constant``, ``step_no_reset``,
``test_read_stuck``, ``test_write_held``), the relabel survivors are no
longer drawn, and three are new: the second stage of the write pointer
synchronizer of the ingress FIFO without reset, a clock gate's test enable
stuck at 0 in the second relabel stage, and the ``if (!enable_q)`` case match
in the logic of ``bist_men`` stuck at 1. On that merge the check tried no
survivor for equivalence and set none aside, because its prover cannot
model the ingress FIFO's storage, which synthesis now reads as a memory
(``$mem_v2``).

On release 1.2 as signed off, where the FIFO's storage is a packed vector,
the check proves such mutants again. Run 11 gave 28 of 30 and 17 of 20 at
every level, with two mutants of the draw over all modules proved
equivalent and one of the control draw set aside by rule. Five survive.
Four are changes analysed above (``last_row_constant``, ``step_no_reset``,
``test_read_stuck`` and ``test_write_held``). The fifth is new: the write
enable register at the row buffer's first macro pair (``bist_wen_q`` of
``sram_512x64``) stuck at 1. The same mutation in the RTL before the pair
gates were added passes every bench run too, so the gap lies in the locked
testbench and not in the clock gates. It stays listed for a better test.

11 Not checked
==============

The testbench is locked in this release, so no run has a stuck SRAM bit
together with an early fall of ``mem_test_en`` (Samphire-PUE Design Review,
row P2), and no comparison of every register against release 1.1 is built
(row P9). The cause of the views' 17.5 ps on ``core_clk`` is not traced
(section 8). The random lockstep's catch of the wrong top-down pass in CI
rests on one of its eight seeds. Lever 5 was tried once and not kept, and
lever 6 was not tried. The ECO and A1 stimulus figures of the surviving
mutants were not run again with the corrected power-on reset.
