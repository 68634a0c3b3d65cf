# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 09](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 09.

Two revisions ship from one layout. The base revision (`samphire_pue`)
absorbs an invalid pixel's maximum costs. The ECO revision
(`samphire_pue_eco`) holds each pass's vector across an invalid pixel and
grades the pixel 3. It is made by a script on the routed base database, with
its RTL and testbench change as a patch in eco/.

## Release 1.0

Release 1.0 is commit 9125233. From a clean checkout of it, with an empty
build folder, one `make release` rebuilt both revisions to GDS, ran the
project's own checks, built and checked the hand-off views of both, and
gave SIGNOFF PASS for `samphire_pue` and `samphire_pue_eco` at the sign-off
command's release bars, in 20 minutes (run 09). The figures
below come from that run. runs/signoff.csv was written beforehand with
`--record` by `make signoff` on a clean checkout of ceb11e6, which has the
same design and flow inputs, because the release bars compare a run with
the record and the command refuses both in one run.

## Targets and results

Figures come from the sign-off command in run 09 unless the row names a
make target. Earlier runs are in runs/runs.rst.

| Target | Specification | Base | ECO |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.252 ns | +0.271 ns |
| hold, fast corner | slack >= 0 | +0.100 ns | +0.096 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.638 / +0.100 ns | +16.638 / +0.108 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | every row of every run within its bound | same |
| cells | about 30,000 | 23,547 synthesized at R = 3 (nearest of 1 to 3, run 01); 25,705 with kept registers | 25,931 synthesized |
| utilization | 52% | 52.06% routed (`make utilization`) | 52.20% routed |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged |
| register clock skew, slow | <= 200 ps | 254 ps (`make clock-report` on the sign-off parasitics, and the sign-off command's `clock_skew_ns`), missed; SRAM clock pins lead by 285 ps on average | 253 ps, missed |
| static IR drop | <= 3% per rail | 0.053% | 0.077% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean |
| power, workload, typical | not specified | 63.7 mW | 63.5 mW |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.35 ns kept for the late change | +1.257 / +1.797 / +1.459 ns on the sign-off parasitics (`make path-report`) | +0.967 / +1.576 / +1.169 ns |
| lockstep with the first-written loop | every beat equal | 256,566 beats over 11 runs, 0 differences | not applicable |
| late change size | at most 600 cells added or moved | not applicable | 308 added or moved (233 added, 75 moved, 101 resized) |
| frozen macros, pins, clock tree, grid | unchanged | not applicable | ports, pins, pin order, outline, clock tree unchanged |
| coverage | 90% of lines and branches | 99.4% lines, 99.2% branches, no exclusions | 99.4%, 99.2% |
| mutants | sign-off bars | 28 of 30, 16 of 20 | 28 of 30, 16 of 20 |

The worst setup path of the base revision is the reset recovery check from
`u_core_reset_sync.released` to `u_row_buffer.capture[126]` (+0.252 ns), and
of the ECO revision the SRAM read from `u_row_buffer.u_bank0.u_macro/A_DOUT[27]`
to `u_row_buffer.u_bank0.group_mismatch[3]` (+0.271 ns). The worst hold path
of the base revision is the scan shift path from `u_reverse_pass.agg[1]` to
the scan input of `u_row_buffer.capture[90]` (+0.100 ns), and of the ECO
revision the SRAM input path from `u_row_buffer.u_bank0.bist_ren_q` to the
macro's `A_BIST_REN` (+0.096 ns). Run 09 lists the worst path of every class.

Sign-off report excerpts of run 09 (release bars):

    signoff 1.6d: samphire_pue (block, ihp-sg13g2); logs in build/signoff/samphire_pue
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS samphire_pue: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS samphire_pue_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in a clean checkout that stands alone,
where the locked limits have no original to compare with. In the project's
work tree `signoff lock` gives LOCK PASS, and CI compares the lock.

## Register skew

Run 09 recorded 194 ps of register skew at the slow corner from
`make clock-report`, where the sign-off command's `clock_skew_ns` read
254 ps. Both count the same sinks: the 4,331 rising-edge registers of
`core_clk`, without the ten SRAM clock pins (which the clock report lists
apart) and without the clock gates. They differed only in the parasitics.
The clock report then timed every corner on one nominal extraction of the
routed DEF, while the sign-off command times its slow corner on the same
extraction with the capacitance scaled by 1.12, and its fast corner by
0.88. How a latency is taken does not matter here. The sign-off command
takes the midpoint of the early and late arrival with the 5% derates, and
the clock report the late arrival with the derates taken off, and both gave
197 ps at the typical corner, where both read the nominal capacitance. The
clock report now reads each corner's scaled SPEF, and on run 09's base
layout it gives arrivals from 2.234 to 2.488 ns, a mean of 2.356 ns and
254 ps of skew at the slow corner, the sign-off command's own figures, and
145 ps at the fast corner where it gave 176 ps. The specification's 200 ps
at the slow corner is missed by 54 ps. The loop report reads the slow SPEF
too, and now gives the path report's loop slacks within 2 ps.

## Status

Release 1.0 is signed off: SIGNOFF PASS for `samphire_pue` and
`samphire_pue_eco` in run 09 with `--release`, both modes at the slow,
typical and fast corners. The sign-off command (`signoff`, version 1.6d) is
the project's sign-off and must be installed; only SIGNOFF PASS counts.
signoff/pending holds no row of the sign-off command's checks. Under keys
of the project's own it lists the register skew at the slow corner, which
the sign-off command does not judge against the specification, and the
hand-off views' comparison of each revision.

RTL freeze is declared at commit 3e4b229, and the RTL has not changed since.
The outline is fixed since commit 990ae62 (Samphire-PUE Specification,
section 10), and the locked goals on die area and aspect ratio hold it.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, clock tree, routing and GDS;
the loop restructure with its lockstep comparison; the ECO revision with its
patch, layout script, equivalence proof and sign-off; hand-off views of both
revisions (`make handoff`, `make eco-handoff`) and the pin order of every
edge, the west edge by interface (Samphire-PUE Integration Notes, section
9); the project's own scripts (scan shift through every chain, four-state
check of the control outputs after reset, floorplan and scan targets,
hand-off view check, clock, loop, utilization and worst path reports). The
findings V1 to V6 of the review of runs 07 and 08 are closed with their
fixes and covering runs (Samphire-PUE Design Review). The SRAM test now
meets a macro with a stuck read bit in every macro, and rows flagged by an
SRAM test are compared on what Samphire-PUE Interface, section 8,
specifies. The design is flat, so flat timing across a hierarchy does not
apply. The kit's extra DRC rules ran clean in run 03 and are left out from
then on.

