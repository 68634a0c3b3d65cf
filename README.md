# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 11](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 11. The
white frames are the 32 islands of spare cells.

Three revisions ship from one layout. The base revision (`samphire_pue`)
absorbs an invalid pixel's maximum costs. The ECO revision
(`samphire_pue_eco`) holds each pass's vector across an invalid pixel and
grades the pixel 3. Revision A1 (`samphire_pue_a1`) is the base's first
metal-only respin: it resets `AMP_FLOOR` to 96 and `VOTE_MIN` to 4
(Samphire-PUE Interface, section 4), so that the depth processor runs from
reset without a configuration packet. Both revisions are made by scripts on
the routed base database, with their RTL and testbench changes as patches in
eco/ and a1/. A1 only rewires spare cells of the base, so every layer below
the metals is the base's.

## Release 1.2

Release 1.2 is commit fb2c2dd. It cuts the power of the testbench's
`workload` run at the typical corner from 64.15 mW to 51.561 mW, with the
function unchanged in value and cycle at every port. Register banks with a
common enable are clocked through 89 new clock gates instead of holding
through multiplexers, the SRAM test registers stop in functional mode, the
SRAMs skip accesses whose words are never used, and the clock tree is
rebuilt for power as well as skew (Samphire-PUE Specification, section 16).
Its base is a new mask set, and its A1 is the metal-only respin of that
base. From a clean checkout of the release commit, with an empty build
folder, one `make release` rebuilt all three levels to GDS, ran the
project's own checks, built and compared the hand-off views of each, and
gave SIGNOFF PASS for `samphire_pue`, `samphire_pue_eco` and
`samphire_pue_a1` at the sign-off command's release bars, in 43 minutes
(run 11). The figures below come from that run. runs/signoff.csv was written
beforehand with `--record` by `make signoff` on a clean checkout of 981ec2e,
which has the same design and flow inputs.

Earlier releases stay buildable, each with an empty build folder:
`git checkout 1ec8e8a` and `make release` rebuild release 1.1 and its A1
(run 10), and `git checkout 9125233` and `make release` release 1.0 (run 09).
Each holds its own locked limits, so it is judged in a clone that stands
alone, where the lock check does not apply.

## Targets and results

Figures come from the sign-off command in run 11 unless the row names a
make target. Release 1.1's figures stand beside them in runs/11-release-1.2.rst,
and earlier runs are in runs/runs.rst.

