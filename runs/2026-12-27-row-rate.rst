Row rate of rows of 16 peaks
============================

The specification gave 101 ``cam_pclk`` cycles as the line period at which
rows of 16 peaks are held, from a row cost of 134 core cycles. Frames of
such rows at 101 cycles lose peaks when their first line starts in the first
``cam_fv`` cycle, and frames whose boundaries are short lose peaks at 102.
The specification's Rates and sizes section now gives 102 cycles within a
frame and 134 across a frame boundary.

The runs were made on the RTL of 4bbf81d and again on that of ba2bac8, in
which the camera port writes at most one FIFO entry a cycle and the
extractor and peak queue take a frame start with its first pixel pair, or a
line end with its frame end, in one cycle. The limits below are the same on
both RTLs. Where peaks are refused the counts moved by 22 peaks at most in 200
frames, and two cases below the figures that refused peaks on 4bbf81d hold
on ba2bac8 (spread rows in frames of 5 with 0 + 24 at the boundary, and
16 + 14 with the last line in the last ``cam_fv`` cycle).

Runs
----

Testbench runs at commit 7ff01c3 on a scratch copy of ple_tb.sv, Verilator
with assertions, core_clk 133 MHz, cam_pclk 100 MHz. The copy differs from
the bench in that a frame descriptor can raise ``cam_fv`` with the first
line, a monitor prints the queue's pushes, refusals and largest occupancy at
a push and can trace the tester's pops, a register read prints its value,
and in subset mode neither a refused first peak (``host_fs``) nor the error
count ends a run. Stimulus came from gen_cases.py's case writer into a
scratch folder: W_MIN = 1, W_MAX = 0, VOTE_MARGIN = 0, host_ready high,
every row 16 peaks of 200 on pixels of 5, either packed (a 100-pixel line,
peaks at columns 4 to 94) or spread (a 200-pixel line, peaks at 6 to 186).
Refused peaks are read from ``PEAKS_DROPPED``. None of these cases is
committed.

For ba2bac8 the same changes were made to a copy of that commit's
ple_tb.sv, which now raises ``cam_fv`` with the first line itself, and every
earlier case was written again with the same options and rerun, about 650
runs. The stimulus is the same apart from a read of ``ROWS_DROPPED`` that
the earliest cases lacked. Seven earlier cases rerun on the 4bbf81d build
gave their earlier counts exactly, so the differences below come from the
RTL.

A last line can now end in the last ``cam_fv`` cycle. The case writer's
``hold_last`` keeps ``cam_lv`` high to the end of the last line and
``cam_fv`` falls in the next cycle, so that line's blanking is spent with
``cam_fv`` low. These 158 cases ran on both RTLs.

Cause
-----

A trace of the tester's pops, with the queue full, gives 135 core cycles
from one row end to the next, 16 x 8 for the peaks and 7 more. The 7 fall
inside the next row: the tester's slot is free, but the linker's input FIFO
is at its room limit while the linker ends the previous row (state 2 walks
the 16 previous-row entries at two cycles each, then 3 and 4 settle and
visit for the release, 6 finishes)::

    CYC 41346 room 1 slot 1 pop 1 state 2 fifo 4
    CYC 41349 room 0 slot 0 pop 0 state 2 fifo 5
    CYC 41354 room 0 slot 1 pop 0 state 3 fifo 5
    CYC 41357 room 0 slot 1 pop 0 state 6 fifo 6
    CYC 41360 room 0 slot 1 pop 0 state 0 fifo 4
    CYC 41361 room 1 slot 1 pop 1 state 0 fifo 4

So 101 cycles (134.7 core cycles) are shorter than a row once peaks wait.
When the queue is empty the row-end work overlaps the camera's gaps, which
is why 101 held in earlier sweeps. A frame start in the first ``cam_fv``
cycle leaves a few peaks waiting, and from then on the wait grows by a third
of a cycle a row (spread rows: 2 core cycles from push to pop at row 1, 87 at
row 256) until the queue refuses a peak. At 102 (136 core cycles) a wait
shrinks by one cycle a row.

The same trace on ba2bac8 gives 135 core cycles for 448 of the 480 rows
(446 on 4bbf81d) and the lines above one core cycle earlier, because the
frame start now reaches the queue with the first pixel pair.

At a frame boundary the linker closes every open segment with a table write
each, and the tester waits for the buffer swap and 7 cycles of band clear
after the frame start. From the RTL that is about 40 core cycles (estimate),
or 30 ``cam_pclk`` cycles. The sweeps below put it at 28 to 32.

Figures
-------

The shapes that showed the fault, at 101 and 102 cycles, give the same
counts on both RTLs:

==============================================  ============  ============  ============
frames                                          period        packed        spread
==============================================  ============  ============  ============
one of 480 rows, first line with ``cam_fv``     101           14 refused    10 refused
the same, first line 4 cycles after             101           0             0
four of 100 rows, 125 across each boundary      101           11 refused    7 refused
the same, 133 across each boundary              101           0             0
one of 480 rows, first line with ``cam_fv``     102           0             0
four of 100 rows, 125 across each boundary      102           0             0
three of 300 rows, 3 cycles low (105 across)    102           2 refused     0
the same, 32 cycles low (134 across)            102           0             0
==============================================  ============  ============  ============

Frame boundaries at 102, frames of 2 rows (the shortest that keep their
slots, below), 200 frames, peaks refused in all. Before is ``cam_fv`` high
before the first line, low is ``cam_fv`` low, and ``cam_fv`` falls right
after the last line's blanking:

===========================  =======  =======  =======  =======
before + low                      packed            spread
---------------------------  ----------------  ----------------
\                            4bbf81d  ba2bac8  4bbf81d  ba2bac8
===========================  =======  =======  =======  =======
0 + 26                       143      144      270      271
0 + 28, 2 + 26, 4 + 24       0        0        0        0
8 + 20                       128      128      203      203
12 + 16                      130      129      204      204
any split of 32 tested       0        0        0        0
===========================  =======  =======  =======  =======

The same frames with the last line in the last ``cam_fv`` cycle. Here low
counts the cycles of ``cam_fv`` low beyond the line's blanking (52 cycles
packed, 2 spread), so that before + low is again what the boundary adds to
the 102-cycle line period:

===========================  =======  =======  =======  =======
before + low                      packed            spread
---------------------------  ----------------  ----------------
\                            4bbf81d  ba2bac8  4bbf81d  ba2bac8
===========================  =======  =======  =======  =======
0 + 26                       143      144      270      271
0 + 27                       116      116      235      235
0 + 28                       0        0        0        0
8 + 20                       128      128      203      203
8 + 21                       0        0        174      174
8 + 22                       0        0        0        0
16 + 12                      131      130      204      204
16 + 13                      159      159      185      175
16 + 14                      0        0        143      0
any split of 32 tested       0        0        0        0
===========================  =======  =======  =======  =======

On ba2bac8 the 28 cases that match a split of the earlier sweep refused
exactly as many peaks, so a last line that ends with its frame needs the
same boundary as one whose blanking lies inside ``cam_fv``.

Cycles before the first line count for less than cycles low, so the
specification asks for 32 in any split. At the figures given (102 within a
frame, 32 more at each boundary), 112 runs refused no peak on either RTL:
frames of 1, 2, 3, 5, 16, 100 and 1024 rows, packed and spread, each with
the 32 split as 0 + 0 + 32, 29 + 0 + 3, 0 + 29 + 3, 16 + 0 + 16,
8 + 8 + 16, 1 + 1 + 30, 24 + 0 + 8 and 4 + 4 + 24 (before, after the last
line's blanking, low). The same frames with the last line in the last
``cam_fv`` cycle, with the 32 split as 0 + 32, 29 + 3, 16 + 16, 8 + 24,
1 + 31, 24 + 8 and 4 + 28 (before, low beyond the blanking), refused no
peak in 98 runs on either RTL. At longer line periods the boundary needs no
more: frames of 2 rows held at 126 across the boundary with lines 106
cycles apart (124 refused), and at 124 with lines 110 or 120 apart, on
both RTLs.

In the 480-row frame at 102 the workload figure is the same on both RTLs::

    peaks tested 7680, busy cycles 61440
    FIGURE peak_interval_cycles 8

Not checked
-----------

- Frames of one row of 16 peaks lose rows at their buffer slot with the host
  ready, because each frame's row 0 finds slot 0 not yet sent: in the
  confirmation runs above ``ROWS_DROPPED`` read 67 to 100 for 200 frames on
  4bbf81d and 100 in all 30 on ba2bac8. At a line period of 102 it read 50
  for 100 frames with 40 or 60 cycles of ``cam_fv`` low and 0 with 80 or
  more, on both. No peak was refused in the queue there.
- Rows whose peaks sit at the end of one line and the start of the next
  were refused at line periods of 102, 110 and 120 (400, 233 and 100 peaks
  in 200 rows on 4bbf81d, 400, 234 and 100 on ba2bac8) and held at 140. No
  figure is given for them.
- The push-to-pop waits in Cause were measured on 4bbf81d only.
- Host pauses, peaks with candidates, and other core clock phases were not
  tried.
