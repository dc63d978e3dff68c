Charleston-PLE specification
============================

Charleston-PLE is the laser-plane labeling engine of a handheld multi-line 3D
scanner. It sits between the scanner head's 1280x1024 sensor and the host on
the main board. The chip takes two 8-bit pixels per pixel clock, finds the laser
peaks in each row, decides which of 16 laser planes produced each peak, and
sends the labeled peaks with their depth to the host. It is built in IHP SG13G2
with a 133 MHz core clock, which we time as 7.5 ns.

What is seen at the ports and registers is specified in the interface
specification (Charleston-PLE interface). This document covers the function, the
units and their pipelines, clocking, resets, the floorplan and the power plan.
Every rule that the reference model (model/) and the testbench check is stated
here once.

Levels
------

=========  ==========================================================
level      holds
=========  ==========================================================
ple_chip   64 pads, corners, I/O filler, seal ring, fill, power ring
           and mesh, and the core instance ``u_core``. No logic.
ple_core   every unit and all 11 SRAMs. Hardened partition, used as an
           abstract at the chip level.
=========  ==========================================================

The core ports carry the chip port names one to one, plus the supplies.

Data flow
---------

Peaks move west to east, in one ordered stream. Markers for the frame start,
each row end and the frame end travel in the same stream as the peaks, so
every unit sees events in camera order and no unit needs a timer.

.. code-block:: text

   camera port -> pixel FIFO -> peak extractor -> peak queue -> plane tester
     (clk_pix)     (pix|core)     (clk_core)                       |
                                                                   v
   host port <- output stage <- peak buffer <- segment linker <- continuity scorer
   (clk_host)    (reciprocal)     (2 SRAMs)     (segment table)    (4 map SRAMs)

Function
--------

The numbers below are exact. The reference model implements them bit for bit
and the testbench compares every output word with it.

Camera input and rows
~~~~~~~~~~~~~~~~~~~~~

- A frame starts when ``cam_fv`` rises and ends when it falls. A line is one
  high period of ``cam_lv`` inside a frame. Lines outside a frame are ignored.
- Each ``cam_pclk`` cycle with ``cam_lv`` high carries two pixels:
  ``cam_data[7:0]`` is column 2k and ``cam_data[15:8]`` is column 2k+1.
- Rows are numbered from 0 at each frame start. Columns beyond 1279 and rows
  beyond 1023 are discarded. A row may be shorter than 1280 pixels, and a frame
  may have fewer than 1024 rows, so tests run with small frames.
- ``CONTROL.enable`` is sampled at each frame start. A frame that starts while
  it is 0 is ignored completely (no markers, no counts).

Peak extraction
~~~~~~~~~~~~~~~

For a row of N pixels p[0..N-1] and the threshold T (``THRESHOLD``):

- Column c is a peak when p[c] > T, p[c] > p[c-k] for k = 1..5 where c-k >= 0,
  and p[c] >= p[c+k] for k = 1..5 where c+k < N. Ties go to the left pixel, so
  two peaks are always at least 6 px apart.
- The first 16 peaks of a row, in column order, are kept. Later ones are
  counted in ``PEAKS_DROPPED``.
- The column is a 7-tap centroid with pixels outside the row taken as 0:
  num = sum(k * p[c+k]) and den = sum(p[c+k]) for k = -3..3, then
  q = (16 * num) / den rounded toward zero, and u = 16 * c + q. u is unsigned
  11.4 fixed point (15 bits, 0 to 20527).
- The extractor emits at most one peak every 3 cycles, so the core-side reader
  keeps up with the FIFO at one word per cycle.

Plane test
~~~~~~~~~~

