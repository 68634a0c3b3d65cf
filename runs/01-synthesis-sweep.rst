========================================
Run 01: first synthesis at 1 to 3 stages
========================================

The first synthesis of the complete RTL was run at ``RELABEL_STAGES`` = 1, 2
and 3 (``make synth-sweep``, slow corner, commit da6bb02), to choose the stage
count whose cell count lies nearest the 30,000-cell estimate.

.. list-table:: Cell counts of the sweep
   :header-rows: 1

   * - Stages
     - Cells
     - Buffers
     - Ties
     - Registers
     - Area incl. macros (um2)
     - Logic area (um2)
   * - 1
     - 16,697
     - 1,015
     - 2
     - 3,460
     - 909,234
     - 281,190
   * - 2
     - 20,058
     - 1,272
     - 2
     - 4,255
     - 1,130,045
     - 340,413
   * - 3
     - 23,547
     - 1,532
     - 2
     - 5,050
     - 1,350,780
     - 399,437

Three stages lie nearest 30,000 cells (6,453 short), so ``RELABEL_STAGES`` is
3. The block then holds ten macros, and its latency bound is six row periods.
Even at three stages the count is about 22% under the estimate. No logic was
added to reach it and no function was cut. Each stage adds about 3,450 cells
and two 512x32 macros, so the count is carried mainly by the row pipeline,
the FIFO storage (688 flops) and the relabel windows.
