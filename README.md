# Samphire-PUE

Samphire-PUE is the spatially regularized phase-unwrapping engine of an
automotive iToF depth processor. It takes rows of 640 pixels with 60 MHz and
80 MHz phases over AXI4-Stream, scores the four 80 MHz wrap counts, smooths
the scores with forward, reverse and top-down passes, decides the wrap,
re-decides doubtful pixels in three relabel stages and sends a 14-bit
distance in raster order. It is one flat block in IHP SG13G2 with ten
single-port SRAM macros. It is specified at 120 MHz (`core_clk` 8.333 ns,
`readout_clk` 10 ns), and release 1.3 is its speed grade 10% faster,
`core_clk` 7.5 ns (133.3 MHz) and `readout_clk` 9.0 ns (111.1 MHz), at the
slow corner with 5% OCV. Release 1.4 adds derivative D1, the same block in
the 2:1 outline of the depth processor's second chip, release 1.5
rebuilds the clock tree and the scan stitching of every level, and release
1.6 mends four faults at the ports in the RTL that every level shares.

![Layout of run 16](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for the record
run of a87d04e (run 16), the base layout of release 1.6. The white frames
are the 28 islands of spare cells. D1's picture is in
doc/images/samphire_pue_d1_layout.png and Samphire-PUE Integration Notes,
section 11.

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

## Release 1.6

Release 1.6 is commit 43f73eb. It mends four faults that release 1.5
shows at the ports, each at its cause in the base RTL, and adds for each a
case to the testbench that fails on release 1.5's RTL and passes on release
1.6's (runs/16-release-1.6.rst, sections 1 and 2):

- a pause in the input after row y + R held row y, because the back end
  drained only 64 bubble steps after a row. The drain is now up to 768
  steps, the first 64 at once and the rest once the input has been idle
  for 32 clocks (Samphire-PUE Specification, section 5);
- a frame ended by a frame start with no row open was not flushed, so its
  last rows waited for the next frame's. The last row of such a frame is
  now tagged last once the back end has begun it, and the flush carries the
  frame out (Specification, section 6);
- the SRAM test did not hold the front end, which took pixels, opened
  frames and left every later row flagged. The FIFO pop and the row
  assembly are now held with the steps (Specification, section 13);
- a fall of `mem_test_en` at edges 2053 to 2056 that had ended by edge 2057
  was ignored and `mem_test_done` rose. Such a test now ends at edge 2058
  without `mem_test_done`, and a new test starts there (Samphire-PUE
  Interface, section 8).

The mends change the netlist (21,437 cells after synthesis, 91 more than
release 1.5's), so every level was laid out again by the flow: the base,
the ECO revision and A1 made again by their scripts on the new base, D1
and D1-ECO. No ECO or metal-change script or patch fell out of use, since
the late change and A1 are made again by their own scripts on the new
bases, so none had to be set aside. The constraints, clocks, outlines,
pin edges and order, macro placement and flow are release 1.5's, and its
scripts placed the pins, the grid, the spare islands (28 now, 31 before)
and the clock tree again from the new netlist. The pin placer put every
ingress pin 93.6 um further east in the base and 9.6 um in D1, and D1's
egress pins 24.0 um further west, and the scan pins follow the new chains,
so a chip built for release 1.5 must wire these ports again (Samphire-PUE
Integration Notes, sections 9 and 11). The
lockstep of the loop against the first-written recurrence step passes over
the full testbench. The comparison with release 1.1 is now made against
release 1.1 with the four mends ported into its files
(tests/release_1_1/mends.patch), which matches at every edge at every
level. Against release 1.1 as released, `make lockstep-release-plain`
finds differences in five of the twelve runs, none before a mend first
acts, and where only the drain or the frame cut acted the output beats are
the same in value and order (runs/16-release-1.6.rst, section 3).

From a clean checkout of the release commit, with an empty build folder,
one `make release` rebuilt all five levels to GDS, ran the project's own
checks, built and compared every level's hand-off views, and gave SIGNOFF
PASS at the sign-off command's release bars for `samphire_pue`,
`samphire_pue_eco`, `samphire_pue_a1`, `samphire_pue_d1` and
`samphire_pue_d1_eco`, in 72 min 44 s (run 16), beside CI and the kit's
extra DRC rules. runs/signoff.csv was written beforehand with `--record`
by `make signoff` on a clean checkout of a87d04e (73 min 47 s, SIGNOFF
PASS at all five levels), and the release commit only adds that record.
`make layout-compare` found the release build's routed DEF and GDS equal
to the record build's at every level. CI passed on a clean clone of
43f73eb in 29 min 49 s (empty HOME) beside the release run, and on a87d04e
in 28 min 5 s beside the record run. The kit's extra DRC rules found no
marker on any level (`make drc-extra` on the record run's layouts).

Erratum to the release commit's documents: Samphire-PUE Interface,
section 7, there says that `s_axis_tready` falls by the third `readout_clk`
edge of a core reset. It can take beats on four edges, as the documents of
this commit state. This commit's documents also define a pause and the
padding allowance of the latency bound and settle five further points of
the interface (Interface, sections 3, 6, 7 and 8, Specification, sections 5
and 6, Integration Notes, section 3). The netlists and layouts are
unchanged.

Release 1.5's targets hold at every level, as follows (the record run's
routed layouts; `make clock-report`, the sign-off command's power figures
and `make hold-buffers`).

| Figure (slow corner unless stated) | Target | Release 1.5, base / D1 | Release 1.6, base / D1 |
|---|---|---|---|
| mean register insertion, `core_clk` | at most 2.60 / 2.20 ns | 2.468 / 2.035 ns | 2.497 / 2.045 ns |
| slow less fast | at most 1.60 / 1.35 ns | 1.377 / 1.130 ns | 1.386 / 1.148 ns |
| cells from the port to a register | at most 16 | 10–15 / 9–12 | 11–15 / 9–11 |
| register skew, slow (sign-off, every corner) | at most 200 ps | 164 / 170 ps | 173 / 160 ps (173 / 186 ps) |
| clock network, `workload`, typical | at most 9.4 / 9.0 mW | 8.879 / 8.568 mW | 8.533 / 8.489 mW |
| block power, `workload`, typical | at most 56.5 mW (locked) | 55.593 / 55.196 mW | 55.281 / 55.177 mW |
| hold buffers (on scan paths) | at most 700 (350) / 780 (420) | 354 (87) / 630 (154) | 368 (107) / 544 (140) |
| setup slack, `core_clk` | at least 0 | +0.314 / +0.356 ns | +0.264 / +0.451 ns |
| hold slack, fast | at least 0 | +0.107 / +0.099 ns | +0.101 / +0.090 ns |
| recurrence loops (forward, reverse, top-down) | at least 0.40 / 0.40 / 0.55 ns | +1.235 / +0.968 / +1.143 and +1.264 / +1.281 / +1.005 ns | +0.784 / +1.328 / +0.739 and +1.221 / +1.430 / +0.882 ns |
| late change size | at most 600 cells added or moved | 191 (ECO) / 260 (D1-ECO) | 203 (ECO) / 250 (D1-ECO) |

## Release 1.5

Release 1.5 is commit d3025c7. It rebuilds the clock distribution and the
scan stitching of every level (Samphire-PUE Architecture, section 15, and
Specification, sections 9, 11 and 11.1), with release 1.4's RTL, testbench,
constraints, clocks, outlines, pins, macro placement, grid and spares. From
a clean checkout of the release commit, with an empty build folder, one
`make release` rebuilt all five levels to GDS, ran the project's own
checks, built and compared every level's hand-off views, and gave SIGNOFF
PASS at the sign-off command's release bars for `samphire_pue`,
`samphire_pue_eco`, `samphire_pue_a1`, `samphire_pue_d1` and
`samphire_pue_d1_eco`, in 66 min 6 s (run 15). runs/signoff.csv was
written beforehand with `--record` by `make signoff` on a clean checkout of
22b6ad0 (51 min 27 s, the two chains side by side, SIGNOFF PASS at all five
levels). The release commit only moves two of the router's own options out
of the late change's and A1's scripts into their make includes, and the
ECO, D1-ECO and A1 layouts that it builds equal 22b6ad0's byte for byte.
CI passed on a clean clone of d3025c7 in 22 min 15 s (empty HOME), beside
the release run, and on 15b4c13 in 19 min 43 s.

The clock targets of release 1.5 are met at the base and D1, as follows
(`make clock-report` on the record run's routed layouts, the clock network
and block power from the sign-off command's power figures of that run, and
the hold buffers by `make hold-buffers` on it). D1's skew moved from 169
ps on run 15's working build to 170 ps with its two antenna diodes.

| Figure (slow corner unless stated) | Release 1.4, base / D1 | Target | Release 1.5, base / D1 |
|---|---|---|---|
| mean register insertion, `core_clk` | 3.236 / 2.677 ns | at most 2.60 / 2.20 ns | 2.468 / 2.035 ns |
| slow less fast | 1.946 / 1.575 ns | at most 1.60 / 1.35 ns | 1.377 / 1.130 ns |
| cells from the port to a register | 18–23 / 17–21 | at most 16 | 10–15 / 9–12 |
| register skew | 136 / 175 ps | at most 200 ps | 164 / 170 ps |
| clock network, `workload`, typical | 10.40 / 9.95 mW | at most 9.4 / 9.0 mW | 8.879 / 8.568 mW |
| block power, `workload`, typical | 57.26 / 56.69 mW | at most 56.5 mW (locked) | 55.593 / 55.196 mW (sign-off) |
| hold buffers (on scan paths) | 1,003 (581) / 1,118 (702) | at most 700 (350) / 780 (420) | 354 (87) / 630 (154) |

The tree is a trunk of 16-size buffers on Metal4 and Metal5 at twice the
width and spacing, leaf trees of at most eight loads a net at equal depth,
gate taps and SRAM drivers fed up to four trunk buffers ahead of their
drop, and roots balanced on global routes and twice more on OpenROAD's
extraction after routing. The SRAM lead's window was derived again by its
four bounds on the new trees (Specification, section 12.1): 0.29 to 1.67 ns
(base) and 0.30 to 2.14 ns (D1) at the slow corner, with the routed lead at
0.79 to 1.01 ns and 0.81 to 1.15 ns. The scan chains are stitched again by
clock leaf in the clock-tree stage, with the spare flops asserted off every
chain, and the chain items of the floorplan check run on the clock-tree and
routed layouts (`make check-chains`). The late change's repair is held to
the change's own cells and nets (Specification, section 14): 191 cells
added or moved at the ECO level and 260 at D1-ECO, against 1,030 and 821
while its repair worked on the whole design (runs/15-release-1.5.rst,
section 8). runs/15-release-1.5.rst holds the floor, the candidates, the
decided tree, before and after tables, the late change and the record run.

Release 1.4's D1 and D1-ECO layouts now have DEF and GDS digests beside
release 1.3's (runs/release-1.4-digests.tsv, from the release build of
e844dc4). Releases 1.0 to 1.4 stay buildable at their own commits: 9125233
(1.0), 1ec8e8a (1.1), fb2c2dd (1.2), 9a6415c (1.2.1), 340eefc (1.3) and
e844dc4 (1.4). Each is rebuilt in a clean clone of its commit that stands
alone, with an empty build folder, by `make release` in that clone, under
its own locked limits and testbench, where the lock check does not apply.
The layouts of releases 1.3 and 1.4 are released masks, so the clone's
routed DEF and GDS are then checked from the current checkout with `make
release-digests RELEASE=1.3 BUILD=clone/build` or `RELEASE=1.4`, which only
reads that folder. Release 1.5's layouts are new masks, so its release run
compares none of them with these digests.

Open for release 1.5, besides the list under Status:

- the kit's extra DRC rules are left out of the sign-off configurations,
  as at every release, and are run by `make drc-extra` once a release on
  the record run's layouts, which the release run rebuilds (table below);
- the floor is reported on placement wires, which are faster than the
  global routes that the balance uses;
- the late change's repair now leaves the base's own paths as they stand,
  and on its global-route estimate some of them are short of the slack
  that it keeps in hand (-0.091 ns in the base, -0.225 ns in D1, into
  `u_cost_unit.costs`); they meet timing on the extracted wires that
  sign-off times (+0.314 and +0.356 ns at the ECO levels);
- the late change's trial on the clock-tree copies holds its hold repair
  to the change as well, so it shows the hold misses that the base's later
  stages repair (-0.121 ns at 38 ends in the base's copy, -0.552 ns at 267
  in D1's); the trial is judged on loop setup alone;
- the chain delays of the clock record and the DEF comparison of the late
  change's moved cells come from session scripts, not make targets.

## Release 1.4

Release 1.4 is commit e844dc4. It adds derivative D1, the same block in the
outline of the depth processor's second chip, whose floorplan leaves it a
column at most 2,451 um wide between the phase engine and the depth filter.
D1's die is 2,450.88 x 1,202.04 um (2.04:1), with the pairs of SRAM macros
in two tiers (Samphire-PUE Specification, section 10.1). Its netlist,
constraints, clocks and targets are release 1.3's, and only the layout
differs. Two D1 levels are signed off: `samphire_pue_d1`, the base function,
and `samphire_pue_d1_eco`, the late change made by its script on D1's routed
database. D1 has no A1 revision. D1's layout picture, pin order, clock
arrivals and feed points are in Samphire-PUE Integration Notes, section 11.
From a clean checkout of e844dc4, one `make release` gave SIGNOFF PASS at
the release bars for all five levels in 58 min 26 s (run 14), and CI passed
on a clean clone in 21 min 44 s; its closure record is
runs/14-release-1.4.rst.

Every level is signed off at release 1.3's speed grade, and the specified
clocks are timed on each routed level by `make faster-clocks`. Samphire-PUE
Integration Notes, section 3, gives the figures to use at either grade. A
readout faster than 1.109 core periods is not part of either grade, because
trailing rows then miss the latency bound (Samphire-PUE Design Review, row
Z1).

## Targets and results

Figures come from the sign-off command in the record run of a87d04e (run
16), whose layouts the release run rebuilds, unless the row names a make
target, which then ran on those layouts. Release 1.5's figures are in
runs/15-release-1.5.rst and the table of section 1 above, and earlier runs
are in runs/runs.rst.

| Target | Specification | Base | ECO | A1 |
|---|---|---|---|---|
| power, `workload` run at the 9 ns readout, typical corner | <= 56.5 mW | 55.281 mW (55.593 in release 1.5) | 55.191 mW | 55.269 mW |
| core_clk setup, slow corner, 5% OCV | 7.5 ns, slack >= 0 | +0.264 ns | +0.264 ns | +0.264 ns |
| hold, fast corner | slack >= 0 | +0.101 ns | +0.101 ns | +0.101 ns |
| the specified clocks, 8.333 / 10 ns (`make faster-clocks`) | slack >= 0 | setup +1.097 ns, hold +0.101 ns | +1.097 / +0.101 ns | +1.097 / +0.101 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.604 / +0.101 ns | +16.603 / +0.101 ns | +16.603 / +0.101 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 | 0.8334 |
| core's sustained rate, readout at 6 ns (`fast_readout`) | >= 0.834 pixels per clock | 0.9877 | 0.9877 | 0.9877 |
| latency | <= (3 + R) row periods, 34.56 us at R = 3 at the grade; where the core sets the pace, the longer of that and (R + 2) row periods plus 768 clocks | every row of every run within its bound, with the pause before row y + R + 1 and the frame cut of release 1.6's cases, worst 34,117.0 of 34,560 ns (`resets`); `fast_readout` worst 29,446.0 of 30,060 ns, and 286.0 ns over plain (3 + R) row periods (listed, `make latency-row-periods`); RTL runs | same | same |
| cells | about 30,000 | 21,437 synthesized | 21,680 synthesized | 21,592 synthesized |
| utilization | 52% | 50.73% routed | 50.82% | 50.73% |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged | unchanged |
| register clock skew, slow | <= 200 ps | 173 ps (`make clock-report`; the SRAM clock pins apart, leading their capture registers by 0.74 to 0.99 ns) | 174 ps (sign-off) | 170 ps (sign-off) |
| static IR drop | <= 3% per rail | 0.073% | 0.073% | 0.073% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same | same |
| DRC, LVS | clean | 0 violations over 590 rules, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker (24 min 58 s) | 862 rules, no marker (26 min 48 s) | 862 rules, no marker (24 min 48 s) |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.40 / 0.40 / 0.55 ns kept for the late change | +0.784 / +1.328 / +0.739 ns (`make loop-report`) | +0.745 / +1.152 / +0.470 ns | +0.784 / +1.328 / +0.738 ns |
| the ECO on the clock-tree base (`make eco-trial`) | loop slack >= 0 before the base is routed | +0.703 / +1.236 / +0.530 ns | not applicable | not applicable |
| lockstep with the first-written loop | every beat equal | 338,486 beats over 12 runs, 0 differences (RTL) | not applicable | not applicable |
| lockstep with release 1.1 plus the mends (`make lockstep-release`, `eco-` and `a1-`) | every output port equal at every edge of both clocks | 695,226 core cycles over 12 runs, 0 differences (RTL); against release 1.1 as released, differences in 5 runs, each after a mend's first action (`make lockstep-release-plain`) | 708,294, 0 differences | 695,226, 0 differences |
| lockstep with release 1.1 plus the mends under random port traffic (`make lockstep-random`) | every output port equal at every edge of both clocks | 8 seeds in CI, 0 differences; the wrong top-down pass caught in 4 of 8 CI seeds | 8 seeds, 0 differences | 8 seeds, 0 differences |
| late change size | ECO at most 600 cells added or moved; A1 none | not applicable | 203 added or moved (203 added, 0 moved) | 0 added, removed, moved or resized, 88 nets routed again |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 420 in 28 islands, 1.65%, farthest cell 197.7 um (`make check-floorplan`) | kept | 23 used |
| coverage | 90% of lines and branches | 99.70% lines, 99.22% branches | 99.70%, 99.24% | 99.70%, 99.22% |
| mutants | sign-off bars | 28 of 30, 18 of 20; survivors `last_row_constant` (proved, run 13b), `step_no_reset` (proved in run 11), `label_bank_stuck` (proved, run 14b) and a stuck label write request of the last relabel stage (not proved, below) | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 |
| hand-off views against sign-off (`make views-compare`) | every port figure within 10 ps | 4.7 ps largest over 1,344 figures | 4.6 ps | 4.7 ps |

D1's targets are release 1.3's with the second chip's outline, and D1's
figures stand beside the base's below (the same record run, unless the row
names a make target).

| Target | Specification | Base | D1 | D1-ECO |
|---|---|---|---|---|
| outline | die at most 2,451 um wide and 3,003,700 um2, aspect 1.9 to 2.1 (D1); 4.4 to 4.6 (base) | 3678.72 x 816.48 um, 4.506 | 2450.88 x 1202.04 um, 2,946,056 um2, 2.039 | unchanged |
| utilization | 52% | 50.73% | 51.45% | 51.55% |
| core_clk setup, slow corner, 5% OCV | 7.5 ns, slack >= 0 | +0.264 ns | +0.451 ns | +0.451 ns |
| hold, fast corner | slack >= 0 | +0.101 ns | +0.090 ns | +0.090 ns |
| the specified clocks, 8.333 / 10 ns (`make faster-clocks`) | slack >= 0 | setup +1.097 ns, hold +0.101 ns | +1.284 / +0.090 ns | +1.284 / +0.090 ns |
| scan shift at 25 MHz, setup | slack >= 0 | +16.604 ns | +16.863 ns | +16.862 ns |
| recurrence loop slack, slow (forward, reverse, top-down) | 0.40 / 0.40 / 0.55 ns kept for the late change | +0.784 / +1.328 / +0.739 ns | +1.221 / +1.430 / +0.882 ns (`make d1-loop-report`) | +1.139 / +1.145 / +0.743 ns |
| the late change on the clock-tree copy (`make d1-eco-trial`) | loop slack >= 0 before the base is routed | +0.703 / +1.236 / +0.530 ns | +0.824 / +1.290 / +0.477 ns | not applicable |
| late change size | at most 600 cells added or moved | 203 (ECO) | not applicable | 250 added or moved (209 added, 41 moved) |
| register clock skew, slow | <= 200 ps | 173 ps | 160 ps (186 ps at the fast corner, the sign-off figure) | 187 ps (sign-off) |
| mean clock insertion at the registers, slow | at most 2.60 / 2.20 ns (release 1.5) | 2.497 ns | 2.045 ns | 2.046 ns (sign-off) |
| SRAM clock lead over the capture registers, slow (`make clock-report`) | within the window of Specification 12.1, 0.80 ns aimed | 0.74 to 0.99 ns | 0.88 to 1.10 ns | 0.88 to 1.10 ns |
| power, `workload` run at the 9 ns readout, typical corner | <= 56.5 mW | 55.281 mW | 55.177 mW | 55.091 mW |
| static IR drop | <= 3% per rail | 0.073% | 0.075% | 0.075% |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 420 in 28 islands, 1.65%, 197.7 um | 420 in 28 islands, 1.66%, 197.8 um (`make d1-check-floorplan`) | kept |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker (24 min 58 s) | 862 rules, no marker (17 min 56 s) | 862 rules, no marker (18 min 35 s) |
| throughput, latency, coverage, mutants | as the base | see above | 0.8334 pixels per clock; 99.70% lines, 99.22% branches; 28 of 30, 18 of 20 | as D1; 99.70% lines, 99.24% branches; 28 of 30, 19 of 20 |
| equivalence | netlist equal to its RTL | routed netlist equal to the synthesized one, every output and all 5,066 registers (the sign-off command's equiv check), and the synthesized netlist to the RTL (its rtl check) | the same checks on D1's netlists | the same checks, against the patched RTL |
| scan chains through every flop, four-state reset check on the netlist | every chain shifts; no control output unknown | passed (`make scan-shift`, `make check-chains`) | passed (`make d1-scan-shift`, `d1-check-chains`) | four-state check passed (`make d1-eco-xcheck-netlist`); the scan shift is run at the base levels only, as for the ECO |
| hand-off views against sign-off (`make views-compare`) | every port figure within 10 ps | 4.7 ps | 2.6 ps over 1,344 figures | 2.6 ps |

The worst setup path of the base is the cost unit's weighting, from
`u_cost_unit.weight_q[2]` into `u_cost_unit.costs[15]` (+0.264 ns), and its
worst hold path is the input port `s_axis_tdata[39]` into the ingress FIFO
(+0.101 ns). `make path-report` lists the worst path of every class.

Sign-off report excerpts of run 16's release run of 43f73eb (release
bars), trimmed to the main checks:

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

    signoff 1.6d: samphire_pue_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_eco
    PASS  slack        36 of 36 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_eco: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: samphire_pue_a1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_a1
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  frozen       6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_a1: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: samphire_pue_d1 (block, ihp-sg13g2); logs in build/signoff/samphire_pue_d1
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS samphire_pue_d1: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: samphire_pue_d1_eco (block, ihp-sg13g2); logs in build/signoff/samphire_pue_d1_eco
    PASS  slack        36 of 36 items passed
    PASS  frozen       5 of 5 items passed
    PASS  bench        16 of 16 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS samphire_pue_d1_eco: 31 passed; not applicable: rebuilt, levels, faults

The lock check is not applicable in a clean checkout that stands alone,
where the locked limits have no original to compare with. In the project's
work tree `signoff lock` gives LOCK PASS, and CI compares the lock.

## Status

Release 1.6 is signed off: SIGNOFF PASS for all five levels in run 16 with
`--release`, both modes at the slow, typical and fast corners, at the
grade's clocks of 7.5 and 9.0 ns. The sign-off command (`signoff`, version
1.6d) is the project's sign-off and must be installed; only SIGNOFF PASS
counts. signoff/pending holds no row of the sign-off command's checks. It
lists one miss of the project's own checks at the base and at D1, under
project keys (`latency_row_periods` and `latency_row_periods_d1`, below).

