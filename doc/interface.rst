========================
Samphire-PUE Interface
========================

1 Ports
=======

Samphire-PUE takes pixel rows and configuration on an AXI4-Stream slave in the
``readout_clk`` domain and sends distances on an AXI4-Stream master in the
``core_clk`` domain. R is the number of relabel stages (1 to 3, default 3), and
the block has NUM_MACROS = 4 + 2R SRAM macros, ten as built. The ports are
listed below.

================== ==== ========== ============= ==============================================
Port               Dir  Width      Clock         Meaning
================== ==== ========== ============= ==============================================
``core_clk``       in   1                        core clock, 133.3 MHz at the grade,
                                                 120 MHz specified
``readout_clk``    in   1                        ingress clock, 111.1 MHz at the grade,
                                                 100 MHz specified, asynchronous to
                                                 ``core_clk``
``core_rst_n``     in   1          async         core reset, active low
``readout_rst_n``  in   1          async         readout reset, active low
``s_axis_tvalid``  in   1          readout_clk   ingress beat valid
``s_axis_tready``  out  1          readout_clk   ingress beat taken (registered)
``s_axis_tdata``   in   40         readout_clk   pixel or configuration beat
``s_axis_tlast``   in   1          readout_clk   last pixel of a row
``s_axis_tuser``   in   2          readout_clk   [0] frame start, [1] configuration beat
``m_axis_tvalid``  out  1          core_clk      egress beat valid (registered)
``m_axis_tready``  in   1          core_clk      egress beat taken
``m_axis_tdata``   out  32         core_clk      output pixel (registered)
``m_axis_tlast``   out  1          core_clk      last pixel of a row (registered)
``m_axis_tuser``   out  2          core_clk      [0] frame start, [1] flagged row
                                                 (registered)
``scan_en``        in   1          core_clk      scan shift enable and clock-gate test enable
``test_mode``      in   1          static        reset bypass for test, 0 in operation
``scan_in``        in   8          chain's clock scan chain inputs
``scan_out``       out  8          chain's clock scan chain outputs
``mem_test_en``    in   1          core_clk      starts and holds the SRAM test
``mem_test_done``  out  1          core_clk      SRAM test finished
``mem_test_fail``  out  NUM_MACROS core_clk      sticky fail flag per macro
================== ==== ========== ============= ==============================================

Every output is driven directly by a register. Every input is registered before
any logic, with two exceptions. The ``s_axis_*`` inputs enter the FIFO write
logic through at most two gates. ``m_axis_tready`` drives the load enable of
the egress output registers through one gate, and is registered before it
reaches any step logic. The scan chains are stitched in the layout, so in the
RTL ``scan_in`` is unused and ``scan_out`` is 0. A scan port is timed on the
clock of the chain that it reaches.

Release 1.3 is built for a speed grade 10% faster than the specified clocks,
with ``core_clk`` at 7.5 ns and ``readout_clk`` at 9.0 ns, which is its
sign-off case. It is also timed at the specified 8.333 and 10 ns. The latency
bound of section 3 holds only while the readout period is at least 1.109
core periods (8.32 ns at the 7.5 ns core), and six plain row periods only
while it is at least 1.155 core periods (8.66 ns), as Samphire-PUE
Specification, sections 5 and 7, derives. Both grades have 1.2, and
``readout_clk`` never runs at a faster grade than ``core_clk``. Shift runs at
40 ns on both clocks.

2 Ingress
=========

A beat is taken on a rising edge of ``readout_clk`` where ``s_axis_tvalid`` and
``s_axis_tready`` are both high. It enters a 16-entry asynchronous FIFO and is
read by the core in stream order. ``s_axis_tready`` is low while the FIFO cannot
take another beat, and the master holds its beat until it is taken, as
AXI4-Stream requires. No beat is overwritten or lost while the FIFO is full.
While the FIFO is empty the front end waits, and rows already complete go on
through the back end.

A pixel beat has ``s_axis_tuser[1]`` = 0 and the following layout.

