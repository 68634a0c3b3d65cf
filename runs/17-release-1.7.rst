=======================================================
Run 17: release 1.7, the drain mended again
=======================================================

Release 1.6 let the drain's bubbles beyond the first 64 run only once the
ingress had been empty for 32 core clocks. A pause before row y + R + 1 made
of configuration beats, discarded pixels, the pixels of a slow row or gaps
between rows shorter than that wait kept the count at zero, so row y still
waited for the steps of row y + R + 1, as in release 1.5. Release 1.7 takes
the condition from the back end instead. Its netlist changes, so every level
was laid out again: the base, the ECO revision and A1 by their scripts on the
new base, D1 and D1-ECO. The new placement left two leaves of one clock tap
far apart and the base's register skew over its target, and the clock tree
stage gained a split of wide late leaves after routing (section 4).

Figures of the bench cases come from the working tree at 1345a6d and its
branches, layout and sign-off figures from the record run of 1345a6d
(section 5), and release 1.6's from its record run of a87d04e (run 16).

1 Fault and mend
================

After the last read of a row the back end runs up to 768 bubble steps. The
last relabel stage needs 640 of them to emit row y once row y + 1 is complete
at its input, and the pipeline about 35 more. In release 1.6 the steps after
the first 64 ran only while ``idle_count`` had reached 32, and any beat at
the ingress or in the FIFO cleared it. Configuration beats, discarded pixels
and the pixels of a slow row are beats, a gap shorter than 32 clocks never
lets the count reach the end, and a line gap ends before the drain starts,
since the drain starts after row y + R's last read, about a row time after
row y + R is complete, when row y + R + 1 is already arriving. The back end
then stopped, and row y left on the steps of row y + R + 1.

The rest of the drain now runs once 128 core clocks have passed since the
row's last read and no new row has begun (``wait_count`` in the step
control, cleared by every read). At the grade and at the specified clocks a
row arrives in 768 core clocks, so under steady input the next row begins
exactly 128 clocks after the last read, in every row of the ``workload``
run (measured with a print in a scratch copy of the step control, 23 of 23
rows), and the drain's count stood at 704 each time, as in release 1.6.
The workload's activity is therefore unchanged; the sign-off command's power
run gives the same SRAM power to the microwatt (27.280 mW against 27.281 mW
at the base). A pause that makes the next row later lets the drain run, and
at the grade the tail leaves no later than under steady input. Where the
core sets the pace, the next row normally follows within about 8 clocks, so a
pause that delays it by less than 128 clocks can leave the tail up to 64
clocks (0.48 us at 7.5 ns) later than under steady input. That is by
reasoning. ``fast_readout`` keeps 614 ns below its bound, and no case runs a
pause at a readout faster than the core.

2 Testbench cases
=================

The cases went into the existing runs, and no run, check or bound was
removed or relaxed. Each was run on release 1.6's RTL and on release 1.7's
(12-row frames, grade clocks, ``m_axis_tready`` high).

====================== ==================== ============================================ ==================
Case                   Run                  Release 1.6's RTL                            Release 1.7
====================== ==================== ============================================ ==================
A, row 5 with 8 to 24  ``latency_stalls``   frame 15 row 1 latency 125,600.4 ns, bound   row 1 33,470.4 ns
idle cycles before                          34,560 ns, no allowance
each pixel
B, 12,800              ``config``           frame 9 row 1 latency 148,666.0 ns           row 1 33,466.0 ns
configuration beats
after row 4
C, row 4 long by       ``malformed``        frame 8 row 1 latency 148,669.0 ns           row 1 33,469.0 ns
12,800 pixels
D, gaps of 100 to 300  ``latency_stalls``   frame 16 row 0 40,044.9 ns against 39,789.0  row 0 38,702.4 ns
idle cycles before                          ns (5,229 ns of gaps before rows 1 to 3),    of 39,789.0 ns
each row                                    rows 0 to 4, 6 and 7 late
====================== ==================== ============================================ ==================