The RTL and the testbench are release 1.6's. The base RTL changed in
release 1.6 for the four port mends and before that in release 1.2, for
power alone (runs/11-release-1.2.rst, section 3). The lockstep against
release 1.1 with the four mends, under the testbench and under random port
traffic, holds every output port of every level equal in every cycle at the
grade's clocks, and against release 1.1 as released every difference comes
after a mend's first action (runs/16-release-1.6.rst, section 3). D1 has
the base's RTL, so its lockstep runs are the base's and the ECO's, and its own netlists are proved equal to the RTL. The base
outline is fixed since commit 990ae62 and D1's by the second chip
(Samphire-PUE Specification, sections 10 and 10.1), and the locked goals on
die area, width and aspect ratio hold both.

Closed: full-size RTL, reference model and testbench; synthesis with the
stage sweep; floorplan, grid, scan, placement, spare cell islands, reset
trees, clock tree with its gates among their sinks and the SRAM clock lead,
routing and GDS; the loop restructure with its lockstep comparison; the
power recovery of release 1.2 with its lockstep against release 1.1 and the
proof of the SRAM test clock gates; the ECO revision and revision A1, each
with its patch, layout script, equivalence proof and sign-off, and the ECO's
trial on the clock-tree base; hand-off views of every level at the
grade, corrected for the drive at their clock pins, and their comparison
with sign-off within 4.7 ps, resets included; the SRAM test flags against a
model of the march in every cycle; the fast-readout run and the core's
sustained rate; the timing of the routed base at the specified clocks
(runs/13-release-1.3.rst, section 4); the proof of the `last_row_constant`
mutant (run 13b); derivative D1 in two tiers with its floorplan check,
clock and reset trunks per tier, its late change tried on a clock-tree copy
and made on its routed database, its equivalence proofs, scan shift,
four-state check on its netlists and hand-off views (run 14); release
1.5's clock tree at every level (16-size trunk on Metal4 and Metal5,
equal-depth leaf trees, early taps, the floor report, balance on global
routes and after routing), the scan chains stitched again by clock leaf
with the chain checks on the clock-tree and routed layouts, the SRAM lead's
window on the new trees and the late change's repair held to the change
(run 15); the four port mends of release 1.6 with their testbench cases,
the comparison with release 1.1 plus the mends, and the new layout of
every level (run 16); the digests of the masks of releases 1.3 and 1.4, checked by
`make release-digests`; the pin order of every
edge (Samphire-PUE Integration Notes, sections 9 and 11) and the spare
islands (sections 10 and 11); the per-row latency table at another readout
(`make row-latency`, run 14a); the project's own
scripts (scan shift through every chain, four-state check of the control
outputs after reset, floorplan, scan and spare cell targets, hand-off view
check, metal difference of A1 against the base, layout comparison between
builds, clock, loop, reset, power, utilization, path class, faster-clock
and worst path reports, hold correlation of the flow with sign-off). The
findings of the reviews, V1 to V6, W1 to W5, P1 to P13, X1 to X5, Y1 to Y8,
Z1 to Z4 of release 1.3's plan, T1 to T3 of release 1.4's and K1 to K3 of
release 1.5's, have their
fixes and covering runs
(Samphire-PUE Design Review), with the open parts listed below. The design
is flat, so flat timing across a hierarchy does not apply.

