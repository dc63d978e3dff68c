First synthesis of ple_core and the lane count
==============================================

We synthesized ple_core with the flow's synthesis step (Yosys with read_slang,
hierarchical, ABC area script, 7.5 ns, clock gates, the slow 1.08 V 125 C
library) once with ``LANES`` = 4 and once with ``LANES`` = 2, on the same RTL
(commit 5a3a85a, the lane count edited in a scratch copy for the second run).
Counts are from the flow's ``synth_stat.txt``, macros included as 11 cells.

=========  ========  ==================  ====================================
LANES      cells     area (um2)          lanes and tester (cells)
=========  ========  ==================  ====================================
4          57,052    1,963,718           14,715 in four lanes, 555 in issue
2          48,847    1,864,793           7,599 in two lanes, 566 in issue
=========  ========  ==================  ====================================

The plan expected about 31,000 cells. The rule for the lane count is to take
the value that comes nearest that figure, so ``LANES`` is 2 from commit
that follows this record. The four-lane count is 26,052 over the plan and the
two-lane count 17,847 over it.

The excess is not in the lanes, which came out near the plan's 12,000 for
four. The largest units are the segment linker (16,326 cells: the 16-entry
input FIFO of 69-bit items, two sets of 16 row registers, the 256-bit free
map and the data carried through the port A sequencer), the continuity scorer
(6,375) and the peak buffer (5,793).

Consequences of two lanes:

- A peak enters the tester every 8 cycles, so ``peak_interval_cycles`` is 8
  where the chip's throughput goal in its limits is at most 4.0. The
  requirements accept 2 to 4 lanes with one peak every 16/lanes cycles, so
  the goal assumes four lanes; the miss stands in signoff/pending.
- Lines 6 px apart at the full camera rate give one peak every 4 core cycles
  inside a row. Two lanes keep up only on average over a row (128 tester
  cycles for 16 peaks against 851 cycles of line time); a dense burst is held
  in the 16-entry peak queue.
- One testbench case with 128-pixel rows and 16 peaks per row was given
  longer line blanking so that its row rate stays within the tester's.

Not done here: placement or timing of either variant.
