==========================================================
Run 15: release 1.5, clock distribution and scan stitching
==========================================================

Release 1.5 rebuilds the clock tree and the scan stitching of every level
for the next mask sets of both chips. The RTL, testbench, constraints,
clocks, outlines, pins, macro placement, grid and spares are release 1.4's.
In release 1.4 every register tap and clock gate was a root, delayed by a
chain of small buffers and a trim cell to the latest root, so the mean
register insertion was the latest root's own path through a trunk of
8-size buffers on the default layers. That gave 3.236 ns at the slow corner
in the base and 2.677 ns in D1, 18 to 23 cells from the port to a register
and a clock network of 10.40 mW (Samphire-PUE Design Review, row K1).
Every figure below is from run 15, the working build of b42da37 at the
base and D1 levels, unless it names another run. Release 1.4's figures are
those of run 14, whose base is run 13's rebuilt unchanged.

1 Floor
=======

The floor was taken first, on the clock-tree stage before any balance, at
the slow corner on the placement's wires (the stage's floor report). The
report gives every root's own mean arrival, the latest root's path to its
median register stage by stage, and each SRAM pair's earliest clock
arrival with its drivers at the earliest feed that they are allowed. The
floor is the highest of the pairs' earliest arrivals plus the lead of
0.80 ns. The base's report ends as follows.

::

    latest root: gate u_relabel\[1\].u_stage.u_arrival_gate.u_cell, segment 7, mean 2.347 ns; path to u_relabel\[1\].u_stage.g_next.history\[2\]$_DFF_PN0_
      stage        cell                                               master                  in_ns   out_ns  step_ns
      port driver  core_clk                                                                            0.024    0.024
      root         clock_root_buffer                                  buf_8                   0.024    0.169    0.145
      trunk        clock_trunk_buffer_1                               buf_16                  0.181    0.322    0.153
      trunk        clock_trunk_buffer_2                               buf_16                  0.334    0.513    0.191
      trunk        clock_trunk_buffer_3                               buf_16                  0.560    0.796    0.283
      tap          clock_gate_tap_7                                   buf_8                   0.846    1.068    0.273
      leaf         clock_leaf_buffer_117_1_1                          buf_8                   1.073    1.247    0.179
      gate         u_relabel\[1\].u_stage.u_arrival_gate.u_cell       slgcp_1                 1.250    1.682    0.435
      leaf         clock_leaf_buffer_57_3_1                           buf_8                   1.695    1.985    0.303
      leaf         clock_leaf_buffer_57_2_1                           buf_16                  1.994    2.153    0.167
      leaf         clock_leaf_buffer_57_1_7                           buf_4                   2.160    2.341    0.188
      register     u_relabel\[1\].u_stage.g_next.history\[2\]$_DFF_PN0_                                  2.341    0.000
      cells from the port to the register: 10

    segment driver                      sram_min capture_ns   lead_ns  floor_ns
    1       clock_sram_buffer_1            0.723      1.650     0.927     1.523
    3       clock_sram_buffer_3            0.984      1.649     0.665     1.784
    5       clock_sram_buffer_5            0.761      1.392     0.632     1.561
    7       clock_sram_buffer_7            1.028      1.767     0.739     1.828
    9       clock_sram_buffer_9            1.042      1.799     0.756     1.842

    floor of the mean register arrival: 1.842 ns (SRAM earliest plus a lead of 0.80 ns)
    latest root's own mean:             2.347 ns

D1's latest root is the first relabel stage's arrival gate at 1.901 ns,
nine cells from the port through two trunk buffers, and its floor is
1.770 ns, set by the first relabel stage's pair at the east end of the
upper tier. Both paths and all ten pairs are tabulated in Samphire-PUE
Specification, section 11.1. The floors lie 0.76 ns (base) and 0.43 ns
(D1) under the targets of 2.60 and 2.20 ns. The latest ungated register tap
arrives at 1.859 ns in the base and 1.814 ns in D1, close to the floor, so
what the mean spends above the floor is the gated path below the trunk:
gate tap, tap tree, gate and the gate's own tree, 1.545 ns in the base and
1.143 ns in D1. The gate alone takes 0.435 ns in the base and 0.230 ns in
D1.

