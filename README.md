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
rebuilds the clock tree and the scan stitching of every level, release
1.6 mends four faults at the ports in the RTL that every level shares,
release 1.7 mends the first of them again, and release 1.8 mends it where
the core sets the pace.

![Layout of run 18](doc/images/samphire_pue_layout.png)

The picture is resized from the one that `make final` draws for the record
run of 91d7beb (run 18), the base layout of release 1.8. The white frames
are the 30 islands of spare cells. D1's picture is in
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

## Release 1.8

Release 1.8 is commit e885886. It mends the drain's wait where the core sets
the pace, in the base RTL that every level shares. After the last read of a
row the back end runs up to 768 bubble steps, so that the row's tail passes
the relabel stages without waiting for the next row. The first 64 run at
once. The rest run as soon as the next row falls behind the input's pace,
which the step control marks once the front end has waited two core clocks
in a row for one of that row's pixels (idle input, configuration beats or
discarded pixels), or else once 128 core clocks have passed since the last
read (Samphire-PUE Specification, section 5). Under steady input the front
end waits one clock at a time at most below a readout of two core periods
(measured at 0.8 to 1.6, runs/18-release-1.8.rst, section 1), so where the
next row comes in time the bubbles after the first 64 do not run,
and the `workload` run's back end steps in the same cycles as in release
1.7. A pause in the next row no longer delays row y, except that a pause of
a single clock is not marked (Status).

The testbench's `fast_readout` run gained eight 12-row frames at the 6 ns
readout, in which `s_axis_tready` sets the pace, with an idle gap of 0 to
300 readout cycles before the last pixel of row 5. Every row of them is held
to (3 + R) row periods plus 39 core clocks plus its pause allowance. On
release 1.7's RTL row 1 left up to 102.1 clocks after six row periods and
the run failed, and on release 1.8's it leaves 38.1 clocks after them in all
eight frames (runs/18-release-1.8.rst, section 2).

