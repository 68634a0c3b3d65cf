==================================================================
Run 18: release 1.8, the drain's wait where the core sets the pace
==================================================================

Release 1.7 ran the drain's bubbles beyond the first 64 once 128 core
clocks had passed since a row's last read. Where the core sets the pace the
next row normally follows within about 8 clocks, so a pause in that row
left the back end standing from the 64th bubble to clock 128, and row y's
tail left up to 64 clocks later than under steady input. Release 1.8 runs
the drain on as soon as the next row falls behind the input's pace. Its
netlist changes, so every level was laid out again: the base, the ECO
revision and A1 by their scripts on the new base, D1 and D1-ECO. On the new
netlist the scan restitch after the clock tree moved three logic loads to
another register, which the equivalence proofs of the routed netlists and
A1's gate-level workload caught, and the restitch was mended (section 4).

Figures of the mend and the bench case come from the working tree at
84c54a6 and its branches, the comparisons, layout and sign-off figures from
the record run of 91d7beb (section 5), and release 1.7's from its record run
of b840052 (run 17).

1 Fault and mend
================

At the 7.5 ns core and a 6.0 ns readout, with ``m_axis_tready`` high, the
back end reads row y + R, and the front end writes row y + R + 1 behind
those reads as the slots come free. The next row is therefore ready about 8
clocks after the last read. Row y's tail needs about 675 steps after that
read. With an idle gap of G readout cycles before the last pixel of row
y + R + 1, release 1.7 ran 64 bubbles at once, then stood until clock 128 or
the next row, so row 1 of a 12-row frame with the gap in row 5 left up to
64 clocks late, although the gap is outside its pause allowance.

The front end now marks the row that it takes in as behind the input's pace
once it has waited two clocks in a row for one of its pixels
(``pause_count``, ``pause_seen`` and ``row_paused`` in the step control).
Idle input, configuration beats and discarded pixels all leave the front end
waiting, inside a frame and outside the SRAM test. The mark moves with the
row when its last pixel is taken and clears when the row is written, and
while the row that the back end waits for is marked the drain runs on. The
wait of 128 clocks stays for a row that is late without a pause.

Under steady input the front end waits one clock at a time at most. A
monitor bound into a scratch build of the bench (not committed) counted the
runs of clocks in which the front end waited for a pixel in the
``workload`` run:

================================ ==================== ==============
Clocks (core / readout)          Longest wait         Waits of one
================================ ==================== ==============
7.5 / 6.0 ns                     none                 0
7.5 / 8.0 ns                     1 clock              840
7.5 / 8.32 ns                    1 clock              1,498
7.5 / 9.0 ns (grade)             1 clock              2,887
7.5 / 12.0 ns                    1 clock              9,031
8.333 / 10.0 ns (specified)      1 clock              2,887
================================ ==================== ==============

At 12 ns the run's throughput check fails, since the readout then brings
0.625 pixels per clock, but the waits were counted to its end. A second
monitor, in a scratch build of both step controls, counted the back end's
steps of every run and hashed their cycles. ``workload``, ``extremes``, ``fast_readout`` (before its new
frames were added) and ``memtest_early_fall`` step in the same cycles as in
release 1.7 (19,938 steps in ``workload``), so the activity for power is
unchanged. The runs with pauses take 64 to 524 more bubbles.

A pause of a single clock is not marked. Where the next row normally
follows more than 63 clocks after the last read, which is a readout slower
than about 1.1 core periods, such a pause in it can leave row y's tail one
clock later than under steady input. That is by reasoning; no case runs it.

2 Testbench case
================

``fast_readout`` gained, after its three 6-row frames, eight 12-row frames
back to back at its own clocks, a pixel offered on every readout cycle, with
an idle gap of G readout cycles before the last pixel of row 5: G = 0, 60,
100, 130, 160, 190, 220 and 300. Every row of these frames is held to
(3 + R) row periods plus 39 core clocks (38 for the core-paced tail and one
for the phase of the readout edge that took the first pixel) plus its pause
allowance. The core row time is still measured over the rows before the new
frames, whose 15 rows read 648.00 clocks as before, because the gaps
lengthen the rows that hold them. No run, check or bound was removed.

Row 1 has rows 2 to 4 complete before the gap, so it gets no allowance. Its
latency over six row periods (29,160 ns) is as follows, on release 1.7's
step control and on release 1.8's.

