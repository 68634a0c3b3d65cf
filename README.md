# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 11](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 11,
whose layout run 12 rebuilt unchanged. The white frames are the 32 islands
of spare cells.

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

## Release 1.2.1

Release 1.2.1 is commit 9a6415c. Its three layouts are release 1.2's:
the RTL, constraints and flow inputs are those of fb2c2dd, and each level's
routed DEF and GDS equal a build of fb2c2dd line for line and record for
record, header dates aside (`make layout-compare`). It corrects the hand-off
timing views, whose `core_clk` figures had been up to 17.5 ps late, and
extends the testbench. The bench now compares the SRAM test flags with a
model of the march in every cycle, holds a stuck cell in the macro models,
cuts the SRAM test in flight after the read of such a cell, takes the
readout period from the command line and runs a readout faster than the core.
From a clean checkout of the release commit, with an empty build folder, one
`make release` rebuilt all three levels to GDS, ran the project's own
checks, built and compared the hand-off views of each, and gave SIGNOFF PASS
for `samphire_pue`, `samphire_pue_eco` and `samphire_pue_a1` at the sign-off
command's release bars, in 66 min 43 s (run 12). The figures below come from
that run. runs/signoff.csv was written beforehand with `--record` by
`make signoff` on a clean checkout of 384464f (78 min 29 s), which has the
same design, bench and flow inputs. CI passed on a clean clone of 6e779d0
in 26 min 10 s, beside those runs.

Earlier releases stay buildable, each with an empty build folder:
`git checkout fb2c2dd` and `make release` rebuild release 1.2 (run 11),
`git checkout 1ec8e8a` release 1.1 and its A1 (run 10), and
`git checkout 9125233` release 1.0 (run 09). Each holds its own locked
limits and testbench, so it is judged in a clone that stands alone, where the
lock check does not apply.

## Targets and results

Figures come from the sign-off command in run 12 unless the row names a
make target. The layouts are release 1.2's, so every layout figure equals
run 11's. Release 1.2's figures stand beside them in
runs/12-release-1.2.1.rst, and earlier runs are in runs/runs.rst.

| Target | Specification | Base | ECO | A1 |
|---|---|---|---|---|
| power, `workload` run, typical corner | <= 57.7 mW | 51.561 mW (64.15 in release 1.1) | 51.462 mW | 51.550 mW |
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.474 ns | +0.474 ns | +0.474 ns |
| hold, fast corner | slack >= 0 | +0.112 ns | +0.112 ns | +0.112 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.687 / +0.112 ns | +16.535 / +0.112 ns | +16.687 / +0.112 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 | 0.8334 |
| core's sustained rate, readout at 6 ns (`fast_readout`) | 640 / 648 pixels per clock (Specification, section 5) | 0.9877, 648.00 clocks a row | 0.9877 | 0.9877 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3; where the core sets the pace, the longer of that and (R + 2) row periods plus 768 clocks | every row of every run within its bound; `fast_readout` worst 32,724.5 of 33,398.7 ns, and 325.8 ns over plain (3 + R) row periods (listed, `make latency-row-periods`) | same | same |
| cells | about 30,000 | 20,981 synthesized (23,547 at run 01 before the clock gates and kept registers) | 21,262 synthesized | 20,916 synthesized |
| utilization | 52% | 51.68% routed (`make utilization`; 52.36% in release 1.1, since the gates removed multiplexers) | 51.77% | 51.68% |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged | unchanged |
| register clock skew, slow | <= 200 ps | 132 ps (`make clock-report`, equal to the sign-off command's `clock_skew_ns`) | 141 ps | 132 ps |
| static IR drop | <= 3% per rail | 0.056% | 0.056% | 0.056% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same | same |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker | 862 rules, no marker | 862 rules, no marker |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.35 ns kept for the late change | +1.509 / +1.468 / +1.556 ns on the sign-off parasitics (`make path-report`) | +1.306 / +1.248 / +1.077 ns | +1.509 / +1.468 / +1.556 ns |
| lockstep with the first-written loop | every beat equal | 298,806 beats over 12 runs, 0 differences | not applicable | not applicable |
| lockstep with release 1.1 (`make lockstep-release`, `eco-` and `a1-`) | every output port equal at every edge of both clocks | 573,223 core and 487,068 readout cycles over 12 runs, both sides' macros faulted in the fault runs, 0 differences | 586,292 and 497,958, 0 differences | 573,223 and 487,068, 0 differences |
| lockstep with release 1.1 under random port traffic (`make lockstep-random`) | every output port equal at every edge of both clocks | 8 seeds of 24 frames in CI, 2,103,940 core cycles and 471,353 output beats, 0 differences (the 60-seed run of release 1.2 was not repeated with the new traffic); the wrong top-down pass caught in 6 of 8 seeds | 8 seeds, the same counts, 0 differences | 8 seeds, the same counts, 0 differences |
| late change size | ECO at most 600 cells added or moved; A1 none | not applicable | 208 added or moved (204 added) | 0 added, removed, moved or resized, 93 nets rerouted |
| frozen items | unchanged | not applicable | ports, pins, pin order, outline, clock tree | the base's cells and fill in place, ports, pins, pin order, outline, clock tree |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 480 in 32 islands, 1.93%, farthest cell 197.3 um (`make check-floorplan`) | kept | 24 used |
| coverage | 90% of lines and branches | 99.69% lines, 99.19% branches, no exclusions (99.45% and 98.98% in run 11) | 99.69%, 99.21% (99.45%, 99.01%) | 99.69%, 99.19% (99.45%, 98.98%) |
| mutants | sign-off bars | 28 of 30, 20 of 20, two survivors (28 of 30, 17 of 20 and five in run 11) | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| hand-off views against sign-off (`make views-compare`) | every port figure within 10 ps | 4.2 ps largest over 1,344 figures (17.5 ps in run 11) | 4.1 ps | 4.2 ps |

The worst setup path of every level is the SRAM read from
`u_row_buffer.u_bank0.u_macro/A_DOUT[31]` to
`u_row_buffer.u_bank0.group_mismatch[3]` (+0.474 ns). The worst hold path
of every level is the ingress input `s_axis_tdata[1]` to
`u_ingress_fifo.storage[87]` (+0.112 ns), since the FIFO entries take
the data through one gate behind a gated clock. Run 11 lists the worst path
of every class for all three levels, and runs/12c-faster-clocks.rst the
paths at core clocks of 7.5 and 6.667 ns.

Sign-off report excerpts of run 12 (release bars):

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: samphire_pue_a1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_a1
    PASS  bench        16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_a1: 31 passed; not applicable: rebuilt, levels, faults


The lock check is not applicable in a clean checkout that stands alone,
where the locked limits have no original to compare with. In the project's
work tree `signoff lock` gives LOCK PASS, and CI compares the lock.

## Status

Release 1.2.1 is signed off: SIGNOFF PASS for all three levels in run 12
with `--release`, both modes at the slow, typical and fast corners. The
sign-off command (`signoff`, version 1.6d) is the project's sign-off and must
be installed; only SIGNOFF PASS counts. signoff/pending holds no row of the
sign-off command's checks. It lists one miss of the project's own checks,
under a project key (`latency_row_periods`, below).

The base RTL last changed in release 1.2, for power alone, each change
listed in runs/11-release-1.2.rst, section 3. The lockstep against release
1.1 under the testbench and under random port traffic holds every output
port of every level equal in every cycle. The outline is fixed since commit
990ae62 (Samphire-PUE Specification, section 10), and the locked goals on
die area and aspect ratio hold it.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, spare cell islands, reset
trees, clock tree with its gates among their sinks, routing and GDS; the
loop restructure with its lockstep comparison; the power recovery of release
1.2 with its lockstep against release 1.1 and the proof of the SRAM test
clock gates; the ECO revision and revision A1, each with its patch, layout
script, equivalence proof and sign-off; hand-off views of all three levels,
corrected for the drive at their clock pins, and their comparison with
sign-off within 4.2 ps, resets included; the SRAM test flags against a model
of the march in every cycle, with stuck cells and tests cut in flight (Design
Review, rows P2 and Y2 to Y3); the fast-readout run and the core's sustained
rate; the timing of the routed base at faster clocks (runs/12c-faster-clocks.rst);
the pin order of every edge (Samphire-PUE Integration Notes, section 9) and
the spare islands (section 10); the project's own scripts (scan shift through
every chain, four-state check of the control outputs after reset, floorplan,
scan and spare cell targets, hand-off view check, metal difference of A1
against the base, layout comparison between builds, clock, loop, reset,
power, utilization, faster-clock and worst path reports, hold correlation of
the flow with sign-off). The findings of the reviews, V1 to V6 of runs 07
and 08, W1 to W5 of release 1.0, P1 to P13 of release 1.2's plan, X1 to X5
of release 1.1 and Y1 to Y8 of release 1.2.1, have their fixes and covering
runs (Samphire-PUE Design Review), with the open parts listed below. The
design is flat, so flat timing across a hierarchy does not apply. The kit's
extra DRC rules ran clean on each level of release 1.2, whose layouts these
are.

