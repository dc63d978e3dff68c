Second and third timing ECO passes: useful skew, and no delay cells in design repair
====================================================================================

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

Its route (every signal net again, at 12 threads) reached no violation
after about 100 minutes and was in its antenna round (6 nets) when the
session ended. It has no result here: the third pass is neither finished nor
timed after the route, and it is not signed off. The next step is to let it
finish, run ``make core-finish core-views``, read the views' timing and sign
off the core.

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
