Row rate while rows are held
============================

The specification gave 102 ``cam_pclk`` cycles within a frame and 134
across a frame boundary as the line period at which rows of 16 peaks lose no
peak in the queue. Those figures were measured with ``VOTE_MARGIN`` = 0, so
every segment resolved at its first peak and no row was ever held. With
``VOTE_MARGIN`` = 63 and no candidate plane, no segment resolves, rows are
held until row 0 is forced at the end of row 30 or until the frame end, and
the queue refused peaks at line periods up to 133. The specification's Rates
and sizes section now gives 134 cycles within a frame and 175 across a frame
boundary, with ``cam_fv`` falling at least 15 cycles before the next frame's
first line, and keeps 102 and 134 for rows whose segments resolve at their
first peak.

Cause
-----

At a row end the linker closes the previous row's roots, then visits the
held rows one at a time. Counted from the RTL of the linker:

- A close takes 2 cycles a root, because a pick is taken only when it is
  fresh.
- The settle wait takes 3 cycles before the first visit and 2 after each
  release.
- A visit takes 1 cycle, so a released row costs 3 cycles.
- A freeze takes 2 cycles a root, before the forced row is released.

A monitor in the bench counted each row end from the linker leaving its run
state to its finish state:

=========================================  ========  ======  ===========
row end                                    released  frozen  core cycles
=========================================  ========  ======  ===========
ordinary, one row released                 1         0       45
row 30, row 0 forced (packed rows)         31        16      169
row 30, row 0 forced (spread rows)         31        16      166
frame end of a frame of 30 held rows       30        0       129
=========================================  ========  ======  ===========

The forced release costs 124 cycles more than an ordinary row end: 30 more
releases at 3, 16 freezes at 2 and 2 cycles to enter the freeze. While the
linker works, its input FIFO reaches its room limit, the tester stops, and
the next rows' peaks wait in the queue, which takes a peak only while at most
10 entries are used. A packed row brings its 16 peaks in 64 core cycles and
leaves about 8 in the queue at the end of its line anyway, so only two or
three more fit and the lateness must be worked off within the next two rows.
At a line period of 133 (177.3 core cycles, 42 more than a row costs) the
first refusal falls in row 32, and at 134 the queue reaches 10 entries and
refuses nothing. A spread row brings a peak every 8 core cycles, the
tester's own rate, so the queue starts each row nearly empty and 116 is
enough::

    P 133  ROWEND 6441 cycles 169 releases 31 freezes 16 frame_end 0 row 30 used 9
           REFUSED 6544 used 11
    P 134  ROWEND 6481 cycles 169 releases 31 freezes 16 frame_end 0 row 30 used 9
           QUEUE pushes 1600 refused 0 max_used_at_push 10

Two frame lengths set the boundary. A frame of 31 rows forces row 0 at the
end of its last row, and its frame end follows at once, so the next frame's
first rows wait for both. Where ``cam_fv`` falls does not matter for it, and
at a line period of 134 it needs 41 cycles at the boundary in every split. A
frame of 30 rows is released at its frame end, whose 129 cycles begin only
when ``cam_fv`` falls, so cycles with ``cam_fv`` still high after the last
line's blanking do not help it. It needs 15 cycles after the fall, whatever
comes before.

A refused peak ends its segment. The next row's peak at that column starts a
new root, so the rows after it are held again until they are forced 30 rows
later. One frame of 480 packed rows at a line period of 102 released 31
rows at once at rows 30, 65, 100 and every 35 rows after, and refused 170
peaks.

Runs
----

Testbench runs on a scratch copy of the bench (Verilator, assertions on),
core_clk 133 MHz (7.5 ns), cam_pclk 100 MHz, on the RTL of 1bfff10. The copy
is the one of the run record 'Row rate of rows of 16 peaks' with two more
monitors: the row-end counts above, and the cycle of each refused peak.
Stimulus came from the case writer into a scratch folder: W_MIN = 1, W_MAX =
0, ``CONTROL`` = 0x0001, host_ready high, ``VOTE_MARGIN`` 63 unless stated,
every row 16 peaks of 200 on pixels of 5. Packed rows are 100-pixel lines
with peaks at columns 4 to 94 (50 cycles of ``cam_lv``), spread rows are
200-pixel lines with peaks at columns 6 to 186 (100 cycles). Refused peaks
are read from ``PEAKS_DROPPED``, and ``ROWS_DROPPED`` read 0 in every run.
None of these cases is committed.

A boundary is written before + after + low: ``cam_fv`` high before the first
line (0 when the line starts in the first ``cam_fv`` cycle), ``cam_fv`` high
after the last line's blanking, and ``cam_fv`` low. With the last line in the
last ``cam_fv`` cycle, low counts only the cycles beyond the line's blanking.
In every case the boundary adds before + after + low to the line period.

About 6,000 runs were made:

- One frame of 31, 100 and 480 rows, line period 102 to 160, the first line
  in the first ``cam_fv`` cycle or 4 cycles after it (708 runs).
- Six frames of 1 to 64 rows at 134, and of 29 to 32 rows at 134, 140, 150,
  160 and 180, with 1 to 64 boundary cycles (about 2,100 runs).
- Six frames of 25, 29, 30 and 32 rows at 134 with 60 cycles after the last
  blanking and 1 to 30 cycles after the fall, split up to four ways between
  low and before (912 runs).
- Six frames of 31 rows at 134 with 38 to 50 boundary cycles in every split
  between before and low, with and without the last line in the last
  ``cam_fv`` cycle, and with most of them after the blanking (1,235 runs).
