==========================
Samphire-PUE Specification
==========================

1 Design
========

Samphire-PUE is the spatially regularized phase-unwrapping engine of the
automotive iToF depth processor. It receives rows of 640 pixels from the phase
engine, each pixel with a 60 MHz phase, an 80 MHz phase, an amplitude and a
saturation flag. For every pixel it scores the four 80 MHz wrap counts that fit
the 7.5 m range of the 60/80 MHz pair, smooths the scores along the row in both
directions and down the columns, decides the wrap and grades its confidence.
Relabel stages then re-decide doubtful pixels by a vote of their confident
neighbours, and the distance in millimetres goes to the depth filter in raster
order.

The block is one flat partition in IHP SG13G2, specified at 120 MHz at the
slow corner (1.08 V, 125 C) with 5% OCV, with hold met at the fast corner.
Release 1.3 is a speed grade 10% faster, with ``core_clk`` at 7.5 ns
(133.3 MHz) and ``readout_clk`` at 9.0 ns (111.1 MHz), at which all three
levels are signed off. The specified clocks are timed on the same layout
(section 12). The top
module and the sign-off level are both named ``samphire_pue``. As built it has
three relabel stages, 23,547 cells after synthesis and ten single-port SRAM
macros. The late functional change of section 14 is a second revision of the
same layout, signed off as ``samphire_pue_eco``, and both revisions ship.
Revision A1 (``samphire_pue_a1``) is the base revision's first metal-only
respin. It differs only in the reset values of ``AMP_FLOOR`` and ``VOTE_MIN``
(Samphire-PUE Interface, section 4) and ships beside the base revision.
Release 1.4 adds derivative D1, the same block in the 2:1 outline of the depth
processor's second chip (section 10.1). Its base function is signed off as
``samphire_pue_d1`` and the late change on its layout as
``samphire_pue_d1_eco``. D1 has no A1 revision, because its chip writes the
configuration after reset.

The number of relabel stages is the parameter ``RELABEL_STAGES``, written R
below (1 to 3, default 3). Each stage adds two 512x32 macros and one row of
latency but few cells. The requirements estimated about 30,000 cells at two
stages and left the count to be set once synthesis gives the size. The first
synthesis was run at all three values (run 01) with the following results.

====== ====================== ======
R      Cells after synthesis  Macros
====== ====================== ======
1      16,697                 6
2      20,058                 8
3      23,547                 10
====== ====================== ======

Three stages lie nearest 30,000 cells, so R is 3. The count is still about
22% under the estimate, and no logic was added to reach it. Derivations below
are general in R, and figures without R are for R = 3.

Ports, beat layouts, configuration registers and the handling of malformed
input are specified in Samphire-PUE Interface. The names of configuration
fields below are the registers of its section 4.

2 Function
==========

This section is what the reference model computes. The row width is W = 640.
The frame height H is the effective ``FRAME_HEIGHT``, which is never below 4.

2.1 Validity and costs
----------------------

A pixel is valid when its saturation flag is clear and its amplitude is at
least ``AMP_FLOOR``. Pad pixels, which complete a cut or short row, are invalid
and carry p80 = 0. The cost unit computes four 6-bit costs, one per wrap
hypothesis k = 0 to 3:

::

   r_k   = (4*p60 - 3*p80 - 12288*k) mod 16384, read as signed 14-bit (-8192..8191)
   mag_k = |r_k|                                (0..8192)
   w     = amp[11:4]                            (0..255)
   D_k   = min(62, (mag_k * w) >> 13)           valid pixel
   D_k   = 63                                   invalid pixel, all four k

For noise-free phases the residual of the true wrap is zero, because
4·p60 equals 3·(4096·k + p80) modulo 16384. The four predictions lie a quarter
turn (4096) apart, so the smallest magnitude is at most 2048. A valid pixel
never reaches cost 63. Four costs of 63 therefore mark an invalid pixel wherever
costs are stored, and the reverse and top-down passes recognise it there.

2.2 Passes
----------

The forward, reverse and top-down passes use one recurrence step on a vector of
four 7-bit aggregates, with a disagreement penalty P and minimum normalization:

::

   step(Lp, D, P):
      m    = min(Lp[0], Lp[1], Lp[2], Lp[3])
      L[k] = min(127, D[k] + min(Lp[k] - m, P))

   forward    F(x,y) = step(F(x-1,y), D(x,y), PENALTY_H)     F(-1,y)  = 0
   reverse    R(x,y) = step(R(x+1,y), D(x,y), PENALTY_H)     R(640,y) = 0
   top-down   T(x,y) = step(T(x,y-1), D(x,y), PENALTY_V)     T(x,-1)  = 0

Every row starts from a zero vector, and the first row of every frame has a
zero top-down vector above it. The smallest entry of each result is at most 63,
since the entry that held the minimum adds nothing to its cost. An entry is at
most 63 + P before saturation, so saturation acts only when P exceeds 64.

2.3 Decision
------------

The decision unit sums the three passes and grades the gap between the best
two sums:

::

   S_k    = F_k + R_k + T_k                      (0..381, 9 bits)
   wrap   = k of the smallest S_k, lowest k on a tie
   margin = second smallest S - smallest S       (0 when the two are equal)
   grade  = 0 (low)     if margin < GRADE_MEDIUM
            1 (medium)  if margin < GRADE_HIGH
            2 (high)    otherwise

Grade 3 marks an invalid pixel in the ECO revision (section 2.6). The base
revision never writes it.

2.4 Relabel stages
------------------

The R stages are applied in sequence. Stage 0 takes the labels (wrap and grade)
of the decision, and each later stage takes those of the stage before. A
neighbour is confident when its grade is 1 or 2. For a pixel of grade 0, each
stage counts, over the eight neighbours of its 3x3 window that lie inside the
frame, the confident neighbours of each wrap:

::

   count[k] = confident neighbours with wrap k    (columns 0..639, rows 0..Hf-1)
   best     = k of the largest count, lowest k on a tie
   if count[best] >= max(VOTE_MIN, 1):  wrap = best, grade = 1

Hf is the number of rows that the frame actually has. Pixels of grade 0 that
miss the vote, and pixels of grade 1, 2 and 3, leave unchanged. A stage decides
all its pixels from its own input labels only, and p80 passes through unchanged.

2.5 Distance
------------

The egress converts the combined phase to millimetres:

::

   distance = (((wrap << 12) | p80) * 7495) >> 14        (0..7494)

The 16,384 steps of the combined phase span the 7,495 mm unambiguous range of
the 20 MHz difference frequency. The output beat carries the distance, the wrap
and the grade (Samphire-PUE Interface, section 3).

2.6 ECO revision
----------------

The ECO revision of section 14 differs from the base revision only at invalid
pixels. Each pass holds its vector across an invalid pixel instead of
absorbing the pixel's four costs of 63, and the pixel leaves with grade 3:

::

   if pixel (x,y) is invalid:
      F(x,y) = F(x-1,y)    R(x,y) = R(x+1,y)    T(x,y) = T(x,y-1)
      grade  = 3

The vectors before a row and above a frame's first row are zero, so an
invalid pixel at column 0 has F = 0, one at column 639 has R = 0, and one in a
frame's first row has T = 0. The wrap of an invalid pixel is still the smallest
sum of section 2.3, taken over the held vectors, and its distance follows from
that wrap and its p80 as in section 2.5. The relabel stages neither count
grade 3 as confident nor change it, so every invalid pixel, pad pixels
included, leaves with grade 3.

At the ports the two revisions differ only in ``m_axis_tdata``. Besides
grade 3 on invalid pixels, the wrap, grade and distance of a valid pixel can
differ where a pass or a vote window reaches an invalid pixel. Beats, their
order, TLAST, TUSER and their timing are the same.

3 Units and pipeline
====================

The block is built from the following units, one module each. All but the
write side of the ingress FIFO run on ``core_clk``.

=================== ===========================================================
Unit                Function
=================== ===========================================================
``ingress_fifo``    AXI4-Stream slave on ``readout_clk``, 16 entries of 43 bits
                    (TDATA, TLAST, TUSER), 5-bit Gray pointers through
                    three-stage synchronizers
``config_regs``     decodes configuration beats into staging registers, copies
                    them to the frame set at a frame start
``step_control``    front-end and back-end steps, column, row and frame counts,
                    row tags, frame end, flush
``cost_unit``       residuals, amplitude weighting, 6-bit costs, invalid mark
``recurrence_step`` the step of section 2.2, shared by the three passes
``forward_pass``    left-to-right recurrence on the arriving row
``row_buffer``      two 512x64 banks holding one row, write buffer
``reverse_pass``    right-to-left recurrence on the stored row
``topdown_pass``    column recurrence against the previous row, two 512x32
                    banks
``decision_unit``   sums, wrap, margin and grade
``relabel_stage``   3x3 vote of confident neighbours, two 512x32 banks each,
                    R instances
``egress``          distance, output buffer of 8 entries, AXI4-Stream master
``mem_test``        SRAM test through the macros' BIST ports
=================== ===========================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_512x64``,
``sram_512x32``, ``clock_gate``, ``sync_cell`` and ``reset_sync``.

The core has two steps. The front end (FIFO read, configuration beats, cost
unit, forward pass and row buffer writes) steps on ``fe_step`` when the FIFO
holds a beat and the slot that it will write has been read. The back end (row
buffer reads, reverse and top-down passes, decision, relabel stages and the
egress input) steps on ``be_step`` when its current row is complete in the row
buffer, or when it drains or flushes (sections 5 and 6), and the egress
reports room. Both steps are computed one cycle ahead in ``step_control`` from
registered status only. Each unit registers its own copy, which drives its
clock gates. No port reaches a step combinationally. ``m_axis_tready`` drives
the load enable of the output registers through one gate, and is registered
before it reaches any step logic.

The back end passes one record per step from the decision unit through each
relabel stage to the egress, with the following fields (``be_record_t``).

============= ==== ==========================================
Field         Bits Meaning
============= ==== ==========================================
``valid``     1    a pixel (0 for a bubble)
``col``       10   column 0 to 639
``first_row`` 1    pixel of a frame's first row
``last_row``  1    pixel of a frame's last row
``row_flag``  1    the row is flagged
``p80``       12   80 MHz phase
``wrap``      2    wrap count
``grade``     2    0 low, 1 medium, 2 high, 3 invalid
============= ==== ==========================================

The decision unit emits each row from right to left (column 639 first). Every
relabel stage but the last keeps that order. The last stage emits left to
right, which restores raster order. The egress returns two registered signals
to ``step_control``: ``egress_room`` (room for every record that the back end
can still push in after its step stops) and ``last_row_done`` (a pulse when
column 639 of a last-tagged row has entered the output buffer).

4 Memories
==========

The block holds 4 + 2R single-port macros, ten at R = 3, used as follows.

================ ================================ ============ ============================
Instance         Macro                            Words used   Accesses per back-end step
================ ================================ ============ ============================
row buffer 0, 1  RM_IHPSG13_1P_512x64_c2_bm_bist  2 x 320      one read, one write
top-down 0, 1    RM_IHPSG13_1P_512x32_c2_bm_bist  2 x 320      one read, one write
relabel s 0, 1   RM_IHPSG13_1P_512x32_c2_bm_bist  448 or 768   1.2 to 1.4 of 2
================ ================================ ============ ============================

An access whose word is never used is left out. The top-down pass reads
nothing for a frame's first row once its read capture shows that row, which
keeps the row's first three reads, and writes nothing for a frame's last row,
because a first row always follows it. The relabel stages read no label word
that the vote masks (the upper words of a frame's first row and the lower words
of its last row), and a stage other than the last writes no label word of a
frame's last row.

