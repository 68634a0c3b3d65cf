====================================================
Run 10: release 1.1, spare cells and revision A1
====================================================

Release 1.1 puts islands of spare cells into the base layout and proves a
metal-only change on it as a third level, revision A1. It also closes the
findings of the review of release 1.0 (Samphire-PUE Design Review, rows W1
to W5). Three changes reach the base layout. Spare cells are placed after
placement and fixed before the clock tree (Samphire-PUE Specification,
section 10), the core and readout resets are distributed by planned buffer
trees built before the clock tree (section 11), and the clock, loop and
reset reports read each corner's scaled parasitics. The ECO revision is
rebuilt on the new base. A1 changes the reset values of ``AMP_FLOOR`` and
``VOTE_MIN`` by rewiring spare inverters on the routed base.

1 Runs
======

The record of figures, runs/signoff.csv, was written by the sign-off command
with ``--record`` from ``make signoff`` on a clean checkout of commit
6e84a15, and committed as 1ec8e8a. A first record run on 288cfa6 stopped
in the project's scan shift check, whose chain trace counted the 39 spare
flops as scan flops on no chain. The trace now counts them apart, and the
record run was repeated. The release run then started from a clean checkout
of 1ec8e8a, with an empty build folder, and ran ``make release`` once. It
rebuilt synthesis, all three layouts and GDS, ran the project's own checks,
built and checked the hand-off views of each level and compared them with
sign-off, and ran the sign-off command with ``--release`` on all three
levels.

.. list-table:: Runs of release 1.1
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Verdicts
   * - 10a, spare cells alone
     - fdbc3c5
     - ``make final``, ``signoff run`` of the base
     - 2 min of layout, 10 min of sign-off
     - SIGNOFF PASS
   * - 10b, reset trees alone
     - 8792f17
     - ``make final``, ``signoff run --only slack,electrical,clocks``
     - about 8 min
     - PARTIAL, every group run passed
   * - record
     - 6e84a15
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 40 min 52 s in all
     - SIGNOFF PASS for all three
   * - release
     - 1ec8e8a
     - ``make release``
     - 42 min 51 s in all
     - SIGNOFF PASS for all three, with ``--release``

2 What the spare cells and reset trees cost
===========================================

The spare cells and the reset trees were first laid out apart (runs 10a and
10b) and then together. The figures below are the sign-off command's, with
register skew from ``clock_skew_ns``, which ``make clock-report`` now
equals.

.. list-table:: Base revision against run 09
   :header-rows: 1

   * - Quantity
     - Run 09
     - 10a, spares
     - 10b, reset trees
     - Run 10, both
   * - setup, slow
     - +0.252 ns (reset recovery)
     - +0.368 ns
     - +0.363 ns (SRAM read)
     - +0.387 ns (SRAM read)
   * - hold, fast
     - +0.100 ns
     - +0.108 ns
     - +0.094 ns
     - +0.065 ns
   * - reset recovery, slow
     - +0.252 ns
     - not recorded
     - +4.742 ns
     - +4.699 ns
   * - register skew, slow
     - 254 ps
     - 173 ps
     - 174 ps
     - 177 ps
   * - utilization, routed
     - 52.06%
     - 52.24%
     - 52.04%
     - 52.36%
   * - placed cells
     - 33,147
     - 33,297
     - 32,401
     - 33,155
   * - power, workload, typical
     - 63.7 mW
     - 64.0 mW
     - not run
     - 64.2 mW

The 585 spare cells add 0.18 points of utilization and 0.3 mW (run 10a
against run 09). Register skew fell by 77 to 81 ps with either change. Each
new placement gets a new clock tree, and the cause of the fall was not
analysed further. The planned reset trees replaced 1,077 repair buffers (up to 47 deep) on the
core reset with 663 buffers 4 to 13 deep, and took the recovery check from
+0.252 to +4.70 ns. Hold fell to +0.065 ns on an SRAM address input of
relabel stage 2 at the fast corner, where the flow's own timer had given
+0.085 ns after its repair to a 0.10 ns margin. It is met, and it is the
smallest hold slack of any release so far.

