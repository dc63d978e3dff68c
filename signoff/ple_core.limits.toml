# Charleston-PLE core partition: every unit and all 11 SRAMs.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the planned 31,000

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
ir_drop_pct = 1.0                  # the core's share of the 3% chip limit

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# OUTLINE, fixed at RTL freeze from the 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 3475000                      # 1952.64 x 1779.12 um