To judge these cases the bench now counts pauses as Samphire-PUE
Specification, section 5, defines them. The ingress counts idle cycles with
``s_axis_tready`` high, and the model adds one readout period for every beat
that it does not keep as a pixel (configuration beats, discarded pixels and
beats dropped by a reset), joined with the idle time before the next kept
pixel. Row y waits for the whole of rows y + 1 to y + R, so its window now
runs to the last pixel of row y + R, not its first. Rows 2 to 4 of case A
leave after 125.6 us against an allowance of 92,133 ns on top of the bound,
and of cases B and C after 148.7 us against 115,200 ns. Under the old
counting these correct rows would have had 135 ns (A) and nothing (B, C).

Every timed row of the twelve runs was dumped with the old and the new
counting on both RTLs. First pixel and latency agree everywhere, and the
allowance is equal on every row but six of ``config``, whose configuration
beats in mid-frame are now pauses: frame 0 rows 0 and 1 gain 117 ns (13
beats in row 1) and frame 1 rows 1 to 4 gain 36 ns (4 beats in row 4). All
six leave within the plain bound (worst 33,501.9 ns). ``make sim`` takes
22.4 s for the twelve runs, and ``eco-sim`` and ``a1-sim`` pass with their
patches unchanged.

3 Comparisons
=============

The lockstep of the loop against the first-written recurrence step passes
over the full testbench (``make lockstep``, 12 runs, 369,206 beats, 0
differences). tests/release_1_1/mends.patch now carries the new wait count
into release 1.1's step control. Release 1.7 matches release 1.1 plus the
mends at every edge of both clocks at the base, ECO and A1 levels over the
twelve runs (``make lockstep-release`` and its eco- and a1- forms, 0
differences each).

Against release 1.1 as released (``make lockstep-release-plain``) nine runs
differ, against five in release 1.6, because the drain now also acts behind
configuration beats, discarded pixels and short gaps. No port differs before
a mend first acts, and every difference is explained. Where only the drain
or the frame cut acted and the inputs stayed together, the output beats are
equal in value and order.

====================== ======= ======= ====== ====== ============ ====================
Run                    Drain   Frame   Test   Short  First port   Output beats that
                       steps   cuts    hold   fall   difference   differ in order
                       past 64
====================== ======= ======= ====== ====== ============ ====================
``latency_stalls``     4,219   2       0      0      125.6 us     0 of 83,840
``resets``             86      0       0      0      197.8 us     0 of 39,606
``malformed``          776     2       0      0      66.7 us      0 of 27,520
``config``             724     0       0      0      52.4 us      0 of 32,640
``memtest``            69      3       11,012 0      2.7 us       1,291 of 81,280
``memtest_early_fall`` 0       0       687    4      13.3 us      136 of 13,440
``random_1``           224     0       0      0      30.6 us      7,475 of 15,360,
                                                                  after the inputs
                                                                  part at 32.1 us
``random_2``           258     0       0      0      31.1 us      0 of 13,440
``noconfig``           87      2       0      0      63.3 us      0 of 19,840
====================== ======= ======= ====== ====== ============ ====================

``workload``, ``extremes`` and ``fast_readout`` match release 1.1 at every
edge. Each first difference comes after that run's first mend action
(drain, cut or hold). In ``random_1`` the drain lets the current design take
beats at other times, ``s_axis_tready`` parts at 32.1 us and the two copies
see different input from there, so the comparison of beats stops at that
point, as the wrapper is written to do.

4 Layout
========

The first layout of every level by release 1.6's flow met every target but
one. The base's register skew came out at 216 ps at the slow corner (208 ps
fast) against 200 ps, with D1 at 149 ps. The fourteen latest registers hung
on two leaves of the base's column-1 tap: the control flops of the row
buffer and the step control now stand along the upper band over the row
buffer pair, 630 to 1,150 um east, while the rest of that tap's registers
stay at the column's west end. The tree groups a tap's registers by count,
so it gave these flops two leaves of 1,086 and 531 um (half perimeter of
their box), fed from a level-2 net of its own, and they arrived 2.548 to
2.566 ns against a mean of 2.414 ns. ``sg13g2_buf_16``, the largest leaf
cell, already drove both.

