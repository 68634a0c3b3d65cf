# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros, closed at 120 MHz at the slow corner.

![Layout of the first full pass (run 03)](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws.

## Targets and results

Figures name their run (records in runs/) and commit. The layout figures are
those of the first full pass (run 03, flow at 28a9650, RTL at da6bb02); the
restructured loop and the later RTL fixes (84a3bb2 and after) are placed
but not yet routed or signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 8.333 ns, slack >= 0 | +0.405 ns (sign-off) | 03, 28a9650 |
| hold, fast corner | slack >= 0 | +0.098 ns (sign-off) | 03, 28a9650 |
| throughput | >= 0.83 pixels per clock | 0.8334 | bench workload, 2830563 |
| latency | <= (3 + R) row periods, 38.4 us at R = 3 | within bound in every passing run; two runs open | bench, 2830563 |
| cells | about 30,000 | 23,547 synthesized at R = 3 (nearest of 1 to 3) | 01, da6bb02 |
| utilization | 52% | 53.95% routed (run 03); 50.3% placed on the new outline (run 04) | 03, 04 |
| outline | near 4.5:1 | 3583.68 x 797.58 um die (4.49:1) | 03 |
| static IR drop | <= 3% per rail | 0.083% | 03 |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | 03 |
| DRC, LVS | clean | 0 violations, LVS clean | 03 |
| recurrence loop slack, placement | one cycle plus 0.35 ns for the late change | +1.866 / +2.191 / +1.416 ns (forward, reverse, top-down), from +1.168 / +1.047 / +0.984 | 02, 04 |
| lockstep with the first-written loop | every beat equal | 193,206 beats, 0 differences | make lockstep, 84a3bb2 |

## Status

Not signed off. The sign-off command (`signoff`, version 1.6d) is the
project's sign-off and must be installed; only SIGNOFF PASS counts.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, clock tree, routing and GDS
(run 03, every layout, timing and deck check of sign-off passed); the loop
restructure with its lockstep comparison; equivalence of the placed netlist.

Open, listed in signoff/pending:

- bench runs `latency` and `reset_readout` fail on the RTL (a frame start in
  mid-row does not tag its padded row last; a one-row frame ended by a
  readout reset fires an assertion in the relabel stage);
- mutants, coverage and gate simulation need every run to pass; with the
  open runs switched off in a scratch copy the mutants check caught 27 of
  30 and 15 of 20 (not the project's figure);
- the run record (runs/signoff.csv) waits for the next full pass.

Also open: the restructured RTL has not been routed or signed off, so RTL
freeze and the outline are not declared; the scan shift simulation through
every chain is not committed yet; the late functional change (ECO revision)
is not started; hand-off views are not built. The design is flat, so flat
timing across a hierarchy does not apply. The kit's extra DRC rules ran
clean in run 03 and are left out from then on, as at a release.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants), the lockstep and four-state checks with their bad inputs, the
flow through placement with the floorplan check, equivalence of the placed
netlist with the RTL and the early sign-off on the placed DEF. `make final`
builds the routed layout and GDS; `make signoff` rebuilds everything and
runs the sign-off command.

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
| tests/ | lockstep reference and bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