Open and listed:

- with a readout faster than the core, rows leave up to 325.8 ns (40 clocks)
  after (3 + R) row periods, a row period being the longer of 640 readout
  periods and the core row time of 648 clocks. No design of this schedule
  meets that bound where the core sets the pace, because the pipeline depth
  and the FIFO wait then come on top of the row periods. The testbench holds
  every run to the longer of (3 + R) row periods and (R + 2) row periods
  plus 768 clocks (Samphire-PUE Specification, section 5), equal to the
  former bound at the 10 ns readout, and `make latency-row-periods` keeps the
  plain bound as a miss listed in signoff/pending (Design Review, row Y8);
- two mutants survive at each level although the bars are met: the
  decision unit's step without reset, proved equivalent from reset, and the
  step control's last-row tag of a frame's first pixel, which no unit reads
  and for which no proof was made (runs/12b-tests.rst);
- the kills of the SRAM test's stuck write enables rest on the kit's macro
  model, which returns the written word on a write-through read and not the
  stored cell;
- no comparison of every register against release 1.1 is built (row P9);
- a row flagged in error during an SRAM test would not be caught, since the
  pixel fields of rows flagged by a test are undefined;
- the reset values of A1 are seen at the ports only through the staging
  registers. The frame set and each relabel stage's copy of `VOTE_MIN` are
  reloaded at every frame start before they are used, so a netlist that
  kept their base values would pass the A1 testbench. Only the equivalence
  proofs of the A1 netlist against the A1 RTL cover them;
- the random lockstep misses the deliberately wrong top-down pass in two of
  its eight CI seeds;
- at faster clocks the SRAM read path fails first, by 0.359 ns at a 7.5 ns
  core clock and 1.192 ns at 6.667 ns, where the three loops fail too. This
  is data for a faster speed grade, and nothing was changed for it.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks, the SRAM test run
with an early fall against a test unit that misses its last compare, the
fast-readout run against a bench that loses a pixel and one that expects
another row time, the latency of plain row periods against the pending list,
and the proof of the SRAM test clock gates with their bad inputs, the lockstep of every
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
`make faster-clocks` times the routed base at faster clocks from a sign-off
output folder, and `make layout-compare LAYOUT_REF=folder` compares every
level's routed DEF and GDS with another build.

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
