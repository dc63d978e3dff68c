source $::env(SCRIPTS_DIR)/synth_preamble.tcl

proc selected {args} {
  return [split [string trim [tee -q -s result.string select -list {*}$args]] "\n"]
}

# Give module $module an input scan_en, fed from its parent's own, up to the top.
set punched {}
proc punch_scan_enable {module} {
  global punched
  if {$module eq $::env(DESIGN_NAME) || $module in $punched} {
    return
  }
  lappend punched $module
  if {[selected "=$module/w:scan_en"] ne {}} {
    if {[selected "=$module/i:scan_en"] eq {}} {
      error "$module has a wire scan_en that is not an input"
    }
    return
  }
  add -input scan_en 1 "=$module"
  foreach instance [selected "=*/t:$module"] {
    set parent [string range $instance 0 [expr {[string last / $instance] - 1}]]
    set cell [string range $instance [expr {[string last / $instance] + 1}] end]
    punch_scan_enable $parent
    connect -port $cell scan_en scan_en "=$parent"
  }
}

# ELABORATED DESIGN
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# RECIPROCAL STAGE ARRAYS
# The stage arrays become registers before coarse synthesis. Otherwise
# memory_share merges the eight stage words into two wide words and names the
# registers after those, and sign-off's rtl check cannot pair them with the
# RTL's stages. The quotient registers would take the name of the
# combinational next_quotient wire, which is hidden for the same reason.
memory_collect ple_reciprocal*
memory_map ple_reciprocal*
yosys rename -hide ple_reciprocal*/w:next_quotient

# COARSE SYNTHESIS
# Every module is kept, so instance names match the hierarchy.
set operator_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$operator_map

json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine: {*}$operator_map
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}

# CLOCK GATES
# Wide enabled registers get a kit clock gate. Its test enable is joined to
# the scan_en port, so shift clocks every register behind it.
set kept_gates [selected t:sg13g2_slgcp_1]
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
set inserted_gates {}
foreach gate [selected t:sg13g2_slgcp_1] {
  if {$gate ni $kept_gates} {
    lappend inserted_gates $gate
  }
}
foreach gate $inserted_gates {
  set module [string range $gate 0 [expr {[string last / $gate] - 1}]]
  set cell [string range $gate [expr {[string last / $gate] + 1}] end]
  punch_scan_enable $module
  connect -port $cell SCE scan_en "=$module"
}
puts "Clock gates inserted: [llength $inserted_gates]"

# REGISTERS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# The area script maps the register file's saturating counters as carry
# ripples of up to 30 gates (about 6.5 ns at slow), which no later repair can
# shorten, so that module is mapped with the speed script.
set speed_args [lreplace $abc_args 1 1 $::env(SCRIPTS_DIR)/abc_speed.script]
abc {*}$speed_args ple_register_file*
abc {*}$abc_args * ple_register_file* %d
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