Open and listed:

- with a readout faster than the core, rows leave up to 286.0 ns (38
  clocks) after (3 + R) row periods at the 7.5 ns core. No design of this
  schedule meets that bound where the core sets the pace, because the
  pipeline depth and the FIFO wait then come on top of the row periods. The
  testbench holds every run to the longer of (3 + R) row periods and (R + 2)
  row periods plus 768 clocks (Samphire-PUE Specification, section 5), and
  `make latency-row-periods` keeps the plain bound as a miss listed in
  signoff/pending at the base and at D1 (Design Review, row Y8);
- a readout period under 1.109 core periods (8.32 ns at the 7.5 ns core) is
  not part of the grade, since the trailing rows of a frame that a readout
  reset or the SRAM test ends with no row open then leave after the bound
  (row Z1). That limit
  was measured at the base level alone, for one way of ending a frame
  (runs/13a-bench-at-grade.rst), and `make row-latency` gives its per-row
  latencies (run 14a);
- the proof of `last_row_constant` covers the slice of four units with
  `scan_en` at 0 and free SRAM read words; the step from the slice to the
  top's ports is written reasoning, and the sign-off mutant check still
  counts the mutant as a survivor;
- the kills of the SRAM test's stuck write enables rest on the kit's macro
  model, which returns the written word on a write-through read and not the
  stored cell;