====== ====================== ======================
G      Release 1.7            Release 1.8
====== ====================== ======================
0      38.1 clocks            38.1 clocks
60     38.1 clocks            38.1 clocks
100    54.1 clocks, late      38.1 clocks
130    78.1 clocks, late      38.1 clocks
160    102.1 clocks, late     38.1 clocks
190    102.1 clocks, late     38.1 clocks
220    102.1 clocks, late     38.1 clocks
300    102.1 clocks, late     38.1 clocks
====== ====================== ======================

On release 1.7's RTL the run fails:

::

    BENCH FAIL frame 5 row 1 latency 29566.0 ns, bound 29452.5 ns plus 0.0 ns for 0 pad pixels and 0.0 ns of pause; every beat equals the model

Rows 2 to 5 of the frames with a gap leave 30.1 clocks after six row
periods and their pause on both RTLs. With release 1.8's RTL the run
passes (``latency of 114 rows checked, worst 29446.0 ns without allowances,
bound 30060.0 ns``), and ``make latency-row-periods`` still finds the worst
row 286.0 ns over plain (3 + R) row periods, as listed. The run now takes
3.5 s (0.6 s before), and ``make sim`` 28.8 s for the twelve runs.

The same frames were run through the per-row wrapper of ``make
row-latency`` at readouts of 8.0 and 8.32 ns, where the run's own row time
check does not apply. Row 1 of the frames with G = 100 and more left
30,449.5 to 30,463.5 ns after its first pixel at 8.0 ns (release 1.7:
30,929.0 to 30,943.0 ns, against six row periods of 30,720 ns) and 31,258.9
to 31,264.4 ns at 8.32 ns (release 1.7: 31,723.9 to 31,729.4 ns, against
31,948.8 ns), within the spread of its first pixel's phase of the frames
without a gap.

3 Comparisons
=============

In the record run the lockstep of the loop against the first-written
recurrence step passes over the full testbench (``make lockstep``, 12 runs,
430,646 beats, 0 differences, and 19 differences against the wrong
saturation of its bad case). tests/release_1_1/mends.patch now carries the
pause mark and the new drain condition into release 1.1's step control.
Release 1.8 matches release 1.1 plus the mends at every edge of both clocks
at the base, ECO and A1 levels over the twelve runs (``make
lockstep-release`` and its eco- and a1- forms, 845,602, 858,670 and 845,602
core cycles, 0 differences each, and each bad case caught in 12 of 12
runs).

Against release 1.1 as released (``make lockstep-release-plain``) ten runs
differ, the nine of release 1.7 and ``fast_readout``, whose new frames make
the drain act. No port differs before a mend first acts, and all 304,163
differences are explained by the mends. Where only the drain or the frame
cut acted and the inputs stayed together, the output beats are equal in
value and order.

====================== ======= ======= ====== ====== ============ ====================
Run                    Drain   Frame   Test   Short  First port   Output beats that
                       steps   cuts    hold   fall   difference   differ in order
                       past 64
====================== ======= ======= ====== ====== ============ ====================
``latency_stalls``     4,740   2       0      0      125.6 us     0 of 83,840
``resets``             150     0       0      0      197.3 us     0 of 39,606
``malformed``          845     2       0      0      29.8 us      0 of 27,520
``config``             855     0       0      0      51.9 us      0 of 32,640
``memtest``            341     3       11,012 0      2.7 us       1,291 of 81,280
``memtest_early_fall`` 0       0       687    4      13.3 us      136 of 13,440
``random_1``           455     0       0      0      30.2 us      7,775 of 15,360,
                                                                  after the inputs
                                                                  part at 32.2 us
``random_2``           386     0       0      0      31.1 us      0 of 13,440
``noconfig``           159     2       0      0      58.0 us      0 of 19,840
``fast_readout``       496     0       0      0      234.3 us     0 of 72,960
====================== ======= ======= ====== ====== ============ ====================

``workload`` and ``extremes`` match release 1.1 at every edge. Each first
difference comes after that run's first mend action. In ``fast_readout`` the
drain first acts at 234,273.8 ns, in the frame with a gap of 100 cycles, and
the first port differs 24.6 ns later. In ``memtest``, ``memtest_early_fall``
and ``random_1`` the test hold or the drain lets the current design take
beats at other times, the inputs of the two copies part, and the comparison
of beats stops at that point, as the wrapper is written to do.

