=================================================
Run 14: release 1.4, derivative D1
=================================================

Derivative D1 is the block of release 1.3 in the outline of the depth
processor's second chip, a 2:1 rectangle at most 2,451 um wide (Samphire-PUE
Specification, section 10.1). Its netlist, constraints and clocks are release
1.3's, and only the layout differs. ``samphire_pue_d1`` is the base function
in that outline and ``samphire_pue_d1_eco`` the late change made by its
script on D1's routed database. Release 1.3's three levels are rebuilt
unchanged beside them. Every D1 figure below is from run 14, the layout
built by ``make d1-final`` from the netlist of release 1.3, and every base
figure from run 13 unless stated.

1 Floorplan
===========

The five pairs' macros are 2,451 um wide together, so the base's row of
pairs does not fit D1's 2,430.72 um core. D1 was planned in two tiers, the
row buffer, top-down and relabel 0 pairs in the upper one and relabel 2 and
relabel 1 in the lower one, with the data turning down at the east edge.
The plan was judged at placement and on the clock-tree database, on wires
estimated from placement (``make d1-stage-classes STAGE=placed`` and
``STAGE=cts``), before any routing, against the same stages of the base.

.. list-table:: The two-tier plan against the base at placement and clock tree (ns unless stated)
   :header-rows: 1

   * - Figure
     - Base, placed
     - D1, placed
     - Base, clock tree
     - D1, clock tree
   * - loops, forward / reverse / top-down
     - +1.164 / +1.039 / +0.541
     - +1.320 / +1.282 / +1.224
     - +1.289 / +1.302 / +0.907
     - +1.264 / +1.263 / +1.124
   * - SRAM read (failing endpoints)
     - -0.431 (101)
     - -0.437 (100)
     - +0.325
     - +0.300
   * - SRAM input setup
     - +2.068
     - +2.682
     - +1.513
     - +1.729
   * - worst hold, fast corner
     - -0.213
     - -0.224
     - -0.015
     - -0.015
   * - wire length, placed half-perimeter (m)
     - 1.408
     - 1.392
     -
     -
   * - clock insertion at the registers, slow, mean
     -
     -
     - 3.169
     - 2.586
   * - register skew, slow (ps)
     -
     -
     - 80
     - 114

Before the clock tree, the SRAM read class fails in both layouts because the
macros' clock lead is built with the tree, and the hold misses are SRAM
inputs that the tree's lead and the hold repair then cover. After the tree
both keep one hold miss on placement wires, in D1 a scan path from relabel
1 into the decision unit (-0.015 ns), which the routed D1 meets. The loops
gain in D1, the top-down loop most (+1.224 against +0.541 at placement),
because the top-down region is taller in D1's taller tier. Global routing of
D1 ended with no overflow after seven extra passes, with 26.4% of Metal2 and
23.4% of Metal3 used (the base: 25.8% and 23.0%, with an overflow of 2 and
3 edges before its last passes). The layout picture showed the logic
packed at the pairs and in the turn, and the lower west column filled only
near relabel 2, where the egress pins are.

The two-tier plan met every figure at placement and clock tree, so the
plan's alternative, three rows of macros with the last relabel pair beside
another on the south edge, was not built, and no figures of it exist.

The routed D1 is shown below (``make d1-final``, resized). The white
frames are its 29 spare islands.

.. image:: ../doc/images/samphire_pue_d1_layout.png

2 Closure
=========

Run 14 is D1's first and only layout. It used release 1.3's flow settings
with D1's outline, tiers and pins, and no closure step was added for it.
The steps that both outlines use (tracks, scan swap, loop cones, channels,
column widths, pair placement, pin runs, loop regions, grid, spares, clock
and reset trunks) are shared, and release 1.3's base, rebuilt with them,
equals its release build (section 7). The clock and reset trunks follow the
tiers: the clock root feeds a trunk up and down the west column to each
tier's line, and each tier has its own binary trunk (Samphire-PUE
Specification, section 11).