2 Candidates
============

The tree was built up in steps, each judged at the clock-tree stage and on
the routed base. The candidates were made on copies of the placed base in a
scratch folder while the script evolved, so only the last two rows can be
rebuilt from a commit. The figures are the routed mean register insertion
at the slow and fast corners and the register skew at the slow corner.

.. list-table:: Candidate trees, routed
   :header-rows: 1

   * - Candidate
     - Change
     - Base, slow / fast mean, skew
     - D1, slow / fast mean, skew
     - Notes
   * - release 1.4 (run 14)
     - every tap and gate a root, trunk of 8-size buffers every 600 um,
       leaf trees of inverters 2 to 8 from the tree builder
     - 3.236 / 1.290 ns, 136 ps
     - 2.677 / 1.102 ns, 175 ps
     - 1,003 (581) and 1,118 (702) hold buffers
   * - A
     - trunk of 16-size buffers every 900 um on Metal4 and Metal5, leaf
       trees of eight loads a net, gate taps two trunk buffers early,
       balance on the placement's estimate
     -
     -
     - roots 0.33 ns apart before the routed balance, 353 ps of skew
       without it
   * - B
     - A, balanced on global routes
     - 2.625 / 1.160 ns, 166 ps
     -
     - the second relabel stage's gates, fed from the earliest point then
       allowed, set the latest root at 2.58 ns
   * - C
     - B, gate taps up to four trunk buffers early
     - 2.340 / 1.044 ns, 181 ps
     -
     - 914 hold buffers (498 scan) before the restitch
   * - D
     - C in the full flow with the restitch, chains of ``sg13g2_buf_2``,
       routed repairs on the router's own extraction
     - 2.539 / 1.142 ns, 175 ps
     - 2.068 / 0.920 ns, 228 ps
     - D1's skew over 200 ps, base depth 11 to 18 cells (over 16), 991 and
       997 hold buffers with two routed rounds at a 0.10 ns margin
   * - E
     - D with routed repairs on OpenROAD's extraction, clock cells FIRM
       between stages, chains of delay gates with one trim cell, a routed
       hold margin of 0.05 ns and one routed round
     - 2.463 / 1.084 ns, 175 ps
     - 2.053 / 0.907 ns, 203 ps
     - D1's skew 3 ps over, and 194 to 218 ps over three runs of small
       variants
   * - F (126a6d1)
     - E with the tree's levels sized toward their median on the extracted
       wires and a second routed round of balance and hold repair
     - 2.544 / 1.125 ns, 136 ps
     - 2.164 / 0.956 ns, 135 ps
     - 537 (118) and 707 (181) hold buffers, block power 55.891 and
       55.725 mW, clock network 9.181 and 9.086 mW (D1 over 9.0)
   * - G (b42da37, run 15)
     - F without the 8-size buffer among the trim cells and with a 40 ps
       balance window
     - 2.468 / 1.091 ns, 164 ps
     - 2.035 / 0.905 ns, 169 ps
     - 354 (87) and 630 (154) hold buffers, block power 55.593 and
       55.196 mW, clock network 8.879 and 8.567 mW

Balance on the placement's estimate made the trunk and the gates' long
feeds about 20% fast, so candidate A's roots ended 0.33 ns apart once
routed. On global routes (B) the balance held, but the second relabel
stage's gates set the mean. Feeding the gate taps up to four trunk buffers
early (C) took the mean to 2.340 ns. The full flow (D) then added the
restitch, which the trial lacked, and the routed repairs moved roots: the
router's own extraction gave the trunk's wide wires 20% more capacitance
than OpenROAD's, which matches sign-off's wires, and legalization after
each repair nudged clock cells. E timed the routed repairs on OpenROAD's
extraction and fixed the clock cells, but its leaf levels still spread by
their loads on the routed wires, and D1's skew stayed near 200 ps. F
sized the levels again on the extracted wires and added a second routed
round, which brought both skews near 135 ps but left D1's clock network
at 9.086 mW, over its target of 9.0 mW. G is the tree that ships.

