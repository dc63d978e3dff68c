Chip pad ring, first runs
=========================

The chip flow (``make chip-synth``, ``chip-floorplan``, ``chip-place``) was
written before the core had a floorplan. What ran first is the chip netlist
from the real RTL, and the pad ring, supply ring and placement stages on the
pad ring alone, without the core, on the die that the architecture note's
core of 1.9 mm by 1.5 mm would give (2686.24 um by 2286.24 um). The last
section places the chip with the placed core.

Chip netlist
------------

Yosys (slang, ``ple_core`` as a black box) gave 64 pads, four corners and the
core instance, and no other cell::

    28 sg13g2_IOPadIn      20 sg13g2_IOPadOut16mA   4 sg13g2_Corner
     4 sg13g2_IOPadVdd      4 sg13g2_IOPadVss       4 sg13g2_IOPadIOVdd
     4 sg13g2_IOPadIOVss    1 ple_core

The first attempt stopped at elaboration, because slang checks the body of a
black-boxed module and the corner cell has no Liberty cell in the real I/O
library::

    rtl/ple_chip.sv:120:14: error: unknown module 'sg13g2_Corner'
    rtl/ple_sram_1p_256x64.sv:19:3: error: unknown module 'RM_IHPSG13_1P_256x64_c2_bm_bist'

The chip's library list now holds the two SRAM views and, last, the kit's
placeholder I/O library, which is the only one with the corner cell. The
ORFS step after Yosys (``1_synth.odb``) needs the core's LEF abstract and has
not run.

Pad ring alone
--------------

The ORFS stages from floorplan to detailed placement ran with the pads-only
netlist, the project's ``pad.tcl``, ``pdn.tcl`` without the core's macro
grid, and ``post_pdn.tcl`` (logs in build/ple_chip/ring_check).

The first supply grid kept 5 of its 20 straps. pdngen joined the ring to the
supply rails of all 64 pads, and its stubs on TopMetal2 cut every strap that
met one of another net. Only the VDD and VSS pads now stay on the ring while
pdngen runs, and the other pads join again afterwards. The second grid kept
18 straps, but pdngen had fed the ring only from the west and east supply
pads (``u_pad_vdd_west``, ``u_pad_vdd_east``, ``u_pad_vss_west``), so VSS had
one direct feed. The post-PDN hook now adds stubs for the five north and
south supply pads::

    [INFO FLW-0941] u_pad_vdd_north feeds the VDD ring on the north side.
    [INFO FLW-0941] u_pad_vss_south_1 feeds the VSS ring on the south side.
    [INFO PSM-0040] All shapes on net VSS are connected.

==========================  ========  ==========  =========
run (pad ring alone)        straps    ring feeds  supplies
==========================  ========  ==========  =========
every pad on the ring       5 of 20   32 pads     connected
supply pads only            18 of 20  3 of 8      connected
with north and south stubs  18 of 20  8 of 8      connected
==========================  ========  ==========  =========

The first row comes from a scratch session with the same scripts on a die of
2700 um by 2300 um, where stubs went to the 32 west and east pads only.

Placement had no standard cells to place (global placement with 0 instances,
no placement violations). The chip's pad check reported I/O filler in every
gap, 21 um at the narrowest on the west and east sides and 45 um on the north
and south sides, with 172 filler cells and 64 bond pads. Every port has a
Metal5 pin on its bond pad.

Early sign-off
--------------

``signoff run signoff/ple_chip.toml --early build/ple_chip/results/1_2_yosys.v``
failed in sdc, constrained and exceptions, since the configuration names no
LEF for the core::

    [ERROR ORD-2013] instance u_core LEF master ple_core not found.

The constraints were read in OpenSTA on the netlist with the core as an
empty black box: both modes load, and the clocks are clk_core, clk_host,
clk_host_out, clk_pix and clk_spi (func) and clk_scan (shift).

Chip with the placed core
-------------------------

``make chip-clean`` and ``make chip-place`` then ran with the abstract of the
placed core (``build/ple_chip/core/ple_core.lef``, 1856.16 um by 1873.62 um)
at 4 threads, in 10 min 49 s::

    [INFO FLW-0911] Core u_core at (393.12, 393.12) to (2249.28, 2266.74) um in a die of 2642.40 x 2659.86 um.
    [INFO FLW-0922] west side: 16 pads, narrowest filler 43.00 um.
    [INFO FLW-0922] north side: 16 pads, narrowest filler 42.00 um.

Two changes were needed. The macro placer, which the flow runs after our own
script even with the core fixed, stopped with ``MPL-0006`` because the core
and its default 40 um halo did not fit inside the rows, which reach 20 um past
the core. The halo is now 10 um. On the first complete run, repair_design put
an ``sg13g2_buf_8`` on each of ``host_data[13]`` to ``[15]`` between the core
pin and its pad (750 to 970 um apart), to ease the output pads' slew into the
board, which no buffer can mend. The nets are now held by ``set_dont_touch``
while it runs.

=============================  =====================  =====================
chip placement                 first complete run     now
=============================  =====================  =====================
instances                      346                    363
standard cells                 3 buffers              none
check_placement                clean                  clean
TopMetal2 straps kept          not counted            24 (12 VDD, 12 VSS)
=============================  =====================  =====================

The instance counts differ because the core's outline changed between the two
runs, which changes the I/O filler. One VSS strap at y = 1004 um ends 66 um
short of the west side of the ring and is fed from the east only.
``signoff run signoff/ple_chip.toml --early build/ple_chip/results/3_place.odb
--out build/chipearly`` gave SIGNOFF PARTIAL, with lock, constrained,
exceptions and sdc passing. It notes that ``ple_core`` has no Liberty view, so
no path into or out of the core was judged. The layout picture is
``runs/ple_chip_place.png``.

Not checked
-----------

* The macro grid's vias to the core's TopMetal1 pins.
* DRC of the supply ring, the pad feeds and the stubs (in particular the
  TopMetal1 stub 2 um from the pad's own VDD rail), seal ring and fill.
* Static IR drop, which so far rests on the estimate in the integration notes.
* Timing through the core's Liberty views, which do not exist yet.
