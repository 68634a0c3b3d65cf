==================================================
Run 06: fixed outline, complete sign-off
==================================================

The RTL at freeze (commit 3e4b229) was synthesized and taken to GDS on the
fixed outline (commit 990ae62) with ``make final``, and the sign-off command
ran in full on the result (``signoff run signoff/samphire_pue.toml -j 8
--record``), in the func and shift modes at the slow, typical and fast
corners. The verdict was SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable.

The two RTL changes before freeze each answered a failing bench run, as
follows.

.. list-table:: Last RTL changes
   :header-rows: 1

   * - Report line
     - Cause
     - Fix
   * - latency run: frame 10 row 0 left at 58.4 us against a bound of 38.4 us
     - A frame start in mid-row padded the open row without tagging it
       last, so the ended frame did not flush in the gap that followed.
     - The padded row is tagged last.
   * - reset_readout run: ``data_in_time`` assertion of the first relabel
       stage at 6.1 us
     - A one-row frame ended by a readout reset is computed right behind
       its own arrival, ahead of its record reads.
     - Such a row waits for its reads, and the assertion holds every other
       row to the prefetch.

The sign-off figures are given below, with the flow's own figures of run 05
beside them where it had them.

.. list-table:: Run 06 figures
   :header-rows: 1

   * - Quantity
     - Run 05 (flow)
     - Run 06 (sign-off)
   * - setup, func, slow
     - +0.402 ns
     - +0.297 ns
   * - hold, func, fast
     - +0.101 ns
     - +0.085 ns
   * - setup and hold, shift
     - not reported
     - +16.511 ns, +0.114 ns
   * - loop slack, slow (forward, reverse, top-down)
     - not reported
     - +1.698, +1.783, +1.753 ns (``make loop-report``)
   * - global route
     - 2 edges over the adjusted capacity
     - 4 edges over the adjusted capacity, none over the real one
   * - DRC, LVS
     - not run
     - 0, clean
   * - static IR drop
     - not run
     - 0.073% VDD, 0.072% VSS
   * - power, workload run, typical
     - not run
     - 63.4 mW
   * - utilization, routed
     - 51.68%
     - 51.95%
   * - mutants
     - not run
     - 27 of 30, 15 of 20
   * - coverage, lines and branches
     - not run
     - 98.6%, 98.1%

The routed utilization lies 0.05 points below the 52% target, against the
design review's estimate of 0.55 mm² of cells, 0.571 mm² were routed (+4%).

The mutant check passes its bars, but eight mutants survived. Each was run
beside the unmutated design under the unchanged testbench, with every output
port compared at each falling clock edge (710,585 samples over the 11 runs),
and none changed an output. No test at the ports was found that catches
them, for the reasons below, so they stay as listed survivors.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no port-level test sees it
   * - 6, step_control.sv:401, last tag of a frame's first pixel
     - The row buffer takes a row's tags from its column 639 write only,
       and a frame start pixel is always column 0.
   * - 9, decision_unit.sv:40, step register not reset
     - Its input is 0 at every clock edge in reset, and the release passes a
       two-flop synchronizer, so it is 0 again before any unit leaves reset.
   * - 12, sram_512x32.sv:108, SRAM test compare stuck at 0
     - It matters only when a read-back differs from the written pattern, and
       the memory models never fail. The only port route found needs
       ``scan_en`` high outside scan, which the specification does not define.
   * - 95, mem_test.sv:119, pattern branch of an early test end
     - A test ended in its first state leaves with no memory access, and
       every path into the march first sets the pattern.
   * - 96 and 104, mem_test.sv:134, test read and write enables after the march
     - They stay high only while the test's memory enable is 0, which the
       macro and the compare both ignore.
   * - 100, relabel_stage.sv:135, label shift on a gap
     - The first relabel stage sees gaps only between rows, and the nine
       labels that arrive before each label word is written replace the
       shifted value.
   * - 107, relabel_stage.sv:627, label write bank of the last stage
     - Every label write goes out together with a record write to the other
       bank, which takes priority, so the bank's pins do not change. The
       design's own ``one_access`` assertion catches the same change in the
       source, but the mutant check removes assertions.

A weakness found on the way was that no run ended an SRAM test early,
although Samphire-PUE Interface, section 8, specifies it. The memtest run
has covered four early ends since commit 78be7c5. The loop slack is measured
by the project's own script on the flow's extraction, not by the sign-off
command.
