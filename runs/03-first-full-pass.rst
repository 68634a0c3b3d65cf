====================================
Run 03: first full pass and sign-off
====================================

The netlist of run 02 was taken through the clock tree, routing, fill and
the GDS merge (``make final``, commit 28a9650 for the flow scripts, RTL of
commit da6bb02), and ``signoff run signoff/samphire_pue.toml`` was run on it
in full, in both modes at every corner (about 50 minutes).

Result
======

Every layout, timing and deck check passed. The verdict was SIGNOFF FAIL
because one testbench run failed on the RTL, and the checks that need every
run to pass (coverage, mutants, gate simulation) could not complete. The
run record was missing.

::

   fail   bench        14/15
          fail run/test=reset_readout | BENCH FAIL frame 3 row 0 latency 42296.2 ns,
               bound 38400.0 ns
   error  coverage     1/2
   error  mutants      0/1
   fail   gatesim      20/22
   pass   equiv 6/6, rtl 7/7, structure 6/6, crossings 6/6
   pass   placement, macros, grid, routing, antenna, power, ir, drc, lvs
   pass   corners, parasitics, slack 36/36, clocks 16/16, electrical 19/19
   pass   sdc, constrained, exceptions, goals
   error  record       0/1   runs/signoff.csv has no row for samphire_pue

The sign-off figures of the layout are given in the table below.

.. list-table:: Sign-off figures of run 03
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner (both modes)
     - +0.405 ns
   * - hold slack, fast corner
     - +0.098 ns
   * - clock skew, latency (core_clk, slow)
     - 0.216 ns, 2.333 ns
   * - port skew
     - 0.095 ns
   * - router and DRC violations
     - 0 and 0
   * - static IR drop
     - 0.083% (1.0 mV)
   * - power on the workload
     - 62.7 mW
   * - utilization (cells and macros over core)
     - 53.95%
   * - cells placed, cell area
     - 30,720, 551,881 um2
   * - pixels per clock (workload)
     - 0.8334

Diagnosis
=========

The failing run stopped the ended frame's flush while the next frame's first
row was arriving, so the back end idled for a row period with that frame in
flight. The step control was changed so that the flush runs while no row is
ready and an ended frame is in flight (design review, row I2).

Utilization came out at 53.95%, above the 52% of the specification, because
the outline allowed 20% of cell growth and the routed cells grew by 34%
(412,985 um2 synthesized, 551,881 um2 routed). About 1,850 hold buffers were
added, against about 250 planned: 588 on scan paths and about 750 on SRAM
inputs. The outline is now derived with the measured growth of 34%, and is
fixed at RTL freeze (flow/flow.mk, CELL_AREA_GROWTH).
