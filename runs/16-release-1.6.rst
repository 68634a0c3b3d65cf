=====================================================
Run 16: release 1.6, four port faults mended
=====================================================

Release 1.6 mends four faults that release 1.5's RTL shows at the ports,
in the base RTL that the ECO revision, A1 and D1 share. Each fault has a
case in the testbench that fails on release 1.5's RTL and passes on release
1.6's. The mends change the netlist, so every level was laid out again by
the flow from a new synthesis: the base, the ECO revision and A1 made by
their scripts on the new base, D1 and D1-ECO. No script or patch of an
earlier layout became unneeded, because the late change and A1 are made
again by their own scripts on the new bases. The constraints, clocks,
outlines, pin edges and order, macro placement and flow are release 1.5's,
and its scripts placed the pins, the grid, the spare islands and the clock
tree again from the new netlist. The pin placer, which chooses each bus's
place inside its region, put the base's ingress pins 93.6 um further east
(9.6 um in D1) and D1's egress pins 24.0 um further west, and the scan
pins follow the new chains (Samphire-PUE Integration Notes, sections 9 and
11).

Figures of the bench cases come from the commits of section 2 on the
working tree, layout and sign-off figures from the record run of a87d04e
(section 5), and release 1.5's from its record run of 22b6ad0 (run 15).

1 Faults and mends
==================

Pause before row y + R + 1. After a row's last read the back end ran only
64 bubble steps. The last relabel stage needs 640 steps to send row y once
row y + 1 is complete at its input, so with the input stopped after row
y + R the back end stopped with row y inside it, and the row left only on
the steps of row y + R + 1. With rows 0 to 4 of a frame back to back, a
pause of 20 row periods and then rows 5 to 11 (12-row frame, grade
clocks), row 1 left 148.7 us after its first pixel against 34.56 us. The
drain is now 768 steps long. The first 64 run at once, as before, and the
rest run once no beat has waited at the ingress for 32 core clocks, so
that steady traffic steps exactly as in release 1.5 (the workload run and
six others are unchanged to the cycle, section 3), and so is the workload
activity that gives the power. A scratch copy of the testbench with this case found 671 to
680 steps to be enough at 6 ns and 9 ns readouts, so 768 leaves about 90
steps to spare. The scratch copy was not committed.

Frame ended by a frame start with no row open. The old frame's last row
went in without the last tag, since the step control sets it only at the
frame height or a pad end. No flush ran for it, and the relabel stages
learned of the frame's end only when the new frame's first row reached
them, so the old frame's last rows moved only on the new frame's steps.
With seven rows back to back, the next frame's start pixel at once and
601 pixels of its row 0, then a pause of 20 row periods, rows 3 to 6 left
about 148.7 us after their first pixel. The step control now marks that
row last once the back end has begun it. The row buffer sets the last tag
on the row's remaining reads and on the bubbles behind it, the flush counts
the row, and each relabel stage takes a last tag from any step that
carries it, not only at a row's first record. Bubbles now carry the tags of
the row begun, never those of the row waiting as ready. The SRAM test's
flag count takes such a frame end too.

SRAM test and the front end. The FIFO pop and the row assembly were not
held while the test held the steps, so the front end took beats, dropped
stray pixels, staged configuration beats and opened a frame during the
test. The flag state then stayed at its ending state until a frame ended
with its last tag, and every row of a stream whose frames end at frame
starts left flagged after one test. Both are now held by ``test_hold``.

Short fall of ``mem_test_en``. The test's last leave cycle decided from
``enable_q`` and the march's end alone, so a fall at edges 2053 to 2056
that had ended by edge 2057 was forgotten and ``mem_test_done`` rose at
edge 2058. A bit set by any low ``enable_q`` from the march on, and
cleared when a test starts, now ends such a test at 2058 without
``mem_test_done``, and a new test starts there.

2 Testbench cases
=================

The cases were added inside the existing runs, and no run, check or bound
was removed or relaxed. The bench's own march model had the fourth fault
too, and was mended with it. Each case was run on release 1.5's RTL and
on release 1.6's, as follows.

====================== ====================== ============================================== =============
Case                   Run                    Release 1.5's RTL                              Release 1.6
====================== ====================== ============================================== =============
pause before row 5     ``latency_stalls``     frame 12 row 1 latency 148,664.5 ns, bound      pass
                                              34,560.0 ns, no allowance
frame start, no row    ``latency_stalls``     frame 13 rows 3 to 6, 148,184.4 to 148,664.4    pass
open                                          ns, no allowance
test from idle, 40     ``memtest``            40 of 40 pixels taken during the test, at      pass, 16 of
pixels                                        most the FIFO's 16 may be                      40 taken
frame of 4 rows        ``memtest``            4 of 4 rows left flagged                       pass
during a test
frames of 5, 5, 5, 8   ``memtest``            23 of 23 rows left flagged                     pass
rows
fall at edge 2053 to   ``memtest_early_fall`` ``mem_test_done`` = 1 after edge 2058, the     pass, new test
2056                                          march gives 0                                  done after
                                                                                             4,118 cycles
