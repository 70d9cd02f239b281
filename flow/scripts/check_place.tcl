# Placement checks after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set problems {}

# SRAMs
# Each must be fixed, inside the core, on a row boundary, with its pins on
# the west or east edge (R0 or MY), and clear of every other SRAM.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend problems "$name is off the row grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}

# Unconstrained endpoints
# This covers the flow's own mode. The other modes are checked on the saved
# database.
# A forwarded clock port carries its own generated clock and no data, so it
# is no endpoint to constrain.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach warning [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set objects {}
  foreach object [lrange $warning 1 end] {
    if {$object ni $clock_ports} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    lappend problems "[lindex $warning 0] [lrange $objects 0 9]"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "placement check: $problem"
  }
  error "placement checks failed: [llength $problems] problems"
}
puts "placement checks: [llength $macros] SRAMs legal, every endpoint constrained"