3 Decided tree
==============

The tree that ships is described in Samphire-PUE Specification, section 11.
Each change against release 1.4 and its reason follows.

- The trunk is a line of ``sg13g2_buf_16`` every 900 um at most, routed on
  Metal4 and Metal5 at twice the width and spacing, and the clock nets
  above the leaves keep to those layers. Release 1.4's trunk took about
  0.58 ns per mm at the slow corner and was the largest part of the
  insertion. The base's root and trunk now take 0.627 ns over three trunk
  buffers to the second relabel stage's gate tap (section 1).
- The root and the trunk buffers are never joined to the loop regions of
  their loads. Release 1.4's root
  buffer had joined a loop region through its first trunk buffer and been
  legalized 600 um from the clock pin, which cost about 0.3 ns at the port
  driver. The port driver now takes 0.024 ns.
- The leaf trees are built by the project's own clustering: at most eight
  loads a net, level by level, every register of a tree at the same depth,
  each buffer sized by its estimated load, and at most 12 fF on a clock
  gate. The depth is 10 to 15 cells in the base and 9 to 12 in D1.
- The gate taps and SRAM drivers take their clock up to four trunk buffers
  ahead of their drop and move down while early, so wire takes the place of
  delay cells. The trunk's nets keep to the fanout limit of 8, which the
  stage checks before it writes the layout.
- The roots are balanced on global routes, to the latest root less a 40 ps
  window, with chains of ``sg13g2_dlygate4sd1_1`` and one trim cell where
  more than 30 ps is left. The trim cells are ``sg13g2_buf_1`` to
  ``sg13g2_buf_4`` and the delay gate. The 8-size buffer was taken out of
  them and the window widened from 20 to 40 ps to save clock power. Gates
  behind one tap share the chain that all of them need.
- The roots are balanced again on global routes before the routing stage's
  hold repair, and the leaf levels and roots twice more on OpenROAD's
  extraction after detailed routing, each round with its own hold repair.
- Clock cells are FIRM between stages, the estimates scale each layer's
  capacitance by corner (1.12 slow, 0.88 fast) as sign-off does, and the
  hold margin is 0.10 ns on the estimates and 0.05 ns on the extracted
  wires.

Setting a clock wire RC of its own (``set_wire_rc -clock``) changed none
of the placement estimates at the trial, so the estimates take the layers'
own values scaled by corner.

4 Before and after
==================

The base and D1 are compared with release 1.4 in the following table.
Insertion, skew, depth and lead come from ``make clock-report`` and ``make
d1-clock-report`` (nominal, no derate), loops from ``make loop-report``,
hold buffers from ``make hold-buffers`` on the clock-tree and routed DEFs,
and power from the sign-off command's power run of each routed layout
(``--only power``), split by ``make clock-power``. The chain delays were
measured with the timer on the routed DEF and the slow corner's extraction,
from the first delay cell's input to the last one's output, by a session
script that is not a make target.

