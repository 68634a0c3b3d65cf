=================================================
Run 13b: proof of the last_row_constant mutant
=================================================

The sign-off mutant check leaves ``last_row_constant`` (mutant 5 of its draw)
undecided at every level, and no bench run kills it. Release 1.2.1 gave the
reason without proof: the change only sets the last-row tag of a frame's
column 0 pixel, which no unit reads (runs/12b-tests.rst, Samphire-PUE Design
Review, row Y2). This run proves that the mutant changes no output port in
any cycle from reset, at the base, ECO and A1 levels. The RTL, the draw and
the testbench are unchanged.

1 The change
============

The mutant inverts bit 0 of the constant ``MODE_LOAD`` in the last-row tag
of the pixel register of ``step_control``:

.. code-block:: systemverilog

   pixel_last_row <= (mode != MODE_LOAD) & last_of_frame;   // original
   pixel_last_row <= (mode != MODE_IDLE) & last_of_frame;   // mutant

The line is reached only on ``assign_beat``, which is set in the modes
``MODE_LOAD`` and ``MODE_FRAME`` alone. In ``MODE_FRAME`` both forms give
``last_of_frame``. They differ only in ``MODE_LOAD`` with ``last_of_frame``
set, that is at the frame start pixel (column 0, row tag ``row_start`` set)
taken while ``row_index`` still stands at ``height - 1`` of the frame
before. The original tags that pixel 0, the mutant 1.

2 Readers of the tag
====================

The tag bit passes through the registers below, and each is read only as
stated.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Register
     - Read by
   * - ``step_control.pixel_last_row``
     - ``pixel_tag.last_row`` into the cost unit
   * - ``cost_unit.tag_q``, ``tag_out`` (bit 1)
     - the next stage only, on every front-end step, valid or not
   * - ``forward_pass.tag_q.last_row``
     - ``out_tag.last_row``, loaded only on ``advance`` (a valid pixel)
   * - ``forward_pass.out_tag.last_row``
     - ``row_buffer`` as ``fresh_tag``: the write buffer and ``written_tag``
   * - ``row_buffer.buffer_tag`` (bit 1)
     - ``written_tag`` when the buffered word ends a row
   * - ``row_buffer.row_written_last``
     - ``step_control.ready_last``, only in a cycle with ``row_written``

``written_tag`` is taken into ``ready_tag`` only when a word that ends a row
is written, and ``ready_tag`` feeds every later tag of the back end, the
relabel stages and the egress. ``ready_last`` feeds ``last_pending`` and so
the back-end flush. The difference is therefore harmless exactly when the
word that carries it never ends a row, which holds when every row is 640
pixels and the pixel is column 0.

3 What was proved
=================

The proof is compositional. The slice is the four instances
``u_step_control``, ``u_cost_unit``, ``u_forward_pass`` and ``u_row_buffer``
of ``samphire_pue``, with the macros of the row buffer cut out. The
remaining units of the top form its environment.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Lemma
     - Statement
     - How it was shown
   * - L1
     - The mutated copy differs from the level's RTL in ``step_control.sv``
       alone, which the slice holds, so every unit outside the slice is the
       same in both designs.
     - The script compares the two trees and stops when any other file
       differs.
   * - L2
     - The slice wrapper (tests/formal/last_row_slice.sv) connects every
       pin bit of the four instances to the same net as ``samphire_pue``
       does, and each of its 155 inner net bits reaches no other instance
       or port of the top.
     - tests/mutants/slice_wiring.py on both netlists, read with the
       hierarchy kept.
   * - L3
     - Under inputs that are free in every cycle and equal in both copies
       (the core reset included, ``scan_en`` at 0, and a free read word per
       macro), the original and mutated slices give equal outputs and equal
       macro pins in every cycle from reset.
     - Miter proved by the model checker (tests/formal/last_row_miter.sv,
       signal correspondence and then property-directed reachability).
   * - L4
     - The environment is the same in both designs (L1), is driven only by
       the top's inputs and the slice outputs (L2), and starts in the same
       reset state. By induction over the cycles, equal slice outputs (L3)
       give an equal environment state in every cycle and so equal top
       ports.
     - Argument, not machine-checked.

