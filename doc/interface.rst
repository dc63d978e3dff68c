Charleston-PLE interface
========================

This is what the chip shows at its ports and registers. The ports of ple_core
are the same as those of ple_chip, one to one. The function behind the words
is in the Charleston-PLE specification.

Ports
-----

===================  ===  ============  =========================================
port                 dir  clock         use
===================  ===  ============  =========================================
``core_clk``         in   clk_core      core clock, 133 MHz (7.5 ns)
``rst_n``            in   async         chip reset, active low
``cam_pclk``         in   clk_pix       pixel clock, 100 MHz
``cam_data[15:0]``   in   clk_pix       two pixels: [7:0] even column, [15:8] odd
``cam_lv``           in   clk_pix       line valid
``cam_fv``           in   clk_pix       frame valid
``host_clk``         out  clk_host_out  forwarded host clock, core_clk / 2
``host_data[15:0]``  out  clk_host_out  output word
``host_valid``       out  clk_host_out  a word is presented
``host_fs``          out  clk_host_out  first word of a frame
``host_ready``       in   clk_host_out  host can take words
``spi_sclk``         in   clk_spi       SPI clock, 25 MHz at most, mode 0
``spi_cs_n``         in   clk_spi       SPI chip select, active low
``spi_mosi``         in   clk_spi       SPI data in
``spi_miso``         out  clk_spi       SPI data out
``scan_clk``         in   clk_scan      scan shift clock, 25 MHz (shift mode)
``scan_en``          in   static        scan shift enable, 0 in functional mode
``test_mode``        in   static        test clock select, 0 in functional mode
===================  ===  ============  =========================================

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) ``cam_data[7:0]`` are the
scan inputs of chains 0 to 7 and ``host_data[7:0]`` their scan outputs, and
every clock root takes ``scan_clk``.

Port timing
~~~~~~~~~~~

=============================================  ========================  ============
ports                                          reference                 delay (min/max)
=============================================  ========================  ============
``cam_data``, ``cam_lv``, ``cam_fv``           rising ``cam_pclk``       1.0 / 4.0 ns input
``host_data``, ``host_valid``, ``host_fs``     rising ``host_clk``       0.0 / 9.8 ns output
``host_ready``                                 rising ``host_clk``       0.0 / 9.8 ns input
``spi_cs_n``, ``spi_mosi``                     rising ``spi_sclk``       0 / 45% of the period input
``spi_miso``                                   rising ``spi_sclk``       0 / 45% of the period output
every port, shift mode                         rising ``scan_clk``       0 / 40% of the period
=============================================  ========================  ============

Board loads are 10 pF. Outputs use 16 mA pads.

Camera port
-----------

The camera port samples ``cam_data``, ``cam_lv`` and ``cam_fv`` at the rising
edge of ``cam_pclk``. A frame starts at a rising edge where ``cam_fv`` is first
seen high and ends where it is first seen low. Each cycle with ``cam_lv`` high
inside a frame carries columns 2k (``cam_data[7:0]``) and 2k+1
(``cam_data[15:8]``), k counting from 0 at the start of the line. Lines are
at most 640 cycles (1280 pixels) and frames at most 1024 lines; more is
discarded. The chip needs no blanking between lines for the extraction, but the
output of a dense row takes 96 core cycles, and rows keep their slot only while
the host takes them.

Lines, line blanking, frames and the gap between frames may be one cycle
long, and a line may start in the first ``cam_fv`` cycle and end in the
last.

Host port
---------

``host_clk`` is ``core_clk`` divided by two. It is held low during ``rst_n``
and runs during the soft resets. The chip changes ``host_data``,
``host_valid`` and ``host_fs`` after a rising edge of ``host_clk``, and the
host samples them at the next rising edge. A word is transferred at every
rising edge at which ``host_valid`` is 1.

Each peak gives three words in this order, which a host pause may split but
never reorder:

=====  ===========================================================
word   bits
=====  ===========================================================
0      [15] unlabeled, [14:0] column u, unsigned 11.4 fixed point
1      [15:6] row, [5:2] label (plane 0 to 15), [1] provisional, [0] gap
2      [15:0] depth, 2^24 / w saturated to 65535; 0 means no depth
=====  ===========================================================

- unlabeled: the peak has no label (no plane voted for its segment, or it has
  no candidate and no segment). The label field is then 0.
