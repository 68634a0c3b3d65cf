# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 10](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 10. The
white frames are the 39 islands of spare cells.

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

## Release 1.1

Release 1.1 is commit 1ec8e8a. From a clean checkout of it, with an empty
build folder, one `make release` rebuilt all three levels to GDS, ran the
project's own checks, built and checked the hand-off views of each, and
gave SIGNOFF PASS for `samphire_pue`, `samphire_pue_eco` and
`samphire_pue_a1` at the sign-off command's release bars, in 43 minutes (run
10). The figures below come from that run. runs/signoff.csv was written
beforehand with `--record` by `make signoff` on a clean checkout of 6e84a15,
which has the same design and flow inputs.

Release 1.0 stays buildable: `git checkout 9125233` and `make release` with
an empty build folder rebuild it and judge both of its revisions (run 09).

## Targets and results

Figures come from the sign-off command in run 10 unless the row names a
make target. Earlier runs are in runs/runs.rst.

| Target | Specification | Base | ECO | A1 |
|---|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.387 ns | +0.384 ns | +0.387 ns |
| hold, fast corner | slack >= 0 | +0.065 ns | +0.104 ns | +0.065 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.438 / +0.073 ns | +16.438 / +0.108 ns | +16.438 / +0.073 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 | 0.8334 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | every row of every run within its bound | same | same |
| cells | about 30,000 | 23,547 synthesized at R = 3 (nearest of 1 to 3, run 01); 25,705 with kept registers | 25,931 synthesized | 25,579 synthesized |
| utilization | 52% | 52.36% routed (`make utilization`) | 52.46% | 52.36% |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged | unchanged |
| register clock skew, slow | <= 200 ps | 177 ps (`make clock-report`, equal to the sign-off command's `clock_skew_ns`) | 179 ps | 177 ps |
| static IR drop | <= 3% per rail | 0.054% | 0.054% | 0.054% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same | same |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| power, workload, typical | not specified | 64.2 mW | 64.0 mW | 64.1 mW |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.35 ns kept for the late change | +1.515 / +1.571 / +1.505 ns on the sign-off parasitics (`make path-report`) | +1.197 / +1.362 / +1.079 ns | +1.515 / +1.571 / +1.505 ns |
| lockstep with the first-written loop | every beat equal | 276,406 beats over 12 runs, 0 differences | not applicable | not applicable |
| lockstep with release 1.1 (`make lockstep-release`, `eco-` and `a1-`) | every output port equal at every edge of both clocks | 528,780 core and 440,625 readout cycles over 12 runs, 0 differences | 541,849 and 451,515, 0 differences | 528,780 and 440,625, 0 differences |
| lockstep with release 1.1 under random port traffic (`make lockstep-random-long`, SEEDS=60 at the base, 20 seeds of 24 frames at `eco-` and `a1-`) | every output port equal at every edge of both clocks | 60 seeds of 40 frames, 21,637,461 core and 18,030,516 readout cycles, 5,697,231 output beats, 0 differences | 4,587,840 and 3,823,054 cycles, 1,155,361 beats, 0 differences | 4,587,840 and 3,823,054 cycles, 1,155,361 beats, 0 differences |
| late change size | ECO at most 600 cells added or moved; A1 none | not applicable | 254 added or moved (238 added, 16 moved, 19 resized) | 0 added, removed, moved or resized, 86 nets rerouted |
| frozen items | unchanged | not applicable | ports, pins, pin order, outline, clock tree | the base's cells and fill in place, ports, pins, pin order, outline, clock tree |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 585 in 39 islands, 1.97% (`make check-floorplan`) | kept | 18 used |
| coverage | 90% of lines and branches | 99.4% lines, 99.2% branches, no exclusions | 99.4%, 99.2% | 99.4%, 99.2% |
| mutants | sign-off bars | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |

The worst setup path of every level is the SRAM read from
`u_row_buffer.u_bank0.u_macro/A_DOUT[28]` to
`u_row_buffer.u_bank0.group_mismatch[3]`. The reset recovery check, release
1.0's worst path, now has +4.70 ns, because the resets are distributed by
planned buffer trees (Samphire-PUE Specification, section 11). The worst
hold path of the base and A1 is the SRAM address input from
`u_relabel[2].u_stage.label_write_address[3]` to its macro (+0.065 ns), and
that of the ECO revision the SRAM test input from
`u_row_buffer.u_bank1.bist_addr_q[7]` to its macro's `A_BIST_ADDR[7]`
(+0.104 ns). Run 10 lists the worst path of every class for all three
levels.

Sign-off report excerpts of run 10 (release bars):

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS samphire_pue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_a1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_a1
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue_a1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clean checkout that stands alone,
where the locked limits have no original to compare with. In the project's
work tree `signoff lock` gives LOCK PASS, and CI compares the lock.

## Register skew

Run 09 recorded 194 ps of register skew at the slow corner from
`make clock-report`, where the sign-off command's `clock_skew_ns` read
254 ps. Both count the same sinks, the rising-edge registers of `core_clk`,
without the SRAM clock pins (which the clock report lists apart) and without
the clock gates. They differed only in the parasitics. The clock report
timed every corner on one nominal extraction of the routed DEF, while the
sign-off command times its slow corner with the capacitance scaled by 1.12
and its fast corner by 0.88. The clock report now reads each corner's scaled
SPEF and gives the sign-off command's figure: 254 ps on run 09's layout,
which missed the specification's 200 ps by 54 ps. In run 10, with the spare
cells and the planned reset trees, the skew is 177 ps for the base and A1
and 179 ps for the ECO revision, within the limit.

## Status

Release 1.1 is signed off: SIGNOFF PASS for all three levels in run 10 with
`--release`, both modes at the slow, typical and fast corners. The sign-off
command (`signoff`, version 1.6d) is the project's sign-off and must be
installed; only SIGNOFF PASS counts. signoff/pending holds no row of the
sign-off command's checks.

RTL freeze is declared at commit 3e4b229, and the base RTL has not changed
since. The outline is fixed since commit 990ae62 (Samphire-PUE
Specification, section 10), and the locked goals on die area and aspect
ratio hold it.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, spare cell islands, reset
trees, clock tree, routing and GDS; the loop restructure with its lockstep
comparison; the ECO revision and revision A1, each with its patch, layout
script, equivalence proof and sign-off; hand-off views of all three levels
and their comparison with sign-off; the pin order of every edge
(Samphire-PUE Integration Notes, section 9) and the spare islands (section
10); the project's own scripts (scan shift through every chain, four-state
check of the control outputs after reset, floorplan, scan and spare cell
targets, hand-off view check, metal difference of A1 against the base,
clock, loop, reset, utilization and worst path reports). The findings of
the reviews, V1 to V6 of runs 07 and 08 and W1 to W5 of release 1.0, are
closed with their fixes and covering runs (Samphire-PUE Design Review). The
design is flat, so flat timing across a hierarchy does not apply. The kit's
extra DRC rules ran clean in run 03 and are left out from then on.

