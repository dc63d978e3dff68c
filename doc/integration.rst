Chip integration
================

The chip ``ple_chip`` is the pad ring around the hardened core ``ple_core``
(instance ``u_core``). It holds 64 pads, four corners, I/O filler, bond pads,
the core supply ring and its straps, and no logic. Every chip port passes
through exactly one pad to the core port of the same name.

Floorplan
---------

The die follows from the core's outline. The platform's pad geometry puts the
I/O cells 140 um inside the die edge (70 um of bond pad and 70 um to the seal
ring), and they are 180 um deep. We leave a channel of 73.12 um between the
I/O cells and the core for the supply ring and the pad-to-pin nets, so the
core's lower-left corner lies 393.12 um from the die edge on both axes and the
die is the core outline plus 786.24 um in each direction. The offset is a
multiple of 3.36 um, so the core's Metal1 to Metal5 tracks (0.48 and 0.42 um)
continue those of the chip.

* The core is placed in the centre of the die, in orientation R0, and locked.
* Standard-cell rows cover the core outline plus 20 um on every side. They
  are cut under the core and stay empty until routing, when antenna diodes for
  the core's inputs are placed beside the core pins.
* The core's first placed abstract is 1856.16 um by 1873.62 um, so the die
  is 2642.40 um by 2659.86 um. The figure follows the core's floorplan.

Pad list
--------

Pads are placed evenly along each side, in the order below, with I/O filler
in every gap, so no supply pad abuts another pad. West and east positions
count from the south, north and south positions from the west. Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. In shift mode,
``cam_data[7:0]`` carry scan_in[7:0] and ``host_data[7:0]`` carry
scan_out[7:0].

=====  ========  ===================  =============  ===================
Side   Position  Pad cell             Signal         Instance
=====  ========  ===================  =============  ===================
West   1         sg13g2_IOPadIn       cam_lv         u_pad_cam_lv
West   2         sg13g2_IOPadIn       cam_fv         u_pad_cam_fv
West   3         sg13g2_IOPadIn       cam_data[0]    u_pad_cam_data_0
West   4         sg13g2_IOPadIn       cam_data[1]    u_pad_cam_data_1
West   5         sg13g2_IOPadIn       cam_data[2]    u_pad_cam_data_2
West   6         sg13g2_IOPadVdd      VDD            u_pad_vdd_west
West   7         sg13g2_IOPadIn       cam_data[3]    u_pad_cam_data_3
West   8         sg13g2_IOPadIn       cam_data[4]    u_pad_cam_data_4
West   9         sg13g2_IOPadIn       cam_data[5]    u_pad_cam_data_5
West   10        sg13g2_IOPadIn       cam_data[6]    u_pad_cam_data_6
West   11        sg13g2_IOPadVss      VSS            u_pad_vss_west
West   12        sg13g2_IOPadIn       cam_data[7]    u_pad_cam_data_7
West   13        sg13g2_IOPadIn       cam_pclk       u_pad_cam_pclk
West   14        sg13g2_IOPadIn       cam_data[8]    u_pad_cam_data_8
West   15        sg13g2_IOPadIn       cam_data[9]    u_pad_cam_data_9
West   16        sg13g2_IOPadIn       cam_data[10]   u_pad_cam_data_10
North  1         sg13g2_IOPadIn       cam_data[11]   u_pad_cam_data_11
North  2         sg13g2_IOPadIn       cam_data[12]   u_pad_cam_data_12
North  3         sg13g2_IOPadVdd      VDD            u_pad_vdd_north
North  4         sg13g2_IOPadIn       cam_data[13]   u_pad_cam_data_13
North  5         sg13g2_IOPadIn       cam_data[14]   u_pad_cam_data_14
North  6         sg13g2_IOPadVss      VSS            u_pad_vss_north
North  7         sg13g2_IOPadIn       cam_data[15]   u_pad_cam_data_15
North  8         sg13g2_IOPadOut16mA  host_data[15]  u_pad_host_data_15
North  9         sg13g2_IOPadOut16mA  host_data[14]  u_pad_host_data_14
North  10        sg13g2_IOPadOut16mA  host_data[13]  u_pad_host_data_13
North  11        sg13g2_IOPadIOVss    IOVSS          u_pad_iovss_north
North  12        sg13g2_IOPadOut16mA  host_data[12]  u_pad_host_data_12
North  13        sg13g2_IOPadOut16mA  host_data[11]  u_pad_host_data_11
North  14        sg13g2_IOPadIOVdd    IOVDD          u_pad_iovdd_north
North  15        sg13g2_IOPadOut16mA  host_data[10]  u_pad_host_data_10
North  16        sg13g2_IOPadOut16mA  host_data[9]   u_pad_host_data_9
East   1         sg13g2_IOPadOut16mA  host_fs        u_pad_host_fs
East   2         sg13g2_IOPadOut16mA  host_valid     u_pad_host_valid
East   3         sg13g2_IOPadIOVss    IOVSS          u_pad_iovss_east
East   4         sg13g2_IOPadOut16mA  host_data[0]   u_pad_host_data_0
East   5         sg13g2_IOPadOut16mA  host_data[1]   u_pad_host_data_1
East   6         sg13g2_IOPadOut16mA  host_data[2]   u_pad_host_data_2
East   7         sg13g2_IOPadVdd      VDD            u_pad_vdd_east
East   8         sg13g2_IOPadIn       host_ready     u_pad_host_ready
East   9         sg13g2_IOPadOut16mA  host_clk       u_pad_host_clk
East   10        sg13g2_IOPadOut16mA  host_data[3]   u_pad_host_data_3
East   11        sg13g2_IOPadOut16mA  host_data[4]   u_pad_host_data_4
East   12        sg13g2_IOPadOut16mA  host_data[5]   u_pad_host_data_5
East   13        sg13g2_IOPadIOVdd    IOVDD          u_pad_iovdd_east
East   14        sg13g2_IOPadOut16mA  host_data[6]   u_pad_host_data_6
East   15        sg13g2_IOPadOut16mA  host_data[7]   u_pad_host_data_7
East   16        sg13g2_IOPadOut16mA  host_data[8]   u_pad_host_data_8
South  1         sg13g2_IOPadIn       test_mode      u_pad_test_mode
South  2         sg13g2_IOPadIOVss    IOVSS          u_pad_iovss_south_0
South  3         sg13g2_IOPadIn       scan_en        u_pad_scan_en
South  4         sg13g2_IOPadIOVdd    IOVDD          u_pad_iovdd_south_0
South  5         sg13g2_IOPadIn       scan_clk       u_pad_scan_clk
South  6         sg13g2_IOPadVss      VSS            u_pad_vss_south_0
South  7         sg13g2_IOPadIn       rst_n          u_pad_rst_n
South  8         sg13g2_IOPadIn       core_clk       u_pad_core_clk
South  9         sg13g2_IOPadVdd      VDD            u_pad_vdd_south
South  10        sg13g2_IOPadOut16mA  spi_miso       u_pad_spi_miso
South  11        sg13g2_IOPadIOVss    IOVSS          u_pad_iovss_south_1
South  12        sg13g2_IOPadIn       spi_mosi       u_pad_spi_mosi
South  13        sg13g2_IOPadVss      VSS            u_pad_vss_south_1
South  14        sg13g2_IOPadIn       spi_cs_n       u_pad_spi_cs_n
South  15        sg13g2_IOPadIOVdd    IOVDD          u_pad_iovdd_south_1
South  16        sg13g2_IOPadIn       spi_sclk       u_pad_spi_sclk
=====  ========  ===================  =============  ===================

