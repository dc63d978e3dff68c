The timing ECO on the current core
==================================

The core of RTL 4bbf81d was routed once from synthesis and then repaired by
the timing ECO (``make core-eco``) on its routed database, in passes of four
rounds (setup and hold at slow in functional mode, hold at slow in shift
mode, hold at fast in each mode) and one detailed route. Each round reads
the parasitics of the pass's input, so a pass repairs what the last route
did to the cells that the pass before had timed unrouted.

Three passes
------------

The first pass ran on a copy of the routed core and routed afresh (108 min
at 8 threads), as in the previous design's first four passes. Its estimates
were setup -0.01 ns and hold +0.02 ns at slow, and after the route
sign-off's timing read setup -0.650 ns (run record 'Markers at any line and
frame rate, and the core laid out again').

The second and third passes started from the last pass's routed database
(``CORE_ECO_AGAIN=1``) and routed incrementally (``ECO_ROUTE_INCREMENTAL=1``),
which keeps every wire that breaks no rule and routes only the nets that the
rounds changed. The third pass also left out the weak-driver step
(``ECO_WEAK_DRIVERS=0``): in the second pass that step buffered
``u_regs/_2219_``, a gate of the peaks-tested counter's carry chain, and
setup after the round fell from +0.18 to +0.03 ns.

Each pass's first round reads the layout that sign-off then timed, and the
two agree. The second pass's rounds, before repair, read the first pass's
route as sign-off did: setup -0.65 against -0.650 ns, hold -0.02 against
-0.020 ns, fast hold -0.12 against -0.118 ns and shift hold -0.16 against
-0.163 ns. The third pass read -0.09 ns, and sign-off -0.087 ns.

=============================  =============  ==============  ==============
round estimate (ns, slow)      first pass     second pass     third pass
=============================  =============  ==============  ==============
setup before                   -0.47          -0.65           -0.09
setup after repair             -0.01          +0.18           +0.12
setup at the round's end       -0.31 (skew)   +0.03           +0.12
hold at slow, func, after      +0.02          +0.04           +0.04
cells new, resized or moved    (all rounds)   72              14
nets routed                    every net      252             136
route                          afresh, 108    incremental,    incremental,
                               min (8 thr.)   about 40 min    about 26
                                              (6 thr.)        min (4 thr.)
=============================  =============  ==============  ==============

The second pass's route began with 2,079 markers after its first
iteration, mostly where the router marks the unchanged clock wires against
cell rails, as on the previous design, and reached 0 after its 17th. The
antenna check then found 2 nets, the repair placed diodes, and the route
after it ended with 0 markers and 0 antenna violations. All 68,829 kept nets
kept their wires. Wire length 4.56 m, 492,619 vias.

Sign-off of the second pass
---------------------------

``signoff run signoff/ple_core.toml --record -j 8`` on the second pass's
core, from commit a18b9a3. Hold passes at every corner and mode, and the
clock pins and ports pass. Setup misses on two clock-gate enables of the
register file's counters::

    OPEN  slack        35 of 36 items passed, 128 s
          fail setup/func/slow_1p08V_125C: -0.087454 ns (at least 0),
          u_regs/busy_cycles_q[0]$_DFFE_PN0P_/Q to u_regs/_2610_/GATE; 2 of 10931 endpoints miss, by 0.1704 ns in all

The path is the 16-bit carry of the busy-cycles counter into the clock
gate of its upper half: 13 gates of nand4 and nor3, 6.5 ns, launched from a
flop behind the counter's own gate (clock at 3.24 ns) and captured at the
gate's clock pin (2.65 ns). The second path is the same chain of the
peaks-tested counter, through the buffer that the weak-driver step added.
clocks and electrical count as failed only because their pending rows
(written for the core before the ECO) were still on the list.

Every other check of the run passed, DRC (3 of 3, 3,471 s) and LVS (11 of
11) among them. The rtl check passed inside the full run (7 of 7), where on
this design's routed core before the ECO and on the previous design it had
failed and passed only alone; its 'tool:' row is removed. Mutants are 25 of
30 (the all-modules draw, bar 85%) and 90% of the control set (bar 70%).

====================================  ===================  ===================
figure (slow unless named)            before the ECO       second pass
====================================  ===================  ===================
setup WNS, func (ns)                  -0.475 (26)          -0.087 (2)
hold WNS, func (ns)                   -2.334               +0.042
hold WNS, func, fast (ns)             -1.007               +0.057
hold WNS, shift (ns)                  -3.077               +0.140
hold WNS, shift, fast (ns)            (not read)           +0.039
clock-pin slew at typical             588.8 ps (7 pins)    pass (112 ps worst)
electrical                            2 items fail         pass
wire length                           4.54 m               4.56 m
power at typical                      69.7 mW              69.8 mW
====================================  ===================  ===================

The third pass, tried
---------------------