Open and listed:

- six mutants survive in each revision, although the bars are met. None
  changes an output port in any run, and no port-level test was found for
  them (run 06 gives each reason). Mutant 12 of that run is now caught by
  the memtest run's tests with a stuck read bit;
- a row flagged in error during an SRAM test would not be caught, since the
  pixel fields of rows flagged by a test are undefined;
- register skew at the slow corner is 254 ps on the sign-off command's
  parasitics, above the 200 ps of Samphire-PUE Specification, section 11
  (Register skew, above). Run 09 recorded 194 ps from nominal parasitics;
- the hand-off Liberty models ask up to 40.3 ps more hold margin of the
  ingress inputs than the layout needs (`s_axis_tvalid`, slow corner), and
  carry no arc for `core_rst_n` and `readout_rst_n`. Every other port
  figure is within 10 ps of the sign-off timing (`make views-compare`,
  Samphire-PUE Integration Notes, section 8). Both stand in
  signoff/pending.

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
project's scripts and signs off both revisions, and `make release` does the
same at the sign-off command's release bars. `make signoff
SIGNOFF_FLAGS=--record` writes runs/signoff.csv. `make path-report` gives
the worst path of each path class on the sign-off parasitics, and
`make views-compare` the largest difference of the hand-off timing views
from the sign-off port timing by port class. Both read the sign-off
command's output and run after it.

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
| flow/ | floorplan, grid, scan, placement, clock tree and routing scripts |
| scripts/ | floorplan check, GDS merge, reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records |
| eco/ | RTL and testbench patch and design description of the ECO revision |
| tests/ | lockstep reference, scan shift bench, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
