===================================
Run 12b: testbench of release 1.2.1
===================================

Release 1.2 left five mutants of its draw alive at every level and had no
run with a stuck SRAM bit and an early fall of ``mem_test_en``
(Samphire-PUE Design Review, row P2). The testbench now compares
``mem_test_done`` and ``mem_test_fail`` in every cycle of every run with a
model of the march, the macro models can hold a stuck cell, and a new run
cuts the test just after the read of such a cell. The RTL, constraints and
flow are those of release 1.2 (fb2c2dd). The ECO and A1 design
descriptions take the same runs as the base, with ``eco_extremes`` in the
ECO's place of ``extremes``. Sections 5 and 6 cover the readout clock, the
fast-readout run and the random lockstep.

1 Changes
=========

The changes to the testbench and its models are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Change
     - Content
   * - stuck cell in the macro models
     - One bit of one word of a macro held at 0 or 1, one cell per macro.
       Every plain read of that word returns the stuck value whichever port
       wrote it. A write with the read enable set returns the written word,
       as in the kit's model. Release 1.1's twin macros in the lockstep take
       the cell of their twin, as they take its stuck read bit.
   * - march model
     - ``mem_test_done`` and ``mem_test_fail`` compared at every edge of
       every run with the edges of Samphire-PUE Interface, section 8, which
       now gives them. Each read of the march is evaluated against the faults
       set in the macro models when the read is made.
   * - ``memtest_early_fall``
     - New run. A cell of ``u_relabel[2]`` bank 1 stuck, and ``mem_test_en``
       first low at the edge at which the march reads that word, once in
       each read phase. Then a cut at the edge at which A_BIST_EN rises (edge
       5), which reaches the test unit's exit from its ENTER state, and a
       complete test with a stuck cell in every macro. That test is raised
       while the cut one is still leaving, so its edge 0 comes four edges
       after the rise, and it reports 2064 cycles instead of 2060.
   * - ``resets``
     - The runs ``reset_readout`` and ``reset_core`` in one run, in that
       order, with every check of both. The core reset's frames start once
       the readout reset's have left. The four-state check now runs it.

2 Early-fall runs
=================

Edges count from edge 0, the first edge at which ``mem_test_en`` is sampled
high. The march makes access k at edge k + 6, the macro reads at edge k + 8,
the wrapper compares at edge k + 9 and flags at k + 10, and
``mem_test_fail`` is set at edge k + 11. With ``mem_test_en`` first low at
edge F = k + 6, access k is the last, the test ends at edge F + 5, and the
flag must be set at that same edge. The two runs of row P2 are as follows.

=========== ============= ============== ========== ============= ===========
Read phase  Stuck cell    Access (edge)  Fall F     Flag 9 set    Traffic
=========== ============= ============== ========== ============= ===========
1           word 165,     677 (683)      683        after 688     running
            bit 11, 0
3           word 338,     1874 (1880)    1880       after 1885    idle,
            bit 27, 0                                             mid-row
=========== ============= ============== ========== ============= ===========

Each stuck value differs from the pattern of the cut's read phase only, so
no earlier read of the march mismatches and the flag can only come from the
compare in flight. The flag must stay 0 up to edge 687 (1884), be set alone
after edge 688 (1885) and hold until the next test starts. The cell is
mended after the flag is seen, and the frames that follow are compared beat
by beat with the model. The run's lines::

    SRAM test with bit 11 of word 165 of samphire_pue_tb.dut.u_relabel[2].u_stage.u_bank1.u_macro stuck at 0, mem_test_en first low at edge 683, after the read of that word in read phase 1
    mem_test_fail[9] set after edge 688, 5 edges after mem_test_en was first low
    SRAM test with bit 27 of word 338 of samphire_pue_tb.dut.u_relabel[2].u_stage.u_bank1.u_macro stuck at 0, mem_test_en first low at edge 1880, after the read of that word in read phase 3
    mem_test_fail[9] set after edge 1885, 5 edges after mem_test_en was first low
    SRAM test with a stuck cell in each of the 10 macros
    SRAM test done after 2064 core cycles, mem_test_fail = 1111111111

``make memtest-early-fall-bad`` runs ``memtest_early_fall`` on a copy of the
test unit whose exit lasts only its three cycles
(tests/cases/mem_test_short_drain.sv), so the test ends at edge F + 4 and
the last compare reaches no flag. The run fails at the first early fall::

    SRAM test with bit 11 of word 165 of samphire_pue_tb.dut.u_relabel[2].u_stage.u_bank1.u_macro stuck at 0, mem_test_en first low at edge 683, after the read of that word in read phase 1
    BENCH FAIL mem_test_fail = 0000000000 after edge 688 of an SRAM test cut at edge 683 after the read of a stuck cell, expected 1000000000 (at 20404.350 ns)
    memtest-early-fall-bad: the short drain window was caught by memtest_early_fall, as it must be

