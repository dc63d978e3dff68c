Fifth and sixth timing ECO passes, and the tolerance ECO's route
=================================================================

Fifth pass in sign-off's timing
-------------------------------

The trial fifth timing ECO pass (run record 'Camera reference and
incremental ECO route': rounds without the weak-driver step, incremental
route, finished in a scratch folder) had read -0.01 ns in its own view
session. Sign-off's timing on its final database, from a copy of
signoff/ple_core.toml whose ``[files]`` point at the scratch folder::

    signoff run <copy of ple_core.toml> --only slack -j 1 --out <scratch>   (789 s)

    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.005471 ns (at least 0),
          u_scorer/held_lane[0]$_DFFE_PP_/Q to u_scorer/map_value[14]$_SDFFCE_PN0P_/D;
          2 of 10914 endpoints miss, by 0.007138 ns in all
    figures: setup_slack_ns=-0.005471 hold_slack_ns=0.050446

This is a partial run, not a sign-off. The register-file clock-gate enable
of the fourth pass (-0.081 ns) passes here. The two endpoints left are
scorer map values (-0.0055 and -0.0017 ns). The worst path runs from
``held_lane[0]`` through three fanout buffers, a 0.60 ns ``nand3_1`` into
four ``buf_2`` wire repeaters (1.14 ns together) and three more repeaters
before the flop. The launching flop's clock arrives 0.20 ns after the
capturing flop's (3.198 against 2.998 ns, both behind scorer clock gates).

Sixth pass
----------

The sixth pass started from the fifth pass's routed core in a scratch
folder, with the rounds and route of the fifth::

    ECO_WEAK_DRIVERS=0 ECO_ROUTE_INCREMENTAL=1 make core-eco CORE_BUILD=<scratch> CORE_ECO_AGAIN=1 NUM_CORES=4

Its first round stopped inside setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_regs/_2225_/Y' and
    net 'u_regs/_0730_' at grid (1069200, 140400): found route to 1 pins, expected 3

The fifth pass's rounds had warned on the same driver (RSZ-0075,
makeBufferedNet failed) and gone on. After the incremental route the net's
global route reaches one of its three pins, and the rebuffering move stops
there. The rounds now catch RSZ-0074 and repair again without buffering
(commit f4b0a7d). The first round then read +0.14 ns (5 resizes, 24 pin
swaps, 10 nets routed again), the other rounds changed nothing, and the
route laid 59 nets beside 68,184 kept ones: 1,007 markers after the first
iteration (the read-back markers), 4 after the fourth, none after the
sixth. Finished with ``do-finish do-gds`` in the scratch folder, sign-off's
timing read::

    signoff run <copy of ple_core.toml> --only slack -j 4 --out <scratch>   (237 s)

    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.087654 ns (at least 0),
          u_regs/peaks_tested_q[1]$_DFFE_PN0P_/Q to u_regs/_2611_/GATE;
          1 of 10914 endpoints miss, by 0.08765 ns in all

The scorer endpoints pass, and the register file's clock-gate enable, which
read -0.0017 ns on the fifth pass, is back at -0.088 ns. Its path is the
same chain of cells on both passes; the arrival at the gate moved from
9.888 to 9.975 ns, spread over the chain's gates (``_2218_`` nor3 0.392 to
0.431 ns, ``_2322_`` nand4 0.367 to 0.391 ns, others by a few ps). The
round's estimate had the gate at +0.137 ns. The swaps put the late inputs on
other pins of the chain's nand4 and nor3 gates, and their nets were routed
again among kept wires.

Scan shift on the tolerance ECO's core
--------------------------------------

The scan chains of the tolerance ECO are stitched by its edit stage and no
later step changes them, so the shift simulation ran on the database after
its four rounds, before the route::

    make scan-shift SCAN_ODB=build/ple_core_eco/results/5_4_eco_4.odb SIM_BUILD=<scratch>   (5 min 39 s)

    chain 7: length 1334 (database 1334), 1462 bits intact
    SCAN SHIFT PASS: 8 chains of 1199 to 1334 flops, every bit intact and known,
    4194 shift cycles at 40.0 ns

Chain 7 holds the scorer's new flops with 1,334 flops, as the review of the
ECO plan asked (finding E7). Four-state on the patched RTL and on the chip
around the ECO core's synthesized netlist passed as well (24 host words,
ID 504c), both run by hand with the commands that ``make own-checks-eco``
now runs.

Seventh pass, without pin swaps
-------------------------------

The seventh pass started again from the fifth pass's routed core, with pin
swaps left out of the setup repair (``ECO_SKIP_PIN_SWAP=1``, commit
654251a)::

    ECO_SKIP_PIN_SWAP=1 ECO_WEAK_DRIVERS=0 ECO_ROUTE_INCREMENTAL=1 make core-eco CORE_BUILD=<scratch> CORE_ECO_AGAIN=1 NUM_CORES=4

