Camera reference and incremental ECO route
==========================================

Flat timing's camera misses
---------------------------

The own flat-timing check on the fourth pass's sign-off outputs failed at
-1.174 ns on ``cam_data[0]`` to ``[7]`` into ``u_camera/data_q``, while the
chip's sign-off passed the same inputs (run record 'Fourth timing ECO pass:
routed, finished and signed off'). Both read the chip's functional
constraints, which referred the camera budget to ``[at_mean_arrival
clk_pix]``. The sign-off's SDC procedure at_mean_arrival returns ``-clock clk_pix
-reference_pin PIN``, where PIN is the clk_pix register clock pin nearest the
mean arrival:

- flat, the registers inside the core are visible, and the reference was
  ``u_pixel_fifo/u_read_pointer_sync/meta_q[3]/CLK``, behind the input pad and
  the core's clk_pix tree (about 3 ns at slow). The budget then counts from
  the clock at the core's registers, and the tree's insertion is no longer
  available to the capture;
- at the chip's sign-off the core is a macro timed by its Liberty view, so
  the reference falls on the core's ``cam_pclk`` pin, behind the pad only,
  and the view's setup arcs carry the core's tree as a credit.

So the two runs timed the same budget against two different edges. The
core's own constraints carry the camera budget through the pads to
``cam_pclk`` at the core pin (pin timing), and the core was closed against
that reference, with up to seven ``sg13g2_dlygate4sd3_1`` (about 4.4 ns)
that its hold repair put on these inputs (``cam_data[7:0]`` are also the
scan inputs of shift mode). Counted from the mean register arrival, the
paths through those cells missed setup by up to 1.174 ns.

The specification's port plan gives the camera budget "at the pin", and the
interface is source synchronous: data and ``cam_pclk`` leave the camera
together and the capture clock runs through the chip's pad and tree. The
sign-off's port rules take pin timing as the default at pads. The chip's
functional constraints (commit 862574b) now set the camera's input delays
on ``-clock clk_pix`` without a reference pin, which is the reference that
the core was closed against. The budget figures (1.0 / 4.0 ns) are unchanged.

Flat timing on the same sign-off outputs (fourth pass core, chip sign-off
folder of the stopped run) with the new constraints::

    python3 scripts/checks/flat_timing.py --chip <chip sign-off copy> --core build/signoff/ple_core --jobs 4   (173 s)

    mode   corner            setup WNS  setup TNS   hold WNS   hold TNS
    func   slow_1p08V_125C      -0.081     -0.081      0.137      0.000
    func   fast_1p32V_m40C       2.874      0.000      0.056      0.000
    shift  slow_1p08V_125C      16.470      0.000      0.179      0.000
    shift  fast_1p32V_m40C      18.692      0.000      0.056      0.000
    FAIL flat-timing: setup WNS -0.081 ns, hold WNS 0.056 ns, ...

The only failing endpoint left is the core's own clock-gate enable
(``u_regs/_2611_``, -0.081 ns), which the core's sign-off also reports.
Hold and the host port figures did not move.

The chip flow writes its synthesis SDC before the tree, where that procedure
gives ``-clock clk_pix`` alone, so the chip's layout does not depend on this
change. A chip built from this commit into a scratch folder
(``make chip-all CHIP_BUILD=...``, 4 threads, 55 minutes) gave the same
``6_final.def`` and ``6_final.v`` as the chip in build/ple_chip, byte for
byte. The chip sign-off of this session therefore judges the layout that
the commit builds.

ple_chip sign-off around the fourth pass's core
-----------------------------------------------