- A confirmation at the new figures (942 runs, below).
- The cases that first showed the fault, and four of them again on the RTL
  of 268d1b7, which takes a row's slot from its row number (58 runs).

Figures
-------

One frame, peaks refused. A second figure in parentheses is for the first
line 4 cycles after ``cam_fv`` rises, where that differs:

===========  ===============  ===============  ===============  ===============
line period  100 rows packed  100 rows spread  480 rows packed  480 rows spread
===========  ===============  ===============  ===============  ===============
102          27               8                170              19
110          23 (24)          2                100 (101)        2
114          19               1                74               1
116          14 (16)          0                47 (49)          0
120          9                0                20               0
130          2                0                2                0
133          1                0                1                0
134          0                0                0                0
===========  ===============  ===============  ===============  ===============

Frames of 31 rows refused nothing on their own at any line period, since no
frame follows their frame end.

Six frames at a line period of 134, peaks refused:

=======  ======================================  ===========  ==========
rows     boundary (before + after + low)         packed       spread
=======  ======================================  ===========  ==========
31       0 + 0 + 3                               29           2
31       0 + 0 + 4                               27           0
31       0 + 0 + 39                              3            0
31       0 + 0 + 40                              0            0
31       40, in 87 splits                        3 to 5, in   not run
                                                 55 splits
31       41 to 50, in 89 to 107 splits each      0            not run
32       0 + 0 + 13                              8            0
30       0 + 0 + 13                              5            0
30       0 + 60 + 14, four splits of the 14      5            0
30       0 + 27 + 14, and 13 + 27 + 1            5            not run
30       0 + 60 + 15, four splits of the 15      0            0
29       0 + 60 + 12, four splits of the 12      3 to 4       0
25       0 + 60 + 3, three splits of the 3       3 to 4       0
=======  ======================================  ===========  ==========

The splits of 40 that refused are those whose before is not a multiple of 3.
Three ``cam_pclk`` cycles are exactly four core cycles in the bench, so such
a split meets the core clock at another phase, and the edges found here are
good to about one cycle.

At longer line periods less is needed, so 175 across a boundary and 15
cycles after the fall are more than enough there. Packed rows, six frames,
before = after = 0, the largest low that refused peaks (low was stepped by 1
for frames of 31 rows and by 2 for frames of 30):

===========  =================  =================
line period  frames of 31 rows  frames of 30 rows
===========  =================  =================
134          39                 13
140          27                 7
150          8                  none
160          none               none
180          none               none
===========  =================  =================

In the confirmation, 942 runs refused no peak, dropped no row and ended in
BENCH PASS:

- One frame of 1024 rows at 134, packed and spread, ``VOTE_MARGIN`` 63 and 0,
  the first line in the first ``cam_fv`` cycle or 4 cycles after.
- 100 trains of 24 frames of 1 to 100 rows at 134 (80 with ``VOTE_MARGIN`` 63,
  20 with 0). Each boundary adds exactly 41 cycles split at random with at
  least 15 after the fall, and about a third of the last lines end in the last
  ``cam_fv`` cycle.
- Six frames of every length from 1 to 64 rows at 134, with the boundary
  0 + 0 + 41, 0 + 26 + 15 and 14 + 26 + 1.
- Six frames of 25, 29, 30, 31, 32 and 61 rows, and one of 480, at 135, 136,
  137, 140, 145, 150, 160, 175 and 200. Each boundary adds
  max(175 - P, 15) cycles, as low only, with all but 15 of them after the
  blanking, as 14 before and 1 low, or with the last line in the last
  ``cam_fv`` cycle.

Lines from the sweeps::

    w_packed_m63_f100_b0_p133 dropped=1 rows_dropped=0 refused/maxused=1 11 longest/releases=169 31
    w_packed_m63_f100_b0_p134 dropped=0 rows_dropped=0 refused/maxused=0 10 longest/releases=169 31
    g_packed_n31_E40_b1_a0_l39 dropped=3 rows_dropped=0 refused/maxused=3 11 longest/releases=169 31
    g_packed_n31_E41_b1_a0_l40 dropped=0 rows_dropped=0 refused/maxused=0 10 longest/releases=169 31
    y_packed_n30_a60_Y14_b0 dropped=5 rows_dropped=0 refused/maxused=5 11 longest/releases=129 30
    y_packed_n30_a60_Y15_b0 dropped=0 rows_dropped=0 refused/maxused=0 10 longest/releases=129 30

The cases that first showed the fault gave the same counts here, with one
exception. A frame of 100 packed rows at 110 with the first line 4 cycles
after ``cam_fv`` rises refused 24 peaks, against 23 with the first line in
the first ``cam_fv`` cycle. Four cases run again on the RTL of 268d1b7 gave
the same counts as on 1bfff10 (27, 24, 1 and 0), so the slot change does
not move them. With ``VOTE_MARGIN`` = 0, one frame of 480 rows, four of 100,
24 frames of 1 to 5 rows with 32 boundary cycles split at random, and frames
at 110 with 134 across each boundary refused nothing at 102, as before.

Not checked
-----------

- Peaks with candidate planes, so segments that resolve by their votes part
  way through the held rows. From the counts above their releases are
  shorter than a forced one, since nothing is frozen and at most 30 rows are
  released.
- Host pauses, rows of fewer than 16 peaks, and layouts other than packed
  and spread.
- Other core clock frequencies and phases. The bench runs 7.5 ns against
  10 ns, so the phase between the clocks repeats every three ``cam_pclk``
  cycles.