.. list-table:: Release 1.4 and release 1.5 at the grade (ns unless stated)
   :header-rows: 1

   * - Figure
     - Base, run 14
     - Base, run 15
     - D1, run 14
     - D1, run 15
   * - mean register insertion, slow / typ / fast
     - 3.236 / 1.991 / 1.290
     - 2.468 / 1.590 / 1.091
     - 2.677 / 1.663 / 1.102
     - 2.035 / 1.317 / 0.905
   * - slow less fast
     - 1.946
     - 1.377
     - 1.575
     - 1.130
   * - mean macro insertion, slow / typ / fast
     - 2.360 / 1.447 / 0.933
     - 1.595 / 1.046 / 0.731
     - 1.824 / 1.137 / 0.759
     - 1.112 / 0.745 / 0.528
   * - cells from the port to a register
     - 18 to 23
     - 10 to 15 (mean 13.4)
     - 17 to 21
     - 9 to 12 (mean 10.5)
   * - register skew, slow / typ / fast (ps)
     - 136 / 94 / 89
     - 164 / 116 / 123
     - 175 / 144 / 128
     - 169 / 149 / 152
   * - SRAM lead, slow / fast
     - 0.83 to 0.93 / 0.33 to 0.39
     - 0.79 to 1.01 / 0.31 to 0.41
     - 0.78 to 0.94 / 0.32 to 0.38
     - 0.81 to 1.15 / 0.34 to 0.50
   * - ``readout_clk`` registers, slow mean, skew (ps)
     - 1.292, 86
     - 1.112, 80
     - 1.260, 72
     - 1.048, 88
   * - delay chains, slow
     - 0.65 to 0.94 on every root
     - 118 chains of 317 cells, 0.11 to 1.04
     - 0.65 to 0.94 on every root
     - 102 chains of 298 cells, 0.11 to 0.89
   * - chains on register taps / gates / SRAM drivers, slow
     -
     - 0.57 to 1.04 / 0.11 to 0.83 / 0.24 to 0.28
     -
     - 0.26 to 0.71 / 0.11 to 0.89 / 0.28 to 0.35
   * - clock network, ``workload``, typical (mW)
     - 10.399
     - 8.879
     - 9.946
     - 8.567
   * - block power, ``workload``, typical (mW)
     - 57.261
     - 55.593
     - 56.690
     - 55.196
   * - hold buffers after the clock tree (scan, SRAM input, register,
       ingress, egress)
     -
     - 187 (16, 114, 55, 2, 0)
     -
     - 174 (15, 102, 47, 0, 10)
   * - hold buffers, routed (scan, SRAM input, register, ingress, egress)
     - 1,003 (581, 214, 101, 63, 44)
     - 354 (87, 117, 148, 2, 0)
     - 1,118 (702, 219, 82, 73, 42)
     - 630 (154, 107, 301, 1, 67)
   * - loops, forward / reverse / top-down, slow
     - +1.236 / +1.101 / +1.028
     - +1.235 / +0.968 / +1.143
     - +0.971 / +1.063 / +1.140
     - +1.264 / +1.281 / +1.005

Every target of release 1.5 is met at both levels (Samphire-PUE
Specification, section 11.1). The chains on the register taps remain the
longest, since the gated roots still set the mean, and the SRAM drivers
need only one cell each. The clock cells of the routed layouts are as
follows, with their share of the clock network's power at the typical
corner (``make clock-power``).

.. list-table:: Clock cells of ``core_clk``, routed
   :header-rows: 1

   * - Role
     - Base cells
     - Base (mW)
     - D1 cells
     - D1 (mW)
   * - root and trunk
     - 15 (buf_8 1, buf_16 14)
     - 0.576
     - 15 (buf_8 1, buf_16 14)
     - 0.629
   * - register and gate taps
     - 21 buf_8
     - 0.542
     - 21 buf_8
     - 0.500
   * - SRAM drivers
     - 5 buf_8
     - 0.077
     - 5 buf_8
     - 0.076
   * - clock gates
     - 85 slgcp_1
     - 0.341
     - 85 slgcp_1
     - 0.332
   * - leaf trees
     - 707 (buf_4 351, buf_8 240, buf_16 116)
     - 5.704
     - 711 (buf_4 405, buf_8 205, buf_16 101)
     - 5.410
   * - delay chains and trims
     - 297 (dlygate4sd1_1 192, buf_1 30, buf_2 22, buf_4 53)
     - 1.274
     - 294 (dlygate4sd1_1 186, buf_1 27, buf_2 27, buf_4 54)
     - 1.262
   * - ``core_clk``, total
     - 1,130
     - 8.514
     - 1,131
     - 8.209