L3 is proved as the conjunction of the goal and the invariants below, which
together are inductive. The invariants are stated on the original copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Invariant
     - Statement
   * - state equality
     - Each of the slice's 112 registers and latches equals its twin, 105 of
       them whole and the 5 tag registers outside bit 1. The two others,
       ``pixel_last_row`` and ``row_written_last``, are bounded below. The
       list is taken from the elaborated RTL at each run.
   * - mode and column
     - ``mode`` is a legal code, ``row_column`` is at most 639 and is 0 in
       the idle, load and skip modes, and the pixel register is empty in
       the load mode.
   * - pipeline
     - ``inject`` implies a full pixel register and a cost unit step, and
       the cost unit and forward pass step together.
   * - row alignment
     - The row buffer's write position (from ``write_slot`` and
       ``write_direction``) plus the pixels in flight (pixel register, both
       cost stages, the forward input stage and a fresh forward word)
       equals ``row_column`` modulo 640.
   * - differing tags
     - A differing ``pixel_last_row`` implies ``row_column`` = 1. A
       differing tag in a valid cost or forward stage implies that the
       pixel lands at write position 0. A differing ``out_tag`` implies
       position 0 while it is written and 1 after. A differing
       ``buffer_tag`` implies that the buffered word does not end a row. A
       differing ``row_written_last`` implies that ``row_written`` is low.

Every register starts at 0 in both copies and the reset is asserted until
the first rising edge of ``core_clk``. Every flop of the slice (122 after
elaboration) has an asynchronous reset, and the clock gate latches, which have none, follow
their enables during the first low clock phase, so the start values do not
matter. The design's own assertions are removed, as the sign-off mutant
check reads the RTL.

4 Commands and results
======================

The proof ran on commit 7df2130 (the script is from b004b1c) with
``make mutant-proof-last-row``, which makes the ECO and A1 sources by their
patches and runs ``tests/mutants/prove_last_row.sh`` on each level. The
whole target took 1 min 11 s. Each level printed the lines below, with its
own time. The base lines read::

    changed files: step_control
    u_step_control: 186 pin bits on the top's nets
    u_cost_unit: 100 pin bits on the top's nets
    u_forward_pass: 171 pin bits on the top's nets
    u_row_buffer: 171 pin bits on the top's nets
    inner nets: 155 bits, each only between the slice's instances in the top
    slice_wiring: the slice is wired as the top
    slice registers: 112, 105 asserted equal, 7 tag registers bounded by the invariants
    slice outputs and macro pins equal in every cycle from reset: proved (21 s)

The results per level are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Level
     - Changed files
     - Wiring
     - L3
   * - base
     - ``step_control``
     - as the top, 155 inner bits
     - proved, 21 s
   * - ECO
     - ``step_control``
     - as the top, 155 inner bits
     - proved, 20 s
   * - A1
     - ``step_control``
     - as the top, 155 inner bits
     - proved, 22 s

5 Bad case
==========

``make mutant-proof-last-row-bad`` runs the same script on the base with
tests/cases/last_row_first_tag.patch, which drops the first-row tag of the
same column 0 pixel in the load mode. The forward pass reads that tag to
take the frame's penalty, so the aggregates written to the row buffer
change. The proof must end on a counterexample, and did, in 43 s (47.6 s for
the target)::

    failed assertion last_row_miter.state_u_step_control_pixel_first_row at last_row_state.svh:95.15-95.148 step 7
    slice outputs and macro pins equal in every cycle from reset: NOT proved (43 s, exit 2)
    mutant-proof-last-row-bad: the proof failed on the dropped first-row tag, as it must

6 Not proved
============

L4 and the argument about start values are written reasoning, not proof.
The counterexample of the bad case ends on the first-row tag register at
step 7 of the trace, in which each step is one clock phase. It does not
show the difference reaching a port. A first try on the bad case that
proved the outputs alone, without the invariants, found no counterexample
in 900 s and was dropped. The proof
holds with ``scan_en`` at 0 only. The macros are cut at their pins, so
their read words are free and their internal state is not modelled. The
proof does not cover the mutant's activation, which needs a row of 640
pixels. Run 11 counted 128 activations in 40 bench and stimulus runs. The
sign-off mutant check was not run again. Its own prover still cannot decide
the mutant, so it stays a survivor of the draw, answered by this proof.