3 Figures
=========

The figures of run 10 are compared with run 09 below. Setup is at the slow
corner and hold at the fast corner, in the func mode unless named.

.. list-table:: Run 10 figures
   :header-rows: 1

   * - Quantity
     - Base, run 09
     - Base, run 10
     - ECO, run 09
     - ECO, run 10
     - A1, run 10
   * - setup (sign-off)
     - +0.252 ns
     - +0.387 ns
     - +0.271 ns
     - +0.384 ns
     - +0.387 ns
   * - hold (sign-off)
     - +0.100 ns
     - +0.065 ns
     - +0.096 ns
     - +0.104 ns
     - +0.065 ns
   * - setup and hold, shift (sign-off)
     - +16.638, +0.100 ns
     - +16.438, +0.073 ns
     - +16.638, +0.108 ns
     - +16.438, +0.108 ns
     - +16.438, +0.073 ns
   * - loop slack (forward, reverse, top-down), ``make path-report``
     - +1.257, +1.797, +1.459 ns
     - +1.515, +1.571, +1.505 ns
     - +0.967, +1.576, +1.169 ns
     - +1.197, +1.362, +1.079 ns
     - +1.515, +1.571, +1.505 ns
   * - register clock skew, slow
     - 254 ps
     - 177 ps
     - 253 ps
     - 179 ps
     - 177 ps
   * - static IR drop (worst rail)
     - 0.053%
     - 0.054%
     - 0.077%
     - 0.054%
     - 0.054%
   * - power, workload, typical
     - 63.7 mW
     - 64.2 mW
     - 63.5 mW
     - 64.0 mW
     - 64.1 mW
   * - utilization, routed
     - 52.06%
     - 52.36%
     - 52.20%
     - 52.46%
     - 52.36%
   * - cells added, removed, resized, moved (frozen check)
     - n/a
     - n/a
     - 233, 5, 101, 75
     - 238, 0, 19, 16
     - 0, 0, 0, 0
   * - nets routed again
     - n/a
     - n/a
     - 867
     - 661
     - 86
   * - coverage, lines and branches
     - 99.4%, 99.2%
     - 99.4%, 99.2%
     - 99.4%, 99.2%
     - 99.4%, 99.2%
     - 99.4%, 99.2%
   * - mutants, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean

Run 09's skew is given on the sign-off parasitics (254 and 253 ps), where
its record had the nominal 194 and 193 ps (row W5). The ECO revision's
change took 142 cells as before, and its repair now resizes and moves far
fewer cells, since the reset nets are kept from repair.

4 Revision A1
=============

``flow/a1.tcl`` finds the 17 registers that hold ``AMP_FLOOR[5]`` or
``VOTE_MIN[2:0]`` from reset: the staging and frame-set copies of each bit,
and the three bits of ``VOTE_MIN`` in each relabel stage. The kit's
registers reset to 0 only, so a register whose reset value changes must
store the complement from then on. Its data input takes the inverse of the
old data and its logic loads the inverse of its output, while the scan path
keeps the output as it is. Where an inverter already stood in either place
it was bypassed and left unused (16 cells), and where none stood a spare
inverting cell of the nearest island served (18 cells: inverters of both
sizes, and a nand2, nor2, xnor2 and a21oi wired as inverters). The script
routed the 83 rewired nets again, with every cell and fill in place, and the
router moved the wires of three neighbouring nets, so 86 nets changed in
all.

``make a1-metal-report`` compares the A1 DEF with the base's::

    cells changed      0
    pins changed       no
    supply wiring      unchanged
    nets changed       86
    layers changed     Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5

