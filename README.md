# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 07](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 07.

Two revisions ship from one layout. The base revision (`samphire_pue`)
absorbs an invalid pixel's maximum costs. The ECO revision
(`samphire_pue_eco`) holds each pass's vector across an invalid pixel and
grades the pixel 3. It is made by a script on the routed base database, with
its RTL and testbench change as a patch in eco/.

## Targets and results

Figures name their run (records in runs/). The base figures are those of run
07 (layout of commit 55ee362, RTL at freeze 3e4b229), the ECO figures those
of run 08 (commit 0d93a8c), both from the sign-off command unless the row
says otherwise.

| Target | Specification | Base, run 07 | ECO, run 08 |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.311 ns | +0.291 ns |
| hold, fast corner | slack >= 0 | +0.114 ns | +0.117 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.472 / +0.116 ns | +16.472 / +0.117 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | every row of every run within its bound | same |
| cells | about 30,000 | 23,547 synthesized at R = 3 (nearest of 1 to 3, run 01); 25,705 with kept registers | 25,931 synthesized |
| utilization | 52% | 51.91% routed | 52.00% routed |
| outline | near 4.5:1 | 3678.72 x 816.48 um die (4.51:1) | unchanged |
| register clock skew, slow | <= 200 ps | 175 ps (`make clock-report`); SRAM clock pins lead by 261 ps on average | 174 ps |
| static IR drop | <= 3% per rail | 0.062% | 0.061% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean |
| power, workload, typical | not specified | 63.6 mW | 63.5 mW |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.35 ns kept for the late change | +1.363 / +1.646 / +1.534 ns (`make loop-report`); +1.168 / +1.047 / +0.984 ns placed before the restructure (run 02) | +1.110 / +1.415 / +1.249 ns |
| lockstep with the first-written loop | every beat equal | 216,886 beats over 11 runs, 0 differences | not applicable |
| late change size | at most 600 cells added or moved | not applicable | 196 added, 13 moved, 16 resized |
| frozen macros, pins, clock tree, grid | unchanged | not applicable | ports, pins, pin order, outline, clock tree unchanged |
| coverage | 90% of lines and branches | 98.6% lines, 98.1% branches, no exclusions | 98.6%, 98.2% |
| mutants | sign-off bars | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 |

Sign-off report excerpts of runs 07 and 08:

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS samphire_pue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS samphire_pue_eco: 30 passed; not applicable: rebuilt, levels, faults, record

## Status

Both revisions are signed off: SIGNOFF PASS for `samphire_pue` in run 07
and for `samphire_pue_eco` in run 08, both modes at the slow, typical and
fast corners. The sign-off command (`signoff`, version 1.6d) is the
project's sign-off and must be installed; only SIGNOFF PASS counts.
signoff/pending is empty.

RTL freeze is declared at commit 3e4b229. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed since commit
990ae62 (Samphire-PUE Specification, section 10).

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, clock tree, routing and GDS;
the loop restructure with its lockstep comparison; the ECO revision with its
patch, layout script, equivalence proof and sign-off; hand-off views of both
revisions (`make handoff`, `make eco-handoff`) and the pin order of both
neighbours (Samphire-PUE Integration Notes, section 9); the project's own
scripts (scan shift through every chain, four-state check of the control
outputs after reset, floorplan and scan targets, hand-off view check, clock
and loop reports, utilization). The design is flat, so flat timing across a
hierarchy does not apply. The kit's extra DRC rules ran clean in run 03 and
are left out from then on, as at a release.

Both revisions sign off from one clean rebuild. `make signoff` on a clean
checkout of commit 2cf06ea (30 minutes on this machine) gave SIGNOFF PASS
for `samphire_pue` with run 07's figures to the last digit. The ECO level
passed every check but `record`, because its new size goal was missing from
runs/signoff.csv. Once commit d6cb41c had recorded it, the ECO sign-off ran
again on the same rebuild and gave SIGNOFF PASS (30 checks). The testbench
gained SRAM test edge cases after that (commits 78be7c5 and 79d5055), and the
sign-off command's bench, gate simulation, mutant and coverage checks then
passed again on both revisions' layouts, with the same figures.

Open and listed:

- six mutants survive in each revision, although the bars are met. None
  changes an output port in any run, and no port-level test was found for
  them (run 06 gives each reason). Mutants 12 and 95 of that run are now
  caught by the memtest run, 12 by its tests with a stuck read bit in each
  macro, which the bench's macro models allow (tb/sram_fault_models.sv).

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks with their bad
inputs, the flow through placement with the floorplan check, equivalence of
the placed netlist with the RTL and the early sign-off on the placed DEF,
and for the ECO revision its function checks and early sign-off on its
synthesized netlist. `make final` builds the routed base layout and GDS,
`make eco-final` the ECO layout on it, and `make handoff` and
`make eco-handoff` their views. `make signoff` rebuilds everything, runs the
project's scripts and signs off both revisions.

Synthesis, layout, simulation and equivalence run in the tools named in
[tools/README.rst](tools/README.rst), with Verilator, OpenROAD, KLayout,
Python 3 and the IHP SG13G2 PDK at `$PDK_ROOT`.

## Contents

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | reference model and testbench |
| constraints/ | SDC of the func and shift modes |
| flow/ | floorplan, grid, scan, placement, clock tree and routing scripts |
| scripts/ | floorplan check, GDS merge, reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
| eco/ | RTL and testbench patch and design description of the ECO revision |
| tests/ | lockstep reference, scan shift bench, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