The new netlist (21,230 cells after synthesis, 445 fewer than release
1.7's, with 4 more registers) was laid out again at every level: the base,
the ECO revision and A1 made again by their scripts on the new base, D1 and
D1-ECO. No ECO or metal-change script or patch fell out of use, since the
late change and A1 are made again by their own scripts on the new bases.
One flow script changed after a failure on the new netlist
(runs/18-release-1.8.rst, section 4). The scan restitch after the clock tree
gives the buffer toward scan_out each chain's new last flop, and on this
netlist the repair before it had hung three logic loads of the old last flop
on that buffer, so they followed the new one. The equivalence proofs of the
routed netlists and A1's power run caught it, and the restitch now moves
such loads back onto the old flop's output first. The constraints, clocks,
outlines, pin edges, the bit order of every bus and the macro placement are
release 1.7's. The pin placer moved the base's ingress pins 14.4 um east,
D1's ingress pins 24.0 um east and its egress pins 24.0 um west, and the
scan pins follow the new chains, so that in D1 `scan_in[3]` now stands
between `test_mode` and the clocks (Samphire-PUE Integration Notes,
sections 9 and 11).

The loop's lockstep against the first-written recurrence step passes over
the full testbench. tests/release_1_1/mends.patch carries the new drain into
release 1.1's files, and release 1.8 matches release 1.1 plus the four
mends at every edge at every level. Against release 1.1 as released, `make
lockstep-release-plain` finds differences in ten of the twelve runs, the
nine of release 1.7 and `fast_readout`, whose new frames make the drain act,
none before a mend first acts and every one explained by a mend's action
(runs/18-release-1.8.rst, section 3).

From a clean checkout of the release commit, with an empty build folder,
one `make release` rebuilt all five levels to GDS, ran the project's own
checks, built and compared every level's hand-off views, and gave SIGNOFF
PASS at the sign-off command's release bars for `samphire_pue`,
`samphire_pue_eco`, `samphire_pue_a1`, `samphire_pue_d1` and
`samphire_pue_d1_eco`, in 67 min 35 s (run 18). runs/signoff.csv
was written beforehand with `--record` by `make signoff` on a clean checkout
of 91d7beb (78 min 5 s, SIGNOFF PASS at all five levels, beside CI), and the
release commit only adds that record. `make layout-compare` found the release build's routed DEF and GDS equal to the record build's at every level (0 differing DEF lines and GDS records, header dates masked). A first release run
stopped in A1's hand-off views when the build disk filled up, and was run
again from a clean clone. CI passed on a clean clone of 91d7beb in 31 min
31 s (empty HOME) beside the record run, and on e885886 in 32 min 29 s
beside the first release run. The kit's extra DRC rules found
no marker on any level (`make drc-extra` on a working build of 39b53b7,
whose routed DEF and GDS equal the record build's at every level).

Release 1.5's clock targets hold at every level, and A1's register skew,
over its target in release 1.7, is met again. The figures come from the
record run's routed layouts (`make clock-report`, the sign-off command's
power figures and `make hold-buffers`).

| Figure (slow corner unless stated) | Target | Release 1.7, base / D1 | Release 1.8, base / D1 |
|---|---|---|---|
| mean register insertion, `core_clk` | at most 2.60 / 2.20 ns | 2.415 / 2.113 ns | 2.425 / 2.137 ns |
| slow less fast | at most 1.60 / 1.35 ns | 1.313 / 1.180 ns | 1.343 / 1.196 ns |
| cells from the port to a register | at most 16 | 10–14 / 9–12 | 10–15 / 9–12 |
| register skew, slow (fast) | at most 200 ps | 195 / 186 ps (202 / 143 ps) | 138 / 159 ps (152 / 157 ps) |
| register skew at the ECO, A1 and D1-ECO levels, slow (fast) | at most 200 ps | 196 / 201 / 200 ps (202 / 205 / 142 ps) | 137 / 138 / 159 ps (152 / 152 / 156 ps) |
| clock network, `workload`, typical | at most 9.4 / 9.0 mW | 9.160 / 8.958 mW | 8.569 / 8.721 mW |
| block power, `workload`, typical | at most 56.5 mW (locked) | 55.963 / 55.705 mW | 55.397 / 55.604 mW |
| hold buffers (on scan paths) | at most 700 (350) / 780 (420) | 487 (116) / 700 (178) | 531 (85) / 720 (167) |
| setup slack, `core_clk` | at least 0 | +0.148 / +0.294 ns | +0.230 / +0.297 ns |
| hold slack, fast | at least 0 | +0.098 / +0.100 ns | +0.109 / +0.105 ns |
| recurrence loops (forward, reverse, top-down) | at least 0.40 / 0.40 / 0.55 ns | +1.108 / +1.093 / +1.129 and +1.253 / +0.817 / +1.127 ns | +1.320 / +1.164 / +1.012 and +1.307 / +1.185 / +1.122 ns |
| late change size | at most 600 cells added or moved | 200 (ECO) / 197 (D1-ECO) | 201 (ECO) / 266 (D1-ECO) |

The block's power fell by 0.57 mW at the base and 0.10 mW at D1, and its
clock network by 0.59 and 0.24 mW. The SRAMs take the same 27.28 mW as in
release 1.7, which the unchanged activity of the workload gives.

## Release 1.7

Release 1.7 is commit 53cae96. Its step control ran the drain's steps after
the first 64 once 128 core clocks had passed since a row's last read, instead
of once the ingress had been empty for 32 core clocks, which mended the
drain at the grade and the specified clocks. It added four testbench cases,
split wide late clock leaves after routing and kept 16 um of D1's spare
reach for an island's spread, and `make release` gave SIGNOFF PASS at all
five levels (run 17, runs/17-release-1.7.rst).

## Release 1.6

Release 1.6 is commit 43f73eb. It mends four faults that release 1.5
shows at the ports, each at its cause in the base RTL, and adds for each a
case to the testbench that fails on release 1.5's RTL and passes on release
1.6's (runs/16-release-1.6.rst, sections 1 and 2):

- a pause in the input after row y + R held row y, because the back end
  drained only 64 bubble steps after a row. Release 1.6 made the drain up
  to 768 steps, but its condition for the steps after the first 64 missed
  every pause but idle input, which releases 1.7 and 1.8 mend (above);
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

Figures come from the sign-off command in the record run of 91d7beb (run
18), whose layouts the release run rebuilds, unless the row names a make
target, which then ran on those layouts. Release 1.7's figures are in
runs/17-release-1.7.rst and the table of the section on release 1.8 above,
and earlier runs are in runs/runs.rst.

| Target | Specification | Base | ECO | A1 |
|---|---|---|---|---|
| power, `workload` run at the 9 ns readout, typical corner | <= 56.5 mW | 55.397 mW (55.963 in release 1.7) | 55.289 mW | 55.383 mW |
| core_clk setup, slow corner, 5% OCV | 7.5 ns, slack >= 0 | +0.230 ns | +0.230 ns | +0.230 ns |
| hold, fast corner | slack >= 0 | +0.109 ns | +0.109 ns | +0.109 ns |
| the specified clocks, 8.333 / 10 ns (`make faster-clocks`) | slack >= 0 | setup +1.063 ns, hold +0.109 ns | +1.063 / +0.109 ns | +1.063 / +0.109 ns |
| scan shift at 25 MHz, setup and hold | slack >= 0 | +16.775 / +0.109 ns | +16.774 / +0.109 ns | +16.775 / +0.109 ns |
| throughput | >= 0.83 pixels per clock | 0.8334 | 0.8334 | 0.8334 |
| core's sustained rate, readout at 6 ns (`fast_readout`) | >= 0.834 pixels per clock | 0.9877 | 0.9877 | 0.9877 |
| latency | <= (3 + R) row periods, 34.56 us at R = 3 at the grade; where the core sets the pace, the longer of that and (R + 2) row periods plus 768 clocks | every row of every run within its bound, with the pauses of the cases of releases 1.7 and 1.8, worst 33,637.0 of 34,560 ns (`noconfig` and `resets`); `fast_readout` worst 29,446.0 of 30,060 ns, 286.0 ns over plain (3 + R) row periods (listed, `make latency-row-periods`), and its paced frames within (3 + R) row periods plus 39 clocks and their pauses; RTL runs | same | same |
| cells | about 30,000 | 21,230 synthesized | 21,803 synthesized | 21,477 synthesized |
| utilization | 52% | 50.75% routed | 50.84% | 50.75% |
| outline | 3,003,700 um2 at most, aspect 4.4 to 4.6 | 3678.72 x 816.48 um die, 3,003,601 um2, 4.506 | unchanged | unchanged |
| register clock skew, slow | <= 200 ps | 138 ps (`make clock-report`; 152 ps at the fast corner; the sign-off command's figure is 151 ps; the SRAM clock pins apart, leading their capture registers by 0.71 to 0.96 ns) | 137 ps (152 ps fast) | 138 ps (152 ps fast) |
| static IR drop | <= 3% per rail | 0.068% | 0.068% | 0.068% |
| layers | Metal1 to TopMetal1, no TopMetal2 | TopMetal2 wire length 0 | same | same |
| DRC, LVS | clean | 0 violations over 590 rules, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker (26 min 55 s) | 862 rules, no marker (25 min 7 s) | 862 rules, no marker (28 min 21 s) |
| recurrence loop slack, slow (forward, reverse, top-down) | one cycle, 0.40 / 0.40 / 0.55 ns kept for the late change | +1.320 / +1.164 / +1.012 ns (`make loop-report`) | +0.981 / +0.848 / +0.778 ns | +1.320 / +1.164 / +1.011 ns |
| the ECO on the clock-tree base (`make eco-trial`) | loop slack >= 0 before the base is routed | +0.766 / +0.964 / +0.688 ns | not applicable | not applicable |
| lockstep with the first-written loop | every beat equal | 430,646 beats over 12 runs, 0 differences (RTL) | not applicable | not applicable |
| lockstep with release 1.1 plus the mends (`make lockstep-release`, `eco-` and `a1-`) | every output port equal at every edge of both clocks | 845,602 core cycles over 12 runs, 0 differences (RTL); against release 1.1 as released, differences in 10 runs, each after a mend's first action (`make lockstep-release-plain`) | 858,670, 0 differences | 845,602, 0 differences |
| lockstep with release 1.1 plus the mends under random port traffic (`make lockstep-random`) | every output port equal at every edge of both clocks | 8 seeds in CI, 0 differences; the wrong top-down pass caught in 1 of 8 CI seeds | 8 seeds, 0 differences | 8 seeds, 0 differences |
| late change size | ECO at most 600 cells added or moved; A1 none | not applicable | 201 added or moved (201 added, 0 moved) | 0 added, removed, moved or resized, 89 nets changed, 22 spare cells used |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 450 in 30 islands, 1.79%, farthest cell 198.7 um (`make check-floorplan`) | kept | 22 used |
| coverage | 90% of lines and branches | 99.70% lines, 99.24% branches | 99.70%, 99.26% | 99.70%, 99.24% |
| mutants | sign-off bars | 28 of 30, 18 of 20; survivors `last_row_constant` (proved, run 13b), `step_no_reset` (proved in run 11), `label_bank_stuck` (proved, run 14b) and a stuck label write request of the last relabel stage (not proved, below) | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 |
| hand-off views against sign-off (`make views-compare`) | every port figure within 10 ps | 3.3 ps largest over 1,344 figures | 3.3 ps | 3.3 ps |

D1's targets are release 1.3's with the second chip's outline, and D1's
figures stand beside the base's below (the same record run, unless the row
names a make target).

| Target | Specification | Base | D1 | D1-ECO |
|---|---|---|---|---|
| outline | die at most 2,451 um wide and 3,003,700 um2, aspect 1.9 to 2.1 (D1); 4.4 to 4.6 (base) | 3678.72 x 816.48 um, 4.506 | 2450.88 x 1202.04 um, 2,946,056 um2, 2.039 | unchanged |
| utilization | 52% | 50.75% | 51.57% | 51.67% |
| core_clk setup, slow corner, 5% OCV | 7.5 ns, slack >= 0 | +0.230 ns | +0.297 ns | +0.303 ns |
| hold, fast corner | slack >= 0 | +0.109 ns | +0.105 ns | +0.105 ns |
| the specified clocks, 8.333 / 10 ns (`make faster-clocks`) | slack >= 0 | setup +1.063 ns, hold +0.109 ns | +1.130 / +0.104 ns | +1.136 / +0.104 ns |
| scan shift at 25 MHz, setup | slack >= 0 | +16.775 ns | +16.411 ns | +16.411 ns |
| recurrence loop slack, slow (forward, reverse, top-down) | 0.40 / 0.40 / 0.55 ns kept for the late change | +1.320 / +1.164 / +1.012 ns | +1.307 / +1.185 / +1.122 ns (`make d1-loop-report`) | +1.128 / +1.090 / +0.934 ns |
| the late change on the clock-tree copy (`make d1-eco-trial`) | loop slack >= 0 before the base is routed | +0.766 / +0.964 / +0.688 ns | +0.978 / +0.701 / +0.635 ns | not applicable |
| late change size | at most 600 cells added or moved | 201 (ECO) | not applicable | 266 added or moved (205 added, 61 moved) |
| register clock skew, slow | <= 200 ps | 138 ps | 159 ps (157 ps at the fast corner) | 159 ps (156 ps fast) |
| mean clock insertion at the registers, slow | at most 2.60 / 2.20 ns (release 1.5) | 2.425 ns | 2.137 ns | 2.137 ns |
| SRAM clock lead over the capture registers, slow (`make clock-report`) | within the window of Specification 12.1, 0.80 ns aimed | 0.71 to 0.96 ns | 0.78 to 1.05 ns | 0.78 to 1.05 ns |
| power, `workload` run at the 9 ns readout, typical corner | <= 56.5 mW | 55.397 mW | 55.604 mW | 55.512 mW |
| static IR drop | <= 3% per rail | 0.068% | 0.079% | 0.079% |
| spare cells | 1 to 2% of the placed cells, within 200 um of the units' logic | 450 in 30 islands, 1.79%, 198.7 um | 450 in 30 islands, 1.78%, 187.6 um (`make d1-check-floorplan`) | kept |
| DRC, LVS | clean | 0 violations, LVS clean | 0 violations, LVS clean | 0 violations, LVS clean |
| kit's extra DRC rules (`make drc-extra`) | clean | 862 rules, no marker (26 min 55 s) | 862 rules, no marker (17 min 17 s) | 862 rules, no marker (19 min 46 s) |
| throughput, latency, coverage, mutants | as the base | see above | 0.8334 pixels per clock; 99.70% lines, 99.24% branches; 28 of 30, 18 of 20 | as D1; 99.70% lines, 99.26% branches; 28 of 30, 19 of 20 |
| equivalence | netlist equal to its RTL | routed netlist equal to the synthesized one, every output and all 5,072 registers (the sign-off command's equiv check), and the synthesized netlist to the RTL (its rtl check) | the same checks on D1's netlists | the same checks, against the patched RTL |
| scan chains through every flop, four-state reset check on the netlist | every chain shifts; no control output unknown | passed (`make scan-shift`, `make check-chains`) | passed (`make d1-scan-shift`, `d1-check-chains`) | four-state check passed (`make d1-eco-xcheck-netlist`); the scan shift is run at the base levels only, as for the ECO |
| hand-off views against sign-off (`make views-compare`) | every port figure within 10 ps | 3.3 ps | 2.7 ps over 1,344 figures | 2.7 ps |

The worst setup path of the base is an SRAM read, the SRAM test's compare
from bank 0 of `u_row_buffer` into its `group_mismatch[4]` register (+0.230
ns), and the worst hold path is a scan path in the step control, from
`spare[1]` to the scan input of `beat[40]` (+0.109 ns). D1's worst setup
path is the same compare into `group_mismatch[3]` (+0.297 ns), and its worst
hold path is the input port `s_axis_tdata[7]` into the ingress FIFO (+0.105
ns). `make path-report` lists the worst path of every class.

## Status

Release 1.8 is signed off: SIGNOFF PASS for all five levels in run 18 with
`--release`, both modes at the slow, typical and fast corners, at the
grade's clocks of 7.5 and 9.0 ns. The sign-off command (`signoff`, version
1.6d) is the project's sign-off and must be installed; only SIGNOFF PASS
counts. signoff/pending holds no row of the sign-off command's checks. It
lists the misses of the project's own targets under project keys: plain
row periods at the base and at D1 (`latency_row_periods` and
`latency_row_periods_d1`), below.

The RTL and the testbench are release 1.8's. The base RTL changed in
releases 1.7 and 1.8 for the drain, in release 1.6 for four port mends and
before that in release 1.2, for power alone (runs/11-release-1.2.rst,
section 3).
The lockstep against release 1.1 with the four mends, under the testbench
and under random port traffic, holds every output port of every level equal
in every cycle at the grade's clocks, and against release 1.1 as released
every difference comes after a mend's first action (runs/18-release-1.8.rst,
section 3). D1 has the base's RTL, so its lockstep runs are the base's and
the ECO's, and its own netlists are proved equal to the RTL. The base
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
with sign-off within 3.3 ps, resets included; the SRAM test flags against a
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
every level (run 16); the drain of release 1.7 with its four cases, the
pause counting of the Specification in the testbench, the split of wide
late clock leaves and the new layout of every level (run 17); the drain of
release 1.8 with its case at the fast readout, the restitch that keeps
logic loads off the scan port buffers and the new layout of every level
(run 18); the digests of the masks of releases 1.3 and 1.4, checked by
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
- the random lockstep misses the deliberately wrong top-down pass in seven
  of its eight CI seeds (four in release 1.6, three in release 1.5);
