Fourth full pass: fixed outline, register fence, SRAM pin buffers, hold by corner
=================================================================================

The third pass left the core 0.47 ns short of setup into the register file's
clock-gate enables, with 285 ps of clock edge at 145 register pins, 15 SRAM
input edges and 5 SRAM data loads over their limits, and the chip with two
long pad-to-pin routes and an unfinished DRC. This pass takes each class at
its cause. The machine had been replaced, so the core was built again from
synthesis, with the RTL of commit 03303d9 unchanged.

::

    make core-synth core-floorplan core-place core-cts core-grt core-route NUM_CORES=8
    make core-eco core-finish core-views NUM_CORES=8

Flow changes
------------

- The core outline is a number in the floorplan settings (core 1942.08 x
  1769.04 um, die 1952.64 x 1779.12 um), and the floorplan check fails on
  any other (case ``wrong_outline``). The starting utilization is measured
  against it: 0.530.
- The register file and the SPI slave are moved after global placement into
  a box of 559.7 x 196.6 um in the output region, at the south edge east of
  the central gap, each unit mapped from its own placed box, and a second
  global placement from the present positions moves the other cells off it.
  The placer had spread the register file over the whole core
  ((182, 248) to (1053, 1622) um) and put the SPI slave in the tester
  channel. A placement region was tried first, and the global placer's
  region mode diverged (GPL-0305, the region's utilization read as
  -43.5%). 1,999 of the 2,000 fenced cells end within 40 um of the box, and
  the floorplan check holds them there (case ``wrong_fence``).
- ``host_data[15]`` and ``host_data[14]`` have their pins in the central gap
  below their pads (x 922.2 and 1041.9 um, pads at 910.7 and 1041.9 um).
  The other north host pins stay on the east column. Output port buffers are
  sg13g2_buf_8, for the chip's routes of up to 0.65 mm from the east column.
- The 8 tie cells left without a load after scan stitching are removed.
- After the tree, every register load that a macro separates from its
  driver goes behind a buffer in its own channel (122 buffers), besides
  the split to fanout 8 (12) and the 500 um reach.
- Each SRAM input whose driver stands more than 40 um off, and each data
  output with a load that far, gets a buffer at its pin (1,390 buffers).
- Hold is repaired after the tree one corner at a time (``cts_hold.tcl``),
  slow then fast, and the flow's own repair is setup only, with a margin of
  0.3 ns and no buffer removal.
- The estimate's wire RC takes the via resistance of the technology LEF
  and the extraction's Metal5 capacitance per corner (run record 'Wire RC
  of the estimate against extraction').
- Every ECO round runs repair_design first, and the ECO's final route moves
  the cells under the first route's left violations.

Timing-driven placement
-----------------------

A copy of the floorplan was placed with GPL_TIMING_DRIVEN = 1. It ran
without a fault but took 38 minutes for global placement and the fence
step, against about 3 minutes without it, and its own timing step read
-3.85 ns. The pass went on without it, because the time would have pushed
the sign-off runs past the session. This is left for a later pass.

Before the route
----------------

=====================================  ==========================================
step                                   result
=====================================  ==========================================
placement, slow, ideal clocks          WNS -2.97 ns (u_linker, before timing
                                       repair), register file -0.05, SPI +6.2
after the tree, both corners           setup -0.19 ns, TNS -0.34
hold at slow, one corner               -1.55 to +0.05 ns, 168 delay cells
hold at fast, one corner               -0.31 to +0.10 ns, 1,806 delay cells
global route                           0 overflow, 31.7% of the resources
global route, repaired                 setup -0.68 ns (estimate), TNS -1.50
SRAM pins over limits, global routes   0
=====================================  ==========================================

Of the 1,974 delay cells, 1,556 drive scan inputs. One corner at a time did
not lower the count (the third pass had 1,608 from both corners at once):
the fast corner's own shift paths need them, and they stay off the
functional paths. The worst path at global route runs inside the segment
linker (``u_linker/match_kind[1]``, 40 levels).

Route and finish
----------------

The first detailed route took 93 minutes at 8 threads (5,567 s), beside the
continuous integration run and the helpers' sign-off runs, and held 16
shorts at one pin in the register fence (``u_regs/_1729_``) for several
iterations before it reached 0. Antenna repair then took three rounds of
the router (19, 3 and 0 violations). The timing ECO (``make core-eco``),
whose final route sends every net through the router again, was not run in
this pass: with a route of this length it would not have ended in time for
the sign-off runs. The core's sign-off below is therefore on the routed
core straight from the flow, and the ECO's own fixes (repair_design in each
round, the moves at the route's left violations) are untried.