4 Layout
========

The first layout of every level by release 1.7's flow met every timing,
power and clock target, but two checks failed. The sign-off command's power
run of A1 stopped on its routed netlist:

::

    ERROR power        0 of 1 items passed
            error run: the workload +test=workload +readout_period_ns=9 fails on the final netlist: BENCH FAIL first differing beat 5316: frame 1 row 0 column 196: expected tdata 000195a5 (grade 1 wrap 2 distance 5541) tlast 0 tuser 00, got tdata 0000dcf7 (grade 0 wrap 3 distance 7415)

and the equivalence proof of the routed netlist with the RTL ended
undecided at the base, ECO and A1 levels, while the synthesized and placed
netlists were proved equal. The proof named the data inputs of
``u_relabel[2].u_stage.u_vote.vote_wrap`` and ``vote_grade`` and the port
buffer of chain 0. Between the placed and the routed netlists three gates of
the vote (``_0590_``, ``_0592_``, ``_0595_``) had moved from ``count[6]`` to
the output of ``scan_out_buffer_0``. ``count[6]`` was the last flop of chain
0 at placement, and the repair after the clock tree had hung these loads on
the port buffer that it drives, where they still saw ``count[6]``. The
restitch then gave that buffer the new chain end, ``count[7]``, and the
loads went with it. The base's workload does not reach those bits, while
A1's ``VOTE_MIN`` of 4 does. D1's repair left its port buffers alone, and
its layout did not change.

The restitch now moves every load of the port buffer's output, or behind a
buffer after it, that does not lead to scan_out back onto the old last Q
before it re-points the buffer, and it stops on such a load behind an
inverter, which would need the complement. On the base it moved the three
loads (``restitch: chain 0, 3 logic loads taken off the port buffer
scan_out_buffer_0``). The routed netlists of all five levels were then
proved equal to their RTL, and A1's power run passed.

On the new layout the base's register skew at the slow corner is 138 ps,
against 195 ps in release 1.7, and A1's is 138 ps, against 201 ps, so A1's
pending row goes (``make clock-report`` and ``make a1-reports`` on the
record build). The synthesized netlist has 21,230 cells, 445 fewer than
release 1.7's with 4 more registers; in the synthesis reports of both
RTLs most of the difference is in single-drive inverters (538 fewer) and
exclusive-or gates (117 fewer), which synthesis chose otherwise across the
netlist.

5 Record and release runs
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 91d7beb
with an empty build folder in 78 min 5 s, both chains side by side, with CI
on another clone beside it (run 17's record run took 88 min 46 s). Every
level gave SIGNOFF PASS, and ``make record-check`` found every row of
runs/signoff.csv equal to its run's figure. The project's own scripts
passed in both chains, among them the exact comparison with release 1.1
plus the mends at all three levels of the base family, the plain comparison
with its bad case, the proofs of the SRAM test clock gates and of the
last-row mutant, the scan shift, the four-state checks on every netlist,
the chain and floorplan checks and the views comparison (3.3 ps at the
base, ECO and A1, 2.7 ps at D1 and D1-ECO). CI (the test command of the
README, empty HOME) passed on a clean clone of 91d7beb in 31 min 31 s beside
the record run.

The figures of the record run against release 1.7's are as follows.

====================================== ========================== ==========================
Figure                                 Release 1.7, base / D1     Release 1.8, base / D1
====================================== ========================== ==========================
cells after synthesis                  21,675                     21,230
setup slack, slow                      +0.148 / +0.294 ns         +0.230 / +0.297 ns
hold slack, fast                       +0.098 / +0.100 ns         +0.109 / +0.105 ns
block power, ``workload``, typical     55.963 / 55.705 mW         55.397 / 55.604 mW
SRAM power in it                       27.280 / 27.281 mW         27.281 / 27.280 mW
clock network power                    9.160 / 8.958 mW           8.569 / 8.721 mW
mean register insertion, slow          2.415 / 2.113 ns           2.425 / 2.137 ns
register skew, slow                    195 / 186 ps               138 / 159 ps
hold buffers (on scan paths)           487 (116) / 700 (178)      531 (85) / 720 (167)
loops (forward, reverse, top-down)     +1.108 / +1.093 / +1.129,  +1.320 / +1.164 / +1.012,
                                       +1.253 / +0.817 / +1.127   +1.307 / +1.185 / +1.122
                                       ns                         ns
late change, cells added or moved      200 / 197                  201 / 266
worst latency less allowance, grade    33,644.5 ns (``noconfig``) 33,637.0 ns (``noconfig``,
                                                                  ``resets``)
====================================== ========================== ==========================

At the ECO and A1 levels the register skew at the slow corner is 137 and
138 ps, and at D1-ECO 159 ps. D1-ECO's late change added 205 cells and
moved 61 (release 1.7: 197 and 0), within the 600 allowed.

After the record run's layouts were built, ``make eco-trial`` on a working
build of 39b53b7, whose routed layouts equal the record build's, kept the
loops at +0.766, +0.964 and +0.688 ns in the base's clock-tree copy (196
cells) and ``make d1-eco-trial`` at +0.978, +0.701 and +0.635 ns in D1's
(200 cells). The trials also show hold misses outside the change that the
bases' later stages repair, -0.025 ns in the base's copy and -0.423 ns in
D1's (into ``u_decision_unit.mark_b``). They are judged on loop setup
alone, as before. ``make drc-extra`` ran the kit's 862 extra rules on the
same working build with no marker on the base (26 min 55 s), the ECO
revision (25 min 7 s), A1 (28 min 21 s), D1 (17 min 17 s) and D1-ECO
(19 min 46 s), beside the release run and CI.

