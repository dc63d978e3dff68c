# PAD SUPPLY NETS
add_global_connection -net {VDD} -pin_pattern {^vdd$} -power
add_global_connection -net {VSS} -pin_pattern {^vss$} -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

# IO ROWS
# The I/O cells start 140 um inside the die edge, behind the bond pad and the seal ring.
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site IOLibSite \
  -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# WEST, SOUTH TO NORTH
place_pads -row IO_WEST \
  u_pad_cam_lv \
  u_pad_cam_fv \
  u_pad_cam_data_0 \
  u_pad_cam_data_1 \
  u_pad_cam_data_2 \
  u_pad_vdd_west \
  u_pad_cam_data_3 \
  u_pad_cam_data_4 \
  u_pad_cam_data_5 \
  u_pad_cam_data_6 \
  u_pad_vss_west \
  u_pad_cam_data_7 \
  u_pad_cam_pclk \
  u_pad_cam_data_8 \
  u_pad_cam_data_9 \
  u_pad_cam_data_10

# NORTH, WEST TO EAST
place_pads -row IO_NORTH \
  u_pad_cam_data_11 \
  u_pad_cam_data_12 \
  u_pad_vdd_north \
  u_pad_cam_data_13 \
  u_pad_cam_data_14 \
  u_pad_vss_north \
  u_pad_cam_data_15 \
  u_pad_host_data_15 \
  u_pad_host_data_14 \
  u_pad_host_data_13 \
  u_pad_iovss_north \
  u_pad_host_data_12 \
  u_pad_host_data_11 \
  u_pad_iovdd_north \
  u_pad_host_data_10 \
  u_pad_host_data_9

# EAST, SOUTH TO NORTH
place_pads -row IO_EAST \
  u_pad_host_fs \
  u_pad_host_valid \
  u_pad_iovss_east \
  u_pad_host_data_0 \
  u_pad_host_data_1 \
  u_pad_host_data_2 \
  u_pad_vdd_east \
  u_pad_host_ready \
  u_pad_host_clk \
  u_pad_host_data_3 \
  u_pad_host_data_4 \
  u_pad_host_data_5 \
  u_pad_iovdd_east \
  u_pad_host_data_6 \
  u_pad_host_data_7 \
  u_pad_host_data_8

# SOUTH, WEST TO EAST
place_pads -row IO_SOUTH \
  u_pad_test_mode \
  u_pad_iovss_south_0 \
  u_pad_scan_en \
  u_pad_iovdd_south_0 \
  u_pad_scan_clk \
  u_pad_vss_south_0 \
  u_pad_rst_n \
  u_pad_core_clk \
  u_pad_vdd_south \
  u_pad_spi_miso \
  u_pad_iovss_south_1 \
  u_pad_spi_mosi \
  u_pad_vss_south_1 \
  u_pad_spi_cs_n \
  u_pad_iovdd_south_1 \
  u_pad_spi_sclk

# CORNERS
# The corners are instances of the netlist, so they are moved onto the corner sites rather than created.
foreach {name row} {
  u_corner_south_west IO_CORNER_SOUTH_WEST
  u_corner_south_east IO_CORNER_SOUTH_EAST
  u_corner_north_east IO_CORNER_NORTH_EAST
  u_corner_north_west IO_CORNER_NORTH_WEST
} {
  set corner [[ord::get_db_block] findInst $name]
  foreach site_row [[ord::get_db_block] getRows] {
    if {[$site_row getName] eq $row} break
  }
  set origin [$site_row getOrigin]
  $corner setOrient [$site_row getOrient]
  $corner setLocation [lindex $origin 0] [lindex $origin 1]
  $corner setPlacementStatus FIRM
}

# IO FILLER
# Every gap is at least a few microns wide, so the filler separates each supply pad from its neighbours.
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-$::env(IO_BONDPAD_SIZE)}]]

# CHIP PORTS
# Every port gets a pin on each of its bond pads, on Metal5 rather than the top layer that place_io_terminals
# would pick, because no signal may use a layer above Metal5. The supply ports get one pin for each supply pad.
set block [ord::get_db_block]
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach port [$block getBTerms] {
  foreach old [$port getBPins] { odb::dbBPin_destroy $old }
}
foreach bond [$block getInsts] {
  if {[[$bond getMaster] getName] ne $::env(IO_BONDPAD_NAME)} continue
  set bond_pin [$bond findITerm pad]
  set bond_box [$bond_pin getBBox]
  foreach port [[$bond_pin getNet] getBTerms] {
    set port_pin [odb::dbBPin_create $port]
    odb::dbBox_create $port_pin $port_layer [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]
    $port_pin setPlacementStatus FIRM
  }
}

remove_io_rows