The run stops at its first miss, so only the cut in read phase 1 is seen
failing on the copy. The cut in read phase 3 rests on the same edges.

3 Surviving mutants
===================

The mutants are named by their patches in tests/mutants/patches, with their
numbers in the base draw of release 1.2. Each patch was also built without
the design's assertions, as the mutant check reads the RTL, and run on the
``memtest`` and ``memtest_early_fall`` runs.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Patch
     - Number
     - Result
   * - ``test_read_stuck``
     - 95
     - Killed by the march model in ``memtest``. The write phases become
       write-through reads, so a stuck read bit sets the flag 512 accesses
       early: ``mem_test_fail = 0000000001 ... after edge 19 of the SRAM
       test, the march gives 0000000000``.
   * - ``pair_write_enable_stuck`` (new)
     - 97
     - Killed in ``memtest_early_fall`` by the test with a stuck cell in every
       macro. The reads of row buffer bank 0 become write-through accesses,
       which return the written word, so flag 0 never rises: ``after edge
       540 ... the march gives 0000000001``.
   * - ``test_write_held``
     - 103
     - Killed in ``memtest_early_fall`` by the first stuck cell: every read of
       the march is a write-through access, and flag 9 stays 0 after edge 688.
   * - ``last_row_constant``
     - 5
     - Not killed, and no bench check is known that can. The change acts
       only on a frame start pixel, column 0, whose last-row tag no unit
       reads, because the row buffer takes a row's tags from its 640th
       write. No proof was made: it needs an invariant between the column
       count of the step control and the row buffer's write slot across the
       pipeline and SRAM test holds. It stays undecided and listed.
   * - ``step_no_reset``
     - 7
     - Equivalent from reset (tests/mutants/prove_step_reset.sh, run 11). No
       test can show it.

The sign-off mutant check on the base (``signoff run
signoff/samphire_pue.toml --only mutants -j 4 --out build/signoff-mutants``)
gave::

    PASS  mutants      2 of 2 items passed, 172 s
          note: survivor 5 (all): rtl/step_control.sv:428: bit 0 of a constant inverted in 'mode != MODE_LOAD', in the logic of u_step_control.pixel_last_row
          note: survivor 7 (all): rtl/decision_unit.sv:40: u_decision_unit.step is never reset
          note: control: set aside by rule, without proof, and redrawn: 96. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The figures before and after are as follows.

===================== ============================ ============================
Figure                Run 11                       This run
===================== ============================ ============================
mutants, all          28 of 30                     28 of 30, 2 proved equivalent
mutants, control      17 of 20                     20 of 20, 1 set aside
survivors             5                            2 (5, 7)
lines, branches       99.45%, 98.98%               99.69%, 99.19%
===================== ============================ ============================

4 Other checks
==============

The checks below were run on the base level after the changes.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Check
     - Result
   * - ``make sim``
     - 12 of 12 runs pass
   * - ``signoff run ... --only design,bench``
     - design 14 of 14, bench 16 of 16 items passed
   * - ``make lockstep-release``
     - 12 runs, 556,933 core and 464,085 readout cycles, 0 differences;
       ``memtest_early_fall`` 28,193 and 23,493 cycles, 0 differences with
       both sides' macros faulted
   * - ``make lockstep-release-bad``
     - 486,156 differences in 12 of 12 runs against the late egress, caught
   * - ``make xcheck xcheck-bad``
     - ``resets`` in four states, 74,048 core and 61,701 readout cycles, no
       control output unknown; the open ``mem_test_done`` caught
   * - ``make memtest-early-fall-bad``
     - caught (section 2)
   * - ``signoff run ... --only coverage``
     - 99.69% of lines (1,276 of 1,280) and 99.19% of branches (488 of
       492). The cut at edge 5 reaches ``mem_test.sv:158``. Left: the test
       unit's IDLE with its gated clock stopped, two ``default`` case items
       and one arm of the row buffer's written tag.
   * - bench time
     - User CPU time of the twelve runs on the same machine, the least of
       three runs each, interleaved: 16.0 s for release 1.2's bench and
       18.8 s now (``memtest_early_fall`` 0.84 s, ``resets`` 3.00 s against
       1.44 and 1.31 s). The sign-off bench check gave
       ``rtl_simulation_s`` 9.66.

The stuck cell's tracking first ran on every edge of every macro, which
added about 4 s over the twelve runs. It now wakes only while a cell is
stuck.

5 Readout clock and the fast-readout run
========================================

The readout period is the plusarg ``+readout_period_ns`` (10 ns unless
given), and the pause allowances, reset edges, ready time-outs and the
watchdog follow it. The runs ``latency`` and ``stalls`` are one run,
``latency_stalls``, whose stall frames start once the latency frames have
left. The new run ``fast_readout`` sends three frames of six rows back to
back at a 6 ns readout, with a configuration packet before the third, and
checks every beat against the model and every accepted pixel against the
one sent, by frame, row and column. Its lines::

    readout period 6.000 ns, row period 5399.8 ns, latency bound 33398.7 ns
    FIGURE core_pixels_per_clock 0.9877
    latency of 18 rows checked, worst 32724.5 ns without allowances, bound 33398.7 ns

