# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of run 06](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for run 06.

## Targets and results

Figures name their run (records in runs/). The layout and sign-off figures
are those of run 06: RTL at freeze (3e4b229), fixed outline (990ae62),
sign-off recorded in 74fdc3f.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.297 ns (sign-off, func) | 06 |
| hold, fast corner | slack >= 0 | +0.085 ns (sign-off, func); +0.114 ns (shift) | 06 |
| scan shift at 25 MHz | slack >= 0 | +16.511 ns setup, slow | 06 |
| throughput | >= 0.83 pixels per clock | 0.8334 | bench workload, 06 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | every row of every run within its bound | bench, 06 |
| cells | about 30,000 | 23,547 synthesized at R = 3 (nearest of 1 to 3); 25,705 with kept registers | 01, 06 |
| utilization | 52% | 51.95% routed | 06 |
| outline | near 4.5:1 | 3678.72 x 816.48 um die (4.51:1) | 06 |
| register clock skew, slow | <= 200 ps | 198 ps (`make clock-report`); SRAM clock pins lead by 229 ps on average | 06 |
| static IR drop | <= 3% per rail | 0.073% VDD, 0.072% VSS | 06 |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | 06 |
| DRC, LVS | clean | 0 violations, LVS clean | 06 |
| power, workload, typical | not specified | 63.4 mW | 06 |
| recurrence loop slack, slow | one cycle plus 0.35 ns for the late change | +1.698 / +1.783 / +1.753 ns routed (forward, reverse, top-down); +1.168 / +1.047 / +0.984 ns placed before the restructure | 02, 04, 06 |
| lockstep with the first-written loop | every beat equal | 216,886 beats over 11 runs, 0 differences | make lockstep, 06 |
| coverage | 90% of lines and branches | 98.6% lines, 98.1% branches, no exclusions | 06 |
| mutants | sign-off bars | 27 of 30, 15 of 20 | 06 |

Sign-off report excerpts of run 06:

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS samphire_pue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

## Status

The base revision is signed off: SIGNOFF PASS in run 06, both modes at the
slow, typical and fast corners. The sign-off command (`signoff`, version
1.6d) is the project's sign-off and must be installed; only SIGNOFF PASS
counts. signoff/pending is empty.

RTL freeze is declared at commit 3e4b229. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed since commit
990ae62 (Samphire-PUE Specification, section 10).

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, clock tree, routing and GDS;
the loop restructure with its lockstep comparison; the project's own scripts
(scan shift through every chain, four-state check of the control outputs
after reset, floorplan and scan targets, clock and loop reports,
utilization). The design is flat, so flat timing across a hierarchy does
not apply. The kit's extra DRC rules ran clean in run 03 and are left out
from then on, as at a release.

Open:

- the late functional change (ECO revision, `samphire_pue_eco`) and its
  sign-off;
- hand-off views (LEF, Liberty, SPEF, SDC) and the pin order lists for both
  neighbours;
- eight mutants survive, although the bars are met. None changes an output
  port in any run, and no port-level test was found for them (run 06
  gives each reason);
- no testbench run ends an SRAM test early, although the interface
  specifies it.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks with their bad inputs, the
flow through placement with the floorplan check, equivalence of the placed
netlist with the RTL and the early sign-off on the placed DEF. `make final`
builds the routed layout and GDS; `make signoff` rebuilds everything and
runs the project's scripts and the sign-off command.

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
| tests/ | lockstep reference, scan shift bench, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
