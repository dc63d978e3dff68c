Row slots in turn, and the core laid out again
==============================================

Rows dropped at a frame boundary
--------------------------------

The peak buffer gave row r slot r mod 32, and the row number restarts at 0
at every frame start. A frame end releases every held row at once (up to
30, and a forced release up to 31), and the host then takes them at 96 core
cycles a dense row. The first rows of the next frame need the slots of the
previous frame's last rows, which are the last in that backlog, so they
found them unsent and were dropped whole with ``host_ready`` high all the
time. Within a frame, row r + 32 reuses the slot of row r, sent about 32
rows earlier, so the loss came only at a frame boundary.

In the RTL of 1bfff10 a row's slot is its place in the peak buffer's
release queue. The linker takes the claim slot from the peak buffer
(``claim_pointer[4:0]``), and the slot state, the held row's slot and the
head row's slot all follow the queue's pointers. A slot is then occupied at
a claim only while 32 rows wait unsent, so a row is dropped only after a
host pause. An assertion in the linker checks that no claim comes in the
cycle in which the peak buffer moves the claim slot on.

Two scenes at the end of ``host_pause`` check it with the host ready, every
host word against the model (the design check allows at most 12 bench
runs, so no run of its own):

=====================================  ===============  ===============
scene                                  RTL of 268d1b7   RTL of 1bfff10
=====================================  ===============  ===============
20 frames of one row, VOTE_MARGIN 0    BENCH FAIL,      pass,
                                       ROWS_DROPPED 10  ROWS_DROPPED 0
3 frames of 40 held rows,              ROWS_DROPPED 16  pass,
VOTE_MARGIN 63                                          ROWS_DROPPED 0
=====================================  ===============  ===============

On the old RTL the run stops at the first scene's host-word compare (frame
2's row missing, frame 3's row in its place with the gap flag). The drop
counts were read with the testbench's error limit raised in a scratch copy.
The other 11 runs pass on both. ``signoff run signoff/ple_core.toml --only
design,bench``: 18 of 18 on 1bfff10, 13 to 14 s. The tolerance ECO's
patches still apply, its cases come out as committed, and ``make
eco-bench`` passes 18 of 18.

The scenes do not fill all 32 slots with the host ready. Case B leaves
about 18 rows unsent at the next frame start. A drop with every slot full
is reached only by the long-pause scene, with the host paused.

The chip's sign-off of 8dd8a46, stopped
---------------------------------------

The chip built around the signed-off core of 8dd8a46 was signed off again
from 268d1b7 (``--record -j 6``) and stopped after 14 minutes, in DRC, once
the RTL was to change. Every check that had ended before the RTL edits
passed, 26 in all, among them slack (24 of 24), electrical (19 of 19), rtl
(3 of 3), bench (18 of 18), gatesim (24 of 24, 226 s) and lvs (24 of 24,
334 s). The mutants check ran while the RTL files were being edited, so
its reading (24 of 30, the same six survivors as before) is not counted.
The run has no verdict and is not recorded.

The tolerance ECO's afresh detailed route of the same core was stopped at
its global route for the same reason.

Synthesis of the register file
------------------------------

The core of 1bfff10 was first laid out with the synthesis script as it
was. After the global route, setup read -1.46 ns at slow (TNS -24.6 ns),
hold -0.94 ns, against -0.37 ns on 8dd8a46's core at the same stage. The
worst 14 endpoints were ``u_regs/fifo_overflows_q``, and the path ran from
``u_pixel_fifo/count_fifo_overflow`` through 30 alternating nor2 and
inverter stages of the counter's carry::

    u_pixel_fifo/count_fifo_overflow$_DFF_PN0_/CLK       3.568
    u_regs/_1691_/Y (sg13g2_nand2_2)                     4.734
    u_regs/_1716_/Y (sg13g2_nor2_2)                     10.253
    u_regs/fifo_overflows_q[10]$_DFF_PN0_/D             11.695
                                    -1.459   slack (VIOLATED)

The synthesis maps the adders' carry with a Kogge-Stone prefix, but ABC's
area script turns a 16-bit saturating counter back into a ripple, the same
structure as the 32-bit BUSY_CYCLES detect behind the previous core's last
setup miss. No later repair can shorten it, so the detailed route was
stopped 4 minutes in.

