Chip fill on the 5 nm grid
==========================

The tiled fill of ple_chip (flow/ple_chip/fill.py) places fill boxes on
Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2 in tiles of
200 um. Metal1, Metal4 and Metal5 use one lattice for the whole die. Metal2,
Metal3, the TopMetals and the Activ and GatPoly units are placed with
KLayout's ``fill_multi``, which picks an origin for each free polygon so that
boxes reach into the 2 um gaps between the core's wires. On the third pass
the kit's back-end deck listed ``metal3_filler_Offgrid`` 6,612 markers on the
chip GDS.

Cause
-----

Without a fixed origin, KLayout's fill picks the origin of each polygon at
any database unit (1 nm). A free polygon with only axis-parallel edges on the
grid gets an origin on the grid, but one with a sloped edge (the seal ring's
45-degree inner corners, keep-outs sized from 45-degree shapes of the pads)
gets an origin such as x = 67.249 um, and every box of that polygon is off
the 5 nm grid. The layers filled by ``fill_multi`` are all exposed: on our
test chip the script of commit bf3afce put boxes off the grid on Activ,
GatPoly, Metal2, Metal3 and TopMetal2. Only Metal3 was reported on the
chip, whose free polygons we do not have.

Fix
---

- Each pass of the fill now runs in units of the 5 nm grid. The free region
  is scaled to grid units, the patterns, pitches, spacings and the lattice
  origin are given in grid units, and the boxes are scaled back, so every
  corner lies on the grid.
- Vertices of the free region off the grid are rounded when it is scaled, so
  a box can reach one grid step past a sloped edge. Boxes that leave the free
  region are dropped, and the smaller patterns fill their place.
- The Activ and GatPoly units called ``Region.sized(dx, dy)`` with integer
  arguments, which KLayout reads as ``sized(d, mode)``. The Activ box was
  therefore shrunk by 0.3 um on every side and the GatPoly box was the whole
  unit. That is the geometry which cleared GFil.j after the second pass, so
  we kept it and now write it plainly (Activ 3.6 x 3.4 um inside GatPoly
  4.2 x 4.0 um, pitch 5 um). The comment that described a crossing gate was
  wrong.

The patterns meet the kit's filler rules as follows.

.. list-table::
   :header-rows: 1

   * - layer
     - boxes (um)
     - space between fill
     - space to drawn shapes
     - rules
   * - Metal1 to Metal5
     - 3.5 x 3.5, bars 1 to 4 wide
     - 0.6
     - 0.425, TRANS 1.005
     - MnFil.a1 1.0, a2 5.0, b 0.42, c 0.42, d 1.0
   * - TopMetal1, TopMetal2
     - 5 x 10
     - 3.05
     - 3.005, TRANS 4.905
     - TMnFil.a 5.0, a1 10.0, b 3.0, c 3.0, d 4.9
   * - Activ
     - 3.6 x 3.4
     - 1.4
     - as ACTIV_KEEPOUT in the script
     - AFil.a 5.0, a1 1.0, b 0.42, c 1.1, c1 0.42, d 1.0, e 1.0
   * - GatPoly
     - 4.2 x 4.0, over the Activ box
     - 0.8
     - as GATPOLY_KEEPOUT in the script
     - GFil.a 5.0, b 0.7, c 0.8, d 1.1, e 1.1, f 1.1, j 0.18

Density windows
---------------

The kit's density deck judges every metal and Activ in windows of 800 x 800
um, stepped by 400 um, with extra windows along the top and right edges:

- M1Fil.h to M5Fil.h at least 25%, M1Fil.k to M5Fil.k at most 75%.
- AFil.g2 at least 25%, AFil.g3 at most 65%.
- Over the whole die: M1.j to M5.j at least 35%, M1.k to M5.k at most 60%,
  AFil.g 35% to AFil.g1 55%, GFil.g at least 15%, TM1.c and TM2.c at least
  25%, TM1.d and TM2.d at most 70%. GatPoly and the TopMetals have no window
  rule.

We decided that the fill inside ple_core stays with the chip fill, and that
the core needs no fill of its own, for these reasons:

- Sign-off accepts fill in the chip's top cell over a cell, as long as no
  device layer is drawn over it. The chip fill already takes its metal
  keep-outs from every shape of the core's GDS, so its metal fill reaches the
  core's channels and gaps. The core's GDS and the kit's SRAMs carry no
  NoMetFiller (160/0) mark that would stop it.