``readout_clk`` adds 158 cells and 0.365 mW in the base, and 142 cells and
0.358 mW in D1. The leaf trees take two thirds of the clock network. Their
first level drives the registers, 576 buffers in the base, and 77 of them
were sized up to ``sg13g2_buf_16`` on the extracted wires (26 on the
clock-tree stage's estimate).

The flow's own timer gave the following worst slacks along the stages
(slow setup and fast hold, ns).

.. list-table:: Stage timing of run 15
   :header-rows: 1

   * - Stage
     - Base setup
     - Base hold
     - D1 setup
     - D1 hold
   * - clock tree, placement's wires
     - +0.142
     - +0.087
     - +0.181
     - +0.084
   * - global routes, before repair
     - -0.129
     - +0.039
     - -0.154
     - -0.015
   * - global routes, after repair
     - -0.095
     - +0.069
     - -0.225
     - +0.035
   * - detailed route, first extraction
     - +0.164
     - +0.020
     - +0.231
     - -0.016
   * - after the first routed round
     - +0.258
     - +0.099
     - +0.325
     - +0.095
   * - after the second routed round
     - +0.312
     - +0.108
     - +0.350
     - +0.096

The first routed round added 189 cells in the base and 369 in D1 and
routed 836 and 1,208 nets again. The second added 69 and 159 and routed
497 and 617 nets again.

The other three levels were built by their scripts on the new bases. Their
clock figures follow the base they were made on, as the following table
shows (``make clock-report`` and ``make loop-report`` at each level). The
ECO columns are those of b42da37's script, whose repair worked on the whole
design; section 8 gives the late change from 22b6ad0 on.

.. list-table:: ECO, A1 and D1-ECO on the new trees (ns unless stated)
   :header-rows: 1

   * - Figure
     - ECO
     - A1
     - D1-ECO
   * - mean register insertion, slow / fast
     - 2.467 / 1.090
     - 2.469 / 1.091
     - 2.038 / 0.907
   * - register skew, slow (ps)
     - 166
     - 164
     - 173
   * - register skew of release 1.4, slow (ps)
     - 136
     - 136
     - 175
   * - loops, forward / reverse / top-down, slow
     - +1.309 / +1.296 / +1.558
     - +1.235 / +0.968 / +1.143
     - +1.138 / +1.292 / +1.260
   * - loops of release 1.4
     - +0.959 / +0.812 / +0.697
     - +1.236 / +1.101 / +1.027
     - +0.709 / +0.738 / +0.775
   * - loops of the trial on the clock-tree copy, placement's wires
     - +0.855 / +0.804 / +0.674
     - not applicable
     - +1.046 / +0.871 / +0.667
   * - cells of the change
     - 142
     - none (metal only)
     - 142
   * - cells added in all
     - 450
     - 0
     - 445
   * - flow's worst setup / hold, routed
     - +0.267 / +0.104
     - +0.276 / +0.104
     - +0.313 / +0.100

A1's cells and pins equal the new base's (A1's metal difference report:
0 cells changed, pins unchanged).

The routed layouts are shown in doc/images/samphire_pue_layout.png (base)
and doc/images/samphire_pue_d1_layout.png (D1), drawn by ``make final``
and ``make d1-final``.

5 Scan stitching
================

The chains are stitched by location after global placement, as before,
and again in the clock-tree stage after the tree and the functional hold
repair, before the hold repair of the ``shift`` mode. The new stitch takes
exactly the placement stitch's flops, orders them by their clock leaves
with the leaves taken in order of location, keeps eight chains of the same
lengths on the same scan ports, and writes the chain list that the scan
shift simulation reads. It stops with an error if it finds a spare flop on
a chain or a spare's pin off its tie net. A leaf change is a link between
two consecutive flops on different leaf nets. The base's stage logs the
following.

::

    chain  clock        length  leaves   changes before    changes after
    0      core_clk        619      85              480               84
    1      core_clk        619      81              429               80
    2      core_clk        620      83              353               82
    3      core_clk        619      83              389               82
    4      core_clk        620      85              409               84
    5      core_clk        619      84              402               83
    6      readout_clk     719     101              670              100
    7      core_clk        620      85              339               84
    scan restitch: 5055 flops on 8 chains, leaf changes 3471 before and 679 after,
      37 old link cells removed, 31 spare flops on no chain and tied

Each chain now changes leaf once per leaf that it passes, the fewest that
its leaves allow. The summary of both levels is as follows.

=============================== ============== ==============
Figure                          Base           D1
=============================== ============== ==============
flops on the chains             5,055          5,055
leaf changes, placement stitch  3,471          3,676
leaf changes, new stitch        679            679
old link cells removed          37             73
spare flops off the chains      31             29
hold buffers on scan paths      581 to 87      702 to 154
=============================== ============== ==============

The chain items of the floorplan check passed on the clock-tree and routed
DEFs of both levels against the stage's chain list (``make check-chains``
and ``make d1-check-chains``): 8 chains, 5,055 of 5,055 scan flops, no
chain mixing domains or ending on a synchronizer's first stage, lengths
619 to 620 on ``core_clk`` and 719 on ``readout_clk``, and every spare flop
off the chains with its inputs tied. ``make check-chains-bad`` failed on
the spliced spare flop of tests/cases, on the same layout without its
chains and on a missing layout, as it must.