| Target | Specification | Base | ECO | A1 |
|---|---|---|---|---|
| power, `workload` run, typical corner | <= 57.7 mW | 51.561 mW (64.15 in release 1.1) | 51.462 mW | 51.550 mW |
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.474 ns | +0.474 ns | +0.474 ns |
| hold, fast corner | slack >= 0 | +0.112 ns | +0.112 ns | +0.112 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.687 / +0.112 ns | +16.535 / +0.112 ns | +16.687 / +0.112 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 | 0.8334 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | every row of every run within its bound | same | same |
| cells | about 30,000 | 20,981 synthesized (23,547 at run 01 before the clock gates and kept registers) | 21,262 synthesized | 20,916 synthesized |
| utilization | 52% | 51.68% routed (`make utilization`; 52.36% in release 1.1, since the gates removed multiplexers) | 51.77% | 51.68% |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged | unchanged |
| register clock skew, slow | <= 200 ps | 132 ps (`make clock-report`, equal to the sign-off command's `clock_skew_ns`) | 141 ps | 132 ps |
| static IR drop | <= 3% per rail | 0.056% | 0.056% | 0.056% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same | same |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker | 862 rules, no marker | 862 rules, no marker |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.35 ns kept for the late change | +1.509 / +1.468 / +1.556 ns on the sign-off parasitics (`make path-report`) | +1.306 / +1.248 / +1.077 ns | +1.509 / +1.468 / +1.556 ns |
| lockstep with the first-written loop | every beat equal | 276,406 beats over 12 runs, 0 differences | not applicable | not applicable |
| lockstep with release 1.1 (`make lockstep-release`, `eco-` and `a1-`) | every output port equal at every edge of both clocks | 528,780 core and 440,625 readout cycles over 12 runs, 0 differences | 541,849 and 451,515, 0 differences | 528,780 and 440,625, 0 differences |
| lockstep with release 1.1 under random port traffic (`make lockstep-random`) | every output port equal at every edge of both clocks | 8 seeds of 24 frames in CI, 1,934,328 core cycles and 470,111 output beats, and 60 seeds of 40 frames (`make lockstep-random-long SEEDS=60`), 21,637,461 core cycles and 5,697,231 beats, 0 differences | 8 seeds, the same counts, 0 differences | 8 seeds, the same counts, 0 differences |
| late change size | ECO at most 600 cells added or moved; A1 none | not applicable | 208 added or moved (204 added) | 0 added, removed, moved or resized, 93 nets rerouted |
| frozen items | unchanged | not applicable | ports, pins, pin order, outline, clock tree | the base's cells and fill in place, ports, pins, pin order, outline, clock tree |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 480 in 32 islands, 1.93%, farthest cell 197.3 um (`make check-floorplan`) | kept | 24 used |
| coverage | 90% of lines and branches | 99.45% lines, 98.98% branches, no exclusions | 99.45%, 99.01% | 99.45%, 98.98% |
| mutants | sign-off bars | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |

The worst setup path of every level is the SRAM read from
`u_row_buffer.u_bank0.u_macro/A_DOUT[31]` to
`u_row_buffer.u_bank0.group_mismatch[3]` (+0.474 ns). The worst hold path
of every level is the ingress input `s_axis_tdata[1]` to
`u_ingress_fifo.storage[87]` (+0.112 ns), since the FIFO entries now take
the data through one gate behind a gated clock. The hand-off views of every
level show `core_clk` port figures up to 17.5 ps later than the layout's,
which signoff/pending lists (run 11, section 8). Run 11 lists the worst path
of every class for all three levels.

Sign-off report excerpts of run 11 (release bars):

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: samphire_pue_a1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_a1
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_a1: 31 passed; not applicable: rebuilt, levels, faults

The lock check is not applicable in a clean checkout that stands alone,
where the locked limits have no original to compare with. In the project's
work tree `signoff lock` gives LOCK PASS, and CI compares the lock.

## Status

Release 1.2 is signed off: SIGNOFF PASS for all three levels in run 11 with
`--release`, both modes at the slow, typical and fast corners. The sign-off
command (`signoff`, version 1.6d) is the project's sign-off and must be
installed; only SIGNOFF PASS counts. signoff/pending holds no row of the
sign-off command's checks. It lists one miss of the project's own view
comparison at each level, under the project's keys.

The base RTL changed in release 1.2 for power alone, each change listed in
runs/11-release-1.2.rst, section 3. The lockstep against release 1.1 under
the testbench and under random port traffic holds every output port of
every level equal in every cycle. The outline is fixed since commit 990ae62
(Samphire-PUE Specification, section 10), and the locked goals on die area
and aspect ratio hold it.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, spare cell islands, reset
trees, clock tree with its gates among their sinks, routing and GDS; the
loop restructure with its lockstep comparison; the power recovery of release
1.2 with its lockstep against release 1.1 and the proof of the SRAM test
clock gates; the ECO revision and revision A1, each with its patch, layout
script, equivalence proof and sign-off; hand-off views of all three levels
and their comparison with sign-off, resets included; the pin order of every
edge (Samphire-PUE Integration Notes, section 9) and the spare islands
(section 10); the project's own scripts (scan shift through every chain,
four-state check of the control outputs after reset, floorplan, scan and
spare cell targets, hand-off view check, metal difference of A1 against the
base, clock, loop, reset, power, utilization and worst path reports, hold
correlation of the flow with sign-off). The findings of the reviews, V1 to
V6 of runs 07 and 08, W1 to W5 of release 1.0, P1 to P13 of release 1.2's
plan and X1 to X5 of release 1.1, have their fixes and covering runs
(Samphire-PUE Design Review), with the open parts listed below. The design
is flat, so flat timing across a hierarchy does not apply. The kit's extra
DRC rules ran clean on each level of release 1.2.