The third pass ran on a copy of the second pass's routed core. Its first
round read the two endpoints at -0.09 ns, as sign-off had, and repaired
them to +0.12 ns with one resize and 44 pin swaps. Its route kept every
wire but those of 136 nets and ended with no marker and no antenna. Timed
with ``signoff run --only slack,clocks,electrical`` through a copy of
signoff/ple_core.toml whose [files] named the copy (not committed, no
sign-off), it read::

    PASS  electrical   19 of 19 items passed, 125 s
    FAIL  slack        35 of 36 items passed, 125 s
          fail setup/func/slow_1p08V_125C: -0.080975 ns (at least 0),
          u_regs/busy_cycles_q[0]$_DFFE_PN0P_/Q to u_regs/_2610_/GATE; 2 of 10931 endpoints miss, by 0.09473 ns in all
    PASS  clocks       16 of 16 items passed, 199 s

The path's gates and delays are those of the second pass within 0.03 ns
a gate, so the swaps gained nothing once routed. The route did lay the
swapped nets again: the rounds counted 33 nets of new or resized cells, and
the route found 136 without a wire, the global route's incremental end
having removed those whose pins had changed. So the round's own timing of
its swaps was optimistic, most likely because the parasitics that it had
read name each swapped pin as it was before the swap; this was not proved.
The previous design's sixth pass showed the same (+0.14 ns in the round,
-0.088 ns at sign-off), and ``ECO_SKIP_PIN_SWAP=1`` leaves swaps out.
The 6 ps of the third pass were not worth a second sign-off of both levels,
so the second pass stays the core. The same round on a second copy with
``ECO_SKIP_PIN_SWAP=1`` resized 37 cells and stopped at -0.083 ns; its
route was stopped, and nothing of it is kept.

The chip around the second pass
-------------------------------

ple_chip was built around the second pass's views (``make chip-all``, 4
threads, 34 min) and signed off from commit 169f284 once the core's run had
ended::

    SIGNOFF OPEN ple_chip (not signed off): 28 passed; open: mutants, levels

Setup +0.550 ns and hold +0.282 ns (worst of both modes and all corners),
electrical, DRC (3 of 3, 1,712 s), LVS (24 of 24) and gatesim (24 of 24)
pass. Mutants are 25 of 30, and levels stays open while the core is not
PASS. The chip's power is 82.1 mW at typical, the core's 69.8 mW among it.
In the run before the ECO the chip's power had been 12.2 mW, the pads'
alone: sign-off counts a hardened block with the power of its own run, and
that chip run had begun before the core's had ended.

Own checks
----------

On the two sign-off folders and the core's final database:

=============================  =========  =========================================
check                          result     figure
=============================  =========  =========================================
make scan-shift                PASS       8 chains of 1,206 to 1,207 flops, 3,813
                                          shift cycles, every bit intact
make four-state-netlist        PASS       the chip with the core's final netlist,
                                          24 host words, no unknown output
make check-netlist-equiv       PASS       final netlist against the first pass's
make check-utilization         PASS       53.27%
make check-ir-share            PASS       VDD 0.097% + 0.311%, VSS 0.150% + 0.473%
make check-supply-current      PASS       worst pad 31.4 of 374 mA
make flat-timing               FAIL       setup -0.087 ns (the core's two
                                          endpoints); hold -0.014 ns at slow,
                                          cam_data[8] to u_camera/data_q[8]
make check-clock-structure     FAIL       map SRAMs 0 and 1 at 1.429 and 1.359 ns
                                          ahead (plan 0.75 to 1.25 ns)
=============================  =========  =========================================

The flat hold miss is on a camera input that the core's own sign-off passes
at its pin (+0.042 ns) and the chip's sign-off passes through the core's
views. Flat timing reads the path 0.056 ns shorter than the core's pin
budget; the pad's slew and the boundary wires are the likely cause, which
was not analysed. Scan
shift and four-state ran on the second pass's netlist before the chip's
sign-off; the netlist-equivalence check proves that the second pass changed
no logic of the first. ``make handoff`` and ``make handoff-reports`` ran on
the closed design, and the excerpts under runs/handoff come from these two
sign-offs.

Tolerance ECO
-------------

``make core-eco-change`` was started on the second pass's core (4 threads)
beside the chip's sign-off. Its edits added 1,161 cells and removed 536,
its netlist check passed (every register, gate, macro and output port of
the patched netlist has its function), and its four rounds ran. Its global route of every net ended with congestion
(GRT-0115, overflow 540: 182 on Metal2, 131 on Metal3, 192 on Metal4, 35
on Metal5), and its afresh detailed route began with 42,493 markers after
iteration 0 and 17,873 after iteration 1 (4 threads). It has no routed
database and no sign-off; the route's congestion is the first thing to read
in the next run of it.

The core's sign-off was run again from commit f26d3db, with the pending
rows of the core before the ECO removed, and gave the same figures::

    SIGNOFF OPEN ple_core (not signed off): 27 passed; open: mutants, slack

DRC took 3,794 s there. The hand-off excerpts under runs/handoff were
written again from it.