6 Failed or not checked
=======================

- The candidates of section 2 were made on scratch copies of the placed
  base, and only F and G can be rebuilt from a commit. Candidate A's
  routed figures were not kept.
- The floor is taken on the placement's wires, which are faster than the
  global routes that the balance uses: the base's latest gate, 2.347 ns in
  the floor report, was 2.507 ns on global routes.
- The gated roots still set the mean, and the ungated register taps carry
  chains of up to 1.04 ns (base) and 0.71 ns (D1).
- The SRAM drivers are balanced in the clock-tree stage only. Routed, the
  base's least lead is 0.785 ns, under the aim of 0.80 ns, and D1's row
  buffer pair leads by up to 1.15 ns. The four bounds of the lead's window
  were not taken again on run 15's layouts.
- The final variant (G) raised the skew from 136 to 164 ps in the base and
  from 135 to 169 ps in D1 against F, for 0.30 and 0.52 mW less clock
  network power.
- The global routes end with negative setup slack on the flow's estimate
  (-0.095 ns in the base, -0.225 ns in D1), which the extracted wires
  clear.
- Hold buffers of the register class rose from 101 to 148 in the base and
  from 82 to 301 in D1, and D1's egress class from 42 to 67, while the scan
  class fell.
- The late change's script added 450 cells in all on the new base and 445
  on D1's, against 205 and 232 in releases 1.3 and 1.4, for the same 142
  cells of the change. Its repair on the routed database resized 945 cells
  in the base. Section 8 gives the cause and the repair held to the
  change from 22b6ad0 (191 and 260 cells added or moved).
- The trial of the late change on D1's clock-tree copy kept its loop setup
  slack but showed a fast-corner hold miss of -0.258 ns on a forward pass
  path on the placement's wires. The trial is judged on loop setup alone.
- The chain delays come from a session script, not a make target.
- Sign-off, the scan shift simulation, the equivalence proofs and the
  hand-off views were not run on this working build; the record run of
  section 7 ran them on 44477ca.

7 Record run
============

After b42da37 the first record run stopped at D1's sign-off on two antenna
faults: two nets into SRAM inputs, ``A_BIST_ADDR[8]`` of the row buffer's
bank 1 and ``A_ADDR[2]`` of the third relabel stage's bank 0, at Metal2
ratios of 210 and 218 against 200, which the router's own check had passed.
Commit 3ae00ba runs OpenROAD's antenna check after the last routed round
and after the late change, puts a diode beside each pin that it names and
routes the net again. D1 then passed the sign-off command's antenna check,
and its clock figures did not move.

``make signoff SIGNOFF_FLAGS=--record`` then ran from a clean checkout of
44477ca with an empty build folder (55 min, both chains side by side). It
wrote runs/signoff.csv for the four levels that reached the sign-off
command. It did not sign release 1.5 off:

::

    SIGNOFF PASS samphire_pue: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL samphire_pue_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
            fail eco_cells_added_or_moved: 1030 (at most 600)
    SIGNOFF PASS samphire_pue_d1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF FAIL samphire_pue_d1_eco (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record
            fail eco_cells_added_or_moved: 821 (at most 600)

The base chain stops at its first failure, so A1 was neither built nor
judged in this run, and the record check failed for want of A1's figures.
The sign-off figures of the levels that ran are as follows.

.. list-table:: Sign-off figures of the record run of 44477ca
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power, ``workload`` (mW)
     - Verdict
   * - base
     - +0.314
     - +0.107
     - 55.593
     - PASS
   * - ECO
     - +0.311
     - +0.107
     - 55.661
     - FAIL, 1,030 cells added or moved (498 added, 48 removed, 532 moved)
   * - D1
     - +0.356
     - +0.099
     - 55.196
     - PASS
   * - D1-ECO
     - +0.357
     - +0.099
     - 55.197
     - FAIL, 821 cells added or moved

The late change's script itself reports 450 and 445 cells added on the
new bases. The rest are cells moved. The script locks the base's cells only
around its first legalization, and the legalizations after its repairs, and
now after the antenna step, are free to move them; the frozen tree's cells
are FIRM in release 1.5's layouts, so the legalizer moves logic cells
around them instead. That was a cause found by reasoning. One try locked
the base's unresized cells through the legalization after the repairs as
well, and the sign-off command's frozen and goals groups alone still gave
1,030 cells added or moved at the ECO level, so the moves come from another
step. The try was not kept, and the cause is open. No release run was made and CI was not run
on this commit.

8 The late change's size
========================

The record run of 44477ca failed the ECO and D1-ECO levels on the late
change's cells added or moved. A comparison of the components of the base's and the ECO's
routed DEFs of that run (a session script, not a make target) placed the
cause: the script's 142 cells were
placed with every base cell locked, as before, but the repair that follows
them worked on the whole design. On the base it buffered 232 nets and sized
274 cells for design rules, and then sized 945 cells (853 up, 92 down),
took out 51 buffers and added 97 for setup, although its first pass found
no endpoint below zero. 532 base cells stood elsewhere afterwards, 351 of
them resized and legalized again, the rest moved by the repair itself along
late paths and by the legalization around resized neighbours. D1's repair
did the same (574 cells sized for setup, 245 buffers for design rules).

The base's last repairs are now timed on OpenROAD's extraction of the
routed layout (section 3), while the change's repair is timed on global
routes. On that estimate the base's own paths stand short of the slack
that the repair keeps in hand (the worst, into ``u_cost_unit.costs``, at
-0.091 ns in the base and -0.225 ns in D1), although they meet timing by
+0.31 and +0.36 ns on extracted wires. In releases 1.3 and 1.4 the base
closed on the same estimate as the change, so the repair found little
outside the change (205 and 232 cells added).

Commit 22b6ad0 holds the repair to the change: the new cells, every cell
on one of their nets (650 in the base, 710 in D1) and those 318 nets. Every
other cell and net is kept from sizing and buffering, the repair moves no
cell, and only new and resized cells are legalized. The base's own paths
are then judged by sign-off on the ECO layout's extraction, as at every
level.

.. list-table:: The late change before and after 22b6ad0 (record runs of 44477ca and 22b6ad0)
   :header-rows: 1

   * - Figure
     - ECO, 44477ca
     - ECO, 22b6ad0
     - D1-ECO, 44477ca
     - D1-ECO, 22b6ad0
   * - cells added (sign-off, fill cells apart)
     - 498
     - 191
     - 500
     - 212
   * - base cells moved
     - 532
     - 0
     - 321
     - 48
   * - cells added or moved (goal at most 600)
     - 1,030
     - 191
     - 821
     - 260
   * - nets routed again
     - 2,673
     - 367
     - 1,812
     - 561
   * - setup / hold at sign-off (ns)
     - +0.311 / +0.107
     - +0.314 / +0.107
     - +0.357 / +0.099
     - +0.356 / +0.099
   * - loops, forward / reverse / top-down, slow (ns)
     - +1.309 / +1.296 / +1.558
     - +0.979 / +0.901 / +0.779
     - +1.138 / +1.292 / +1.260
     - +1.068 / +1.024 / +1.045
   * - power, ``workload`` (mW)
     - 55.661
     - 55.495
     - 55.197
     - 55.114

D1-ECO's 48 moved cells are cells of the change's nets that the repair
sized and the legalization placed again. The trial on the clock-tree
copies (``make eco-trial``, ``make d1-eco-trial``) now adds 185 and 204
cells, with loop setup slack of +1.000 / +0.807 / +0.791 ns and +0.982 /
+0.871 / +0.668 ns on the placement's wires. Its hold repair is held to the
change as well, so the copies show the hold misses that the base's own
later stages repair: -0.121 ns at 38 ends in the base's copy and -0.552 ns
at 267 ends in D1's, none in the change. The trial is judged on loop setup
alone, and every routed level meets hold at sign-off.

9 Release run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of
22b6ad0 with an empty build folder in 51 min 27 s, both chains side by
side, and gave SIGNOFF PASS at all five levels. It rewrote runs/signoff.csv
for all five, and its record check passed, with its bad case failing as it
must. ``make faster-clocks`` then timed every level of that build at the
specified clocks (8.333 / 10 ns): setup +1.147 ns at the base, ECO and A1
and +1.189 ns at D1 and D1-ECO, every path class met, hold as at the grade.

Commit d3025c7 moved two options that only the router has out of the late
change's and A1's scripts into their make includes; the ECO, D1-ECO and A1
layouts that it builds equal 22b6ad0's byte for byte (``cmp`` of the routed
DEFs). The release run's first try, on 15b4c13, was stopped for that
change after base and D1 had passed; CI had passed on 15b4c13 in 19 min
43 s.