The row buffer word holds the data of one pixel in 64 bits.

============== ====== ========================================
Field          Bits   Written by
============== ====== ========================================
D[0..3]        4 x 6  cost unit
F[0..3]        4 x 7  forward pass
p80            12     front end
============== ====== ========================================

The field order within each word is chosen with the floorplan, so that each
field's pins face the unit that uses it (section 10). It is not visible at the
ports.

The row buffer is refilled in place. Slot s (0 to 639) lies in bank s mod 2 at
address s div 2. The reverse pass reads the slots of row y in reverse column
order, and the front end writes column c of row y + 1 into the slot that the
reverse pass read at its step c. The address order therefore alternates from row
to row, and consecutive slots always lie in opposite banks. Three rules keep the
single port safe:

- The back end starts a row only after the front end's last write to it has
  completed.
- The front end writes only into slots that have been read.
- A write that meets a read in one bank waits one cycle in a one-entry write
  buffer, so the read is done first. Both streams alternate banks, so the
  buffered write never meets a second read.

RTL assertions in the row buffer check that no bank takes two accesses in one
cycle and that no slot is written before it is read.

A top-down word holds T[0..3] (28 of 32 bits) for one column, in bank x mod 2
at address x div 2. Column x is read at one back-end step and written three
steps later. The delay is odd, so the read and the write of every step fall in
opposite banks, also across the boundary between rows. The top-down recurrence
register is the word that is written.

A relabel label record holds p80, the wrap and the grade in 16 bits, two to a
word. Neighbour labels (the wrap and one confident bit) are packed ten to a
word. Every stage but the last keeps one row of records (320 words), and the
last keeps two rows (640 words), because while it sends row y it holds the rest
of row y, all of row y + 1 and the arrived part of row y + 2. Two rows of packed
labels take 128 words. A stage therefore uses 448 or 768 of its 1,024 words.

Every SRAM read word is captured in a register with no logic in front of it,
placed at the macro's pins. The macro holds its read data while the step is
stopped. The wrappers tie A_DLY to 1 and A_BM and A_BIST_BM to all ones, and
force A_MEN off while ``scan_en`` is 1.

5 Row schedule and latency
==========================

Rows arrive at 100 Mpixel/s, one pixel per ``readout_clk`` cycle at most, so a
row period is 640 x 10 ns = 6.4 us, or 768 ``core_clk`` cycles. The core must
therefore take 100 / 120 = 0.833 pixels per clock on average. The 16-entry FIFO
cannot hold a row, so the front end must follow the arrival. It steps at up to
one pixel per clock. The back end needs 640 steps per row and has 128 spare
clocks in each row period, which absorb its pipeline depth, the crossing of the
FIFO and the flush.

The required rate is stated as at least 0.83 pixels per clock, sustained over
back-to-back frames. The offered rate caps the measured figure at 0.833, so
stalls of the ingress may take at most 0.4% of the measured interval. The FIFO
must not fill while the core keeps up. Its pointer round trip is about 11
``readout_clk`` cycles (estimate: one write cycle, three ``core_clk`` stages, a
read, three ``readout_clk`` stages and the registered ``s_axis_tready``), which
16 entries cover.

A readout faster than the core fills the FIFO, and ``s_axis_tready`` then holds
the input back, so the core sets the pace. With the input never waiting and
``m_axis_tready`` high, the core row time is 648 ``core_clk`` cycles (5.40 us
at 8.333 ns), which is 640 back-end steps and 8 bubble steps. The bubbles
cover the front end's path from the back end's last read of a row, through
the injection of the next row's last pixel into the slot just read, the cost
unit and the forward pass, to the row buffer write and the ready flag. Their
count is even, which keeps the top-down read and write of every step in
opposite banks (section 4). The core's own rate is
therefore 640 / 648 = 0.988 pixels per clock.

The latency of row y is counted from its first input pixel to its last output
beat, with ``m_axis_tready`` high. A row period is the longer of 640
``readout_clk`` cycles and the core row time. Time below is in row periods
after that first pixel, and clocks are ``core_clk`` cycles.

=================================================== ==================================
Event                                               Time
=================================================== ==================================
row y complete in the row buffer                    1, plus the crossing
back end passes row y (reverse, top-down, decision) from 1, for 640 clocks
relabel stage s < R - 1 emits row y                 during the pass over row y + 1 + s
last stage holds row y + 1 complete                 end of the pass over row y + R
last stage emits row y left to right                from R + 2, for 640 clocks
=================================================== ==================================

Row y's last beat thus leaves (R + 2) row periods plus 640 clocks plus the
pipeline depth and the crossing after its first pixel. This stays within the
bound of (3 + R) row periods while the depth and the crossing together take
less than the spare clocks of a row period, which are 128 at the 10 ns
readout. The bound is 25.6 us at R = 1, 32.0 us at R = 2 and 38.4 us at R = 3,
which is six row periods as built. Each pass has one row in flight. At the
core row time only 8 clocks are spare, and a full FIFO adds its own wait to
the crossing. Plain (3 + R) row periods therefore hold down to a readout
period of 9 ns, and at 8.5 ns and below rows leave up to 40 clocks (0.33 us)
after them. No design of this schedule can meet that bound where the core
sets the pace, because the depth and the crossing then always come on top
of the row periods. The latency bound of the block is the longer of (3 + R)
row periods and (R + 2) row periods plus 768 clocks, which is the specified
row period at the 10 ns readout. Both terms are equal at that readout, and
the second keeps the 128 spare clocks there for the depth and the crossing
when the readout is faster.

A relabel stage other than the last emits pixel (x, y) once pixel (x - 1, y + 1)
has arrived, or, for the last row of a frame, as soon as its window is
complete. The last stage emits row y once row y + 1 is complete at its input,
or at once when row y is the frame's last. Row y therefore leaves only after
rows y + 1 to y + R of its frame have arrived.

The back end's units advance only on a step, so the last pixels of a row would
otherwise wait in the pipeline for the next row's steps. After the last read of
each row the back end therefore runs up to 768 bubble steps (the drain), and
stops when the next row is ready. The first 64 run at once. The rest run as
soon as the next row falls behind the input's pace, which the front end marks
once it has waited two core clocks in a row for one of that row's pixels (idle
input, configuration beats or discarded pixels), and in any case once 128 core
clocks have passed since the last read. Under steady input the front end waits
at most one clock at a time for a pixel at any readout period up to two core
periods, and the next row is ready within 128 clocks of the last read (about 8
where the core sets the pace, and exactly 128 at the specified clocks and at
the grade of section 7), so its steps carry the tail and the bubbles would only
cost power. The last stage needs 640 steps to emit row y once row y + 1 is
complete at its input, and the pipeline before and after it about 35 more, so
the drain carries the row's tail through the relabel stages within the bound
whatever the input does after row y + R. A pause of a single clock is not
marked, so where the next row normally follows more than 63 clocks after the
last read, such a pause in it can leave row y's tail one clock later than under
steady input.

The bound holds while the input arrives without pauses. A pause is time in
which the input delivers no pixel that the core keeps (idle cycles,
configuration beats and discarded pixels). Cycles in which ``s_axis_tready``
is low are not a pause. Two cases add to the bound:

- A pause in the input after row y's first pixel and before the last pixel
  of row y + R, or of its frame's last row where the frame ends sooner, adds
  its length to the latency of row y, since row y leaves only once it and
  those rows have arrived in full. A frame that ends with its last-row tag
  waits for no later row, so a frame followed by a gap keeps the plain
  bound. For a frame that ends without its last-row tag, the time from its
  last pixel to the frame start, readout reset or SRAM test that ends it
  counts as a pause for its last R rows.
- When the core pads a row (a short row that ends before 640 pixels, an open
  row ended by a readout reset, a memory test or a frame start in mid-row, or
  a whole pad row added to end a frame), it pads at one pixel per core clock
  and holds further pixels back meanwhile. A row may exceed the bound by the
  padding time that falls between its first pixel being taken at the ingress
  and the core reading that pixel. The padding time is the number of pad
  pixels times the core clock period (at most 5.3 us for one padded row).

Every other row keeps the plain bound.

At the speed grade of release 1.3 (7.5 ns ``core_clk``, 9.0 ns
``readout_clk``) a row period is 640 x 9 ns = 5.76 us, again 768 core
clocks, so the schedule, its 128 spare clocks and the rate of 0.833 pixels
per clock are those above in clocks. The bound is 34.56 us at R = 3, and the
core row time of 648 clocks is 4.86 us.

The trailing rows of a frame that a readout reset or the SRAM test ends with
no row open set the fastest readout for a given core clock. Such a frame is
closed by a pad row once the ending event is seen, and its last R + 1 rows
wait for that row. A frame that a frame start ends with no row open gets no
pad row, and its rows leave as those of a complete frame (section 6). With a
readout reset 200 core clocks after the last pixel, as in the testbench, the fourth-last row leaves four input rows plus about 1,478 core
clocks after its first pixel. The clocks are 200 of idle input, about 20
until the padding starts, 640 of padding and about 618 for the pad row's
pass and the relabel stages. The three rows after it leave 704, 640 and 640
clocks apart. The plain bound holds for these rows while the readout period
is at least 1.155 core periods, and the bound of the block while it is at
least 1.109 core periods (8.66 and 8.32 ns at the 7.5 ns core). Both grades
keep the ratio at 1.2.

6 Frames
========

Frames follow each other without a gap. Every row carries three tags: first
(row 0 of a frame), last (row H - 1, or a row that ends the frame early) and
flag. The first tag zeroes the top-down vector. The first and last tags bound
the relabel window. Every frame ends with a last-tagged row, since the core
also tags the last row of a frame that a frame start ends (below), and a
relabel stage also ends a frame where the next row is first-tagged.

Configuration is double-buffered. A configuration beat writes a staging
register. The staged set is copied to the frame set when the core takes a frame
start pixel, and each unit loads its own active copy from the frame set when the
first row of that frame reaches it. The last relabel stage takes its copy up to
R row periods (three at most) after the start pixel, which is why a frame has
at least four rows. The frame set then stays unchanged until every unit has
loaded it in a frame of four rows or more.

A frame is complete after H rows, and its row H - 1 is tagged last. A frame
start, a readout reset and the SRAM test can end a frame early, and nothing
else ends one. A pause in the input only delays the rows (section 5). Short,
long and surplus rows are handled as Samphire-PUE Interface, section 6, states.

After a frame's last row, the back end may find no complete row to process.
It then flushes: it steps without input (bubbles) while no row is ready in the
row buffer and a last-tagged row has entered the back end but not yet left the
egress. A frame that a frame start ends with no row open went in without a
last-tagged row. Its last row is tagged last once the back end has begun it,
on the row's remaining reads and the bubbles behind them, and each relabel
stage takes the tag from whichever step carries it, so the flush carries
that frame out too. The flush goes on while the front end writes the next row or discards
pixels. A row that becomes ready starts at the next step, so there are no
fixed flush rows and a short gap between frames blocks nothing. A frame
followed by silence leaves completely, including its last beat with
``m_axis_tlast``.

7 Clocks
========

The block has two clocks, which are asynchronous to each other.

The periods of both grades are as follows. The func constraints hold the
grade's periods, and every bound derived from a period follows it.

================= ============ ========== ======== ================================================
Clock             func, grade  specified  shift    Domain
================= ============ ========== ======== ================================================
``core_clk``      7.5 ns       8.333 ns   40 ns    all core logic and every SRAM (A_CLK, A_BIST_CLK)
``readout_clk``   9.0 ns       10.0 ns    40 ns    ingress port and FIFO write side
================= ============ ========== ======== ================================================

