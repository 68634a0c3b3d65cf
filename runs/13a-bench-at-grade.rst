=====================================
Run 13a: testbench at the speed grade
=====================================

Release 1.3 runs the block at a 7.5 ns ``core_clk`` and a 9.0 ns
``readout_clk``. The testbench is release 1.2.1's and stays locked. It takes
the core period from ``+period_ns``, which the sign-off command adds from the
design description, and the readout period from ``+readout_period_ns``
(10 ns unless given), and every bound of the bench follows both. This run
gives every bench run of the three levels its readout period, moves the
simulator targets, the lockstep checks and the mutant scripts to the grade,
and records the function figures of all three levels. The RTL, tb/, the
patches in eco/ and a1/, the constraints and the flow are unchanged.

The design descriptions were changed in 895f77c and the make targets in
6d72716. The base function check ran on 6d72716, the ECO and A1 function
checks and every make target below on 0138bc9, which differs from it only in
the mutant scripts and the pending list.

1 Changes
=========

The changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Change
   * - design.json, eco/design.json, a1/design.json
     - Every bench run states ``+readout_period_ns``. The run list is the
       same at every level, with ``eco_extremes`` in the ECO's place of
       ``extremes`` as before.
   * - tests/lockstep/release_random_tb.sv
     - The readout period is read from ``+readout_period_ns`` (10 ns unless
       given), and the readout clock's random phase and the inputs' edge
       clearance follow it. At 10 ns every seed draws the stimulus of
       release 1.2.1.
   * - tools/sim.mk, tools/eco.mk, tools/a1.mk
     - Core period 7.5 ns at every level (``CORE_PERIOD_NS``,
       ``ECO_PERIOD_NS``, ``A1_PERIOD_NS``). The bench runs take the readout
       period from their own plusargs. The random lockstep passes
       ``+readout_period_ns`` from ``RANDOM_READOUT_NS``, 9.0 ns.
   * - tests/mutants/compare_ports.py, count_activations.py
     - The core period comes from each level's design description instead
       of a fixed 8.333 ns, and the extra random seeds run at 9 ns.
   * - signoff/pending
     - ``latency_row_periods`` takes the grade's figure (section 7).

2 Runs and their readout periods
================================

A row takes 768 core clocks to arrive at the grade, as at the specified
clocks, so the runs keep the ratio at which release 1.2.1 was verified. Two
runs keep other readout periods, each for a reason of its own.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Readout
     - Reason
   * - ``workload``
     - 9 ns
     - Exactly the locked power run's plusargs, ``+test=workload
       +readout_period_ns=9``, so its throughput, cycle count and power
       activity come from one run (Design Review, row Z4).
   * - ``latency_stalls``, ``resets``, ``malformed``, ``config``,
       ``memtest``, ``memtest_early_fall``, ``extremes``
       (``eco_extremes``), ``random`` seed 1, ``noconfig``
     - 9 ns
     - The grade's readout.
   * - ``random`` seed 2
     - 10 ns
     - The specified readout at the 7.5 ns core, 853 core clocks a row,
       which the faster block sees from a sensor at the specified rate.
       The random run was chosen because it covers configuration packets
       inside frames, egress stalls and short rows at that ratio in one
       run.
   * - ``fast_readout``
     - 6 ns
     - The readout faster than the core, where the core sets the pace
       and prints ``core_pixels_per_clock``.

The sign-off bench check saw the runs apply 6.0, 9.0 and 10.0 ns to
``readout_clk`` and 7.5 ns to ``core_clk``.

3 Function checks
=================

Each level was checked into its own folder::

    signoff run signoff/samphire_pue.toml     --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-fn/base
    signoff run signoff/samphire_pue_eco.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-fn/eco
    signoff run signoff/samphire_pue_a1.toml  --only lock,design,bench,mutants,coverage -j 4 --out build/signoff-fn/a1

Each ended in SIGNOFF PARTIAL with lock, design, bench, coverage and mutants
passed, in 5 min 56 s, 6 min 27 s and 5 min 38 s. The base's lines read::

    PASS  bench        16 of 16 items passed, 220 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  mutants      2 of 2 items passed, 356 s
            note: survivor 5 (all): rtl/step_control.sv:428: bit 0 of a constant inverted in 'mode != MODE_LOAD', in the logic of u_step_control.pixel_last_row
            note: survivor 7 (all): rtl/decision_unit.sv:40: u_decision_unit.step is never reset
    figures: bench_pixels_per_clock=0.8334 bench_cycles=23722 bench_core_pixels_per_clock=0.9877