- no comparison of every register against release 1.1 is built (row P9);
- a row flagged in error during an SRAM test would not be caught, since the
  pixel fields of rows flagged by a test are undefined;
- the reset values of A1 are seen at the ports only through the staging
  registers, and only the equivalence proofs of the A1 netlist against the
  A1 RTL cover the frame set and the relabel stages' copies of `VOTE_MIN`;
- the random lockstep misses the deliberately wrong top-down pass in four
  of its eight CI seeds (three in release 1.5);
- the sign-off mutant check draws a new survivor in release 1.6, the last
  relabel stage's label write request stuck at 1 (`u_relabel[2]`,
  `step_odd & label_write_pending`). It rewrites the label word last
  written, at its own address, on every odd step, which by reasoning
  changes no port, but the project's relabel proof compares the macro pins
  and cannot show it, and no proof with the macros' contents was built.
  The other control survivor, `label_write_bank == 1'(b)` stuck at 1 in
  bank 0 of the same stage, is the `label_bank_stuck` mutant that `make
  mutant-proof-label-bank` proves;
- the comparison with release 1.1 as released allows every difference from
  a mend's first action on, and compares the output beats only until the
  inputs of the two copies part; the exact comparison with release 1.1
  plus the mends is the one that holds release 1.6's cycles;
