==================================
Run 12: release 1.2.1
==================================

Release 1.2.1 keeps the three layouts of release 1.2 (fb2c2dd) and changes
what is handed off and how the design is tested. The hand-off timing views
are corrected for the drive at their clock pins (runs/12a-handoff-views.rst),
and the testbench gains the SRAM test checks, the early-fall runs, the
readout period as a plusarg, the fast-readout run and new random lockstep
traffic (runs/12b-tests.rst). The routed base was also timed at faster clocks
as data for a faster speed grade (runs/12c-faster-clocks.rst). The RTL,
constraints and flow inputs are those of fb2c2dd.

1 Runs
======

The record and the release were each run once from a clean checkout, with an
empty build folder, on a machine of 15 cores. Each stage ran with its pinned
thread count. The wall times are longer than run 11's, since each corner of
each level's views now takes the sign-off timer's correction sessions, and
CI ran beside the release.

.. list-table:: Runs of release 1.2.1
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Wall time
     - Verdicts
   * - record
     - 384464f
     - ``make signoff SIGNOFF_FLAGS=--record``
     - 78 min 29 s in all
     - SIGNOFF PASS for all three
   * - release
     - 9a6415c
     - ``make release``
     - 66 min 43 s in all
     - SIGNOFF PASS for all three, with ``--release``

CI (``.ci/run`` with an empty HOME) passed on a clean clone of 6e779d0, which
has the same design, bench and flow inputs, in 26 min 10 s beside the record
and release runs.

2 Layouts against release 1.2
=============================

``make layout-compare`` compared each level's routed DEF line for line and
its GDS record for record, with the dates of the BGNLIB and BGNSTR records
masked, against the clean ``make release`` build of fb2c2dd (run 11). Its
lines for the record build of 384464f read::

    base   DEF 734049 and 734049 lines, 0 differ; GDS 4626747 and 4626747 records, 0 differ with header dates masked
    eco    DEF 738223 and 738223 lines, 0 differ; GDS 4652124 and 4652124 records, 0 differ with header dates masked
    a1     DEF 734578 and 734578 lines, 0 differ; GDS 4630100 and 4630100 records, 0 differ with header dates masked
    compare_layouts: every level equal

The release build of 9a6415c gave the same lines at all three levels. The raw GDS files differ in 2,142
bytes at the base, all of them in the header dates. A second build of fb2c2dd
made on this machine the same day was equal to run 11's in the same way.
``make layout-compare-bad`` changes one DEF line and one GDS coordinate in
copies of the base and is seen to find both.

3 Targets
=========

Every figure of the sign-off command that the layouts give is equal in
run 11 and run 12 at all three levels: power, setup and hold in both modes
at every corner, skew, insertion, utilization, IR drop, cell counts, DRC and
LVS. The figures that the testbench or the views give changed as follows.

.. list-table:: Release 1.2 (run 11) and release 1.2.1 (run 12)
   :header-rows: 1

   * - Figure
     - Base, run 11
     - Base, run 12
     - ECO, run 11 / 12
     - A1, run 11 / 12
   * - power, ``workload``, typical (mW)
     - 51.561
     - 51.561
     - 51.462 / 51.462
     - 51.550 / 51.550
   * - setup, slow (ns)
     - +0.474
     - +0.474
     - +0.474 / +0.474
     - +0.474 / +0.474
   * - hold, fast (ns)
     - +0.112
     - +0.112
     - +0.112 / +0.112
     - +0.112 / +0.112
   * - shift setup, slow (ns)
     - +16.687
     - +16.687
     - +16.535 / +16.535
     - +16.687 / +16.687
   * - register skew, slow (ps)
     - 132
     - 132
     - 141 / 141
     - 132 / 132
   * - utilization (%)
     - 51.68
     - 51.68
     - 51.77 / 51.77
     - 51.68 / 51.68
   * - synthesized cells
     - 20,981
     - 20,981
     - 21,262 / 21,262
     - 20,916 / 20,916
   * - ``pixels_per_clock``
     - 0.8334
     - 0.8334
     - 0.8334 / 0.8334
     - 0.8334 / 0.8334
   * - ``core_pixels_per_clock``
     - not measured
     - 0.9877
     - not measured / 0.9877
     - not measured / 0.9877
   * - coverage, lines and branches (%)
     - 99.45, 98.98
     - 99.69, 99.19
     - 99.45, 99.01 / 99.69, 99.21
     - 99.45, 98.98 / 99.69, 99.19
   * - mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 20 of 20
     - same / 28 of 30, 20 of 20
     - same / 28 of 30, 20 of 20
   * - views against sign-off, largest (ps)
     - 17.5
     - 4.2
     - 17.5 / 4.1
     - 17.5 / 4.2
   * - lockstep with release 1.1, core cycles
     - 528,780
     - 573,223
     - 541,849 / 586,292
     - 528,780 / 573,223

The lockstep counts grew with the runs ``memtest_early_fall`` and
``fast_readout`` and the merged runs. The random lockstep's eight CI seeds
now give 2,103,940 core cycles and 471,353 beats at every level, all equal to
release 1.1.

4 Failed or not checked
=======================

The plain latency bound of (3 + R) row periods is missed by 325.8 ns where
the core sets the pace (runs/12b-tests.rst, section 5). It is listed in
signoff/pending under ``latency_row_periods``, and ``make
latency-row-periods`` checks that listing in CI and in the full sign-off.
The 60-seed random lockstep and the port comparison of the surviving
mutants were not repeated. The kit's extra DRC rules were not run again,
since the GDS equal release 1.2's. The faster-clock timing covers the func
mode alone. The remaining items of each part are in its record.