The order keeps each interface together as the ring runs clockwise from the
south-west corner: the camera bus climbs the west side with ``cam_pclk`` near
the middle of its data and continues into the west half of the north side,
and the host bus runs from the east half of the north side down the east side
with ``host_clk`` and ``host_ready`` side by side near the middle of the east
side. ``core_clk`` sits at the centre of the south side, where the core's
clock trunk enters. Two I/O supply pairs lie among the host outputs (north
and east), and the south side holds the remaining pairs and the second VSS.

Every port pin lies on its bond pad, on Metal5, since no signal may use a
layer above Metal5. The supply ports ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS`` have one pin on each bond pad of their supply pads.

Core port budgets
-----------------

The chip's port budgets hold at its pins, where the board's driver and 10 pF
load are stated. The core's ports never see the board. Each core input is
driven by the ``p2c`` pin of an input pad, and each core output drives the
``c2p`` pin of a 16 mA output pad. The core's constraints therefore take the
input pad as driver, with the edge that the board driver (``sg13g2_buf_4``
from a 0.5 ns edge) gives at the pad pin, 0.53 ns rising and 0.42 ns
falling. Each output is loaded with the pad's ``c2p`` pin (0.040 pF at most)
and 1 mm of route at 0.17 fF/um, 0.21 pF in all. The longest pad-to-pin
distance in the chip floorplan is 970 um.

We move each budget through the pads at the slow corner (1.08 V, 125 C, I/O
supply 3.0 V), with late delays taken 5% up and early ones 5% down. The pad
delays come from the I/O Liberty for the loads and edges below.

=======================  ============================  ==============  ==============
Pad                      Condition                     Rising (ns)     Falling (ns)
=======================  ============================  ==============  ==============
``sg13g2_IOPadIn``       ``p2c`` into 0.02 to 0.13 pF  0.125 to 0.252  0.774 to 0.929
``sg13g2_IOPadOut16mA``  pad into 10 pF, ``c2p`` edge  4.281 to 4.465  4.048 to 4.080
                         0.1 to 0.4 ns
