Per-plane tolerance ECO: patches, tests and synthesis
=====================================================

The ECO's RTL, model and testbench changes are patches in eco/, applied by
``make eco-rtl`` to copies in build/eco/. We ran the frozen runs and six new
runs on the patched RTL with Verilator (``make eco-bench``), each new run on a
bad input (``make eco-bench-bad``), and the patched and the frozen RTL through
the core's synthesis script (``make eco-synth``, ``make core-synth``). Nothing
was placed or routed. The patches are those of commits e425744, aaef82c and
1138579.

Testbench
---------

The twelve frozen runs were first run unchanged on the patched RTL. Eleven
passed and ``reset_spi_bits`` failed, as the register map says it must:

.. code-block:: text

   ERROR at 438968.8 ns, step 6: SPI read of 0010 returned 0034, expected 0000 (mask ffff)
   ERROR at 463468.8 ns, step 6: SPI read of 0006 returned 0034, expected 0010 (mask ffff)

The run writes 0x1234 to 0x0010, which loads plane 0's entry in the ECO
design. The old runs are therefore written again from the patched model.
Eleven come out byte for byte as the frozen files, and ``reset_spi_bits``
differs only in those reads. ``make eco-bench`` then passes all 18 runs:

=====================================  ======  =========================================
run                                    result  covers
=====================================  ======  =========================================
12 old runs (patched model's files)    pass    the closed behaviour with reset entries
``eco_entries``                        pass    all sixteen read back, 0x0011 test (E3)
``eco_outer``                          pass    outer planes wider, three choices
``eco_soft_reset``                     pass    cases A and B of E2, both soft resets
``eco_first_access``                   pass    an access after each reset ends
``eco_window``                         pass    writes at both edges of the window (E5)
``eco_sweep``                          pass    28 writes across a row (E4)
=====================================  ======  =========================================

The sweep moves the write by one core cycle per frame. Its switch fell at
peaks 3 (4 frames), 4, 5 and 6 (8 frames each), and every peak matched either
the old or the new entries. A first version stepped by half a cycle and
required the switch never to move back. It failed, because the camera frame
starts on a ``cam_pclk`` edge whose phase to the core clock changes from frame
to frame, so that check was dropped and the sweep only counts the positions.
A first version of ``eco_soft_reset`` started a frame at once after the
clearing write, and the chip dropped it, as the interface says for a frame
that starts within 4 ``cam_pclk`` cycles. The run now waits 2 us.

Bad inputs
----------

Every new run failed once on a bad input:

=====================================  =====================  ==========================================
bad input                              run                    first error
=====================================  =====================  ==========================================
cases from the frozen model            ``eco_entries``        read of 0x0010 returned 0x0010, expected 0
cases from the frozen model            ``eco_outer``          read of 0x0010 returned 0x003c, expected 0
cases from the frozen model            ``eco_soft_reset``     row 15 label 0 where 7 was expected
cases from the frozen model            ``eco_first_access``   row 15 label 0 where 7 was expected
cases from the frozen model            ``eco_window``         row 15 label 9 where 0 was expected
write applied at once                  ``eco_sweep``          assertion ``tolerance_at_boundary``
write applied at once, no assertions   ``eco_sweep``          peak 2 has label 6, neither old nor new
write applied only when tester idle    ``eco_sweep``          assertion ``tolerance_wait_bounded``
pending bit never cleared              ``eco_entries``        assertion ``tolerance_wait_bounded``
pending bit on the datapath reset      ``eco_soft_reset``     0x0017 read 0x000a, expected 0x0012
read-back on the datapath reset        ``eco_soft_reset``     0x0006 read 0x0010, expected 0x000a
write 100 ns after ``cam_lv`` falls    ``eco_window``         row 14 peaks 7 to 15 take the new entry
=====================================  =====================  ==========================================

The last row is the review's case for the window, and more peaks of the row
took the new entry than its estimate of four. With the early write moved
instead, the run failed at 400 ns after ``cam_lv`` falls and passed from
700 ns on, so the window's 2 us keeps more than 1.3 us in this scene, which
has no linker back-pressure.

Synthesis
---------

Both runs used the core's own script and settings, two threads each. The
patched RTL elaborates without warnings. Counts are from each run's
``synth_stat.txt``, flops before scan replacement. The frozen count differs
from the 48,583 in the README, which is the core sign-off's own size figure.

================  ==============  ==============  ============  ============
module            frozen cells    ECO cells       frozen area   ECO area
================  ==============  ==============  ============  ============
``u_scorer``      4,758           5,597           83,816 um2    96,676 um2
``u_regs``        1,746           1,801           32,021 um2    32,455 um2
``ple_core``      48,594          49,544          1,848,296     1,863,126
================  ==============  ==============  ============  ============

The scorer gains 839 cells, 129 of them flops, and 12,860 um2. The register
file gains 55 cells, 5 of them flops, and 434 um2. Clock gates rise from 218
to 233.

The cones that the ECO will copy were counted in both netlists with Yosys, as
the cells between each changed register's D pin and the flops and clock gates
that feed it. The key registers' cone has 667 cells (5,683 um2) in the frozen
netlist and 956 (8,295 um2) in the ECO netlist, against about 250 in the
review's estimate. The register file's reply cone grows from 129 to 195 cells
and its read choice goes from 274 to 267. The specification's cell table now
carries these figures.

Not run
-------

- The ECO script on the routed core, its placement, timing and sign-off, and
  the scan shift simulation of the longer chain.
- The cone counts are from the synthesis netlists, not from the ECO script,
  which does not exist yet.
- The free area beside ``u_regs``.
- The assertion ``tolerance_bus_held`` was never seen to fail on its own. A
  write that waits until the next configuration write has always tripped
  ``tolerance_wait_bounded`` first.
- The linker's share of the window's 2 us is an estimate, and no run holds
  the tester back through the linker while the row drains.
- The ECO bench is our own Verilator build with the kit's cell and SRAM
  models, not the sign-off bench check, and it is not run at gate level.
