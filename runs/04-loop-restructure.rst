=========================================
Run 04: restructured loop at placement
=========================================

The recurrence step was restructured (commit 84a3bb2): all pairwise compares
run in parallel with the candidate sums, penalty compares and saturation,
and a one-hot select replaces the minimum tree and subtractor in series. A
SAT proof of the two combinational modules, 200 million random vectors and
the lockstep comparison (``make lockstep``: 11 runs, 193,206 beats, 0
differences) show the output unchanged. The netlist was placed again
(``make place``) on the outline derived with the routed growth of run 03.

The loop slack before and after is given in the table below (slow corner,
ideal clocks, placement).

.. list-table:: Loop slack
   :header-rows: 1

   * - Loop
     - Before, run 02 (ns)
     - After, run 04 (ns)
   * - forward
     - +1.168
     - +1.866
   * - reverse
     - +1.047
     - +2.191
   * - top-down
     - +0.984
     - +1.416

The whole block placed at +0.149 ns on core_clk (the worst path is no
longer in a loop), +2.878 ns on readout_clk, and 50.3% utilization at
placement. The restructure added about 2,400 cells. This netlist was not
routed or signed off in this run; the sign-off figures of the layout are
those of run 03.
