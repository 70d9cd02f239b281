# Constraints of one mode (CHECK_MODE) on the placed database

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Strict queries
# An empty match stops the read at the command that made it.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command loose_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [loose_COMMAND {*}$args]
    if {![llength $found]} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}

set mode $::env(CHECK_MODE)
read_sdc $::env(CONSTRAINTS_HOME)/pdma_$mode.sdc

# OpenSTA passes no clock through a clock gate whose test enable is held at 1,
# so in shift the registers behind the gates would look unclocked. The count
# below releases scan_en for that reason. Sign-off times the gates as they are.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Endpoints
# A forwarded clock port carries its own generated clock and no data, so it
# is no endpoint to constrain.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set problems 0
foreach warning [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set objects {}
  foreach object [lrange $warning 1 end] {
    if {$object ni $clock_ports} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    incr problems
    puts "$mode: [lindex $warning 0]"
    foreach object [lrange $objects 0 19] {
      puts "  $object"
    }
  }
}
if {$problems} {
  error "$mode: constraints leave endpoints unconstrained or unclocked"
}
puts "$mode: every query matched, every endpoint constrained"