- the drain's length of 768 steps rests on 671 to 680 steps found with a
  scratch copy of the testbench at the 6 and 9 ns readouts, which was not
  committed;
- an older testbench check flags every earlier-frame row whose last beat
  leaves after a test starts, so it would fail the allowed outcome in
  which the output buffer holds such a beat through the test; the cases of
  release 1.6 wait for silence first. The documents do not say what
  traffic meets in the cycle between a test that ends at edge 2058 and the
  one that starts there, and that case runs with the input idle;
- the pins keep their edges and order but not their places: the pin placer
  chooses each bus's place inside its region from the netlist, so release
  1.6 moved the base's ingress pins 93.6 um east, D1's 9.6 um east and its
  egress pins 24.0 um west, and the scan pins follow the new chains. The
  neighbours of a chip built for release 1.5 must move their pins with
  them (Integration Notes, sections 9 and 11); holding the buses at
  release 1.5's places would take a floorplan change and a new layout of
  every level, which release 1.6 does not have;
- the late change's trial on the clock-tree copies shows hold misses
  outside the change that the base's later stages repair (-0.102 ns at 129
  ends in the base's copy, -0.511 ns at 335 in D1's) and, in the base's
  copy, a setup miss of -0.238 ns into `scan_out[0]`; the trial is judged
  on loop setup alone;
