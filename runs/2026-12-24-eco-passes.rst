Second to fourth timing ECO passes: useful skew, no delay cells in design repair, a setup margin for the route
==============================================================================================================

The first timing ECO left the core at setup -0.594 ns at slow and shift-mode
hold -0.13 ns at fast (run record 'Timing ECO on the fourth pass: sign-off's
RC corners, port buffers, clock reach'). Both misses came from the ECO's own
buffers, which its rounds had timed without wires. This run takes the
routed core of that ECO through two more passes of the same rounds, each
starting from the previous pass's routed core, so that every round reads the
wires of the cells that the pass before it added.

::

    make core-eco CORE_ECO_AGAIN=1 NUM_CORES=8     (second pass, commit 9a94e38)
    make core-eco CORE_ECO_AGAIN=1 NUM_CORES=12    (third pass, commit 3cc87ad)
    make core-finish core-views NUM_CORES=8

Timing figures below are the ECO's and the views' own, from the extraction
that the ECO shares with the views (cut resistance from the technology LEF,
capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off's SPEF
headers give). On the first pass that extraction read the same worst setup
slack as sign-off (-0.87 ns before the ECO, -0.59 ns after).

Second pass: useful skew
------------------------

The second pass's first round repaired setup from -0.59 ns to -0.09 ns and
stopped at ``u_linker/match_kind[1]`` and ``[2]``: repair_timing's
rebuffering fails on the routed core (RSZ-0075 on every attempt), and the
capturing flop's clock arrives 0.30 ns before the launching flop's (2.99
against 3.29 ns at slow), while the paths that the flop launches had 1.17 ns
to spare. The round now ends with a useful-skew step: each flop endpoint
still under the 0.1 ns setup margin gets sg13g2_buf_4 clock buffers in front
of its own clock pin, one at a time and at most three, while the paths that
it launches keep 0.5 ns and its hold at slow keeps 0.2 ns. The fast rounds
after it repair the hold that the later clock costs there. The first try of
the step stopped the session (an assertion in OpenSTA's path-end property):
the path ends were read after an insertion had invalidated them. The step
now keeps the endpoint pins, not the path ends.

===========================  ==========================  ===========================  ========================
round (second pass)          before                      after repair                 cells
===========================  ==========================  ===========================  ========================
slow, func, setup and hold   setup -0.59, hold +0.02     setup -0.09; +0.07 after     1 clock reach, 6
                                                         useful skew                  repair_design, 1 weak
                                                                                      driver, 6 useful skew,
                                                                                      45 resized (56 in all)
slow, shift, hold            hold 0.00                   +0.03                        1
fast, func, hold             hold +0.01                  +0.05                        1
fast, shift, hold            hold -0.13                  +0.05                        13
===========================  ==========================  ===========================  ========================

The route (every signal net again, from the last round's guides) took 1 hour
46 minutes at 8 threads, beside a 6-thread route of the per-plane tolerance
ECO's trial, and ended with no violation after one antenna round (5 pins).

After the route, the views' sessions read setup at -1.70 ns at slow (TNS
-40.7 ns) and -0.11 ns at fast, and hold at -0.06 ns in functional mode and
-0.11 ns in shift mode at fast. The worst path::

    1  0.012  0.033  0.139  3.753 ^ fanout12277/X (sg13g2_buf_8)
    4  0.228  1.436  1.577  5.330 ^ fanout17958/X (sg13g2_dlygate4sd3_1)
    8  0.085  0.548  1.497  6.826 ^ fanout17956/X (sg13g2_dlygate4sd3_1)
    ...                          12.175 v u_tester/u_lane_0/e[19]$_DFF_P_/D

from ``u_tester/lane_v[1]`` into the tester lanes. With sg13g2_buf_1 and
_2 barred from ECO sessions (the first pass's fix), repair_design took the
delay cell sg13g2_dlygate4sd3_1 as its buffer for all six of the buffers
that it inserted on two fanout and two capacitance violations. Timed without
wires in the round, they read well; once routed, one drove 228 fF with a
1.44 ns edge. Sign-off was not run on the second pass: its views show the
miss, and the cause was plain.

Fix: delay cells are barred from ECO sessions except during hold repair,
setup repair runs before hold repair (no longer in one call), a
design-repair buffer (fanout, wire, load_slew, max_cap, split, rebuffer)
that is a delay cell becomes sg13g2_buf_8 at the start of every round, and
a delay cell that drives a slow edge on a failing path is resized like a
weak buffer.

Third pass
----------

The third pass starts from the second pass's routed core, so its first round
reads the delay cells with their wires: -1.70 ns before repair, as the views
had it.

===========================  ==========================  ===========================  ========================
round (third pass)           before                      after repair                 cells
===========================  ==========================  ===========================  ========================
slow, func, setup and hold   setup -1.70, hold +0.02     setup +0.05; +0.10 after     6 delay cells made
                                                         useful skew                  sg13g2_buf_8, 1 useful
                                                                                      skew (14 in all)
slow, shift, hold            hold +0.09                  +0.09                        0
fast, func, hold             hold -0.07                  +0.05                        6
fast, shift, hold            hold -0.11                  +0.05                        7
===========================  ==========================  ===========================  ========================

Its route (every signal net again, at 12 threads) took 1 hour 56 minutes:
no violation after 1 hour 40 minutes of detailed routing, then one antenna
round (6 nets) and a last detailed route with no violation and no antenna
violation. The route was run a second time in a later session from the
same last round (``5_4_eco_4.odb``), since the first was stopped with the
session in its antenna round; both used 12 threads. ``make core-finish
core-views NUM_CORES=8`` then took 21 minutes.

The views' sessions (the same extraction as the ECO rounds) read:

===========================  ==========================  ==========================
corner                       setup, functional           hold, functional / shift
===========================  ==========================  ==========================
slow                         -0.14 ns (TNS -0.82)        +0.16 / +0.17 ns
typical                      +0.10 ns                    +0.12 / +0.10 ns
fast                         see below                   +0.05 / +0.04 ns
===========================  ==========================  ==========================

The views' session at fast reads -0.11 ns of setup. The constraints choose
the port budget of ``host_ready`` from sign-off's corner role or the ECO's
corner, and the views' session sets neither, so it times the fast corner
with the slow budget (15.33 ns against 12.34 ns). A timing session on the
same database, with the same extraction and no corner set, read -0.19 ns on
``host_ready`` into ``u_host/ready_q``; with ``ECO_CORNER=fast`` it read
+2.67 ns (worst setup anywhere at fast). The Liberty views carry no port
budget.

The worst setup path at slow runs from ``u_linker/count_row_dropped``
through the saturation logic of the ``u_regs`` counters, a ripple chain of
14 nor2 gates each followed by an inverter, into ``rows_dropped_q`` and
``fifo_overflows_q``, with the capture clock 0.28 ns earlier than the
launch clock; ``u_linker/match_kind[2]`` is the only other endpoint outside
``u_regs``. In the rounds these endpoints had at least +0.10 ns, the
round's setup margin: the route, which lays every signal wire again, moved
them by at least 0.25 ns.

Sign-off of the third pass
--------------------------

::

    signoff run signoff/ple_core.toml --record -j 6      (commit 77aab8f, recorded in runs/signoff.csv)

    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.14471 ns (at least 0),
          u_linker/count_row_dropped$_DFF_PN0_/Q to u_regs/rows_dropped_q[3]$_DFF_PN0_/D;
          11 of 10914 endpoints miss, by 0.8186 ns in all
    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 188.72 ps (at most 150), u_scorer/entries[2][4]$_DFFE_PP_/CLK; 1 of 9641 pins over
          fail slew/shift/typ_1p20V_25C: 188.72 ps (at most 150), the same pin
    FAIL  rtl          4 of 6 items passed
          fail registers: 1365 of 9678 registers' next states differ from the RTL: store_slot, u_linker.all_root[103], ...
          fail macros: 81 of 3128 macro inputs differ from the RTL: u_peak_buffer.u_buffer_sram_1.u_macro/A_DIN[0], ...
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  lock, design, size, bench, structure, placement, coverage, crossings, antenna, grid,
          equiv, parasitics, electrical, corners, constrained, exceptions, sdc, macros, power, ir,
          routing, lvs, goals
    PASS  drc          3 of 3 items passed, 8634 s
          note: density was not checked
    figures: ... power_mw=67.014 period_ns=7.5 setup_slack_ns=-0.14471 hold_slack_ns=0.042954
    SIGNOFF FAIL ple_core (not signed off): 25 passed; failed: rtl, clocks; open: mutants, slack

The database is the third pass's, routed and finished with the ECO stage of
commit 3cc87ad; the run was started at commit 77aab8f, whose only flow
change (the 0.3 ns setup margin of the fourth pass) had not touched it.
``make core-all`` runs the timing ECO twice with the stage as committed,
while this core went through three passes, the first with the first ECO's
stage and the second with the second pass's, so a rebuild from the
committed files does not give this database.

Against the first ECO's sign-off, the scorer's shift-mode hold (-0.13 ns
at fast) is closed and setup went from -0.594 ns on 22 endpoints to
-0.145 ns on 11. Every hold item passes at every corner in both modes.

Two items fail that the first ECO's sign-off passed:

- The clock-pin slew of one scorer flop. The ECO's clock reach step buffers
  a pin whose edge exceeds 160 ps at slow in the round; the route laid the
  leaf net again, and the pin read 188.7 ps at typical afterwards. The
  fourth pass's first round found and buffered it.
- The comparison of the final netlist with the RTL (item ``rtl``). Its
  report lists one register that differs (``store_slot``, the output of
  the linker that the peak buffer reads), 1,364 registers and 81 SRAM
  inputs that it could not match, 24 undecided registers in the
  extractor's divider, and 53 registers of the final netlist without a
  partner. The same run passes gatesim (the bench on the final netlist, 24
  of 24) and equiv (6 of 6). The cause is not found. The one difference in
  kind from the first ECO's netlist that we know of is the useful-skew
  clock buffers: seven sg13g2_buf_4 between a leaf clock net and the clock
  pins of ``u_linker/match_kind[1]`` and ``[2]``. That is a guess, not
  tested; the fourth pass adds 41 more such buffers, so it must be settled
  before that pass is signed off. The item ran for about 95 minutes on a loaded
  machine.

Fourth pass: a setup margin that covers the route
-------------------------------------------------

Since the route lays every signal wire again, a round that repairs to
+0.10 ns does not hold after it. The rounds now repair setup to 0.3 ns:
repair_timing's setup margin, the weak-driver rule on every path under the
margin (not only failing ones), and the useful skew while an endpoint is
under the margin (up to 100 endpoints). The clock reach step is unchanged.

::

    make core-eco CORE_ECO_AGAIN=1 NUM_CORES=4     (rounds, commit 77aab8f)
    route from the last round at NUM_CORES=8        (as core-eco runs it)

The route was first started at 4 threads as part of ``make core-eco`` and
stopped after 23 minutes, then run alone from the last round's database at
8 threads beside the third pass's sign-off.

===========================  ==========================  ===========================  ========================
round (fourth pass)          before                      after repair                 cells
===========================  ==========================  ===========================  ========================
slow, func, setup and hold   setup -0.14 (TNS -0.82),    setup +0.13; -0.21 in the    1 clock reach, 6 weak
                             hold +0.16                  session after useful skew    driver buffers, 41
                                                         (see below)                  useful skew on 16 flops
                                                                                      (90 in all)
slow, shift, hold            hold -0.05                  +0.15                        1
fast, func, hold             hold +0.05                  +0.05                        2
fast, shift, hold            hold -0.03                  +0.05                        9
===========================  ==========================  ===========================  ========================

The round's first reading, -0.14 ns with TNS -0.82 ns, is sign-off's
(-0.145 ns, TNS -0.819 ns, above). Its clock reach step buffered the one
clock pin that sign-off found at 188.7 ps at typical
(``u_scorer/entries[2][4]``). The -0.21 ns read at the end of the round
comes from the weak-driver buffers: each splits a net whose extracted
parasitics stay with the driver in that session, so the buffer's delay is
added to the old wire's. A session that extracted the round's database
afresh, where the nets changed by the round have no wires yet and so read
without parasitics, gave +0.31 ns. Neither is a routed figure.

The 8-thread route had reached its second optimization iteration (10,423
violations) after 78 minutes, against 32 minutes for the third pass's
route at 12 threads on an idle machine. At that rate it would have ended
after the session, so it was stopped to leave the machine to the third
pass's sign-off and CI. The fourth pass therefore has no routed figure: its
rounds' databases and logs are kept outside the repository, and its route
is the next step. The core's results are the third pass's.

Other runs stopped
------------------

- The chip rebuild around the second pass's views (``make chip-all``) was
  stopped in its floorplan once the views showed the -1.70 ns miss.
- A trial of the per-plane tolerance ECO's repair and route
  (``make core-eco-change-repair``) on the first ECO's core was stopped
  during its route: its rounds ran the same script and so carried the same
  delay-cell buffers, and the released ECO must be applied to the final
  closed core in any case. Its first round read setup -0.51 ns before
  repair and +0.10 ns after the useful skew (5 clock buffers on the same two
  flops).

- On the third pass's finished core, the per-plane tolerance ECO's edit
  stage (``make core-eco-change-edit``) ran to its end: its netlist check
  printed ``ECO check PASS: every register, gate, macro and output port of
  the patched netlist has its function``. Its repair and route were then
  stopped, to give the machine to the fourth timing pass, since the
  released ECO goes on the final closed core.
- A rebuild of the chip around the third pass's views (``make chip-all``)
  was stopped twice in its placement: once by mistake, together with a
  first start of the core's sign-off (after 19 minutes), and once to give
  the machine to the fourth pass's route. The recorded sign-off above is
  the second start.

A chip timing run on the chip of the first ECO's core
-----------------------------------------------------

::

    signoff run signoff/ple_chip.toml --only slack,electrical,clocks -j 4 --out build/signoff_try/chip_timing

    FAIL  slack        24 of 25 items passed: nothing fails under the pending row ple_chip:slack:*
    FAIL  electrical   19 of 20 items passed: nothing fails under the pending row ple_chip:electrical:*
    PASS  clocks       2 of 2 items passed
    figures: period_ns=7.5 setup_slack_ns=0.50814 hold_slack_ns=0.16426

The chip's shift hold on cam_data[7:0] and the test_mode pad edge, which the
fourth pass had left, pass on the chip built around the first ECO's core
(the core's port buffers), timed by the core's Liberty views as given. The
two rows are removed. This is an --only run, not a sign-off.

Layout picture
--------------

No new picture is committed with this record: the passes move or add tens
of cells in a core of 68,000 instances, and the routed core's picture of the
first ECO (runs/ple_core_route_eco.png) shows the same layout at its scale.