====================== =============== =====================================
Field                  Bits            Meaning
====================== =============== =====================================
p60                    tdata[11:0]     60 MHz phase, 4096 per turn
p80                    tdata[23:12]    80 MHz phase, 4096 per turn
amplitude              tdata[35:24]    signal amplitude
saturation             tdata[36]       1: the pixel is saturated
(unused)               tdata[39:37]    ignored
frame start            tuser[0]        1: column 0 of a frame's row 0
last pixel             tlast           1: column 639 of a row
====================== =============== =====================================

A configuration beat has ``s_axis_tuser[1]`` = 1 and the following layout.
``s_axis_tuser[0]`` and ``s_axis_tlast`` are ignored on it. A configuration
beat is never a pixel and never ends a row.

====================== =============== =====================================
Field                  Bits            Meaning
====================== =============== =====================================
address                tdata[39:32]    register address (section 4)
data                   tdata[31:0]     register value, LSB aligned, bits above
                                       the register's width ignored
====================== =============== =====================================

3 Egress
========

Output beats leave in raster order, row after row and frame after frame, with
640 beats per row. ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast`` and
``m_axis_tuser`` are registered. Once ``m_axis_tvalid`` is high, the beat stays
unchanged until it is taken on a ``core_clk`` edge with ``m_axis_tready`` high,
except when the core is reset. ``m_axis_tvalid`` may be low between any two
beats. While ``m_axis_tready`` is low the back end stops, then the front end,
and finally ``s_axis_tready`` falls, so no beat is lost.

With ``m_axis_tready`` high, the last beat of every row leaves within the
latency bound of Samphire-PUE Specification, section 5, counted from the row's
first pixel taken at the ingress. A row may leave later only in the two cases
given there. A pause is time in which the input delivers no pixel that the
core keeps (idle cycles, configuration beats and discarded pixels). Cycles in
which ``s_axis_tready`` is low are not a pause. A pause in the input after a
row's first pixel and before the last pixel of the R-th row that follows it in
its frame, or of the frame's last row where the frame ends sooner, adds the
pause's length. A frame that ends with its last-row tag waits for no later
row. For a frame that ends without its last-row tag, the time from its last
pixel to the frame start, readout reset or SRAM test that ends it counts as a
pause for its last R rows. When the core pads a row (a short row, an open row
ended by a frame start in mid-row, a readout reset or the SRAM test, or a pad
row added to end a frame, sections 6 to 8), a row may exceed the bound by the
padding time that falls between its first pixel being taken at the ingress and
the core reading that pixel.

An output beat has the following layout.

====================== =============== ==========================================
Field                  Bits            Meaning
====================== =============== ==========================================
distance               tdata[13:0]     millimetres, 0 to 7494
wrap                   tdata[15:14]    80 MHz wrap count, 0 to 3
grade                  tdata[17:16]    0 low, 1 medium, 2 high, 3 invalid (ECO
                                       revision only)
(zero)                 tdata[31:18]    0
frame start            tuser[0]        1 on column 0 of a frame's row 0
flagged row            tuser[1]        1 on column 639 of a flagged row
last pixel             tlast           1 on column 639 of every row
====================== =============== ==========================================

The values follow Samphire-PUE Specification, section 2. No output marks the
end of a frame. A frame ends after ``FRAME_HEIGHT`` rows, or earlier where the
next beat carries ``m_axis_tuser[0]``.

Grade 3 has a meaning only in the ECO revision. The base revision never sends
it, and an invalid pixel (saturated, below ``AMP_FLOOR`` or a pad pixel) leaves
there with a grade of 0 to 2 like any other pixel. The ECO revision sends
grade 3 on every invalid pixel and on no other, and its wrap and distance
rest on the vectors held across the pixel (Samphire-PUE Specification,
section 2.6).

4 Configuration registers
=========================

Configuration is written only by configuration beats and cannot be read back.
The registers are listed below. Each value is staged, and applies to the frame
whose start pixel the core takes after the write. A unit switches to the new
value when that frame's first row reaches it, so one frame is always processed
with one set. The reset values of the base and ECO revisions are those under
Reset. Revision A1 differs only in the two values under A1, so that it can
process frames from reset without a configuration packet.

