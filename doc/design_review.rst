Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below came with a failing case, was
checked against the plan and the kit's data, and was fixed in the plan. A
second review of the plan gave R10 and R11. Its other cases, ids lost at merges
and links across dropped rows, were already handled by the specification. The
last column names the test or run that covers it; the testbench runs are the
``+test=`` names of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With 16 lines linking every row, the output stage reads a root on port B
       in the cycle in which the linker writes its vote on port A. The macro has
       no conflict handling, so port B reads undefined data.
     - high
     - Port A performs every write and read-modify-write as one serialized
       stream, port B only reads, and a read of an address that port A writes in
       the same or the previous cycle takes port A's data.
     - Bench model of the segment-table macro asserts on any same-cycle
       cross-port access to one address; run ``r1_meeting`` (dense linking and 28 merges).
   * - R2
     - A laser line crossing every row never closes, so every row waits 32 rows,
       a slot is refilled before it drains, and a short host pause overwrites
       unsent peaks.
     - high
     - A segment resolves when it closes or its vote reaches the vote margin. A
       row is forced out at 30 rows. A slot is rewritten only after it is sent;
       otherwise the new row is dropped, counted and flagged as a gap.
     - Runs ``host_pause`` (short and long pauses, and frame starts behind
       unsent rows with the host ready) and ``id_recycle`` (id recycling,
       forced rows).
   * - R3
     - After a reset, frame 0 reads a depth-map buffer that nobody wrote and
       locks in a wrong plane.
     - high
     - A valid bit per band and buffer, cleared by every reset and by a
       truncated frame, set when the band is cleared. An invalid band reads as
       empty.
     - Runs ``reset_rst`` and ``reset_datapath`` check the first two frames
       after the reset against the model.
   * - R4
     - A read frame whose first 4 bits fall in reset leaves 36 bits that decode
       as a write of 0x0000 to 0x0010.
     - high
     - After ``rst_n`` the SPI logic stays in reset until ``spi_cs_n`` has been
       seen high.
     - Run ``reset_spi_bits``: ``rst_n`` ends at each bit of a frame and no
       register changes.
   * - R5
     - A pixel-side reset at row 600 drops the rest of the frame; the core never
       sees its end and links the next frame to it.
     - high
     - A frame start that finds a frame open, a pixel-side reset or a lost frame
       end truncates the frame: segments close, the buffer drains, unfinished
       bands become not valid, and the truncation is counted.
     - Runs ``reset_pixel`` and ``r7_truncate`` (``cam_pclk`` stopped mid
       frame).
   * - R6
     - A coefficient load during frames lets a peak use a new a with old b, c
       and d.
     - medium
     - a, b and c are staged and the whole word is written with d. An SPI access
       takes the next peak issue slot.
     - Run ``coef_reload`` (the model applies each word after the row in which
       d was written).
   * - R7
     - A peak without a candidate leaves as plane 0 with no depth, which the host
       cannot tell from a real plane-0 peak.
     - medium
     - Word 0 carries an unlabeled bit, and a depth of 0 means no depth.
     - Run ``r7_truncate``.
   * - R8
     - host_ready setup: 15 - 9.8 - 4.45 - 0.71 - 0.25 - 0.2 = -0.41 ns at the
       slow corner before any wire.
     - high
     - ``host_clk`` leaves straight from the divider and the clk_host branch to
       every host register is about 1 ns late by design.
     - Chip timing at the slow corner in sign-off and in the flat timing run.
   * - R9
     - With one supply pair per side, at most one I/O supply pad sits beside the
       19 host outputs switching 10 pF.
     - medium
     - East takes VDD, IOVDD and IOVSS, the east half of the north side takes
       IOVDD and IOVSS, and the south takes the second VSS.
     - Pad list in the integration notes; chip IR and current-density run.
   * - R10
     - Map value 1000, plane 2 at w = 1400 and plane 9 at w = 1100, tolerance
       50. Neither is within the tolerance, yet plane 9 wins by its distance to
       a depth from the last frame and is written back to the map.
     - medium
     - Distance ranks only the candidates within the tolerance, nearest first.
       The others follow by plane number, as in an empty cell.
     - Model self-test; run ``tolerance`` scores the same peaks under three
       tolerances, each giving another choice.
   * - R11
     - A line without votes is frozen at row 30 with count 0, and a line that
       voted plane 0 up to the vote margin is resolved. Both have label 0. When
       they meet, the voted root became the child, and its released rows left
       labeled or unlabeled depending on when the output stage found them.
     - medium
     - Two resolved roots never merge, so a resolved root stays a root and
       keeps its vote. The linker asserts that no write changes a resolved
       root's parent, label or count.
     - Run ``r1_meeting``, whose meetings of resolved roots with one label trip
       the assertion if they merge, and run ``host_pause`` (votes against a
       resolved label, sent with and without a pause).

Review of the per-plane tolerance ECO
-------------------------------------