Its first round stopped on RSZ-0074 at the same net and repaired again
without buffering: 16 resizes, +0.074 ns estimated, with two endpoints
still under the 0.3 ns margin (the worst the clock-gate enable). The other
rounds changed nothing. The route laid 40 nets beside 68,203 kept ones:
916 markers after the first iteration, 12 after the fourth, then 9, 2 and
1 through the stubborn-tile iterations.

The tolerance ECO's route, stopped
----------------------------------

The per-plane tolerance ECO on the fourth pass's core (edit stage and four
rounds of the last session) was routed afresh from the last round's
guides, 10 threads (``eco_route.tcl``, the default mode). Markers after
each iteration, against the fourth pass's own first route:

=========  ======================  =========================
iteration  tolerance ECO, afresh   fourth pass, first route
=========  ======================  =========================
0          45,583                  28,093
1          16,422                  10,087
2          14,753                  9,025
3          4,748                   850
4          4,144                   279
5          3,713                   200
6          3,464                   111
7          3,110                   80
8          2,969                   69
=========  ======================  =========================

The iterations took 11 to 27 minutes each, and the run was stopped at the
start of the ninth, 2 h 45 min in, since at a tenth less each iteration it
would not end in this session and since the closed core changed (below).
The guides that it routes from were written with congestion: the edit
stage's global route ends with ``GRT-0115 Global routing finished with
congestion``, and the rounds keep ``-allow_congestion``. The edit stage put
853 of its 1,218 new cells into the reserve (48.6% of it) and the rest
beside their units. Where the remaining markers lie was not read, because
the router writes them only at its end. A route of this ECO needs its
congestion read first: the global route's overflow by layer and region at
the edit stage, and the density of the new cells around the scorer.

Finished with ``do-finish``, sign-off's timing read::

    signoff run <copy of ple_core.toml> --only slack -j 3 --out <scratch>   (244 s)

    FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.27058 ns (at least 0),
          u_regs/peaks_tested_q[1]$_DFFE_PN0P_/Q to u_regs/_2611_/GATE

The chain's cells are the same, but ``u_regs/_2223_`` (``sg13g2_nand4_1``,
one size only) now drives 22.2 fF with a 0.46 ns edge, where it drove
4.6 fF on the fifth pass: the round made its load ``rebuffer17710`` a
``buf_4``, the wider cell found room only away from its old site in the
register file's fence, and the net was routed again to it. ``eco_drive18001``
(``buf_4`` to ``buf_8``) moved the same way. In this dense fence a resize
moves the cell, and the round's estimate of the moved cell's nets does not
see the new wire. On the sixth pass the pin swaps did the same with nets
routed again among kept wires.

Result: the fifth pass stays the best routed core. Its sign-off figure
(-0.0055 ns) is 0.075 ns better than the fourth pass's (-0.081 ns). Both
later passes repaired to a positive estimate and came out worse, each on
the register file's clock-gate enable, so the repair steps cannot close
that path in the routed fence: the path needs either room around its cells
before the route or the shorter enable logic that a registered decode of the
saturation would give (an RTL change, which needs a new full pass).

The tolerance ECO's frozen items and goals
------------------------------------------

A partial run on the ECO core after its four rounds (a copy of
signoff/ple_core_eco.toml whose ``files.odb`` is ``5_4_eco_4.odb``; not a
sign-off)::

    signoff run <copy> --only frozen,goals -j 1 --out <scratch>

    PASS  frozen       6 of 6 items passed, 193 s
            note: placement: frozen.except allows 581 changes
    FAIL  goals        0 of 3 items passed
            fail cells_added: 1543 (at most 1500)

