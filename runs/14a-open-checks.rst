===================================
Run 14a: open checks of release 1.3
===================================

Three checks that release 1.3 left open are settled here. The per-row
latencies of run 13a at an 8 ns readout came from a wrapper that was never
committed. The faster-clock target's check that a case copy of the
constraints changes only its period lines had no bad input that reached it.
The random port stimulus of the mutant comparison still ran at 8.333 and
10 ns, and tests/mutants/run_all.sh was not run at the grade. The RTL, tb/,
the constraints and the flow are unchanged. Every run of sections 1 to 3
was made on commit 10a68b2, at the base level unless stated.

1 Latency of every row
======================

The locked bench names only the first late row of a run. ``make
row-latency`` runs it under a wrapper top (tests/latency/row_latency_tb.sv)
that, once the bench has ended, places the readout resets and memory tests
again with the bench's own functions and walks the model's rows against the
output beats as the bench does. For each row that the bench times it prints
the first pixel, the last beat, the latency and the allowance. It also
prints each readout reset with the last pixel taken before it and each run
of pad pixels that the step control assigns. tests/latency/row_latency.py
fails a run without a verdict, a run that fails on another check than
latency, and rows that disagree with the bench's count of timed rows, its
worst latency without allowances or its first late row. It writes the table
of rows over (3 + R) row periods. The runs are those of design.json at a
7.5 ns core and ``ROW_LATENCY_READOUT_NS`` (8 ns unless given),
``fast_readout`` at its own 6 ns. The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Command
     - Result
   * - ``make row-latency``
     - 12 runs agree with the bench, in 25 s. ``noconfig`` and ``resets``
       fail on latency (worst 31,720.0 and 31,711.5 ns against 31,360 ns,
       3 rows over that bound and 4 over 30,720 ns in each), and every
       other run passes, worst 30,550.0 ns (``config``).
   * - ``make row-latency-bad``
     - The rows of ``noconfig`` under the bench lines of ``resets`` were
       stopped, as they must be.
   * - ``make row-latency ROW_LATENCY_RUNS=noconfig`` at 8.5, 8.75, 9 and
       10 ns
     - Row 6 of frame 2 at 32,823.2, 33,470.6, 34,117.0 and 36,682.5 ns,
       every run passes.
   * - ``make row-latency ROW_LATENCY_READOUT_NS=10``
     - Stopped on ``workload``, which misses the throughput at a 10 ns
       readout.

The lines of the bad input and of the 10 ns run read::

    row_latency: resets: the wrapper's rows disagree with the bench: 30 rows, worst 31720.0 ns, first late frame 2 row 6; the bench checked 59 rows, worst 31711.5 ns, BENCH FAIL frame 7 row 0 latency 31551.5 ns, ...
    row_latency: workload: the bench failed on another check than latency: BENCH FAIL throughput 0.7500 pixels per clock, below 0.83 (at 193301.250 ns)

Every figure of run 13a, section 6, was made again: the eight rows of its
table, rows 6 and 7 at five readout periods, the times of the last pixel,
the readout reset and the pad row of ``noconfig``, and the clock counts
taken from them. All are equal to 0.1 ns but one count. The 2,559 readout
periods from the first pixel of row 6 to the last pixel of row 9, and the
breakdown of the 1,478 clocks that follow, are those of the 9 ns run. At
8 ns they are 2,562 periods and 1,475 clocks (201, 17, 639 and 618). Run
13a now names the target and states both.

2 Check of the changed constraint lines
=======================================

``make faster-clocks`` writes each case's copy of the func constraints,
copies the files that the constraints source from their own folder beside
it, reads the copy back and checks that exactly the period lines whose value
changes differ from the original. No bad input of ``faster-clocks-bad``
reached that check, because the period parser or the case list stopped each
one first.

A copy in which another line changed cannot come out of the script, since
every other line is copied as it stands and the check reads back what was
written. The check can still fire, because the sourced files are copied
after the case copy is written. Constraints saved under the name of the file
that they source overwrite each case's copy with the original, and the
period change is lost. ``faster-clocks-bad`` now builds that input (the func
constraints as samphire_pue.shared.sdc in a folder of their own) and
requires the check's own message::

    core7500_readout9000: core_clk 7.500 ns, readout_clk 9.000 ns, 0 lines changed (sign-off)
    faster_clocks: the core6000_readout8000 constraints change lines [], not [5, 6]