Open and listed:

- six mutants survive in each level, although the bars are met (run 11,
  Surviving mutants). One is proved equivalent from reset. One changes the
  ports in the `memtest` run, the pixel fields of a flagged row and the
  cycle in which a fail flag rises, and waits for a better test. One is
  caught by the design's own assertions, which the mutant check removes, and
  three are undecided;
- a row flagged in error during an SRAM test would not be caught, since the
  pixel fields of rows flagged by a test are undefined;
- the reset values of A1 are seen at the ports only through the staging
  registers. The frame set and each relabel stage's copy of `VOTE_MIN` are
  reloaded at every frame start before they are used, so a netlist that
  kept their base values would pass the A1 testbench. Only the equivalence
  proofs of the A1 netlist against the A1 RTL cover them.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks and the proof of
the SRAM test clock gates with their bad inputs, the lockstep of every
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
the sign-off command's output and run after it.

Synthesis, layout, simulation and equivalence run in the tools named in
[tools/README.rst](tools/README.rst), with OpenROAD, KLayout, Python 3 and
the IHP SG13G2 PDK at `$PDK_ROOT`. The sign-off command runs the testbench
in Verilator itself.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model, testbench and its SRAM macro models |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, grid, scan, placement, spare cell, reset tree, clock tree, routing and revision scripts |
| scripts/ | floorplan check, GDS merge, reports, view comparison, metal difference |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
| eco/ | RTL and testbench patch and design description of the ECO revision |
| a1/ | RTL and testbench patch and design description of revision A1 |
| tests/ | lockstep references (first-written loop, release 1.1 RTL of each level), scan shift bench, proof of the SRAM test clock gates, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
