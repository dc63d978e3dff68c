set platform_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set io_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set pad_views [file normalize [file join [file dirname [info script]] ../../build/pad_views]]

# CORNERS
# The SRAM views come from the platform where it ships them, as signoff takes them.
# The I/O libraries are those of sign-off's corners: the corner's own, then
# the stub for the corner cell and the fillers (make pad-views).
set corner_libraries [dict create \
  slow_1p08V_125C [list \
    $platform_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $io_libs/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $pad_views/ple_io_physical_slow_1p08V_125C.lib] \
  fast_1p32V_m40C [list \
    $platform_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_libs/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $sram_libs/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
    $io_libs/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $pad_views/ple_io_physical_fast_1p32V_m40C.lib]]

proc read_corner_libraries {corner} {
  global corner_libraries
  if {![dict exists $corner_libraries $corner]} {
    error "no libraries for corner $corner"
  }
  foreach library [dict get $corner_libraries $corner] {
    if {![file exists $library]} { error "missing Liberty file $library" }
    read_liberty $library
  }
}
