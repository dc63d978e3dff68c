package require json

set changes_file [open $::env(ECO_CHANGES)]
set changes [json::json2dict [read $changes_file]]
close $changes_file

read_db $::env(ECO_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set ::touched [dict create]
set ::released [dict create]

# New cells and nets carry a property, so that the later steps find them.
proc mark {object name value} {
  set property [odb::dbStringProperty_find $object $name]
  if {$property ne "NULL"} {
    $property setValue $value
  } else {
    odb::dbStringProperty_create $object $name $value
  }
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    utl::error FLW 970 "No master $name."
  }
  return $found
}

proc new_inst {master_name name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 971 "Instance $name exists already."
  }
  set inst [odb::dbInst_create $block [master $master_name] $name]
  mark $inst eco_new 1
  return $inst
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    mark $net eco_touched 1
  }
  return $net
}

proc find_net {candidates} {
  foreach name $candidates {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      return $net
    }
  }
  utl::error FLW 972 "None of the nets [lrange $candidates 0 3] is in the database."
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 973 "[$inst getName] has no pin $pin."
  }
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [new_net "[$inst getName]_eco_$pin"]
  }
  return [$iterm getNet]
}

proc register_inst {key} {
  set name [dict get $::register_names $key]
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 974 "No register $name in the database."
  }
  return $inst
}

# Input ports drive their input buffer, whose output carries the loads.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 975 "No port $name."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

proc constant_net {value} {
  set name [expr {$value ? "eco_tie_hi" : "eco_tie_lo"}]
  set block [ord::get_db_block]
  if {[$block findInst $name] eq "NULL"} {
    set tie [new_inst [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}] $name]
    mark $tie eco_unit [lindex $::env(ECO_RESERVE_UNITS) 0]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect [new_net ${name}_net]
  }
  return [$block findNet ${name}_net]
}

proc reference_net {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    net { return [find_net [lindex $reference 1]] }
    new { return [new_net [lindex $reference 1]] }
    q { return [output_net [register_inst [lindex $reference 1]] Q] }
    newq { return [output_net [register_inst [lindex $reference 1]] Q] }
    port { return [port_net [lindex $reference 1]] }
    macro {
      set inst [[ord::get_db_block] findInst [lindex $reference 1]]
      return [output_net $inst [lindex $reference 2]]
    }
    const { return [constant_net [lindex $reference 1]] }
  }
  utl::error FLW 976 "Unknown reference $reference."
}

proc join_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set ::released [$old getName] $old
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

set register_names [dict get $changes register_names]
set area_added 0.0
proc area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# RENAMED REGISTERS
foreach record [dict get $changes renamed] {
  set inst [$block findInst [dict get $record from]]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "No register [dict get $record from] to rename."
  }
  $inst rename [dict get $record to]
  puts "ECO renamed [dict get $record from] to [dict get $record to]"
}

# NEW REGISTERS
# Every register of the closed core is a scan flop, so each new one takes the
# scan twin of its synthesized cell. The scan pins are joined by scan.tcl.
set new_registers {}
foreach record [dict get $changes registers] {
  set synthesized [dict get $record master]
  set inst [new_inst [regsub {^sg13g2_} $synthesized sg13g2_s] [dict get $record name]]
  mark $inst eco_unit [dict get $record unit]
  lappend new_registers $inst $record
}

# NEW CLOCK GATES
set ::new_gate_names [dict create]
set gate_index 0
set new_gates {}
foreach record [dict get $changes gates] {
  incr gate_index
  set inst [new_inst [dict get $record master] "[dict get $record unit]/eco_gate_$gate_index"]
  mark $inst eco_unit [dict get $record unit]
  [$inst findITerm GCLK] connect [new_net "[dict get $record unit]/eco_gate_${gate_index}_clk"]
  dict set ::new_gate_names [dict get $record key] [$inst getName]
  lappend new_gates $inst $record
}

# Clock sources: the net that a new or moved register's clock pin joins.
proc clock_mark {inst reference} {
  switch [lindex $reference 0] {
    gate { mark $inst eco_clock "gate [lindex $reference 1]" }
    newgate { mark $inst eco_clock "gate [dict get $::new_gate_names [lindex $reference 1]]" }
    root { mark $inst eco_clock "root [lindex $reference 1]" }
    default { utl::error FLW 977 "[$inst getName] has no clock source ($reference)." }
  }
}