The chip of build/ple_chip (built around the fourth pass's views in the
last session) was signed off at commit 862574b, after the core's recorded
run had written its report::

    signoff run signoff/ple_chip.toml --record -j 8

    PASS  slack        24 of 24 items passed   (timed by the project's Liberty views as given, not flat: ple_core)
    PASS  corners      18 of 18 items passed   (each corner's I/O library, then the project's stub)
    PASS  electrical   19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  lvs          24 of 24 items passed, 823 s
    PASS  drc          3 of 3 items passed, 3596 s
    OPEN  mutants      1 of 2 items passed     (25 of 30, 83.3%, bar 85%)
    OPEN  levels       0 of 1 items passed     (ple_core's report says OPEN)
    figures: setup_slack_ns=0.63882 hold_slack_ns=0.29778 power_mw=79.453 wire_length_um=10803
    SIGNOFF OPEN ple_chip (not signed off): 28 passed; open: mutants, levels

The DRC ran to its end in an hour, with the machine otherwise lightly
loaded; the stopped run of the last session had been in DRC for over three
hours beside the core's route. Every pad took its Liberty from its corner's
I/O library in this run, with the corner cell and fillers from the stub, so
the pad views are settled for sign-off, and the pad_library row is removed.
The chip flow's own timing still reads the kit's placeholder I/O library at
typical; its figures are estimates, and no sign-off figure rests on them.

Own checks on these outputs
---------------------------

::

    make -k flat-timing check-utilization check-ir-share check-supply-current check-clock-structure

    FAIL flat-timing: setup WNS -0.081 ns, hold WNS 0.056 ns, host_ready setup at slow 0.456 ns,
         host outputs setup at slow 1.156 ns; func/slow_1p08V_125C setup -0.081 ns (TNS -0.081)
    PASS check-utilization: 53.04% = (790,193 um2 of cells + 1,028,072 um2 in 11 macros) / 3,428,276 um2 of core
    PASS check-ir-share: VDD ple_core 0.089% + ple_chip 0.299% = 0.389%; VSS ple_core 0.091% + ple_chip 0.456% = 0.546%
    PASS check-supply-current: ... VDD 56.2 mA in 4 pads (worst u_pad_vdd_west 24.0 of 374 mA) ...
         VSS 56.8 mA in 4 pads (worst u_pad_vss_west 30.2 of 374 mA), stub 22.00 of 213.3 mA ...
    FAIL check-clock-structure: core SRAM pins 1.002 to 1.391 ns ahead; chip SRAM pins 1.002 to 1.391 ns
         ahead; signoff's port skew 12 of 12 pass, worst 0.379 ns (SRAM pins 0.75 to 1.25 ns at slow);
         6 of 12 SRAM clock pins outside the offsets at each level

Flat timing fails only on the core's own endpoint. The IR shares and the
supply currents pass for the first time on a chip with every item but
mutants and levels passed. The clock structure's SRAM offsets are as in the
last session's record.

Per-plane tolerance ECO on the fourth pass's core
-------------------------------------------------

With setup and mutants missed after more than three attempts each, the
ECO is taken on the best routed core, the fourth timing
ECO pass (build/ple_core/results/6_final.odb).

::

    make core-eco-clean && make eco-rtl && make core-eco-change-edit ECO_NUM_CORES=4

    ECO compare registers_new: 134, clock_gates_new: 16, endpoints_changed: 107, endpoints_unproved: 1
    ECO insert: 1218 cells added (18501.4 um2), 567 removed (6951.0 um2), 1849 nets changed
    ECO place: 1218 new cells, 853 inside the reserve, which they fill to 48.6%
    ECO scan: chain lengths after 1204 1204 1199 1203 1205 1209 1204 1334
    ECO guides: 1885 changed nets routed globally, 0 of them without guides
    ECO check PASS: every register, gate, macro and output port of the patched netlist has its function

The one unproved endpoint (``u_regs/read_value_q[6]``, equal on every
random word but not proved) is taken as changed and copied. The four timing
rounds then ran on the edited core (``make core-eco-change-repair``,
8 threads), each with one corner and one mode loaded:

=====================  =====================  =====================  ==============================
round                  before (setup, hold)   after (setup, hold)    cells new, resized or moved
=====================  =====================  =====================  ==============================
func, slow             +0.06, -0.35           +0.30, +0.04           203 (273 nets routed again)
shift, slow            +13.78, -0.35          +13.78, +0.03          35 (70 nets)
func, fast             +2.67, -0.17           +2.67, +0.05           26 (51 nets)
shift, fast            +16.68, -0.06          +16.68, +0.05          56 (112 nets)
=====================  =====================  =====================  ==============================

These are the rounds' own figures, with the changed nets timed without
wires; nothing after them was signed off.

Extraction and the router's read-back
-------------------------------------

The first route of these rounds stopped with ``[ERROR DRT-1010]
Unsupported non-orthogonal wire`` on 42 nets at SRAM pins (``sram_pin_*``
and ``net*`` ties of the BIST pins). The same nets read back without error
from the fourth pass's routed core. Their wires differ in encoding only: in
the routed core each segment is a path of its own, while after the first
round every net is one path from its driver. The rounds extracted in their
own session, and extraction orders each net's wire so; the write at the end
of the round kept that order. The rounds now extract in a session of their
own (flow/ple_core/extract_session.tcl) and read only its SPEF, so a
round's database keeps the router's encoding. Rerun so, the rounds read
the same figures as above and the route passed the read-back.

Incremental route: tried and stopped
------------------------------------

Up to now the ECO route removed every signal wire and routed the core
afresh (2 h 13 min at 12 threads on the fourth pass), which also lays the
nets that no round touched again: on the fourth pass the rounds' +0.31 ns
came out at -0.08 ns. A route that keeps the untouched wires was tried:

- On the fourth pass's routed core, with fillers removed and nothing
  changed, ``detailed_route`` (4 threads) kept every wire: after its first
  iteration the wire length (4,476,204 um) and the via count (484,922) were
  those of the route. It marked 1,033 Metal1 and Metal2 spacing violations,
  mostly between the unchanged wires of clock nets and the cells' supply
  rails, and its second iteration cleared none. The sign-off's routing and
  DRC items had passed this layout.
- On the ECO's rounds (2,237 nets to route, 66,967 kept, 8 threads), the
  first iteration marked 30,764 violations (19,447 shorts) and the wire
  length rose to 5,154,928 um; the next two left 8,192 and 7,239. The run
  was stopped after 45 minutes. Of 1,712 nets sampled by name, only 12 had
  other guides than in the closed core, all of them nets that the ECO
  changed, so new guides are not the cause; the cause was not found.

The incremental mode stays in flow/ple_core/eco_route.tcl behind
``ECO_ROUTE_INCREMENTAL=1`` and is off by default. The route, finish, views,
sign-off of the ECO design at both levels, the hand-off and release 1.0 did
not run this session.

The picture of the fourth pass's routed core (drawn from its
6_final.odb by flow/ple_core/layout_boxes.tcl and picture.py) is
ple_core_route_fourth_eco.png in this folder.

Trial fifth timing ECO pass with the incremental route
------------------------------------------------------

To see whether keeping the untouched wires keeps the rounds' margin, the
closed core's timing ECO was run once more on a copy of build/ple_core in a
scratch folder, from the fourth pass's routed core (``make core-eco
CORE_ECO_AGAIN=1``, 4 threads for the rounds), with
``ECO_ROUTE_INCREMENTAL=1``. The first round read -0.08 ns, as sign-off
did; repair took it to +0.15 ns, and the weak-driver step then buffered two
gates of the register file's saturation chain (``u_regs/_2218_`` nor3,
``u_regs/_2225_`` nand4), after which the round read -0.17 ns, with the new
nets timed without wires. The hold rounds changed nothing. 17 cells were
new, resized or moved, and 92 nets were left to route beside 68,153 kept
ones.