flow/ple_core/synth.tcl now maps the register file alone with the flow's
speed script, and every other module with the area script as before. On the
synthesized netlist, timed without wires at slow:

==========================  ==================  ==================
register file               area script         speed script
==========================  ==================  ==================
worst path into a register  3.66 ns             2.16 ns
worst clock-gate enable     3.67 ns             1.99 ns
cells                       1,746               1,546
area                        32,000 um2          33,200 um2
==========================  ==================  ==================

The core's cell area grew by 0.06%.

The core laid out again
-----------------------

ple_core of 1bfff10 with that synthesis, from an empty build folder (make
core-place core-cts at 8 threads, core-grt and core-route at 12):

================================  =====================================================
stage                             figures (slow corner)
================================  =====================================================
synthesis                         49,822 cells in the synthesis report, 1,864,524 um2
                                  with the macros
placement (ideal clocks)          WNS -3.82 ns, TNS -249.8 ns, worst unit u_linker
                                  (411 endpoints, close_mask to close_held through a
                                  ripple of 30 nand2 in the close pick); u_regs +1.90 ns
clock tree, repaired              setup -0.13 ns; hold -1.15 ns at slow before repair
hold repair, slow then fast       125 and 1,471 hold buffers; setup -0.24 ns, hold
                                  +0.05 ns at slow and +0.10 ns at fast
global route                      8 overflows (single cells at y = 871 um: 5 on
                                  Metal4, 2 on Metal3, 1 on Metal2), 6.19 m of wire;
                                  setup -2.03 ns before the stage's repair, -0.75 ns
                                  (TNS -2.40 ns) and hold -0.72 ns after it, 0 antenna
                                  violations
================================  =====================================================

The placed core (make core-picture), macro rows in grey and cells coloured
by unit:

.. image:: ple_core_place_row_slots.png

The overflows lie along the pin side of the lower macro row, where the
logic below reaches up into the SRAMs' pins. The register file sits in two
parts by the bottom edge, far from the pixel FIFO whose overflow event
started the worst path above.

The first global route stopped the flow on its overflows (GRT-0116), and so
did the incremental route after the flow's power recovery once the first
route was allowed its congestion. The stage's pre hook (grt_pre.tcl) now
lets every incremental route of the stage allow congestion, as the repair
hook already did, and the overflows go to the detailed router. The previous
RTL's global route had none, with 5.79 m of wire and 31.9% of the routing
resources used, against 34.5% here for a placement with 1.1% more HPWL.

Of the setup misses at global route, close_held in the linker is behind a
ripple too: the close pick's priority over 32 roots, 30 nand2 gates from
the area script. It read -0.20 ns on placement parasitics of the repaired
database. The linker was left on the area script for this run.

The detailed route (make core-route, 12 threads) had to be told to accept
the overflows too. The flow checks for routes before it starts, and that
check is false while congestion is not allowed. The router then stops on
any guide flagged congested (DRT-0352), and the global router had flagged
19,912 guides on 1,151 nets. The stage's pre hook (drt_pre.tcl) writes
those guides again without the flag and allows congestion. The route then
ran from 17:18:

==========  ========  ==========  ========
iteration   markers   iteration   markers
==========  ========  ==========  ========
0           31,738    13          107
1           10,603    16          89
3           1,467     18          69
6           556       21          41
10          270       36          41
==========  ========  ==========  ========

From iteration 8 on, an iteration took 3 to 8 minutes while using about
1.5 of its 12 threads. The previous RTL's core routed to 0 in 1 h 43 min.

The router's report after iteration 30 (5_route_drc.rpt-30.rpt) puts all
41 markers in one area of about 30 by 25 um at the register file's lower
part, x = 1,270 to 1,300 um and y = 70 to 95 um, a few rows above the
core's bottom edge: 30 shorts and 11 spacing violations on Metal2, between
u_regs nets and between them and VSS or VDD::

    violation type: Short
        srcs: net:u_regs/_0559_ net:u_regs/_0568_
        bbox = (1294.9400, 82.1750) - (1295.1400, 82.2100) on Layer Metal2

The 118 cells in that box are small multi-input gates packed without
filler (13 nand3, 13 a21oi, 11 a22oi, 8 nand4, 8 a21oi_2 and more), from
the speed script's netlist of the register file. Read from the global
route's database:

================================  ==========  ======================
box (30 x 25 um)                  cell area   signal pins per um2
================================  ==========  ======================
the markers, x 1,270 to 1,300     97%         0.30
beside them, x 1,230 to 1,260     95%         0.29
linker, (900, 400)                63%         0.09
linker, (700, 300)                77%         0.05
================================  ==========  ======================

The register fence (560 x 200 um for u_regs and u_spi) is mostly empty,
but the placement script maps each fenced unit from its placed box into
its share of the fence and keeps its internal arrangement, so the register
file sits in two dense islands (see the picture). Pin access on Metal2 in
those islands is the likely cause of the last markers. The route was
still at 41 markers in its stubborn-tiles iterations when the session's
runs had to end, so the core has no routed database yet.

The register file's fence placement
-----------------------------------

The register fence (flow/ple_core/post_gpl.tcl) mapped u_regs from its
placed box, (128, 1146) to (1126, 1623) um, about 1,000 by 477 um, into its
share of the fence, 437 by 200 um, keeping the arrangement: a squeeze of
about 5.5 times, from which legalization made the dense islands above. The
script now places each fenced cell by its rank among its unit's cells in x
and in y, which keeps their order and spreads them evenly over the share.
Judged at placement (make core-place, a build folder of its own, 8
threads):

==========================  ========================  ========================
placement (ideal clocks)    linear map (the route     rank map
                            above)
==========================  ========================  ========================
WNS, TNS                    -3.82 ns, -249.8 ns       -3.48 ns, -237.0 ns
u_regs worst setup          +1.90 ns                  +0.93 ns
u_tester worst setup        -1.45 ns                  -0.03 ns
u_linker                    -3.82 ns, 411 endpoints   -3.48 ns, 397 endpoints
==========================  ========================  ========================

.. image:: ple_core_place_row_slots_spread.png

The register file (teal) and the SPI slave now fill their shares of the
fence at an even density. A scan for the densest 30 by 25 um window near
the fence, counting every cell, read 100% before and 99% after, both at the
fence's ends, so it does not show the change; the density of the register
file's own cells was not measured. The same build went on through the clock tree and the global route (make
core-cts core-grt, 8 threads):

=================================  ===========================  ===========================
stage (slow corner)                linear map                   rank map
=================================  ===========================  ===========================
clock tree, repaired               setup -0.13 ns               setup -0.08 ns
hold repair, slow then fast        125 and 1,471 buffers,       95 and 1,338 buffers,
                                   setup -0.24 ns               setup -0.20 ns
global route                       8 overflows, 6.19 m of       0 overflows, 5.83 m of
                                   wire, 34.5% of the           wire, 32.2% of the
                                   resources                    resources
after the stage's repair           setup -0.75 ns (TNS -2.40),  setup -0.49 ns (TNS -0.70),
                                   hold -0.72 ns                hold -0.39 ns
=================================  ===========================  ===========================

So the squeezed register file also caused the overflows. The stalled
route was stopped at iteration 37 and its database was not kept. The rank
map went on to the detailed route (next section).

The core routed, and its timing ECO
-----------------------------------

The rank map's build (the tree of 4c140a4; later commits changed only
comments and documents) was routed in detail with ``make core-route
NUM_CORES=12``, 20:53 to 21:19:

==========  ========  ==========  ========
iteration   markers   iteration   markers
==========  ========  ==========  ========
0           28,394    4           53
1           9,159     5 to 7      10, 9, 9
2           8,426     8 to 10     2, 2, 2
3           468       11          0
==========  ========  ==========  ========

The antenna repair placed 17 diodes and, after a second route, 1 more; the
third route left 0 markers and 0 antenna violations, with 4,546,510 um of
wire and 488,269 vias, in 26 minutes 43 seconds in all. The linear map's
route had stalled at 41 markers near the register file's islands; the
previous RTL's core took 1 h 43 min to reach 0.

The timing ECO then ran as core-all runs it, both passes (12 threads):

