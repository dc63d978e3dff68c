Chip integration
================

The chip ``ple_chip`` is the pad ring around the hardened core ``ple_core``
(instance ``u_core``). It holds 64 pads, four corners, I/O filler, bond pads,
the core supply ring and its straps, a seal ring and fill, and no logic. Each
signal port passes through one pad to the core port of the same name. The
core enters the chip as a macro, built from its views, centred in the die in
orientation R0 and locked.

Floorplan and pad ring
----------------------

The ring holds 48 signal pads, four VDD and four VSS pads for the core, and
four IOVDD and four IOVSS pads for the I/O cells. The I/O cells start 140 um
inside the die edge, behind the bond pad and the
seal ring, and are 180 um deep. The core's lower-left corner lies 393.12 um
from the die edge on both axes (``CHIP_CORE_OFFSET``), which leaves a channel
of 73.12 um between the I/O cells and the core for the supply ring and the
pad-to-pin nets. The die is therefore the core outline plus 786.24 um in each
direction. The offset is 117 times 3.36 um, so the core's Metal1 to Metal5
tracks (0.48 um by 0.42 um) continue those of the chip.

=============  ===================  ===================  ===============================================
core           outline (um)         die (um)             run record
=============  ===================  ===================  ===============================================
placed         1856.16 x 1873.62    2642.40 x 2659.86    Chip pad ring, first runs
routed         1952.64 x 1779.12    2738.88 x 2565.36    First full pass: ple_core and ple_chip to GDS
                                                         and sign-off
=============  ===================  ===================  ===============================================

``flow/ple_chip/pad.tcl`` places the pads along each side in the order below,
moves the four corner cells onto the corner sites, and fills every gap with I/O
filler, so no supply pad abuts another pad. Each pad gets a bond pad.
``flow/ple_chip/check_place.tcl`` stops the flow if a pad abuts its neighbour
or if the core is rotated or off centre. Around the placed core the narrowest
filler was 43.00 um on the west side and 42.00 um on the north side (run record
'Chip pad ring, first runs').

Pads
~~~~

Each side holds 16 pads. The order along each side is set in
``flow/ple_chip/pad.tcl``, west and east from the south, north and south from
the west.

=====  ===========  ===========  ===========================================
side   signal pads  supply pads  supply pads by net
=====  ===========  ===========  ===========================================
West   14           2            VDD, VSS
North  12           4            VDD, VSS, IOVSS, IOVDD
East   13           3            IOVSS, VDD, IOVDD
South  9            7            IOVSS, IOVDD, VSS, VDD, IOVSS, VSS, IOVDD
=====  ===========  ===========  ===========================================

``make pad-list`` runs ``scripts/pad_list.py`` on the chip's final database and
writes ``build/handoff/pad_list.rst``. For every pad it gives the instance, the
side, the pad centre along that side and in x and y, the cell, the chip port or
supply net, the direction and the supply nets on the pad's ring pins. The
table below is that file. In shift mode ``cam_data[7:0]`` carry scan_in[7:0]
and ``host_data[7:0]`` carry scan_out[7:0].

.. Written by make pad-list (scripts/pad_list.py) from the fourth pass's chip database.