Each peak is tested against all 16 planes. The band is b = row[9:4] and the
row within the band is v = row[3:0]. Plane P in band b has four 16-bit
coefficients: a (unsigned), and b, c, d (two's complement). The lane computes,
in exact integer arithmetic,

.. code-block:: text

   e   = b + d * v                       (21 bits, signed)
   acc = a * 65536 + u * e + c * v * 4096
   w   = floor(acc / 65536)              (arithmetic shift right by 16)

which equals a + (b u + c v 2^12 + d u v) / 2^16 before the floor. Plane P is a
candidate when ``W_MIN`` <= w <= ``W_MAX`` (unsigned 16-bit registers, w
compared as a signed integer). A candidate's w therefore fits 16 bits unsigned.

With ``LANES`` = 4, lane L owns coefficient SRAM L, which holds planes 4L to
4L+3, and tests plane 4L+k in cycle k of the peak's slot, so a peak enters every
4 cycles. With ``LANES`` = 2, lane L owns SRAMs 2L and 2L+1 and a peak enters
every 8 cycles. The SRAM address of plane P, band b is {P[1:0], b[5:0]} in SRAM
P[3:2]. A word holds {d, c, b, a} from bit 63 down to bit 0.

Continuity score and candidate choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The depth map has 64 bands by 32 cells of 16 bits, with cell index
  k = min(31, floor(floor(u / 16) / 40)). Four cells share one 64-bit word:
  word {b[5:0], k[4:2]} of a buffer (512 words in two SRAMs; SRAM b[5], address
  {b[4:0], k[4:2]}), lane k[1:0] of the word (bits 16*k[1:0] + 15 down to
  16*k[1:0]).
- There are two buffers, A (map SRAMs 0 and 1) and B (map SRAMs 2 and 3). At
  every frame start they swap roles: the buffer written in the last frame
  becomes the read buffer, and the other becomes the write buffer. After reset
  buffer A is the read buffer and the first frame start makes it the write
  buffer.
- Each buffer has a valid bit per band. Reset clears all of them. At each frame
  start all valid bits of the new write buffer are cleared. The write buffer's
  band b is cleared (its eight words written to 0) and its valid bit set at the
  frame start for b = 0, and at the end of row r for band (r+1)/16 when r < 1023
  and (r+1) mod 16 = 0. A band that is not valid reads as 0.
- The map value m of a peak is the read buffer's cell for the peak's band and
  cell, or 0 when that band is not valid. m = 0 means an empty cell.
- Candidates are ranked by a key, and the lowest key is best. With dist =
  ``|w - m|``, a candidate is near when m is not 0 and dist <= ``TOLERANCE``. A
  near candidate has the key (0, dist, plane) and any other the key (1, 0,
  plane), compared in that order. Near candidates rank first, nearest first,
  and the rest follow by plane number.
- The map value is evidence only within the tolerance. A cell that no
  candidate is near, like an empty cell, leaves the choice to the plane number,
  so a depth from the last frame that is far off never pulls the choice
  towards itself. ``TOLERANCE`` = 0 accepts only an exact match.
- Plane numbers make every key distinct, so the result does not depend on the
  order in which lanes deliver.
- The best two candidates (plane, w) are kept as best1 and best2. When there is
  at least one candidate, best1's w is written into the write buffer's cell for
  the peak (a masked 16-bit write). Later peaks in the same cell overwrite it.

Segment linking and labels
~~~~~~~~~~~~~~~~~~~~~~~~~~

A segment is a set of peaks on one laser line, linked row to row. Segments
are kept as union-find trees in the segment table, one 32-bit word per id. Id 0
is never allocated and means "no segment". Fields of a table word:

===========  ======  ==========================================================
field        bits    meaning
===========  ======  ==========================================================
parent       31:24   parent id; equal to the id itself for a root
label        23:20   Boyer-Moore vote label (plane)
count        19:14   vote count, saturating at 63
closed       13      no new reference will be made to this id
resolved     12      the label is fixed (roots only)
refs         11:2    buffered peaks naming this id plus child ids naming it
(spare)      1:0     written 0
===========  ======  ==========================================================

The linker keeps two sets of row registers, prev (the previous row's kept
peaks) and cur (this row's), up to 16 entries each: u, root id, first_row (the
oldest row of that root's tree) and the root's resolved bit. The registers
always hold current roots: every merge rewrites the child id to the parent id
in both sets, with first_row and resolved.

For each peak of row r, with vote plane = best1's plane when it has a
candidate:

1. Matches are the prev entries with ``|u - prev.u|`` <= 32 (2 px), in column
   order.
2. No match: allocate the lowest free id. The new root gets label = vote plane
   (0 without one), count = 1 with a vote plane else 0, refs = 1, closed = 0,
   resolved = (count >= ``VOTE_MARGIN``). Its cur entry has first_row = r.
   With no free id, the peak is stored with segment 0 ("alone"), counted in
   ``IDS_EXHAUSTED``, and gets no cur entry.
3. One match, or two matches on one root: the peak joins root X of the first
   match.
4. Two matches on different roots X (first) and Y (second): merge.

   - If both are resolved, there is no merge and the peak joins X.
   - Otherwise the parent P is the resolved root when there is one, else X.
     The other root is the child C, which is never resolved.
   - When P is resolved its vote stays. Otherwise the votes combine: equal
     labels add their counts (saturating); different labels keep the label with
     the larger count and the difference of the counts, X winning a tie. Then
     resolved = (count >= ``VOTE_MARGIN``).
   - C gets parent = P and closed = 1. P gets refs + 1 for the child. P's
     first_row becomes the smaller of the two. C always has refs > 0 here,
     because it is unresolved and its peak in the previous row is still held,
     and it is freed when its last reference is released.
   - The peak joins P.

5. Joining root R: when R is not resolved and there is a vote plane, the vote
   is updated (count 0: label = plane, count = 1; same label: count + 1,
   saturating; other label: count - 1) and R becomes resolved when count >=
   ``VOTE_MARGIN``. R gets refs + 1. The peak's cur entry takes R, R's
   first_row and resolved.
6. The peak is stored in the peak buffer with its u, its segment id (the root
   that it joined, the new id, or 0) and best1 and best2.

At the end of row r:

1. Close: every root in prev that no cur entry holds is closed (closed = 1,
   resolved = 1). A closed id with refs = 0 is freed at once.
2. Release (below).
3. prev takes cur, and cur is emptied.

Closed and merged ids are never referenced again. A resolved root never votes
again and never becomes a child, so its label and count stay as they were when
it resolved. A row is released only when every root that its peaks lead to is
resolved, so the label that the output stage finds for a peak does not depend
on when the host takes the row.

Release, provisional rows and the buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The peak buffer has 32 row slots of 16 peaks. Only rows with peaks occupy a
slot. Rows take the slots in turn, in the order of their first peaks and
without regard to frames, and a slot is free again once the output stage has
read its last entry. After the close step at the end of row r, the held rows
are visited in row order:

- F is the smallest first_row of the unresolved roots in cur (r+1 when there
  are none). F takes each root's current state, so a root that a later peak of
  the row resolved holds no row back.
- A held row q < F is released.
- A held row q >= F with q <= r - 30 is forced: every unresolved root in cur
  whose first_row <= q is resolved with the vote that it has then (frozen), and
  q is released with the provisional flag. F is then computed again.
- The first held row that is neither ends the visit.

At most one row is forced at each row end, so at most 30 rows stay held and
two slots are free for the rows that follow while the host keeps up. At the
frame end, every root in prev is closed and every held row is released. A
frame start empties prev and cur.

When the first peak of a row arrives and every slot holds a row that has not
been sent (the host has paused for about 28 rows), the whole row is dropped
before linking and counted in ``ROWS_DROPPED``. Its peaks have been tested and
scored as usual. The linker sees it as a row without peaks, so every open
segment closes and prev is emptied, and no peak after the gap joins a segment
from before it. The next row stored carries the gap flag. Which rows are
dropped depends on host timing, so the reference model takes them as given.

The first row stored after a frame start carries the frame-start flag, which
becomes ``host_fs`` on its first word.

Output words
~~~~~~~~~~~~

Released rows leave in release order, which is row order within a frame, and
their peaks in column order. For a peak with segment id s:

- With s = 0: label = best1's plane and unlabeled = 0 when best1 exists, else
  label = 0 and unlabeled = 1.
- Otherwise the root R of s is found by following parents. With R.count = 0 the
  peak is unlabeled (label 0); else label = R.label.
- depth = recip(w) of best1 when the peak is labeled and best1's plane equals
  the label, else of best2 under the same rule, else 0 (no depth).
- recip(w) = min(65535, floor(2^24 / w)), and 65535 for w = 0.
- After the find, the peak's reference is released: s.refs - 1 (s not 0). An
  id that is closed with refs = 0 is freed, and its parent loses one ref in the
  same way, up the tree.

The three words of each peak are defined in the interface specification,
section Host port.

Frame end and truncation
~~~~~~~~~~~~~~~~~~~~~~~~

A frame is truncated when a frame start finds it still open (a lost frame end,
for example after ``cam_pclk`` stopped), or when the pixel-side soft reset is
set while it is open. The row in progress ends at the last pixel pair that the
core has read, as if its line had ended there, and is processed as a normal
row. The frame then ends as at a normal frame end, and it is counted in
``FRAMES_TRUNCATED`` instead of ``FRAMES``. With R rows ended in the frame,
the write buffer's bands from floor(R/16) up are marked not valid, since only
the bands below are complete. The swap at the next frame start follows as
usual.

A frame that is open when the datapath reset is set is lost, and is counted in
neither ``FRAMES`` nor ``FRAMES_TRUNCATED``. The same holds for a frame whose
end marker has not yet left the extractor.

Units
-----

Camera port and pixel FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``cam_data``, ``cam_lv`` and ``cam_fv`` are registered at the pins on clk_pix.
At most one 19-bit entry per clock is written into a 16-entry asynchronous
FIFO with Gray pointers and two-flop synchronizers: a pixel pair, a line end,
a frame start or a frame end. A frame end also ends a line that is still
open, and a frame start whose first ``cam_fv`` cycle carries pixels holds
that pair too (entry bit 18), so frames of any length and spacing need no
more than one entry a cycle. The core side reads one entry per cycle, which is 266
Mpixel/s against the camera's 200 Mpixel/s. A full FIFO drops the rest of that
row, sets ``STATUS.fifo_overflow`` and counts in ``FIFO_OVERFLOWS``. A marker
that finds the FIFO full waits in a holding register of one entry. The core
side reads faster than the camera writes, so the FIFO fills only when the core
is stopped. ``core_clk`` may stop while the camera ends at most one line, and
no frame starts or ends in that time. After more, the result is free.

Peak extractor and peak queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extractor holds an 11-pixel window, decides a peak 5 columns after it, and
runs the centroid through a pipelined divider (the quotient is at most 48 in
magnitude, so seven quotient bits suffice). It writes peaks and markers into a
16-entry peak queue, which takes every marker. A peak is accepted only while at
most 10 entries are used, and a refused peak is counted in ``PEAKS_DROPPED``.

The extractor takes every FIFO entry in one cycle. A frame start with its
first pair, and a line end with its frame end, go on as one item, and the
queue takes such a push of two items as two pushes in the same cycle.

Markers can arrive faster than the linker ends rows, since lines and frames may
be one cycle long. Markers with no peak between them therefore merge in the
queue:

- A row end merges into a queued row end whose row queued no peak, or into a
  queued frame start. The entry takes the new row number (a row end only) and
  the last band that the rows opened.
- A frame end replaces a queued row end whose row queued no peak.
- A frame end that would complete a second empty frame in a row (frame start,
  frame end, frame start, frame end) removes the second frame start and is not
  queued.

The merged entries leave the scorer and linker as the separate markers would.
Rows without peaks close and release nothing after the first of them, and a
band that only such rows opened reads 0 whether it was cleared or left not
valid. An empty frame leaves an empty read buffer whatever came before it, so
two leave the same map as one. After a peak, at most five markers need entries
of their own (its row end, a frame end, a frame start, a frame end and a frame
start), and the six entries that a peak leaves free hold them. The queue's
assertions check that no marker is refused, and a bounded model check (``make
formal-queue``) holds the queue to that for any stream that the extractor can
push, up to 64 cycles from reset.

Plane tester
~~~~~~~~~~~~

A peak leaves the queue when the tester's slot is free, the linker's input
FIFO has room, and no SPI coefficient access is waiting. The depth-map read for
the peak is issued in the same cycle, so it is ready when the lanes finish.
Each lane registers its SRAM's output at the macro pins, computes e and c*v in
the first multiply stage and u*e in the second, and flags the candidate. The
busy counter counts the 16/``LANES`` issue cycles of each peak, and the tested
counter counts peaks. An SPI access to a coefficient SRAM takes the next issue
slot, so a coefficient word changes only between peaks. Markers pass the tester
in one cycle each, in order.

Continuity scorer
~~~~~~~~~~~~~~~~~

The scorer receives ``LANES`` (candidate, w) results per cycle and keeps the
best two in a compare tree. It writes the map cell, performs the band clears
when a row-end or frame-start marker passes, swaps the buffers and applies the
valid-bit rules above. A merged marker clears and validates only the last band
that its rows opened, and the bands before it stay not valid. It holds the
``TOLERANCE`` register, decoded from the registered configuration write bus,
and returns it for read-back.

Segment linker and segment table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The segment table is one RM_IHPSG13_2P_256x32_c2_bm_bist. Port A performs
every write and every read-modify-write (linker updates, merges, closes,
freezes, reference releases and frees) as one serialized stream. Port B only
reads, for the output stage's finds. A dependent step is a read cycle and a
compare cycle, never more. The macro has no conflict handling, so a read on
either port of the address that port A writes in the same or the previous
cycle takes port A's data, and port B is not enabled in a cycle where port A
writes its address. The free list is a 256-bit map with a priority encoder, so
allocation is the lowest free id.

Peak buffer
~~~~~~~~~~~

Two RM_IHPSG13_1P_256x64_c2_bm_bist hold 32 slots of 16 entries: slot s,
entry i is at SRAM s[4], address {s[3:0], i[3:0]}. An entry is
{u[14:0], segment[7:0], best1 valid, best1 plane[3:0], best1 w[15:0], best2
plane[3:0], best2 w[15:0]}; best2 is absent when its plane equals best1's. The
slot's row number, peak count and flags sit in registers.

Output stage and host port
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stage reads a released slot entry by entry, finds the label through
port B, computes the depth in an 8-stage pipelined reciprocal (two quotient
bits per stage) and pushes three words into an 8-word FIFO towards clk_host.
The host port sends one word per host clock cycle.

SPI slave and register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A complete SPI request (address, data, read or write) is held in registers on
clk_spi and crosses to clk_core by a toggle synchronizer. The reply returns the
same way within the eight turnaround bits. The register file decodes the
request, serves the registers, stages coefficients a, b and c, and writes the
whole 64-bit coefficient word with d.

Rates and sizes
---------------

- Camera: 1280 px at 2 px per 10 ns is 640 clk_pix cycles per line, about 851
  core cycles, plus blanking.
- Peaks: at most 16 per row, at least 6 px apart, one every 3 core cycles at
  most from the extractor.
- Tester: 16/``LANES`` cycles per peak. ``LANES`` is 2, the value that came
  nearest the planned cell count at the first synthesis, so a full row of 16
  peaks takes 128 core cycles, well inside the line time. Peaks 6 px apart at
  200 Mpixel/s give one every 4 core cycles (30 ns), which only 4 lanes
  sustain within a row; with 2 lanes the peak queue holds the burst.
- Once peaks wait in the queue, a row of 16 peaks takes 135 core cycles: 128
  for its peaks and 7 in which the tester waits for the linker, whose row-end
  work outlasts what its input FIFO hides. The 7 are not issue cycles, so
  ``peak_interval_cycles`` stays 16/``LANES``. A frame end, which closes
  every open segment, and a frame start, after which the tester waits for
  the buffer swap and the band clear, add about 40 core cycles at each frame
  boundary (estimate).
- Rows of 16 peaks at the same columns in every row lose no peak in the queue,
  with the host ready and whatever their segments do, when their lines start
  at least 134 ``cam_pclk`` cycles (about 179 core cycles) apart within a
  frame and at least 175 cycles apart across a frame boundary, and ``cam_fv``
  falls at least 15 cycles before the first line of the next frame. At a line
  period of 134 the boundary must therefore add at least 41 cycles to the last
  line's blanking, and at least 15 of them must be ``cam_fv`` low or
  ``cam_fv`` high before the first line. The blanking counts whether
  ``cam_fv`` is still high or already low, so the last line may end in the
  last ``cam_fv`` cycle, and its blanking then counts towards the 15. These
  figures are set by the row ends that release held rows. A row end that
  forces a row freezes the open roots (2 core cycles each) and then releases
  every held row (3 core cycles each), which takes 169 core cycles for 16
  roots and 31 rows against 45 for a row end that releases one row. A frame
  end that releases 30 held rows takes 129 core cycles, which start only when
  ``cam_fv`` falls.
- When every segment resolves at its first peak (``VOTE_MARGIN`` = 0, for
  example), no row is held, and lines 102 cycles (136 core cycles) apart
  within a frame and 134 cycles apart across a frame boundary are enough.
  The 32 extra cycles at the boundary may then come in any mix of
  ``cam_fv`` high after the last line's blanking, ``cam_fv`` low and
  ``cam_fv`` high before the first line. In either case lines closer than
  the figures can lose peaks, and the refused peaks count in
  ``PEAKS_DROPPED``. A refused peak ends its segment, so the rows after it
  are held again. Peaks that bunch across a line boundary, at the end of one
  line and the start of the next, can be refused at longer line periods
  too. The figures come from the run records 'Row rate of rows of 16 peaks'
  and 'Row rate while rows are held'.
- Host: 3 words per peak at 66.5 MHz, 6 core cycles per peak, 96 per full row.
- Segment ids: at most 16 roots are open at once; closed ids stay until their
  peaks are sent, so 255 ids cover 30 held rows at the usual 16 new segments
  per row only when most rows resolve early. Exhaustion is counted.

Clocking
--------

=============  ==================================  =======  =======
SDC clock      source                              period   modes
=============  ==================================  =======  =======
clk_core       port ``core_clk``                   7.5 ns   func
clk_pix        port ``cam_pclk``                   10 ns    func
clk_spi        port ``spi_sclk``                   40 ns    func
clk_host       clk_core divided by 2               15 ns    func
clk_host_out   generated on output ``host_clk``    15 ns    func
clk_scan       port ``scan_clk``                   40 ns    shift
=============  ==================================  =======  =======

- clk_core, clk_pix and clk_spi are asynchronous to each other. clk_host and
  clk_host_out are synchronous to clk_core.
- A test clock mux at each root (core, pixel, SPI, host) selects ``scan_clk``
  when ``test_mode`` is 1.
- ``host_clk`` is driven straight from the divider flop. The clk_host branch
  that reaches every host register is made about 1 ns late on purpose, because
  host_ready has no setup margin at the slow corner otherwise (finding R8 of
  the design review).
- Core signals that the host port reads change only at core edges where
  clk_host falls, so the host registers never sample them as they change.
- Clock gates (``ple_clock_gate``, sg13g2_slgcp_1) take ``scan_en`` as their
  test enable. Synthesis adds gates for wide enabled registers.
- The SRAM clock pins run about 1 ns ahead of the registers around them. This
  pays the macro input hold (0.85 to 1.03 ns at the slow corner) and adds to
  the read path, which has a clock-to-output of 5.15 to 5.57 ns there. Every
  read port is registered at the macro pins with no logic in front.
- The SRAM clock pins are kept out of the register tree. They hang on a branch
  of their own from the core clock mux, with one buffer at the middle of the
  macro rows and one per row, and delay cells at its root until no pin leads
  the registers by more than 1.5 ns at the slow corner.
- Scan chains thread the flops of each clock root on their own. Where a chain
  passes from one root to another, a lockup latch that is open while the
  launching clock is low holds the bit for half a scan period, because the
  late clk_host branch and the short pixel and SPI trees skew the roots in
  shift mode as well.

Resets
------

============================  ======================  ==============================
reset                         clears                  minimum length
============================  ======================  ==============================
``rst_n`` low                 everything              40 ns
``CONTROL.pixel_reset``       camera port, FIFO       4 clk_pix and 4 clk_core cycles
``CONTROL.datapath_reset``    every unit but the      4 clk_pix and 4 clk_core cycles
                              register file and SPI
``spi_cs_n`` high             SPI shift logic         80 ns between frames
============================  ======================  ==============================

- ``rst_n`` asserts asynchronously everywhere and is released through a
  synchronizer in each free-running domain (core, pixel, host). 40 ns covers
  the flops' reset pulse width and five core cycles, so the release of every
  synchronizer starts from a cleared chain.
- The soft resets are level bits of ``CONTROL``: a unit stays in reset while
  its bit is 1. Two back-to-back SPI writes are 1.28 us apart, far above the
  minimum.
- The datapath soft reset keeps the register file, the coefficients and the
  counters. It clears the linker, buffer and output state, the valid bits of
  both map buffers and the free list, so the first frame after it is scored
  against an empty map (finding R3).
- Either soft reset also resets both sides of the pixel FIFO, so the pointers
  never disagree. The pixel side leaves reset two cam_pclk cycles after the
  core side. Camera words are dropped until the next frame start after both
  sides are out of reset.
- The pixel-side reset alone truncates an open frame (finding R5).
- The SPI shift logic is held in reset while ``spi_cs_n`` is high, because
  ``spi_sclk`` only runs inside a frame, and after ``rst_n`` until
  ``spi_cs_n`` has been seen high (finding R4). The core samples ``spi_cs_n``
  through a synchronizer for this, which is why ``spi_cs_n`` must stay high for
  80 ns between frames.
- No port accepts a transfer while the logic behind it is in reset: camera
  words are dropped, ``host_valid`` stays low, SPI writes are dropped and reads
  return 0 while the core is in reset.

Floorplan
---------

Macros are never rotated. Their signal pins are all on one long edge (Metal2),
and Metal1 to Metal4 are blocked over them, so rows of macros face channels of
logic that run west to east. North-south nets cross the rows only in the west
column, the central gap and the east column.

.. code-block:: text

             north edge: camera pins at the west end, host pins at the east end
  W  | row 1    coefficient 0 (R0)  | gap | coefficient 1 (R0)      |  E
  e  | tester channel: lanes along both rows, candidate choice at the centre    |  a
  s  | row 2    coefficient 2 (MX)  | gap | coefficient 3 (MX)      |  s
  t  | row 3    depth map 0 (R0)    | gap | depth map 1 (R0)        |  t
     | map channel: map access, continuity scorer, ECO reserve                  |
  c  | row 4    depth map 2 (MX)    | gap | depth map 3 (MX)        |  c
  o  | row 5    peak buffer 0 (R0)  | gap | peak buffer 1 (R0)      |  o
  l  | output channel: linker, buffer control, reciprocal, output formatter     |  l
     | row 6    segment table (MX)        | SPI slave, register file |
             south edge: SPI, clock, reset and test pins

The central gap is 150 um wide. It carries most of the north-south nets, and
with a gap of 60 um global routing overflowed over the rows beside it (run
record 'ple_core: clock tree and global routing trials'). The west column
holds the camera port, pixel FIFO and peak extractor. The east column holds
the host port and the clk_host divider. The clk_core trunk enters
at the south centre and climbs the central gap. Macros keep a halo of at most
20 um on their pin side. The ECO reserve is a placement blockage of about
30,000 um2 beside the scorer, removed only by the ECO. The outline follows from
a 53% starting utilization of the first synthesis; the figures are in the run
records.

Power plan
----------

The 3% static IR limit is shared as 1.0% inside ple_core and 2.0% from the
pads to the core pins in ple_chip. In ple_core, Metal1 rails follow the rows,
TopMetal1 stripes run north-south and are the partition's supply pins, and
Metal5 straps cross each macro row to the SRAM supply pins on Metal4. In
ple_chip a TopMetal1/TopMetal2 ring is fed by the VDD and VSS pads and TopMetal2
straps cross the core and join its TopMetal1 pins.

ECO: per-plane continuity tolerance
-----------------------------------

Field data from the outer lasers needs a continuity tolerance of its own for
each plane. The ECO replaces the single ``TOLERANCE`` register by sixteen
8-bit entries, one per plane, loaded over SPI. It is made on the closed
ple_core database, with the outline, pads and macro placement unchanged and
the same limits. The frozen RTL, testbench, model and flow scripts stay as
they are, and the changes to the first three are patches in eco/ that the
build applies to a copy. Everything else in this specification holds for the
ECO design. The registers and what the host sees are in the interface
specification, section ECO: per-plane tolerance.

Candidate rule
~~~~~~~~~~~~~~

- With dist = abs(w - m), the candidate of plane P is near when m is not 0
  and dist <= ``TOLERANCE[P]``, the entry of plane P (register TOLERANCE_P).
  A near candidate has the key (0, dist, P) and any other the key (1, 0, P).
- The rest of the rule stands. Near candidates rank first, nearest first, the
  rest follow by plane number, and a cell that no candidate is near leaves the
  choice to the plane number (finding R10 of the design review).
  ``TOLERANCE[P]`` = 0 accepts only an exact match for plane P.
- Distances are compared as they are, whatever each plane's own entry. A near
  candidate at distance 30 whose entry is 200 ranks ahead of one at distance 31
  whose entry is 40.

Tolerance entries in the scorer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The entries are one packed 128-bit register ``tolerance`` in the scorer,
  plane P in bits 8P+7 down to 8P. Plane 0's entry therefore keeps the flops
  and register names of the closed design's register, and 120 flops are new.
- The entries are reset to 0x10 by ``rst_n`` and kept by both soft resets,
  like the register that they replace. The other new flops take ``rst_n``
  alone as well: the pending bit and the read-back register in the scorer,
  and the entry select and reply flag in the register file. A tolerance write
  or read therefore behaves during either soft reset as at any other time.
  While the datapath reset holds the tester, it delivers no result, so a
  pending write is applied at the end of its first cycle.
- The scorer decodes writes from the registered configuration write bus, as
  before. A write of 0x0006 loads every entry and a write of 0x0010 + P loads
  entry P. The write sets a pending bit, and the address and data are taken
  from the bus when it is applied, because the bus holds them until the next
  write. Two SPI writes are at least 1.28 us apart and a write waits at most
  16/``LANES`` - 1 cycles, so the bus never changes under a pending write.
- A tolerance read is answered from the scorer. The register file registers a
  4-bit entry select from the address that the SPI slave holds (plane 0 for
  0x0006), and the scorer registers the chosen entry. The reply therefore
  leaves the register file one core cycle later than that of the other
  registers, well inside the eight turnaround bits. The register file decodes
  the tolerance addresses in the cycle after the request, so the request
  decode that feeds its clock-gate enables, the register file's tightest
  paths, gains no logic.
- Assertions in the scorer check that no configuration write arrives while a
  write is pending, that a write is pending for at most 16/``LANES`` cycles, and
  that the 128-bit entry register changes only at the end of a cycle in which
  the key stage takes the last plane of a peak or no result.

Effect point
~~~~~~~~~~~~

Each peak is ranked with one set of sixteen entries. A pending write is
applied at the end of a cycle in which the ranking-key stage takes the last
plane of a peak (``result_phase`` = 16/``LANES`` - 1) or takes no result. The
tester delivers the planes of a peak in consecutive cycles, so the next cycle
is either idle or the first plane of the next peak. A peak whose ranking has
begun finishes with the old entries, and every later peak uses the new ones. A
write of 0x0006 changes all sixteen entries at that same point, so no peak
sees a mix of old and new values. Unlike a coefficient access, a tolerance
write takes no issue slot and never delays a peak.

Which peak is the first to see a write made while a row's peaks are being
ranked depends on SPI timing, which the reference model cannot know. The model
applies a write at a row boundary, as it does for a coefficient word (finding
R6 of the design review). The interface gives the window at the ports in which
a write applies from row r+1 on. Its edges follow from these figures, each for
a row of 16 peaks, the last of them in the row's last columns:

- Row r is ranked by at most 16 x 16/``LANES`` = 128 cycles (960 ns) after its
  last peak enters the tester. The last peak can leave the extractor about
  45 cycles (340 ns) after ``cam_lv`` falls, and the tester and scorer
  pipeline adds 17 cycles (130 ns). The linker holds the tester back only
  while its input has no room, and we allow 0.5 us for it. That is an
  estimate, since the linker's throughput is bounded per dependent step and
  not per row. These add up to about 1.9 us, so the earliest edge 31 is 2 us
  after ``cam_lv`` falls.
- A request reaches the core at most 180 ns after edge 31 and is in use at
  most 10 cycles (75 ns) later, so the latest edge 31 is 255 ns before
  ``cam_lv`` of row r+1 rises. A peak at column 0 of row r+1 cannot reach the
  key stage earlier than that.
- The blanking after row r must therefore be at least 2.255 us (226
  ``cam_pclk`` cycles) for a test to write there. The testbench writes at both
  edges, after a row of 16 peaks in columns 1189 to 1279 and before a row that
  starts with a peak at column 8.

Timing of the tolerance choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane L tests plane L * 16/``LANES`` + k in phase k of a peak's slot, so it only
ever needs its own 16/``LANES`` entries. The 16-way choice is therefore made as
one choice per lane among that lane's entries, selected by ``result_phase``.
With ``LANES`` = 2 these are two 8-way choices of 8 bits, each two
``sg13g2_mux4_1`` and one ``sg13g2_mux2_1`` per bit, two levels. With ``LANES``
= 4 they would be four 4-way choices.

The choice sits in the ranking-key stage. Its inputs are the tester's result
registers (``result_w``, ``result_phase``) and the map value register, and its
outputs are the key registers (``key_distant``, ``key_distance``). The map
SRAM read ends two register stages earlier, at the registers on the macro pins
(``map_word``) and the map value register taken six cycles after the pop, so
the macro's read path (clock-to-output 5.15 to 5.57 ns at the slow corner) is
not touched.

In the key stage the entry meets the distance only at the final compare. The
distance takes ``result_w`` across the central gap, a 16-bit subtraction in
each direction and a select, about 12 levels. The entry takes
``result_phase`` across the same gap, one select buffer and the two mux levels.
The added logic therefore runs beside the longest path of the stage and adds no
level to it. From the slow-corner Liberty at 10 fF loads, the choice is ready
about 0.9 ns after ``result_phase`` and the distance about 2.5 ns after
``result_w``. These are estimates, since the key stage has not been timed on
the closed database for this change. Should the stage lose slack all the same,
the choice can be registered one cycle ahead from the phase of the tester's
stage before its result registers (stage S), for 16 more flops and that phase
as a new tester output. The apply condition then moves to stage S as well: a
pending write is applied at the end of a cycle in which S holds the last plane
of a peak or nothing. At that edge the last choice of the old peak still takes
the old entries and every choice of the next peak takes the new ones, so each
peak keeps one set. The entry assertion then checks the condition on S.

The ECO copies every register-to-register cone that ends at a new or changed
register, so the key registers' cones are placed again in full: both 16-bit
subtractions, the select, the zero tests, the compare and the choice. The
copied key stage is therefore a new path and is timed on the ECO database with
the rest, by the ECO's own sign-off configuration. The estimates above only
say that the entry path is not the longer of the two.

The other new paths are short against the 7.5 ns period (estimates):

- Write enables: the pending bit, the held address decode and the peak
  boundary (``result_valid``, ``result_phase``) reach the 16 clock-gate
  enables through about four levels, about 2 ns.
- Write data: ``cfg_data[7:0]`` reaches the 128 flops through one buffer
  level per bit, over the configuration bus that already reaches the scorer.
- Read-back: the select register in the register file, about 1 mm of route to
  the map channel, a 16-way choice of 8 bits (two ``sg13g2_mux4_1`` levels)
  and the scorer's output register, then the existing eight wires back to the
  reply register. Each leg is one cycle and under 3 ns.

Cells added
~~~~~~~~~~~

The patched RTL was synthesized with the core's own script (``make
eco-synth``) beside the frozen RTL (``make core-synth``), both in the run
recorded as 'Per-plane tolerance ECO: patches, tests and synthesis'. Flops are
counted before scan replacement, as ``sg13g2_dfrbpq_1``, which adds about
14.5 um2 to each when it becomes ``sg13g2_sdfrbpq_1``.

=================  ===============  ===============  ================  ==============
module             frozen cells     ECO cells        cells added       area added
=================  ===============  ===============  ================  ==============
``u_scorer``       4,758            5,597            839 (129 flops)   12,860 um2
``u_regs``         1,746            1,801            55 (5 flops)      434 um2
``ple_core``       48,594           49,544           950               14,831 um2
=================  ===============  ===============  ================  ==============

Synthesis adds 15 clock gates (233 against 218), so plane 0 keeps the gate of
the closed design's register. After scan replacement the scorer's new cells
take about 14,700 um2.

The cones that the ECO copies were counted in the same two netlists, as the
cells between each changed register's D pin and the flops and clock gates that
feed it:

=================================================  ====================  ====================
cone                                               frozen netlist        ECO netlist
=================================================  ====================  ====================
key registers (``key_distant``, ``key_distance``)  667 cells, 5,683 um2  956 cells, 8,295 um2
reply register, valid, entry select, reply flag    129 cells, 1,194 um2  195 cells, 1,546 um2
read choice (``read_value_q``)                     274 cells, 2,457 um2  267 cells, 2,378 um2
=================================================  ====================  ====================

The key cone holds the new lane choices, which are part of the scorer's 839
new cells, and the 667 cells of the frozen key stage, which are placed again.
The reserve beside the scorer would therefore take at most about 20,400 um2 of its
30,000 um2 (68%), and the frozen key stage's cells are removed from their
present place. That leaves room for the buffers that repair adds. The register
file's new cells and its two copied cones, at most about 520 cells and
4,400 um2, are placed beside
``u_regs`` in the output channel, outside the reserve. The free area there is
to be read from the closed routed database before the ECO script places them.
The counts are from each run's own mapping, and the netlist that the ECO
script synthesizes can map these cones differently.

Placed so on the fifth timing ECO pass's core, the key stage's new cells sat
in the reserve some 500 um from the lanes that they compare for, 210 changed
nets were longer than 600 um, and the detailed route did not converge (run
record 'The fifth pass signed off again, and the tolerance ECO's placement
and route'). Holding only the new registers and the scorer cells whose place at the
mean of their neighbours lay within 150 um of the reserve did not serve
either: the reserve lies just above the lower pair of macro rows, the new
registers' nets to the scorer's logic beside and below crossed that pair,
and a global route of the ECO core of the RTL of 1bfff10 left an overflow
of 4,753 (run record 'Row slots in turn, and the core laid out again'). The
ECO script therefore holds no cell in the reserve (``ECO_RESERVE_UNITS`` is
``none``): every new cell, registers included, is placed at the mean of the
cells that it is wired to and legalized there, where the removed key-stage
cells, the fillers and the opened reserve leave room. The same global route
then left no overflow.

Clock tree and scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every new flop is clocked by clk_core through the register tree, never the
  SRAM branch. The entries sit behind their clock gates, eight flops to a
  gate, as synthesis gates every enabled register of ``CLOCK_GATE_MIN_FLOPS``
  = 8 flops or more. The gates take ``scan_en`` as their test enable, like
  every gate in the design. Plane 0 keeps the gate of the closed design's
  register when synthesis gated it, and gets a sixteenth gate otherwise.
- The gates' clock pins join the scorer's part of the tree. Two new leaf
  buffers of the tree's own cell, up to eight gates each, hang from the net that
  feeds the scorer's leaf buffers, so the entries are clocked at the same
  depth as the scorer's other gated registers. The read-back and pending
  flops join scorer leaves with spare fanout. The clk_core tree is not built
  again.
- The new flops belong to the core clock root. The 129 flops in the scorer
  are stitched as one segment, in the snake order of their 40 um columns, and
  the five flops in the register file as another. Each segment is spliced
  between two neighbouring clk_core flops of one chain, so no lockup latch is
  needed. The register file shares row 6 with the SPI slave on the clk_spi
  root, so a splice there between two clk_spi flops, or a clk_spi and a
  clk_core flop, would need a lockup latch at each crossing of roots. The
  splice point is chosen to avoid that.
- The chain that takes the scorer's segment grows from 1,205 to 1,334 flops
  when the register file's five flops go on another chain, and to 1,339 when
  they join the same one (1,204 or 1,205 a chain in the run record 'First
  full pass: ple_core and ple_chip to GDS and sign-off'). It is then about 11%
  longer than the others and adds 129 or 134 shift cycles (5.2 or 5.4 us at
  25 MHz) to every scan load. We accept that. Balancing the chains again would
  restitch flops across the whole routed core, and that is outside an ECO
  made in metal and the reserve.
