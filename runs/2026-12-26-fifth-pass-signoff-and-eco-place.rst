The fifth pass signed off again, and the tolerance ECO's placement and route
============================================================================

Chip around the fifth pass
--------------------------

The chip rebuilt around the fifth timing ECO pass's core views (same
6_final.def, 6_final.v and 6_final.odb as around the fourth) was signed off
from commit 8ef262a and recorded at d92ff25::

    make pad-views && signoff run signoff/ple_chip.toml --record -j 5

    OPEN  mutants      1 of 2 items passed, 1602 s
    PASS  drc          3 of 3 items passed, 2925 s
    OPEN  levels       0 of 1 items passed, 0 s
          fail ple_core: build/signoff/ple_core/report.json says FAIL
    figures: ... power_mw=79.455 period_ns=7.5 setup_slack_ns=0.63824 hold_slack_ns=0.30241 ...
    SIGNOFF OPEN ple_chip (not signed off): 28 passed; open: mutants, levels

rtl on the fifth pass: alone and in a full run
----------------------------------------------

Every 'tool:' row is to be tried again when the sign-off tools may have
changed. The rtl check alone on the fifth pass's core (signoff 1.6d, the same
version as the full run at 654251a)::

    signoff run signoff/ple_core.toml --only rtl --out <scratch> -j 2

    PASS  rtl          7 of 7 items passed, 452 s
          note: not a full proof: 11 of 32455 compare points rest on 20000 random cycles
          note: nothing fails under the pending row ple_core:rtl:* in signoff 1.6d: remove the row if its fault is mended

The row was removed (d92ff25) and the whole core signed off again, from
f6966b1::

    signoff run signoff/ple_core.toml --record -j 5

    OPEN  slack        35 of 36 items passed, 286 s
          fail setup/func/slow_1p08V_125C: -0.005471 ns; 2 of 10914 endpoints miss, by 0.007138 ns in all
    FAIL  rtl          4 of 6 items passed, 5808 s
          fail registers: 1365 of 9678 registers' next states differ from the RTL: store_slot, ...
          fail macros: 82 of 3128 macro inputs differ from the RTL: ...
    OPEN  mutants      1 of 2 items passed, 6168 s
          fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL ple_core (not signed off): 26 passed; failed: rtl; open: mutants, slack