- of the seven mutants of `tests/mutants/run_all.sh`, run at the grade
  (run 14a), `label_shift_gap` and `label_bank_stuck` change no port in any
  run. Both are proved to change no port from reset at every level (`make
  mutant-proof-label-shift` and `mutant-proof-label-bank`, with their bad
  cases, run 14b, in CI since release 1.5 through `make ci-proofs`), on the
  relabel stages with `scan_en` at 0 and the macros cut at their pins; the
  step from the stages to the ports is written reasoning, and the bank
  mutant's bad case fails as a failed induction step at the depth used, not
  as a counterexample;
- the four-state check on the netlists is one testbench run (`resets`) with
  zero cell delays, and sees only the outputs that the testbench checks;
- D1's skew is 186 ps at the fast corner against the 200 ps limit (160
  ps slow; the base's 173 ps; 170 ps in release 1.5), and the three-row
  alternative of D1's plan was not built, since the two-tier plan
  met every figure at placement and clock tree (runs/14-release-1.4.rst,
  section 1);
- CI takes 29 min 49 s beside the release run (28 min 5 s beside the record run) with D1's placement beside the base's and the relabel
  mutants' proofs beside its other steps (22 min 15 s in release 1.5),
  over the 20 minutes aimed at.

## Use

The test command, which CI runs:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants, coverage), the lockstep and four-state checks, the SRAM test run
with an early fall against a test unit that misses its last compare, the
fast-readout run against a bench that loses a pixel and one that expects
another row time, the latency of plain row periods against the pending list,
the proof of the SRAM test clock gates and the proof that the
`last_row_constant` mutant changes no port, with their bad inputs, the lockstep of every
level against release 1.1 with the mends of release 1.6 under the testbench
and under random port traffic with their bad inputs, the flow through placement with the
floorplan check, equivalence of the placed netlist with the RTL and the
early sign-off on the placed DEF, and for the ECO revision and A1 their
function checks and early sign-off on their synthesized netlists.
`make final` builds the routed base layout and GDS, `make eco-final` and
`make a1-final` the revisions on it, and `make handoff`,
`make eco-handoff` and `make a1-handoff` their views.
`make lockstep-release-plain` compares the base with release 1.1 as
released and explains each difference by a mend's action (with its bad
case, in `make signoff`).
`make signoff` rebuilds everything, runs the project's scripts and signs off
all five levels, and `make release` does the same at the sign-off
command's release bars. `make signoff SIGNOFF_FLAGS=--record` writes
runs/signoff.csv. `make path-report` gives the worst path of each path
class on the sign-off parasitics, and `make views-compare` the largest
difference of the hand-off timing views from the sign-off port timing by
port class (`PATH_LEVEL` and `VIEWS_LEVEL` take `eco` or `a1`). Both read
the sign-off command's output and run after it. `make power-report` gives
the power tables by unit, class and register bank from a sign-off power run,
`make power-sram` the SRAM access counts of the `workload` run, and
`make drc-extra` the kit's extra DRC rules of a level (`DRC_LEVEL`).
`make faster-clocks` times the routed base at other clocks than the func
constraints' from a sign-off output folder, its first case being the
sign-off case (`FASTER_CASES` takes core/readout pairs), and `make
layout-compare LAYOUT_REF=folder` compares every level's routed DEF and GDS
with another build. Before routing, `make stage-classes STAGE=cts` times
the clock-tree base by path class on placement wires, and `make eco-trial`
runs the ECO script on it and times the result the same way.