``make release`` then ran from a clean checkout of d3025c7 with an empty
build folder in 66 min 6 s, with CI beside it (22 min 15 s on a clean clone
of d3025c7, empty HOME). It rebuilt all five levels to GDS, ran the
project's own checks in both chains and gave SIGNOFF PASS at the release
bars at every level, with the record run's figures:

::

    release: chain base passed
    release: chain d1 passed
    release: samphire_pue SIGNOFF PASS
    release: samphire_pue_eco SIGNOFF PASS
    release: samphire_pue_a1 SIGNOFF PASS
    release: samphire_pue_d1 SIGNOFF PASS
    release: samphire_pue_d1_eco SIGNOFF PASS

``make layout-compare`` found the release build equal to the record run's
at every level (0 DEF lines and 0 GDS records differ, GDS dates masked).
``make drc-extra`` ran the kit's extra rules (862) on the record run's five
layouts with no marker: base 25 min 34 s, ECO 25 min 58 s, A1 25 min 33 s,
D1 20 min 7 s, D1-ECO 20 min 12 s, three or two of them side by side.

.. list-table:: Release 1.5 at sign-off (release run of d3025c7)
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power, ``workload`` (mW)
     - Clock network (mW)
     - Skew (ps)
     - Cells added or moved
   * - base
     - +0.314
     - +0.107
     - 55.593
     - 8.879
     - 164
     - not applicable
   * - ECO
     - +0.314
     - +0.107
     - 55.495
     - 8.884
     - 168
     - 191
   * - A1
     - +0.314
     - +0.107
     - 55.580
     - 8.881
     - 164
     - 0 (metal only)
   * - D1
     - +0.356
     - +0.099
     - 55.196
     - 8.568
     - 170
     - not applicable
   * - D1-ECO
     - +0.356
     - +0.099
     - 55.114
     - 8.570
     - 169
     - 260

The skews are the sign-off command's; ``make clock-report`` gives 167 ps at
the ECO level.