The figures of the three levels are given below, with those of run 12 at
8.333 / 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - ECO
     - A1
   * - ``bench_pixels_per_clock`` (at least 0.83)
     - 0.8334 (0.8334)
     - 0.8334 (0.8334)
     - 0.8334 (0.8334)
   * - ``bench_core_pixels_per_clock`` (at least 0.834)
     - 0.9877 (0.9877)
     - 0.9877 (0.9877)
     - 0.9877 (0.9877)
   * - ``bench_cycles`` of ``workload``
     - 23,722
     - 23,722
     - 23,722
   * - worst latency, runs at 9 ns, bound 34,560 ns
     - 34,117.0 ns (``noconfig``, ``resets``)
     - 34,117.0 ns
     - 34,117.0 ns
   * - worst latency, ``fast_readout``, bound 30,060 ns
     - 29,446.0 ns
     - 29,446.0 ns
     - 29,446.0 ns
   * - lines
     - 99.69%, 1,276 of 1,280 (99.69%)
     - 99.69%, 1,278 of 1,282 (99.69%)
     - 99.69%, 1,276 of 1,280 (99.69%)
   * - branches
     - 99.19%, 488 of 492 (99.19%)
     - 99.21%, 500 of 504 (99.21%)
     - 99.19%, 488 of 492 (99.19%)
   * - mutants, all
     - 28 of 30 (28 of 30)
     - 28 of 30 (28 of 30)
     - 28 of 30 (28 of 30)
   * - mutants, control
     - 20 of 20 (20 of 20)
     - 20 of 20 (20 of 20)
     - 20 of 20 (20 of 20)
   * - survivors
     - 5, 7
     - 5, 7
     - 5, 7
   * - ``rtl_simulation_s``
     - 9.93
     - 8.99
     - 7.91

The worst latency of each run at the grade is the same at every level:
``workload`` 33,470.4 ns, ``latency_stalls`` 33,470.5, ``config`` 33,501.9,
``extremes`` 32,997.9 (``eco_extremes`` 33,470.4), ``noconfig`` and
``resets`` 34,117.0, all against 34,560 ns. Coverage leaves the lines and
branches that run 12 left. At every level two more mutants of
the draw over all modules were proved equivalent and replaced, and one of
the control draw was set aside by rule (96 at the base and A1, 97 at the
ECO).

The bench items name the workload run ``test=workload,readout_period_ns=9``,
whose plusargs are the ``[power]`` workload string of each locked limits
file, ``+test=workload +readout_period_ns=9``. The power string and the
workload run therefore agree at every level. The power figure itself needs
the routed layouts and was not run here.

4 Lockstep checks at the grade
==============================

Every lockstep target runs at the grade's clocks, as CI calls it. The
results are given below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make lockstep``
     - 12 runs, 298,806 beats, 0 differences
   * - ``make lockstep-bad``
     - 19 differences in ``extremes``, ``random_1`` and ``random_2``, failed
       as it must
   * - ``make lockstep-release``
     - 12 runs, 573,682 core and 482,936 readout cycles, 298,806 output
       beats, 0 differences
   * - ``make eco-lockstep-release``
     - 586,750 and 493,826 cycles, 309,686 beats, 0 differences
   * - ``make a1-lockstep-release``
     - 573,682 and 482,936 cycles, 298,806 beats, 0 differences
   * - ``-bad`` of the three
     - 515,988, 536,251 and 515,318 differences in 12 of 12 runs against the
       late egress, caught
   * - ``make lockstep-random``, ECO and A1 twins
     - 8 seeds of 24 frames, 2,178,111 core and 1,815,094 readout cycles,
       475,746 output beats, 0 differences at each level
   * - ``-bad`` of the three
     - 1,468,019, 1,466,401 and 1,468,090 differences in 8 of 8 seeds,
       caught
   * - ``make lockstep-random-topdown-bad``
     - 28 differences in 5 of 8 seeds (1, 4, 6, 7, 8), caught

