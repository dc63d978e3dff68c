# SCAN FLOPS
# Flops are swapped for their scan twins here, before the power grid, because
# scan_replace fails on this kit once the grid exists. The chains are stitched
# after global placement, when the flops have places.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# SCAN ENABLE
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} continue
  set enable [$inst findITerm SCE]
  if {[$enable getNet] ne "NULL"} {
    $enable disconnect
  }
  $enable connect $scan_enable
  incr scan_flops
}
utl::info FLW 921 "Scan flops: $scan_flops, enable on scan_en."