==================  ===========================  ===========================
round               first pass (afresh route)    second pass (incremental)
==================  ===========================  ===========================
func at slow,       setup -0.60 (TNS -1.64),     setup -0.27 (TNS -0.85),
before              hold -2.42 ns                hold -0.05 ns
func at slow,       setup -0.11, hold +0.03 ns;  setup +0.00, hold +0.04 ns;
after               9 port buffers, 17 clock     6 useful-skew clock
                    reach buffers, 3 useful-skew buffers; 50 cells
                    clock buffers; 179 cells
shift at slow       hold -2.99 to +0.03 ns;      hold -0.42 to +0.03 ns;
                    52 cells                     10 cells
func at fast        hold -0.19 to +0.05 ns;      hold -0.16 to +0.05 ns;
                    27 cells                     8 cells
shift at fast       hold -0.10 to +0.05 ns;      hold -0.13 to +0.05 ns;
                    131 cells                    43 cells
route               68,806 nets afresh: 28,147   279 nets beside 68,605
                    markers after iteration 0,   kept: 1,729 markers after
                    0 after 13; 9 antenna nets,  iteration 0, 0 after 6;
                    12 diodes, routed again to   0 antenna violations;
                    0                            4,544,120 um, 490,404 vias
time                21:19 to 21:48               21:48 to 21:58
==================  ===========================  ===========================

The second pass's "before" is the first pass's routed timing. The useful
skew of both passes went to u_linker/close_held, the end of the close
pick's 30-gate ripple (the area script's netlist of the linker). The
first pass's netlist was written for check-netlist-equiv (5_4_eco_pass1.v).
``make core-finish core-views`` then wrote the final database, GDS and the
views, each corner and mode in a session of its own (22:06).

.. image:: ple_core_route_row_slots_eco.png

Sign-off's timing checks on the finished core, before its full run
(``signoff run signoff/ple_core.toml --only slack,electrical,clocks``)::

    FAIL  electrical   19 of 20: only the pending row with nothing under it
    FAIL  slack        36 of 37: only the pending row with nothing under it
    PASS  clocks       16 of 16
    figures: setup_slack_ns=0.13775 hold_slack_ns=0.046324

So the setup miss of the previous RTL's core (BUSY_CYCLES' all-ones detect,
now from the speed script) and the SRAM data pin's slew are gone, and
their rows were taken out of signoff/pending before the full run. The
last-fix stage (make core-eco-fix, flow/ple_core/eco_fix.tcl) is not
needed by this core and did not run; it was written for the netlist of
8dd8a46.

The core's mutants, bench and coverage checks, run alone on the RTL of
1bfff10 (``--only mutants,bench,coverage -j 2``) beside the route, passed:
bench 18 of 18, coverage 3 of 3, mutants 2 of 2 items (568 s). The
tolerance ECO's patches apply to this RTL and ``make eco-bench`` passes 18
of 18 (12 old runs from the patched model, 6 new).

Mutants at the chip
-------------------

``signoff run signoff/ple_chip.toml --only mutants`` on the tree of 7f7fffd
(RTL of 1bfff10, with the new scenes) drew the same 30 mutants as on
8dd8a46 and caught 24 (80%, bar 85%), the control set passing. The six
survivors are the same. The new one of the previous record,
``u_peak_queue.first_merge_at_tail`` stuck at 0, was probed in scratch
copies of the RTL with a monitor on the queue's pair merges and on every
marker that the scorer reads:

- Of the bench runs, only ``r7_truncate`` reaches the pair merges (179
  times), never with the band or last bit set.
- Three directed scenes (a row end merging behind an empty row end that
  opens a band, a frame of 16 one-cycle lines behind a frame whose last row
  has 13 peaks, and row 1023's end with the frame end) and 80 random frames
  reached both merge kinds with the band bit set. The scorer then reads
  other marker entries (a frame end's u of 0x00c1 against 0x0081), but all
  7,978 host words and every counter are the same.

By reading the RTL (not proved): the scorer reads a frame end's band and
last fields only when the frame end is truncated, and a merged pair never
is. A frame start's band only chooses which band of the new buffer is
cleared, and a frame that queued no peak reads 0 in every band either way.
So no test of the bench's kind catches this mutant, and none was added. The
other five stay for the reasons in the run record 'Mutants of ple_core'.
Even a run that reached ``busy_cycles_hi_q[6]`` (2^22 busy cycles, beyond
the bench's 10 s a run) would give 25 of 30.

