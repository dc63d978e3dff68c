Mutants of ple_core
===================

We ran ``signoff run signoff/ple_core.toml --only mutants`` on the RTL with
``LANES`` = 2. The first run that got past the unmutated check came after the
linker fix of commit aebb511 (read_slang had left free-map bit 0 undriven, so
the RTL as Yosys reads it failed the workload run).

==========================  ================  ================
run                         all modules       control logic
==========================  ================  ================
after aebb511               19 of 30 (63%)    18 of 20 (90%)
after 1bb796e               21 of 30 (70%)    16 of 20 (80%)
after 9fb03d4               22 of 30 (73%)    19 of 20 (95%)
after f6021c5               23 of 30 (77%)    19 of 20 (95%)
bar                         85%               70%
==========================  ================  ================

The draw changes when the RTL around a mutant changes, so the two runs do
not hold the same mutants. Two frames were added to the bench cases: ids run
out and rows are forced out with segment-0 peaks (``id_recycle``), and a
frame of 1030 rows ends with unresolved lines (``r7_truncate``). They catch
the close-mask compare and the frame-end marker mutants.

Survivors
---------

Survivors that we could not see from the pins, with the reason found by
reading the RTL (not proved):

- ``ple_peak_extractor.sv``, ``d_tap_q`` never reset: it is loaded in every
  cycle together with its valid flag, and nothing reads it while the flag is
  0.
- ``ple_host_port.sv``, ``ready_q`` never reset: it matters only at the first
  host edge after reset, and the output FIFO cannot hold a word within the two
  host edges before the host port leaves reset.
- ``ple_segment_linker.sv``, refs bit 9 stuck at 0 in a merge: a child would
  need at least 512 references, and at most 511 peaks are stored.
- ``ple_segment_linker.sv``, ``find_hop`` stuck at 1 (control): a released
  row's root keeps its label and count, because resolved votes are fixed.

Survivors that a planned test should catch:

- ``ple_peak_queue.sv``, accept term stuck at 1: dense rows with two lanes
  overflow the queue. The model does not say which peaks are refused, so the
  test must check that the received peaks are an in-order subset of the
  model's and that their count plus PEAKS_DROPPED equals the model's.
- ``ple_sram_1p_256x64.sv``, map SRAM enabled in test mode: needs a run with
  ``scan_clk`` running and ``test_mode`` raised inside a frame, then the next
  frame's labels and the coefficients read back.
- ``ple_segment_linker.sv``, ``second_write_data[7]`` stuck at 0: needs a
  merge child with at least 32 references.
- ``ple_segment_linker.sv``, ``completion_merge_op`` constant bit: expected to
  add only a one-cycle stall after a join, which no word shows.
- ``ple_plane_tester.sv``, ``coef_taken`` inverted: moves an SPI coefficient
  access by one issue slot, which the specification leaves free.
- ``ple_peak_buffer.sv``, ``store_valid`` stuck at 1, and three control
  survivors of the second run: not analysed yet.

Third run, after the directed tests of the second review
--------------------------------------------------------

The run on 9fb03d4 (``-j 3``) had the tolerance run, the thick-line merges in
``id_recycle``, the dropped rows and final labels in ``host_pause``, a pixel
FIFO overflow with the core clock stopped in ``r7_truncate``, and a
subset-checking mode in ``workload`` that allows refused peaks. The new tests
catch the peak-queue accept term and the even-column compare of the extractor.
Eight mutants survive:

- Five that no pin shows, by reading the RTL (not proved): ``d_tap_q``,
  ``ready_q`` and the pixel FIFO's read-pointer synchronizer never reset,
  ``coef_taken`` inverted (it moves an SPI access by one issue slot, which the
  specification leaves free), and one that adds only a merge stall.
- The map SRAM enabled in test mode, which needs ``test_mode`` raised inside a
  frame with ``scan_clk`` running. No run does this yet.
- Reference-count bits 5 and 9 of a merge child, which show only if an id
  were freed early and reused while its peaks wait.

So this draw can reach at most 25 of 30, one short of the bar, unless the
test-mode run and a test of an early-freed id are added. The miss stands in
signoff/pending with its figure.

Fourth run, after the test-mode and early-free tests
-----------------------------------------------------

We ran ``signoff run signoff/ple_core.toml --only mutants -j 3`` on f6021c5
(462 s). Three directed cases were added to existing runs, so the bench still
has 12 runs, which take 10 s together:

- ``reset_rst`` raises test mode inside a frame. With ``scan_clk`` running,
  ``test_mode`` rises 30 pixel cycles after row 12, while that row's peaks are
  still being tested and sent, and 100 scan shift cycles follow. ``rst_n``
  falls while ``test_mode`` is still 1 and ends after it has fallen. The
  registers, counters and all 128 coefficient fields must then read back as
  the model has them, and the next two frames must match the model.
- ``id_recycle`` frees merge children of 35, 36, 117 and 165 references, as
  right child and as left child of a resolved root, so reference bits 5, 6 and
  7 are each set in some child. In the first two the parent holds 35 and 34.
  Each frame starts with every id free, so the child holds id 1, and a one-row
  segment of plane 7 starts in every row after the merge.
- ``coef_reload`` writes a coefficient word between two peaks of one row, 1.3
  us from either, so the peak before the write must see the old word and the
  later peaks the new one.

