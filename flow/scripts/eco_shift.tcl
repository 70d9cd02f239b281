# Hold repair in shift on the ECO's database, second session
#
# In shift the register port's flip-flops take scan_clk from the nearest host
# tap, up to about 100 ps after the mean arrival from which the shift
# constraints count every input. In the fast mode, which the flow and eco.tcl
# repair, the same flip-flops run on their own cfg_clk tree, so their input
# hold in shift is never seen there (cfg_rst_n -106.5 ps and cfg_wdata -50 ps
# at SS on run final). This session repairs hold against the shift
# constraints on the placed database of the first session (eco.tcl), places
# what it adds, and writes eco_shift_placed.odb, from which eco_route_run.tcl
# routes the edits of both sessions.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
eco_read_liberty
read_db $::env(RESULTS_DIR)/eco_placed.odb
# The flow's stage scripts bar the project's dont-use cells themselves; so
# does this session. Without it the first ECO of run final repaired slew with
# an HB1xp67 wire buffer, whose 268 ps output slew and 149 ps delay gave
# sign-off -131 ps of setup.
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
# The routed parasitics come from the flow's extraction. A net that the
# repairs change loses them and has no wire at all (EST-0027), which made
# the first ECO of run final read +9.8 ps of setup where sign-off read
# -131 ps. Placement estimates under the extraction were tried and stop
# repair_design (EST-0104, inconsistent parasitics state); that is open.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/constraints/pdma_shift.sdc

set block [ord::get_db_block]
proc report_hold {label} {
  puts [format "%s: worst shift hold %.1f ps, worst shift setup %.1f ps" $label \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::worst_slack_cmd max] * 1e12}]]
}
report_hold "input"

# Cells before this session's edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

remove_fillers
repair_timing -hold -hold_margin 8 -max_buffer_percent 1
report_hold "after hold repair"

# Forwarded clock ports
# In shift the forwarded clock ports are plain outputs with a hold of 0 from
# the mean arrival (pdma_shift.sdc). Their data is the tree itself, which
# hold repair leaves alone: on run r16 host_clk_south missed that hold by
# 0.2 ps at FF. A port whose hold slack here is under the repair's margin
# gets its output buffer swapped for the next slower threshold flavour of the
# same footprint (SL, then L, then R), which keeps its place and wires.
proc port_hold_slack {port} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "eco shift: no hold path to $port"
  }
  return [get_property [lindex $ends 0] slack]
}
set flavours {SL L R}
foreach port_name {host_clk_north host_clk_south} {
  set driver {}
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver [$iterm getInst]
    }
  }
  if {[llength $driver] != 1} {
    error "eco shift: expected one driver of $port_name, found [llength $driver]"
  }
  set inst [lindex $driver 0]
  while {[set slack [port_hold_slack $port_name]] < 8} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
      error "eco shift: $port_name buffer [$inst getName] is $master, of no known flavour"
    }
    set next [lindex $flavours [expr {[lsearch -exact $flavours $flavour] + 1}]]
    if {$next eq ""} {
      puts [format "eco shift: %s hold %.1f ps, %s has no slower flavour" $port_name $slack $master]
      break
    }
    replace_cell [get_cells [$inst getName]] ${stem}$next
    puts [format "eco shift: %s hold %.1f ps, %s from %s to %s%s" $port_name $slack [$inst getName] $master $stem $next]
  }
  puts [format "eco shift: %s hold %.1f ps" $port_name [port_hold_slack $port_name]]
}
report_hold "after forwarded clock buffers"

# Placement of the new cells among locked neighbours, as in eco.tcl
set movable {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable [$inst getName]
  }
}
puts "cells to place: [llength $movable]"
if {[llength $movable] > 0} {
  set_placement_padding -instances [get_cells $movable] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $movable] -left 0 -right 0
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_shift_placed.odb