=======================  ============================  ==============  ==============

The ``p2c`` loads stand for 80 to 720 um of route between the pads and the
core pins in the chip floorplan, and the ``c2p`` edges for the core's output
buffers, which the core's constraints limit to 0.4 ns. Without that limit the
flow drives the ports with ``sg13g2_buf_1`` at edges of 1.1 to 1.4 ns, which
adds up to 0.5 ns in the output pad. Loads and edges are estimates until the pad-to-pin nets are routed and the chip
is timed through the core's own views. OpenSTA adds only the load-dependent
part of a driving cell's delay, so the input pad's own delay is written into
each input delay. Where a clock also enters through a pad (``cam_pclk``,
``spi_sclk``, ``scan_clk``), its pad delay is subtracted, since the core's
clock starts at the core pin. Maxima are rounded up and minima down to 10 ps.

=====================  =================  ======================================  ===================
Ports (mode)           Chip budget (ns)   Through the pads (ns)                   Core min / max (ns)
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

The clock pads are taken at their own route: ``cam_pclk`` 0.144 ns at
175 um, ``spi_sclk`` 0.163 ns at 270 um, ``scan_clk`` 0.208 ns at 500 um and
``host_ready`` 0.801 ns falling at 165 um. The host figures keep the port plan
of the architecture note. ``host_clk`` leaves straight from the divider and is
the forwarded clock, so the data outputs gain the clock pad's delay and lose
only the spread between the two pads. ``host_ready`` comes back through both
pads and arrives 0.33 ns after the next forwarded edge, so the ``clk_host``
branch that reaches the host registers must be late by that much plus the
capture flop's setup and its wire, about 1 ns as planned. The chip's own
constraints keep the board's driver and load, and the pads are timed there as
cells.

Power
-----

The core is fed by a ring of two 20 um conductors (VDD outside, VSS inside,
5 um apart) in the channel, with TopMetal2 on the north and south sides and
TopMetal1 on the west and east sides. Only the eight core supply pads join the
ring. TopMetal2 straps 20 um wide cross the core from the west side of the
ring to the east side, one VDD and one VSS strap every 150 um, and reach the
core's TopMetal1 supply pins through vias alone. The I/O supplies stay on the
pad ring's own rails.

The chip's share of the static IR limit is 2.0% of 1.2 V, that is 24 mV from
the pad to the core pins on each rail. We size the ring and straps with the
following estimate.

* Core current: 125 mA. The 11 SRAMs take 72.6 uW/MHz each at the typical
  corner, 9.7 mW each at 133 MHz, 107 mW if all were accessed every cycle.
  We add 40 mW for the logic and the clock tree, so 150 mW at 1.2 V.
* Sheet resistance: TopMetal1 0.021 ohm/sq, TopMetal2 0.0145 ohm/sq. A 20 um
  conductor is then 1.05 ohm/mm on TopMetal1 and 0.73 ohm/mm on TopMetal2.
* A pad in the middle of the south side sends about half of its 31 mA to
  each corner over about 1 mm, which alone costs 0.73 x 0.016 = 11 mV if the
  other pads did not share the load.
* A resistor network of the ring and straps in 10 um segments, with the pads
  at their positions on a 1.9 mm by 1.5 mm core, 0.05 ohm from each pad to
  the ring, 9 straps per net and the current drawn evenly along the straps,
  gives a worst drop of 11.2 mV (0.93%). The same network reaches 24 mV at
  275 mA, which is the margin for a core power above the estimate.
* The platform's own grid (a 5 um ring and 2.2 um straps) gives 39.5 mV
  (3.3%) on the same network, which is why the ring and straps are widened.

pdngen's pad connection joins only the west and east supply pads to the
ring, so the north and south VDD and VSS pads get 20 um stubs of their own
after pdngen. VDD, the outer ring, is reached on TopMetal2 from the pad's
TopMetal2 pin. VSS, the inner ring, is reached on TopMetal1 from the pad's
innermost TopMetal1 rail, under the VDD ring, with a via array onto the VSS
ring. The other pads stay off the ring and share the I/O cells' own supply
rails, since their stubs would cut most of the straps where those meet the
ring.

Current density stays far below the limits: 31 mA in a 20 um conductor is
1.6 mA/um against 15 mA/um (TopMetal1) and 16 mA/um (TopMetal2). The figure
that counts is the drop measured by sign-off at the core's own power, which
replaces this estimate once the core has been routed.

Open items
----------

* The host paths are timed at the chip through the core's Liberty view. If
  that view refers the host registers to ``core_clk`` rather than to the
  divided clock, the chip sees clk_core launching data against clk_host_out
  and loses half a host period. The chip constraints must then be revisited
  with the core's view in hand.
* The pad-to-pin nets are not routed yet, so antenna diodes beside the core
  inputs, seal ring, fill and the density rules are not in place.