The masks that change are those of Metal1 to Metal5 and Via1 to Via4.
TopMetal1, TopVia1 and every layer below Metal1 keep the base's masks. The
sign-off command's frozen check (``base_layers``, ports, pins, pin order,
outline, clock tree) passed, with no cell added, removed, moved or resized.
The A1 routed netlist was proved equivalent to the resynthesized A1 RTL by
the sign-off command's equiv check and by ``make a1-equiv``, and the base
netlist was not (``make a1-equiv-bad``). The A1 testbench's ``noconfig`` run
failed on the base RTL and on the base's routed netlist at beat 34, as it
must (``make a1-sim-bad``, ``make a1-gatesim-bad``). The worst setup and hold
paths of A1 are the base's, with the same slack, since none of them passes
through a rewired net.

5 Worst path of each class
==========================

``make path-report`` (with ``PATH_LEVEL=eco`` and ``a1``) times each class
on the sign-off command's parasitics and Liberty, one session a mode and
corner, and writes the tables below. The new ``scan_data`` class holds the
scan data paths that the func mode also times.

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
     - +1.515
     - ``u_forward_pass.out_agg[21]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[24]$_DFF_PN0_/D``
     - +0.184
     - ``u_forward_pass.p80_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[1]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.571
     - ``u_reverse_pass.agg[16]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.190
     - ``u_reverse_pass.penalty_active[5]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[5]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.505
     - ``u_topdown.previous_q[8]$_DFF_PN0_/Q`` to ``u_topdown.agg[17]$_DFF_PN0_/D``
     - +0.179
     - ``u_topdown.column_q[3]$_DFF_PN0_/Q`` to ``u_topdown.write_column[3]$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.387
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[28]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +1.993
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[17]`` to ``u_row_buffer.capture[81]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +1.788
     - ``u_relabel[2].u_stage.step_odd$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[4]``
     - +0.065
     - ``u_relabel[2].u_stage.label_write_address[3]$_DFFE_PN0P_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``
   * - ingress
     - func
     - +1.471
     - ``m_axis_tready`` to ``u_egress.m_axis_tdata[2]$_DFFE_PN0P_/D``
     - +0.134
     - ``s_axis_tdata[30]`` to ``u_ingress_fifo.storage[4][30]$_DFFE_PP_/D``
   * - egress
     - func
     - +2.463
     - ``u_mem_test.mem_test_fail[4]$_DFF_PN0_/Q`` to ``mem_test_fail[4]``
     - +0.150
     - ``u_ingress_fifo.storage[9][28]$_DFFE_PP_/Q`` to ``scan_out[5]``
   * - crossing
     - func
     - +5.532
     - ``u_ingress_fifo.storage[8][19]$_DFFE_PP_/Q`` to ``u_step_control.beat[19]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.699
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.window_labels[20]$_DFFE_PN0P_/RESET_B``
     - +0.412
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.write_pointer[1]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +5.888
     - ``u_relabel[2].u_stage.out_valid$_DFF_PN0_/Q`` to ``u_egress.u_push_gate.u_cell/GATE``
     - +0.269
     - ``u_cost_unit.step$_DFF_PN0_/Q`` to ``u_cost_unit.u_clock_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.420
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.073
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.253
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.073
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``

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
     - +1.197
     - ``u_forward_pass.out_agg[14]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[7]$_DFF_PN0_/D``
     - +0.184
     - ``u_forward_pass.p80_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[1]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.362
     - ``u_reverse_pass.agg[16]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.188
     - ``u_reverse_pass.penalty_active[5]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[5]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.079
     - ``u_topdown.previous_q[8]$_DFF_PN0_/Q`` to ``u_topdown.agg[19]$_DFF_PN0_/D``
     - +0.179
     - ``u_topdown.column_q[3]$_DFF_PN0_/Q`` to ``u_topdown.write_column[3]$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.384
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[28]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +1.992
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[17]`` to ``u_row_buffer.capture[81]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +1.400
     - ``u_relabel[2].u_stage.step_odd$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``
     - +0.104
     - ``u_row_buffer.u_bank1.bist_addr_q[7]$_DFF_PN0_/Q`` to ``u_row_buffer.u_bank1.u_macro/A_BIST_ADDR[7]``
   * - ingress
     - func
     - +1.471
     - ``m_axis_tready`` to ``u_egress.m_axis_tdata[2]$_DFFE_PN0P_/D``
     - +0.134
     - ``s_axis_tdata[30]`` to ``u_ingress_fifo.storage[4][30]$_DFFE_PP_/D``
   * - egress
     - func
     - +2.466
     - ``u_mem_test.mem_test_fail[4]$_DFF_PN0_/Q`` to ``mem_test_fail[4]``
     - +0.150
     - ``u_ingress_fifo.storage[9][28]$_DFFE_PP_/Q`` to ``scan_out[5]``
   * - crossing
     - func
     - +5.537
     - ``u_ingress_fifo.storage[8][19]$_DFFE_PP_/Q`` to ``u_step_control.beat[19]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.699
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.window_labels[20]$_DFFE_PN0P_/RESET_B``
     - +0.412
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.write_pointer[1]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +5.888
     - ``u_relabel[2].u_stage.out_valid$_DFF_PN0_/Q`` to ``u_egress.u_push_gate.u_cell/GATE``
     - +0.269
     - ``u_cost_unit.step$_DFF_PN0_/Q`` to ``u_cost_unit.u_clock_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.418
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.108
     - ``u_reverse_pass.agg[25]$_DFF_PN0_/Q`` to ``u_reverse_pass.cost_q[23]$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.251
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.108
     - ``u_reverse_pass.agg[25]$_DFF_PN0_/Q`` to ``u_reverse_pass.cost_q[23]$_DFF_PN0_/SCD``