- the sign-off mutant check keeps a survivor drawn since release 1.6, the last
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
  plus the mends is the one that holds release 1.8's cycles;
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
  1.8 moved the base's ingress pins 14.4 um east (release 1.7 had moved
  them 88.8 um west), D1's ingress pins 24.0 um east, its egress pins 24.0
  um west and its west-edge pins 1.26 um north, and the scan pins follow the
  new chains. The neighbours of a chip built for release 1.7 must move their
  pins with them (Integration Notes, sections 9 and 11); holding the buses
  at an earlier release's places would take a floorplan change and a new
  layout of every level, which release 1.8 does not have;
- the late change's trial on the clock-tree copies shows hold misses outside
  the change that the bases' later stages repair: -0.025 ns in the base's
  copy (into `u_relabel[2].u_stage.label_write_word[0]`) and -0.423 ns in
  D1's (into `u_decision_unit.mark_b`); the trial is judged on loop setup
  alone, as in earlier releases;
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
- the clock figures closest to their targets are D1's hold buffers (720,
  167 on scan paths, against 780 and 420) and clock network (8.721 mW
  against 9.0 mW), and D1's register skew (159 ps against 200 ps). The
  three-row alternative of D1's plan was not built, since the two-tier plan
  met every figure at placement and clock tree (runs/14-release-1.4.rst,
  section 1);