The sign-off case passes there, since its copy equals the original anyway.
With the line check taken out of a scratch copy of the script, the same
input stopped at the next check, which reads the periods back ("the
core6000_readout8000 constraints set core_period to 7.500, not 6.0"). The
two checks therefore overlap on every input that reaches them, and the line
check was kept because it names the lines.

``make faster-clocks`` ran on commit 558db76, whose script differs from the
one above in a comment alone, on the routed base and sign-off output of
release 1.3, copied from the working build, in 3 min 51 s. Its sign-off case
gave the sign-off command's +0.3426 ns of setup and +0.1086 ns of hold, and
the specified clocks gave +1.1756 ns, as in run 13, section 4. ``make
faster-clocks-bad`` then stopped each of its ten bad inputs with its own
message.

3 Mutant port comparison at the grade
=====================================

The random port stimulus (tests/mutants/stimulus_tb.sv) had fixed clocks of
8.333 and 10 ns and ignored the ``+period_ns`` that the comparison scripts
pass. It now takes ``+period_ns`` and ``+readout_period_ns``, 7.5 and 9.0 ns
unless given, and the scripts give it the readout period of the level's
design description. At 8.333 / 10 ns it gives the old port trace line for
line (seeds 1 to 3 compared). The old clocks had core and readout edges at
the same instant about every 20.8 us, and the grade's clocks have none.

tests/mutants/run_all.sh does not run in full at any level. The patches
``label_bank_stuck`` and ``label_shift_gap``, survivors of release 1.1 that
the sign-off draw has not named since release 1.2, no longer apply to
rtl/relabel_stage.sv, whose label write and arrival bank were changed for
power in release 1.2 (masked label words, clock gates). The comparison stops
at the first of them::

    tests/mutants/patches/label_bank_stuck.patch does not apply to .:
    Hunk #1 FAILED at 624.

The script now takes the levels and the mutants to run, every level and
patch unless given, so the default run still fails. Section 4 ports the two
patches. The five patches that apply were run at the base level and then at
the ECO and A1 levels::

    tests/mutants/run_all.sh 60 base last_row_constant,pair_write_enable_stuck,step_no_reset,test_read_stuck,test_write_held
    tests/mutants/run_all.sh 60 eco,a1 last_row_constant,pair_write_enable_stuck,step_no_reset,test_read_stuck,test_write_held

Each ended with ``port comparison exit 0, activation counts exit 0, step
reset proofs failed: 0``, after 10 min 25 s and 21 min 13 s. The bench runs
ran at a 7.5 ns core and their own readout periods (9, 10 and 6 ns), the ten
extra random seeds at 9 ns, and the 60 stimulus seeds at 7.5 / 9 ns for
150,000 core clocks each. All 22 bench runs of the original passed at every
level, and every stimulus run of every tree reached its end. The verdicts
and port differences of the ECO and A1 levels are those of the base, run for
run. The results are given below, beside the base's stimulus binaries run by
hand at 8.333 / 10 ns (``+period_ns=8.333 +readout_period_ns=10``), 60 seeds
each.

.. list-table:: Surviving mutants at every level, 82 runs each (22 bench runs, 60 stimulus seeds)
   :header-rows: 1
   :widths: 22 30 26 22

   * - Patch
     - Bench with assertions
     - Ports differ, 7.5 / 9 ns
     - Stimulus seeds that differ, 8.333 / 10 ns, base
   * - ``last_row_constant``
     - 12 of 12 pass
     - 0 of 82
     - 0 of 60
   * - ``step_no_reset``
     - 12 of 12 pass
     - 0 of 82
     - 0 of 60
   * - ``test_read_stuck``
     - 11 of 12, ``memtest`` fails
     - 21 of 82 (``memtest``, 20 seeds)
     - 14 of 60
   * - ``test_write_held``
     - 11 of 12, ``memtest_early_fall`` fails
     - 1 of 82 (``memtest_early_fall``)
     - 0 of 60
   * - ``pair_write_enable_stuck``
     - 11 of 12, ``memtest_early_fall`` fails
     - 1 of 82 (``memtest_early_fall``)
     - 0 of 60

The grade changes no verdict. ``test_read_stuck`` shows at the ports in 20
stimulus seeds against 14 at the old clocks (run 11 gave 14 of 60 on
release 1.1), and no other patch differs in any stimulus seed at either.
``last_row_constant`` and ``step_no_reset`` change no port in any run, and
the step reset proof holds on the original and the mutated tree (``step
enable 0 for every state in core reset: proved``, and the step enable
reachable out of reset). The three SRAM test mutants stay killed by the
bench. ``last_row_constant`` acted in 116 cycles of 41 of the 82 runs on the
original design at every level. The activation counts of the two patches
that no longer apply are taken on the original design alone.
``label_bank_stuck`` has no lone label write among 275,917 at the base and
A1 (276,461 at the ECO), and ``label_shift_gap`` has no step without a
record inside a label word of the first stage, and 198 and 186 in the later
stages (42 and 40 runs) at every level.

4 Relabel patches ported
========================

``label_bank_stuck`` and ``label_shift_gap`` were written anew on commit
04a062f for the relabel stage of release 1.2, each with the fault of its
release 1.1 form. The file names are kept, so the same mutants are run. The
changes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Patch
     - Fault
     - Place in the current stage
   * - ``label_bank_stuck``
     - The last stage also writes to bank 0 every label word that goes to
       bank 1. A record write to bank 0 in the same step keeps the address
       and data, and the design's ``one_access`` assertion fires.
     - ``label_write_here`` of ``g_bank``, where the term for bank 0 is
       added beside the one that drops a next-stage frame's last-row label
       write (always true in the last stage).
   * - ``label_shift_gap``
     - The first stage (``STAGE`` 0, a parameter that the patch adds and
       ``samphire_pue`` sets per stage) shifts ``label_shift`` on every
       step, not only on a step with a record.
     - ``label_shift`` is taken out of the arrival bank, whose clock gate
       opens only for a record, and loaded on the step clock under the
       condition of the release 1.1 patch. Later stages keep the original
       behaviour.

Both patches apply with no fuzz and build. They were run at the base level
and the grade, first alone and then in the default run of every patch::

    tests/mutants/run_all.sh 60 base label_bank_stuck,label_shift_gap
    tests/mutants/run_all.sh 60 base

The default run took 13 min 3 s and ended with ``port comparison exit 0,
activation counts exit 0, step reset proofs failed: 0``. Its five other
patches gave the figures of section 3 again. Every bench run of the original
passed and every stimulus run of every tree reached its end. The results of
the two ported patches, equal in both runs, are given below. The runs
without the design's assertions are the port comparison's own builds.

.. list-table:: Ported relabel mutants at the base level, 82 runs each (22 bench runs, 60 stimulus seeds)
   :header-rows: 1
   :widths: 22 34 20 24

   * - Patch
     - Bench with assertions
     - Bench without assertions
     - Ports differ, 7.5 / 9 ns
   * - ``label_bank_stuck``
     - 0 of 12 pass, each stopped by ``one_access`` of ``u_relabel[2]``
       bank 0 (22 of 22 with the extra seeds)
     - 12 of 12 pass
     - 0 of 82
   * - ``label_shift_gap``
     - 12 of 12 pass
     - 12 of 12 pass
     - 0 of 82

The summary lines read::

    base  label_bank_stuck   bench 0 of 12 runs pass; ports differ in 0 of 82 runs
    base  label_shift_gap    bench 12 of 12 runs pass; ports differ in 0 of 82 runs

These are the verdicts of release 1.1 in run 11, section 10.
``label_bank_stuck`` is caught by the bench only through the design's
assertions, which the sign-off mutant check removes, and no label write to
bank 1 in the last stage went out without a record write to bank 0 (0 of
275,917). ``label_shift_gap`` stays undecided, since no run has a step
without a record inside a label word of the first stage (0 of 786,325 steps
of ``u_relabel[0]``). Both stay listed for a better test.

The run of the two patches alone took 5 min 6 s and ended with ``port
comparison exit 0, activation counts exit 0, step reset proofs failed: 1``.
run_all.sh proves the ``step_no_reset`` tree at every level that it runs,
and that tree is made only when ``step_no_reset`` is among the mutants, so
the proof stopped with ``step reset proof: yosys failed``. A run with a
mutant list that leaves out ``step_no_reset`` therefore fails.

5 Not run or not checked
========================

The stimulus at the old clocks was run at the base level alone. The ported
relabel patches were run at the base level alone, not at the ECO and A1
levels, and not at 8.333 / 10 ns. The comparison takes the original's stimulus runs as passed
without reading their exit status, and their logs were read by hand here.
The step reset proof lists the ingress FIFO's 16 storage words among the
"decision unit registers without reset" in both trees, and the proof itself
does not depend on that list.

The row latency wrapper reads the bench's queues and functions and the step
control's ``assign_pad`` by hierarchical reference, so a change of those
names stops its build. Its bad input is a mismatch of rows and bench lines,
not a fault in its own walk of the rows. The 7.5 / 8 ns runs were made at
the base level alone, for the endings of the bench's own runs.

6 Run 14b: proof of the two relabel mutants
===========================================

Run 14b, on commit a226460 (the label shift proof first on 83e685f), proves that
``label_shift_gap`` and ``label_bank_stuck`` change no port from reset at
the base, ECO and A1 levels. The RTL and tb/ are unchanged.

The first relabel stage builds each label word in ``label_shift`` from ten
records and writes it with the tenth. ``label_shift_gap`` also shifts on a
step without a record, which matters only if such a step falls inside a
word. In the top every step of a row is a read of the row buffer
(``be_step_early`` equals ``be_read_early`` while ``be_left`` is not 0), so
the first stage takes the 640 records of a row on consecutive steps. In the
last stage each label word is written on the same step as the record pair
of its own last column, in the other bank. The extra bank 0 write of
``label_bank_stuck`` therefore always meets a record write to bank 0, which
takes the address and data first, and only ``one_access`` sees it.

``make mutant-proof-label-shift`` and ``make mutant-proof-label-bank`` run
tests/mutants/prove_relabel.sh at each level. The script accepts a patch
that changes only the relabel stage and the parameters that the top gives
it, reads those parameters from each top, and runs the proofs below side by
side, with free inputs, ``scan_en`` and ``test_mode`` at 0, free macro read
words and the design's own assertions removed.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Proof
     - Statement
     - How
   * - records
     - On the whole top, the first stage takes a record on every step while
       a label word is open, and the last stage takes its records in column
       order, 639 down to 0.
     - tests/formal/relabel_records.sv, property-directed reachability with
       invariants on the read tags, the decision unit and the middle
       stage's output
   * - stage 0, 1, 2
     - Each mutated stage gives the same record, fail flags and macro pins
       as the original in every cycle from reset, stage 0 under the first
       rule, stage 2 under the second, stage 1 under any input.
     - tests/formal/relabel_miter.sv, k-induction at depth 8, with every
       other register asserted equal to its twin

Equal stage outputs and macro pins then give every later unit, and so every
port, the same values in every cycle. That step is written reasoning, as in
run 13b. The results, equal at every level to within 2 s, are given below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Mutant
     - Records
     - Stage 0
     - Stage 1
     - Stage 2
   * - ``label_shift_gap``
     - proved, 22 s
     - proved, 6 s
     - proved, 7 s
     - proved, 14 s
   * - ``label_bank_stuck``
     - proved, 22 s
     - proved, 7 s
     - proved, 7 s
     - proved, 11 s

Each target took about 1 min 10 s for the three levels. The base lines of
``label_shift_gap`` read::

    stage parameters: original ( .LAST (s == RELABEL_STAGES - 1) ), mutant ( .LAST (s == RELABEL_STAGES - 1), .STAGE (s) ), 3 stages
    whole label words into the first stage and column order into the last: proved (22 s)
    stage 0 outputs and macro pins equal in every cycle from reset, with whole words: proved (6 s)
    stage 2 outputs and macro pins equal in every cycle from reset, in column order: proved (14 s)

The bad cases are in tests/cases/. In shift_gap_pair_gate.patch the first
stage shifts its labels on even columns only, so every label word that it
writes differs. ``make mutant-proof-label-shift-bad`` ended on a
counterexample of ``open_labels`` at step 5. In bank_stuck_lost_word.patch
the last stage writes every label word to bank 0 alone, so the words of
bank 1 are lost. ``make mutant-proof-label-bank-bad`` ended on
``bank1_pins``, but at depth 8 only as a failed induction step. A run of
the same job at depth 32 found the counterexample at step 29, in 4 min 39 s,
and the depth-32 run of the real mutant did not finish in 300 s, so depth 8
was kept. Without its input rule, stage 0 of ``label_shift_gap`` ended on a
counterexample (``open_labels``, step 7, in the first form of the script on
83e685f) and stage 2 of ``label_bank_stuck`` on a failed induction step of
``bank0_pins``, so the rules carry the proofs.

Not checked: the counterexamples end on the macro pins or a helper
invariant, not on a port. The proofs hold with ``scan_en`` at 0 only and
the macros are cut at their pins. The record proof is written for three
relabel stages and stops on any other count. The new targets are not part
of the sign-off or CI chains, and the sign-off mutant check was not run
again.
