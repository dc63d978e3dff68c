include = "signoff/ple_chip.limits.toml"
design = "designs/ple_chip_eco.json"
patience = 3

# The chip is built again around the ECO core's views by make chip-eco.
[vars]
core_views = "build/ple_core_eco/views"
core_gds = "build/ple_core_eco/views/ple_core.gds"

[files]
synth = "build/ple_chip_eco/results/1_2_yosys.v"
odb = "build/ple_chip_eco/results/6_final.odb"
gds = "build/ple_chip_eco/results/6_final.gds"

# FROZEN
# The ECO core keeps its outline and pins, so the chip keeps its die, pads,
# ring and the core's place, and every cell of the closed chip stands where it
# was.
[frozen]
start = "build/ple_chip/results/6_final.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "per-plane continuity tolerance taken as an ECO inside the core; the chip is rebuilt around the ECO core's views with die, pads and core placement unchanged"

# ECO TARGETS
# The chip level holds no logic, so the ECO adds no cell to it.
[[goal]]
figure = "cells_added"
max = 0

# PAD VIEWS
# Every pad takes its Liberty from the corner's I/O library. The corner cell
# and the I/O fillers, which that library lacks, come from a stub of our own
# with the corner's conditions and no arcs (make pad-views), which defines no
# pad. The kit's placeholder I/O library is not read.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "build/pad_views/ple_io_physical_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "build/pad_views/ple_io_physical_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "build/pad_views/ple_io_physical_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/ple_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ple_chip_shift.sdc"]

# The bench models are the patched bench's copies.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/tb/models/ple_bench_state.sv", "build/eco/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# CORE
# The chip flow's abstract of the core carries the antenna areas of its ports,
# which the core's own LEF lacks. The Liberty views and the GDS are the routed
# core's, from its views folder.
[[macro]]
name = "ple_core"
lef = "build/ple_chip_eco/core/ple_core_antenna.lef"
gds = "$core_gds"
lib = { slow = "$core_views/ple_core_slow.lib", typical = "$core_views/ple_core_typ.lib", fast = "$core_views/ple_core_fast.lib" }

# CROSSINGS AT THE CORE PINS
# The chip has no registers, so each asynchronous input crosses at a core pin.
# Sign-off sees no flip-flop behind a macro pin, so the entries are of scheme
# "other". The synchronizers behind the pins are checked by the core's own
# sign-off, under its entries for the same inputs.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and reaches only the core's reset synchronizers, one per clock domain"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.spi_cs_n"]
modes = ["func"]
reason = "spi_cs_n is timed on clk_spi and also enters the core's two-flop synchronizer on clk_core"

# SUPPLY FEEDS
# The core supply enters at its eight pads: one point on each pad's feed into
# the ring, where it leaves the I/O cell (VDD on TopMetal2; VSS on TopMetal1,
# except the west pad's TopMetal2 feed). The pad cells' own rails are not in
# the database, so the bond pads cannot serve as sources. The points follow
# the die of the routed core's outline (1952.64 um by 1779.12 um).
[power]
sources.VDD = [["TopMetal2", 300.75, 997.0], ["TopMetal2", 664.0, 2264.25], ["TopMetal2", 2437.25, 1114.0],
  ["TopMetal2", 1432.0, 300.75]]
sources.VSS = [["TopMetal2", 310.0, 1573.655], ["TopMetal1", 1048.0, 2255.0], ["TopMetal1", 1048.0, 310.0],
  ["TopMetal1", 1944.0, 310.0]]

# OUTPUT PADS INTO THE BOARD
# The 16 mA pad lists 2.1 pF and 1.2 ns as its limits at the pad pin, below the
# board's 10 pF, while its delay tables reach 15 pF. The pad is the only cell
# that can drive the board, so it is held to its tables instead.
[[timing.macro_pin]]
name = ["u_pad_host_clk/pad", "u_pad_host_data_*/pad", "u_pad_host_valid/pad", "u_pad_host_fs/pad",
  "u_pad_spi_miso/pad"]
reason = "16 mA output pad into the 10 pF board load: above the pad's 2.1 pF and 1.2 ns limits, inside its delay tables (to 15 pF)"
