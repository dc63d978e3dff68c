# CORE ABSTRACT
# The chip sees the core as a hard macro: its outline, pins and supply pins, with every layer it uses blocked.
read_db $::env(CHIP_CORE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(CHIP_CORE_LEF)

set core_block [ord::get_db_block]
set outline [$core_block getDieArea]
utl::info FLW 930 [format "Core abstract %.2f x %.2f um from %s." \
  [ord::dbu_to_microns [$outline dx]] [ord::dbu_to_microns [$outline dy]] $::env(CHIP_CORE_ODB)]