.. list-table:: Worst path of each class, Revision A1
   :header-rows: 1

   * - Class
     - Mode
     - Setup, slow (ns)
     - Worst setup path
     - Hold, fast (ns)
     - Worst hold path
   * - loop_forward
     - func
     - +1.515
     - ``u_forward_pass.out_agg[21]$_DFF_PN0_/Q`` to ``u_forward_pass.out_agg[24]$_DFF_PN0_/D``
     - +0.184
     - ``u_forward_pass.p80_q[1]$_DFF_PN0_/Q`` to ``u_forward_pass.out_p80[1]$_DFF_PN0_/D``
   * - loop_reverse
     - func
     - +1.571
     - ``u_reverse_pass.agg[16]$_DFF_PN0_/Q`` to ``u_reverse_pass.agg[17]$_DFF_PN0_/D``
     - +0.190
     - ``u_reverse_pass.penalty_active[5]$_DFFE_PN0P_/Q`` to ``u_reverse_pass.penalty_q[5]$_DFF_PN0_/D``
   * - loop_topdown
     - func
     - +1.505
     - ``u_topdown.previous_q[8]$_DFF_PN0_/Q`` to ``u_topdown.agg[17]$_DFF_PN0_/D``
     - +0.179
     - ``u_topdown.column_q[3]$_DFF_PN0_/Q`` to ``u_topdown.write_column[3]$_DFF_PN0_/D``
   * - sram_read
     - func
     - +0.387
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[28]`` to ``u_row_buffer.u_bank0.group_mismatch[3]$_DFF_PN0_/D``
     - +1.993
     - ``u_row_buffer.u_bank0.u_macro/A_DOUT[17]`` to ``u_row_buffer.capture[81]$_DFF_PN0_/D``
   * - sram_input
     - func
     - +1.788
     - ``u_relabel[2].u_stage.step_odd$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[4]``
     - +0.065
     - ``u_relabel[2].u_stage.label_write_address[3]$_DFFE_PN0P_/Q`` to ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``
   * - ingress
     - func
     - +1.471
     - ``m_axis_tready`` to ``u_egress.m_axis_tdata[2]$_DFFE_PN0P_/D``
     - +0.134
     - ``s_axis_tdata[30]`` to ``u_ingress_fifo.storage[4][30]$_DFFE_PP_/D``
   * - egress
     - func
     - +2.463
     - ``u_mem_test.mem_test_fail[4]$_DFF_PN0_/Q`` to ``mem_test_fail[4]``
     - +0.150
     - ``u_ingress_fifo.storage[9][28]$_DFFE_PP_/Q`` to ``scan_out[5]``
   * - crossing
     - func
     - +5.532
     - ``u_ingress_fifo.storage[8][19]$_DFFE_PP_/Q`` to ``u_step_control.beat[19]$_DFFE_PN0P_/D``
     - untimed
     - 
   * - reset
     - func
     - +4.699
     - ``u_core_reset_sync.released$_DFF_PN0_/Q`` to ``u_relabel[2].u_stage.window_labels[20]$_DFFE_PN0P_/RESET_B``
     - +0.412
     - ``u_readout_reset_sync.released$_DFF_PN0_/Q`` to ``u_ingress_fifo.write_pointer[1]$_DFF_PN0_/RESET_B``
   * - clock_gate
     - func
     - +5.888
     - ``u_relabel[2].u_stage.out_valid$_DFF_PN0_/Q`` to ``u_egress.u_push_gate.u_cell/GATE``
     - +0.269
     - ``u_cost_unit.step$_DFF_PN0_/Q`` to ``u_cost_unit.u_clock_gate.u_cell/GATE``
   * - scan_data
     - func
     - +2.420
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.073
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``
   * - scan_shift
     - shift
     - +18.253
     - ``scan_in[7]`` to ``u_step_control.spare[2]$_DFFE_PN0P_/SCD``
     - +0.073
     - ``u_reverse_pass.agg[1]$_DFF_PN0_/Q`` to ``u_row_buffer.capture[90]$_DFF_PN0_/SCD``

