# Charleston-PLE chip: pad ring, power ring and mesh, seal ring and fill around the core partition.
kind = "block"
kit = "ihp-sg13g2"
cells = 150                        # twice the chip level's own 75 cells: pads and the core instance

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 2.0                  # the chip's share, pads to core pins, of the 3% limit

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_spi"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_host", "clk_host_out"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

# SCAN SHIFT
[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# CAMERA
[[timing.port]]
name = ["cam_data*", "cam_lv", "cam_fv"]
modes = ["func"]
input_ns = [1.0, 4.0]

# HOST, against the forwarded clock
[[timing.port]]
name = ["host_data*", "host_valid", "host_fs", "host_ready"]
modes = ["func"]
input_ns = [0.0, 9.8]
output_ns = [0.0, 9.8]

# SPI
[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# BOARD
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# THROUGHPUT, one peak every 16/LANES cycles with LANES = 2 from the first synthesis
[[goal]]
figure = "bench_peak_interval_cycles"
max = 8.0

# DIE, fixed at RTL freeze around the core's outline
[[goal]]
figure = "die_area_um2"
max = 7027000                      # 2738.88 x 2565.36 um