===================  =====  ==========  =======  =======  ===================  =============  =========  ====================
pad                  side   along (um)  x (um)   y (um)   cell                 signal         direction  supply domain
===================  =====  ==========  =======  =======  ===================  =============  =========  ====================
u_pad_cam_lv         West   397.00      230.00   397.00   sg13g2_IOPadIn       cam_lv         input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_fv         West   514.00      230.00   514.00   sg13g2_IOPadIn       cam_fv         input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_0     West   631.00      230.00   631.00   sg13g2_IOPadIn       cam_data[0]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_1     West   748.00      230.00   748.00   sg13g2_IOPadIn       cam_data[1]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_2     West   865.00      230.00   865.00   sg13g2_IOPadIn       cam_data[2]    input      VDD/VSS, IOVDD/IOVSS
u_pad_vdd_west       West   982.00      230.00   982.00   sg13g2_IOPadVdd      VDD            power      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_3     West   1099.00     230.00   1099.00  sg13g2_IOPadIn       cam_data[3]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_4     West   1216.00     230.00   1216.00  sg13g2_IOPadIn       cam_data[4]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_5     West   1333.00     230.00   1333.00  sg13g2_IOPadIn       cam_data[5]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_6     West   1450.00     230.00   1450.00  sg13g2_IOPadIn       cam_data[6]    input      VDD/VSS, IOVDD/IOVSS
u_pad_vss_west       West   1567.00     230.00   1567.00  sg13g2_IOPadVss      VSS            ground     VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_7     West   1684.00     230.00   1684.00  sg13g2_IOPadIn       cam_data[7]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_pclk       West   1801.00     230.00   1801.00  sg13g2_IOPadIn       cam_pclk       input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_8     West   1918.00     230.00   1918.00  sg13g2_IOPadIn       cam_data[8]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_9     West   2035.00     230.00   2035.00  sg13g2_IOPadIn       cam_data[9]    input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_10    West   2152.00     230.00   2152.00  sg13g2_IOPadIn       cam_data[10]   input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_11    North  408.00      408.00   2335.00  sg13g2_IOPadIn       cam_data[11]   input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_12    North  536.00      536.00   2335.00  sg13g2_IOPadIn       cam_data[12]   input      VDD/VSS, IOVDD/IOVSS
u_pad_vdd_north      North  664.00      664.00   2335.00  sg13g2_IOPadVdd      VDD            power      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_13    North  792.00      792.00   2335.00  sg13g2_IOPadIn       cam_data[13]   input      VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_14    North  920.00      920.00   2335.00  sg13g2_IOPadIn       cam_data[14]   input      VDD/VSS, IOVDD/IOVSS
u_pad_vss_north      North  1048.00     1048.00  2335.00  sg13g2_IOPadVss      VSS            ground     VDD/VSS, IOVDD/IOVSS
u_pad_cam_data_15    North  1176.00     1176.00  2335.00  sg13g2_IOPadIn       cam_data[15]   input      VDD/VSS, IOVDD/IOVSS
u_pad_host_data_15   North  1304.00     1304.00  2335.00  sg13g2_IOPadOut16mA  host_data[15]  output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_14   North  1432.00     1432.00  2335.00  sg13g2_IOPadOut16mA  host_data[14]  output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_13   North  1560.00     1560.00  2335.00  sg13g2_IOPadOut16mA  host_data[13]  output     VDD/VSS, IOVDD/IOVSS
u_pad_iovss_north    North  1688.00     1688.00  2335.00  sg13g2_IOPadIOVss    IOVSS          ground     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_12   North  1816.00     1816.00  2335.00  sg13g2_IOPadOut16mA  host_data[12]  output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_11   North  1944.00     1944.00  2335.00  sg13g2_IOPadOut16mA  host_data[11]  output     VDD/VSS, IOVDD/IOVSS
u_pad_iovdd_north    North  2072.00     2072.00  2335.00  sg13g2_IOPadIOVdd    IOVDD          power      VDD/VSS, IOVDD/IOVSS
u_pad_host_data_10   North  2200.00     2200.00  2335.00  sg13g2_IOPadOut16mA  host_data[10]  output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_9    North  2328.00     2328.00  2335.00  sg13g2_IOPadOut16mA  host_data[9]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_fs        East   397.00      2508.00  397.00   sg13g2_IOPadOut16mA  host_fs        output     VDD/VSS, IOVDD/IOVSS
u_pad_host_valid     East   514.00      2508.00  514.00   sg13g2_IOPadOut16mA  host_valid     output     VDD/VSS, IOVDD/IOVSS
u_pad_iovss_east     East   631.00      2508.00  631.00   sg13g2_IOPadIOVss    IOVSS          ground     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_0    East   748.00      2508.00  748.00   sg13g2_IOPadOut16mA  host_data[0]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_1    East   865.00      2508.00  865.00   sg13g2_IOPadOut16mA  host_data[1]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_2    East   982.00      2508.00  982.00   sg13g2_IOPadOut16mA  host_data[2]   output     VDD/VSS, IOVDD/IOVSS
u_pad_vdd_east       East   1099.00     2508.00  1099.00  sg13g2_IOPadVdd      VDD            power      VDD/VSS, IOVDD/IOVSS
u_pad_host_ready     East   1216.00     2508.00  1216.00  sg13g2_IOPadIn       host_ready     input      VDD/VSS, IOVDD/IOVSS
u_pad_host_clk       East   1333.00     2508.00  1333.00  sg13g2_IOPadOut16mA  host_clk       output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_3    East   1450.00     2508.00  1450.00  sg13g2_IOPadOut16mA  host_data[3]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_4    East   1567.00     2508.00  1567.00  sg13g2_IOPadOut16mA  host_data[4]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_5    East   1684.00     2508.00  1684.00  sg13g2_IOPadOut16mA  host_data[5]   output     VDD/VSS, IOVDD/IOVSS
u_pad_iovdd_east     East   1801.00     2508.00  1801.00  sg13g2_IOPadIOVdd    IOVDD          power      VDD/VSS, IOVDD/IOVSS
u_pad_host_data_6    East   1918.00     2508.00  1918.00  sg13g2_IOPadOut16mA  host_data[6]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_7    East   2035.00     2508.00  2035.00  sg13g2_IOPadOut16mA  host_data[7]   output     VDD/VSS, IOVDD/IOVSS
u_pad_host_data_8    East   2152.00     2508.00  2152.00  sg13g2_IOPadOut16mA  host_data[8]   output     VDD/VSS, IOVDD/IOVSS
u_pad_test_mode      South  408.00      408.00   230.00   sg13g2_IOPadIn       test_mode      input      VDD/VSS, IOVDD/IOVSS
u_pad_iovss_south_0  South  536.00      536.00   230.00   sg13g2_IOPadIOVss    IOVSS          ground     VDD/VSS, IOVDD/IOVSS
u_pad_scan_en        South  664.00      664.00   230.00   sg13g2_IOPadIn       scan_en        input      VDD/VSS, IOVDD/IOVSS
u_pad_iovdd_south_0  South  792.00      792.00   230.00   sg13g2_IOPadIOVdd    IOVDD          power      VDD/VSS, IOVDD/IOVSS
u_pad_scan_clk       South  920.00      920.00   230.00   sg13g2_IOPadIn       scan_clk       input      VDD/VSS, IOVDD/IOVSS
u_pad_vss_south_0    South  1048.00     1048.00  230.00   sg13g2_IOPadVss      VSS            ground     VDD/VSS, IOVDD/IOVSS
u_pad_rst_n          South  1176.00     1176.00  230.00   sg13g2_IOPadIn       rst_n          input      VDD/VSS, IOVDD/IOVSS
u_pad_core_clk       South  1304.00     1304.00  230.00   sg13g2_IOPadIn       core_clk       input      VDD/VSS, IOVDD/IOVSS
u_pad_vdd_south      South  1432.00     1432.00  230.00   sg13g2_IOPadVdd      VDD            power      VDD/VSS, IOVDD/IOVSS
u_pad_spi_miso       South  1560.00     1560.00  230.00   sg13g2_IOPadOut16mA  spi_miso       output     VDD/VSS, IOVDD/IOVSS
u_pad_iovss_south_1  South  1688.00     1688.00  230.00   sg13g2_IOPadIOVss    IOVSS          ground     VDD/VSS, IOVDD/IOVSS
u_pad_spi_mosi       South  1816.00     1816.00  230.00   sg13g2_IOPadIn       spi_mosi       input      VDD/VSS, IOVDD/IOVSS
u_pad_vss_south_1    South  1944.00     1944.00  230.00   sg13g2_IOPadVss      VSS            ground     VDD/VSS, IOVDD/IOVSS
u_pad_spi_cs_n       South  2072.00     2072.00  230.00   sg13g2_IOPadIn       spi_cs_n       input      VDD/VSS, IOVDD/IOVSS
u_pad_iovdd_south_1  South  2200.00     2200.00  230.00   sg13g2_IOPadIOVdd    IOVDD          power      VDD/VSS, IOVDD/IOVSS
u_pad_spi_sclk       South  2328.00     2328.00  230.00   sg13g2_IOPadIn       spi_sclk       input      VDD/VSS, IOVDD/IOVSS
===================  =====  ==========  =======  =======  ===================  =============  =========  ====================