D1 is given beside release 1.3's base in the following table (sign-off
timing of each level; slow setup, fast hold; ns unless stated). No endpoint
fails in any class at either level.

.. list-table:: Release 1.3's base and D1 at 7.5 / 9 ns
   :header-rows: 1

   * - Figure
     - Base, run 13
     - D1, run 14
   * - worst setup (failing endpoints)
     - +0.343 (0)
     - +0.348 (0)
   * - loops, forward / reverse / top-down
     - +1.236 / +1.101 / +1.028
     - +0.971 / +1.063 / +1.140
   * - SRAM read
     - +0.343
     - +0.348
   * - SRAM input setup
     - +0.962
     - +1.378
   * - ingress / egress setup
     - +0.878 / +1.435
     - +1.120 / +2.244
   * - crossing / reset / clock gate / scan setup
     - +5.223 / +3.907 / +2.018 / +1.950
     - +5.224 / +4.266 / +1.397 / +1.970
   * - worst hold
     - +0.109
     - +0.102
   * - hold by class: loops forward / reverse / top-down
     - +0.138 / +0.159 / +0.177
     - +0.133 / +0.176 / +0.176
   * - hold by class: SRAM read / SRAM input / ingress / egress
     - +1.827 / +0.109 / +0.119 / +0.190
     - +1.844 / +0.110 / +0.115 / +0.217
   * - hold by class: reset / clock gate / scan
     - +0.402 / +0.335 / +0.114
     - +0.422 / +0.319 / +0.102
   * - SRAM clock lead, slow / fast corner, nominal
     - 0.83 to 0.93 / 0.33 to 0.39
     - 0.78 to 0.94 / 0.32 to 0.38
   * - insertion at the registers, slow / typ / fast, mean
     - 3.236 / 1.991 / 1.290
     - 2.677 / 1.663 / 1.102
   * - insertion at the macros, slow, mean
     - 2.360
     - 1.824
   * - tree depth, registers, cells from the port
     - 18 to 23
     - 17 to 21
   * - register skew, slow / typ / fast (ps)
     - 136 / 94 / 89
     - 175 / 144 / 128
   * - hold buffers (scan, SRAM input, register, ingress, egress)
     - 1,003 (581, 214, 101, 63, 44)
     - 1,118 (702, 219, 82, 73, 42)
   * - routed wire length (m)
     - 1.713
     - 1.688
   * - global route overflow, final
     - 0
     - 0
   * - utilization
     - 51.44%
     - 52.08%
   * - power, workload (mW)
     - 57.261
     - 56.690

Insertion falls by 0.56 ns at the slow corner, since the farthest leaf of D1
lies about 2.7 mm of trunk from the port against 3.66 mm in the base. Skew
rises to 175 ps, within the limit of 200 ps. Both trees are balanced at
their roots by delay chains of 0.65 to 0.94 ns, and D1's spread lies within
the leaf trees. The scan chains, stitched by location in a core 1.45 times
as high, took 121 more hold buffers. The loop figures differ by the paths'
placement within their regions, and each keeps the reserve of 0.40 ns
(forward, reverse) and 0.55 ns (top-down) with 0.57 ns or more to spare.
Timing at the sign-off periods, hold buffers by class and insertion come
from ``make d1-faster-clocks``, loops from ``make d1-loop-report``, the
lead from ``make d1-clock-report``, power by class from ``make
power-report`` on D1's sign-off run.

Power by class is given below. Each class lies within 0.5 mW of the base's,
and the clock network takes 0.45 mW less with the shorter trunk.

========================================== ============= =============
Class (mW)                                 Base, run 13  D1, run 14
========================================== ============= =============
clock network                              10.399        9.946
register clock pins                        9.187         9.169
register data                              5.367         5.373
SRAM macros, all ten                       27.279        27.275
combinational                              5.021         4.916
leakage                                    0.010         0.010
total                                      57.261        56.690
========================================== ============= =============