``s_axis_tready`` refused 4,656 of 16,179 offers, and all 11,520 pixels
were taken once and in order. The core row time was 648.00 clocks after the
first two rows (646 to 651 for single rows), within the 0.5% that the
bench allows around Samphire-PUE Specification, section 5. ``make
fast-readout-bad`` runs the same on a bench that drops one refused pixel and
on one that expects 640 clocks, and each fails on its own check::

    BENCH FAIL beat 644 taken differs from the one sent at frame 0 row 1 column 3: sent 077ac23d20 0 00, taken 609ec07d14 0 00 (at 141115.188 ns)
    BENCH FAIL core row time 648.00 core clocks, expected 640 within 0.5% (at 141115.188 ns)

With the bound held to (3 + R) row periods, a row period being the longer
of 640 readout periods and the core row time, every row of
``fast_readout`` missed it, by up to 325.8 ns (32,724.5 against
32,398.7 ns). A sweep of the ``workload`` run's readout period gave the
following, unchanged design and bench.

============== ============================================
Readout period Worst row against (3 + R) row periods (ns)
============== ============================================
9.5 ns         within
9 ns           34,130.8 of 34,560
8.5 ns         32,860.7 of 32,640, missed
8 ns           32,713.0 of 32,398.7, missed
7 ns           32,720.5 of 32,398.7, missed
============== ============================================

A row's last beat leaves (R + 2) row periods plus 640 clocks plus the
pipeline depth and the FIFO wait after its first pixel. At the 10 ns
readout a row period has 128 spare clocks for those; at the core's own pace
it has 8, and a full FIFO adds its own wait. No design of this schedule can
meet (3 + R) row periods where the core sets the pace, and release 1.1
behaves alike in the lockstep. The bench now holds every run to the longer
of (3 + R) row periods and (R + 2) row periods plus 768 clocks
(Specification, section 5; Design Review, row Y8), which equals the former
bound at the 10 ns readout. The plain bound stays as a listed miss:
``make latency-row-periods`` runs ``fast_readout`` with
``+latency_bound=row_periods`` and passes only while signoff/pending lists
``latency_row_periods`` with at least its figure, and
``latency-row-periods-bad`` fails the same log against an empty list::

    latency of 18 rows checked, worst 32724.5 ns without allowances, bound 32398.7 ns
    latency-row-periods: worst row 325.8 ns over (3 + R) row periods, pending 325.8
    latency-row-periods: the miss is listed as pending

6 Random lockstep
=================

The deliberately wrong top-down pass (tests/cases/topdown_pass_skip_read_tag.sv)
loses the top-down words of the last two to four columns of a row only when a
last-tagged row starts within a few steps of the row before, which needs the
egress to hold the back end at that row's end. The random traffic of
tests/lockstep/release_random_tb.sv now makes two in five frames complete
frames with no input gaps, a vertical penalty of 64 to 127, random phases in
the first eight columns of every row, a saturated last row and the egress at
12% while the last two rows arrive and for 600 cycles after. The catches in
the eight CI seeds are as follows.

====== ============================== ==============================
Seed   Differences before             Differences after
====== ============================== ==============================
1      0                              4
2      0                              0
3      21                             13
4      0                              44
5      0                              40
6      0                              3
7      0                              27
8      0                              0
====== ============================== ==============================

The correct design still matches release 1.1 in all eight seeds, and the late
egress copy still fails all eight.

7 Other levels
==============

The ECO and A1 levels ran the sign-off command's function checks on the
merged benches, each into its own folder. Their lines read::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 5 (all): .../rtl/step_control.sv:428: bit 0 of a constant inverted in 'mode != MODE_LOAD', in the logic of u_step_control.pixel_last_row
          note: survivor 7 (all): .../rtl/decision_unit.sv:40: u_decision_unit.step is never reset

Both gave 28 of 30 and 20 of 20, with the same two survivors as the base.
Coverage is 99.69% of lines and 99.21% of branches at the ECO and 99.69% and
99.19% at A1. ``make eco-lockstep-release``, ``a1-lockstep-release`` and the
random lockstep of both passed with 0 differences, and their bad copies
failed.

8 Not checked
=============

The port comparison of tests/mutants/run_all.sh was not repeated. No formal
proof was made for ``last_row_constant``. The cut in read phase 3 was not
seen failing on the bad copy on its own, because the run stops at its first
miss. The stuck cell is not seen on a write-through read, as in the kit's
model. If the macro returned the stored cell there, the kills of 97 and 103
would rest on the model alone. The failing case of row Y7 (twin macros
without the stuck cell) was not built. The random lockstep misses the wrong
top-down pass in two of its eight CI seeds.