A row still takes 768 ``core_clk`` cycles to arrive at the grade. A readout
period under 1.109 core periods (8.32 ns at the 7.5 ns core) is not part of
the grade, because the trailing rows of a frame that ends without its last-row
tag then leave after the latency bound (section 5, Samphire-PUE Design Review,
row Z1).

Setup uncertainty is 0.25 ns on ``core_clk`` and 0.30 ns on ``readout_clk``,
and hold uncertainty is 0.05 ns on both, in both modes. The crossings are the
FIFO's Gray pointers, the path from the FIFO storage to the core's read
register and the foreign resets of section 8. The data crossings are bounded by
a maximum delay of one ``core_clk`` period that ignores clock latency, with no
hold check. The pointer synchronizers have three stages.

8 Resets
========

Each domain has its own active-low reset, ``core_rst_n`` and ``readout_rst_n``,
asserted asynchronously and released through a two-flop ``reset_sync`` in its
own domain. With ``test_mode`` set, the raw reset port drives the flops
directly.

A reset of one domain never changes live flops of the other domain
asynchronously. Each raw reset also enters a ``reset_sync`` in the other
domain, followed by a two-flop ``sync_cell``, and arrives there as a
synchronous clear. The pointer synchronizers have three stages, one more than
the ``sync_cell``, so the clear arrives no later than the cleared pointer. A reset of one
domain alone acts as follows.

================= ============================================ ============================================
Reset alone       Own domain                                   Other domain
================= ============================================ ============================================
``readout_rst_n`` FIFO write side reset, ``s_axis_tready``     ``readout_reset_seen`` clears the FIFO read
                  low                                          side, the front end ends the open frame and
                                                               discards until a frame start
``core_rst_n``    all core logic reset, configuration at       ``core_reset_seen`` clears the FIFO write
                  reset values, ``m_axis_tvalid`` low,         side, ``s_axis_tready`` low until the core's
                  discards until a frame start                 release is seen in ``readout_clk``