====== ================ ===== ====== ==== =============================================== ========================
Addr   Name             Bits  Reset  A1   Meaning                                         Used by
====== ================ ===== ====== ==== =============================================== ========================
0x00   ``PENALTY_H``    6:0   12     12   penalty P of the forward and reverse passes     forward, reverse pass
0x01   ``PENALTY_V``    6:0   12     12   penalty P of the top-down pass                  top-down pass
0x02   ``AMP_FLOOR``    11:0  64     96   a pixel with amplitude below this is invalid    cost unit
0x03   ``GRADE_MEDIUM`` 8:0   16     16   margin at or above this is at least medium      decision unit
0x04   ``GRADE_HIGH``   8:0   48     48   margin at or above this is high                 decision unit
0x05   ``VOTE_MIN``     3:0   3      4    confident neighbours needed to relabel          each relabel stage
                                          (0 acts as 1)
0x06   ``FRAME_HEIGHT`` 9:0   480    480  rows per frame (values below 4 act as 4)        front end
====== ================ ===== ====== ==== =============================================== ========================

A core reset returns the staged, frame and active sets to the reset values of
the revision. A
write to an address from 0x07 to 0xFF is ignored and changes no register. A
``GRADE_HIGH`` at or below ``GRADE_MEDIUM`` leaves no pixel medium, and a
``VOTE_MIN`` above 8 stops all relabelling. These follow from the formulas and
are not errors.

5 Frames and rows
=================

A frame starts with a pixel that has ``s_axis_tuser[0]`` set. Its rows follow as
640 pixels each, the last with ``s_axis_tlast``, and the frame is complete after
H rows, where H is the effective ``FRAME_HEIGHT``. Frames may follow each other
without a gap, and the next frame start may come at any time after a complete
frame. Configuration beats may come anywhere in the stream.

Inside the core every row carries a first tag (row 0), a last tag (row H - 1,
or a row that ends the frame early) and a flag. At the egress the first tag
shows as ``m_axis_tuser[0]`` on column 0 of row 0, the end of each row as
``m_axis_tlast`` on column 639, and the flag as ``m_axis_tuser[1]`` on
column 639.

6 Malformed input
=================

Each row that leaves has exactly 640 beats. Missing pixels are replaced by pad
pixels, which are invalid and carry p80 = 0, and every row that was completed,
cut or added leaves flagged. The cases are handled as follows.

+------------------------------------+------------------------------------------------------------+
| Case at the ingress                | Outcome                                                    |
+====================================+============================================================+
| pixels after a reset or an SRAM    | discarded, while configuration beats are still taken       |
| test, before the next frame start  |                                                            |
+------------------------------------+------------------------------------------------------------+
| short row (``s_axis_tlast`` before | the row is completed with pad pixels and flagged           |
| 640 pixels)                        |                                                            |
+------------------------------------+------------------------------------------------------------+
| long row (no ``s_axis_tlast`` on   | the row is flagged, and every further pixel up to and      |
| the 640th pixel)                   | including the next ``s_axis_tlast`` is discarded           |
+------------------------------------+------------------------------------------------------------+
| frame start in mid-row             | the open row (1 to 639 pixels) is completed with pad       |
|                                    | pixels, flagged, and ends the old frame. The frame start   |
|                                    | pixel opens row 0 of the new frame.                        |
+------------------------------------+------------------------------------------------------------+
| frame start in mid-frame, no row   | the old frame ends with its last complete row, unflagged,  |
| open                               | and the new frame starts                                   |
+------------------------------------+------------------------------------------------------------+
| frame start while a long row is    | the frame start opens a new frame, as every frame start    |
| discarded                          | does                                                       |
+------------------------------------+------------------------------------------------------------+
| rows beyond the frame height       | discarded up to the next frame start, with no output       |
+------------------------------------+------------------------------------------------------------+
| frame of fewer than four rows,     | may be processed partly with the following frame's         |
| however it ends                    | configuration                                              |
+------------------------------------+------------------------------------------------------------+

7 Resets
========

Each reset is asserted asynchronously and released synchronously in its own
domain, and reaches the other domain as a synchronous clear. A reset pulse on
either port must last at least 40 ns (four ``readout_clk`` periods at 100 MHz),
because a shorter pulse can corrupt the FIFO pointers. The table gives what is seen at
the ports when one reset is asserted alone, in mid-traffic.