# COPIED CONES
set new_cells {}
foreach record [dict get $changes cells] {
  set inst [new_inst [dict get $record master] [dict get $record name]]
  mark $inst eco_unit [dict get $record unit]
  lappend new_cells $inst $record
}
foreach {inst record} $new_cells {
  dict for {pin reference} [dict get $record pins] {
    join_pin [$inst findITerm $pin] [reference_net $reference]
  }
}
foreach {inst record} $new_registers {
  dict for {pin reference} [dict get $record pins] {
    join_pin [$inst findITerm $pin] [reference_net $reference]
  }
  clock_mark $inst [dict get $record clock]
}
foreach {inst record} $new_gates {
  dict for {pin reference} [dict get $record pins] {
    join_pin [$inst findITerm $pin] [reference_net $reference]
  }
  clock_mark $inst [dict get $record clock]
}

# CHANGED ENDPOINTS
foreach edit [dict get $changes edits] {
  set point [dict get $edit point]
  switch [lindex $point 0] {
    register {
      set iterm [[register_inst [lindex $point 1]] findITerm [lindex $point 2]]
    }
    gate {
      set gate [$block findInst [dict get $changes gate_names [lindex $point 1]]]
      if {$gate eq "NULL"} {
        utl::error FLW 978 "No clock gate [dict get $changes gate_names [lindex $point 1]]."
      }
      set iterm [$gate findITerm [lindex $point 2]]
    }
    macro {
      set iterm [[$block findInst [lindex $point 1]] findITerm [lindex $point 2]]
    }
    output {
      set bterm [$block findBTerm [lindex $point 1]]
      set iterm NULL
      foreach load [[$bterm getNet] getITerms] {
        if {[$load isOutputSignal]} {
          set iterm [[$load getInst] findITerm A]
        }
      }
    }
  }
  if {$iterm eq "NULL"} {
    utl::error FLW 979 "No pin for the changed endpoint $point."
  }
  join_pin $iterm [reference_net [dict get $edit net]]
}
foreach record [dict get $changes clocks] {
  set inst [register_inst [dict get $record key]]
  clock_mark $inst [dict get $record clock]
  mark $inst eco_reclock 1
}
puts "ECO endpoints changed: [llength [dict get $changes edits]], clocks moved: [llength [dict get $changes clocks]]"

# REMOVED REGISTERS AND GATES
# A removed scan flop hands its place in the chain to its scan input.
set removed_area 0.0
set removed_count 0
proc remove_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set ::released [$net getName] $net
      dict set ::touched [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach name [dict get $changes removed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "No instance $name to remove."
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL" && [[$inst findITerm Q] getNet] ne "NULL"} {
    set scan_out [[$inst findITerm Q] getNet]
    foreach load [$scan_out getITerms] {
      set pin [[$load getMTerm] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dllrq* [[[$load getInst] getMaster] getName]])} {
        join_pin $load [$scan_in getNet]
      }
    }
  }
  set removed_area [expr {$removed_area + [area $inst]}]
  incr removed_count
  remove_inst $inst
}

# SWEEP
# Cells left without loads by the changes are removed, back through their
# cones. Registers, clock gates, macros and cells without outputs stay.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL"} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
set work [dict keys $::released]
while {[llength $work]} {
  set net [$block findNet [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [sweepable $driver]} {
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
        lappend work [$input getName]
      }
    }
    set removed_area [expr {$removed_area + [area $driver]}]
    incr removed_count
    remove_inst $driver
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# WIRES
# The wires of every changed net are destroyed, and the nets get new guides
# once the cells are placed.
dict for {name net} $::touched {
  mark $net eco_touched 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set added 0
foreach inst [$block getInsts] {
  if {[odb::dbStringProperty_find $inst eco_new] ne "NULL"} {
    incr added
    set area_added [expr {$area_added + [area $inst]}]
  }
}
global_connect
puts [format "ECO insert: %d cells added (%.1f um2), %d removed (%.1f um2), %d nets changed" \
  $added $area_added $removed_count $removed_area [dict size $::touched]]
write_db $::env(ECO_OUT)