- provisional: the row was forced out before its segments resolved.
- gap: one or more rows before this one were dropped because every buffer
  slot still held an unsent row.
- ``host_fs`` is 1 with word 0 of the first peak of each frame that has peaks.

``host_ready`` is sampled by the chip at the rising edge of ``host_clk``. When
it is sampled 0 at edge n, ``host_valid`` is 0 at edge n+2 and after, until
``host_ready`` is sampled 1 again at some edge m, after which words may resume
from edge m+2. So at most two more words follow the edge after which the host
lowered ``host_ready``. The chip never stalls the camera for the host: a pause
of about 28 rows or more drops rows (see the meeting rules below).

SPI
---

SPI mode 0, most significant bit first. A frame starts with ``spi_cs_n``
falling and has these bits, one per rising edge of ``spi_sclk`` (edge 0 is the
first rising edge after ``spi_cs_n`` falls):

===========  ===========================================================
edges        content
===========  ===========================================================
0            R/W: 1 reads, 0 writes
1 to 15      address[14:0]
16 to 31     write: data[15:0] on ``spi_mosi``
16 to 23     read: turnaround, ``spi_mosi`` ignored
24 to 39     read: data[15:0] on ``spi_miso``
===========  ===========================================================

- ``spi_mosi`` is sampled at the rising edge.
- ``spi_miso`` changes right after a rising edge and is held for the whole
  period: read data bit 15 is launched at edge 23 and bit 0 at edge 38, and the
  host samples bit 15 - (k - 24) at edge k. ``spi_miso`` is 0 outside the data
  bits and while ``spi_cs_n`` is high.
- A read acts once edge 15 has been received, so a read of a _LO counter that
  ends early still latches its _HI. A write acts only once edge 31 has been
  received. A read that ends before edge 15 and a write that ends before edge
  31 have no effect, and bits after the last one are ignored.
- A write reaches the register file at the fourth rising edge of ``core_clk``
  after edge 31, or the fifth when the request synchronizer resolves late.
  TOLERANCE and the two soft resets of CONTROL change one ``core_clk`` edge
  later.
- ``spi_cs_n`` must stay high for at least 80 ns between frames.
- A read returns the register's value as it is when the request reaches the
  core, at most 180 ns after edge 15.

Registers
---------

Registers are 16 bits wide. Unlisted addresses read 0 and ignore writes.
Bits outside a register's fields ignore writes and read 0.

=============  ====================  ======  ========  ===============================================
address        name                  access  reset     content
=============  ====================  ======  ========  ===============================================
0x0000         ID                    R       0x504C    identifies the chip
0x0001         CONTROL               RW      0x0000    [0] enable, [1] pixel_reset, [2] datapath_reset
0x0002         STATUS                R/W1C   0x0000    [0] fifo_overflow (sticky, write 1 to clear),
                                                       [1] frame_open: a frame that CONTROL.enable
                                                       accepted is open at the core (read only)
0x0003         THRESHOLD             RW      0x0020    [7:0] pixel threshold T
0x0004         W_MIN                 RW      0x0000    smallest inverse depth of a candidate
0x0005         W_MAX                 RW      0xFFFF    largest inverse depth of a candidate
0x0006         TOLERANCE             RW      0x0010    [7:0] continuity tolerance
0x0007         VOTE_MARGIN           RW      0x0008    [5:0] vote count that resolves a segment
0x0008         COUNTER_CLEAR         W       -         writing any value clears every counter,
                                                       reads 0
0x0010-0x001F  (reserved)            R       0x0000    per-plane tolerances, planned
0x0020         PEAKS_TESTED_LO       R       0         peaks issued to the tester, bits 15:0
0x0021         PEAKS_TESTED_HI       R       0         bits 31:16, as latched by the last read of _LO,
                                                       0 after ``rst_n`` or COUNTER_CLEAR until _LO is
                                                       read
0x0022         BUSY_CYCLES_LO        R       0         tester issue cycles, bits 15:0
0x0023         BUSY_CYCLES_HI        R       0         bits 31:16, as latched by the last read of _LO,
                                                       0 after ``rst_n`` or COUNTER_CLEAR until _LO is
                                                       read
