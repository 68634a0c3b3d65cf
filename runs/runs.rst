=================
Samphire-PUE runs
=================

Each run that decided something has a record in this folder. Figures are at
the slow corner for setup and the fast corner for hold, from the flow's own
timer unless the stage is sign-off.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - 01 synthesis sweep
     - da6bb02
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 23,547 cells at three stages
   * - 02 trial placement
     - da6bb02
     - detailed placement
     - +0.352
     - 0
     - -0.224 (ideal clocks)
     - not routed
     - not routed
     - 52.4% utilization
   * - 03 first full pass
     - 28a9650 (RTL da6bb02)
     - GDS and full sign-off
     - +0.405 (sign-off)
     - 0
     - +0.098 (sign-off)
     - 0
     - 0
     - 53.95% utilization
   * - 04 restructured loop
     - 84a3bb2
     - detailed placement
     - +0.149
     - 0
     - -0.212 (ideal clocks)
     - not routed
     - not routed
     - 50.3% utilization
   * - 05 restructured loop routed
     - ca61023 (RTL 84a3bb2)
     - GDS
     - +0.402
     - 0
     - +0.101
     - 2 edges over adjusted capacity
     - 0 (router)
     - 51.68% utilization
   * - 06 fixed outline
     - 74fdc3f (RTL 3e4b229)
     - GDS and full sign-off, SIGNOFF PASS
     - +0.297 (sign-off)
     - 0
     - +0.085 (sign-off)
     - 4 edges over adjusted capacity
     - 0
     - 51.95% utilization
   * - 07 bus-ordered pins
     - 55ee362
     - GDS and full sign-off, SIGNOFF PASS
     - +0.311 (sign-off)
     - 0
     - +0.114 (sign-off)
     - 3 edges over adjusted capacity
     - 0
     - 51.91% utilization
   * - 08 ECO revision
     - 0d93a8c
     - ECO on run 07, full sign-off, SIGNOFF PASS
     - +0.291 (sign-off)
     - 0
     - +0.117 (sign-off)
     - incremental route
     - 0
     - 52.00% utilization, 196 cells added
   * - 09 release 1.0
     - 9125233 (record from ceb11e6)
     - both revisions from a clean checkout, ``make release``, SIGNOFF PASS
     - +0.252 base, +0.271 ECO (sign-off)
     - 0
     - +0.100 base, +0.096 ECO (sign-off)
     - 3 edges over adjusted capacity
     - 0
     - 52.06% and 52.20% utilization, 308 ECO cells added or moved
   * - 10a spare cells alone
     - fdbc3c5
     - base with 39 spare islands, full sign-off, SIGNOFF PASS
     - +0.368 (sign-off)
     - 0
     - +0.108 (sign-off)
     - not recorded
     - 0
     - 52.24% utilization, 585 spare cells
   * - 10b reset trees alone
     - 8792f17
     - base with planned reset trees, sign-off slack, electrical and clocks
     - +0.363 (sign-off)
     - 0
     - +0.094 (sign-off)
     - not recorded
     - not run
     - 52.04% utilization
   * - 10 release 1.1
     - 1ec8e8a (record from 6e84a15)
     - all three levels from a clean checkout, ``make release``, SIGNOFF PASS
     - +0.387 base, +0.384 ECO, +0.387 A1 (sign-off)
     - 0
     - +0.065 base, +0.104 ECO, +0.065 A1 (sign-off)
     - 7 edges over adjusted capacity
     - 0
     - 52.36%, 52.46% and 52.36% utilization, 254 ECO cells added or moved,
       A1 none
   * - 11b hand-off views
     - f99dde4 (layouts of e77c52d)
     - hand-off views of all three levels against sign-off, ``views-compare``
       PASS at every level
     - +0.387 base, +0.384 ECO, +0.387 A1 (sign-off slack)
     - 0
     - +0.065 base, +0.104 ECO, +0.065 A1 (sign-off slack)
     - not recorded
     - not run
     - as run 10
   * - 11 release 1.2
     - fb2c2dd (record from 981ec2e)
     - all three levels from a clean checkout, ``make release``, SIGNOFF PASS,
       power 51.561, 51.462 and 51.550 mW
     - +0.474 base, +0.474 ECO, +0.474 A1 (sign-off)
     - 0
     - +0.112 base, +0.112 ECO, +0.112 A1 (sign-off)
     - 6 edges over adjusted capacity
     - 0
     - 51.68%, 51.77% and 51.68% utilization, 208 ECO cells added or moved,
       A1 none
   * - 12 release 1.2.1
     - 9a6415c (record from 384464f)
     - release 1.2's layouts rebuilt unchanged, views corrected, testbench
       extended, ``make release``, SIGNOFF PASS for all three, with ``--release``
     - +0.474 base, +0.474 ECO, +0.474 A1 (sign-off)
     - 0
     - +0.112 base, +0.112 ECO, +0.112 A1 (sign-off)
     - 6 edges over adjusted capacity
     - 0
     - as run 11, DEF and GDS equal to run 11's
   * - 13, before: release 1.2.1 at the grade
     - 9a6415c
     - rebuilt and timed at 7.5 / 9 ns, ``make faster-clocks``
     - -0.359 (sign-off parasitics)
     - -7.773
     - +0.112
     - as run 11
     - 0
     - as run 11
   * - 13a testbench at the grade
     - 464f680
     - function checks of all three levels at 7.5 / 9 ns, lockstep checks,
       60-seed random lockstep, the 7.5 / 8 ns latency miss
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13b proof of the ``last_row_constant`` mutant
     - 13a2946
     - proved at every level, bad input fails
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13 release 1.3
     - 340eefc (record from 4bf25e5)
     - new base at the 7.5 / 9 ns grade, its ECO and A1, ``make release``,
       SIGNOFF PASS for all three, with ``--release``
     - +0.343 base, +0.345 ECO, +0.343 A1 (sign-off)
     - 0
     - +0.109 base, +0.109 ECO, +0.109 A1 (sign-off)
     - 4 edges over adjusted capacity
     - 0
     - 51.44%, 51.53% and 51.44% utilization, 210 ECO cells added or moved,
       A1 none
   * - 14a open checks of release 1.3
     - 10a68b2 (relabel patches 04a062f)
     - per-row latency at 7.5 / 8 ns by ``make row-latency``, a bad input
       that reaches the faster-clock line check, mutant port comparison at
       the grade (five of seven patches at every level, all seven at the
       base once the two relabel patches were ported)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14b proof of the two relabel mutants
     - a226460
     - ``label_shift_gap`` and ``label_bank_stuck`` proved to change no port
       at every level, bad inputs fail
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 14 release 1.4
     - e844dc4 (record from d701a12)
     - derivative D1 in the second chip's 2:1 outline and its late change,
       release 1.3's three levels rebuilt and held to their digests,
       ``make release``, SIGNOFF PASS for all five, with ``--release``
     - +0.348 D1, +0.348 D1-ECO; release 1.3's levels as run 13 (sign-off)
     - 0
     - +0.102 D1, +0.107 D1-ECO (sign-off)
     - 0 at D1 after the router's passes
     - 0
     - D1 52.08% and D1-ECO 52.18% utilization, 250 D1-ECO cells added or
       moved
   * - 15 release 1.5, first record run
     - 44477ca
     - new clock tree and scan stitch at all five levels, ``make signoff
       SIGNOFF_FLAGS=--record``: base and D1 SIGNOFF PASS, ECO and D1-ECO
       FAIL on cells added or moved, A1 not run
     - +0.314 base, +0.311 ECO, +0.356 D1, +0.357 D1-ECO (sign-off)
     - 0
     - +0.107 base and ECO, +0.099 D1 and D1-ECO (sign-off)
     - 0 after the router's passes
     - 0
     - 1,030 (ECO) and 821 (D1-ECO) cells added or moved against 600;
       354 and 630 hold buffers at the base and D1
   * - 15 release 1.5
     - d3025c7 (record from 22b6ad0)
     - the late change's repair held to the change; ``make signoff
       SIGNOFF_FLAGS=--record`` and ``make release``, SIGNOFF PASS for all
       five, with ``--release``
     - +0.314 base, ECO and A1, +0.356 D1 and D1-ECO (sign-off)
     - 0
     - +0.107 base, ECO and A1, +0.099 D1 and D1-ECO (sign-off)
     - 0 after the router's passes
     - 0
     - 191 (ECO) and 260 (D1-ECO) cells added or moved; 55.593 mW at the
       base, 55.196 mW at D1
   * - 16 release 1.6
     - 43f73eb (record from a87d04e)
     - four port mends in the RTL, every level laid out again; ``make
       signoff SIGNOFF_FLAGS=--record`` and ``make release``, SIGNOFF PASS
       for all five, with ``--release``
     - +0.264 base, ECO and A1, +0.451 D1 and D1-ECO (sign-off)
     - 0
     - +0.101 base, ECO and A1, +0.090 D1 and D1-ECO (sign-off)
     - 0 after the router's passes
     - 0
     - 203 (ECO) and 250 (D1-ECO) cells added or moved; 55.281 mW at the
       base, 55.177 mW at D1
   * - 17 release 1.7
     - 53cae96 (record from b840052)
     - the drain mended again in the RTL, wide late clock leaves split after
       routing, every level laid out again; ``make signoff
       SIGNOFF_FLAGS=--record`` and ``make release``, SIGNOFF PASS for all
       five, with ``--release``
     - +0.148 base, ECO and A1, +0.294 D1, +0.293 D1-ECO (sign-off)
     - 0
     - +0.098 base, ECO and A1, +0.100 D1 and D1-ECO (sign-off)
     - 0 after the router's passes
     - 0
     - 200 (ECO) and 197 (D1-ECO) cells added or moved; 55.963 mW at the
       base, 55.705 mW at D1

   * - 18 release 1.8
     - e885886 (record from 91d7beb)
     - the drain runs on once the next row falls behind the input's pace,
       the scan restitch keeps logic loads off the port buffers, every
       level laid out again; ``make signoff SIGNOFF_FLAGS=--record`` and
       ``make release``, SIGNOFF PASS for all five, with ``--release``
     - +0.230 base, ECO and A1, +0.297 D1, +0.303 D1-ECO (sign-off)
     - 0
     - +0.109 base, ECO and A1, +0.105 D1 and D1-ECO (sign-off)
     - 0 after the router's passes
     - 0
     - 201 (ECO) and 266 (D1-ECO) cells added or moved; 55.397 mW at the
       base, 55.604 mW at D1

runs/signoff.csv holds the figures of all five levels from run 18's
record run of 91d7beb, as the sign-off command wrote them with
``--record`` (runs 11 to 17 at their own commits).
It is generated and is not edited by hand.
