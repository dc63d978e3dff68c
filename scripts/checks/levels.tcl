source [file join [file dirname [info script]] libraries.tcl]

# FLAT NETLIST
# The core's netlist is linked under u_core of the chip's.
proc read_flat_netlists {chip_folder core_folder} {
  foreach folder [list $core_folder $chip_folder] {
    if {![file exists $folder/layout/final.v]} { error "missing netlist $folder/layout/final.v" }
  }
  read_verilog $core_folder/layout/final.v
  read_verilog $chip_folder/layout/final.v
  link_design ple_chip
}

# CONSTRAINTS OF THE CORE'S INSIDE
# The chip's SDC sees the core as one cell, so what the core's own SDC sets on
# inner pins and between its clocks is repeated here for the flat design, with
# the chip's budgets where a port is involved.
proc flat_inner_constraints {mode} {
  # In shift mode scan_en holds every scan flop on its scan data input, so the
  # D input has no setup or hold check, as in the core's constraints. The
  # cells' Liberty gives those checks no scan-enable condition.
  if {$mode eq "shift"} {
    set_disable_timing -from CLK -to D [get_lib_cells */sg13g2_sdfrbpq_*]
    return
  }

  # The chip creates clk_host on the core's host_clk pin, which in the flat
  # design reaches only the pad. The core creates it after its test mux, where
  # it clocks the host registers. One clock on both pins keeps both branches.
  create_generated_clock -name clk_host -divide_by 2 -source [get_ports core_clk] \
    [get_pins {u_core/host_clk u_core/u_clocks/u_host_mux/u_cell/X}]

  # clk_pix, clk_core and clk_spi are asynchronous. The pixel FIFO crosses by
  # Gray pointers and SPI requests and replies by toggle synchronizers with
  # held data, so each crossing is bounded to the faster clock's period and
  # has no hold check, as in the core's constraints.
  foreach {launch capture} {clk_pix clk_core clk_core clk_pix clk_spi clk_core clk_core clk_spi} {
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }

  # The scan chains join the pixel and host domains through lockup latches,
  # and no functional path does. As in the core's constraints, that link is
  # bounded like the other crossings and has no hold check.
  set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_host]
  set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_host]

  # The camera data inputs carry the scan inputs (cam_data[7:0]) in shift
  # mode. In functional mode they reach clk_core registers only at the chain
  # heads' scan data pins, which scan_en = 0 deselects inside the cell. The
  # Liberty gives those checks no scan-enable condition, so the timer keeps
  # them, and the crossing bound would have to carry the pad and the scan
  # inputs' hold delay cells on a path that no functional data takes. Shift
  # mode times these paths against scan_clk.
  set_false_path -from [get_ports {cam_data[*]}] -to [get_pins u_core/*/SCD]

  # spi_cs_n also reaches a core synchronizer. The bound is the chip's SPI
  # input budget (45% of 40 ns) plus one core period.
  set spi_budget [expr {0.45 * 40.0}]
  set_max_delay [expr {$spi_budget + 7.5}] -ignore_clock_latency \
    -from [get_ports spi_cs_n] -to [get_clocks clk_core]
  set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]
}