Open and listed:

- every `core_clk` port figure of the hand-off Liberty views is 8 to
  17.5 ps later than the layout's at the slow corner, at every level, over
  the comparison's 10 ps. The flat timers agree within 1 ps on the same
  clock path, so the cause lies in the model writing and is not traced
  (run 11, section 8, and signoff/pending);
- mutants survive in each level although the bars are met. Release 1.1's
  six were each reproduced and compared at the ports (run 11, Surviving
  mutants): one is proved equivalent from reset, one changes the ports in
  the `memtest` run and waits for a better test, one is caught by the
  design's own assertions, which the mutant check removes, and three are
  undecided. Release 1.2's draw leaves five survivors at the base, the
  same changes of the SRAM test unit, the step control's last-row tag and
  the decision unit's step reset, and the stuck write enable of a macro
  pair's test register;
- no run has a stuck SRAM bit together with an early fall of `mem_test_en`
  (Design Review, row P2), and no comparison of every register against
  release 1.1 is built (row P9), because the testbench is locked in this
  release;
- a row flagged in error during an SRAM test would not be caught, since the
  pixel fields of rows flagged by a test are undefined;
- the reset values of A1 are seen at the ports only through the staging
  registers. The frame set and each relabel stage's copy of `VOTE_MIN` are
  reloaded at every frame start before they are used, so a netlist that
  kept their base values would pass the A1 testbench. Only the equivalence
  proofs of the A1 netlist against the A1 RTL cover them;
- the random lockstep's catch of the deliberately wrong top-down pass in CI
  rests on one of its eight seeds (14 of 50 in a longer run).

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks, the SRAM test run
with an early fall against a test unit that misses its last compare, and the
proof of the SRAM test clock gates with their bad inputs, the lockstep of every
level against release 1.1 under the testbench and under random port
traffic with their bad inputs, the flow through placement with the
floorplan check, equivalence of the placed netlist with the RTL and the
early sign-off on the placed DEF, and for the ECO revision and A1 their
function checks and early sign-off on their synthesized netlists.
`make final` builds the routed base layout and GDS, `make eco-final` and
`make a1-final` the revisions on it, and `make handoff`,
`make eco-handoff` and `make a1-handoff` their views.
`make signoff` rebuilds everything, runs the project's scripts and signs off
all three levels, and `make release` does the same at the sign-off
command's release bars. `make signoff SIGNOFF_FLAGS=--record` writes
runs/signoff.csv. `make path-report` gives the worst path of each path
class on the sign-off parasitics, and `make views-compare` the largest
difference of the hand-off timing views from the sign-off port timing by
port class (`PATH_LEVEL` and `VIEWS_LEVEL` take `eco` or `a1`). Both read
the sign-off command's output and run after it. `make power-report` gives
the power tables by unit, class and register bank from a sign-off power run,
`make power-sram` the SRAM access counts of the `workload` run, and
`make drc-extra` the kit's extra DRC rules of a level (`DRC_LEVEL`).

Synthesis, layout, simulation and equivalence run in the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Python 3,
SymbiYosys and the IHP SG13G2 PDK at `$PDK_ROOT`. The sign-off command runs
the testbench in Verilator itself.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model, testbench and its SRAM macro models |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, grid, scan, placement, spare cell, reset tree, clock tree, routing and revision scripts |
| scripts/ | floorplan check, GDS merge, reports, power tables, view comparison, metal difference |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
| eco/ | RTL and testbench patch and design description of the ECO revision |
| a1/ | RTL and testbench patch and design description of revision A1 |
| tests/ | lockstep references (first-written loop, release 1.1 RTL of each level), random lockstep bench, scan shift bench, proof of the SRAM test clock gates, SRAM access probe, mutant analysis, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