0x0024         PEAKS_DROPPED         R       0         peaks beyond 16 in a row or refused by the queue
0x0025         FIFO_OVERFLOWS        R       0         rows cut by a full pixel FIFO
0x0026         IDS_EXHAUSTED         R       0         peaks labeled alone for want of an id
0x0027         FRAMES                R       0         frames ended normally
0x0028         FRAMES_TRUNCATED      R       0         frames ended by truncation
0x0029         ROWS_DROPPED          R       0         rows dropped with no free slot
0x4000-0x4FFF  COEFFICIENT           RW      -         plane coefficients (below)
=============  ====================  ======  ========  ===============================================

- Counters are 16 bits (32 for the tested and busy counts) and saturate. They
  are cleared by ``rst_n`` and by COUNTER_CLEAR, and kept by the soft resets.
- ``peak_interval_cycles`` = BUSY_CYCLES / PEAKS_TESTED is 16 / LANES. A
  datapath reset that lands within a peak's issue cycles can take up to
  16/LANES - 1 from BUSY_CYCLES, and these add up until the next
  COUNTER_CLEAR or ``rst_n``. A COUNTER_CLEAR that lands within a peak's
  issue cycles leaves BUSY_CYCLES up to 16/LANES - 1 above 16/LANES x
  PEAKS_TESTED.
- CONTROL.enable is sampled as each frame start reaches the core. A written
  value applies to a frame whose ``cam_fv`` is first sampled high 2
  ``core_clk`` cycles or more after edge 31 of the write, and a frame that
  starts closer to the write may take the old or the new value. The two reset
  bits hold their part of the chip in reset while they are 1.
- A write of THRESHOLD, W_MIN, W_MAX, TOLERANCE or VOTE_MARGIN during a frame
  takes effect from a pixel, plane or peak that depends on SPI timing, so a
  host changes them between frames.

Coefficient window
~~~~~~~~~~~~~~~~~~

Address 0x4000 + plane * 256 + band * 4 + index holds coefficient a (index
0), b (1), c (2) or d (3) of that plane and band. Writes of a, b and c go to a
staging register. A write of d writes the whole word {d, staged c, staged b,
staged a} to the plane's SRAM at once. The staging register keeps its values
after a write of d and serves every plane and band. A read returns the field
of the word stored in the SRAM, not the staging register. The SRAMs are not
cleared by any reset: the host loads every band that its frames use.

Meeting rules
-------------

Wherever two requests meet on one address or resource, the outcome is fixed
or the order is free, as follows.

===============================  ================================================================
where                            outcome
===============================  ================================================================
segment table, port A write      A read on port B of the address that port A writes in the same
and port B read, one id          or the previous cycle returns port A's data; port B is not
                                 enabled in a cycle where port A writes that address.
coefficient SRAM, SPI and lanes  The SPI access takes the next peak issue slot. A peak already
                                 issued completes with the old word; the next peak sees the new
                                 one. A word changes only between peaks.
depth-map buffers at the swap    The swap happens as the frame-start marker passes the scorer:
                                 every peak of the old frame is scored and written before it,
                                 every peak of the new frame after it.
band clear and peak write        A band's clear passes the scorer before any peak of that band.
peak buffer slot reuse           A row that finds every slot holding an unsent row is dropped
                                 whole, counted, and the next row stored carries the gap flag.
peak buffer, store and read      Store and read address different entries; which goes first in
                                 one cycle is free.
host pause                       At most two words follow the edge after which ``host_ready``
                                 fell; no word is lost or repeated.
SPI during reset                 While the core is in reset, writes are dropped and reads return
                                 0. A frame that began before ``rst_n`` rose, or before
                                 ``spi_cs_n`` had been high for 80 ns after it, is ignored.
counter increment and clear      The clear wins.
STATUS set and write-1-to-clear  The new overflow wins.
===============================  ================================================================

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========================  =====================================================================
reset that ends             first access
==========================  =====================================================================
``rst_n``                   An SPI frame that starts in the first cycle after ``rst_n`` rises is
                            ignored; one that starts after ``spi_cs_n`` has been high for 80 ns
                            is served. Camera frames are ignored until CONTROL.enable is set.
                            ``host_valid`` is 0.
``CONTROL.pixel_reset``     Counted from edge 31 of the write that clears the bit, a frame whose
                            ``cam_fv`` is first sampled high within 4 ``core_clk`` cycles plus
                            4 ``cam_pclk`` cycles is dropped whole, and one first sampled high
                            6 ``core_clk`` cycles plus 7 ``cam_pclk`` cycles or more later is
                            processed. In between, either can happen. At 133 MHz and 100 MHz
                            the two bounds are 70 ns and 115 ns. SPI is served normally.