The random logs begin with the clocks they ran, for example::

    RANDOM LOCKSTEP seed 1, 24 frames, core_clk 7.500 ns from 1.558 ns, readout_clk 9.000 ns from 3.857 ns

The wrong top-down pass is caught in five of the eight CI seeds at the grade,
against six of eight in run 12. Seeds 2, 3 and 5 miss it.

5 Random lockstep, 60 seeds
===========================

The random lockstep against release 1.1 ran once at the grade's clocks for
the record, at every level, four seeds at a time::

    make lockstep-random-long SEEDS=60
    make eco-lockstep-random-long SEEDS=60
    make a1-lockstep-random-long SEEDS=60

Each gave::

    random lockstep against release 1.1: 60 seeds of 40 frames, core_clk 26700316 cycles 6018940 beats, readout_clk 22250283 cycles 7179148 beats, 0 differences, 0 seeds failed

in 246, 272 and 243 s. Every one of the 60 seeds passed at every level with
0 differences, and the per-seed counts of the three levels are equal line
for line. Run 11 gave 21,637,461 core and 18,030,516 readout cycles and
5,697,231 output beats at 8.333 / 10 ns, for the base alone. The core cycles
and output beats of each seed are given below.

.. table:: Random lockstep at 7.5 / 9 ns, 40 frames a seed, every seed passed with 0 differences

   ====== ============ ========== ====== ============ ========== ====== ============ ==========
   Seed   Core cycles  Beats      Seed   Core cycles  Beats      Seed   Core cycles  Beats
   ====== ============ ========== ====== ============ ========== ====== ============ ==========
   1      386,832      84,868     21     469,310      106,862    41     511,759      129,091
   2      453,644      107,960    22     399,756      102,184    42     421,398      82,232
   3      444,889      100,459    23     451,004      101,790    43     542,854      137,474
   4      436,739      95,135     24     508,496      108,100    44     403,789      88,976
   5      438,024      94,459     25     408,502      91,472     45     385,515      81,439
   6      429,374      89,860     26     313,214      82,771     46     504,063      102,754
   7      417,727      99,998     27     415,406      93,421     47     525,896      124,353
   8      392,687      83,675     28     384,236      87,760     48     521,538      120,129
   9      449,409      98,243     29     461,092      98,937     49     405,003      79,094
   10     429,176      100,239    30     511,235      95,817     50     480,259      110,914
   11     440,760      110,959    31     420,602      89,648     51     475,898      103,420
   12     496,294      96,158     32     451,003      111,563    52     476,150      115,445
   13     394,914      90,753     33     504,601      118,242    53     417,521      102,400
   14     515,907      119,575    34     523,591      117,715    54     389,727      84,062
   15     398,227      95,023     35     428,279      88,011     55     451,246      103,523
   16     435,611      92,065     36     360,762      97,301     56     438,916      80,897
   17     483,949      107,634    37     408,259      102,000    57     498,896      114,630
   18     400,004      93,943     38     466,246      114,972    58     567,542      112,834
   19     533,895      105,598    39     364,538      79,509     59     384,103      90,245
   20     423,083      79,913     40     427,433      120,949    60     419,533      99,487
   ====== ============ ========== ====== ============ ========== ====== ============ ==========

6 Latency at an 8 ns readout
============================

Every run of the base bench was run at a 7.5 ns core and an 8 ns readout
(``fast_readout`` at its own 6 ns) by ``make row-latency`` on commit 10a68b2
(run 14a). The target runs the locked bench under a wrapper top,
tests/latency/row_latency_tb.sv, which prints the first pixel, last beat and
latency of every row that the bench times, each readout reset and each run
of pad pixels once the bench has ended. Its table script fails a run that
fails on another check than latency, or whose rows disagree with the bench's
own count, worst figure or first late row.