D1's layout targets are the base's with `d1-` before them: `make d1-place`,
`d1-check-floorplan`, `d1-final`, `d1-handoff`, `d1-loop-report` and so on
build and judge D1 in build/d1 with its settings (flow/d1.mk), and `make
d1-eco-final`, `d1-eco-trial` and `d1-eco-handoff` make the late change on
D1's databases in build/d1_eco. `PATH_LEVEL`, `VIEWS_LEVEL`,
`FASTER_LEVEL` and `DRC_LEVEL` take `d1` and `d1_eco`. `make signoff` and
`make release` run release 1.3's levels and D1's as two chains side by side,
logged in build/chains, and `make release-digests RELEASE=1.3|1.4
BUILD=folder` holds a build of an earlier release to its committed digests.
`make clock-report` gives insertion, skew, depth and SRAM lead by corner,
`make check-chains` and `make hold-buffers` the chain items and the hold
buffers by class on the clock-tree and routed layouts, and the clock-tree
stage writes the floor report (reports/cts_floor.rpt; `CTS_TRIAL=1` stops
there).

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
| flow/ | floorplan (base and D1, with their shared steps), grid, scan, placement, spare cell, reset tree, clock tree, routing and revision scripts; layout settings of the base (flow.mk) and of D1 (d1.mk) |
| scripts/ | floorplan check, GDS merge, reports, power tables, view comparison, metal difference |
| signoff/ | sign-off configurations of the five levels, locked limits, pending items |
| doc/ | specification, interface, design review, integration notes |
| runs/ | table of runs and their records, the sign-off record and the layout digests of releases 1.3 and 1.4 |
| eco/ | RTL and testbench patch and design description of the ECO revision |
| a1/ | RTL and testbench patch and design description of revision A1 |
| d1/, d1_eco/ | design descriptions of D1 and D1-ECO, which name D1's layout settings |
| tests/ | lockstep references (first-written loop, release 1.1 RTL of each level and the mends of release 1.6 ported to it), random lockstep bench, scan shift bench, proof of the SRAM test clock gates, SRAM access probe, mutant analysis and the proof of the `last_row_constant` mutant, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