The frozen list matches every change (``wire10791``, kept from the third
pass, names a cell of the fourth pass too). The ECO adds 1,543 cells: 1,218
from the edit stage and 325 from the rounds' repair, over the ECO's own
target of 1,500, which was set from the edit of the third pass (1,167 cells)
with room for repair. The two other goals have no figure in a partial run.
The ECO core's ``[frozen]`` start is now the copy of the closed core that
the edit stage takes (``results/5_0_closed.odb``, byte-identical to the
fourth pass's ``6_final.odb``), so that ``build/ple_core`` can hold another
closed core.

The fifth pass as the closed core
---------------------------------

The fifth pass is the best routed core by sign-off's timing, so it replaced
the fourth in ``build/ple_core`` (the fourth pass's build is kept outside
the checkout). Its GDS was written (``do-gds``), its views written again
(``make core-views``, 4 threads; the functional session at slow reads
-0.01 / +0.13 ns), and it was signed off::

    signoff run signoff/ple_core.toml --record -j 5      (commit 654251a, 2 h 0 min)

    OPEN  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.005471 ns (at least 0),
          u_scorer/held_lane[0]$_DFFE_PP_/Q to u_scorer/map_value[14]$_SDFFCE_PN0P_/D;
          2 of 10914 endpoints miss, by 0.007138 ns in all
    FAIL  rtl          4 of 6 items passed, 6331 s
          fail registers: 1365 of 9678 registers' next states differ from the RTL:
          store_slot, u_linker.all_root[103], ... and 1360 more
          fail macros: 82 of 3128 macro inputs differ from the RTL:
          u_peak_buffer.u_buffer_sram_1.u_macro/A_DIN[0], ... and 77 more
    OPEN  mutants      1 of 2 items passed, 6824 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed, 6631 s
    figures: ... wire_length_um=4.4793e+06 power_mw=67.28 setup_slack_ns=-0.005471 hold_slack_ns=0.050446
    SIGNOFF FAIL ple_core (not signed off): 26 passed; failed: rtl; open: mutants, slack

Every other check passes, as on the fourth pass. The rtl failure was read
in the check's points.txt: 1,364 registers are "unmatched", 24 undecided
and one, ``store_slot``, "differs"; the RTL names that register after the
top-level signal (``store_slot``) and the netlist after its flop in the
linker (``u_linker.store_slot``), and the two were not paired here, after
which the registers that it feeds were left unpaired. The same run's equiv
proves all 9,633 registers and 3,128 SRAM inputs of the layout equal to the
synthesized netlist, and that netlist (``1_2_yosys.v``) is byte for byte the
one whose fourth-pass layout passed rtl (11 of 32,455 points on random
cycles). Both layouts have the same 9,873 flops with the same names and
masters, and the ``store_slot`` flops drive the same nets to the same loads.
So the failure is taken as the check's (pending row ``ple_core:rtl:*``,
reason 'tool:'). The rtl check was not run a second time on the fifth pass
(it takes 1 h 45 min).

The chip around the fifth pass's core was built from its views::

    make chip-all CHIP_CORE_VIEWS=build/ple_core/views NUM_CORES=4   (floorplan 819 s, place 542 s,
                                                                     cts 170 s, route 394 s, finish 282 s,
                                                                     gds 49 s, fill 619 s)

Its ``6_final.def``, ``6_final.v`` and ``6_final.odb`` are byte for byte
those of the chip around the fourth pass's core (the core's LEF is the
same). It was not signed off: its sign-off reads the core's report and
takes about two hours, which did not fit after the core's. Flat timing,
IR shares, supply current and clock structure were not run on it.

Hand-off of the closed design
-----------------------------

``make handoff HANDOFF_DESIGNS=closed`` collected the fourth pass's design
(16 files with checksums: both GDS, the core's LEF, Liberty per corner,
netlists without physical-only cells, the core's SPEF per corner from its
sign-off, and the SDC by mode). ``make handoff-reports`` wrote
runs/handoff/closed-ple_core.txt and closed-ple_chip.txt from the same
sign-off reports (worst setup and hold by mode and corner, IR drop by
rail). ``make pad-list`` from the chip's database gives the same 64 rows as
the pad table in the integration notes. These are the fourth pass's; the
fifth pass's hand-off was not collected.

A ``signoff run signoff/ple_core.toml --release`` on the fourth pass was
started and stopped after 20 minutes, before the closed core changed; no
release run has a result.

Weakness found
--------------

Our own view and ECO sessions read back their own SPEF with 70 STA-1650
warnings: coupling entries to pins of 7 cloned cells whose names begin
with ``clone_1_`` and hold a ``/`` (for example
``clone_1_u_output/_3193_``) are dropped. Those couplings are a few fF at
most, and sign-off extracts its own parasitics, but the ECO rounds and the
core's Liberty views leave them out.

As a stand-in for the rtl check, a Yosys equivalence of the fifth pass's
final netlist against the fourth pass's was run by hand (the kit's typical
Liberty for the cells, the SRAMs as black boxes; ``flatten``,
``async2sync``, ``equiv_make``, ``equiv_struct``, ``equiv_simple -seq 1``).
``equiv_struct`` left 45,076 of 292,776 points. ``equiv_simple`` had proved
11,818 of them after about 15 minutes, at which rate it needs about an hour
more, and 7 local proofs had failed: ``u_linker/_13213_``, three pins of
``u_linker/_17639_``, the IQ of ``scan_lockup_7`` and the scan inputs of
``u_clocks/u_host_rst_sync/meta_q`` and ``u_host/ready_q``. A local proof
takes one sequential step and cuts its cone at points not yet proved, so a
failure there is not a counterexample; these were not read further. So no
own check stands in for the rtl check yet, and none is committed.