The order keeps each interface together. The camera bus climbs the west side
with ``cam_pclk`` near the middle of its data and continues into the west half
of the north side. The host bus runs from the east half of the north side down
the east side, with ``host_clk`` and ``host_ready`` side by side near the
middle of the east side. ``core_clk`` sits at the centre of the south side,
where the core's clock trunk enters. Two I/O supply pairs lie among the host
outputs (north and east), and the south side holds the remaining pairs and the
second VSS.

Each signal port has its pin on its bond pad, on Metal5, because no signal may
use a layer above Metal5. The supply ports ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS`` have one pin on the bond pad of each of their supply pads.

Power
-----

Ring and straps
~~~~~~~~~~~~~~~

``flow/ple_chip/pdn.tcl`` builds the core supply in the channel. The ring is
two 20 um conductors 5 um apart, VDD outside and VSS inside, at a core offset
of 3 um, with TopMetal2 on the north and south sides and TopMetal1 on the west
and east sides. TopMetal2 straps 20 um wide cross the core from the west side
of the ring to the east side, one VDD and one VSS strap in each 150 um, 55 um
apart. The core's supply pins are TopMetal1 stripes 4 um wide every 60 um,
running north to south across the core (``flow/ple_core/pdn.tcl``), and the
straps reach them through vias alone. Around the placed core 24 straps were
kept, 12 of each net (run record 'Chip pad ring, first runs'). The I/O supplies
stay on the pad ring's rails.

Feed points
~~~~~~~~~~~

pdngen joins a ring to every pad pin on its net, and those stubs on TopMetal2
would cut most straps where they meet the ring. Only the eight core supply
pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) therefore stay on VDD and VSS
while pdngen runs. The other pads join again afterwards and share the pad
ring's rails. pdngen's pad connection reaches only the west and east sides.
It joins the VSS ring on TopMetal2 to the west VSS pad and to the VSS rails of
the west and east VDD pads, and it leaves those VDD pads short of the ring,
whose west and east sides are TopMetal1. ``flow/ple_chip/post_pdn.tcl`` draws
the other feeds.

==================  ================================================================  ==============
pads                feed into the ring                                                drawn by
==================  ================================================================  ==============
west VSS            TopMetal2 stub from the pad's VSS rail to the VSS ring            pdngen
west and east VDD   20 um TopMetal2 stub from the pad's TopMetal2 pin to the outer    post-PDN hook
                    ring side, with a via array onto its TopMetal1, moved along the
                    pin by up to 20 um to keep 5 um from any other TopMetal2
north, south VDD    20 um TopMetal2 stub from the pad's TopMetal2 pin to the VDD      post-PDN hook
                    ring
north, south VSS    20 um TopMetal1 stub from the pad's innermost TopMetal1 rail,     post-PDN hook
                    under the VDD ring, with a via array onto the VSS ring
==================  ================================================================  ==============

The hook ends with ``check_power_grid`` on ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS``.

Sign-off's IR analysis takes the core supply at one point on each core supply
pad's feed, where the feed leaves the I/O cell (``[power]`` in
``signoff/ple_chip.toml``). The pad cells' rails are not in the database, so
the bond pads cannot serve as sources. The points are coordinates on the die
of the routed core, 2738.88 um by 2565.36 um, and must move with the core's
outline.