A row period is then 5,120 ns. The bench's bound is the longer of six row
periods (30,720 ns) and five row periods plus 768 core clocks (31,360 ns).
``noconfig`` and ``resets`` fail on latency, and every other run passes,
worst 30,550.0 ns (``config``)::

    latency of 30 rows checked, worst 31720.0 ns without allowances, bound 31360.0 ns
    BENCH FAIL frame 2 row 6 latency 31560.0 ns, bound 31360.0 ns plus 0.0 ns for 0 pad pixels and 0.0 ns of pause; every beat equals the model (at 199788.750 ns)
    latency of 59 rows checked, worst 31711.5 ns without allowances, bound 31360.0 ns
    BENCH FAIL frame 7 row 0 latency 31551.5 ns, bound 31360.0 ns plus 0.0 ns for 0 pad pixels and 0.0 ns of pause; every beat equals the model (at 508946.250 ns)

The bench names the first late row only, and every beat equals the model.
The rows that miss are the last four of a frame that ends without its
last-row tag. The table below holds the target's figures (row_latency.rst
in its build folder, which also gives each row's allowance, 0 for these
rows). Every figure equals, to 0.1 ns, the table that a wrapper never
committed first gave for this record.

.. list-table:: Rows over the bound at 7.5 / 8 ns, ``make row-latency`` (ns)
   :header-rows: 1

   * - Run, frame, row
     - First pixel
     - Last beat
     - Latency
     - Over 31,360
     - Over 30,720
   * - ``noconfig`` 2, 6
     - 133,541.3
     - 165,101.2
     - 31,560.0
     - 200.0
     - 840.0
   * - ``noconfig`` 2, 7
     - 138,661.3
     - 170,381.2
     - 31,720.0
     - 360.0
     - 1,000.0
   * - ``noconfig`` 2, 8
     - 143,789.3
     - 175,181.2
     - 31,392.0
     - 32.0
     - 672.0
   * - ``noconfig`` 2, 9
     - 148,917.3
     - 179,981.2
     - 31,064.0
     - within
     - 344.0
   * - ``resets`` 7, 0
     - 151,197.3
     - 182,748.8
     - 31,551.5
     - 191.5
     - 831.5
   * - ``resets`` 7, 1
     - 156,317.3
     - 188,028.8
     - 31,711.5
     - 351.5
     - 991.5
   * - ``resets`` 7, 2
     - 161,437.3
     - 192,828.8
     - 31,391.5
     - 31.5
     - 671.5
   * - ``resets`` 7, 3
     - 166,565.3
     - 197,628.8
     - 31,063.5
     - within
     - 343.5

Frame 2 of ``noconfig`` has ten rows and no configuration, so the frame
height stays at its reset value of 480 and no row carries the last-row
tag. After
its last pixel (154,037.3 ns) the input is idle for 200 core clocks and
``readout_rst_n`` falls at 155,544.4 ns. The step control then closes the
frame with one pad row, whose 640 pixels it assigns at one per core clock
from 155,673.8 to 160,466.2 ns, and tags it last. The wrapper's lines of
the same run give these times::

    EVENT readout reset at 155544.4 ns, last pixel taken at 154037.3 ns
    EVENT 640 pad pixels assigned from 155673.8 to 160466.2 ns

Until the pad row the back end has no row below row 9, so rows 6 to 9,
whose relabel windows reach the row after row 9, wait for it. Row 6 leaves
618 clocks after the pad row's last pixel, and rows 7, 8 and 9 follow at
704, 640 and 640 clocks. Frame 7 of ``resets``, whose four rows are ended
by a readout reset, is the same case. Earlier rows of these frames keep
their margin (row 5 of frame 2: 30,462.9 ns), and rows after a pad row keep
the pad allowance of the bench.

``make row-latency ROW_LATENCY_RUNS=noconfig`` at other readout periods
(run 14a) gave the fourth-last row of frame 2 (row 6), the worst row from
8.5 ns up, as follows. Every run of the bench at 10 ns stops on the
throughput of ``workload`` (0.7500 pixels per clock), which is why
``noconfig`` was run alone there.

============== ============ ============ ===================== ======================
Readout (ns)   Row 6 (ns)   Row 7 (ns)   Bound, block (ns)     Six row periods (ns)
============== ============ ============ ===================== ======================
8.0            31,560.0     31,720.0     31,360, missed        30,720, missed
8.5            32,823.2     32,663.2     32,960                32,640, missed
8.75           33,470.6     33,150.6     33,760                33,600
9.0            34,117.0     33,637.0     34,560                34,560
10.0           36,682.5     35,562.5     38,400                38,400
============== ============ ============ ===================== ======================