Its size item counted 48,583 cells after synthesis. The same 1,365
registers as at 654251a. In the run's rtl folder, the first
read of the RTL (read_slang-written) ran from 21:50 to 21:53, a second read
(read_slang-optimised) began at 23:14 and the points were written at 23:26;
alone, the check took 6 minutes from start to end. What the check did
between 21:53 and 23:14 was not read (its internals are the sign-off
command's). The pending row ple_core:rtl:* is back with reason 'tool:'.
The mutants draw caught 24 of 30 this time: the proof of tag_m3[3] stuck at
1 did not finish, as the pending row already says it may not.

Own netlist equivalence
-----------------------

``make check-netlist-equiv`` (scripts/checks/netlist_equiv.py) cuts every
register, latch, clock gate and SRAM of two flat netlists into ports named
after the instance and pin, has Yosys build a miter of what is left, with
the standard cells' functions from Liberty, and has ABC prove it (iprove).
The fifth pass's 6_final.v against the fourth pass's, whose layout passed
rtl in a full run::

    9873 sequential cells and macros cut into 62546 ports, 58562 / 58566 combinational cells kept
    miter: i/o = 10594/1, and = 2578, lev = 45
    UNSATISFIABLE  Time = 0.04 sec
    NETLIST EQUIV PASS: every output of the cut netlists is proved equal

Its first version passed a netlist with one nand2 turned into an and2 (whose
output pin is X, not Y, so the gate's output was left undriven and the miter
took it as free). The script now stops on a pin that a cell lacks
(``hierarchy -check``) and on a net read but not driven (``check -assert``),
and the negative run turns a nand2 into a nor2: ``SATISFIABLE (output = 0)``,
``NETLIST EQUIV FAIL``. CI runs four small cases (tests/cases/netlist_equiv):
an equal ECO-like netlist passes; a changed gate, an undriven net and a
renamed register fail.

Own checks on the fifth pass
----------------------------

``make -k own-checks`` on the sign-off folders of the core run above and
the chip run of 8ef262a:

- scan shift: PASS, 8 chains of 1,203 to 1,205 flops, 3,807 shift cycles;
- four-state on the RTL and on the synthesized netlist: PASS (24 host words);
- utilization 53.04% (target 53 +/- 1), IR shares (VDD 0.089% + 0.299%,
  VSS 0.091% + 0.456%) and supply current (worst pad 30.2 of 374 mA): PASS;
- netlist equivalence: PASS (above);
- flat timing: FAIL, setup -0.005 ns at slow in functional mode (TNS
  -0.007 ns) on u_scorer/map_value[14] and u_regs/_2611_, the core's own
  endpoints; hold 0.053 ns, host_ready 0.455 ns, host outputs 1.156 ns;
- clock structure: FAIL, six of the twelve SRAM clock pins more than
  1.25 ns ahead of clk_core's mean insertion (3.171 ns), up to 1.386 ns.

The flat_timing and clock_structure pending rows now carry these figures.

The tolerance ECO on the fifth pass
-----------------------------------

The edit stage on the fifth pass's core (``make core-eco-change-edit``)
gave the same change as on the fourth: 1,218 cells added (18,501.4 um2),
567 removed (6,951.0 um2), 1,849 nets changed; the netlist check passes;
five new u_regs flops join scan chain 7 (1,334 flops).

Kept wires in the new cells' way. In the closed core the router ran wires
over the empty reserve and over the fillers' sites where the new cells
outside the reserve now stand. guides.tcl now makes those nets again with
the changed ones (336 with wires over the reserve, 402 with Metal1 or
Metal2 shapes or vias over new cells), so that both routers lay them anew.
The global route still ended with ``GRT-0115`` (congestion).

First route, incremental (all cells of u_scorer held in the reserve as
before). The four rounds repaired to +0.30 ns setup and +0.06 ns hold at
slow (estimates on global routes). The detailed route kept 66,249 nets and
routed 2,973 (6 threads). Violations after each iteration:

======================  ======  =====  =====  =====  =====  =====
iteration                   0      1      2      3      4      5
======================  ======  =====  =====  =====  =====  =====
incremental, all held   47,069  9,072  8,221  6,198  5,987  5,877
======================  ======  =====  =====  =====  =====  =====

Shorts on every layer after iteration 0 (Metal2 3,490, Metal3 8,702,
Metal4 8,201, Metal5 5,995). It was stopped.

Where the demand came from. Guides per gcell, added against the closed
core, summed in 100 um squares (a script of this session, not committed),
rose along the reserve's band (y 1,100 to 1,250 um) across the whole
width, along the top band and at the right edge. Of the 2,623 nets routed
again, 210 were longer than 600 um (half-perimeter). Many joined scorer
cells at about (1,340, 630) um, beside the lanes, to new cells in the
reserve at y 1,140 to 1,236 um: the new compare logic of the lanes had
been held in the reserve with every other new u_scorer cell.

Placement. place.tcl now places every new cell freely at the mean of its
neighbours first; the reserve holds the new registers and the cells whose
free place lies within 150 um of it (148 cells); the other 708 u_scorer
cells are legalized beside their neighbours. Legalized half-perimeter
wire length 3,943,120 um against 3,981,772 um with all held; the
legalizer moved the new cells 75,816 um in all (at most 253 um). The
reserve is 35.2% full (392 cells). The picture (runs/ple_core_eco_place_fifth.png,
drawn from 5_2_eco_place.odb by layout_boxes.tcl with PICTURE_ECO_NEW=1
and picture.py) shows the new cells as the unit ECO_new.

.. image:: ple_core_eco_place_fifth.png

The rounds on this placement: +0.30 ns setup, +0.06 ns hold at slow (+0.05
at fast), 195, 19, 35 and 53 cells. Its incremental route (3,270 nets
routed, 65,922 kept) had 16,721 violations at 60% of iteration 0, against
18,098 at the same point before: little better, and it was stopped.

Global route of every net. eco_route.tcl with ``ECO_ROUTE_GLOBAL=1``
removes every signal wire and routes every net globally again before an
afresh detailed route (10 threads); ``make core-eco-change-repair`` now
sets it. The session read no SDC, so the global router found no clock
nets and routed the clock nets as signals, dropping their non-default
rule where congested (GRT-0273, clk_core among them).

With the closed core's layer adjustments (0.5 on Metal2, 0.4 on Metal3,
0.1 above) the global route was still in rounds of up to 50 extra
iterations to remove overflow after 78 minutes (its seventh round), and it
was stopped. The same route in a session of its own with 0.35 on Metal2 and
0.3 on Metal3 (2 threads) ended in 21 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          360112        177594           49.32%             0 /  1 / 10
    Metal3          516289        268335           51.97%             0 /  0 /  0
    Metal4          524408        111881           21.33%             0 /  1 / 14
    Metal5          680779        162558           23.88%             1 /  0 /  2
    Total          2081588        720368           34.61%             1 /  2 / 26
    [INFO GRT-0018] Total wirelength: 6589332 um

Its congestion report names, among others, the new tolerance registers'
outputs running to the lanes' entry choices (near x 1,015 to 1,930 um,
y 880 um). eco_route.tcl now sets those two adjustments for its global
route. The afresh detailed route from these guides (12 threads) started at
00:42.

Markers after each iteration, against the closed core's first route and
the fourth pass's ECO routed afresh from incremental guides:

=========  ====================  ===========  =====================
iteration  this route (12 thr.)  closed core  fourth pass's ECO
=========  ====================  ===========  =====================
0          39,721                29,445       45,583
1          16,701                10,423       16,422
2          15,556                 9,079       14,753
3           1,774                 1,059        4,748
4             754                   547        4,144
5             461                   301        3,713
6             358                   112        3,464
7             319                    78        3,110
8             198                    58        2,969
=========  ====================  ===========  =====================

Iteration 0 took 16 minutes, the later ones 4 to 13. The route was still
converging at iteration 8 (02:06) when the session's runs had to end; it
did not reach its antenna repair, fill or write. The next run of
``make core-eco-change-repair ECO_CORE_BUILD=<folder>`` repeats the rounds,
this global route and the detailed route.

Not done in this session: the ECO core's finish, views, the chip around
it, the ECO sign-offs, the ECO hand-off and release 1.0.
