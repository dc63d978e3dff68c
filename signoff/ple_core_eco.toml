include = "signoff/ple_core.limits.toml"
design = "designs/ple_core_eco.json"
# patience: 6, against the closed core's 3. The closed core's rtl check
# passed alone (452 s) and failed inside three full runs, where its first
# read's folder stayed without output for 41 to 81 minutes before a second
# read took over. Whether a time-out ends the first read is not known; the
# longer patience is a trial of that cause, and changes no limit.
# In the closed core's first run with it (commit bb14ae7) the second read
# still began, 119 minutes after the first.
patience = 6

# The ECO core is built from the closed core's final database by
# make core-eco-change, and files.synth is the patched RTL's synthesis.
[files]
synth = "build/ple_core_eco/results/1_2_yosys.v"
odb = "build/ple_core_eco/results/6_final.odb"
gds = "build/ple_core_eco/results/6_final.gds"

# FROZEN
# Outline, ports, pins and every placed cell stand as in the closed core,
# macros included. The exceptions are the cells that the ECO sweeps: the
# units' unnamed logic and repair buffers in the cones that it replaces
# (wire10791 on the read-back value sits outside the units), the
# five extractor flops that the patched synthesis leaves dead, and the tree
# branch below the scorer's removed clock gate. The scorer's read-back flops
# take the patched synthesis's names, so they read as removed and added.
# Every entry must match a change, so the list follows the ECO's edits on the
# core after global routing (run record 'ECO stage: the per-plane tolerance
# on the closed core's database') and is read again on the routed core.
# The start is the copy of the closed core's final database that
# make core-eco-change took when it began, so that the closed core can be
# rebuilt or replaced in build/ple_core without changing what the ECO is
# compared with.
[frozen]
start = "build/ple_core_eco/results/5_0_closed.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
except = ["u_*._*", "u_*.fanout*", "u_*.wire*", "u_*.load_slew*", "u_extractor.stage_remainder_q*",
  "clkbuf_*_u_scorer._*", "clkload*", "u_scorer.tolerance_value*",
  "wire10791"]
reason = "per-plane continuity tolerance taken as an ECO on the closed core, with outline, pins and macro placement unchanged; the cells that the ECO sweeps are excepted"

# ECO TARGETS
# The patched synthesis has 950 more cells than the closed one. The stage
# copies each changed cone whole and added 1,167 cells on the core after its
# tree (run record 'ECO stage: the per-plane tolerance on the closed core's
# database'), and repair adds buffers to them.
[[goal]]
figure = "cells_added"
max = 1500

[[goal]]
figure = "bench_peak_interval_cycles"
max = 8.0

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
sdc = ["constraints/ple_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ple_core_shift.sdc"]

# The bench models are the patched bench's copies.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco/tb/models/ple_bench_state.sv", "build/eco/tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"]

# PORT BUDGETS
# The core's own budgets: the chip's, carried through the pads at the slow
# corner with 5% derates (integration notes, Core port budgets).
[[timing.port]]
name = ["cam_data*", "cam_lv", "cam_fv"]
modes = ["func"]
input_ns = [0.96, 4.84]
against = "pin"

[[timing.port]]
name = ["host_data*", "host_valid", "host_fs"]
modes = ["func"]
output_ns = [-0.85, 10.43]
against = "pin"

# host_ready's budget is taken at each corner: 4.20 / 15.33 ns at slow,
# 2.56 / 13.31 at typical and 1.80 / 12.34 at fast. The window holds the
# largest minimum and the smallest maximum.
[[timing.port]]
name = "host_ready"
modes = ["func"]
input_ns = [4.20, 12.34]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [-0.06, 18.72]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [4.00, 22.86]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.10, 16.78]
output_ns = [4.04, 20.91]
against = "pin"

# PADS
# Every input is driven by an input pad, and every output drives a 16 mA
# pad's c2p pin and up to 1 mm of route.
[[timing.port]]
name = "*"
driver = "sg13g2_IOPadIn"
load_ff = 210

# SCAN
# The flow swaps every flop for a scan flop and stitches the chains, with
# scan_en as the shift enable. Functional comparison holds it low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
reason = "scan flops and chains added by the flow, with the chain tails on the test muxes of host_data[7:0]; scan_en and test_mode are low in every functional cycle"

# Where a chain passes from one clock root to another, a lockup latch open
# while the launching clock is low holds the bit for half a scan period.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of different clock roots"

# CLOCK CROSSINGS
# clk_core, clk_pix and clk_spi are asynchronous (specification, Clocking).
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clocks.u_core_rst_sync.meta_q", "u_clocks.u_core_rst_sync.sync_q"]
reason = "rst_n asserts asynchronously and is released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi.u_cs_sync.meta_q"]
reason = "the core samples spi_cs_n through a two-flop synchronizer to hold the SPI logic in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_fifo.read_binary_q[4]", "u_pixel_fifo.read_gray_q", "u_pixel_fifo.write_binary_q[4]", "u_pixel_fifo.write_gray_q", "u_spi.armed_q", "u_spi.reply_toggle_q", "u_spi.spi_request_toggle_q"]
reason = "Gray pointers of the pixel FIFO (the top bit is shared with the binary count), and the SPI request, reply and armed toggles, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_fifo.memory_q"]
to = ["u_pixel_fifo.count_fifo_overflow", "u_pixel_fifo.read_entry"]
reason = "FIFO words, read only at entries that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_spi.spi_request_read_q", "u_spi.spi_request_data_q", "u_spi.spi_request_address_q"]
to = ["u_spi.request_read", "u_spi.request_data", "u_spi.request_address"]
reason = "held SPI request, taken into the core when the synchronized request toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_spi.reply_data_q"]
to = ["u_spi.miso_shift_q", "u_spi.spi_miso"]
reason = "held reply word, loaded into the SPI shift register when the synchronized reply toggle changes"

[[crossing]]
scheme = "other"
from = ["u_clocks.pixel_run_q"]
to = ["u_clocks.u_pix_rst_sync.meta_q", "u_clocks.u_pix_rst_sync.sync_q"]
reason = "pixel-side reset request: it asserts both stages of the pixel reset synchronizer at once and is released through them"

[[crossing]]
scheme = "other"
from = ["u_clocks.u_core_rst_sync.sync_q"]
to = ["u_spi.*"]
reason = "the core reset can be released while a frame runs spi_sclk, so the bit count, shift register and read flag may take either value then. They act only through frame_valid_q, which takes armed_at_spi, and that stays 0 until the core has seen spi_cs_n high after the reset. Every other flop that the reset releases has its reset value at its D input"
