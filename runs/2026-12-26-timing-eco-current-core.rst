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