=====  =========  ========  ========  ===================
net    layer      x (um)    y (um)    pad
=====  =========  ========  ========  ===================
VDD    TopMetal2  300.75    997.0     u_pad_vdd_west
VDD    TopMetal2  664.0     2264.25   u_pad_vdd_north
VDD    TopMetal2  2437.25   1114.0    u_pad_vdd_east
VDD    TopMetal2  1432.0    300.75    u_pad_vdd_south
VSS    TopMetal2  310.0     1573.655  u_pad_vss_west
VSS    TopMetal1  1048.0    2255.0    u_pad_vss_north
VSS    TopMetal1  1048.0    310.0     u_pad_vss_south_0
VSS    TopMetal1  1944.0    310.0     u_pad_vss_south_1
=====  =========  ========  ========  ===================

IR budget and estimate
~~~~~~~~~~~~~~~~~~~~~~

The chip's share of the static IR limit is 2.0% of 1.2 V, that is 24 mV from
the pads to the core pins on each rail, and the core's share is 1.0%. The
routed core reads 0.21% (2.56 mV) with ideal supplies at its TopMetal1 pins,
at 68.8 mW at the typical corner with the workload's activity (run record
'First full pass: ple_core and ple_chip to GDS and sign-off'). The chip's
drop has not been measured yet. The ring and straps were sized by the
following estimate, made for the planned core of 1.9 mm by 1.5 mm.

* The core current is taken as 125 mA. The 11 SRAMs take 72.6 uW/MHz each at
  the typical corner, 9.7 mW each at 133 MHz, 107 mW if all were accessed in
  each cycle. We add 40 mW for the logic and the clock tree, so 150 mW at
  1.2 V.
* The sheet resistance is 0.021 ohm/sq on TopMetal1 and 0.0145 ohm/sq on
  TopMetal2, so a 20 um conductor is 1.05 ohm/mm on TopMetal1 and 0.73 ohm/mm
  on TopMetal2.
* A resistor network of the ring and straps in 10 um segments, with the pads
  at their positions, 0.05 ohm from each pad to the ring, 9 straps per net and
  the current drawn evenly along the straps, gives a worst drop of 11.2 mV
  (0.93%). The same network reaches 24 mV at 275 mA.
* The platform's own grid (a 5 um ring and 2.2 um straps) gives 39.5 mV
  (3.3%) on the same network, which is why the ring and straps are widened.
* The current density of 31 mA per pad in a 20 um conductor is 1.6 mA/um,
  against limits of 15 mA/um on TopMetal1 and 16 mA/um on TopMetal2.

On the routed chip, ``make check-supply-current`` takes the current of every
ring, strap, stub, via array and core pin of VDD and VSS from the solution of
signoff's IR check. A wire is held to its width times the DCCURRENTDENSITY of
its layer in the technology LEF, and a via array to its cuts times that of its
cut layer. Each core supply pad is held to its cell's pin limit with the
current that leaves its cell in the solution, and the pads together must
match signoff's power figure within 5%. The I/O supplies have no solution, so
one pad of each is held to the whole rail. The placed chip is checked against
the estimate above instead, with the whole rail in every element.

Pad-to-pin nets
---------------

The nets between the pads and the core pins are routed on Metal2 to Metal5
(``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``), since the specification keeps
signals on Metal5 and below and the grid on TopMetal1 and TopMetal2. The chip
uses the core's tracks (``flow/ple_core/tracks.tcl``).

No cell is added on these nets. The chip has no registers, and each clock
net runs from its pad to one core pin, where the core's tree begins. On the
first complete chip run, repair_design put an ``sg13g2_buf_8`` on each of
``host_data[13]`` to ``[15]``, between the core pin and its pad, to ease the
output pads' slew into the board, which no buffer can mend (run record 'Chip
pad ring, first runs'). The flow now holds all nets with ``set_dont_touch``
while repair_design runs and releases them afterwards, buffers no port, skips
timing repair after the tree and after global routing, and stops if the tree
stage adds a standard cell.

Rows and antenna diodes
-----------------------

Standard-cell rows cover the core outline plus 20 um on each side
(``CHIP_ROW_MARGIN``). They hold only antenna diodes and filler. Their Metal1
rails (0.44 um) run out to the west and east sides of the ring, where via
stacks join them to TopMetal1. The macro placer, which the flow runs after our
placement script, stops unless the core and its halo fit inside the
rows, so the halo is 10 um.

``flow/ple_chip/antenna_diodes.tcl`` runs before global routing. It places an
``sg13g2_antennanp`` for each core input and for each ``c2p`` pin of an
output pad that the core drives, in the row nearest to the pin, centred on
the pin's projection onto that row and snapped to its sites. Each diode is
named after its net (``u_antenna_`` and the net name). Because the diodes are
placed before global routing, the router joins each one like any other pin.
The script then legalizes the rows and reports the number of diodes and the
distance of the farthest one from its pin.

Filler (``sg13g2_fill_8`` down to ``sg13g2_fill_1``) is placed before detailed
routing, so the router sees its Metal1.

Seal ring
---------