3 Late change on D1
===================

The late change's script was first run on a scratch copy of D1's
clock-tree database (``make d1-eco-trial``), stopped after its repairs and
timed by class on placement wires, before D1's base was routed. That copy
was never routed or shipped. ``samphire_pue_d1_eco`` is the same script's
result on D1's routed database (``make d1-eco-final``), with the macros,
pins, clock tree and grid frozen.

.. list-table:: Loop slack at the slow corner (ns)
   :header-rows: 1

   * - Layout
     - Forward
     - Reverse
     - Top-down
   * - D1, clock tree, placement wires
     - +1.264
     - +1.263
     - +1.124
   * - ECO trial on D1's clock tree, placement wires
     - +1.058
     - +1.042
     - +0.843
   * - D1, routed
     - +0.971
     - +1.063
     - +1.140
   * - D1-ECO, routed
     - +0.709
     - +0.738
     - +0.775
   * - reserve kept for the change (section 12 of the Specification)
     - 0.40
     - 0.40
     - 0.55

The change cost D1's routed loops 0.26, 0.33 and 0.37 ns, within the
reserve, against 0.28, 0.29 and 0.33 ns in release 1.3. The script added
142 cells for the change and 232 in all on the routed database, and moved
18, so 250 cells were added or moved against the limit of 600 (the base's
ECO: 210). Its trial on the clock-tree copy added 209. The change adds no
flop, so the clock tree keeps its sinks, and D1-ECO's register skew stays
175 ps.

4 The specified clocks
======================

D1's routed base was timed at the specified clocks by ``make faster-clocks
FASTER_LEVEL=d1`` on its sign-off parasitics. The sign-off case reproduced
the sign-off command's figures (+0.3477 ns setup, +0.1021 ns hold). At
8.333 / 10 ns every path class is met, with +1.181 ns of setup and
+0.102 ns of hold, and the loops keep +1.804, +1.896 and +1.973 ns.
D1-ECO was timed in the same way (``FASTER_LEVEL=d1_eco``), with
+1.181 ns of setup and +0.106 ns of hold at 8.333 / 10 ns and loops of
+1.542, +1.572 and +1.609 ns.

5 Targets
=========

Both D1 levels gave SIGNOFF PASS in the recording run and in the release
run (section 9). Their figures are those of the README's table. Release
1.3's three levels, rebuilt with the shared scripts, gave the same sign-off
figures as in run 13 at every level (every figure of the base's report
equal but the simulation time).

6 Hand-off views
================

``make d1-handoff`` and ``make d1-eco-handoff`` build D1's views in
build/d1/handoff and build/d1_eco/handoff, each corner in a session of its
own, at the grade's periods. ``make views-compare VIEWS_LEVEL=d1`` and
``d1_eco`` hold every port figure of the views to the layout's sign-off
timing: the largest difference is 3.1 ps over 1,344 figures at both levels,
and the bad fast model fails at both, as it must. The views are D1's own,
since its ports lie elsewhere and its insertion is 0.56 ns shorter, and the
Integration Notes, section 11, give D1's pin order, clock arrivals and feed
points.

7 Release 1.3's masks
=====================

Release 1.3's base, ECO and A1 are released masks. Their routed DEF and GDS
digests, with the GDS header dates masked, were written from the release
build of 340eefc into runs/release-1.3-digests.tsv by
``scripts/layout_digests.py`` (``make layout-digests`` checks a build
against it, ``make layout-digests-bad`` shows it failing on a changed DEF
line and GDS coordinate). The working build and the record build of
release 1.3 gave the same digests. After the floorplan steps were moved into
the shared file and the clock and reset trunks were built per tier, the
base rebuilt from the netlist was equal to release 1.3's build at every
stage (floorplan, placement and clock-tree DEFs line for line, the routed
DEF and GDS record for record). ``make release`` runs the digest check and
fails on any difference.

8 Continuous integration
========================