The early-free case catches ``second_write_data[7]`` stuck at 0. The stuck
bit takes 32 from a merge word of 35 references, so an id is freed while 32 of
its peaks still wait, a new segment takes it, and those peaks leave with that
segment's label::

  ERROR at 2038826.2 ns, step 7: segment 6 peak 10 word 0: got 0270 (unlabeled 0, u 624) fs 0, expected 8270 (unlabeled 1, u 624) fs 0
  ERROR at 2038841.2 ns, step 7: segment 6 peak 10 word 1: got 00dc (row 3, label 7, provisional 0, gap 0) fs 0, expected 00c0 (row 3, label 0, provisional 0, gap 0) fs 0

The pixel FIFO's read-pointer synchronizer was proved equivalent in this run
and was replaced in the draw by ``store_valid`` stuck at 1 in the peak
buffer's SRAM enable, which survives. The same draw on the bench of e8ca0e8
gives 22 of 30, with ``second_write_data[7]`` as the only other survivor.
Eight mutants survive:

==================================================  ==========================================
mutant                                              reason
==================================================  ==========================================
``d_tap_q`` never reset                             no pin shows it, as in the first run
``ready_q`` never reset                             no pin shows it, as in the first run
``coef_taken`` inverted                             moves an access only while peaks queue
map SRAM 3 enabled in test mode                     hidden by the reset after test mode
refs bit 9 of a merge child                         needs 512 references, at most 511 stored
``completion_merge_op`` constant bit                adds only a merge stall
``store_valid`` stuck at 1, peak buffer enable      not analysed yet
``find_hop`` stuck at 1 (control)                   resolved votes are fixed, as before
==================================================  ==========================================

Notes on the survivors:

- The map SRAM 3 mutant cannot reach a pin through the test-mode case. SRAM 3
  holds bands 32 to 63 of buffer B, and after ``rst_n`` every band is invalid
  until it has been cleared, so nothing that the SRAM stored or read in test
  mode is used again. Only a chip that kept working through test mode without a
  reset could show it, and the specification defines no function in test mode.
  The same case would catch a coefficient SRAM enabled in test mode, since the
  coefficients are kept through reset and are read back.
- The line blanking of the test-mode case lasts 15 us. A line that reaches the
  linker in test mode finds the segment table held off, and the linker's
  ``join_root_check`` assertion fails, so the case keeps the camera between
  lines while ``test_mode`` is 1.
- The coefficient write between two peaks of an idle tester passes with
  ``coef_taken`` inverted. This agrees with the reading that the mutant moves
  an access by one slot only while peaks are queued, where the specification
  leaves the slot free.

Coverage stays at 99.0% of lines (1888 of 1907) and 98.0% of branches (670 of
684), the same figures as before these cases.

This draw can reach at most 24 of 30 with tests that the specification
supports, if the peak buffer mutant turns out to be visible, so the bar of
26 is not met. The miss stays in signoff/pending with its figure.


Fifth run, with coefficient reads against a tester backlog
-----------------------------------------------------------

The full sign-off of the 03303d9 RTL drew a new set and caught 23 of 30
(control 19 of 20). We went through its survivors by reading the RTL and
found one that a pin can show. ``coef_taken`` inverted makes the hold term of
that register ``!(coef_req_q && coef_taken)``, so a waiting coefficient access
sees its pending flag toggle every cycle. With two lanes a slot comes every 8
cycles, always on the same parity, so an access that first misses its slot
misses every slot until the tester runs dry. The interface specification says
that the SPI access takes the next peak issue slot. A coefficient read that
waits for a 16-peak backlog (about 1 us) misses its turnaround of 8 SPI bits.

``coef_reload`` now has eight coefficient reads in rows 8 to 15 of its third
frame, each started 20 to 90 pixel cycles after the line end before, so that
the address reaches the core while the next row's peaks are queued. The
values read in turn all differ, so a stale reply cannot pass. The run still
takes under half a second. With the mutant written by hand into a copy of the
RTL outside the repository (assertions removed, as Yosys reads it), three of
the reads fail, from a start of zeros and from all ones::

  ERROR at 393005.0 ns, step 5: SPI read of 4e02 returned 0000, expected fffa (mask ffff)
  ERROR at 395235.0 ns, step 5: SPI read of 4202 returned 0000, expected 0008 (mask ffff)
  ERROR at 397565.0 ns, step 5: SPI read of 4703 returned 0000, expected 0004 (mask ffff)

Then ``signoff run signoff/ple_core.toml --only mutants -j 3`` on 3b19f6e
(449 s) gave:

===================  ================  ================
run                  all modules       control logic
===================  ================  ================
03303d9, before      23 of 30 (77%)    19 of 20 (95%)
3b19f6e              24 of 30 (80%)    19 of 20 (95%)
bar                  85%               70%
===================  ================  ================

Why the others stay, by reading (not proved):

- Bit 11 of the merge child's word is refs bit 9, the same mutant as the
  "refs bit 9" row above. In the branch where both roots are resolved nothing
  is written, so the bit counts only for a child with 512 or more references.
  A segment's refs are its stored peaks plus its live children, and every live
  child holds at least one stored peak, so a child's refs never exceed the
  peaks stored in its tree. That is at most 31 rows of 16 and 15 more in the
  merging row, 511 in all.
- ``ready_q``, ``d_tap_q`` and the read-pointer synchronizer's ``sync_q``
  never reset. Signoff runs every mutant in Verilator, two-state, from all
  ones (from zeros when a run fails from all ones), so a check that the
  outputs are known after reset can never fire there, and the all-ones start
  is already a start from an unreset state. ``d_tap_q`` and ``sync_q`` load a
  reset value at every clock edge inside their reset, and each reset needs at
  least two edges of that clock to end. ``ready_q`` holds ``host_ready`` when
  its reset ends, but nothing reads it until the output FIFO has a word, which
  takes far longer than the two host edges after the datapath reset ends. Our
  four-state Icarus run would see none of them either, because every read of
  these registers is gated by a valid flag that the reset clears. No check was
  added.