====================== ====================== ============================================== =============

All twelve runs pass on release 1.6's RTL. In the sign-off command's bench
check the twelve runs took 10.5 s against 11.6 s before, because the bench
now skips its search for the events' places where every beat already
matches at the nominal places. ``make sim`` took 29 to 30 s against 25 to
27 s before, mostly for the two pauses of 115.2 us. The ECO revision's and
A1's patches apply to the new bench unchanged, and their benches pass. A
test that starts again at edge 2058 clears ``mem_test_fail`` at its own
edge 2, six cycles after ``mem_test_en`` rose again at F = 2053, so
Samphire-PUE Interface, section 8, now ties the clear to the edge table.

3 Comparison with release 1.1
=============================

The lockstep of the loop against the first-written recurrence step passes
over the full testbench (``make lockstep``, 12 runs, 338,486 beats, 0
differences). Release 1.5 matched release 1.1 at every port at every edge.
Release 1.6 is now compared with release 1.1 plus the four mends, carried
into release 1.1's files by tests/release_1_1/mends.patch. It matches at
every edge of both clocks at the base, ECO and A1 levels, over the twelve
bench runs and the eight random seeds (``make lockstep-release``,
``lockstep-random`` and their eco- and a1- forms), and the late-egress and
top-down bad copies are still told apart.

Against release 1.1 as released (``make lockstep-release-plain``) the base
differs in five runs. The wrapper counts the steps at which each mend acts
in release 1.6's RTL, and no port differs before the first of them. Where
only the drain or the frame cut acted, the output beats of both copies are
equal in value and order, so these two mends change only when beats leave.
The test hold changes which rows are flagged, as it must. The beats are
compared only while both copies take the same input, until
``s_axis_tready`` first differs. The seven other runs match release 1.1
at every edge.

====================== ======= ======= ====== ====== =========== =====================
Run                    Drain   Frame   Test   Short  First port  Output beats that
                       steps   cuts    hold   fall   difference  differ in order
                       past 64
====================== ======= ======= ====== ====== =========== =====================
``latency_stalls``     1,182   2       0      0      125.6 us,   0 of 68,480
                               (120.3                after the
                               us)                   cut
``malformed``          0       2       0      0      66.7 us,    0 of 19,840
                               (61.4                 after the
                               us)                   cut
``memtest``            256     3       11,012 0      2.7 us,     1,291, from 75.0 us,
                                       (2.6                      after the hold
                                       us)
``memtest_early_fall`` 0       0       687    4      13.3 us,    136, from 92.5 us,
                                       (13.2                     after the hold
                                       us)
``noconfig``           151     2       0      0      63.3 us,    0 of 19,840
                               (58.0                 after the
                               us)                   cut
====================== ======= ======= ====== ====== =========== =====================

4 Layout of every level
=======================