Four tree changes were tried on that placement, judged on the routed clock
report of both outlines.

========================================================= ============== ==============
Tree                                                      Base: skew,    D1: skew,
                                                          mean (ns)      mean (ns)
========================================================= ============== ==============
release 1.6's flow                                        216 ps, 2.414  149 ps, 2.115
wide groups cut at the first level while the tree is      223 ps, 2.455  150 ps, 2.217
built (450 um)
wide groups cut at every level                            150 ps, 2.549  237 ps, 2.480
the same, but only where the tree's depth stays           160 ps, 2.642  230 ps, 2.453
every leaf over 500 um split after routing                195 ps, 2.413  283 ps, 2.121
leaves over 500 um and 0.10 ns late split after routing   195 ps, 2.415  151 ps, 2.121
========================================================= ============== ==============

Cutting while the tree is built moved the lateness to the next level's nets
or, at upper levels, set later means for every root of the clock. Splitting
every wide leaf after routing made the split leaves of D1 early. The flow now
splits, in each round of repair after routing, a leaf wider than 500 um
whose latest register arrives more than 0.10 ns after the mean of its
clock's registers and whose driver has fewer than eight loads. The buffer
moves to the centre of one half and a copy of it drives the other, before
the leaves are sized and the roots balanced as before. The base split 2
leaves and D1 4. A trim cell in front of early leaves was also tried and
dropped, because the smallest cell added about 0.12 ns, more than any early
leaf lacked.

With that split, the first record run was stopped when CI's floorplan check
of D1's placement failed (commit 1345a6d):

::

    FAIL spare reach: 1 of 21091 unit logic cells beyond 200 um of some spare type, farthest 201.8 um (u_relabel\[1\].u_stage._1421_)

The cell stood 202.0 um from the inverter of size 4 of island 22, whose
cells legalization had spread over 29 x 15 um, while the cover keeps 9 um
of the radius for an island's spread. D1 now keeps 16 um (flow/d1.mk); the
base keeps 9 um, and its layout did not change. D1 again has 29 islands
(1.70% of the placed cells), with the farthest unit cell at 191.8 um. The
new placement moved D1's tree as follows (working build, flow timer and
``make d1-clock-report``).

==================================== ================== ==================
D1 figure                            Margin 9 um        Margin 16 um
==================================== ================== ==================
register skew, slow / fast           151 / 149 ps       186 / 143 ps
mean register insertion, slow        2.121 ns           2.113 ns
cells from the port to a register    9 to 13            9 to 12
wide late leaves split               4                  7
hold buffers (on scan paths)         632 (149)          700 (178)
loops (forward, reverse, top-down)   +1.271 / +0.786 /  +1.253 / +0.817 /
                                     +1.455 ns          +1.127 ns
clock network, sign-off power run    8.914 mW           8.958 mW
==================================== ================== ==================