From the first pixel of row 6 to the last pixel of row 9 is 2,559 readout
periods at 9 ns (2,562 at 8 ns), about four rows, and from there to row 6's
last beat 1,478 core clocks at 9 ns: 202 of idle input to the reset, 19
until the padding starts, 639 between the first and the last pad pixel and
618 to the last beat (1,475 at 8 ns, 201 and 17 in place of 202 and 19).
These counts are taken from the wrapper's times of the runs at 8 and 9 ns.
Row 6 thus leaves about 2,560 readout periods plus 1,478 core clocks after
its first pixel. Six row periods are 3,840 readout periods, so they hold
while the readout period is at least 1,478 / 1,280 = 1.155 core periods,
8.66 ns at the 7.5 ns core. The bound of the block, five row
periods plus 768 clocks, holds while it is at least 710 / 640 = 1.109 core
periods, 8.32 ns. Row 7, at 1,920 readout periods plus about 2,182 clocks,
gives 1.136 and 1.105, so row 6 sets both limits. The measured sweep agrees:
six row periods are missed at 8.5 ns and met at 8.75 ns. The grade's ratio
of 1.2 keeps 443 ns of margin in ``noconfig`` and ``resets``
(Specification, section 5; Design Review, row Z1).

7 Plain row periods at a 6 ns readout
=====================================

``make latency-row-periods`` runs ``fast_readout`` at the grade's core
period with every row held to (3 + R) row periods alone::

    latency of 18 rows checked, worst 29446.0 ns without allowances, bound 29160.0 ns
    latency-row-periods: worst row 286.0 ns over (3 + R) row periods, pending 286.0
    latency-row-periods: the miss is listed as pending

The row period is the core row time of 648 clocks (4,860 ns). Every one of
the 18 rows is late, by 105.9 to 286.0 ns, which is 38 clocks at most
against 39 (325.8 ns) at 8.333 ns, so the cause stated in the pending list
holds and only its figure changes. ``make latency-row-periods-bad`` failed
the same log against an empty pending list, as it must.

8 Other checks of CI at the grade
=================================

The other simulation targets that CI and the release run were run at the
grade on 0138bc9, with the results below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Target
     - Result
   * - ``make sim``
     - 12 of 12 runs pass, 25.6 s
   * - ``make xcheck``, ``xcheck-bad``
     - ``resets`` in four states over 74,045 core and 61,701 readout
       cycles, no control output unknown; the open ``mem_test_done``
       caught
   * - ``make memtest-early-fall-bad``
     - the short drain window caught by ``memtest_early_fall``
   * - ``make fast-readout-bad``
     - the lost pixel and the wrong core row time each caught
   * - ``make eco-sim``, ``a1-sim``
     - 12 of 12 runs pass at each level
   * - ``make eco-sim-bad``, ``a1-sim-bad``
     - the base RTL fails ``eco_extremes`` under the ECO bench and
       ``noconfig`` under the A1 bench, as it must

9 Not run or not checked
========================

The power figure, gate-level simulation and every check that needs a
layout were not run, since the layouts of the grade are being rebuilt. The
port comparison of tests/mutants/run_all.sh was not repeated at every level.
Its changed script was run for the base and ``last_row_constant`` alone,
without the random port stimulus (``compare_ports.py --levels base
--mutants last_row_constant --stimulus-seeds 0``): every one of the 22 runs
ran at 7.5 ns, the extra seeds at a 9 ns readout, and the ports were equal
in all of them, as in run 12. The random port stimulus of
tests/mutants/stimulus_tb.sv keeps its own fixed clocks (8.333 and 10 ns),
which no plusarg sets (run 14a moves it to the grade). The wrong top-down pass is caught in five of the
eight CI seeds of the random lockstep at the grade, one fewer than in run
12. The 7.5 / 8 ns runs were made at the base level only. The per-row latencies of
section 6 were first read by a wrapper that was never committed, and
``make row-latency`` made them again in run 14a with equal figures. The
limits of section 6 rest on one testbench case, a readout reset 200 core
clocks after the last pixel. A longer silence before the ending event
delays the trailing rows by its length, and that case was not run.
