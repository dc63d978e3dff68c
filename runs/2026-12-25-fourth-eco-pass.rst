Fourth timing ECO pass: routed, finished and signed off
=======================================================

The RTL comparison of the third pass
------------------------------------

The third pass's sign-off failed its ``rtl`` item with one register that
differs (``store_slot``), 1,364 unmatched registers and 24 undecided ones.
The same check was run alone on the same final database, and on the first
ECO's final database, whose sign-off had passed the item:

::

    signoff run signoff/ple_core.toml --only rtl -j 2 --out ...   (commit 1053791)

    third pass's 6_final.odb   FAIL  rtl  7 of 8 items passed, 425 s
                                     fail pending/*: nothing fails under the pending row ple_core:rtl:*: remove the row
                                     note: not a full proof: 11 of 32455 compare points rest on 20000 random cycles
                                           (u_extractor.g_divider[0].shifted_divisor[10], ... and 8 more)
    first ECO's 6_final.odb    FAIL  rtl  7 of 8 items passed, 388 s  (the same lines)

Both pass every comparison item; the only failure is the stale pending row.
So the third pass's netlist matches the RTL, and the useful-skew clock
buffers were not the cause. The pending row is removed.

In the failed sign-off the item ran for 5,814 s on a machine that also ran
the fourth pass's rounds and route. Its work folder shows two readings of
the RTL: the first (``read_slang-written``) at the start, and a second one
(``read_slang-optimised``, which runs Yosys's coarse and fine synthesis on
the RTL) 80 minutes later, whose register names do not meet the netlist's
(``store_slot`` against ``u_linker.store_slot[0]`` to ``[4]``). The report
came from the second reading. We read this as the first comparison giving
up under load, but did not prove it. The alone runs above were made with
the fourth pass's route (12 threads) and a chip build (4 threads) running.

Route of the fourth pass
------------------------

The fourth pass's rounds (recorded in 'Second to fourth timing ECO passes')
were left at their last database. Its route was run alone from there at 12
threads, with two rtl-only sign-off runs and a chip build beside it:

::

    ECO_IN=5_4_eco_4.odb ECO_OUT=5_4_eco_routed.odb  flow/ple_core/eco_route.tcl   NUM_CORES=12
    make core-finish core-views NUM_CORES=8

The first detailed route reached no violation after 1 h 49 min (29,445 at
the first iteration, 1,059 at the fourth, 31 to 1 in the stubborn-tile
iterations), and two antenna rounds took the run to 2 h 13 min. The last
antenna check found none.

The view sessions, one corner and one mode each, read:

=====================  ===================  ===================
session                worst setup (ns)     worst hold (ns)
=====================  ===================  ===================
func, slow             -0.08                +0.14
shift, slow            +13.92               +0.18
func, typ              +0.17                +0.12
shift, typ             +15.73               +0.10
func, fast             -0.06 (see below)    +0.05
shift, fast            +16.73               +0.06
=====================  ===================  ===================

The fast session's setup figure is the host_ready budget of the slow corner,
which a view session without the sign-off role applies at every corner; it
is not a fast-corner miss (the third pass's sign-off passed the same item).

One endpoint misses at slow, against 11 in the third pass. A session of its
own on the finished database (sign-off's RC rules, one corner) gives the
same -0.081 ns, TNS -0.08 ns:

::

    Startpoint: u_regs/peaks_tested_q[1]$_DFFE_PN0P_ (clk_core)
    Endpoint:   u_regs/_2611_ (rising clock gating-check end-point clocked by clk_core)
      3.438  clock network delay (launch)
      ... 14 stages of the counter's saturation chain (nand2, nor3, nand4,
          three rebuffer and two eco_drive buffers) ...
      9.970  data arrival time
      2.598  clock network delay (the gate's own clock), 0.275 CRPR, -0.235 setup
     -0.081  slack (VIOLATED)

The next endpoints are u_regs/peaks_dropped_q[7] (+0.077 ns) and a scorer
clock gate (+0.101 ns). The path ends in the enable of the register file's
clock gate, whose clock arrives 0.84 ns before the launching flop's, so
the saturation chain has 6.7 ns instead of 7.5 ns. The 0.3 ns margin of the
rounds went from +0.31 ns (fresh extraction of the first round) to -0.08
ns once routed.

A chip around the third pass's core
-----------------------------------

While the fourth pass routed, the chip was built in a separate work tree
around copies of the third pass's views and final database, and signed off
there without recording (``make chip-all``, 52 minutes at 4 threads, then
``signoff run signoff/ple_chip.toml -j 3`` with its own output folder).
Every item that ended passed, apart from one:

::

    PASS  slack        24 of 24 items passed      (timed by the core's Liberty views as given)
    PASS  electrical   19 of 19 items passed
    PASS  corners      18 of 18 items passed      (each corner's I/O library and the project's spacer stub)
    PASS  clocks, constrained, exceptions, sdc, grid, routing, parasitics, antenna, placement,
          crossings, rtl, equiv, structure, size, design, macros, bench, power, coverage, ir
    ERROR lvs          24 of 25 items passed
          error inside/ple_core: nothing shows that this macro is clean: give its SPICE as
          netlist, or give its gds and sign that off first

The LVS error is expected there: the work tree held no sign-off report of
the core, which is where the chip's check looks for the core's GDS to be
signed off. The run was stopped
in its DRC after 1 h 40 min, to leave the machine to the fourth pass's
sign-off, so DRC, gatesim and mutants have no figure from it.

Sign-off of the fourth pass
---------------------------

::

    signoff run signoff/ple_core.toml --record -j 10      (commit f6c9521)
    signoff run signoff/ple_chip.toml --record -j 5       (commit 91da80a, started 25 minutes later)

A first start of the core's run was stopped after its slack item (224 s),
because the clocks item failed on the pending row of the scorer's clock
pin, which the fourth pass had closed. The row was removed and the run
started again; the recorded run is the second.

ple_core::

    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.08096 ns (at least 0),
          u_regs/peaks_tested_q[1]$_DFFE_PN0P_/Q to u_regs/_2611_/GATE; 1 of 10914 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed, 2232 s
    PASS  lvs          11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  lock, design, size, bench, structure, coverage, crossings, antenna, placement,
          parasitics, electrical, equiv, corners, macros, grid, constrained, exceptions, sdc,
          routing, power, ir
    PASS  drc          3 of 3 items passed, 7793 s
          note: density was not checked
    figures: ... power_mw=67.278 period_ns=7.5 setup_slack_ns=-0.08096 hold_slack_ns=0.050497
    SIGNOFF OPEN ple_core (not signed off): 27 passed; open: mutants, slack

ple_chip::

    PASS  slack        24 of 24 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      18 of 18 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  lvs          24 of 25 items passed
          error inside/ple_core: nothing shows that this macro is clean [open: pending row]
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  lock, size, structure, equiv, crossings, rtl, placement, antenna, parasitics, grid,
          clocks, constrained, sdc, exceptions, macros, design, routing, power, coverage, ir, bench
    drc          still running after 2 h 10 min when this record was written

Once the core's run had ended, the chip's LVS was run again on its own::

    signoff run signoff/ple_chip.toml --only lvs -j 4 --out ...
    FAIL  lvs          24 of 25 items passed, 323 s
          fail pending/inside/ple_core: nothing fails under the pending row ple_chip:lvs:inside/ple_core: remove the row

So the core macro's item passes once the core's report is there, and the
row is removed. Both runs must go one after the other for the chip's run
to pass it, as ``make signoff`` orders them.

The mutants' survivors at the core are the five of the third pass's run:
three registers that are never reset and two linker mutants, with the
reasons in the mutants record. The RTL comparison, which failed inside the
third pass's sign-off, passes here in 37 minutes, so that failure did not
come from the netlist.

Flat timing on the signed-off databases
---------------------------------------

``make checks`` was run on the two sign-off folders while the chip's DRC
was still running (its netlists and parasitics were written by then):

::

    mode   corner            setup WNS  setup TNS   hold WNS   hold TNS
    func   slow_1p08V_125C      -1.174     -7.487      0.137      0.000
           host ready setup: 0.456 ns, host outputs setup: 1.156 ns
    func   fast_1p32V_m40C       2.874      0.000      0.056      0.000
    shift  slow_1p08V_125C      16.470      0.000      0.179      0.000
    shift  fast_1p32V_m40C      18.692      0.000      0.056      0.000
    FAIL flat-timing: setup WNS -1.174 ns, hold WNS 0.056 ns, ...

Eight of the nine failing endpoints are the camera inputs, cam_data[0] to
[7] into ``u_camera/data_q`` (-0.61 to -1.17 ns); the ninth is the core's
own clock-gate enable (-0.08 ns). Each camera path runs through the hold
delay cells that the core's repair put on these inputs (up to seven
sg13g2_dlygate4sd3_1, about 4.4 ns in all), behind the 4.00 ns input
delay. The chip's sign-off, which times the core by its Liberty views,
passes the same inputs, so the core's view and the flat netlist disagree
on these arcs, or on the clock they are referred to. We have not yet found
which; the flat_timing row carries the figures. The make stopped at this
check, so utilization, IR shares, supply current and clock structure were
run after it on their own (below).

::

    make -k check-utilization check-ir-share check-supply-current check-clock-structure

    PASS check-utilization: 53.04% = (790,193 um2 of cells + 1,028,072 um2 in 11 macros) / 3,428,276 um2 of core
    FAIL check-ir-share: ple_chip: cannot read build/signoff/ple_chip/report.json
    FAIL check-supply-current: cannot read build/signoff/ple_chip/report.json
    FAIL check-clock-structure: core clk_host 1.532 to 1.654 ns after host_clk; core SRAM pins 1.002 to
         1.391 ns ahead; chip clk_host 1.634 to 1.756 ns after host_clk; ...; signoff's port skew 12 of 12 pass

The IR-share and supply-current checks read the chip's sign-off report,
which is written when its run ends, so they could not run yet. The clock
structure fails on the planned SRAM offset: six of the eleven SRAM clock
pins are more than 1.25 ns ahead of the clk_core registers' mean at slow
(up to 1.391 ns at ``u_scorer/u_map_sram_0``), where the ECO's useful-skew
and weak-driver buffers and the clock gates have spread clk_core's
insertion from 2.832 to 4.010 ns. Sign-off's hold and setup at these pins
pass. The clock_structure row carries the figures.