=============================== =====================================================================
Reset                           Outcome at the ports
=============================== =====================================================================
``readout_rst_n`` alone         ``s_axis_tready`` falls at once. Beats in the FIFO that the core has
                                not read when the clear arrives are dropped, and how many are used
                                before it depends on timing and is free. The core ends the open
                                frame. An open row is completed with pad pixels, flagged and tagged
                                last. A short row that the core is still completing with pad pixels
                                counts as open. If no row is open but the frame has rows and its
                                last row was not tagged last, one row of 640 pad pixels is added,
                                flagged and tagged last. Rows already inside the core leave
                                normally, and the core then discards pixels until a frame start.
``core_rst_n`` alone            ``m_axis_tvalid`` falls at once, every beat inside the core is
                                lost, and a row partly sent is not completed. The clear reaches
                                the FIFO write side through the synchronizer, so ``s_axis_tready``
                                may still take beats on the first three or four ``readout_clk``
                                edges of the reset, and falls on the fourth edge after the
                                assertion at the latest. The core discards the beats taken up to
                                then with the FIFO's contents. All configuration returns to its
                                reset values, and the core discards pixels until a frame start.
=============================== =====================================================================

The first cycles after each release behave as follows. After a readout reset
``s_axis_tready`` rises once the release has passed the readout domain's reset
synchronizer. After a core reset it rises once the core's release has been seen
in ``readout_clk``, through a reset synchronizer and two more flops. The exact
number of cycles is free. A beat offered from the first ``readout_clk`` cycle
after either release waits for ``s_axis_tready`` and is then taken.
Configuration beats and a frame start pixel take effect, and other pixels are
discarded until a frame start. After a core reset ``m_axis_tvalid`` stays low, and ``m_axis_tready`` has no effect, until
the first row of a new frame leaves, so the first beat is column 0 of a frame's
row 0 with ``m_axis_tuser[0]`` set. After a readout reset the rows already
inside the core and the ending row leave first, and the next beat is again
column 0 of a new frame's row 0. The core pads the ending row before it takes
the new frame, so that frame's first row may leave late by the padding time
(section 3).

8 SRAM test port
================

``mem_test_en`` starts the SRAM test of Samphire-PUE Specification, section 13,
and is held high until ``mem_test_done`` rises. ``mem_test_done`` stays high
until ``mem_test_en`` falls, and then falls as the steps resume. If
``mem_test_en`` falls before ``mem_test_done`` rises, the test ends without
``mem_test_done``. The steps then resume once the macros have left test mode,
``mem_test_fail`` keeps the mismatches found so far, and traffic is handled as
after a complete test. Note that ``mem_test_en`` is registered before use, so
a fall in the last core_clk cycle before ``mem_test_done`` would rise is seen
too late: ``mem_test_done`` then rises for exactly one cycle, and the test
counts as complete.

``mem_test_fail[i]`` is cleared when a test starts, at edge 2 of the table
below, which is within four ``core_clk`` cycles of the rise of
``mem_test_en`` unless the test starts at the edge at which the one before
it ends. It is set on any mismatch in macro i. A set bit holds until the
next test starts or the core is reset. The bits are assigned as follows.

======= ===================================================
Bit     Macro
======= ===================================================
0       row buffer bank 0
1       row buffer bank 1
2       top-down bank 0
3       top-down bank 1
4 + 2s  relabel stage s, bank 0 (bits 4, 6 and 8 as built)
5 + 2s  relabel stage s, bank 1 (bits 5, 7 and 9 as built)
======= ===================================================

``mem_test_done`` and ``mem_test_fail`` are 0 after a core reset.

Both outputs follow the march cycle by cycle. Edges are rising edges of
``core_clk``, and edge 0 is the first edge at which ``mem_test_en`` is sampled
high while the test is idle. The test is idle after a core reset and from the
edge at which a test ends. The edge at which a test ends can be edge 0 of the
next test. After a core reset, edge 0 is at the earliest the third
``core_clk`` edge after ``core_rst_n`` rises, one later for a release close to
an edge. The march makes 2,048 accesses. Access k (k = 0 to
2047) is in phase k / 512 (0 write, 1 read, 2 write inverted, 3 read
inverted) at address k mod 512, and every bit of its pattern is bit 0 of the
address, inverted in phases 2 and 3. A read whose word differs from the
pattern in any bit is a mismatch. F is the first edge after edge 0 at which
``mem_test_en`` is sampled low. The ports change at the following edges, and
each value holds from its edge to the next change.