The route (10 threads, ``ECO_ROUTE_END_ITER=4``) kept the wires: 4,479,111
um after its first iteration against 4,476,204 um in the fourth pass, and
the violations went 1,569, 1,149, 1,129, 40 and 32; after one antenna round
48 markers were left, 34 of them on the routed nets. The finish and the
view sessions (one corner and one mode each) then read:

=====================  ===================  ===================
session                worst setup (ns)     worst hold (ns)
=====================  ===================  ===================
func, slow             -0.01                +0.13
func, typ              +0.17                +0.11
func, fast             -0.06                +0.05
shift, slow            +13.92               +0.17
shift, typ             +15.73               +0.10
shift, fast            +16.73               +0.05
=====================  ===================  ===================

The fourth pass's own view session at func, fast read the same -0.06 and
+0.05, where its sign-off passed every fast item, so that figure belongs to
the view session's constraints and is not a change. So the route no longer
costs the margin: the round's -0.17 ns estimate came
out at -0.01 ns, against the fourth pass's +0.31 ns estimate that came out
at -0.08 ns. The trial is not a closure and was not signed off: the route
was stopped early and left router markers. Its database stays outside the
project's build folder.

A second trial, without the weak-driver step (``ECO_WEAK_DRIVERS=0``) and
with the route's default 16 iterations (10 threads), from the same start:
the first round again went from -0.08 to +0.15 ns (15 cells new, resized or
moved), the fast functional round changed 2 more, and 88 nets were routed
beside 68,155 kept ones. The violations went 1,649, 1,191, 1,159, 55, 36,
36 and 0 at the sixth iteration; one antenna round followed, and the route
ended with 0 markers, no antenna violation and 4,479,261 um of wire (about
26 minutes). After the finish, the view session at func, slow read setup
-0.01 ns and hold +0.13 ns. So the route kept the untouched wires and cost
0.16 ns on the repaired paths, against 0.39 ns when every wire was laid
again; the repair's +0.15 ns was not enough margin. Neither trial was signed
off, and the path that limits the second one was not read.
