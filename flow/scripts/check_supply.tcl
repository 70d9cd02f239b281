# Supply connections after the power grid

# Supply pins on VDD or VSS
set block [ord::get_db_block]
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  error "supply pins not connected: [llength $unconnected], first [lrange $unconnected 0 9]"
}

# Grid reaching every placed instance, so far the SRAMs, taps and end caps
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
puts "supply: every supply pin connected, grid reaches every placed instance"
