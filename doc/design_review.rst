============================
Samphire-PUE Design Review
============================

1 Findings
==========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it in ordinary operation, at its limits, in
error cases and mode changes, and across its budgets. A second review covered
the changes made for the first findings (S1 to S4). Rows I1 to I3 come from
implementation: two faults that the testbench showed, and one case that it was
extended to cover. Rows V1 to V6 come from the review of runs 07 and 08,
ahead of release 1.0, and rows W1 to W5 from the review of release 1.0.
Rows P1 to P13 come from the review of the power plan of release 1.2
(section 16.6), made before its RTL changes, and rows X1 to X5 from the
review of release 1.1. Rows Y1 to Y7 come from the plan of release 1.2.1,
made before its testbench changes, and row Y8 from its fast-readout run.
Rows Z1 to Z4 come from the review of the plan of release 1.3, the speed
grade at a 7.5 ns ``core_clk`` and a 9.0 ns ``readout_clk``, rows T1 to T3
from the review of the plan of release 1.4, derivative D1 in the second
chip's 2:1 outline, and rows K1 to K3 from the review of the plan of
release 1.5, the new clock distribution and scan stitching.
Each finding is listed below with its failing case,
severity, fix and covering test or run. Sections are those of Samphire-PUE
Specification unless another document is named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - R1
     - At every row boundary, column 639 of one row was written to its slot in
       the same step in which the reverse pass read that slot. One single-port
       bank took two accesses to one address, and the read returned the old
       word.
     - Serious
     - Front end and back end step separately. The back end starts a row only
       after its last write, the front end writes only slots already read, and
       a write that meets a read in one bank waits a cycle (sections 3 and 4).
     - Bench run ``stalls``. Row buffer assertions: no bank with two accesses
       in one cycle, no slot written before it is read.
   * - R2
     - At R = 2, with one lockstep chain of 5 x 640 steps, each taking an
       input pixel, about ten pipeline registers made row y's last beat wait
       for pixels of row y + 5 and leave about 0.1 us past the 32.0 us bound.
       The drain left a frame's last beats, TLAST among them, inside the
       pipeline while the next frame's configuration was loaded.
     - Serious
     - The back end steps on its own at up to one pixel per clock once its row
       is complete, and works off its depth in the 128 spare clocks of each
       row. The flush runs until the frame's last beat has left (sections 5
       and 6).
     - Bench run ``latency``, with every row against (3 + R) row periods and a
       frame followed by silence.
   * - R3
     - The drain held ``s_axis_tready`` low for about 2,540 clocks after each
       frame. Back-to-back frames of 480 rows gave 307,200 / 371,181 = 0.828
       pixels per clock, and frames under about 820 rows missed 0.83. A figure
       counted within one frame could not show it.
     - Serious
     - Frames follow without a gap. Row tags zero the top-down vector, bound the
       relabel window and switch each unit's configuration (section 6).
     - Bench run ``workload``, at least three frames back to back, figure over
       all of them.
   * - R4
     - ``readout_rst_n`` alone with both pointers at 12 reset the write pointer
       to 0, so the core saw 20 entries and took 20 stale beats.
       ``core_rst_n`` alone with pointers 20 and 15 let the writer take 28
       beats into 16 entries.
     - Serious
     - Both sides' pointers are cleared whenever either reset is asserted, and
       ``s_axis_tready`` rises only after the core's release is seen in
       ``readout_clk``. The clear was made synchronous by S1 (section 8).
     - Bench runs ``reset_readout`` and ``reset_core``, each reset alone in
       mid-row, and a transfer in the first cycle after each release.
   * - M1
     - The last relabel stage, while sending row y, holds the rest of row y,
       row y + 1 and part of row y + 2. That is 640 words of records and 128
       of labels, not half its memory.
     - Minor
     - The word allocation is corrected (section 4).
     - Bench run ``workload``, full rows at R = 3.
   * - M2
     - Raising A_BIST_EN on the row buffer while the core stepped dropped
       forward writes and fed test data to the reverse pass, so rows left wrong
       and unflagged. The macro also forbids an access in the cycle before and
       after A_BIST_EN changes.
     - Minor
     - Both steps are held while ``mem_test_en`` is set, the enables are low a
       cycle around each change, and the frame in progress leaves flagged
       (section 13).
     - Bench run ``memtest``, test started in mid-frame.
   * - M3
     - In the top-down pass the recurrence register is the word written three
       steps after the read. The late change's mark and held vector were not
       at its input, and on a frame's first row the held vector must be zero,
       not the word read from memory.
     - Minor
     - The input stage of that register holds the mark, the previous vector
       after first-row zeroing, and the new vector (section 14).
     - The ECO frames of the ECO revision's bench run ``eco_extremes``, with
       invalid pixels in every frame's first row and an invalid double column,
       frames back to back.
   * - M4
     - The outline was sized from the placed area, but utilization is defined
       on the routed design. At R = 2, (0.55 + 0.78) / (3.4 x 0.755) is 51.8%
       at placement and 55 to 56% after the tree and repair. About 250 SRAM
       input nets also need a hold delay cell.
     - Minor
     - The outline is fixed at RTL freeze from the routed area of the first
       full pass, and hold cells are budgeted (sections 10 and 12).
     - Run record of the routed utilization of the first full pass (pending).
       Placement gave 52.4% (run 02).
   * - M5
     - The test-port budget was given as 4.2 ns, but 8.333 - 4.17 - 0.25 is
       3.92 ns.
     - Minor
     - The budget is 3.9 ns (section 12).
     - None of its own. The figure is a budget, and the sign-off checks the
       test ports' timing.
   * - M6
     - A stage adds two macros and a row of latency but few cells, so a choice
       by distance from 30,000 cells can turn on small synthesis differences.
     - Minor
     - None. The requirements let the stage count be set from one to three
       once synthesis gives the size, and each stage is a real vote pass. The
       counts are recorded to make the choice visible.
     - Run 01: 16,697, 20,058 and 23,547 cells at 1, 2 and 3 stages. Three
       stages lie nearest 30,000 and were kept.
   * - S1
     - The fix of R4 reset the other domain's pointers and synchronizers
       through its asynchronous reset, so a reset of one domain changed live
       flops of the running domain at any time against its clock.
     - Serious
     - A foreign reset enters the receiving domain through a reset
       synchronizer and two more flops, and acts there as a synchronous clear.
       The pointer synchronizers have three stages, so the clear arrives no
       later than the cleared pointer (section 8).
     - Bench runs ``reset_readout`` and ``reset_core``, each with a reset
       asserted next to the other clock's edge. Sign-off's crossing check.
   * - S2
     - A short gap between frames started fixed flush rows, and the next
       frame's first row waited behind them, so the ingress stalled.
     - Serious
     - The back end flushes by bubble steps while no row is ready and an ended
       frame is still in flight. There are no fixed flush rows, and a row that
       becomes ready starts at the next step (section 6).
     - Bench run ``latency``, with two frames separated by a ten-beat
       configuration packet. Bench run ``workload``.
   * - S3
     - After a reset of one domain alone, pixels resumed in the middle of a
       row and were taken as the start or the rest of a row, so every later
       row was shifted.
     - Serious
     - After either reset the core discards pixels until the next frame start.
       A readout reset ends the open frame with a flagged, last-tagged row
       (Samphire-PUE Interface, section 7).
     - Bench runs ``reset_readout`` and ``reset_core``, each with pixels in
       mid-row after a release.
   * - S4
     - Nothing told the core which row ends a frame, so the last-row tag that
       the flush and the relabel window need had no source.
     - Serious
     - The ``FRAME_HEIGHT`` configuration register sets the rows per frame,
       and row H - 1 is tagged last (Samphire-PUE Interface, section 4).
     - Bench run ``latency``, with a pause in mid-frame and a frame followed
       by a gap. Bench runs ``config`` and ``malformed``.
   * - I1
     - In bench run ``reset_readout`` the first row taken after a readout
       reset left 1.28 us after the 38.4 us bound. The core pads the ended row
       at one pixel per clock and holds the new frame's pixels back meanwhile.
     - Minor
     - A row may exceed the bound by the padding time, as section 5 and
       Samphire-PUE Interface, section 3 give.
     - Bench run ``reset_readout``.
   * - I2
     - With pixels in mid-row following a readout reset, the ended frame's
       first row left 3.9 us after its bound. The flush ran while the core
       discarded those pixels, but stopped when the next frame's first row
       began, and the back end then idled for a row period with the ended
       frame still in flight. A silent gap of one to two row periods after a
       complete frame failed the same way.
     - Serious
     - The flush no longer waits for the front end to be between rows. It
       runs while no row is ready and an ended frame is in flight (section 6).
     - Bench run ``reset_readout``. Bench run ``latency`` with a gap of
       about one and a half row periods after a complete frame.
   * - I3
     - A pause of five row periods after row 2 of a frame. Taken as a frame
       end, it would tag a row last and zero the top-down vector in mid-frame,
       so the rows after the pause would leave wrong.
     - Minor
     - None needed. A frame ends only at its height, a frame start, a readout
       reset or the SRAM test, and the drain and flush steps carry bubbles
       only (sections 5 and 6).
     - Bench run ``latency``, which checks every beat against one whole
       frame.
   * - V1
     - The SRAM test never met a failing macro. The macro models never
       miscompare, so ``mem_test_fail`` was only ever checked low, and a
       compare stuck at 0 in the 512 x 32 wrapper survived as a mutant.
     - Serious
     - None in the design. The testbench's macro models can hold one read
       bit of one macro at 0 or 1. The bench runs one test with a stuck bit
       in each of the ten macros and checks that exactly the matching
       ``mem_test_fail`` bit rises and holds, that ``mem_test_done`` comes at
       its usual cycle, and that a following test without the fault passes
       with clear flags and traffic resumes (Samphire-PUE Interface,
       section 8).
     - Bench run ``memtest``, on the RTL and both netlists. The mutant check
       of run 09 kills the stuck compare.
   * - V2
     - Rows that leave flagged after an SRAM test were not compared, and no
       document said what they carry.
     - Minor
     - Their distance, wrap and grade are undefined, because the test
       overwrites the macros that hold their data. Their beat count,
       ``m_axis_tlast``, ``m_axis_tuser``, the zero bits and the row count
       and order are specified (Samphire-PUE Interface, section 8).
     - Bench run ``memtest``, which compares those fields of every such
       row.
   * - V3
     - The sign-off figures gave one setup and one hold slack per mode, and
       no record showed the worst path of each path class.
     - Minor
     - ``make path-report`` writes the worst setup path at the slow corner
       and the worst hold path at the fast corner of each class, from the
       sign-off command's parasitics, for both revisions.
     - Run 09, whose record lists every class.
   * - V4
     - The west-edge pins were in the pin placer's order, with interfaces
       interleaved (Samphire-PUE Integration Notes, section 9).
     - Minor
     - Each west interface is one run in bus order. Clocks and resets lie at
       the root of the clock spine, the SRAM test port beside its
       controller, and each scan pair at its chain's ends. A hold buffer that
       the new placement pushed from a macro pin then broke the slew limit,
       and slews are now repaired again after legalization.
     - Run 09, both revisions laid out and signed off again.
   * - V5
     - The testbench and lockstep builds and the clock, loop and utilization
       reports ran in open tools where the team's own tools serve.
     - Minor
     - The testbench and lockstep builds and the three reports moved to the
       team's tools. OpenROAD still extracts the reports' parasitics and
       times the worst path report, because the team's router gave other
       figures than the sign-off command there, as the tools README records.
     - Run 09, with the same bench and report figures.
   * - V6
     - The statement that both revisions sign off from one clean rebuild
       rested on two runs of the ECO level with a commit between them.
     - Minor
     - ``make release`` builds both revisions from a clean checkout and
       judges both at the release bars in one run.
     - Run 09.
   * - W1
     - The hand-off Liberty and SPEF came from the router's own extraction,
       which gave 3.9% more capacitance than the sign-off parasitics, and were
       never compared with sign-off. Timed with the block's constraints on the
       layout of run 09, the views differed from the layout by up to 140.1 ps
       (``mem_test_fail[5]`` clock to output, slow corner, optimistic), and
       1,092 of 1,320 port figures differed by more than 10 ps.
     - Serious
     - Each corner's SPEF is OpenROAD's extraction, scaled by corner as the
       sign-off command scales it, and the timing models are written on it.
       ``make views-compare`` times every port at three corners in both
       modes on the layout and on its view, after each level's sign-off, and
       fails over 10 ps unless signoff/pending lists the figure. The largest
       difference left is pessimistic hold on the ingress inputs (Samphire-PUE
       Integration Notes, section 8).
     - Run 10, all three levels.
   * - W2
     - The path report gave +2.311 ns for the egress output class where the
       sign-off command gave +2.292 ns. The report chose the register nearest
       the mean clock arrival before it read the parasitics, so every port
       budget of ``core_clk`` moved by 19.1 ps (18.2 ps of latency times the
       1.05 derate).
     - Minor
     - The report reads the parasitics before and after the constraints, as
       the sign-off command does, and its port classes then equal the
       sign-off items.
     - Run 10, path reports of all three levels.
   * - W3
     - The scan data paths that the ``func`` mode also times were left out of
       the path report's ``func`` classes, although the worst ``func`` hold of
       the base revision (+0.100 ns in run 09) is one of them.
     - Minor
     - A ``scan_data`` class in the ``func`` mode.
     - Run 10, path reports of all three levels.
   * - W4
     - The core reset's recovery check rested on timing repair. In run 09 the
       base revision's worst setup path ran from ``u_core_reset_sync.released``
       to ``u_row_buffer.capture[126]/RESET_B`` (+0.252 ns), with 7.48 ns of
       data delay through repair buffers up to 47 deep, and the ECO's repair
       moved it by 0.96 ns.
     - Major
     - Each synchronized reset is built before the clock tree as a planned
       buffer tree (section 11), with a trunk along the clock spine, one tap
       a column or channel, and leaf clusters of at most 8 pins, and is kept
       from repair. ``make reset-report`` gives its depth, fan-out and worst
       recovery and removal per region.
     - Run 10, reset reports of all three levels.
   * - W5
     - The clock report gave 194 ps of register skew for run 09, against the
       specification's 200 ps, where the sign-off command's ``clock_skew_ns``
       gave 254 ps. The report timed every corner on the nominal
       capacitance, and the sign-off command times the slow corner on 1.12
       times it. On the same parasitics both give 254 ps, so release 1.0 was
       over the specification's skew by 54 ps.
     - Serious
     - The clock, loop and reset reports read each corner's scaled
       parasitics. With the spare cells and the planned reset trees the skew
       falls below the limit at every level (177, 179 and 177 ps for the
       base, ECO and A1 in run 10).
     - Run 10, clock reports of all three levels.
   * - P1
     - The plan put every register of the SRAM test unit behind one gate that
       opens while ``mem_test_en`` is set and while the last command drains.
       The register that samples ``mem_test_en`` would then never see its
       rise, and at the end of a test the done and step-hold registers would
       miss the edge at which they return to 0, so ``mem_test_done`` stays
       high, both steps stay held and ``s_axis_tready`` stays low until a
       core reset.
     - Serious
     - The register that samples ``mem_test_en`` and the fail flags stay on
       the ungated clock. The gate of the sequence registers is open while
       the sampled enable is set or the sequencer is not idle, so every
       register that returns to its idle value does so with the clock
       running (section 13).
     - Run ``memtest`` in the lockstep against release 1.1 at all three
       levels. Random lockstep with ``mem_test_en`` pulses of random length.
   * - P2
     - A read issued just before an early fall of ``mem_test_en`` is compared
       several cycles later at its pair. With a stuck bit at the east-most
       pair (``u_relabel[2]`` bank 1), a drain window sized at the west edge
       misses the compare and ``mem_test_fail[9]`` stays 0 where release 1.1
       sets it. No bench run has a stuck bit together with an early fall.
     - Moderate
     - The fail flags and the compare at each pair stay on the ungated clock,
       so a compare in flight is captured whatever the test unit's gate
       does. The pair command registers are gated only where their inputs
       are proved idle (section 16.6, lever 2).
     - Run ``memtest`` in the lockstep against release 1.1. The case of a
       stuck bit with an early fall has no run, because the testbench is
       locked in this release, and is listed as open.
   * - P3
     - The accesses that lever 4 skips are offset from the current row. A
       top-down word is written three steps after its read, so after an
       egress stall that lets row H-1 start at the next step, the writes of
       row H-2's columns 2 to 0 fall in row H-1's first steps. A write skip
       keyed on the current row's last tag drops them, and row H-1 reads row
       H-3's vectors. The relabel stages fetch label words ahead across rows
       in the same way.
     - Serious
     - Each skip is keyed on the row that owns the access. A top-down write
       takes the last tag carried with the written vector, a top-down read
       the tag at its own read stage, and a relabel word the tag of the row
       that consumes it (section 4).
     - Runs ``stalls`` and ``workload`` in the lockstep against release 1.1.
       Random lockstep with long egress stalls, and its run against a
       deliberately wrong top-down copy that keys the write on the current
       row.
   * - P4
     - The plan asked only that an enable be the step's early signal. In
       release 1.1 a bank's hold term is also off without a step (a
       synchronous clear from ``readout_reset_seen``, a state change while
       the steps are held) and in the reset state. A gate opened by the step
       alone loses those loads.
     - Moderate
     - Every gate's enable is the complement of release 1.1's hold term of
       its bank, clears and reset-state loads included, and every register
       keeps its load condition behind the gate.
     - Lockstep against release 1.1 at all three levels. Random lockstep
       with core and readout resets alone in mid-traffic.
   * - P5
     - A relabel bank whose load needs the vote over the window of the same
       step has no register that holds its enable a cycle ahead. A
       registered copy loads a step late, and one gated on the step alone
       saves nothing, which would leave levers 1 and 2 short of the goal.
     - Moderate
     - The relabel banks are gated on terms that registers hold a step
       ahead (arrival, row start, column arrival, decide, pair shift,
       window and count valid). The vote stays in the data path. The
       measured saving replaces the estimate (section 16.6).
     - Run 11, sign-off power and the clock gating checks of the slack
       check at the slow corner.
   * - P6
     - The plan did not say how the ECO and revision A1 follow the new
       base. An A1 on release 1.1's front-end masks keeps release 1.1's
       cells and misses the power goal, and A1's spare cells and registers
       must be found again on the new layout.
     - Moderate
     - The ECO script and A1's rewiring run on the routed release 1.2 base,
       find their registers and spare cells by query, and are signed off
       against that base (section 14).
     - Run 11, sign-off of ``samphire_pue_eco`` and ``samphire_pue_a1`` with
       their frozen tables and power.
   * - P7
     - Lever 5 downsizes cells with slack. Slack on the recurrence loop and
       on the cones of A1's 17 registers is what the late change and the
       metal-only respin need: a loop path downsized to +0.05 ns leaves the
       ECO's multiplexer at -0.30 ns, and a metal-only change cannot resize.
     - Moderate
     - Lever 5 is not used in release 1.2, because levers 1, 2 and 4 meet
       the goal with margin (section 16.6).
     - Run 11, loop report and ECO and A1 timing.
   * - P8
     - The ECO's hold of the forward and reverse recurrence registers at an
       invalid pixel is itself a bank with a common enable. A rebased ECO
       in lever 1's style would add gates to the frozen tree and take an
       enable from the late invalid mark.
     - Minor
     - The ECO keeps its multiplexers. Lever 1 does not apply to the ECO's
       registers (sections 14 and 16.6).
     - Run 11, ECO equivalence and the frozen clock tree check.
   * - P9
     - The lockstep against release 1.1 compares the ports. A register that
       loads a step late, where the ports mask it (a relabel stage's
       ``VOTE_MIN`` copy at a frame start with no pixel at the threshold),
       passes it.
     - Moderate
     - The random lockstep drives configuration changes between frames and
       short frames, which widens the cases that reach the ports. A
       comparison of every register against release 1.1 is not built in
       this release and is listed as open.
     - Lockstep and random lockstep against release 1.1.
   * - P10
     - The FIFO entries and the egress registers are the port registers. A
       change of their mean clock arrival moves the chip's ingress hold and
       egress setup by the same amount.
     - Minor
     - The port registers' insertion delay of release 1.2 is given in
       Samphire-PUE Integration Notes, section 3, and the hand-off views
       carry it.
     - Run 11, ``make views-compare`` at all three levels.
   * - P11
     - The plan's lead of 0.3 to 0.5 ns of a gate's clock over its registers
       is optimistic for a wide bank, whose tree below the gate needs a
       buffer level more.
     - Minor
     - Every enable is timed by the sign-off command's clock gating checks
       at the gate's own clock arrival.
     - Run 11, slack check at the slow corner.
   * - P12
     - Removing hold multiplexers leaves direct register-to-register paths
       in windows, queues and the FIFO entries, and the chains cross the new
       gated trees. Both add hold buffers that the plan did not count.
     - Minor
     - The hold buffers of release 1.2 are counted in cells and power.
     - Run 11 record, hold buffer count and power.
   * - P13
     - Section 16 gave 3.66 uW per register clocked every cycle, the average
       over all registers, where a register clocked every ``core_clk`` cycle
       costs about 4.3 uW. Its count of ungated registers by unit summed to
       1,783 where 1,642 was stated, and lever 1 gave banks of 8 to 119
       registers where it allowed four.
     - Minor
     - Section 16 corrected.
     - None needed.
   * - X1
     - The post-route repair timed both corners on one nominal extraction,
       while the sign-off command scales capacitance by 1.12 at the slow and
       0.88 at the fast corner. The base's worst hold was +0.065 ns at
       sign-off on ``u_relabel[2].u_stage.u_bank0.u_macro/A_ADDR[3]``, where
       the flow's timer gave +0.085 ns after a repair to a 0.10 ns margin.
     - Moderate
     - The post-route repair times each corner on its own extraction,
       scaled as the sign-off command scales it. The stage reports list the
       worst fast-corner hold endpoints, and ``make hold-correlation`` sets
       the twenty worst against the sign-off command's.
     - Run 11, ``make hold-correlation`` before and after.
   * - X2
     - The kit's extra DRC rules had last run on run 03's layout. The spare
       islands, the reset trees, the ECO's cells and A1's rewiring came
       after it, and the sign-off command leaves the extra rules out of a
       release of this size.
     - Minor
     - ``make drc-extra`` runs the sign-off command's drc with the extra
       rules on a build-time copy of a level's configuration. It ran once on
       each level of release 1.2, each into its own folder beside other
       work: 862 rules and no marker at the base, the ECO and A1. On release
       1.1's base it gave the same.
     - Run 11, ``make drc-extra`` with ``DRC_LEVEL`` base, eco and a1.
   * - X3
     - The hand-off Liberty models asked up to 37.2 ps more hold margin of
       ``s_axis_tvalid`` than the layout needs (slow corner, both modes), for
       no traced cause, and gave the chip no checks of ``core_rst_n`` and
       ``readout_rst_n`` that the comparison could time.
     - Minor
     - The models are written with the timer taking the inputs of a gate one
       at a time, as the sign-off timer does. Each reset's view carries
       recovery and removal to both synchronizer clocks and the minimum pulse
       width, which the comparison checks (Samphire-PUE Integration Notes,
       sections 4 and 8).
     - Run 11b, ``make views-compare`` and ``views-compare-bad`` of all three
       levels.
   * - X4
     - The ECO revision's bench ran ``random`` at one seed, since
       ``noconfig`` had taken the second seed's place within the sign-off
       command's twelve runs.
     - Minor
     - The ECO patch joins the ECO frames and the frames of ``extremes`` in
       one run, ``eco_extremes``, which frees the place of ``random`` at
       seed 2. ``workload`` and ``noconfig`` are unchanged (section 15).
     - Run 11, ECO bench with all twelve runs.
   * - X5
     - Six mutants of release 1.1 survived at every level, though the bars
       were met (28 of 30, 16 of 20). Each was reproduced as an RTL patch
       and compared at every output port in every cycle. The SRAM test read
       enable stuck at 1 changes the ports in run ``memtest``
       (``mem_test_fail[0]`` rises 504 cycles early with the bench's stuck
       read bit). The last relabel stage writing every label word to bank 0
       stops every run on the design's own assertion, which the mutant
       check removes. The decision unit's step without reset is equivalent
       from reset. The other three showed no port difference in 82 runs
       and are undecided.
     - Minor
     - The testbench is locked in this release, so no test is added and
       the design is not changed. The undecided and distinguished mutants
       stay listed for a better test: a cycle-by-cycle check of
       ``mem_test_fail`` with a stuck read bit, and a test cut short in its
       first write phase.
     - Run 11 record, surviving mutants (``tests/mutants/run_all.sh``).
   * - Y1
     - Every ``core_clk`` port figure of the hand-off timing views was 8 to
       17.5 ps later than the layout's (slow corner, ``mem_test_done`` setup
       worst), over the comparison's 10 ps, while ``readout_clk`` agreed
       within 1.7 ps.
     - Moderate
     - The model writer times every clock arc from an ideal edge at the
       clock pin, and the chip's timer adds its own driver into the pin's
       lumped capacitance. The ``core_clk`` pin reaches its root buffer over
       620 um of wire, which the views thus counted twice (13.6 ps at every
       register at the slow corner). The writer has no option for the pin's
       drive, so each corner's models are corrected after writing, by the
       difference that the sign-off timer gives with the kit's buffers of
       strength 1 to 8 on the pin (Samphire-PUE Integration Notes, section
       8). Every port figure is then within 4.2 ps of the layout.
     - Run 12, ``make views-compare`` and ``views-compare-bad`` of all three
       levels.
   * - Y2
     - Five mutants of release 1.2 survived at every level. The SRAM test
       read enable stuck at 1, the write enable held through the march and
       the pair write enable register ``bist_wen_q`` stuck at 1 change only
       what a stored-bit fault or the exact flag timing shows, and no macro
       model had such a fault.
     - Minor
     - The macro models can hold a stuck cell, and the testbench compares
       ``mem_test_done`` and ``mem_test_fail`` with a model of the march at
       every edge (Samphire-PUE Interface, section 8). The three are caught.
       ``step_no_reset`` is equivalent from reset (proof of run 11).
       ``last_row_constant`` sets the last-row tag of a frame's column 0
       pixel while the row count still stands at the frame before. In
       release 1.3 it is proved to change no port from reset at every level:
       the original and mutated step control, cost unit, forward pass and
       row buffer, wired as in the top, give equal outputs and macro pins in
       every cycle under free shared inputs with ``scan_en`` at 0, and a row
       alignment invariant keeps each differing tag on a pixel that never
       ends a row. The step from that slice to the top's ports is written
       reasoning. No bench run can kill it, and it stays in the draw.
     - Run 12, sign-off mutant check at every level; run 13b, ``make
       mutant-proof-last-row`` and its bad input, which drops the first-row
       tag of the same pixel and must fail.
   * - Y3
     - No run had a stuck SRAM bit with ``mem_test_en`` falling while a
       compare of the faulty word was in flight (row P2).
     - Minor
     - Run ``memtest_early_fall`` holds a cell of ``u_relabel[2]`` bank 1
       stuck and ends the test at the edge of its read, once in read phase 1
       and once in read phase 3. The bench requires ``mem_test_fail[9]``
       from five edges after the fall until the next test, then compares
       every beat of the following frames with the model.
     - Run 12, ``memtest_early_fall``.
   * - Y4
     - The random lockstep against release 1.1 caught the deliberately
       wrong top-down pass in one of its eight CI seeds.
     - Minor
     - Two in five frames of the random traffic are complete frames with a
       high vertical penalty, random phases in the first eight columns, a
       saturated last row and a slow egress while the last rows arrive,
       which exercises the top-down write skip. The wrong pass is caught in
       six of the eight seeds.
     - Run 12, ``make lockstep-random-topdown-bad``.
   * - Y5
     - A latency bound of 640 readout periods per row cannot be met when
       the readout is faster than the core (6 ns readout, R = 3: 23.0 us
       against at least 6 x 640 x 8.333 ns = 32 us).
     - Serious
     - A row period is the longer of 640 readout periods and the core row
       time of 648 clocks (section 5), which the fast-readout run measures
       within 0.5%. The latency check stays on in every run.
     - Run 12, ``fast_readout``.
   * - Y6
     - A run with a stuck bit and an early fall passes whether or not the
       flag is set, unless the bench requires the flag.
     - Serious
     - The bench requires the flag, and ``make memtest-early-fall-bad`` runs
       ``memtest_early_fall`` on a test unit that leaves one cycle early, so
       the last compare never reaches the flag. The run fails on it.
     - Run 12, ``make memtest-early-fall-bad``.
   * - Y7
     - A fault added only to the current design's macro models makes the
       lockstep against release 1.1 differ on a correct design.
     - Serious
     - Release 1.1's twin macros take every fault that the macro models
       take, so the lockstep runs the new fault runs with both sides
       faulted.
     - Run 12, ``make lockstep-release`` at every level.
   * - Y8
     - With the bound of row Y5, every row of ``fast_readout`` left up to
       325.8 ns (40 clocks) late. Where the core sets the pace, no row
       period has spare clocks for the pipeline depth and the FIFO wait,
       which then always come on top of (3 + R) row periods. No design of
       this schedule meets that bound, and release 1.1 behaves alike.
     - Moderate
     - The latency bound is the longer of (3 + R) row periods and (R + 2)
       row periods plus 768 clocks (section 5), equal to the former bound at
       the 10 ns readout. The plain bound stays as a listed miss
       (``latency_row_periods``, 325.8 ns), which ``make
       latency-row-periods`` checks against the pending list.
     - Run 12, ``fast_readout`` and ``make latency-row-periods``.
   * - Z1
     - With a 7.5 ns ``core_clk`` and an 8 ns readout, a frame that ends
       without its last-row tag (idle input, then a readout reset) is closed
       by a 640-pixel pad row at one pixel per core clock, and its last four
       rows wait for it. In ``noconfig`` rows 6, 7 and 8 of frame 2 left
       31,560, 31,720 and 31,392 ns after their first pixel, against
       31,360 ns, and rows 6 to 9 missed six row periods (30,720 ns) by 344
       to 1,000 ns. ``resets`` missed alike in frame 7, by up to 351.5 ns.
     - Serious
     - The grade keeps the specified ratio of the periods, 7.5 ns core and
       9.0 ns readout, so a row arrives in 768 core clocks. The fourth-last
       row of such a frame leaves four input rows plus about 1,478 core
       clocks after its first pixel, which fits six row periods only while
       the readout period is at least 1.155 core periods (8.66 ns at the
       7.5 ns core), and the bound of the block while it is at least 1.109
       (8.32 ns). At 9.0 ns every run passes, worst 34,117 of 34,560 ns
       (section 5).
     - Run 13a, bench run of ``noconfig`` and ``resets`` at 7.5 / 8 ns.
   * - Z2
     - The plan kept 0.35 ns of loop slack for the late change, but the
       change cost the loops 0.20 to 0.22 ns (forward, reverse) and 0.48 ns
       (top-down) in release 1.2. A grade closed to that reserve could leave
       its ECO revision failing in the top-down loop, and this would show
       only after the base was routed.
     - Moderate
     - The loop reserve at the grade is 0.40 ns (forward, reverse) and
       0.55 ns (top-down), section 12. The ECO script runs on the grade's
       clock-tree base before it is routed (``make eco-trial``), and its
       loop slack must be at least 0 there.
     - Run 13: the ECO trial on the clock-tree base kept +1.090, +1.092 and
       +0.546 ns, the routed base +1.236, +1.101 and +1.028 ns, and the
       routed ECO +0.959, +0.812 and +0.697 ns.
   * - Z3
     - The power goal of release 1.2 (57.7 mW) was set at the specified
       clocks. At 10% faster clocks the same work in the same 23,722-clock
       workload takes 10% more power, so that goal would leave the grade
       0.4 mW, or a goal carried over without its basis would not say what
       it limits.
     - Minor
     - The grade's goal is 58.4 mW: release 1.2's 51.56 mW scaled by
       8.333 / 7.5 is 57.3 mW, and 2% is allowed for closure, on the
       workload run at the grade's readout (section 16). It is a goal of the
       sign-off command at each level.
     - Run 13, the sign-off power goal at each level: 57.261, 57.158 and
       57.248 mW.
   * - Z4
     - With the power run's plusargs at one readout period and the workload
       run's at another, the sign-off command finds no run equal to the
       power string. It then takes throughput and cycles from one run and
       power from another, and the power window check still passes.
     - Serious
     - The workload run's plusargs at every level are exactly the locked
       power string, ``+test=workload +readout_period_ns=9``, so the
       workload figures and the power activity come from one run.
     - Run 13a, sign-off bench check of all three levels, whose
       ``bench_pixels_per_clock`` and ``bench_cycles`` come from that run;
       the power figure from the same run at each level's full sign-off.
   * - T1
     - The plan gave D1 every target of release 1.3, whose locked outline is
       4.5:1, while D1 is 2:1. D1 could then never pass on the plan's own
       words, and no 2:1 target stood anywhere in the requirements.
     - Serious
     - The second chip sets D1's outline, a rectangle of 1.9:1 to 2.1:1 with
       the die at most 2,451 um wide and 3,003,700 um². It stands in D1's own
       sign-off limits (``samphire_pue_d1`` and ``samphire_pue_d1_eco``),
       and every other target is release 1.3's. The base's three levels keep
       4.5:1.
     - Run 14, the outline goals of D1's sign-off: die 2,450.88 x 1,202.04 um,
       2.04:1, 2,946,056 um².
   * - T2
     - Read as an order of steps (clock tree, late change, route), the plan
       either routed D1 with the change in it, so that ``samphire_pue_d1``
       failed equivalence with the base RTL and the base revision could not
       ship, or rerouted and repaired the change in full, so that the repair
       cells counted against the 390 cells left of the 600 after the
       change's 210.
     - Serious
     - The change's script is tried on a scratch copy of D1's clock-tree
       database, which is never routed or shipped, and its loop slack must
       be at least 0 there. ``samphire_pue_d1_eco`` is the script's result
       on D1's routed database, and the loop reserve is met on D1's routed
       base.
     - Run 14: the trial on D1's clock-tree copy kept +1.058, +1.042 and
       +0.843 ns of loop slack (``make d1-eco-trial``), D1's routed base
       +0.971, +1.063 and +1.140 ns, and D1-ECO's sign-off passed with 250
       cells added or moved and D1's frozen ports, pins, outline and clock
       tree unchanged.
   * - T3
     - D1's tiers, turn and pin runs need changes in scripts that also build
       the base. One pin or cell placed in another order changes the rebuilt
       base, and A1, a metal-only respin, would then differ in every layer,
       while no committed figure showed it.
     - Serious
     - The DEF and GDS digests of release 1.3's three routed levels, from a
       build of 340eefc with the GDS header dates masked, are committed in
       runs/, and ``make release`` fails when a rebuilt level differs. D1's
       topology stands in its own script and settings, and the steps both
       outlines use are shared, not copied.
     - ``make layout-digests`` in the release run of 1.4 (run 14), and
       ``make layout-digests-bad``.
   * - K1
     - Release 1.5's plan set insertion targets of 2.45 and 2.10 ns on the
       assumption that the SRAM lead was made by holding the registers back.
       The clock-tree stage balances the register and gate roots to the
       latest of them and then delays the SRAM drivers, so the lead is made
       on the SRAM side. Raising the lead from 0.30 to 0.80 ns in release 1.3
       moved the macros' mean from 2.877 to 2.360 ns and the registers' only
       from 3.281 to 3.236 ns. Taking out the chains on the early roots
       lowers the mean only until skew reaches 200 ps, to about 3.17 ns in
       the base and 2.65 ns in D1, so the targets and the spread, depth and
       power figures that followed them could not be met.
     - Serious
     - The mean is the latest root's own path, of which the trunk is the
       largest part. The floor is derived first on a clock-tree trial, stage
       by stage, with each pair's earliest SRAM arrival (section 11.1). The
       trunk is a repeated line of 16-size buffers on Metal4 and Metal5 at
       twice the width and spacing, and the gate taps take their clock from
       earlier trunk points. The targets are 2.60 and 2.20 ns, a spread of
       1.60 and 1.35 ns, 16 cells, a clock network of 9.4 and 9.0 mW and a
       locked block power of 56.5 mW.
     - Run 15: the clock-tree stage's floor report gives a floor of 1.84 ns
       (base) and 1.77 ns (D1), and ``make clock-report`` and ``make
       d1-clock-report`` give 2.468 and 2.035 ns on the routed layouts, a
       spread of 1.377 and 1.130 ns, 10 to 15 and 9 to 12 cells and a skew
       of 164 and 169 ps.
   * - K2
     - The plan kept release 1.4's five layouts identified by their
       digests, but runs/ held only release 1.3's for the base, ECO and A1,
       and the digest script knew no D1 level. Once the shared clock scripts
       changed, nothing could show that a rebuild of release 1.4's commit
       gives D1's and D1-ECO's released masks.
     - Serious
     - D1's and D1-ECO's routed DEF and GDS digests are written from the
       release build of e844dc4 beside release 1.3's three, in
       runs/release-1.4-digests.tsv. An earlier release is rebuilt and
       signed off at its own commit in a clone that stands alone, under its
       own limits.
     - ``make release-digests RELEASE=1.4`` on the release build of e844dc4,
       and ``make release-digests-bad``.
   * - K3
     - A stitch after the tree that collects every scan flop takes in the
       spare flops, which are placed after the placement stitch with their
       clock pins on the clock net and their data, scan enable and reset on
       tie nets. A spare in mid-chain never shifts, so every bit ahead of it
       is lost at the chain's output, all eight chains break and the spares
       are no longer free for metal-only changes. The chain checks ran only
       on the placed layout, whose stitch no longer ships.
     - Serious
     - The stitch in the clock-tree stage orders exactly the flops of the
       placement stitch, stops with an error when it finds a spare flop on a
       chain, keeps the spares off every chain with their pins on their tie
       nets and the scan ports where they stand, and writes the chain list
       of the scan shift simulation again. The floorplan check's chain items
       run on the clock-tree and routed layouts.
     - The restitch's own check in every clock-tree stage of run 15;
       ``make check-chains`` and ``make d1-check-chains`` on the clock-tree
       and routed layouts of run 15 (8 chains, 5,055 flops, 31 and 29 spare
       flops on no chain); ``make check-chains-bad``.

2 Found sound
=============

The review recomputed the following and found no fault: the residual
arithmetic and widths (aggregates at most 63 + P, sums at most 381), the odd
top-down delay across rows, read data held by the macros across stalls, the
relabel bandwidth of 1.2 to 1.4 accesses per step, the outline arithmetic at
R = 2, the SRAM read path, the ingress, egress and shift budgets, the pin counts
against the edges, the size of the late change (about 150 cells) and the static
IR drop. The recurrence loop closes only after restructuring (about 9.5 ns
direct and 6.5 ns restructured, estimates), as the requirements expect.