ple_core sign-off
-----------------

::

    signoff run signoff/ple_core.toml --record -j 8

    PASS  lock, design, size, bench (18 of 18), structure, placement, coverage, antenna,
          crossings, grid, equiv, parasitics, corners, macros, exceptions, constrained, sdc,
          power, routing, lvs, ir, gatesim (24 of 24), rtl
    OPEN  electrical   slew 1 pin at slow, test_mode 1.78 ns (at most 1.2); port_buffers: 8 ports
                       (cam_data[7:0]) meet logic with no buffer
    OPEN  slack        setup/func/slow -0.86552 ns, u_linker/hit[1] to u_linker/match_kind[1],
                       20 of 10914 endpoints; hold/func/slow -2.4052 ns, u_output/out_word[15] to
                       u_host/host_data[15], 19 endpoints; removal/func/slow -1.5004 ns on
                       u_clocks/u_host_rst_sync/meta_q
    OPEN  clocks       slew/func/typ 447.1 ps, u_scorer/entries[4][4]/CLK, 8 of 9641 pins
                       hold/shift/slow -3.2918 ns, cam_data[7] to u_extractor/d_row_q[0]/SCD,
                       11 endpoints
    OPEN  mutants      24 of 30 (80%) on this draw
    PASS  drc          3 of 3 items (7,803 s)
    SIGNOFF OPEN ple_core (not signed off): 25 passed; open: mutants, slack, clocks, electrical

=================================  ======================  ======================
figure                             third pass (with ECO)   fourth pass (no ECO)
=================================  ======================  ======================
setup WNS, slow (ns)               -0.47                   -0.87
setup endpoints missing            55                      20
register file enables, slow        -0.47                   pass
hold WNS (ns)                      +0.027                  -3.29 (shift, scan inputs)
SRAM slew / load violations        15 / 5                  0 / 0
clock-pin slew, typical            285 ps on 145 pins      447 ps on 8 pins
delay cells after the tree         1,608 (both corners)    1,974 (168 slow, 1,806 fast)
=================================  ======================  ======================

The hold and removal misses run from clk_core into the clk_host branch,
which is 1.6 ns late by plan. The flow's constraints leave hold between the
two clocks to the timing ECO, because with both corners loaded the divided
clock's latency mixes corners; ``cts_hold.tcl`` read those constraints in its
single-corner sessions, so it did not repair them either. The next pass
repairs hold after the tree with the functional and shift constraints, one
mode and corner a session, as the ECO does. The scan inputs lost their port
buffer as a load when the fast-corner hold repair put a delay cell on the
port net, and the test_mode port net, which drives the buffer tree directly,
carries the antenna diodes of its long route. Both want a port buffer kept
at the pin (dont_touch) ahead of the hold repair.

The setup miss is the segment linker's own 40-level path, which the
third pass closed in its ECO; the register file's paths, the third pass's
worst, are gone with the fence.

ple_chip
--------

``make chip-all`` took 53 minutes at 4 threads beside the core's sign-off
(the grid-step fill 12 minutes). ``signoff run signoff/ple_chip.toml
--record -j 6`` passed every timing item in functional mode and the output
pad edges (0.399 ns on ``host_data[14]`` before), and read:

::

    FAIL  slack        hold/shift/slow -3.1647 ns, cam_data[7] to u_core/cam_data[7], 8 of 8
    OPEN  electrical   u_pad_test_mode/p2c 2.002 ns at slow (at most 1.2)
    ERROR lvs          the core's report did not exist yet
    OPEN  mutants      24 of 30

Its DRC decks ran 40 minutes beside the core's sign-off and were stopped,
with the run, so that the core's run could end within the session. The
chip's run is not recorded.

What was not run
----------------

- The timing ECO stage, the chip's DRC with the new fill, and the chip's
  LVS after the core's report.
- Flat timing, IR shares, supply current and clock structure on this pass.
  Scan shift ran on the routed core: 8 chains of 1,203 to 1,205 flops, every
  bit intact.
- The per-plane tolerance ECO was not routed or signed off (run record
  'ECO stage: the per-plane tolerance on the closed core's database').