6 Hand-off views against sign-off
=================================

``make views-compare`` times every port at three corners in both modes on
the layout and on the hand-off view, after each level's sign-off. The
largest difference of each port class, view minus layout, is as follows.

================================ ========= ========= ========= ========= ===========
Port class                       Check     Slow      Typical   Fast      Side
================================ ========= ========= ========= ========= ===========
ingress inputs                   setup     +3.0      +3.0      +2.6      optimistic
ingress inputs                   hold      +37.2     +23.4     +17.4     pessimistic
``s_axis_tready``                setup     +4.2      +4.1      +3.2      pessimistic
``s_axis_tready``                hold      +3.3      +2.7      +2.6      optimistic
egress outputs                   setup     +7.1      +6.2      +5.3      pessimistic
egress outputs                   hold      +3.8      +3.4      +3.2      optimistic
``m_axis_tready``                setup     +2.8      +2.9      +3.1      optimistic
``m_axis_tready``                hold      +3.5      +3.3      +3.4      pessimistic
scan and test inputs             setup     +4.1      +3.8      +3.6      optimistic
scan and test inputs             hold      +4.6      +4.3      +4.0      pessimistic
scan and test outputs            setup     +7.2      +6.3      +5.2      pessimistic
scan and test outputs            hold      +5.9      +4.7      +3.5      optimistic
================================ ========= ========= ========= ========= ===========

Every figure is within 10 ps of the sign-off timing except the hold of the
ingress inputs at the slow corner, where the views ask up to 37.2 ps more
margin than the layout needs. The difference is pessimistic, and its cause
was not traced. The reset inputs have no arc in the views. Both stand in
signoff/pending under each level's key, as listed misses.

7 Not checked
=============

The kit's extra DRC rules were not run, as in every run since run 03. The
cost of the spare cells and of the reset trees alone rests on runs 10a and
10b, whose placements differ from run 10's, so the split between the two is
approximate. Run 10b ran only the sign-off command's slack, electrical and
clocks groups.