- ``completion_merge_op`` with bit 1 of the constant inverted compares against
  ``OP_JOIN``. After a real merge ``second_write_valid`` already holds off the
  next match for that cycle, and two resolved roots change no row register,
  so the only effect is one stall cycle after each join. The linker then still
  takes a peak well within the tester's 8 cycles per peak, and the
  specification leaves the linker's cycle timing free.
- Map SRAM 3 in test mode and ``find_hop`` stuck at 1: as in the fourth run.

This draw can reach at most 24 of 30 with tests that the specification
supports, so the bar of 26 is not met and the miss stays pending. Coverage
was not rerun for this change.


Sixth run, SRAM access in test mode
-----------------------------------

We ran ``signoff run signoff/ple_core.toml --only mutants -j 4`` on bf3afce
first, to get this draw's survivors (554 s). It caught 23 of 30 (control 19
of 20). Next to the survivors of the fifth run, the draw holds
``tag_m3[3]`` stuck at 1 in the plane tester, and the read-pointer
synchronizer's ``sync_q`` was left undecided by its proof instead of being
proved equivalent, so both count as survivors here.

One of them can be shown. Every SRAM wrapper blocks its macro while
``test_mode`` is 1, so that scan shift never changes an array. The bench now
has its own model of RM_IHPSG13_1P_256x64_c2_bm_bist (``[[macro]]`` model at
both levels, with the kit model's behaviour) that fails the run on any
access while a bench flag says that ``test_mode`` has been 1 for 50 ns. The
flag falls before ``test_mode`` does, so the clock muxes switching at either
edge never fall inside it. The check holds for every 1P SRAM, so a
coefficient, map or peak-buffer SRAM enabled in test mode fails the run even
where the band valid bits hide what it stored. Note that the rule is the
wrappers' own. The specification defines no function in test mode and does
not state it.

The map SRAM 3 mutant was still not caught by the check alone. In the
existing test-mode window of ``reset_rst`` only band 0 is in use, which sits
in map SRAMs 0 and 2, and by the time ``test_mode`` rose the row's peaks had
all been scored. ``reset_rst`` now ends with a frame of 512 narrow empty rows
and 18 rows of peaks, which loads band 32's coefficients first. Row 527 has
16 lines 6.5 to 7 px apart at the end of its line, so some of its peaks are
still queued at the tester when ``test_mode`` rises at the line end (the
mutant's first access in test mode comes 0.3 us later). Their map reads fall
in test mode, the reset and read-back follow as in the first window, and
band 32's coefficients are read back. The run takes
2.3 s (1.4 s before), and the twelve runs take 20 s together. With the
mutant (``+signoff_mutant=6``, as its ``.log.cmd`` repeats it)::

  %Error: RM_IHPSG13_1P_256x64_c2_bm_bist.sv:50: Assertion failed in ple_tb.dut.u_core.u_scorer.u_map_sram_3.u_macro:  read of address 1 while test_mode is 1

On e0895f2, ``signoff run --only design,bench`` passes every run, and the
mutants run (593 s) gave:

==================  ================  ================
run                 all modules       control logic
==================  ================  ================
bf3afce, before     23 of 30 (77%)    19 of 20 (95%)
e0895f2             24 of 30 (80%)    19 of 20 (95%)
bar                 85%               70%
==================  ================  ================

Survivors, by reading the RTL (not proved):

==================================================  ==========================================
mutant                                              reason
==================================================  ==========================================
``d_tap_q`` never reset                             loaded with its valid flag, as before
``ready_q`` never reset                             no word within two host edges of reset
``sync_q`` of the read-pointer synchronizer         reloaded before the write side leaves reset
refs bit 9 of a merge child (bit 11)                at most 511 references, as before
``completion_merge_op`` constant bit                adds only a stall cycle after a join
``tag_m3[3]`` stuck at 1                            the tester is idle only at phase 0
``find_hop`` stuck at 1 (control)                   a found root's label and count are fixed
==================================================  ==========================================

- ``tag_m3[3]`` is the valid bit of the tester's last tag stage. Stuck at 1,
  the scorer merges a result in every cycle. A result at phase 0 restarts
  the best two, and the tester's phase wraps to 0 after the last plane and
  stays there while it is idle, so every real peak still starts from its own
  phase-0 result and the extra results are never sent.
- ``sync_q`` is reset together with the write side of the pixel FIFO by
  ``rst_pix_n``, which is released only after two ``cam_pclk`` edges. The
  first of them already loads ``sync_q`` from the reset ``meta_q``.
- ``find_hop`` as the condition of the label capture reloads
  ``find_label`` and ``find_count`` in every cycle after the find. The word
  can change after that only through a write to the root, and a released
  row's roots are resolved (frozen when the row is forced), so only their
  references change while the peak waits for its issue.

The bar of 26 is not met on the core's draw.

The chip's draw
~~~~~~~~~~~~~~~

The chip's draw comes from the whole RTL under ``ple_chip`` and shares few
mutants with the core's. We ran ``signoff run signoff/ple_chip.toml --only
mutants -j 4`` on e0895f2 (718 s), which has the SRAM test-mode check, and it
caught 22 of 30, the figure of the third pass. The one SRAM enable drawn
here (coefficient SRAM 2 enabled in test mode) fails on the new check in
the band-32 window. The figure did not move, so the coefficient read-back
probably caught it before. One survivor could be shown.
``~cut_q`` stuck at 1 in the pixel FIFO's write enable lets a row that the
FIFO has cut resume once there is room. In ``r7_truncate`` the core clock
stops from the tail of row 3 to the middle of row 4, and row 4 is dropped
whole, but its pixels after the restart held no peak. Row 4 now has a spot
at column 330, which only the mutant lets through. By hand
(``+signoff_mutant=8`` with the chip run's bench)::

  ERROR at 1108728.8 ns, step 9: segment 7 peak 32 word 0: got 8e00 (unlabeled 1, u 3584) fs 0, expected 0281 (unlabeled 0, u 641) fs 0
  ERROR at 1108743.8 ns, step 9: segment 7 peak 32 word 1: got 0100 (row 4, label 0, provisional 0, gap 0) fs 0, expected 0140 (row 5, label 0, provisional 0, gap 0) fs 0

``signoff run --only design,bench`` passes every run on 1989cd6 at both
levels, and the mutants run on it (675 s) gave:

==================  ================  ================
run                 all modules       control logic
==================  ================  ================
e0895f2             22 of 30 (73%)    18 of 20 (90%)
1989cd6             23 of 30 (77%)    18 of 20 (90%)
bar                 85%               70%
==================  ================  ================

Survivors, by reading the RTL (not proved):

=====================================================  ==========================================
mutant                                                 reason
=====================================================  ==========================================
``d_tap_q`` never reset                                as at the core
``queue_row`` never reset (peak buffer)                written at each claim before it is read
``bit_count_q != 6'd40`` constant bit 4 (SPI)          bits past 39 decide nothing
frame-end entry data bit 2 (camera port)               the extractor uses only the entry's kind
core clock mux test input stuck at 0                   stops clk_core in test mode only
``busy_cycles_hi_q[6]`` stuck at 0                     needs 2^22 busy cycles (31 ms)
``release_id == i`` constant bit 3 (free view)         one cycle early free of one id pair
prev ``first_row`` kept on a merge (control)           not analysed in this round
``pop_allowed`` stuck at 1 (control)                   not analysed in this round
=====================================================  ==========================================

- The SPI bit counter stops at 40, and the mutant lets it run on to 56.
  Every decision in the shift logic is taken below bit 40, and the 6-bit
  counter wraps in neither case, so the frame decodes the same.
- With the core clock mux's test input at 0, clk_core stops while
  ``test_mode`` is 1. The bench checks no host word in test mode, and
  ``rst_n`` clears the core before functional cycles resume. The scan shift
  simulation on the netlist covers the test clock.
- The free view shows a released id in the search one cycle before the free
  map has it. The mutant shows the release of id i^8 as a release of i for
  that one cycle, which matters only when an allocation in that cycle would
  take one of the two.
- ``pop_allowed`` stuck at 1 lets peaks leave the queue while the linker's
  input FIFO is full, while eight items are in flight, before the map
  buffers swap after a frame start, and while the scorer clears a band. A
  probe with a backlog of 16 peaks before a band-opening row end and a peak
  at column 4 of the next row, one cycle of blanking apart, passed with the
  mutant. A test will need a peak that pops while one of these holds and a
  map or linker result that differs for it.

The bar of 26 is met at neither level, so both misses stay in
signoff/pending with their figures. Coverage was not rerun, and gatesim was
not run with the new SRAM model, because this worktree has no netlists.


Seventh run, rules on the segment table and test-mode clocks
------------------------------------------------------------

Most survivors of the sixth run change only internal state that no host
word shows, so we looked at what the bench can check inside the design.
Sign-off's bench may not reach inside ``dut``, and gatesim runs the same
bench on netlists, where the RTL's register names are gone. What the bench
does see inside is the SRAM pins, through its own macro models, which stay
in the netlists. The runs are also two-state. Sign-off builds the bench with
``--x-initial unique`` and repeats every mutant run from all ones
(``+verilator+rand+reset+1`` in each ``.log.cmd``), so there is never an X
to find, and a register that is never reset already starts from a stale
value. A check of register values after each reset was therefore not
added, and the never-reset survivors (``d_tap_q``, ``ready_q``, ``sync_q``,
``queue_row``) stay, for the reasons given in the earlier runs.

Checks added:

- The segment table model holds every port A write to the rules of the
  specification (Segment linking and labels). Ids are tracked as live from
  their allocation until a write leaves them closed with refs 0, and the
  bench reports each release of ``rst_n`` and of the datapath soft reset,
  after which every id is free. A free id may only be written as a new root
  with refs 1, a closed id never reopens or gains a reference, a resolved
  root keeps its parent, label and count, only a root is marked resolved,
  refs stay within the peak buffer's 512 entries, and id 0 and the spare
  bits are never written.
- The bench checks ``host_clk`` in test mode (specification, Clocking).
  With ``scan_clk`` on every root and ``scan_en`` low, the divider runs on
  ``scan_clk``, so ``host_clk`` must change in every ``scan_clk`` cycle.
  Shift cycles are left out, because the divider is a scan flop in the
  netlist.
- ``tolerance`` has a frame start behind a tester backlog. A frame that ends
  with 16 peaks 6.5 to 7 px apart is followed within a few pixel cycles by
  one whose first peak must wait for the buffer swap and is scored against
  an empty cell. Read before the swap, the map written two frames before
  would make another plane near.
- ``r1_meeting`` has a merge that moves the tree's first row back (X from
  row 0 meets the left branch of Y from row 4). Y's right branch goes on
  alone, so X's rows 0 to 3 must wait for the vote of band 1. With Y's first
  row they would leave at once, unlabeled.

Each check was seen to fail on a copy of the RTL outside the repository,
with the RTL's assertions removed as the mutants run reads it, and every
run passes on the RTL from zeros, from all ones and from a random start.
The rule on resolved children was seen to fail on the chip run's own
mutated RTL (``+signoff_mutant=106``, from all ones).

===================================================  ==============================================
bad copy                                             first failure
===================================================  ==============================================
free view takes ``release_id ^ 8`` for every id      a closed id reopens at id 9 (``id_recycle``)
                                                     and three more runs
merge rewrite of prev entry 1 off (chip mutant 106)  a child is marked resolved at id 31
                                                     (``id_recycle``)
core clock mux test input at 0 (the survivor)        host_clk stays 0 over a scan_clk cycle
                                                     (``reset_rst``)
``pop_allowed`` at 1 (the survivor)                  row 0 label 2, expected 1 (``tolerance``)
prev ``first_row`` kept on every merge               row 0 unlabeled, expected label 5, provisional
                                                     (``r1_meeting``)
join writes spare bit 0                              spare bits are not 0 (11 runs)
reference release takes 2                            refs exceed the peak buffer's 512 entries
                                                     (12 runs)
reference release adds 1                             a closed id gains a reference (12 runs)
alone peak writes id 0                               id 0 is written (``id_recycle``)
new root with refs 2                                 a free id is written other than as a new root
                                                     with refs 1 (12 runs)
===================================================  ==============================================

The rule on a resolved root fired on the ``release_id`` copy in
``workload``::

  segment table: a resolved root changes its parent, label or count at id 6, old word parent 6 label 5 count 1 closed 0 resolved 1 refs 1, new word parent 6 label 7 count 1 closed 0 resolved 1 refs 1

No host word showed that copy in any run.

Two of the bad copies are wider than the drawn mutants. The drawn
``release_id`` mutant inverts the constant for one id of the loop only
(id 183 is shown free when id 191 is released), and the drawn merge
mutant switches off the rewrite of prev entry 1 alone, root and first row
together. Entry 1 is never read by a later peak of the merging row,
because a peak that merges on entries 0 and 1 leaves no room within 2 px
for another. What it does change is the row end, which finds the merged
child in prev and closes it again with resolved set, and the new rule on
resolved children catches that. The ``r1_meeting`` case stays, because it
covers the first row of every entry and is the only test of it.

Survivors that stay, by reading the RTL (not proved):

- The free view's compare of ``release_id`` with 183, whose constant bit 3
  makes it 191 (chip). Id 183 shows free for the one cycle in which id 191
  is released, and 191 stays hidden for that cycle. That is seen only when
  every id up to 183 is in use at that moment and an allocation takes that
  cycle's search result. No run comes near it, and a case for it would have
  to set the linker's id order and cycle timing from outside, which the
  model cannot predict.
- ``busy_cycles_hi_q[6]`` (chip) is bit 22 of the busy count, which needs
  2^22 busy cycles (31 ms). The bench simulates about 0.37 ms per CPU
  second, so one such run would take about 85 s against the 40 s that all
  twelve runs may take. The counter can only be cleared, not loaded. A
  comparison of its low bits against the bench's own count would not show a
  stuck bit 22, so none was added.
- Refs bit 9 of a merge child (core) stays below the new bound of 512 and
  is still reached only by a child of 512 references.
- ``completion_merge_op`` and ``find_hop`` (core) change no SRAM write, so
  the segment rules do not see them.
- The never-reset registers at both levels, the SPI bit counter's stop
  value and the frame-end entry's data bit (chip), as in the sixth run.

The rules do not check that an allocation takes the lowest free id. The
search sees a release one or two cycles after its table write, so that
check would depend on the linker's cycle timing, which the specification
leaves free.

Then ``signoff run --only mutants -j 4`` on 8a43e81 at both levels (core
484 s, chip 515 s) gave:

=========================  ================  ================
run                        all modules       control logic
=========================  ================  ================
ple_core, 029d604 bench    25 of 30 (83%)    19 of 20 (95%)
ple_core, 8a43e81          25 of 30 (83%)    19 of 20 (95%)
ple_chip, 029d604 bench    23 of 30 (77%)    18 of 20 (90%)
ple_chip, 8a43e81          24 of 30 (80%)    20 of 20 (100%)
bar                        85%               70%
=========================  ================  ================

The 029d604 rows are the bench before this round, run with today's
sign-off on the same draw. At the core it gives 25 where the sixth run
had 24, because ``tag_m3[3]`` stuck at 1 is now proved equivalent and
leaves the draw. The new checks catch no mutant of the core's draw, and
its five survivors are those listed above. At the chip they catch the
clock mux (``reset_rst``), ``pop_allowed`` (``tolerance``) and the merge
rewrite of prev entry 1 (``id_recycle``).
Its six survivors are the never-reset ``d_tap_q`` and ``queue_row``, the
SPI bit counter's stop value, the frame-end entry's data bit,
``busy_cycles_hi_q[6]`` and the free view's compare with id 183.

``signoff run --only design,bench`` passes at both levels on 8a43e81, and
the twelve runs take 22 s of CPU together (20 s before). The bar of 26 is
met at neither level, so both misses stay in signoff/pending. Gatesim was
not run with the new checks, because this worktree has no netlists. The
``host_clk`` check leaves shift cycles out for that reason, and the segment
rules read only the SRAM pins, which the netlists keep. Coverage was not
rerun.


Eighth run, long SPI frames and an id freed below a full table
---------------------------------------------------------------

We first ran ``signoff run signoff/ple_core.toml --only mutants -j 3`` on
f2f5794 to see this draw on the bench as it stood (788 s). It caught 25 of
30 (control 19 of 20). ``tag_m3[3]`` stuck at 1 was proved equivalent
again, as in the seventh run, while the core's fourth-pass sign-off had it as
a survivor, so the proof of that mutant ends within its minute in some runs
and not in others. Its replacement in the draw (``reply_toggle_q`` stuck at
0 in the SPI slave) is caught.

We then read each survivor of the fourth-pass draws again:

- Core, bit 11 of ``compare_second_data`` after ``if (x_word[RESOLVED_BIT]
  && y_word[RESOLVED_BIT])``. Yosys puts the branch under the ``if`` on pin
  B of its ``$mux`` (seen on a small module read with ``read_slang`` and
  ``proc``). The mutant therefore clears the bit only where both roots are
  resolved, and there ``compare_second_valid`` is 0, so ``second_write_data``
  never loads it. No input shows it. The fifth run took it for refs bit 9 of
  a merge child, which is the other branch.
- Core, ``completion_merge_op`` with bit 1 of the constant inverted. The
  ``$eq`` compares the 4-bit ``compare_op`` with the 2-bit constant 11, so
  the mutant compares with ``OP_JOIN``. The register feeds only
  ``merge_busy``, which holds back the next ``match_load``. The mutant adds
  one hold cycle after every join and drops the one after a merge that keeps
  two resolved roots apart. That completion writes only the current-row
  entry, and a match reads only the previous row and ``hit``, so the match is
  the same one cycle earlier. A compare cannot be in flight beside a merge,
  because ``merge_busy`` holds every match from the merge request to its
  completion. What is left is one cycle per join, against a tester that
  sends a peak every 8 cycles, and the specification leaves the linker's
  cycle timing free.
- Core, ``tag_m3[3]`` stuck at 1. Bit 3 is the valid bit of the tag, not a
  plane bit. The tester's phase is 0 whenever it is idle, because it wraps
  from the last phase as ``busy`` falls, and a phase-0 result restarts the
  scorer's best two. A real peak's results arrive in 8 consecutive cycles
  from phase 0, so the extra results never reach a score. With four lanes
  the last phase is 3 and the same holds. The mutant is equivalent in every
  state reachable from reset.
- Chip, the SPI bit counter stopping at 56 instead of 40. Every decision of
  the shift logic uses a count below 40 (0, 2, 15, 23, 31, below 32, and 24
  to 38), and from reset the count never passes the stop, so the two stops
  decode every frame the same. The rule that bits after the last one are
  ignored (interface, SPI) was tested only with a frame of 48 edges,
  which does not reach the 6-bit wrap.
- Chip, bit 2 of the frame-end entry's data. The pixel FIFO rewrites only
  line-end entries, its overflow count reads only line ends, and the
  extractor reads data only from pixel entries. No output depends on it.
- Chip, the free view's compare of ``release_id`` with 183, which the
  mutant makes 191. Id 183 shows free in the cycle after id 191's release
  is registered. That gives 183 away only if no lower id is free then and
  an allocation takes that cycle's search result.

Tests added:

- ``reset_spi_bits`` sends a write frame and a read frame of 128 edges,
  each with a second access from edge 64 on. The write frame writes W_MIN
  and then THRESHOLD, and the read frame reads W_MIN and then THRESHOLD.
  Only the first access may be served, and ``spi_miso`` must stay 0 outside
  edges 24 to 39.
- ``id_recycle`` ends with a 62-row frame of seven one-row segments per row
  and three vertical lines that never resolve (from rows 0, 27 and 29).
  Rows 0 to 26 take ids 1 to 190 and are forced out at row 30, rows 31 to
  56 take the low ids again, and row 27, whose leftmost new segment has id
  191, is forced out at row 57. Id 191 is then the first id freed, while
  every id below 184 is in use. Four new segments at the start of row 58
  are linked in the cycles around that free. The generator checks in the model that ids 1 to 183 are in use when
  191 is freed. The segment table rules (specification, Segment linking and
  labels) do the checking in the bench.

Each test was seen to fail on a copy of the RTL outside the repository,
with the RTL's assertions removed, from all ones with ``+verilator+seed+1``
as sign-off runs it. Both runs pass on the RTL from zeros, from all ones
and from a random start.

============================================  ==============================================
bad copy                                      first failure
============================================  ==============================================
SPI bit counter without its stop              ``reset_spi_bits``: the second write of a
(wraps after 64 edges)                        128-edge frame lands, and the second read
                                              drives ``spi_miso``
SPI bit counter stopping at 56 (the drawn     passes, as read above
mutant)
free view compares 191 for id 183 (the        ``id_recycle``: a closed id reopens at id 183
drawn mutant)
============================================  ==============================================

::

  ERROR at 438148.8 ns, step 6: SPI read of 0003 returned 0031, expected 0020 (mask ffff)
  ERROR at 442188.8 ns, step 6: spi_miso is 1 before edge 98, outside the read data bits
  segment table: a closed id reopens at id 183, old word parent 183 label 0 count 0 closed 1 resolved 1 refs 1, new word parent 183 label 1 count 1 closed 0 resolved 0 refs 1

The ``id_recycle`` case depends on the linker's cycle timing. With the four
peaks of row 58 starting anywhere from column 15.75 to 17.5 the mutant is
caught, and outside that window it is not. The case uses 16.5. A change to
the linker's timing would move the window without failing the run on the
RTL, so the case would then stop catching the mutant silently.

``signoff run --only design,bench`` passes every run at both levels on
d1021a7. The case adds 156 us of simulated time to ``id_recycle`` (2362 us
against 2206 us) and 17 us to ``reset_spi_bits``. The twelve runs took 16 s
of CPU together in the chip's bench run and 29 s in the core's, which ran
while the machine was loaded by other jobs. Then ``signoff run --only
mutants`` on d1021a7 gave:

=================================  ================  ================
run                                all modules       control logic
=================================  ================  ================
ple_core, f2f5794 (``-j 3``)       25 of 30 (83%)    19 of 20 (95%)
ple_core, d1021a7 (``-j 4``)       24 of 30 (80%)    19 of 20 (95%)
ple_core, d1021a7 (``-j 3``)       24 of 30 (80%)    19 of 20 (95%)
ple_chip, fourth-pass sign-off     24 of 30 (80%)    20 of 20 (100%)
ple_chip, d1021a7 (``-j 4``)       25 of 30 (83%)    20 of 20 (100%)
bar                                85%               70%
=================================  ================  ================

The core's runs took 583 s and 794 s, the chip's 635 s. The core's draw is
the same in all three runs. None of the new tests touches its survivors,
and the figure moves between 24 and 25 only with the proof of
``tag_m3[3]``, which ended in the run on f2f5794 and not in the two on
d1021a7. At the chip, the ``id_recycle`` case catches the free view's
compare with 183 (mutant 29), which brings it to 25.

Survivors, by reading the RTL (not proved):

=====================================================  ==========================================
mutant                                                 reason
=====================================================  ==========================================
``d_tap_q`` never reset (both levels)                  loaded with its valid flag, as before
``ready_q`` never reset (core)                         no word within two host edges of reset
``sync_q`` of the read-pointer synchronizer (core)     reloaded before the write side leaves reset
``queue_row`` never reset (chip)                       written at each claim before it is read
bit 11 of ``compare_second_data``, both resolved       never loaded, ``compare_second_valid`` is 0
(core)
``completion_merge_op`` compares with ``OP_JOIN``      one hold cycle per join, no data change
(core)
``tag_m3[3]`` stuck at 1 (core, when not proved)       idle results are phase 0 and restart
``find_hop`` stuck at 1 (core, control)                a found root's label and count are fixed
SPI bit counter stops at 56 (chip)                     every decision is below 40
frame-end entry data bit 2 (chip)                      no reader of a frame-end entry's data
``busy_cycles_hi_q[6]`` stuck at 0 (chip)              needs 2^22 busy cycles (31 ms)
=====================================================  ==========================================

The compare-data bit, the SPI stop value and the frame-end data bit change
no output under any input from reset, and ``tag_m3[3]`` changes none from
any reachable state, so no test can catch them. Each level's draw can
therefore reach at most 25 of 30 with the tests that the specification
supports, one short of the bar, and both misses stay in signoff/pending.
Gatesim was not run, because this worktree has no netlists, and coverage
was not rerun.


Queue merge survivors of the chip's draw on the current design
--------------------------------------------------------------

The chip's sign-off of the current design (RTL of 4bbf81d) left three
control mutants of the peak queue's merge logic alive. We wrote each one by
hand into a copy of the RTL outside the repository, with the RTL's
assertions removed as the mutants run reads it, and ran the bench on it.

``write_select_q[7]`` inverted in ``write_end`` makes a frame-end merge
rewrite the kind and truncated flag of entry 6 whenever entry 6 is not the
tail, and skip it when it is. ``r7_truncate`` passed on it, because its
frame-end merges found entry 6 free or holding a row end. The run now ends
with 17 frames in which rows 13 and 16 end with 13 and 12 peaks 6 px apart,
each followed by empty one-cycle lines. The end of row 15 opens band 1 and
merges into row 14's, and the frame end merges into row 17's, each while
the last peaks of the row before still wait for the tester. Each frame
writes 43 entries, so the merges move by 11 entries from frame to frame and
meet every entry both as the tail and behind it. Plane 5 of band 0 has a w
that rises with the row, and band 1 holds planes 2 and 5 over a map of 1200,
so a peak tested at a pushed row or a band that a merge failed to open
shows in its depth or label. On the mutant, from zeros, all ones and a
random start::

  ERROR at 2346731.2 ns, step 31: segment 32: 6 words missing after 60000 ns, next expected 059e (unlabeled 0, u 1438)

Entry 6 held a waiting peak of row 16, which left the queue as a frame end.
Two peaks of that row never reached the host, and the next frame's first row
carried the gap flag. Copies with entry 6's tail term stuck in each of the
four merge enables gave:

====================================  ===================  ===================================
entry 6's tail term                   old ``r7_truncate``  new ``r7_truncate``
====================================  ===================  ===================================
kind enable, inverted (the mutant)    passes               6 words missing, step 31
kind enable, stuck at 1               passes               6 words missing, step 31
row enable, stuck at 1                passes               depth 13107, expected 13797
band enable, stuck at 1               fails, step 29       fails, step 29
band enable, stuck at 0               passes               row 16 label 2, expected 5
last-row enable, stuck at 1           passes               u 1086, expected 1342
last-row enable, stuck at 0           passes               row 1021 label 2, expected 5
row enable, stuck at 0                passes               passes
kind enable, stuck at 0               passes               passes
====================================  ===================  ===================================

The stuck-at-0 rows leave the merged tail of entry 6 unwritten. The
last-row bit counts only at the end of row 1023, so ``r7_truncate`` also
ends with 17 truncated frames of 1024 one-cycle lines whose row 1021 holds
16 and then 15 peaks of band 63. The end of row 1023 merges into row 1022's
while they wait, and the pixel reset truncates the frame after row 1023
has ended, which drops no band. The empty lines merge alike in every
frame, so each frame of 15 peaks moves that merge back by one entry, and a
merge that leaves out the last-row bit leaves band 63 filling, to be
dropped by the truncation::

  ERROR at 2531756.2 ns, step 32: segment 52 peak 0 word 1: got ff48 (row 1021, label 2, provisional 0, gap 0) fs 0, expected ff54 (row 1021, label 5, provisional 0, gap 0) fs 0

A row end that keeps the earlier empty row's number decides only the
linker's releases and forced releases at that row end, and after an empty
row every segment is closed, so it changes no host word in these frames.
A frame end lost after rows whose segments have all closed and been sent
changes none either. The sign-off's summary names the second survivor only
as ``write_select_q[7]`` stuck in a merge write enable, so which of these
rows it is was not known here.

``tail_kind_q == KIND_ROW_END`` stuck at 1 in ``merge_frame_end`` survives
the new scene. By reading the RTL, the term decides only when a frame end
is pushed with ``tail_empty_q`` set and a tail that is not a row end.
``tail_empty_q`` is taken from bit 7 of every accepted item's u. A frame
start's u has that bit at 0 and row-end merges into it leave it there, so
the tail is then a peak whose column has bit 3 set, or a merged frame end.
The extractor pushes the row end of every row with pixels before its frame
end, truncated rows included (specification, Frame end and truncation),
and a frame end only inside a frame, so a frame end follows a row end or a
frame start and never a peak or another frame end. The extractor and the
queue share the datapath reset. A k-induction of the queue alone, outside
the repository, with the formal environment's stream rules, that rule on
frame ends, and the queue's own assertions assumed (``make formal-queue``
checks them to 64 cycles), proves that a frame end pushed with
``tail_empty_q`` set finds a row end at the tail. Without the rule on frame
ends it fails at step 4, on a frame end pushed right after a peak whose u
has bit 7 set. No test can catch this mutant.

Long-standing survivors of the chip's all-modules draw, read again on this
RTL:

- The SPI bit counter stopping at 56 instead of 40. The counter is cleared
  while ``spi_cs_n`` is high and while the core is in reset, and from there
  it never passes its stop. Every compare of the shift logic (0, 2, 15, 23,
  31, below 32, 24 to 38) takes the same branch at 40 as at 41 to 56, so a
  frame of any length decodes the same.
- Bit 2 of the frame-end entry's data. The extractor reads entry data only
  from pixel entries, and the pixel FIFO rewrites line ends and reads bit 0
  of line ends alone, so no unit reads a frame-end entry's data.
- ``busy_cycles_hi_q[6]`` stuck at 0, bit 22 of BUSY_CYCLES. The tester
  counts 8 busy cycles per tested peak, so the bit needs 524,288 tested
  peaks, 31.5 ms of simulated time with the tester never idle. The bench
  runs about 1.2 ms of simulated time per CPU second (``r7_truncate``: 2.90
  ms in 2.4 s), so that run alone would take at least 25 s, against 40 s for
  all twelve runs, which take 12 s now. The counter can only be cleared.

No scene was added for these four. ``r7_truncate`` takes 2.4 to 2.9 s
(1.9 s and 2.22 ms of simulated time before, 2.90 ms now), the other runs'
files are unchanged, and all twelve runs pass on the RTL (12 s together).
``signoff run signoff/ple_core.toml --only bench`` passes (18 of 18 items),
and the ECO bench passes 18 of 18. No mutants run of the sign-off command
was made with the new scenes.

Latched counter halves after a reset or a clear
-----------------------------------------------

A reset value of all ones for ``busy_cycles_hi_q`` (the ``rst_n`` branch of
the counter block in ``ple_register_file.sv``) passed every run. The
specification's register table gives PEAKS_TESTED_HI and BUSY_CYCLES_HI as 0
after ``rst_n`` or COUNTER_CLEAR until _LO is read, but every run read a
_HI register only right after its _LO, which loads it. The bench cases now
read both _HI registers before their _LO (``check_latched_halves`` in
tests/cases/gen_cases.py) after each of the three ``rst_n`` pulses of
``reset_rst`` and after the COUNTER_CLEAR of ``reset_datapath``. Only
those two cases changed when all cases were written again.

We ran ``signoff run signoff/ple_chip.toml --only design,bench`` on copies
of the RTL with one line changed at a time:

===========================================  ========================
line changed to ``<= '1``                    result
===========================================  ========================
none                                         bench 18 of 18
``busy_cycles_hi_q``, ``rst_n`` branch       ``reset_rst`` fails
``busy_cycles_hi_q``, COUNTER_CLEAR branch   ``reset_datapath`` fails
``peaks_tested_hi_q``, ``rst_n`` branch      ``reset_rst`` fails
``peaks_tested_hi_q``, COUNTER_CLEAR branch  ``reset_datapath`` fails
===========================================  ========================

::

  ERROR at 291496.2 ns, step 3: SPI read of 0023 returned ffff, expected 0000 (mask ffff)
  ERROR at 397087.0 ns, step 4: SPI read of 0023 returned ffff, expected 0000 (mask ffff)

The first line is from ``reset_rst`` with the ``rst_n`` branch changed. It
fails again after each scan-mode reset (steps 8 and 13). The second is
from ``reset_datapath`` with the COUNTER_CLEAR branch changed. The ECO
bench (``make eco-bench``) writes the old cases again from the patched
model and passes 18 of 18. No mutants run of the sign-off command was made
with these cases.

A weakness remains. The counts in these runs stay below 65,536, so each _HI
register already holds 0 when the reset or the clear comes. The new reads
therefore catch a reset or clear value other than 0, but not a latch that
loses its reset or its clear and keeps its value: a copy with the ``rst_n``
line of ``busy_cycles_hi_q`` removed passes 18 of 18. Catching that needs
BUSY_CYCLES above 65,535 before a reset, about 8,200 tested peaks or 0.5 ms
of simulated time with the tester never idle, and for PEAKS_TESTED 65,536
tested peaks (3.9 ms). No such run was written.