``CONTROL.datapath_reset``  As for the pixel reset; the first frame is scored against an empty
                            map, and the host port starts with word 0 of the next peak.
``spi_cs_n`` rising         The next frame is decoded from its first bit, even when it starts
                            80 ns later.
==========================  =====================================================================

ECO: per-plane tolerance
------------------------

In the ECO design the single continuity tolerance gives way to sixteen
entries, one per laser plane, and the reserved addresses 0x0010 to 0x001F
hold them. Every other port, register and rule above is unchanged. The
candidate rule with each plane's own entry is in the Charleston-PLE
specification, section ECO: per-plane continuity tolerance.

Registers
~~~~~~~~~

=============  =============================  ======  ========  ===============================================
address        name                           access  reset     content
=============  =============================  ======  ========  ===============================================
0x0006         TOLERANCE                      RW      0x0010    [7:0] written to every entry, read from
                                                                plane 0's entry
0x0010 + P     TOLERANCE_0 to TOLERANCE_15    RW      0x0010    [7:0] continuity tolerance of plane P
=============  =============================  ======  ========  ===============================================

- Bits 15:8 are ignored on a write and read 0.
- ``rst_n`` sets every entry to 0x10, the closed design's ``TOLERANCE`` reset
  value, and the soft resets keep them. A host that never writes the entries
  therefore sees the closed design's behaviour.
- A write of 0x0006 loads all sixteen entries with data[7:0], and a read of
  0x0006 returns plane 0's entry. A host written for the single register thus
  works without change: its write sets the tolerance of every plane, as
  before, and its read-back returns the value that it wrote. Plane 0's entry
  answers the read because it needs no register of its own, and after a write
  of 0x0006 every entry holds that value. Once single entries have been
  written, 0x0006 shows plane 0's alone, so a host reads the others at their
  own addresses.
- The closed design reads 0 at 0x0010 to 0x001F and ignores writes there. The
  ID is unchanged, so a host tells the two designs apart by writing a
  non-zero value to 0x0011 and reading it back. The ECO design returns the
  value, and the closed design returns 0x0000. A read of 0x0010 alone does not
  tell them apart, because a write of 0 to 0x0006 also clears plane 0's entry.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

- Each peak is ranked with one set of sixteen entries. A written value is in
  use from 3 to 16/LANES + 2 core cycles after its request reaches the core
  (3 to 10 with two lanes), at the first boundary between two peaks in the
  scorer. A read returns the entry in use.
- A tolerance write takes no peak issue slot, so it never delays a peak and
  leaves BUSY_CYCLES unchanged.
- A write made while the peaks of a row are being ranked reaches them from a
  peak that depends on SPI timing, but every peak sees either the old or the
  new entries.
- A write applies from the first peak of row r+1 on when edge 31 of its frame
  comes at least 2 us after ``cam_lv`` of row r falls and at least 255 ns
  before ``cam_lv`` of row r+1 rises. The reference model applies a write at a
  row boundary, so a test writes a tolerance during a frame only in that
  window, which needs a blanking of at least 2.255 us after row r.

Meeting rules
~~~~~~~~~~~~~

These rows join the meeting rules above.

===============================  ================================================================
where                            outcome
===============================  ================================================================
tolerance entry, SPI write       A write that meets a peak part-way through its ranking, on the
and peak                         entry that the peak reads in that cycle or on any other, waits
                                 until the peak's last plane is ranked. That peak uses the old
                                 entries throughout and the next peak uses the new ones. A write
                                 of 0x0006 changes all sixteen entries at that same point.
tolerance entry, SPI read        A read and a peak that read one entry in the same cycle both get
and peak                         the entry in use. Their order is free.
tolerance entry, SPI read        The read returns the entry in use, which is the old value while
and a waiting write              the write waits. A read in a later SPI frame reaches the core at
                                 least 0.7 us after the write and always returns the new value.
===============================  ================================================================

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``rst_n`` every entry, and 0x0006, reads 0x0010, and a frame that
starts in the first cycle after ``rst_n`` rises is ignored as for every
register. Tolerance writes and reads behave during either soft reset as at any
other time, and the entries are kept. After either soft reset the entries read
as they were written, and the first peak of the next frame is ranked with
them.