- The kit's SRAMs carry Metal1 38 to 39%, Metal2 37 to 40%, Metal3 40 to 45%,
  Metal4 46 to 47%, Activ 37 to 41% and GatPoly about 20% of their area
  (read from the kit's GDS of RM_IHPSG13_1P_256x64_c2_bm_bist and
  RM_IHPSG13_2P_256x32_c2_bm_bist), so a window over the macro rows starts
  above 25% on Metal1 to Metal4 without fill. Metal5 is empty inside them and
  is filled over the rows from the chip, beside the core's Metal5 straps.
- Activ and GatPoly cannot be filled over the core from the chip. Their
  windows over the core rest on the SRAMs and the cells. On the second pass
  the chip's DRC listed only GFil.j and M2Fil.h, so every Activ window and
  the global Activ and GatPoly densities were met with the core as built.
- M2Fil.h, which failed over the southern macro rows on the second pass,
  depends on fill reaching the 2 um gaps that the core's Metal2 leaves. The
  per-polygon origins and the 1 um bars do that, and this change keeps them.

Test
----

``make test-fill`` builds a chip of 1000 x 900 um with
tests/cases/fill/generate.py: a seal ring with 45-degree inner corners, ten
pads with dense metal and octagonal bond pads, a TopMetal ring and straps, a
TRANS mark, a NoMetFiller area, and a core cell with ten SRAM stand-ins at
the kit's macro densities and channels of cell rows whose Metal2 and Metal3
come in bundles of four tracks with 2 um gaps. It runs the fill on it, then
the kit's deck in three runs (``run_drc.py`` with the fill tables and the
offgrid table, ``run_drc.py --density_only``, and sg13g2_maximal.drc for the
extra filler rules), and tests/cases/fill/check.py compares the markers with
tests/cases/fill/expected.txt. A rule that no deck log names, an unreadable
report, or any fill, grid or density marker not listed fails the test. Each
run used 3 threads.

::

    make test-fill FILL_TEST_BUILD=/var/cache/ple-work/fill/test_new
    make test-fill FILL_TEST_BUILD=/var/cache/ple-work/fill/test_old FILL_TEST_SCRIPT=<fill.py of commit bf3afce>

The script of commit bf3afce fails::

    FAIL test-fill: activ_filler_Offgrid 4700 markers, expected 0
    FAIL test-fill: gatpoly_filler_Offgrid 4700 markers, expected 0
    FAIL test-fill: metal2_filler_Offgrid 5132 markers, expected 0
    FAIL test-fill: metal3_filler_Offgrid 4356 markers, expected 0
    FAIL test-fill: topmetal2_filler_Offgrid 760 markers, expected 0

The new script passes::

    PASS test-fill: 90 rules run, markers as expected

.. list-table::
   :header-rows: 1

   * - test chip
     - fill of bf3afce
     - new fill
   * - fill boxes off the grid (Activ, GatPoly, Metal2, Metal3, TopMetal2)
     - 1175, 1175, 1283, 1089, 190
     - 0
   * - offgrid markers on the fill layers (four per box)
     - 19,648
     - 0
   * - other fill, density and extra filler rules (81)
     - 0
     - 0
   * - global density Activ, GatPoly
     - 44.02%, 34.30%
     - 44.02%, 34.29%
   * - global density Metal1 to Metal5
     - 50.50, 53.09, 48.89, 47.31, 49.48%
     - 50.50, 53.10, 48.90, 47.31, 49.48%
   * - global density TopMetal1, TopMetal2
     - 56.80, 55.34%
     - 56.80, 55.34%
   * - fill run time
     - 24 s
     - 18 s

The maximal deck also reports Act.c, Gat.c and Slt.c markers on the test
chip. They are on the stand-ins' drawn shapes, not on fill, and the test does
not read them.

Not checked
-----------

- The full chip GDS was not available to this run, so neither the chip's
  fill nor its DRC was run again. The chip's DRC row in signoff/pending stays
  until a pass runs it. The run time of the chip's fill is not measured; the
  scaling adds one region transform for each pattern and tile.
- The test chip stands in for the core with stripes. Its density windows
  are four (die below 1200 um), and no window is as tight as the chip's
  windows over the southern macro rows were on the second pass.
- Metal fill over the SRAMs (on Metal5 and in the gaps of their own metal)
  adds capacitance that the macros' timing views do not include. It was so
  before this change, and no run has measured it.
- The Activ windows over the core are taken from the second pass's DRC. A
  later core with fewer cells in a window has no fill to fall back on.