- the drain does not mark a pause of a single clock, so where the next row
  normally follows more than 63 clocks after the last read (a readout
  slower than about 1.1 core periods), such a pause in it can leave row y's
  tail one clock later than under steady input, by reasoning
  (Specification, section 5); no case runs it. A step control that ran the
  drain's bubbles where none is needed would change only power, and no
  testbench check sees that; the workload's back-end steps were compared
  with release 1.7's by a monitor in a scratch build, which was not
  committed (runs/18-release-1.8.rst, section 1);
- in `fast_readout`'s paced frames, every row's first pixel falls at the same
  phase of `core_clk`, so the clock of phase in their bound of 39 clocks is
  not exercised. Only row 1 of the frames with gaps of 100 cycles and more
  tells release 1.7's drain from release 1.8's, by 16 to 64 clocks. The
  core row time is measured over the run's rows before those frames, since
  their gaps lengthen the rows that hold them, and `make row-latency` knows
  only the run's plain bound, so on a step control that misses the paced
  bound it fails as a disagreement with the bench rather than as a late
  row;
- the restitch's stop on a logic load behind an inverter on a scan port's
  path has not been seen to act, since no layout had one;
- the testbench now counts a pause as the Specification defines it, up to
  the last pixel of row y + R. With that counting six rows of `config` gain
  36 to 117 ns of allowance from configuration beats in mid-frame, which the
  old counting left out; each leaves within the plain bound. The bench's
  window for a frame's last row ends at that row's first pixel, so a pause
  inside that row gets no allowance there, which is stricter than the
  Specification, section 5, and no case has one. Case D catches
  release 1.6 at row 0 by only 256 ns with its seed (1.59 us at row 1, and
  rows 2 to 4, 6 and 7 late too);
- CI takes 32 min 29 s beside a release run (31 min 31 s beside the
  record run and the kit's extra DRC rules) with D1's placement beside the
  base's and the relabel mutants' proofs beside its other steps (27 min 23
  s alone in release 1.6), over the 20 minutes aimed at.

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
level against release 1.1 with the port mends and the current drain under the testbench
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
| tests/ | lockstep references (first-written loop, release 1.1 RTL of each level and the port mends and the current drain ported to it), random lockstep bench, scan shift bench, proof of the SRAM test clock gates, SRAM access probe, mutant analysis and the proof of the `last_row_constant` mutant, bad inputs of the project's checks |
| tools/ | make includes and scripts that name the tools |
