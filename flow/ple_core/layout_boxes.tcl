# LAYOUT BOXES FOR THE PICTURE
# One line a box, in um: kind, then the corners. Standard cells are named
# after their unit, the first level of the instance name.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]

proc put_box {out kind rect} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [ord::dbu_to_microns [$rect xMin]] [ord::dbu_to_microns [$rect yMin]] \
    [ord::dbu_to_microns [$rect xMax]] [ord::dbu_to_microns [$rect yMax]]]
}

put_box $out die [$block getDieArea]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad]} {
    set kind [expr {[string match *Filler* [$master getName]] ? "filler" : "pad"}]
  } elseif {[$master isCover] || [string match *Corner* [$master getName]]} {
    set kind corner
  } elseif {[$master isFiller] || [$master isEndCap] || [string match *tap* [$master getName]]} {
    set kind physical
  } elseif {[info exists ::env(PICTURE_ECO_NEW)] && $::env(PICTURE_ECO_NEW)
            && [odb::dbStringProperty_find $inst eco_new] ne "NULL"} {
    # PICTURE_ECO_NEW=1: the cells that an ECO added, as a unit of their own
    set kind "unit:ECO_new"
  } elseif {[string first / $name] > 0} {
    set kind "unit:[lindex [split $name /] 0]"
  } else {
    set kind "unit:top"
  }
  put_box $out $kind [$inst getBBox]
}

foreach blockage [$block getBlockages] {
  put_box $out blockage [$blockage getBBox]
}

# Supply rings and straps on the top metals are drawn as outlines only.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {[string match TopMetal* $layer]} {
        put_box $out "supply:$layer" $wire
      }
    }
  }
}
close $out