=================================== ==========================================
Event                               Edge
=================================== ==========================================
``mem_test_fail`` cleared           2
access k made                       k + 6, for k up to F - 6
``mem_test_fail[i]`` set by a       k + 11
mismatch of access k in macro i
``mem_test_done`` rises             2058, if F is 2058 or later
``mem_test_done`` falls             F + 1
test ends, steps resume             F + 1 for F from 1 to 4, F + 5 for F from
                                    5 to 2053, 2058 for F from 2054 to 2057,
                                    F + 1 after ``mem_test_done``
=================================== ==========================================

A fall of ``mem_test_en`` never loses the compare of a read already made. The
last access of a test cut at edge F is access F - 6, and its mismatch sets the
flag at edge F + 5, the edge at which the test ends.

The test holds both steps, so it meets traffic as follows. The FIFO fills and
``s_axis_tready`` falls. The open frame is ended as after a readout reset
(section 7). Every row of that frame, and of any frame still draining in the
back end, whose last beat had not entered the egress output buffer before the
test leaves flagged. Whether the output buffer drains during the test or after
it is free. The core then discards pixels, including those waiting in the FIFO,
until a frame start.

The test overwrites the macros that hold the data of the rows it flags, so the
distance, wrap and grade of these rows are undefined. Their number and order,
their 640 beats, ``m_axis_tlast``, ``m_axis_tuser`` and the zero bits
(tdata[31:18]) follow sections 3 and 5 as for every other row.

9 Shared resources
==================

Wherever requests can meet on one address or resource, the outcome is as
follows.

+------------------------------------+------------------------------------------------------------+
| Requests that meet                 | Outcome                                                    |
+====================================+============================================================+
| configuration beat and frame start | Stream order decides. A beat before the start pixel        |
| pixel                              | applies to that frame, and one after it to the next.       |
+------------------------------------+------------------------------------------------------------+
| configuration beat in mid-frame or | Staged for the next frame. The row goes on, and the beat   |
| mid-row                            | counts as no pixel.                                        |
+------------------------------------+------------------------------------------------------------+
| two writes to one address before a | The later one applies.                                     |
| frame start                        |                                                            |
+------------------------------------+------------------------------------------------------------+
| configuration beat and core reset  | The beat is lost if the core has not read it, and the      |
|                                    | reset values apply.                                        |
+------------------------------------+------------------------------------------------------------+
| FIFO full and a new beat           | ``s_axis_tready`` is low and the beat waits.               |
+------------------------------------+------------------------------------------------------------+
| FIFO empty and an idle back end    | The back end finishes the complete rows that it holds,     |
|                                    | then waits or flushes.                                     |
+------------------------------------+------------------------------------------------------------+
| row buffer read and write of one   | The read is done first, and the write waits one cycle in   |
| slot in one step                   | the write buffer.                                          |
+------------------------------------+------------------------------------------------------------+
| row buffer read and write in one   | The read is done first, and the write waits one cycle.     |
| bank                               |                                                            |
+------------------------------------+------------------------------------------------------------+
| top-down read and write            | Always in opposite banks, so they never meet.              |
+------------------------------------+------------------------------------------------------------+
| flush and an arriving row          | Bubbles go on until the ended frame has left or a row is   |
|                                    | ready, and the new row starts at the back end's next step  |
|                                    | after it is complete. The number of bubbles is free and    |
|                                    | shows only as timing.                                      |
+------------------------------------+------------------------------------------------------------+
| SRAM test and functional access    | The steps are held, and the functional and BIST enables    |
|                                    | are low in the cycle before and after each change of       |
|                                    | A_BIST_EN.                                                 |
+------------------------------------+------------------------------------------------------------+
| SRAM test and ingress or egress    | As in section 8.                                           |
| traffic                            |                                                            |
+------------------------------------+------------------------------------------------------------+
| readout reset or core reset and    | As in section 7.                                           |
| traffic                            |                                                            |
+------------------------------------+------------------------------------------------------------+