CI runs D1's flow through global placement beside the base's (``make
ci-place``: placement, floorplan check and its bad case, equivalence of the
placed netlist and the early sign-off of each, four threads each), and the
early sign-off of D1-ECO on the ECO's synthesized netlist, beside the
base's. CI passed on a clean clone of e844dc4 with an empty ``HOME`` in
21 min 44 s, beside the release run, where the two placements took 56 s side
by side. Release 1.3's CI took 19 min 25 s in run 13, also beside a
sign-off run, so D1's levels and the new checks add about 2 minutes, and CI
stays near the aim of 20 minutes.

9 Release runs and times
========================

The runs were made on a machine of 15 cores, with the thread counts that
the make targets pin. Both chains of levels (release 1.3's base, ECO and A1;
D1 and D1-ECO) ran side by side in each.

.. list-table:: Runs of the release
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Outcome
   * - record
     - d701a12, clean checkout, empty build folder
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 69 min 1 s
     - SIGNOFF PASS at all five levels (29, 30, 30, 29 and 30 checks, the
       record check not applicable while recording); every level's rows of
       runs/signoff.csv equal its report (``make record-check``), committed
       as e844dc4
   * - release
     - e844dc4, clean checkout, empty build folder
     - ``make release``
     - 58 min 26 s
     - SIGNOFF PASS with ``--release`` for ``samphire_pue`` (30 checks),
       ``samphire_pue_eco`` (31), ``samphire_pue_a1`` (31),
       ``samphire_pue_d1`` (30) and ``samphire_pue_d1_eco`` (31); release
       1.3's three layouts equal to their digests
   * - CI
     - e844dc4, clean clone, empty ``HOME``
     - ``.ci/run``
     - 21 min 44 s
     - passed, beside the release run
   * - kit's extra DRC rules
     - working build of D1 and D1-ECO, equal to the record build's
     - ``make drc-extra DRC_LEVEL=d1``, ``d1_eco``
     - 18 min 48 s, 21 min 48 s
     - 862 rules, no marker at either level

The base's three levels rebuilt in the record run gave the same sign-off
figures as run 13, and their routed DEF and GDS the digests of release
1.3's build. D1's and D1-ECO's routed DEF and GDS of the release run equal
the record run's and the working build's, header dates masked (``make
layout-compare``). The sign-off excerpts of D1's two levels in the release
run follow.

::

    signoff 1.6d: samphire_pue_d1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_d1
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_d1: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_d1_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_d1_eco
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_d1_eco: 31 passed; not applicable: rebuilt, levels, faults


10 Failed or not checked
========================

- The three-row alternative of D1's plan was not built, since the two-tier
  plan met every figure at placement and clock tree (section 1).
- D1's register skew is 175 ps, 39 ps above the base's and 25 ps under the
  limit.
- On the clock-tree database both layouts keep one hold miss on placement
  wires (-0.015 ns), which the routed layouts meet.
- The lower tier's west column holds little logic beside the egress and
  the SRAM test controller, so D1's 52% utilization leaves its south-west
  corner mostly filler. The second chip's outline and the 52% rule set the
  area, not the logic.
- The first sign-off of D1 (section 2's figures before the record) was run
  from a copy of the base's configuration pointed at D1's files, before
  D1's own configuration was written. The record run gave the same figures.
- D1's lockstep runs are the base's and the ECO's RTL runs, since the RTL
  is the same. D1's netlists are covered by the equivalence proofs, the
  sign-off command's testbench runs on the netlists, the scan shift through
  every chain and the four-state check.
- The four-state check on the netlists is one testbench run with zero cell
  delays. The scan shift is run at the base levels only (base and D1), as
  for release 1.3's ECO.
- The digests of the routed DEF include its comment line, which names the
  router's version, so an update of the router alone fails them.
- The hand-off targets of an ECO level redo the layout stages inside the
  ECO's folder before writing the views, as in release 1.3. The results are
  the same, and only time is lost.