5 Record and release runs
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of b840052
with an empty build folder in 88 min 46 s, both chains side by side, with
CI on another clone beside it (run 16's record run took 73 min 47 s). Every
level gave SIGNOFF PASS, and ``make record-check`` found every row of
runs/signoff.csv equal to its run's figure. The project's own scripts
passed in both chains, among them the exact comparison with release 1.1
plus the mends at all three levels of the base family, the plain comparison
with its bad case, the proofs of the SRAM test clock gates and of the
last-row mutant, the scan shift, the four-state checks on every netlist,
the chain and floorplan checks and the views comparison (4.5 ps at the
base, ECO and A1, 2.4 ps at D1 and D1-ECO). CI (the test command of the
README, empty HOME) passed on a clean clone of b840052 in 36 min 13 s beside
the record run. Its first try, on 1345a6d, stopped at D1's floorplan check
(section 4).

The figures of the record run against release 1.6's are as follows.

====================================== ========================== ==========================
Figure                                 Release 1.6, base / D1     Release 1.7, base / D1
====================================== ========================== ==========================
cells after synthesis                  21,437                     21,675
setup slack, slow                      +0.264 / +0.451 ns         +0.148 / +0.294 ns
hold slack, fast                       +0.101 / +0.090 ns         +0.098 / +0.100 ns
block power, ``workload``, typical     55.281 / 55.177 mW         55.963 / 55.705 mW
SRAM power in it                       27.281 / 27.281 mW         27.280 / 27.281 mW
clock network power                    8.533 / 8.489 mW           9.160 / 8.958 mW
mean register insertion, slow          2.497 / 2.045 ns           2.415 / 2.113 ns
register skew, slow                    173 / 160 ps               195 / 186 ps
hold buffers (on scan paths)           368 (107) / 544 (140)      487 (116) / 700 (178)
loops (forward, reverse, top-down)     +0.784 / +1.328 / +0.739,  +1.108 / +1.093 / +1.129,
                                       +1.221 / +1.430 / +0.882   +1.253 / +0.817 / +1.127
                                       ns                         ns
late change, cells added or moved      203 / 250                  200 / 197
worst latency less allowance, grade    34,117.0 ns (``resets``)   33,644.5 ns (``noconfig``)
====================================== ========================== ==========================

The SRAMs take the same power, as the unchanged activity of the workload
gives, and most of the rise in block power is in the clock network. At the
ECO and A1 levels the register skew at the slow corner is 196 and 201 ps,
and at D1-ECO 200 ps (the clock reports of those levels' routed layouts
in the record build). A1's metal changes put its latest register 6
ps after the base's, so A1 misses the 200 ps target by 1 ps, which stands
in signoff/pending as ``register_skew_a1``. At the fast corner, which the
target does not judge, the base, ECO and A1 reach 202, 202 and 205 ps.

After the record run, on its layouts, ``make eco-trial`` kept the loops at
+0.923, +0.979 and +0.762 ns in the base's clock-tree copy (194 cells) and
``make d1-eco-trial`` at +0.815, +0.481 and +0.854 ns in D1's (194 cells).
The trials also show misses that the bases' later stages repair: hold into
``u_relabel[1]`` (-0.117 ns) in the base's copy, and in D1's copy setup
into ``u_cost_unit.magnitude_high_q`` (-0.124 ns) and hold on one
forward-loop end (-0.259 ns into ``u_forward_pass.out_fresh``). They are
judged on loop setup alone, as before.
``make drc-extra`` ran the kit's 862 extra rules with no marker on the base
(33 min 28 s), the ECO revision (39 min 30 s), A1 (36 min 20 s), D1 (22
min 4 s) and D1-ECO (27 min 53 s), on the record run's layouts, beside the
release run and CI.

``make release`` ran on a clean clone of 53cae96, which adds only the
record to b840052, with an empty build folder, in 99 min 5 s, beside CI
and the kit's extra DRC rules. It gave SIGNOFF PASS at the release bars for
all five levels (30 checks at the base and D1, 31 at the ECO revision, A1
and D1-ECO), and both chains passed every project script. ``make layout-compare`` against the record build found 0 differing DEF
lines and 0 differing GDS records at every level, with the GDS header
dates masked.
CI passed on a clean clone of 53cae96 in 42 min 46 s beside the release
run. The release run's report of the base ends as follows.

::

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

6 Failed or not checked
=======================

- The first layout of the mended netlist by release 1.6's flow missed the
  register skew target at the base, and the first record run was stopped at D1's
  spare reach (section 4).
- A1's register skew is 201 ps at the slow corner against 200 ps, and
  D1-ECO's is 200 ps. A margin needs a new base layout, which was not made.
- The drain's wait costs a row's tail up to 64 clocks where the core sets
  the pace and a short pause delays the next row, by reasoning; no case
  runs a pause at a readout faster than the core. The drain's length still
  rests on the scratch bench of run 16.
- The bench's new pause counting gives six rows of ``config`` 36 to 117 ns
  more allowance, from configuration beats in mid-frame. A pause inside a
  frame's last row gets no allowance in the Specification's words, and no
  case has one.
- The wrong top-down pass of the random lockstep's bad case is caught in 1
  of the 8 CI seeds (4 in release 1.6).
- CI took 36 min 13 s beside the record run, over the 20 minutes aimed at.
