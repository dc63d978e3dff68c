set out $::env(RC_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CORNERS AS THE FLOW LOADS THEM
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)

# ESTIMATE
source $::env(RC_TCL)
estimate_parasitics -global_routing -spef_file $out/estimate.spef
puts "estimate slow"
report_checks -path_delay max -scenes slow -format end -group_path_count 3

# EXTRACTION AT NOMINAL AND MAX RC
# The rules hold one model, so max RC is nominal scaled by RC_MAX_FACTOR.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/extract.spef
set factor $::env(RC_MAX_FACTOR)
adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
write_spef $out/extract_max.spef
read_spef -corner slow $out/extract_max.spef
puts "extraction slow at max RC"
report_checks -path_delay max -scenes slow -format end -group_path_count 3
