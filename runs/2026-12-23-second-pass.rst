Second full pass: repair on global routes, timing ECO, chip sign-off
====================================================================

The first pass missed setup by 9.67 ns. Its paths showed weak drivers on
long nets (a ``sg13g2_nor3_1`` into 391 fF with a 7.5 ns edge), which the
cells' own 2.5 ns edge limit allowed, and nets that detoured around the
macro rows after placement had estimated them straight. We changed the core
flow (commit 1de9fd6), added a timing ECO stage (commit 4e3c0df), and built
ple_core again from the RTL of commit 03303d9, then ple_chip around its views.

::

    make core-grt (three trials at 4 threads, then the chosen one continued)
    make core-route core-eco core-finish core-views NUM_CORES=8
    signoff run signoff/ple_core.toml --record -j 6
    make chip-all CHIP_CORE_VIEWS=build/ple_core/views
    signoff run signoff/ple_chip.toml --record -j 8

Flow changes
------------

- The flow's constraints hold data edges to 0.75 ns and clock edges to
  0.2 ns at the slow corner.
- ``post_cts.tcl`` repairs the design after the clock gates move, balances
  the four roots in shift mode with delay cells on scan_clk ahead of the
  shorter roots' test inputs (pixel 1, SPI 2, host 1), and the scan clock's
  wire is buffered.
- ``post_grt.tcl`` repairs design and timing on global-route parasitics and
  routes the changes incrementally, letting detailed routing clear what the
  incremental routes leave.
- The flow repairs neither the host ports nor hold between clk_core and
  clk_host, whose latencies mix the two corners when both are loaded. Those
  are repaired by the ECO, one corner at a time.

Trials at global route (slow corner, host ports aside):

=============================  ============  ===========  =================
trial                          WNS (ns)      TNS (ns)     hold buffers
=============================  ============  ===========  =================
first pass                     -4.56         -611.6       about 2,000
A, buffers 100 um apart        -0.28         -1.09        1,936 at the tree
C, buffers 200 um apart        -0.28         -0.53        620 at the tree
=============================  ============  ===========  =================

Trial C (the run of this record) reached hold after repair with its 0.1 ns
margin and no overflow at the first global route.

Timing ECO
----------

``make core-eco`` ran three rounds on the routed core, each with one corner
and one mode loaded and parasitics extracted from the routed database, then
removed every signal wire and routed the core again (30 minutes at 8
threads, 0 violations after 11 stubborn-tile iterations, 15 antenna diodes).
A first attempt to route only the changed nets stopped at DRT-1010 on the
router's own off-grid jogs at the SRAM pins and ports, and a retry with those
nets unrouted rerouted every net on top of the old wires (588,000 violations
after the first pass), so the stage routes afresh.

=====================  ====================  =====================  ===========
round                  before                after (repair's view)  cells
=====================  ====================  =====================  ===========
fast, func, hold       hold -1.04 ns         -0.55 ns (host_data)   172
fast, shift, hold      hold -0.27 ns         +0.05 ns               109
slow, func, setup+hold setup -0.71, hold -1.19  -0.02, +0.06          50
=====================  ====================  =====================  ===========

A session at the fast corner after the third round read hold -0.05 ns, so
the fast rounds should come last. The order was not changed for this record.

ple_core sign-off
-----------------

::

    PASS  equiv, coverage, grid, parasitics, corners, constrained, sdc, exceptions
    PASS  power        65.2 mW at typical      PASS  ir  0.17%
    PASS  routing, lvs, macros, gatesim (24 of 24), drc
    FAIL  crossings    u_pixel_fifo.u_read_pointer_sync.meta_q[0] feeds scan_lockup_4
    OPEN  slack        setup/func/slow -0.41491 ns, u_tester/count_busy to sram_address; 53 of 20549
                       hold/func/slow -0.75966 ns, spi_mosi to u_spi/spi_request_data_q[0]
                       hold/shift/slow -2.5158 ns, cam_data[2] to u_extractor/stage_row_q[66]/SCD
    OPEN  electrical   slew 164 pins, worst u_tester/u_coef_sram_1/_4_/A 4.364 ns (test_mode net)
    OPEN  clocks       slew/func/typ 455.66 ps, u_tester/u_lane_0/sum[31]/CLK; 123 of 9643
    OPEN  rtl          110 of 9751 registers (reciprocal stage names)
    OPEN  mutants      23 of 30

==============================  ======================  ======================
figure                          first pass              second pass
==============================  ======================  ======================
setup WNS, slow (ns)            -9.67                   -0.41
setup TNS, slow (ns)            -1,119                  -6.39
failing setup endpoints         700                     53
slew violations, slow           543                     164
shift hold, D inputs (ns)       -1.70                   not timed (D deselected)
core power, typical (mW)        68.8                    65.2
==============================  ======================  ======================

The hold misses on spi_mosi and the scan inputs come from a constraint
change made after the ECO (commit c63c5a0): the SPI and scan budgets now
count from the clock at the core pin, as the camera's do, because chip
sign-off on the first pass's views showed the core taking its tree latency
out of the chip's budget. They need another ECO round. The remaining setup
paths run through the tester's busy counter into the SRAM address.

The rtl miss was traced to memory_share in synthesis (the fix is commit
8208869, checked at synthesis only). The crossing fault, the unbuffered
test_mode net, the SRAM output loads and the tester lanes' clock slew are
new findings of this pass, each in signoff/pending.

ple_chip
--------

The chip flow ran 22 minutes to the GDS and 27 minutes of fill at 4 threads.
Its views now carry both modes (a shift session per corner merged into the
functional view), with the scan flops' deselected checks left out, and the
chip's constraints bound the rst_n and spi_cs_n crossings at the core pins.
Sign-off read::

    PASS  crossings, clocks, constrained, lvs, ir, gatesim (24 of 24), routing, antenna
    FAIL  slack        hold/func/slow -0.69513 ns, spi_mosi to u_core/spi_mosi
    FAIL  electrical   slew 6 pins, worst u_pad_spi_miso/c2p 0.5761 ns (at most 0.2)
    FAIL  drc          GFil.j 17429, M2Fil.h 2 windows
    FAIL  mutants      22 of 30
    FAIL  levels       ple_core is not PASS
    SIGNOFF FAIL ple_chip (not signed off): 24 passed

Shift mode and every setup item pass at the chip. The fill fix that came
after this run clears GFil.j and M2Fil.h on a copy of the same merged GDS
and cuts the fill from 27 to 5.5 minutes, but it was not signed off.

What was not run
----------------

- The fill with the changed poly and Metal2 lattice that the first DRC asked
  for (GFil.j, M2Fil.h) was not ready, so the chip was filled by the script
  of commit 99722ef.
- No second ECO for the pin-referenced budgets, and no layout with the
  synthesis fix.