``make chip-seal`` runs the kit's seal ring script in KLayout for the die given
in the finished DEF, and writes ``sealring.gds`` into the chip's objects
folder. The kit's cell takes its width along y, so the die's height is passed
as the width. ``make chip-gds`` then streams the pads, bond pads and row cells,
and places the core's GDS and the seal ring. The merge stops on any cell
without a layout, and the target fails first if the core's GDS is missing, so a
missing core cannot leave a hole in the chip.

Fill
----

``make chip-fill`` runs ``flow/ple_chip/fill.py`` in KLayout on the merged GDS
and writes ``build/ple_chip/results/6_final.gds``. Fill is drawn on datatype
22 of each layer, only inside the seal ring, and the script stops if the
layout has no seal ring.

The die is cut into tiles of 200 um, and each tile reads only the shapes within
a halo of 16 um around it, which is wider than any fill spacing. Each layer
takes its patterns largest first, and a smaller box goes only where the larger
ones left room, at the fill-to-fill spacing from them. Active and poly fill
stay 1.5 um outside each placed cell, the core included, so no device layer is
drawn over a cell. Metal fill keeps its spacing from the drawn shapes of its
layer in all datatypes but the fill's, and keeps clear of the no-fill mark and
of the TRANS layer (1.0 um, 4.9 um on the top metals).

====================  ======================  =================  ===========  ==============
layer                 box (um)                pitch (um)         space (um)   fill to fill
====================  ======================  =================  ===========  ==============
Activ                 3.4 x 3.4               5.0                keep-outs    1.6
GatPoly               5.0 x 1.4               6.0 x 2.3          keep-outs    3.6
Metal1, Metal2        3.5, 2.0, 1.0 square    5.0, 2.6, 1.6      0.42         0.6
Metal3 to Metal5      3.5, 2.0, 1.0 square    5.5, 2.6, 1.6      0.42         0.6
TopMetal1, TopMetal2  5.0 x 10.0              8.05 x 13.05       3.0          3.05
====================  ======================  =================  ===========  ==============

The routed core leaves only narrow gaps between its wires, so the smaller
metal boxes sit 0.6 um apart to bring every 800 um window to 25%. On Metal2
and Metal3 the gaps are about 2 um, which a 1 um box on one lattice rarely
meets, so the 1 um boxes are tried again on the same lattice shifted by half a
pitch in x, in y and in both.

