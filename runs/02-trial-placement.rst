================================================
Run 02: trial placement of the full-size netlist
================================================

The synthesized netlist of commit da6bb02 (23,547 cells, three relabel
stages) was taken through the floorplan, scan swap, global placement, scan
stitching, repair and detailed placement (``make place``), with both corners,
5% derates and the clock uncertainties, and ideal clocks.

Result
======

Timing at placement is met on both clocks, and the floorplan check passes.

.. list-table:: Placement figures
   :header-rows: 1

   * - Figure
     - Value
   * - core_clk worst setup slack, slow corner
     - +0.352 ns, TNS 0
   * - readout_clk worst setup slack, slow corner
     - +2.812 ns
   * - worst hold slack, fast corner
     - -0.224 ns, at ``u_relabel[2].u_stage.u_bank0.u_macro/A_BIST_DIN[0]``
   * - utilization (cells and macros over core)
     - 52.4% (510,255 um2 cells, 937,964 um2 macros)
   * - scan chains
     - eight, 618 to 719 flops, the readout_clk chain alone

The recurrence loops were measured separately before any restructuring.

.. list-table:: Loop slack at placement, slow corner, ideal clocks
   :header-rows: 1

   * - Loop
     - Slack (ns)
     - Worst path
   * - forward
     - +1.168
     - ``u_forward_pass.out_agg[4]`` to ``out_agg[7]``
   * - reverse
     - +1.047
     - ``u_reverse_pass.agg[0]`` to ``agg[12]``
   * - top-down
     - +0.984
     - ``u_topdown.previous_q[4]`` to ``agg[9]``

Diagnosis
=========

The loops close with about 1 ns to spare at placement, better than the
plan's estimate for a direct loop. Each loop's cells sit in their own region
next to their data, where otherwise the placer would pull each cell toward
the centre of its pins, which on the row buffer span 784 um (Glossary and
cheat sheet, section "SimPL in ten lines"). No run without the regions was
made, so their share of the margin is not measured. The margin is not yet
enough for the late change's hold multiplexer (0.35 ns) together with the
clock tree and routing, so the loop is restructured next.

The hold miss is on the SRAM test data inputs with ideal clocks. Hold is
repaired after the clock tree, where the SRAM clock pins arrive early.