The mends add 11 registers (the drain counter's two more bits, the idle
count, the unwritten-row and pending-end bits of the step control and the
SRAM test's fall bit) and 91 cells after synthesis, 21,437 against 21,346.
Every level was built again by ``make signoff`` from an empty build folder,
with the flow and settings of release 1.5 unchanged, and no stage needed a
fix. The table gives release 1.5's record run and release 1.6's at the
base and D1 (sign-off figures, ``make clock-report``, ``make loop-report``
and ``make hold-buffers`` on the routed layouts, ``make check-floorplan``
for the spares).

=============================================== ================== ==================
Figure                                          Release 1.5,       Release 1.6,
                                                base / D1          base / D1
=============================================== ================== ==================
cells after synthesis                           21,346             21,437
setup slack, slow (ns)                          +0.314 / +0.356    +0.264 / +0.451
hold slack, fast (ns)                           +0.107 / +0.099    +0.101 / +0.090
power, ``workload``, typical (mW)               55.593 / 55.196    55.281 / 55.177
clock network, typical (mW)                     8.879 / 8.568      8.533 / 8.489
mean register insertion, slow (ns)              2.468 / 2.035      2.497 / 2.045
register skew, slow (ps)                        164 / 170          173 / 160
register skew at sign-off, every corner (ps)    164 / 170          173 / 186
SRAM clock lead, slow (ns)                      0.79-1.01 /        0.74-0.99 /
                                                0.81-1.15          0.88-1.10
loops, forward / reverse / top-down (ns)        +1.235 / +0.968 /  +0.784 / +1.328 /
                                                +1.143 (base)      +0.739 (base)
                                                +1.264 / +1.281 /  +1.221 / +1.430 /
                                                +1.005 (D1)        +0.882 (D1)
hold buffers (on scan paths)                    354 (87) /         368 (107) /
                                                630 (154)          544 (140)
utilization, routed                             50.77% / 51.42%    50.73% / 51.45%
spare islands, cells, share                     31, 465, 1.84% /   28, 420, 1.65% /
                                                29, 435, 1.72%     28, 420, 1.66%
late change, cells added or moved               191 (ECO) /        203 (ECO) /
                                                260 (D1-ECO)       250 (D1-ECO)
=============================================== ================== ==================

The base's worst setup path is now the cost unit's weighting, from
``u_cost_unit.weight_q[2]`` into ``u_cost_unit.costs[15]`` (+0.264 ns), the
class that synthesis maps for 7.5 ns since release 1.3, and no longer the
SRAM test's compare (+0.287 ns in ``make path-report``). The loops keep
the reserve that the late change needs (0.40, 0.40 and 0.55 ns), though
the base's forward and top-down loops have 0.45 and 0.40 ns less than in
release 1.5, from another placement of the same loop logic. The late
change on the new base adds 203 cells and moves none. The SRAM lead stays
inside the window of Specification section 12.1 (0.29 to 1.67 ns at the
base and 0.30 to 2.14 ns at D1). The spare cells are placed by the same
script from the new netlist and meet the same bands. D1's skew at the fast
corner, 186 ps, is the closest figure to its limit of 200 ps.

5 Record and release runs
=========================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of a87d04e
with an empty build folder in 73 min 47 s, both chains side by side, with
CI on another clone and the kit's extra DRC rules of two levels beside it
for part of the time (run 15's record run took 51 min 27 s). Every
level gave SIGNOFF PASS, and ``make record-check`` found every row of
runs/signoff.csv equal to its run's figure. The project's own scripts
passed in both chains, among them the strict comparison with release 1.1
plus the mends at all three levels of the base family, the plain
comparison with its bad case, the row latency table at 8 ns, the proofs of
the SRAM test clock gates and of the last-row mutant, the scan shift, the
four-state checks on every netlist and the views comparison. CI (the test
command of the README, empty HOME) passed on a clean clone of a87d04e in
28 min 5 s beside the record run.

After the record run, on its layouts, ``make eco-trial`` kept the loops at
+0.703, +1.236 and +0.530 ns in the base's clock-tree copy (190 cells) and
``make d1-eco-trial`` at +0.824, +1.290 and +0.477 ns in D1's (196 cells).
``make drc-extra`` ran the kit's 862 extra rules with no marker on the
base (24 min 58 s), the ECO revision (26 min 48 s), A1 (24 min 48 s), D1
(17 min 56 s) and D1-ECO (18 min 35 s), on the record run's layouts. The
trials also show hold misses outside the change, which the base's later
stages repair (-0.102 ns at 129 ends in the base's copy, -0.511 ns at 335
in D1's), and a setup miss of -0.238 ns into ``scan_out[0]`` in the base's
copy; they are judged on loop setup alone, as in release 1.5.

``make release`` ran on a clean clone of 43f73eb, which adds only the
record to a87d04e, with an empty build folder, in 72 min 44 s, beside CI
and the kit's extra DRC rules. It gave SIGNOFF PASS at the release bars
for all five levels (30 checks at the base and D1, 31 at the ECO
revision, A1 and D1-ECO), and both chains passed every project script.
``make layout-compare`` against the record build found 0 differing DEF
lines and 0 differing GDS records at every level, with the GDS header
dates masked. CI passed on a clean clone of 43f73eb in 29 min 49 s beside
the release run. The release run's report of the base ends as follows.

::

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

6 Failed or not checked
=======================

- The drain's length was found with a scratch copy of the testbench at 6
  and 9 ns readouts; the committed case runs at the grade's 9 ns.
- The explained comparison with release 1.1 lets every difference after a
  mend's first action pass, and compares output beats only until the
  inputs of the two copies part. The exact comparison with release 1.1
  plus the mends is the check that holds release 1.6's timing.
- The documents do not say what traffic meets in the one cycle between a
  test that ends at 2058 and the test that starts there. The case runs
  with the input idle.
- An older bench check flags every earlier-frame row whose last beat
  leaves after a test starts. It rejects the outcome in which the output
  buffer holds a row's last beat from before the test and drains after
  it, which the Interface allows. The new cases wait for silence first.
- The sign-off mutant check draws a new control survivor at every level,
  the last relabel stage's label write request stuck at 1. It rewrites
  the last label word at its own address on every odd step, which by
  reasoning changes no port. The relabel proof of ``make
  mutant-proof-label-bank`` compares the macro pins, which this mutant
  changes, so it was tried and failed on stage 2's pins as expected, and
  no proof over the macros' contents was built. The other new control
  survivor is the ``label_bank_stuck`` mutant, which that target proves.
- The pins keep their edges and order but moved inside their regions with
  the new netlist, so a chip built for release 1.5 must move the
  neighbours' pins. Holding release 1.5's places needs a floorplan change
  and a new layout of every level, which were not made.
- ``make faster-clocks`` and the views comparison ran on the record run's
  layouts; the release run rebuilt the same layouts byte for byte.