``make chip-density`` runs the kit's density rules alone on the final GDS,
with its reports in the chip's reports folder. Sign-off runs the density deck
as well (``[decks]`` in the chip's limits).

Core views and their use at the chip
------------------------------------

``make core-views`` writes the routed core's views into
``build/ple_core/views``, from the core's ``6_final.odb`` and its extracted
parasitics ``6_final.spef``.

=====================  ==============================================================
view                   content
=====================  ==============================================================
``ple_core.lef``       abstract with the outline, the signal pins and the TopMetal1
                       supply pins, with the layers in use blocked
``ple_core_slow.lib``  timing model at the slow corner
``ple_core_typ.lib``   timing model at the typical corner
``ple_core_fast.lib``  timing model at the fast corner
``ple_core.v``         netlist
``ple_core.gds``       layout, a copy of the core's ``6_final.gds``
=====================  ==============================================================

Each Liberty view is written by ``flow/ple_core/views.tcl`` in a separate
session with only that corner's libraries loaded. With several corners in one
session, the fast view would take the slow corner's clock-to-output and hide
hold misses at the chip. The session reads the functional constraints with the
tree as built and without the pads, because the chip times its pads itself and
a driving cell would be counted into each arc. The source latency of
clk_core, clk_pix and clk_spi is set to zero, so the arcs count from the
core's clock pins. The abstract and the netlist are written in the slow
session.

The abstract has no antenna areas. ``make chip-core-antenna`` runs
``flow/ple_chip/core_antenna.py``, which copies it to
``build/ple_chip/core/ple_core_antenna.lef`` and gives each signal port the
gate areas (``ANTENNAGATEAREA`` under ``ANTENNAMODEL OXIDE1``) and diffusion
areas (``ANTENNADIFFAREA``) of the cell pins that it reaches inside the core,
layer by layer, from the core's database. The core's wiring up to the port is
not counted. The step fails if no port gets an area. The chip flow and
sign-off both read this copy, and the die is computed from its ``SIZE`` line.

For early chip runs, ``make chip-core-lef`` writes an abstract of the core's
latest database (routed, else placed, else floorplanned) into
``build/ple_chip/core``, which is the default ``CHIP_CORE_VIEWS``. The routed
core's views are passed as ``CHIP_CORE_VIEWS=build/ple_core/views``, as
``make signoff`` does.

The chip flow reads only the typical view. Sign-off reads all three
(``[[macro]]`` ``ple_core`` in ``signoff/ple_chip.toml``). When the chip is
streamed, the core's GDS takes the place of its abstract.

Each view carries both modes. The shift-mode model is written first, in a
session of its own per corner with the shift constraints, into
``build/ple_core/views/shift``, and its timing groups (all related to
``scan_clk``) are merged into the functional view of the same corner. In each
mode's session the checks on the scan flops' deselected input are disabled
(``SCD`` in functional mode, ``D`` in shift mode), once every ``SCE`` pin is
seen held at that mode's value, because the cells' Liberty gives those checks
no scan-enable condition. At the chip, the functional clock pins are held low
in shift mode and ``scan_clk`` in functional mode, so each mode reads only its
own arcs.

Host ports in the timing views
------------------------------

The host port runs on clk_host, which the core's divider makes from clk_core.
``write_timing_model`` relates a port only to clocks created on input ports,
so it writes no arcs for the host ports. The views session measures them after
the model is written and adds them to the view, related to the ``host_clk``
pin.

====================================  ===============  ============  =========================================
core port                             arc              related pin   value
====================================  ===============  ============  =========================================
``host_data[15:0]``                   clock to output  ``host_clk``  late arrival at the port less that of
                                                                     ``host_clk``, over the view's load axis
``host_valid``, ``host_fs``           clock to output  ``host_clk``  as ``host_data``
``host_ready``                        setup, hold      ``host_clk``  path to the clk_host registers with their
                                                                     setup or hold time, less the capture
                                                                     clock's delay behind ``host_clk``
``host_clk``                          model's arc      ``core_clk``  the divider and its path to the pin, as
                                                                     ``write_timing_model`` writes it
====================================  ===============  ============  =========================================

The chip creates clk_host at the core's ``host_clk`` pin
(``u_core/host_clk``, ``core_clk`` divided by 2), so the host paths start
there and the chip traces the latency of clk_host from the ``core_clk`` port
through that arc. The forwarded clock clk_host_out is created on the
``host_clk`` port behind its output pad, and the chip's host budgets stand
against it.

The arcs are measured without derates and with no clock uncertainty, since
the chip applies them. The ``host_clk`` pin is taken to carry 0.1 pF at the
chip (its pad and route) while they are measured. Output arcs have rise and
fall tables of delay and transition. ``host_ready`` has rise and fall values
for setup and for hold, taken at the registers with the clk_host branch as
built. That branch trails ``host_clk`` by 1.33 to 1.35 ns at the slow corner
after one delay cell (clock-structure check on the second pass's sign-off
outputs), which eases the setup value and adds to the hold value.

In the core flow and the core's sign-off, clk_host_out is a generated clock on
the core's ``host_clk`` port and the host budgets refer to it. The views
session leaves that clock out and refers the budgets to clk_host, because a
clock created on an output port gives ``host_clk`` an arc to itself in the view
and leaves the host ports without arcs.

Core port budgets
-----------------

The chip's port budgets hold at its pins, where the board's driver and 10 pF
load are stated. The core's ports see the pads instead. Each core input is
driven by the ``p2c`` pin of ``sg13g2_IOPadIn``, with the edge that the board
driver (``sg13g2_buf_4`` from a 0.5 ns edge) gives at the pad pin, 0.53 ns
rising and 0.42 ns falling. Each core output drives the ``c2p`` pin of
``sg13g2_IOPadOut16mA`` (0.040 pF at most) and is loaded with 1 mm of route at
0.17 fF/um as well, 0.21 pF in all. Around the placed core the pins of
``host_data[13]`` to ``[15]`` lay 750 to 970 um from their pads (run record
'Chip pad ring, first runs').

We carry each budget through the pads at the slow corner (1.08 V, 125 C, I/O
supply 3.0 V), with late delays 5% up and early ones 5% down. The pad delays
come from the I/O Liberty.

=======================  ============================  ==============  ==============
pad                      condition                     rising (ns)     falling (ns)
=======================  ============================  ==============  ==============
``sg13g2_IOPadIn``       ``p2c`` into 0.02 to 0.13 pF  0.125 to 0.252  0.774 to 0.929
``sg13g2_IOPadOut16mA``  pad into 10 pF, ``c2p`` edge  4.281 to 4.465  4.048 to 4.080
                         0.1 to 0.4 ns
=======================  ============================  ==============  ==============

The ``p2c`` loads stand for 80 to 720 um of route and the ``c2p`` edges for
the core's output buffers, which the core's constraints limit to 0.4 ns. Both
are estimates until the pad-to-pin nets are routed. OpenSTA adds only the
load-dependent part of a driving cell's delay, so each input delay carries
the input pad's own delay. Where a clock also enters through a pad
(``cam_pclk``, ``spi_sclk``, ``scan_clk``), its pad delay is subtracted,
because the core's clock starts at the core pin. Maxima are rounded up and
minima down to 10 ps.

=====================  =================  ======================================  ===================
ports (mode)           chip budget (ns)   through the pads (ns)                   core min / max (ns)
=====================  =================  ======================================  ===================
camera inputs (func)   1.0 / 4.0 against  max 4.0 + 1.05 x 0.929 - 0.95 x 0.144   0.96 / 4.84
                       ``cam_pclk``       min 1.0 + 0.95 x 0.125 - 1.05 x 0.144
host outputs (func)    0.0 / 9.8 against  max 9.8 + 1.05 x 4.465 - 0.95 x 4.281   -0.85 / 10.43
                       ``host_clk``       min 0.0 - 1.05 x 4.465 + 0.95 x 4.048
``host_ready`` (func)  0.0 / 9.8 against  max 9.8 + 1.05 x 4.465 + 1.05 x 0.801   4.20 / 15.33
                       ``host_clk``       min 0.95 x 4.281 + 0.95 x 0.144
SPI inputs (func)      0 / 18.0           max 18.0 + 1.05 x 0.827 - 0.95 x 0.163  -0.06 / 18.72
                                          min 0.95 x 0.125 - 1.05 x 0.163
``spi_miso`` (func)    0 / 18.0           max 18.0 + 1.05 x 4.465 + 1.05 x 0.163  4.00 / 22.86
                                          min 0.95 x 4.048 + 0.95 x 0.163
data inputs (shift)    0 / 16.0           max 16.0 + 1.05 x 0.929 - 0.95 x 0.208  -0.10 / 16.78
                                          min 0.95 x 0.125 - 1.05 x 0.208
outputs (shift)        0 / 16.0           max 16.0 + 1.05 x 4.465 + 1.05 x 0.208  4.04 / 20.91
                                          min 0.95 x 4.048 + 0.95 x 0.208
=====================  =================  ======================================  ===================

The clock pads are taken at their estimated routes: ``cam_pclk`` 0.144 ns at
175 um, ``spi_sclk`` 0.163 ns at 270 um, ``scan_clk`` 0.208 ns at 500 um, and
``host_ready`` 0.801 ns falling at 165 um. ``host_clk`` leaves straight from
the divider and is the forwarded clock, so the host outputs gain the clock
pad's delay and lose only the spread between the two pads. ``host_ready``
comes back through both pads, and its maximum lies beyond the 15 ns period,
which the late clk_host branch pays. The chip's constraints keep the
board's driver and load, and time the pads as cells.

The ``host_ready`` budget alone is taken at each corner. The late clk_host
branch is built of cells, which run about twice as fast at the fast corner,
while a slow-corner budget would keep the two pads' 5.3 ns there. With the
second pass's layout that budget missed setup by 0.23 ns at the typical and
0.31 ns at the fast corner, and by 0.04 ns at the slow corner (core sign-off,
run record 'Second full pass: repair on global routes, timing ECO, chip
sign-off'). The pad delays come from the I/O library's tables at the same
loads and edges:

=========  =====================================  ===================
corner     ``host_ready`` through the pads (ns)   core min / max (ns)
=========  =====================================  ===================
slow       max 9.8 + 1.05 x 4.465 + 1.05 x 0.801  4.20 / 15.33
           min 0.95 x 4.281 + 0.95 x 0.144
typical    max 9.8 + 1.05 x 2.741 + 1.05 x 0.596  2.56 / 13.31
           min 0.95 x 2.604 + 0.95 x 0.092
fast       max 9.8 + 1.05 x 1.963 + 1.05 x 0.453  1.80 / 12.34
           min 0.95 x 1.841 + 0.95 x 0.058
=========  =====================================  ===================

Sign-off gives the constraints its corner's role, and the timing ECO its
corner. The flow loads both corners in one session and takes the slow
budget.

Hand-off views
--------------

=========================  ================================================================
make target                writes
=========================  ================================================================
``core-views``             ``build/ple_core/views``: ``ple_core.lef``, ``ple_core_slow.lib``,
                           ``ple_core_typ.lib``, ``ple_core_fast.lib``, ``ple_core.v``,
                           ``ple_core.gds``
``chip-core-lef``          ``build/ple_chip/core/ple_core.lef``, abstract of the core's
                           latest database
``chip-core-antenna``      ``build/ple_chip/core/ple_core_antenna.lef``
``chip-finish``            ``6_final.sdc`` in ``build/ple_chip/results``, and the final report
``chip-seal``              ``sealring.gds`` in the chip's objects folder
``chip-gds``               ``6_1_merged.gds``, the streamed chip with core and seal ring
``chip-fill``              ``build/ple_chip/results/6_final.gds``, with seal ring and fill
``chip-all``               the filled GDS and the final layout picture
``signoff``                both levels from an empty build folder to GDS, then sign-off at
                           each level and the project's own checks
=========================  ================================================================

The core's SPEF is the core flow's ``6_final.spef``, which the views session
reads. The chip level runs on four threads (``CHIP_NUM_CORES``).

Hand-off folder
~~~~~~~~~~~~~~~

``make handoff`` (``mk/handoff.mk``, ``scripts/handoff/collect.py``) gathers
the views of each design in ``HANDOFF_DESIGNS`` (default ``closed eco``) into
``build/handoff/DESIGN``. The closed design is read from ``build/ple_core`` and
``build/ple_chip``, the ECO from ``build/ple_core_eco`` and
``build/ple_chip_eco``. A design whose build folders are absent is skipped with
a printed note, except the closed design, whose absence fails the target. A
missing file in a build that exists fails as well.

=================================  ===============================================================
file                               source
=================================  ===============================================================
``gds/ple_chip.gds``               the chip's ``results/6_final.gds``, with seal ring and fill
``gds/ple_core.gds``               the core's ``views/ple_core.gds``
``lef/ple_core.lef``               the core's ``views/ple_core.lef``
``lib/ple_core_CORNER.lib``        the core's ``views``, for ``slow``, ``typ`` and ``fast``
``netlist/LEVEL.v``                written from each level's ``results/6_final.odb``
``spef/ple_core_CORNER.spef``      sign-off's ``build/signoff/ple_core/parasitics/CORNER.spef``
                                   (``ple_core_eco`` for the ECO), else extracted from the core's
                                   ``results/6_final.odb``
``constraints/LEVEL_MODE.sdc``     the committed ``constraints/`` of both levels, ``func`` and
                                   ``shift``, with ``ple_core_common.tcl``
``MANIFEST.txt``                   every file above with its size in bytes, its SHA-256 and its
                                   source
=================================  ===============================================================

The netlists are written without physical-only cells and without supply pins.
Fill and decap cells, antenna diodes, I/O filler, the corner cells and the bond
pads are left out, so each netlist holds only cells with a logic function.
The supply pads stay in the chip's netlist.

Where sign-off's parasitics of a corner are missing, the core is extracted by
``scripts/handoff/views.tcl`` with the flow's rules (``rcx_patterns.rules``,
model 0), as the timing ECO does. Those rules hold a single model, so every
corner gets the same nominal extraction. The manifest names the source of each
SPEF, and the target prints which corners were extracted.

The core's mode constraints source ``constraints/ple_core_common.tcl`` and both
levels source the sign-off command's own ``sdc.tcl``, by their paths, so they
are read from the root of the hand-off folder on a machine with that command.

``make pad-list`` writes the pad table (``build/handoff/pad_list.rst``) from
the closed chip.

Timing and IR excerpts
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-reports`` reads each level's ``report.json`` under
``build/signoff/LEVEL`` (``LEVEL_eco`` for the ECO) and writes
``runs/handoff/DESIGN-LEVEL.txt``. Each excerpt holds the verdict, the worst
setup and hold item of every mode and corner and the static IR drop of every
rail, as sign-off wrote them. The target prints the sign-off command that makes
the full reports, which land in ``timing/MODE/CORNER/`` and ``ir/`` beside the
report. As with the views, an absent ECO report is skipped with a note and an
absent closed report fails.

Tests
~~~~~

``make test-pad-list``, ``make test-handoff`` and ``make test-handoff-reports``
run the three targets on inputs generated or written under
``tests/cases/pad_list``, ``tests/cases/handoff`` and
``tests/cases/handoff_reports``.

* The pad list of five pads, a corner and a filler on a 1 mm die must match
  the table typed in ``expected.rst``. The same die without pads, and with one
  pad whose pad pin reaches no port, must fail.
* The hand-off of a closed build of two small databases and stand-in views,
  with sign-off parasitics for the slow corner alone and no ECO build, must
  skip the ECO with a note, extract two corners, leave the filler, decap and
  diode out of the netlist and give a manifest whose checksums hold. An empty
  build folder must fail.
* The excerpts of two hand-written reports in the form of sign-off's must list
  the setup and hold items and both rails. A core report without its slack
  check must fail.

ECO
---

The late change gives the continuity scorer one tolerance per laser plane.
Sixteen 8-bit registers at 0x0010 to 0x001F, loaded over SPI, replace the
single ``TOLERANCE`` register at 0x0006. The closed design reserves those
addresses and reads them as zero. The change is made as an ECO
on the closed core's database. Every new cell, the new registers included, goes
beside the cells that it is wired to; the ECO removes the reserve's
placement blockage, so the legalizer may use that room too.

What changes for integration:

* The register map at 0x0010 to 0x001F, as the interface specification gives
  it.
* The core's netlist, GDS, Liberty views and parasitics, and the chip's GDS and
  netlist, all of which ``make handoff`` collects again for the ECO design.

What stays:

* Every port and pin at both levels, so the chip's constraints, pad list and
  bond pads are unchanged.
* The core outline and its pin positions, the macro placement, the die and the
  pad placement.

The ECO's builds (``build/ple_core_eco``, ``build/ple_chip_eco``) have the same
file layout as the closed ones, so both designs pass through the same hand-off
targets.

Not yet checked
---------------

* Flat timing of the current design misses hold by 0.003 ns at slow on
  ``cam_data[10]``, which the chip's sign-off through the core's views passes;
  setup is met by 0.138 ns, and the SPI and scan inputs, timed against their
  clocks at the pins, hold by 0.099 ns or more (run record 'Row slots in turn,
  and the core laid out again'). An integrator who times the chip through the
  views alone does not see the hold miss.
* The clock-to-output tables of the host outputs are taken from the late
  path alone, so the chip's output hold on the host ports reads the late
  delay of each corner's view.
* The 0.1 pF on ``host_clk`` is a figure taken for its pad and route, not a
  measured load.
* The kit's placeholder I/O library holds the only Liberty cells of the corner
  and the I/O fillers, and also defines all pads. Listed after the corner's
  library, as in the chip flow and sign-off, it gives the pads their arcs
  (``signoff/ple_chip.toml``, pad views).
* ``make handoff`` (closed design only) and ``make pad-list`` ran on the
  current closed design, the RTL of 1bfff10 with its core after the timing
  ECO's two passes. ``runs/handoff/closed-ple_core.txt`` comes from the
  core's sign-off from commit 9e94fed and ``closed-ple_chip.txt`` from the
  chip's from commit 1749120. The ECO design of this core has no routed
  database yet, so it is not handed off.
* Extracted SPEF is the flow's nominal extraction at every corner, not
  sign-off's corner parasitics.
* No target compares the ECO's core LEF, pin positions and pad list with the
  closed design's. That they are equal rests on the ECO script.
