==========================================
Run 11: release 1.2
==========================================

Surviving mutants
=================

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