The ECO plan changes the scorer's candidate path, so it was reviewed in the
same way before the patches were written, by a reviewer who had only the
requirements, the specification and the ECO plan. Every finding came with a
failing case and was fixed in the ECO sections of the specification and the
interface and in eco/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With the choice registered one stage ahead (the fallback), a write
       applied as the key stage takes phase 7 of peak n is missed by the
       choice registers, which take peak n+1's phase 0 at the same edge. Peak
       n+1 is ranked with a mix of old and new entries.
     - medium
     - The fallback moves the apply condition to the stage that feeds the
       choice registers, so both sides of the edge belong to one peak.
     - Not built, since the fallback is not taken. The scorer's entry
       assertion would check the moved condition.
   * - E2
     - A write of 0x0013 during ``CONTROL.datapath_reset`` and a read of
       0x0006 during it have no stated outcome. With the new flops on the
       scorer's datapath reset the write is lost and the read returns 0.
     - medium
     - The pending bit, the read-back register, the entry select and the
       reply flag take ``rst_n`` alone, and tolerance accesses behave during
       either soft reset as at any other time.
     - Run ``eco_soft_reset`` (cases A and B, both soft resets).
   * - E3
     - After a write of 0 to 0x0006, a read of 0x0010 gives 0x0000 on both
       designs, so a host cannot tell them apart that way.
     - low
     - The host writes a non-zero value to 0x0011 and reads it back.
     - Run ``eco_entries``.
   * - E4
     - An RTL that applies a write at once, without waiting for the peak's
       last plane, passes every planned test, because tests write only
       between rows.
     - medium
     - A sweep of 0x0006 writes across a row of peaks in which a mixed set of
       entries gives a third result. Every peak must match all-old or all-new
       entries, with exactly one switch. Assertions in the scorer bound the
       wait and check that the entries change only at a peak boundary.
     - Run ``eco_sweep``, seen to fail on an RTL copy that applies at once.
   * - E5
     - Row r with 16 peaks in its last 90 px is still being ranked about
       600 ns after ``cam_lv`` falls, so a write whose edge 31 comes 100 ns
       after it reaches the last four peaks of row r, against the model.
     - medium
     - The window is given at the ports: edge 31 at least 2 us after
       ``cam_lv`` of row r falls and 255 ns before row r+1 rises, from a
       derivation in the specification (the linker's share is an estimate).
     - Run ``eco_window`` (writes at both edges of the window), seen to fail
       with the write 100 ns after ``cam_lv`` falls.
   * - E6
     - Copying the fan-in cones of the changed key registers re-places the
       key stage's distance logic, about 250 cells, and the register file's
       reply cone. Those cells were neither counted nor timed, and the
       register file's cells had no agreed place.
     - medium
     - The copied cones are counted and timed as new paths, the cells added
       are taken from a synthesis of the patched RTL, and the register file's
       cells go beside ``u_regs`` in both documents.
     - ``make eco-synth`` against ``make core-synth``, with the copied cones
       counted in both netlists. Timing and the free area beside ``u_regs``
       wait for the ECO database.
   * - E7
     - Splicing the register file's five flops between two clk_spi flops of
       the SPI slave puts clk_core flops between clk_spi flops with no lockup
       latch, a hold risk in shift mode.
     - low
     - Both segments are spliced between two neighbouring clk_core flops of
       one chain, or get a lockup latch at each crossing. The chain grows to
       1,334 or 1,339 flops.
     - Scan shift simulation on the ECO core after its four rounds
       (``make scan-shift`` on that database, before its route, which
       changes no chain): 8 chains of 1,199 to 1,334 flops, every bit
       intact and known (run record 'Fifth and sixth timing ECO passes, and
       the tolerance ECO's route').
   * - E8
     - One ``sg13g2_mux4_1`` and one ``sg13g2_mux2_1`` per bit have five data
       inputs and cannot make the lane's 8-way choice.
     - low
     - Two ``sg13g2_mux4_1`` and one ``sg13g2_mux2_1`` per bit, two levels.
     - Text fix. Synthesis of the patched RTL maps the choice itself.

Review of the marker merging in the peak queue
----------------------------------------------

The peak queue's marker merging changes what the scorer and linker receive,
so it was reviewed after the change by a reviewer who had no part in it and
got the requirements, the specification and the RTL. Every finding came with
a failing run of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A frame of 1024 rows, row 1022 with peaks in band 63 and row 1023
       empty, truncated by the pixel reset just after row 1023 ends while
       row 1022's peaks are still queued. The frame end replaces row 1023's
       row end, the scorer never sees the end of row 1023, which closes the
       filling band, and it marks band 63 not valid. The next frame's peaks
       in band 63 are scored against empty cells (label 2, depth 16777 where
       the specification gives label 5 and depth 13981).
     - medium
     - Row ends carry whether row 1023 has ended, through every merge, and
       the scorer closes the filling band on that flag at a row end, a frame
       start or a frame end.
     - Run ``r7_truncate`` (its last scene), seen to fail on the RTL before
       the fix.