================= ============================================ ============================================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` stays low while the readout reset is asserted and while
``core_reset_seen`` is high, and rises only after the core's release has been
seen in ``readout_clk``. The FIFO write side is not itself reset by a core
reset. Its clear arrives through the synchronizer, so ``s_axis_tready`` can
still take beats in the first ``readout_clk`` cycles of a core reset, and the
core discards them. ``m_axis_tvalid`` stays low while the core is in reset.
Every reset pulse must last at least the minimum width given in Samphire-PUE
Interface, section 7, because a shorter pulse can corrupt the FIFO pointers.
The outcomes at the ports, including a transfer in the first cycle after each
reset, are given in the same section.

9 Modes, scan and clock gating
==============================

The block has two modes, ``func`` (main) and ``shift``. In ``shift``,
``scan_en`` and ``test_mode`` are 1, both resets are held inactive by case
analysis, and both clocks run at 25 MHz.

Every flop is a scan flop (``sg13g2_sdfrbpq_1``). The flops are swapped after
the floorplan and stitched by location after global placement into eight chains
of near-equal length. No chain mixes clock domains or ends on a synchronizer's
first stage, and ``scan_en`` is buffered as a tree. The SRAM enables are off
during shift. From release 1.5 the clock-tree stage stitches the same flops
again, after the tree and before the hold repair of the ``shift`` mode. It
orders them by their clock leaves, which it still takes in order of location,
so that consecutive flops share a leaf, and keeps eight chains of balanced
length on the same scan ports. The spare flops stay off every chain with
their pins on their tie nets.

Registers that advance only on a step sit behind their unit's clock gate, a
``clock_gate`` wrapper around ``sg13g2_slgcp_1``. Its enable is the unit's
registered step and its test enable is ``scan_en``. In the relabel stages and
the decision unit, a bank of registers that loads on few steps (queue entries,
write buffers, windows, row tags, read capture and the active thresholds) has a
gate of its own on ``core_clk``, enabled by the registered step and a condition
made from registers.

Banks that load rarely have gates of their own, open exactly in the cycles in
which one of their registers loads, and keep their own load conditions behind
the gate. They are listed in the following table.

=================== =========================== ====== ==========================================
Unit                Bank                        Bits   Gate open when
=================== =========================== ====== ==========================================
``ingress_fifo``    each storage entry (16)     43     a beat is written to that entry
``config_regs``     staging and frame set       116    ``cfg_write`` or ``frame_load``
``step_control``    spare beat, configuration   73     one of the three loads
                    beat, frame height
``row_buffer``      write buffer                78     a fresh word meets a read of its bank
``egress``          each pair of buffer entries 42     a converted word is written to the pair
``mem_test``        sequence                    25     ``mem_test_en`` is registered high, or the
                                                       sequence is out of IDLE
``sram_512x32``,    test command, compare and   22, 26 ``bist_active`` is high
``sram_512x64``     fail registers, at each
                    wrapper (10)
=================== =========================== ====== ==========================================

``bist_active`` is a register of ``mem_test`` on the free-running clock, set
in the cycle after every cycle in which the sequence's gate is open, so each
wrapper's gate takes every change of the test bus one edge later. A test that
has issued a command ends through LEAVE, whose four cycles carry the last read
through the pair register, the macro access, the group compare and the fail
flag before the sequence's gate closes. Outside that window the bus holds its
last value and the compare sees no read, so every gated register already
holds. This is proved for both wrapper
sizes against the ungated registers of release 1.1 (``make bist-gate-proof``),
with every input free, resets and ``scan_en`` included. The macros keep the
free-running clock.

Every enable is decoded from registers, except that ``s_axis_tvalid`` meets
each FIFO entry's decoded write pointer in one gate ahead of its clock gate.
The FIFO write data reaches only the four entries around the write pointer
and is held low at the others, because a stopped flop still spends power on
each change at its data pin.

10 Floorplan
============

The outline is a rectangle near 4.5:1. Its long edges face the phase engine
(north, ingress) and the depth filter (south, egress), and clocks, resets, scan
and SRAM test ports are on the west edge. Utilization is the area of standard
cells (fill, decap and tap cells aside) and macros over the core area, and is
52% on the routed design.

The macro sizes come from the PDK's macro views, as follows.

================================ ==================== ============= ===========
Macro                            Size (um)            Area (um²)    Count
================================ ==================== ============= ===========
RM_IHPSG13_1P_512x64_c2_bm_bist  784.48 x 191.34      150,102       2
RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34      79,720        2 + 2R
================================ ==================== ============= ===========

The macros take 0.619, 0.779 and 0.938 mm² at R = 1, 2 and 3. The first
outline was derived from the synthesized cell area A_cell, grown by 20% for the
clock tree, scan and repair, and run 02 was placed on it. The first full pass
(run 03) then grew the cell area by 34% from synthesis to the routed design,
mostly by scan flops and hold buffers, and run 05 routed the restructured RTL
on an outline sized with that growth.

The outline was fixed at RTL freeze from the routed area of run 05, as
follows. The core is sized for 52% utilization, the die is 4.5 times as wide
as it is high with margins of 10.08 um at the sides and 11.34 um at the top
and bottom, and the core is snapped to whole rows (3.78 um) and sites
(0.48 um).

::

   A_core = (A_cell,routed + A_macro) / 0.52

The derivation gave the following figures.

====================================== ==========================================
Quantity                               Value
====================================== ==========================================
A_cell, routed (run 05)                574,122 um²
A_macro                                937,964 um²
A_core                                 2.908 mm²
core                                   3,658.56 x 793.80 um, 210 rows of 7,622 sites
die                                    3,678.72 x 816.48 um (4.51:1)
utilization from run 05's area         52.1%
====================================== ==========================================

The routed utilization of each later pass is recorded in its run record.
Against the estimate of the design review (0.55 mm² of cells after placement
and repair), the routed cell area of run 05 is 0.574 mm² at R = 3, 4% above it.

The macros form one pair per memory. Each pair is two macros stacked with their
pin edges facing a shared inner channel of at least 60 um, the upper one R0 and
the lower one MX. Both banks' bit i then lie at the same x, so bank selection
and read capture sit in the channel. A pair is 2 x 191.34 + 60 = 443 um high,
which leaves bands of about 175 um above and below it in a core 794 um high.
The pairs stand in data-flow order from west to east (row buffer, top-down,
relabel 0 to R - 1), centred in height, and their macros are 2,451 um wide
together at R = 3. Logic columns lie between them.

===================================== =====================================================
Column                                Contents
===================================== =====================================================
west of the row buffer                ingress FIFO under the ingress pins, configuration,
                                      cost unit, forward pass, test port registers
row buffer channel                    read capture, bank selection, reverse pass
between row buffer and top-down       top-down compute, decision
beside each relabel pair              that stage's window, vote and memory control
east of the last pair                 egress over the egress pins
===================================== =====================================================

Each recurrence loop is placed in its own region, about 60% full, next to its
data. The analytical placer pulls a cell toward the centre of its pins (HeAP
FPGA placement, The algorithm; Glossary and cheat sheet, SimPL in ten lines),
and the row buffer's pins span 784 um, so an unbounded loop would be spread
along the strip. Signals and clocks route on Metal1 to TopMetal1, with Metal5 crossing
the macros. TopMetal2 is left to the chip.

Spare cells stand in islands for metal-only changes after tapeout. Each island
holds one cell of each type in the following table, with its inputs tied low
through three tie cells of the island (eight inputs each) and its outputs open.
The cells are named spare_<island>_<type> and the tie cells
spare_<island>_tie_<index>, and their nets
spare_<island>_low_<index>.

=================== =====================================================
Type                Use in a metal-only change
=================== =====================================================
inv_1, inv_4        inversion at two drive strengths
buf_1, buf_4        buffering at two drive strengths
nand2_1, nor2_1     inverting gates, or inverters with both inputs joined
and2_1, or2_1       gating and merging
xnor2_1             comparison, or an inverter with one input left tied low
mux2_1              selection
a21oi_1             and-or-invert, or an inverter on B1
sdfrbpq_1           a register with reset, clock connected, reset tied active
=================== =====================================================

The islands follow one rule, which the floorplan check tests on the placed
design. Every cell of the units' logic (the cells that synthesis names after
their unit, and the top level's own) lies within 200 um of a spare cell of
each type. The spare cells, tie cells included, make up 1 to 2% of the placed
standard cells. The flow's own buffer trees (clock, scan enable and resets)
are left out of the rule, because a change edits logic and not those trees.

The islands are chosen after placement by a greedy cover of the unit logic
on a 10 um grid, which keeps 9 um of the radius for an island's own spread
(16 um in D1, where legalization spread one island to 29 x 15 um on release
1.7's netlist), and are then legalized, fixed and kept from repair and buffer removal. The
spare register of an island is clocked from the clock port of its nearest
register, ahead of any clock gate, and is a sink of the clock tree from the
start. A change that uses it then adds no sink and leaves the tree as built,
which a clock tied off could not do. Its reset is tied active, so its output
stays at 0 until a change uses it. The release 1.2 base holds 32 islands, 480
cells or 1.93% of the placed cells, and its farthest unit cell lies 197.3 um
from a spare cell of some type. A 20 um grid, which keeps 12 um, had needed 35
islands there, 2.11% of the placed cells, because the clock gates took
multiplexers out of the logic. On the netlist of release 1.3, mapped for
7.5 ns, the greedy cover alone needed 38 islands (2.24%, over the band). After
the cover, an island is therefore removed wherever one neighbour, moved to a
new centre, covers the bins that only the two of them covered. This gives 31
islands, 465 cells or 1.84% of the placed cells, with the farthest unit cell
197.3 um from a spare cell of some type (run 13).

10.1 Derivative D1
------------------

D1 is the same netlist in the outline of the depth processor's second chip,
whose floorplan leaves the block a column at most 2,451 um wide between the
phase engine (north) and the depth filter (south). Its constraints, clocks and
targets are those of release 1.3, and only the layout differs. The outline is
the second chip's requirement and stands in D1's own sign-off limits: a
rectangle of 1.9:1 to 2.1:1, with the die at most 2,451 um wide and
3,003,700 um².

The core is sized from release 1.3's routed cell area at 52% utilization,
with the margins and snapping of the base.

::

   A_core <= (A_cell,routed + A_macro) / 0.52 = 1,493,902 / 0.52 = 2,872,900 um²

The derivation gave the following figures.

====================================== ==========================================
Quantity                               Value
====================================== ==========================================
A_cell, routed (release 1.3, run 13)   555,938 um²
A_macro                                937,964 um²
core                                   2,430.72 x 1,179.36 um, 312 rows of 5,064 sites
                                       (2,866,694 um²)
die                                    2,450.88 x 1,202.04 um (2.04:1, 2,946,056 um²)
routed utilization (run 14)            52.08%
====================================== ==========================================

The five pairs' macros are 2,451 um wide together, wider than the core
before halos and columns, so D1 places its pairs in two tiers. Each tier's
pairs are centred on one line, so their channels line up, and bands of equal
height (71.75 um) lie above, between and below the tiers. The data runs east
along the upper tier, turns down at the east edge and runs west along the lower
tier to the egress pins on the south edge.

=========== ====================================== ======================
Tier        Pairs, west to east                    Height with halos (um)
=========== ====================================== ======================
upper       row buffer, top-down, relabel 0         516.08
lower       relabel 2, relabel 1                    448.04
=========== ====================================== ======================

The upper tier's columns are those of the base and share its free width by
area, each at least as wide as its loop's region. In the lower tier each
relabel stage's column lies on its upstream side, east of its pair, at the
upper tier's density of logic, and the west column takes the rest. The
columns are as follows (run 14).

=================================== ============================================ ==========
Column                              Contents                                     Width (um)
=================================== ============================================ ==========
upper, west of the row buffer       ingress FIFO under the ingress pins,          389.65
                                    configuration, cost unit, forward pass,
                                    test port registers
upper, between row buffer and       top-down compute, decision                    135.52
top-down
upper, between top-down and         relabel 0                                     187.79
relabel 0
upper, east of relabel 0            the turn to the lower tier                     40.00
lower, west of relabel 2            egress over the egress pins, SRAM test       1,145.13
                                    controller
lower, between relabel 2 and        relabel 2                                     223.82
relabel 1
lower, east of relabel 1            relabel 1                                     188.49
=================================== ============================================ ==========

The loops keep their regions beside the row buffer and top-down pairs, as in
the base, since the row buffer's 784 um pin span is unchanged. The ingress
pins lie on the north edge over the upper west column, and the egress pins on
the south edge in a run as long as their bus, ending at relabel 2's halo. The
west edge holds the base's runs, with the clock and reset pins at the clock
trunk's split, midway between the tiers. Each bus keeps its bit order from
west to east (Samphire-PUE Integration Notes, section 9).

D1's floorplan stands in a script of its own, driven by D1's settings, and
shares the base's steps for tracks, scan swap, loop cones, channels, column
widths, pair placement, pin runs, loop regions and grid. The spare rule is the
base's. D1 holds 29 islands, 435 cells or 1.72% of the placed cells, with the
farthest unit cell 195.7 um from a spare cell of some type (run 14).

11 Power grid and clock distribution
====================================

VDD and VSS run as Metal1 rails along the cell rows, Metal5 straps across the
core and over every macro, where they meet the macros' Metal4 pins (VDD!,
VDDARRAY! and VSS!), and TopMetal1 straps, which are the block's supply pins.
Static IR drop is at most 3% of the supply per rail, with the feed points where
the chip's TopMetal2 straps cross the TopMetal1 straps at the pitch stated in
Samphire-PUE Integration Notes, section 6.

``core_clk`` enters on the west edge, where a root buffer (``sg13g2_buf_8``)
stands at the pin and drives the trunk. The trunk is a binary tree along the
middle of the core. Each node stands midway between its two branches, so
that both see the same wire, and a wire longer than 900 um is cut into equal
steps by repeaters, both branches of a node taking the count of the longer
one. Every trunk cell is an ``sg13g2_buf_16``. The trunk's nets are routed on
Metal4 and Metal5 at twice the minimum width and spacing, and the other clock
nets above the leaf trees are held to the same two layers. The root and the
trunk buffers are never joined to the loop regions of their loads, so that
legalization keeps the root at the pin.

Each column and channel takes a drop from the trunk, which feeds the leaf tap
(``sg13g2_buf_8``) of the segment's registers. The segment's clock gates hang
on a gate tap of their own, and in a channel a driver of the same size takes
the SRAM pair's clock pins. A gate tap or an SRAM driver first takes its
clock up to four trunk buffers ahead of its drop, and is moved down the trunk
while it is still early, so that wire rather than delay cells brings it to
time. No trunk net takes more than 8 loads.

Each clock gate stands at the centre of the registers that it clocks. Below
each tap and gate the loads are grouped by eight at most, each group under a
buffer at its centre, and the buffers are grouped again until the root
drives eight loads or fewer, so every register of a tree lies at the same
depth. A buffer is sized by its estimated load of pins and wire, an
``sg13g2_buf_4`` up to 40 fF, an ``sg13g2_buf_8`` up to 90 fF and an
``sg13g2_buf_16`` above. A clock gate drives at most 12 fF, since its own
drive is weak. The buffers of each level are then sized among these three
toward the median arrival of their level, on global routes in the clock-tree
stage and again on the extracted wires after routing. Before that sizing in
each round after routing, a leaf whose registers span more than 500 um (half
perimeter of their box) and whose latest register arrives more than 0.10 ns
after the mean of its clock's registers is cut in two by location, when its
driver has fewer than eight loads. The leaf buffer moves to the centre of one
half and a copy of it drives the other. The registers of a leaf that is not
late stay together, since a cut leaf's registers arrive earlier.

The roots, which are the leaf taps and the clock gates, are balanced on
global routes. A root that arrives earlier than the latest root of its clock
less 40 ps takes a chain of delay gates (``sg13g2_dlygate4sd1_1``), and one
trim cell where more than 30 ps is still short. The last two cells of the
chain are then sized to bring the root's mean arrival closest to its target.
Gates behind one tap share the cells that all of them need, ahead of the
tap. Each SRAM driver is delayed until the pair's clock pins lead its read
capture registers by 0.80 ns at the slow corner (section 12.1). The roots are
balanced again on global routes before the routing stage's hold repair, and
again in each of the two rounds of repair on the extracted wires after
detailed routing. The tree's cells are fixed between stages, so that
legalization after a repair cannot move them. The estimates scale each
layer's capacitance by 1.12 at the slow corner and 0.88 at the fast corner,
as sign-off scales its extraction.

Routed, the mean ``core_clk`` insertion at the registers is 2.468 ns at the
slow corner and 1.091 ns at the fast one, with 10 to 15 cells from the port
to a register and a register skew of 164 ps at the slow corner (``make
clock-report``, run 15). ``readout_clk`` serves only the FIFO's write side at
the west end. A root buffer at its port feeds one tap for its registers and
one for the FIFO entry gates, with leaf trees and balance as for
``core_clk``.

In D1 the root buffer stands level with the midpoint between the two tiers.
A trunk runs up and down the west column to the line of each tier, with the
same repeaters on both branches, and each tier has its own binary trunk
along the middle of its pairs, with a drop in every column and channel as in
the base. Taps, leaf trees and balance are the base's. The farthest leaf lies
about 2.7 mm of trunk from the port, against 3.66 mm in the base. Routed,
the mean insertion is 2.035 ns at the slow corner and 0.905 ns at the fast
one, with 9 to 12 cells from the port to a register and a register skew of
169 ps at the slow corner (run 15).

Each synchronized reset is distributed along the middle of the core beside the
clock trunk. Its trunk starts beside its ``reset_sync`` and has one buffer in
each column and channel of its tier (in D1 it enters the other tier from the
segment level with the synchronizer), whose tap feeds clusters of at most 8 reset pins grouped by location. The trees are
built before the clock tree and kept from timing repair, so the recovery check
at the east end depends on the trunk and not on repair's buffering.

11.1 Insertion floor
--------------------

Every root is delayed to the latest root of its clock, so the mean register
insertion is the latest root's own path. The SRAM lead bounds that mean from
below. An SRAM driver takes its clock no earlier than four trunk buffers
ahead of its drop, and the pair's capture registers must arrive 0.80 ns after
its clock pins, so the mean can fall no lower than the earliest SRAM clock
arrival of any pair plus the lead. The clock-tree stage reports both before
any balance, at the slow corner on the placement's wires. In run 15 the
latest root of the base is the arrival gate of the second relabel stage
(75 registers, mean 2.347 ns), whose gate tap stays at the earliest allowed
feed, three trunk buffers from the root. In D1 it is the arrival gate of the
first relabel stage (75 registers, mean 1.901 ns), two trunk buffers from the
root. Their paths to the median register are as follows, each step including
the wire ahead of its cell (ns).

==================== ========= ====== ======= ========= ====== =======
Stage                Base cell Step   Arrival D1 cell   Step   Arrival
==================== ========= ====== ======= ========= ====== =======
port driver                    0.024  0.024             0.024  0.024
root buffer          buf_8     0.145  0.169   buf_8     0.258  0.282
trunk buffer 1       buf_16    0.153  0.322   buf_16    0.247  0.528
trunk buffer 2       buf_16    0.191  0.513   buf_16    0.227  0.755
trunk buffer 3       buf_16    0.283  0.796
gate tap             buf_8     0.273  1.068   buf_8     0.251  1.006
gate tap's tree      buf_8     0.179  1.247   buf_8     0.170  1.176
clock gate           slgcp_1   0.435  1.682   slgcp_1   0.230  1.406
gate's tree, level 3 buf_8     0.303  1.985   buf_16    0.168  1.574
gate's tree, level 2 buf_16    0.167  2.153   buf_8     0.158  1.732
gate's tree, level 1 buf_4     0.188  2.341   buf_8     0.163  1.896
register clock pin             0.000  2.341             0.002  1.898
==================== ========= ====== ======= ========= ====== =======

The earliest clock arrival of each pair, with its drivers at the earliest
allowed feed, and the floor that it sets are as follows (ns).

============== ============= ============= ======= ============= ============= =======
Pair           Base earliest Base capture  Floor   D1 earliest   D1 capture    Floor
============== ============= ============= ======= ============= ============= =======
row buffer     0.723         1.650         1.523   0.534         1.440         1.334
top-down       0.984         1.649         1.784   0.784         1.497         1.584
relabel 0      0.761         1.392         1.561   0.970         1.749         1.770
relabel 1      1.028         1.767         1.828   0.809         1.524         1.609
relabel 2      1.042         1.799         1.842   0.794         1.338         1.594
============== ============= ============= ======= ============= ============= =======

The floor is therefore 1.84 ns in the base, set by the third relabel stage's
pair at the east end, and 1.77 ns in D1, set by the first relabel stage's
pair at the east end of the upper tier. The latest ungated register tap
arrives at 1.86 ns in the base and 1.81 ns in D1, close to the floor, and
the latest root lies 0.51 and 0.13 ns above it. That difference is the
gated path below the trunk: the gate tap, its tree, the gate and the gate's
own tree take 1.55 ns in the base and 1.14 ns in D1. On the routed layout
the mean is higher than the trial's latest root, because the balance keeps
every root within 40 ps of the latest on global routes, which are slower
than the placement's wires.

The targets of release 1.5 and the figures of run 15 are as follows (slow
corner and grade clocks unless stated).

========================================== ================ ================ ================
Figure                                     Release 1.4,     Target,          Run 15,
                                           base / D1        base / D1        base / D1
========================================== ================ ================ ================
floor of the mean register insertion                                         1.84 / 1.77 ns
mean register insertion, ``core_clk``      3.236 / 2.677 ns 2.60 / 2.20 ns   2.468 / 2.035 ns
mean register insertion, slow less fast    1.946 / 1.575 ns 1.60 / 1.35 ns   1.377 / 1.130 ns
cells from the port to a register          18-23 / 17-21    16               10-15 / 9-12
register skew                              136 / 175 ps     200 ps           164 / 169 ps
clock network power, ``workload``, typical 10.40 / 9.95 mW  9.4 / 9.0 mW     8.88 / 8.57 mW
hold buffers (on scan paths)               1,003 (581) /    700 (350) /      354 (87) /
                                           1,118 (702)      780 (420)        630 (154)
========================================== ================ ================ ================

Each target is a maximum. The insertion, depth and skew come from ``make
clock-report`` on the routed layouts, the hold buffers from ``make
hold-buffers``, and the clock network power from ``make clock-power`` on the
sign-off command's power run of each layout.

12 Timing budgets
=================

All budgets hold at the slow corner with the 5% OCV derate, at the grade's
periods. The main paths are budgeted as follows. At the specified periods
every ``core_clk`` budget grows by 0.833 ns and every ``readout_clk`` budget
by 1.0 ns.

+----------------------------+----------------------------------------------+----------------------+
| Path                       | Derivation                                   | Budget               |
+============================+==============================================+======================+
| recurrence loop (min,      | 7.5 - 0.25 uncertainty - 0.40 kept for the   | 6.85 ns, 6.70 ns     |
| penalty compare, add,      | late change's multiplexer (0.55 in the       | top-down             |
| saturate)                  | top-down pass)                               |                      |
+----------------------------+----------------------------------------------+----------------------+
| SRAM clock to read capture | 7.5 - 0.25 - 1.05 x (6.42 to 6.56)           | 0.51 to 0.36 ns,     |
|                            | clock-to-output, then 0.36 to 0.45 capture   | about 0 after setup, |
|                            | setup                                        | plus the clock lead  |
+----------------------------+----------------------------------------------+----------------------+
| ingress port to first      | 9.0 - 4.0 input delay - 0.30                 | 4.7 ns               |
| register                   |                                              |                      |
+----------------------------+----------------------------------------------+----------------------+
| ``s_axis_tready`` register | 9.0 - 4.0 output delay - 0.30                | 4.7 ns               |
| to port                    |                                              |                      |
+----------------------------+----------------------------------------------+----------------------+
| egress register to port    | 7.5 - 3.3 output delay - 0.25                | 3.95 ns              |
+----------------------------+----------------------------------------------+----------------------+
| ``m_axis_tready`` port to  | 7.5 - 3.3 input delay - 0.25                 | 3.95 ns              |
| register                   |                                              |                      |
+----------------------------+----------------------------------------------+----------------------+
| test ports (func)          | 7.5 - 3.75 (50% of the period) - 0.25        | 3.5 ns               |
+----------------------------+----------------------------------------------+----------------------+
| stream, scan and test      | 40 - 20 (50% of the period) - 0.30           | 19.7 ns              |
| ports (shift)              |                                              |                      |
+----------------------------+----------------------------------------------+----------------------+

The recurrence loop budget includes clock-to-output and setup of its register.
The reserve for the late change's multiplexer is larger than the 0.35 ns of
the specified grade, because the change of section 14 cost the loops 0.20 to
0.22 ns (forward, reverse) and 0.48 ns (top-down) in release 1.2. The first-
written loop takes about 9.5 ns and a restructured one about 6.5 ns
(estimates). The loop is restructured only in ways that keep every output
beat identical in value and cycle to the first-written RTL. A lockstep
comparison over the full testbench shows this, and the loop's slack is
recorded before and after.

The ingress path has no more than two gates before its first register, every
egress output is driven directly by a register, and the test ports are
registered at the west edge and again at each pair.

12.1 SRAM clock lead
--------------------

The lead L of a macro is the clock arrival at the registers that capture its
read data, through any logic, less the arrival at the macro's clock pin. The
read path and the register paths into the macro's inputs share it with
opposite signs, so L is bounded from both sides. With T the period, U the
uncertainty, C the common-path credit and every delay taken with its OCV
derate, the four checks give the following bounds.

========================== ======= =============================================== ==================
Check                      Corner  Bound on the derated lead                       Binds
========================== ======= =============================================== ==================
read to capture, setup     slow    L >= access + logic + setup + U - T - C          from below
register to SRAM, setup    slow    L <= T - U - (clock-to-output + logic + setup)   from above
                                   + C
register to SRAM, hold     fast    L >= hold + U - (clock-to-output + logic) - C    from below
read to capture, hold      fast    L <= access + logic - hold - U + C               from above
========================== ======= =============================================== ==================

The clock tree aims at a lead of 0.80 ns at the slow corner over the
registers that take the read data through buffers alone (``CTS_SRAM_LEAD``),
which puts the derated lead near the middle of its window. Release 1.2.1
aimed at 0.30 ns, which left the read 0.36 ns short at 7.5 ns. The window is
derived again on the routed layout of every new tree, at both corners.

Release 1.3's window was derived on the base's routed layout (run 13). On its
worst paths the first bound is 6.789 + 0.525 + 0.352 + 0.25 - 7.5 - 0.175 =
0.24 ns (the SRAM test's compare into ``group_mismatch`` of the row buffer's
bank 0), and the second is 7.5 - 0.25 - 4.968 - 0.368 + 0.193 = 2.11 ns
(``A_MEN`` of the second relabel stage's bank 0). The derated lead must
therefore lie between 0.24 and 2.11 ns at the slow corner. At the specified
8.333 ns period the first bound is -0.59 ns, so there the read needed no
lead. At the fast corner the read hold allows about 1.8 ns more than the lead
has, while the kit's hold tables of the SRAM inputs reach 0.64 ns (0.361 ns
on the worst hold path of run 13, ``A_DIN[22]`` of the row buffer's bank 1).
The shortest input paths take the rest from hold buffers, so a longer lead
also removes hold buffers. On that tree the OCV derate of the clock paths
that the macro and its registers do not share takes about 0.26 ns of the
nominal lead, and run 13 left 0.343 ns of read setup slack and 0.962 ns of
input setup slack.

D1's window was derived by the same four bounds on its routed layout of
release 1.4 (run 14). At the slow corner the read bound is 6.751 + 0.552 +
0.357 + 0.25 - 7.5 - 0.138 = 0.27 ns (the SRAM test's compare into
``group_mismatch`` of the top-down pair's bank 1), and the input bound is
7.5 - 0.25 - (5.374 - 0.481) + 0.083 = 2.44 ns (``A_ADDR[7]`` of the third
relabel stage's bank 1, whose setup in the kit's tables is negative). At the
fast corner the read hold allows the lead to reach 2.32 ns, and the worst
input hold path (``A_BIST_ADDR[3]`` of the third relabel stage's bank 0)
needs at least 0.13 ns. The derated lead must therefore lie between 0.27 and
2.44 ns at the slow corner and between 0.13 and 2.32 ns at the fast one. The
lower end at the slow corner, which binds, is 0.03 ns above the base's, so
D1 keeps the base's aim of 0.80 ns. Run 14 left 0.348 ns of read setup slack
and 1.378 ns of input setup slack.

Release 1.5's tree takes each SRAM driver's clock from the trunk ahead of
its drop (section 11), so a macro and its capture registers share less of
the tree than before. The SRAM drivers are balanced in the clock-tree stage
alone, while the register roots are balanced again on global routes and
after routing. The nominal lead over every capture register of the routed
layouts is as follows (``make clock-report``, ns).

================= ======= ============ ============
Layout            Run     Slow corner  Fast corner
================= ======= ============ ============
base, release 1.3 13      0.83 to 0.93 0.33 to 0.39
D1, release 1.4   14      0.78 to 0.94 0.32 to 0.38
base, release 1.5 15      0.79 to 1.01 0.31 to 0.41
D1, release 1.5   15      0.81 to 1.15 0.34 to 0.50
================= ======= ============ ============

Release 1.5's windows were derived by the same four bounds on the routed
layouts of the record run of 22b6ad0 (run 15, section 9), from the worst
path of each SRAM class in ``make path-report``, which times the sign-off
command's own extraction. Access and logic are the path's data time, and C
follows from its required time.

- Base, slow corner: the read bound is 7.303 + 0.345 + 0.25 - 7.5 - 0.105 =
  0.29 ns (the SRAM test's compare into ``group_mismatch`` of the row
  buffer's bank 1), and the input bound is 7.5 - 0.25 - (6.142 - 0.440) +
  0.124 = 1.67 ns (``A_ADDR[7]`` of the row buffer's bank 1, whose setup in
  the kit's tables is negative). Fast corner: the read hold allows the lead
  to reach 2.30 ns (``A_DOUT[9]`` of the first relabel stage's bank 1), and
  the worst input hold path (``A_DIN[4]`` of the row buffer's bank 0) needs
  at least 0.11 ns.
- D1, slow corner: the read bound is 7.244 + 0.357 + 0.25 - 7.5 - 0.053 =
  0.30 ns (the SRAM test's compare into ``group_mismatch`` of the first
  relabel stage's bank 0), and the input bound is 7.5 - 0.25 - (5.592 -
  0.419) + 0.061 = 2.14 ns (``A_ADDR[8]`` of the second relabel stage's bank
  1). Fast corner: the read hold allows 2.27 ns (``A_DOUT[30]`` of the row
  buffer's bank 1), and the worst input hold path (``A_DIN[31]`` of the
  second relabel stage's bank 0) needs at least 0.14 ns.

The derated lead must therefore lie between 0.29 and 1.67 ns (base) and
between 0.30 and 2.14 ns (D1) at the slow corner, and between 0.11 and 2.30
ns and between 0.14 and 2.27 ns at the fast one. The upper end at the slow
corner fell from 2.11 to 1.67 ns in the base because the driver of the
worst input path, ``buffer_valid``, now arrives 1.03 ns after its macro,
derated. The derated lead of the worst read path is 0.61 ns (base) and
0.65 ns (D1), 0.31 and 0.36 ns above the lower end, and the input bound
leaves 0.64 and 1.14 ns above the derated lead of its path, so the aim
stays at 0.80 ns. The routed lead over the capture registers is 0.79 to
1.01 ns (base) and 0.81 to 1.15 ns (D1) at the slow corner and 0.31 to 0.41
ns and 0.34 to 0.50 ns at the fast one, inside both windows.

Some SRAM inputs need 0.85 to 1.04 ns of hold at the slow corner, so SRAM
input nets take delay cells where the lead alone does not cover the hold. Section 10 counts them in the growth of
the cell area after placement.

13 SRAM test
============

The SRAM test reaches each macro's BIST inputs through registers at the west
edge and at each pair, and all macros are tested at once. It runs as follows:

1. ``mem_test_en`` rises (registered at the west edge), and both steps are held.
   The front end takes no beat from the FIFO until the test ends, so the FIFO
   fills and ``s_axis_tready`` falls.
2. After 4 idle cycles A_BIST_EN rises on every macro, followed by one idle
   cycle.
3. A march writes the pattern to every address, reads and compares every
   address, writes the inverted pattern, and reads and compares again. The
   pattern sets all bits of a word to address[0] XOR pass, a checkerboard by
   word.
4. After one idle cycle A_BIST_EN falls, and after one more idle cycle
   ``mem_test_done`` rises and stays high until ``mem_test_en`` falls.

The test takes about 2,060 ``core_clk`` cycles (2,048 accesses and the idle
cycles), or about 17 us. The functional and BIST enables are low in the cycle
before and after each change of A_BIST_EN, as the macro requires. Each wrapper
compares the read word one cycle after each BIST read and sets a sticky fail
flag. ``mem_test_fail[i]`` is cleared when a test starts and set on any
mismatch in macro i, in the order row buffer 0 and 1, top-down 0 and 1, then
relabel stage s banks 0 and 1 at bits 4 + 2s and 5 + 2s.

When ``mem_test_en`` falls, ``mem_test_done`` falls and the steps resume. The
test overwrites every memory, so every row of the frame that was in progress,
and of any frame still draining in the back end, whose last beat had not
entered the egress output buffer before the test leaves flagged, with undefined
distance, wrap and grade. The core then discards pixels until a frame start.
These rows, and a test cut short by an early fall of ``mem_test_en``, are
specified in Samphire-PUE Interface, section 8.

14 Late functional change
=========================

After netlist freeze, every pass holds its vector across an invalid pixel
instead of absorbing the pixel's maximum costs, and the pixel leaves with
grade 3, as section 2.6 specifies. Ports, registers, timing budgets and the
schedule are the same in both revisions.

The change is a multiplexer at the input of each recurrence register, selected
by the invalid mark (four costs of 63), for which the loop budget keeps 0.35 ns,
and grade 3 in the decision unit. In the top-down pass the recurrence register
is the word written to memory three steps after the read, so its input stage
holds the mark, the previous vector after first-row zeroing, and the new vector
together. In the forward and reverse passes the held vector is zeroed at the
row's first column (column 0 and column 639) by the registered row start. The
change adds no flop and keeps every register name, and the relabel stages and
the egress are unchanged. The hold of the recurrence registers stays a
multiplexer in release 1.2, although it is a bank with a common enable,
because a clock gate would add a root to the frozen tree and would take its
enable from the late invalid mark.

Macros, pins, clock tree and grid stay frozen. At most 600 cells are added or
moved (about 150 expected, estimate), and new flops join existing clock leaves
and scan chains. The change is a script on the routed base database, with the
RTL and testbench change as a patch that is applied to a copy, and the result
is proved equivalent to the patched RTL. The base revision's RTL and scripts
stay as they are, so that its database can be rebuilt.

Each new cell is placed in its register's loop region, next to the register.
In run 08 the change took 142 cells (84 multiplexers, 56 zeroing gates and 2
OR gates), and repair added 54 buffers on the mark nets and for hold, resized
16 cells and moved 13. On the base layout of release 1.0 (run 09) the same
142 cells came with 233 cells added, 5 removed, 101 resized and 75 moved in
all, 308 added or moved.

From release 1.5 the repair after the change is held to the change's own
cells and nets: the new cells, every cell on one of their nets, and those
nets. Every other cell and net of the base is kept from sizing and
buffering, the repair moves no cell, and only new and resized cells are
legalized. On release 1.5's bases the repair had otherwise sized 945 cells
and moved 532 on paths that met timing after routing, because the base's
last repairs are timed on routed extraction and the change's repair on
global routes, whose estimate leaves those paths short of the slack that
the repair keeps in hand (run 15, section 8). The base's own paths are then
judged at sign-off on the ECO layout's extraction, as every level's are.

15 Verification
===============

The self-checking testbench compares every output beat, with its TLAST and
TUSER, with the reference model, and times every row against the bound and
allowances of section 5 in the runs marked below. In a row that an SRAM test
flags it compares only what Samphire-PUE Interface, section 8, specifies. In
every run it also checks the egress handshake, ``s_axis_tready`` and
``m_axis_tvalid`` against the reset rules of Samphire-PUE Interface, section
7, that no control output is unknown once each reset has acted, and that a
bit of ``mem_test_fail`` rises only for a macro with a fault and then holds
until the next test starts. In every cycle of every run it compares
``mem_test_done`` and ``mem_test_fail`` with a model of the march of
Samphire-PUE Interface, section 8, which reads each access against the faults
set in the macro models. A watchdog ends a run that hangs.

The macro models of the bench are the kit's behavioral core under wrappers
that can hold one read bit of one macro at 0 or 1, and one cell of one word in
each macro (a stuck cell, returned by every plain read of that word whichever
port wrote it). The bench selects the macro by the end of its instance path,
which the RTL and the flat netlists share, so the same runs serve both. The
bench has twelve runs, with ``random`` at two seeds, as follows.

===================== ====== =====================================================
Run                   Timed  Covers
===================== ====== =====================================================
``workload``          yes    three frames of eight rows back to back, a pixel
                             offered on every ``readout_clk`` cycle. Prints
                             ``FIGURE pixels_per_clock`` (at least 0.83) and
                             gives the activity for power.
``latency``           yes    frames of four to six rows: two back to back, one
                             ended by the next frame start, two separated by a
                             ten-beat configuration packet, a pause of five row
                             periods in mid-frame, and a frame after a gap of
                             five row periods. ``s_axis_tready`` may stay low for
                             at most four ``readout_clk`` cycles once it has
                             risen. Then a frame of twelve rows that pauses for
                             20 row periods before row 5, which may delay rows
                             2 to 4 alone, and a frame of seven rows ended at
                             once by the next frame start, whose row 0 pauses
                             for 20 row periods after 601 pixels. Last, a
                             frame of twelve rows whose row 5 has 8 to 24 idle
                             cycles before each pixel, which may delay rows 2
                             to 4 alone, and one with gaps of 100 to 300 idle
                             cycles before each row after row 0.
``stalls``            no     frames of five rows under random egress stalls of up
                             to 1,440 cycles, with and without ingress gaps
``resets``            yes    readout reset alone in mid-row, a frame start offered
                             in the first cycle after the release, then a second
                             reset just before a ``core_clk`` edge followed by
                             pixels in mid-row. Once its frames have left, core
                             reset alone in mid-row, a beat offered in the
                             first cycle after the release, then a second reset
                             just before a ``readout_clk`` edge with traffic
                             running, so that the cut row and two more rows come
                             without a frame start
``malformed``         last   pixels before any frame start, short, long and
                             one-pixel rows, rows beyond the frame height, a
                             one-row frame, and frame starts after four rows, in
                             mid-row and while a long row is discarded. Once
                             these have left, a frame of twelve rows, the only
                             one timed, whose row 4 goes on for 12,800 pixels
                             after its 640th, which may delay rows 2 to 4 alone
``config``            yes    a set written in mid-row for the next frame, unlisted
                             addresses up to 0xFF, a configuration beat with
                             TLAST and TUSER[0] set, data with upper bits set,
                             ``FRAME_HEIGHT`` and ``VOTE_MIN`` below their minimum,
                             a set written between frames, and a frame of twelve
                             rows with 12,800 beats to addresses 0x07 to 0xFF
                             after row 4, which may delay rows 2 to 4 alone
``memtest``           no     three complete tests from idle: one with 40 pixels
                             offered 300 cycles in, of which at most the FIFO's
                             16 may be taken, and two with frames of four rows,
                             and of 5, 5, 5 and 8 rows, offered during the test,
                             none of whose rows may leave flagged. Then the SRAM
                             test started in mid-frame, then traffic
                             after ``mem_test_en`` falls. Tests are also ended
                             early by a fall of ``mem_test_en`` before the
                             march, soon after it starts, in its first read
                             pass and late in it, with traffic running or the
                             input idle, and a frame start is offered in the
                             first cycle after the fall. ``mem_test_done``
                             must stay low, and a complete test afterwards
                             must take as long as the first and set no fail
                             flag. A fall in the last cycle before
                             ``mem_test_done`` would rise must give it for
                             exactly one cycle, and a fall one cycle earlier
                             none. A read bit stuck in each macro in turn,
                             the first with traffic running, must set that
                             macro's flag alone in a test of the usual length.
                             The flag must hold through what follows until
                             the next test clears it, and a clean test then
                             sets none.
memtest_early_fall    no     a cell of ``u_relabel[2]`` bank 1 stuck, and
                             ``mem_test_en`` first low at the edge at which the
                             march reads that word, so that the read's compare
                             is in flight when the test ends. Once in read
                             phase 1 with traffic running (edge 683) and once
                             in read phase 3 with the input idle in mid-row
                             (edge 1880). ``mem_test_fail[9]`` alone must be
                             set five edges after the fall and hold until the
                             next test, and the frames that follow are compared
                             beat by beat. Then a complete test with a stuck
                             cell in every macro, each flag at its own edge.
                             Last, ``mem_test_en`` low at one edge, 2053 to
                             2056 in turn: the test must end at edge 2058
                             without ``mem_test_done``, and a new test start
                             there and raise it 2058 edges later.
``extremes``          yes    penalties 0 and 127, ``AMP_FLOOR`` 0, 1 and 4095,
                             grade thresholds 0 and 381 and medium above high,
                             ``VOTE_MIN`` 1 and 8, phases and amplitudes at their
                             limits and at the floor, a saturated column and a
                             frame whose first row is invalid
``random``            no     seeds 1 and 2, four frames of 4 to 8 rows with
                             random short rows, configuration beats in
                             mid-frame and egress stalls, with ingress gaps at
                             seed 1
``noconfig``          yes    three frames of ten rows from reset with no
                             configuration packet, each ended by the next frame
                             start and the last by a readout reset with the
                             input idle. Rows 2 to 7 hold a block of random
                             phases at amplitudes from 64 to 95, which are
                             also scattered over the other rows. The run
                             prints how many compared pixels have an amplitude
                             from 64 to 95 and, for each relabel stage, how
                             many votes have exactly three confident
                             neighbours of one wrap, and fails when a count is
                             zero.
===================== ====== =====================================================

The ECO revision runs the same bench with the model's late change switched on
by its patch, which also adds the ECO frames. These are three frames back to
back with invalid pixels scattered over each first row, in a double column, in
runs at both ends of a row, in part of row 2 and in all of row 4, and each
pass gets a penalty above 64 in at least one frame. Their first rows meet the
previous frame's vectors in the top-down memory, which the held vector must
not take. The saturated column and the invalid first row of ``extremes`` check
the same behaviour on other data. Sign-off allows twelve runs, so the ECO
frames and then the frames of ``extremes`` are sent in one run,
``eco_extremes``, which takes the place of ``extremes``. Every frame of
``extremes`` writes the whole configuration before it starts, so none of its
cases changes. The ECO revision thus runs ``random`` at both seeds and
``noconfig``, and its ``workload`` run is the base's. The ECO bench must fail
on the base RTL in ``eco_extremes``.

Revision A1 runs the same bench with the model's reset values of
``AMP_FLOOR`` and ``VOTE_MIN`` set to those of A1 by its patch. Its pixels of
amplitude 64 to 95 are invalid, and a vote with three confident neighbours
leaves the pixel unchanged. Every run prints the revision that it ran. The
A1 bench's ``noconfig`` run must fail at a compared beat on the base RTL and
on the base revision's routed netlist.

Sign-off runs the bench on the RTL and the netlists and measures coverage and
mutants. The project adds the following checks of its own, each of which is
shown failing once on a bad input.

===================== ====================================================== ===========================================
Check                 Compares                                               Bad input
===================== ====================================================== ===========================================
lockstep              every bench run on the RTL and on the RTL with the     a recurrence step that saturates at 126
                      first-written recurrence step. Every output beat must
                      match in value and ``core_clk`` cycle.
release lockstep      every bench run of each level on its RTL beside the    a release copy whose egress words leave
                      same level of release 1.1 (commit 1ec8e8a, with that   one ``core_clk`` cycle late
                      commit's own patches for the revisions). Every output
                      port must match at every edge of both clocks.
random lockstep       the same pairs under a bench of their own that drives  the same late release copy, and a top-down
                      random legal port traffic from its seeds. Every        pass that skips a row's last writes by the
                      output port must match at every edge of both clocks,   tag of the row being read
                      and a seed with no output beat fails.
xcheck                ``resets`` in the four-state simulator, on the RTL     ``mem_test_done`` left unconnected
                      and on each level's routed netlist with the kit's      (RTL), and a netlist copy whose
                      cell models. No control output may be unknown once     ``mem_test_done`` register has no reset
                      each reset has acted.
SRAM test early fall  the ``memtest_early_fall`` run on a copy of the test   a test unit whose exit ends one
                      unit. It must fail on ``mem_test_fail``.               cycle before the last compare
                                                                             reaches the flags
SRAM test gate proof  the test registers of both wrapper sizes behind their  a ``bist_active`` that follows
                      clock gates, driven by ``mem_test``, against the       ``test_hold``
                      ungated registers of release 1.1, with every input
                      free. Each must equal its copy in every cycle.
floorplan check       the placed design against the floorplan and scan       a layout that breaks the targets, one
                      targets: utilization, aspect ratio, macro keep-outs,   for each outline
                      channels, orientation and order, pin edges and layers,
                      routing layers without TopMetal2, and the scan chains
                      (count, coverage, domains, lengths and ends). For D1
                      also the die width, the rows and sites, both tiers'
                      pairs, the pins' side of the tiers and each bus's bit
                      order.
chain check           the scan chain items of the floorplan check on the     a chain through a spare flop, a layout
                      clock-tree and routed layouts of the base and D1,      with no chains, and no layout
                      traced against the clock-tree stage's chain list, with
                      every spare flop off the chains and on its tie nets.
                      The stitch by clock leaf asserts the same itself.
release digests       the routed DEF and GDS of a build of release 1.3 or    a DEF with one line changed, GDS files
                      1.4 against the digests of that release's build, GDS   with one coordinate changed, cut short
                      header dates masked                                    or missing, and a table short of a level
===================== ====================================================== ===========================================

The random lockstep bench keeps every input within Samphire-PUE Interface and
draws its traffic at random in place of the fixed sequences of the testbench
runs. Both clocks start at a random phase. The egress is often slower than the input, so the FIFO stays
full and a row can start in the first steps after the previous row's last read,
where the top-down pass still writes that row. Frames of 4 to 16 rows are
ended complete, early at a row boundary, in mid-row or after surplus rows.
Each reset is asserted alone at the minimum width or longer, and the SRAM test
is held from one cycle to beyond ``mem_test_done``, also in the first cycles
after a reset. ``make lockstep-random`` runs eight seeds for CI and ``make
lockstep-random-long SEEDS=N`` runs seeds 1 to N with longer streams.

16 Power
========

The power figures of this section come from the sign-off command's power run
on run 10's base layout, rebuilt at commit e77c52d (``signoff run
signoff/samphire_pue.toml --only power``), which gives 64.155 mW. The run
takes the activity of the ``workload`` bench run on the routed netlist over its
whole length of 197.68 us (23,723 ``core_clk`` cycles), at the typical corner
in mode ``func``. Release 1.2 must bring it to 57.7 mW or less at every level
with no change of function in value or cycle. ``make power-report`` writes the
tables below from such a run's folder (POWER_SIGNOFF), and ``make power-sram``
writes the SRAM access counts from the RTL. All figures are estimates from the
typical Liberty views, glitch power left out.

At the speed grade the power run is the ``workload`` bench run with
``+readout_period_ns=9`` at the 7.5 ns core, which is also the bench's own
``workload`` run. Both clocks are 10% faster for the same work in the same
23,722 ``core_clk`` cycles, so release 1.2's 51.56 mW becomes 51.56 x 8.333 /
7.5 = 57.3 mW, and 2% is allowed for the grade's closure. The goal was 58.4 mW
at every level up to release 1.4. Run 13 gives 57.261 mW at the base, 57.158 mW
at the ECO revision and 57.248 mW at revision A1.

Release 1.5 takes the goal to 56.5 mW at every level (Samphire-PUE
Architecture, section 15), with the clock network at most 9.4 mW at the
base and 9.0 mW at D1 (section 11). Run 15
gives 55.593 mW at the base and 55.196 mW at D1 (sign-off power runs of
b42da37's layouts); every level's figure of the record run is in
runs/signoff.csv.

16.1 Power by unit
------------------

Every cell is counted in the unit of its instance path. Repair and hold
buffers at the top level are counted in the unit that they drive, or in the
unit that drives them when their loads lie in several. The clock tree holds
every buffer and inverter between the clock ports and the clock gates or
registers. The power by unit is as follows (mW).

=================== ======= ========= ====== ============= ======= =====
Unit                Clock   Registers SRAM   Combinational Total   Cells
=================== ======= ========= ====== ============= ======= =====
``u_ingress_fifo``  0.000   2.741     0.000  0.327         3.069   2994
``u_config_regs``   0.000   0.603     0.000  0.001         0.604   445
``u_step_control``  0.000   1.320     0.000  0.173         1.494   1735
``u_cost_unit``     0.005   0.678     0.000  0.728         1.411   2283
``u_forward_pass``  0.010   0.645     0.000  0.507         1.162   1697
``u_row_buffer``    0.007   1.624     10.534 0.446         12.613  2259
``u_reverse_pass``  0.010   0.370     0.000  0.400         0.780   1469
``u_topdown``       0.005   1.186     5.055  0.511         6.758   2229
``u_decision_unit`` 0.005   1.416     0.000  0.254         1.675   1043
``u_relabel[0]``    0.007   3.366     3.141  0.483         6.998   3954
``u_relabel[1]``    0.005   3.374     3.137  0.471         6.989   4002
``u_relabel[2]``    0.006   3.831     3.453  0.591         7.883   4747
``u_egress``        0.009   0.948     0.000  0.171         1.129   1295
``u_mem_test``      0.000   0.193     0.000  0.003         0.196   256
clock tree          11.041  0.000     0.000  0.000         11.042  1440
spare cells         0.000   0.194     0.000  0.000         0.194   585
other               0.000   0.055     0.000  0.103         0.158   732
total               11.110  22.549    25.321 5.170         64.155
=================== ======= ========= ====== ============= ======= =====

The clock column of a unit is its clock gates. Leakage (0.010 mW in all) is
included in the totals. "other" holds the scan enable and reset trees and the
top level's own cells.

16.2 Power by class
-------------------

The switching power of a clock net is charged to its driver, so the clock
network holds the clock pins' load as well as the wires. A register's power is
split into its clock pin and its data part by a second power session with the
same layout, parasitics and activity, in which the transition density of every
register pin other than ``CLK`` is set to zero and its duty is kept
(``scripts/power_split.tcl``). What remains is the internal power that the
clock edges alone cost. The session reproduces the sign-off run's 64.155 mW
before the change, and the table script refuses a session that differs by
more than 0.1%. The power by class is as follows.

====================================== ====== =====
Class                                  mW     Share
====================================== ====== =====
clock network (buffers, gates, wires)  11.110 17.3%
register clock pins                    18.641 29.1%
register data                          3.904  6.1%
``u_row_buffer`` bank 0 (512x64)       5.266  8.2%
``u_row_buffer`` bank 1 (512x64)       5.267  8.2%
``u_topdown`` bank 0 (512x32)          2.528  3.9%
``u_topdown`` bank 1 (512x32)          2.528  3.9%
``u_relabel[0]`` bank 0 (512x32)       2.561  4.0%
``u_relabel[0]`` bank 1 (512x32)       0.580  0.9%
``u_relabel[1]`` bank 0 (512x32)       2.559  4.0%
``u_relabel[1]`` bank 1 (512x32)       0.578  0.9%
``u_relabel[2]`` bank 0 (512x32)       1.727  2.7%
``u_relabel[2]`` bank 1 (512x32)       1.726  2.7%
combinational                          5.170  8.1%
leakage                                0.010  0.0%
====================================== ====== =====

The clock pins of the 5,089 registers take 3.66 uW each on average over the
workload, whether or not their data changes. A register clocked at every
``core_clk`` edge costs about 4.3 uW there, since most registers sit behind a
step gate or on the slower ``readout_clk``. Clock edges and clock wires
together make up 46% of the block's power. Of the combinational power,
1.68 mW is in the timing repair buffers and 0.39 mW in the hold buffers.

The clock network has 21 levels from the ports. The leaf levels 15 to 21 take
8.6 mW, mostly ``sg13g2_inv_4`` and ``sg13g2_inv_8`` pairs, and the 947 leaf
nets carry 5.4 loads on average of the 8 allowed. Levels 6 to 13 are chains of
``sg13g2_buf_2`` that delay the spine's branches, 0.7 mW in all.

16.3 Clock gates and ungated registers
--------------------------------------

The step gates are open in the following share of the workload's cycles, read
from the activity of their ``GATE`` pins.

=================================================== ===== =========
Clock gate                                          Open  Registers
=================================================== ===== =========
``u_cost_unit.u_clock_gate``                        0.772 120
``u_forward_pass.u_step_gate``                      0.772 49
``u_forward_pass.u_advance_gate``                   0.647 67
``u_row_buffer.u_step_gate``                        0.840 158
``u_reverse_pass.u_step_gate``                      0.840 34
``u_reverse_pass.u_advance_gate``                   0.647 28
``u_topdown.u_step_gate``                           0.840 159
``u_decision_unit.u_step_gate``                     0.840 249
``u_relabel[s].u_stage.u_step_gate`` (s = 0, 1, 2)  0.840 748, 748, 882
``u_egress.u_push_gate``                            0.647 37
``u_egress.u_converted_gate``                       0.647 168
=================================================== ===== =========

The other 1,642 registers sit on no clock gate: 919 on ``core_clk`` and 723
on ``readout_clk``. They are 742 in the ingress FIFO, 238 in step control, 173
in the row buffer, 116 in the configuration registers, 63 in the top-down
pass, 51 in egress, 135 in the relabel stages, 39 spare flops, 36 in the SRAM
test unit and 49 in the other units and the synchronizers. The SRAM test
command and compare registers at the macro pairs (228, 52 at the row buffer
and 44 at each other pair) are counted in their units above. They load the
idle test inputs every cycle in mode ``func``.

16.4 Registers with an enable
-----------------------------

A register holds through its data input when its own output reaches its D
pin through at most three gates, which is how synthesis builds an enable
without a clock gate. Such registers are grouped into banks by the net that
selects the hold term, followed back through buffers and inverters. A bank's
load duty is the share of all cycles in which the hold term is off. The
registers found are as follows (clock pin and data power in mW, including the
clock pins' share of their leaf drivers).

=================== ===== ===== ===== ========= ===== ========= ===== ======
Unit                Clock Banks Width Registers Load  Clock pin Data  Saving
=================== ===== ===== ===== ========= ===== ========= ===== ======
``u_ingress_fifo``  none  22    1-44  694       0.049 2.928     0.136 2.674
``u_config_regs``   none  8     2-43  87        0.000 0.533     0.002 0.484
``u_step_control``  none  58    1-47  224       0.433 1.200     0.271 0.459
``u_row_buffer``    none  25    1-78  112       0.287 0.593     0.100 0.292
``u_decision_unit`` none  1     15    15        0.000 0.092     0.000 0.087
``u_topdown``       none  10    1     10        0.647 0.057     0.008 0.000
``u_forward_pass``  none  1     5     5         0.000 0.031     0.000 0.026
``u_reverse_pass``  none  1     5     5         0.000 0.033     0.001 0.027
``u_relabel[0]``    step  59    1-64  528       0.206 2.273     0.274 1.498
``u_relabel[1]``    step  55    1-58  521       0.196 2.243     0.265 1.490
``u_relabel[2]``    step  70    1-119 657       0.163 2.808     0.258 1.980
``u_egress``        step  9     7-21  168       0.125 0.583     0.040 0.422
``u_egress``        none  7     1-35  42        0.980 0.253     0.038 0.000
``u_mem_test``      none  14    1-10  26        0.000 0.172     0.006 0.000
=================== ===== ===== ===== ========= ===== ========= ===== ======

Five single registers behind the forward and reverse passes' step gates, and
two in each relabel stage on no gate, hold through their data input too, with
0.06 mW of clock pins and leaf share in all. Load is the load duty, and
Clock is the clock gate that the bank sits on (none, or the unit's step gate).

The saving assumes a ``clock_gate`` for every bank of four or more registers,
opened in the cycles that load the bank, at the cost of one existing step
gate (0.005 mW). It is the clock pin and leaf share of the cycles in which the
present clock runs and the bank holds, 9.44 mW with 104 new gates over 2,804
registers, or 8.85 mW with 76 gates for banks of eight or more. The widest
banks are the 16 FIFO entries of 43 bits (load 0.049 each), the row buffer's
write buffer of 78 bits (0.279), a step control bank of 47 bits (0.647) and
the staged configuration set of 43 bits. The egress output register loads in
almost every cycle, because ``m_axis_tready`` is high, and gains nothing.

16.5 SRAM accesses
------------------

A read is used when the captured word is consumed by a step that acts on a
valid pixel or record. In the row buffer this is the capture at the step after
the read, which every read has. In the top-down pass it is the input stage's
previous vector, which a frame's first row zeroes instead. In the relabel
stages a record pair is used when a decision takes it from the pair queue, an
upper-row label word unless the row opens its frame, and a lower-row label
word unless the row ends it, because the vote masks those neighbours. The
counts of the ``workload`` run on the RTL are as follows. An access is one
cycle with ``A_MEN`` high, so the enabled cycles are the sum of reads and
writes at every macro, and ``A_BIST_MEN`` stayed low throughout.

================================ ======= ====== ====== ===== ========= =========
Macro                            Enabled Writes Reads  Used  First row Last row
================================ ======= ====== ====== ===== ========= =========
``u_row_buffer.u_bank0``         15360   7680   7680   7680  0         0
``u_row_buffer.u_bank1``         15360   7680   7680   7680  0         0
``u_topdown.u_bank0``            15360   7680   7680   6720  960       0
``u_topdown.u_bank1``            15360   7680   7680   6720  960       0
``u_relabel[0].u_stage.u_bank0`` 15360   7680   7680   7680  0         0
``u_relabel[0].u_stage.u_bank1`` 3074    1536   1538   1344  192       0
``u_relabel[1].u_stage.u_bank0`` 15360   7680   7680   7680  0         0
``u_relabel[1].u_stage.u_bank1`` 3074    1536   1538   1344  192       0
``u_relabel[2].u_stage.u_bank0`` 9984    4608   5376   5184  96        96
``u_relabel[2].u_stage.u_bank1`` 9984    4608   5376   5184  96        96
================================ ======= ====== ====== ===== ========= =========

The two unused reads of each ``u_relabel[0]`` and ``u_relabel[1]`` label bank
are prefetched words that the run ends before any decision takes. The
top-down pass also writes the 640 vectors of each frame's last row (960 per
bank), which only the next frame's first row reads and zeroes, so these
writes are not needed either. No macro is enabled in a cycle without an
access, and no read is issued on a bubble step or in blanking.

16.6 Plan of release 1.2
------------------------

The levers below are ranked by expected saving on the ``workload`` run. The
goal needs 6.46 mW. The savings are estimates from the tables above and do
not add exactly, because gated banks also take load off the clock tree.

1. Register banks with a common enable are clocked through ``clock_gate``
   wrappers (``sg13g2_slgcp_1``, test enable ``scan_en`` as at the step gates)
   instead of holding through a multiplexer: the ingress FIFO entries (2.67
   mW, on ``readout_clk``), the relabel stages' window, queue and label
   registers (4.97 mW), the configuration copies (0.48 mW), step control's
   counters and tags (0.46 mW), the egress conversion entries (0.42 mW), the
   row buffer's write buffer and pointers (0.29 mW) and the decision unit's
   frame set (0.09 mW). Expected saving 8.9 to 9.4 mW, worth it. Each gate's
   enable must settle before the clock edge at the gate, which comes about
   0.3 to 0.5 ns ahead of its leaf registers, so enables decoded late in a
   cycle (the relabel decision terms) are taken from registered state or
   from the step's early signal, one cycle ahead, as the step gates are. The
   registers keep their scan chains, and in shift every gate is forced open.
   The tree gains 76 to 104 gates, each a new root of 4 to 119 registers,
   so a bank wider than eight loads gets its leaf buffers below the gate.
   Banks of fewer than four registers keep their multiplexer. Every enable
   is the complement of release 1.1's hold term of its bank, synchronous
   clears and loads in the reset state included.
2. The SRAM test command and compare registers at each macro pair (228) and
   the test unit's own registers (36) are clocked through a gate that opens
   only while ``mem_test_en`` is set and for the cycles in which its last
   command drains. Outside that window the test bus holds its last value, so
   these registers hold already and the function is unchanged. Expected saving 1.5 mW (1.37 mW of clock pins
   and 0.2 mW of leaf share), worth it. The memory test path is unchanged in
   behaviour, and its timing gains one gate on the clock.
3. The clock tree is rebuilt for power as well as skew after levers 1 and 2:
   clock gates are placed among their sinks, leaf nets are filled toward 8
   loads, the leaf inverter pairs are sized from the power by level, and the
   ``sg13g2_buf_2`` delay chains are shortened where the register skew stays
   at 200 ps or less. Expected saving 1.0 to 1.5 mW of the 8.6 mW in the leaf
   levels and 0.7 mW in the delay chains, worth it once the gated tree is
   known. The register skew (177 ps in run 10) and the SRAM clock lead must be
   held, so each change is judged by the clock report before sign-off.
4. The top-down banks are enabled only when the read data are used or the
   write is needed: no read on a frame's first row and no write on its last
   row. The relabel label banks skip the upper-row words of a frame's first
   row and the lower-row words of its last row. The memory test path is
   unchanged. Expected saving 0.63 mW in the top-down pass and 0.13 mW in the
   relabel stages, 0.76 mW in all, worth it because it costs a few gates on
   registered row tags. The macros' enable setup gains one term, and a
   skipped access leaves a word that no step reads, so the function stays
   the same.
5. Cells with slack after routing are downsized, and the hold buffers are
   reviewed. The repair buffers take 1.68 mW and the hold buffers 0.39 mW.
   Expected saving 0.2 to 0.4 mW. It is worth it only as a last step, because
   each change needs the routed timing at both corners again.
6. Wide data paths are held still while their step gate is closed. The
   registers behind a closed gate hold already, so only logic fed from
   ungated sources toggles. Expected saving below 0.3 mW of the 5.17 mW of
   combinational power, not worth it unless the other levers fall short.

The ECO's own hold multiplexers (section 14) stay as they are, since lever 1
would add gates to the frozen tree. The ECO script and revision A1's rewiring
run on the routed release 1.2 base, find their registers and spare cells by
query, and are signed off against that base. Lever 5 also spends slack that
the late change and the metal-only respin need, on the recurrence loop and on
the cones of A1's registers, so it is used only if the other levers fall
short.

Levers 1 and 2 alone are expected to reach about 53 mW. Lever 4 and the
tree's rebuild give margin to the goal. Each lever is reviewed before its RTL
change, and the lockstep comparison against release 1.1 checks every output
port in every cycle at every level.

16.7 Results of release 1.2
---------------------------

Levers 1, 2 and 4 and the clock tree's rebuild are in release 1.2. Lever 5
is left out: ``repair_timing -recover_power`` after routing resized 206
cells for 0.04 mW and brought 441 more hold buffers, since nearly every
logic cell is already of size 1. Lever 6 is left out as planned. The measured
power of each lever is given below, each from the sign-off command's power
run on a routed layout of its own. The levers were built side by side on the
release 1.1 base, so their savings overlap and do not add exactly.

================================================== ======== ======= ==========
Layout                                             Power mW Saving  Clock tree
================================================== ======== ======= ==========
release 1.1 base (run 10, rebuilt at e77c52d)      64.155   0       release 1.1
clock tree rebuilt alone                           63.564   0.59    release 1.2
gates of lever 1 outside the back end, lever 2 at  59.748   4.41    release 1.1
the test unit, FIFO write data held still
gates of lever 1 in the back end, lever 4          58.103   6.05    release 1.1
all of the above                                   52.885   11.27   release 1.2
all of the above and lever 2 at the macro pairs    51.561   12.59   release 1.2
================================================== ======== ======= ==========

The last row is the release 1.2 base. Its power by class is as follows,
beside that of release 1.1, from the same power run and the same table script
(``make power-report``).

====================================== =========== ===========
Class                                  Release 1.1 Release 1.2
====================================== =========== ===========
clock network (buffers, gates, wires)  11.110      9.307
register clock pins                    18.641      8.267
register data                          3.904       4.810
SRAM macros                            25.321      24.569
combinational                          5.170       4.599
leakage                                0.010       0.010
total                                  64.155      51.561
====================================== =========== ===========

The clock pins fell by 10.4 mW, because 3,459 registers now sit behind one of
89 new clock gates, most of them registers that held through a multiplexer
before. The block has 101 gates, where release 1.1 had 13, since the egress
conversion gate gave way to four pair gates. Only 410 registers stay on no
gate. The clock network fell by 1.8 mW although it carries 88 more gates,
because its
leaf nets are driven by ``sg13g2_inv_2`` to ``sg13g2_inv_8`` pairs instead of
``sg13g2_inv_16`` and ``sg13g2_buf_16`` (section 11). Register data rose by
0.9 mW, since a register whose clock stops still takes power at each change
of its D pin. The FIFO's write data therefore reach only the group of four
entries that holds the write pointer and are held low at the others, which
saved 0.54 mW for 178 cells.

The SRAM accesses of the ``workload`` run on the RTL of release 1.2 are as
follows (``make power-sram``). The row buffer and the first two relabel
stages' record banks are as before. Unused reads are reads less used ones.
The masked columns count the words of a frame's first row and its last row
that a step masks, read or not.

================================ ======= ====== ===== ===== ====== ====== ======
Macro                            Enabled Writes Reads Used  Unused Masked Masked
                                                                   first  last
================================ ======= ====== ===== ===== ====== ====== ======
``u_topdown.u_bank0``            13443   6720   6723  6720  3      960    0
``u_topdown.u_bank1``            13446   6720   6726  6720  6      960    0
``u_relabel[0].u_stage.u_bank1`` 2692    1344   1348  1344  4      192    0
``u_relabel[1].u_stage.u_bank1`` 2692    1344   1348  1344  4      192    0
``u_relabel[2].u_stage.u_bank0`` 9792    4608   5184  5184  0      96     96
``u_relabel[2].u_stage.u_bank1`` 9792    4608   5184  5184  0      96     96
================================ ======= ====== ===== ===== ====== ====== ======

The top-down pass reads the first three columns of a frame's first row
before its capture shows the row, and writes none of a last row. The macros
took 0.75 mW less, as lever 4 expected.