``make release`` ran on a clean clone of e885886, which adds only the
record to 91d7beb, with an empty build folder, beside CI. It stopped after
60 minutes, with SIGNOFF PASS at the base, ECO, D1 and D1-ECO levels, when
the build disk filled up while it copied A1's GDS into the hand-off views:

::

    cp: error copying '/work/rel18/build/a1/pnr/samphire_pue.gds' to 'build/handoff/a1/samphire_pue.gds': No space left on device
    chain-base: FAIL at make a1-final a1-sim a1-sim-bad ... a1-handoff

The disk held the build folders of earlier releases' runs. They were
removed, and ``make release`` ran again on a fresh clean clone of e885886,
alone, in 67 min 35 s. It gave SIGNOFF PASS at the release bars for all five levels (30 checks at the base and D1, 31 at the ECO revision, A1 and D1-ECO), and both chains passed every project script. ``make layout-compare`` against the record build found 0 differing DEF lines and 0 differing GDS records at every level, with the GDS header dates masked. CI passed on a clean
clone of e885886 in 32 min 29 s beside the first release run. The release
run's report of the base ends as follows.

::

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed, 77 s
    PASS  bench        16 of 16 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 202 s
    PASS  power        4 of 4 items passed, 342 s
    PASS  lvs          11 of 11 items passed, 485 s
    PASS  drc          3 of 3 items passed, 485 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

6 Failed or not checked
=======================

- The first layout of the new netlist by release 1.7's flow failed the
  equivalence of the routed netlists and A1's power run, because the scan
  restitch moved three logic loads to another flop (section 4). It was
  found before the record run.
- A pause of a single clock is not marked, which can cost a tail one clock
  at readouts slower than about 1.1 core periods, by reasoning; no case
  runs it. A step control that ran unneeded bubbles would change only
  power, which no bench check sees; the workload's steps were compared with
  release 1.7's in a scratch build only.
- In the paced frames every row's first pixel falls at one phase of
  ``core_clk``, and only row 1 of the frames with gaps of 100 cycles and
  more tells the two step controls apart. The core row time is measured
  over the rows before those frames, and ``make row-latency`` knows only
  the plain bound, so on a step control that misses the paced bound it
  fails as a disagreement with the bench.
- The restitch's stop on a logic load behind an inverter has not been seen
  to act.
- The bench's window for a frame's last row ends at that row's first pixel,
  stricter than the Specification, section 5; no case has a pause there.
- The wrong top-down pass of the random lockstep's bad case is caught in 1
  of the 8 CI seeds, as in release 1.7.
- The first release run stopped at A1's hand-off views when the build disk
  filled up, and was run again from a clean clone (section 5).
- CI took 31 min 31 s beside the record run and 32 min 29 s beside the
  first release run, over the 20 minutes aimed at.
