# Timing and layout ECO on the routed database, first session
#
# The routed database and the flow's own extraction of it come in as
# eco_input.odb and eco_input.spef. This session repairs in the flow's
# constraints and places new and resized cells among locked neighbours; it
# writes eco_placed.odb and, in eco_before.tcl, every cell and connection as
# routed, from which eco_route.tcl (sourced by eco_shift.tcl, the second
# session) finds the nets to reroute.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
eco_read_liberty
read_db $::env(RESULTS_DIR)/eco_input.odb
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
# repair_design (EST-0104, inconsistent parasitics state). So the repairs
# below keep every net's pins where they can: slew and setup by sizing.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
}
set ::clock_tree_built 1
source $::env(PDMA_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc report_state {label} {
  puts [format "%s: worst setup %.1f ps, worst hold %.1f ps, TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
report_state "input"

# Cells and connections before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set channel [open $::env(RESULTS_DIR)/eco_before.tcl w]
puts $channel "# Written by flow/scripts/eco.tcl: cells and net pins of the routed database"
puts $channel [list set ::eco_before $before]
puts $channel [list set ::eco_pins_before $pins_before]
close $channel

remove_fillers

# Trunk width
# The deck forbids M6 and M7 wires whose width is an even multiple of the
# minimum (M6.W.3, M7.W.3), which double width is. The route hook now gives
# the trunk three times the minimum width there.
source $::env(PROJECT_DIR)/flow/scripts/pre_detail_route.tcl

# host_clk path sizing
# Every register's clock passes the rate gates, the rate mux, the test mux and
# the trunk, fishbone and tap buffers, so their delay sets the insertion. Each
# is tried at the larger sizes of its family, and a size is kept where it
# lowers the latest register arrival at SS by 1 ps or more.
proc latest_arrival {} {
  lassign [::clock_arrival::measure host_clk] name pins means
  set latest 0
  dict for {pin corners} $pins {
    if {[dict exists $corners slow]} {
      set latest [expr {max($latest, [dict get $corners slow])}]
    }
  }
  if {$latest == 0} {
    error "eco: no host_clk register arrival at SS"
  }
  return [expr {$latest * 1e12}]
}

set sizes {
  ICGx1_ASAP7_75t_SL {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
  OR2x2_ASAP7_75t_SL {OR2x4_ASAP7_75t_SL OR2x6_ASAP7_75t_SL}
  BUFx12f_ASAP7_75t_SL {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  BUFx16f_ASAP7_75t_SL {BUFx24_ASAP7_75t_SL}
}
set clock_path {u_clocks.u_fast.u_gate.u_icg u_clocks.u_slow.u_gate.u_icg u_clocks.u_mux_or.u_or}
foreach inst [$block getInsts] {
  if {[regexp {^host_(trunk|spine|branch|tap)_} [$inst getName]]} {
    lappend clock_path [$inst getName]
  }
}
# The sizing ran on run final (20 minutes) and kept no cell, so it runs only
# with ECO_CLOCK_SIZING=1.
if {[info exists ::env(ECO_CLOCK_SIZING)] && $::env(ECO_CLOCK_SIZING) == 1} {
set latest [latest_arrival]
puts [format "host_clk path sizing: latest register at %.1f ps" $latest]
set resized_path 0
foreach name $clock_path {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: clock path cell $name not found"
  }
  set original [[$inst getMaster] getName]
  if {![dict exists $sizes $original]} {
    continue
  }
  set best $original
  foreach candidate [dict get $sizes $original] {
    replace_cell [get_cells $name] $candidate
    set time [latest_arrival]
    if {$time < $latest - 1.0} {
      set latest $time
      set best $candidate
    }
  }
  replace_cell [get_cells $name] $best
  if {$best ne $original} {
    incr resized_path
    puts [format "host_clk path sizing: %s %s to %s, latest register at %.1f ps" $name $original $best $latest]
  }
}
puts [format "host_clk path sizing: %d cells resized, latest register at %.1f ps" $resized_path [latest_arrival]]
} else {
  puts "host_clk path sizing: skipped (ECO_CLOCK_SIZING is not 1)"
}

# Clock pin slew
# Sign-off holds clock pins to 60 ps at TT. The skew balancing buffers of the
# tree step are BUFx4 and some drive up to 16 registers, which reached 84 ps
# at TT and 96 ps at SS. Each one over 62 ps at SS becomes a BUFx8.
set resized_clock 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 62.0} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {[get_property $driver ref_name] in {BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}} {
    replace_cell $driver BUFx8_ASAP7_75t_SL
    incr resized_clock
  }
}
puts "clock pin slew: $resized_clock clock buffers made BUFx8"

# Repair at both corners, by sizing
# The routed parasitics hold for every net whose pins stay the same, so a
# cell that changes size or threshold flavour is timed here as sign-off
# times it. A new net has no parasitics in this session (EST-0027): the
# first ECO of run final buffered and cloned on such nets, read +9.8 ps of
# setup and signed off at -131.2 ps. Slew and setup are therefore repaired
# by sizing alone, and only hold, whose new buffers read less delay here
# than they have, adds cells.
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl

# The resizer's master swaps call back into the global router, whose nets
# this session has not loaded: on run release the first swap of
# repair_timing crashed (signal 11 in grt::GlobalRouter::addDirtyNet) unless
# something had inserted a buffer before. The global router is set up on the
# routed database first (a few seconds; the wires stay as routed).
source $::env(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
global_route -congestion_iterations 30

# Slew: the driver of every pin over 90% of the 320 ps limit at either
# corner moves one size up its family and threshold flavour, a round at a
# time, for at most four rounds.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  set text [with_output_to_variable report {
    report_check_types -max_slew -violators -no_line_splits
  }]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

# A dont-use pattern that the present cell matches bars nothing of its own
# family: a scan flip-flop (SDF*, barred so that repairs add none) may still
# move up a size.
proc dont_use {name {present ""}} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name] && ![string match $pattern $present]} {
      return 1
    }
  }
  return 0
}

proc drive_of {name} {
  if {![regexp {^(.+?)x([0-9]+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> family drive fast vt]} {
    return {}
  }
  return [list $family $drive $vt]
}

proc mterm_names {master} {
  return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

# The next larger cell of the family and flavour with the same pins
proc next_size {name} {
  lassign [drive_of $name] family drive vt
  if {$family eq ""} {
    return {}
  }
  set db [ord::get_db]
  set pins [mterm_names [$db findMaster $name]]
  set best {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set candidate [$master getName]
      lassign [drive_of $candidate] other size flavour
      if {$other ne $family || $flavour ne $vt || $size <= $drive || [dont_use $candidate $name]
          || [mterm_names $master] ne $pins} {
        continue
      }
      if {![llength $best] || $size < [lindex $best 0]} {
        set best [list $size $candidate]
      }
    }
  }
  return [lindex $best 1]
}

# Long nets
# A net whose pins span more than 40 um (half-perimeter) is laid anew by the
# ECO route once a cell on it changes footprint, on lower layers and in a
# longer tree: on run r23 slew sizing took the driver of u_rx.start from
# INVx2 to INVx3 for a pin at 90% of the limit, and the rerouted net's slew
# went from 268 to 563 ps; on run r24 (commit 286d1d8) it took _113234_, the
# enable of 12 clock gates, from OR3x2 to OR3x4, and its gates read 361 ps and
# -65 ps of setup at sign-off. Such a driver therefore takes the fastest
# threshold flavour of its own size first, which keeps its footprint and its
# wires, and moves up a size only for a pin over the limit itself.
proc long_net_drivers {block dbu} {
  set drivers [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] < 2} {
      continue
    }
    set xs {}
    set ys {}
    set driver ""
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {$driver ne "" && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > 40.0 * $dbu} {
      dict set drivers $driver 1
    }
  }
  return $drivers
}
set long_drivers [long_net_drivers $block $dbu]
puts "slew: [dict size $long_drivers] drivers of nets over 40 um"

# The fastest flavour (SL) of the same size, when it is another master with
# the same footprint
proc fastest_flavour {name} {
  lassign [drive_of $name] family drive vt
  if {$family eq "" || $vt eq "SL"} {
    return {}
  }
  set candidate [regsub {_ASAP7_75t_(R|L)$} $name _ASAP7_75t_SL]
  if {[[ord::get_db] findMaster $candidate] eq "NULL" || [dont_use $candidate $name]
      || ![eco_same_footprint $name $candidate]} {
    return {}
  }
  return $candidate
}

set upsized 0
set faster 0
set slew_sized [dict create]
for {set round 1} {$round <= 4} {incr round} {
  set violators [slew_violators 288]
  if {![llength $violators]} {
    break
  }
  set over_limit [slew_violators 320]
  set drivers [dict create]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      if {$name in $over_limit} {
        dict set drivers $driver_name 1
      } elseif {![dict exists $drivers $driver_name]} {
        dict set drivers $driver_name 0
      }
    }
  }
  set changed 0
  dict for {name over} $drivers {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[dict exists $long_drivers $name]} {
      set flavour [fastest_flavour $master]
      if {$flavour ne ""} {
        replace_cell [get_cells $name] $flavour
        incr faster
        incr changed
        continue
      }
      if {!$over} {
        continue
      }
    }
    set larger [next_size $master]
    if {$larger eq ""} {
      puts "slew: $name ($master) has no larger size"
      continue
    }
    replace_cell [get_cells $name] $larger
    dict set slew_sized $name 1
    incr upsized
    incr changed
  }
  puts "slew round $round: [llength $violators] pins over 288 ps, $changed drivers changed"
  if {!$changed} {
    break
  }
}
puts "slew: $faster drivers of long nets made SL, $upsized drivers upsized"
puts "slew: [llength [slew_violators 288]] pins left over 288 ps, [llength [slew_violators 320]] over 320 ps"
report_state "after slew sizing"

# What sizing could not bring under the limit itself is buffered.
repair_design -slew_margin 0 -cap_margin 0
report_state "after repair_design"

# Setup: sizing and threshold flavour only
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal
report_state "after setup repair"

# A long net's driver that setup repair moved to another size goes back to its
# size, in the SL flavour, and setup repair runs again with such drivers kept:
# on run r24 setup repair took _113234_ from OR3x2 to OR3x4 for its own
# enable path, and the rerouted net came out of the ECO route 5.5 fF heavier
# and over the slew limit. Drivers that slew sizing moved are left as they
# are. The first pass (variant eco) runs without this rule, as run r24's did;
# the second pass (variant eco2, ECO_KEEP_LONG_DRIVERS=1) runs with it.
set kept_drivers {}
set keep_long_drivers [expr {[info exists ::env(ECO_KEEP_LONG_DRIVERS)] && $::env(ECO_KEEP_LONG_DRIVERS)}]
dict for {name flag} [expr {$keep_long_drivers ? $long_drivers : {}}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $before $name] || [dict exists $slew_sized $name]} {
    continue
  }
  set master [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  if {$now eq $master || [eco_same_footprint $master $now]} {
    continue
  }
  set back [fastest_flavour $master]
  if {$back eq ""} {
    set back $master
  }
  replace_cell [get_cells $name] $back
  $inst setDoNotTouch 1
  lappend kept_drivers $name
}
puts "setup: [llength $kept_drivers] drivers of long nets taken back to their size: $kept_drivers"
if {[llength $kept_drivers]} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_buffer_removal
  foreach name $kept_drivers {
    [$block findInst $name] setDoNotTouch 0
  }
  report_state "after setup repair with long nets' drivers kept"
}

# Hold
# A margin of 16 ps found 6,344 endpoints and stopped at the buffer limit
# (RSZ-0060) on run r24. The second ECO pass (variant eco2) repairs what the
# ECO route moves, on the routed result.
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
report_state "after hold repair"

# Placement of new and resized cells
# Unchanged cells are locked, and so are cells that only changed threshold
# flavour: the kit's R, L and SL layouts of a cell differ only in the
# threshold marker layer, so their pins and wires stay as routed. A new or
# resized cell keeps a site free on each side: abutting a locked neighbour,
# one left that neighbour's scan enable pin without an access point
# (DRT-1231).
set movable {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before [$inst getName]] master x y
    if {[eco_same_footprint $master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      continue
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable [$inst getName]
  }
}
puts "cells to place: [llength $movable]"
set_placement_padding -instances [get_cells $movable] -left 1 -right 1
detailed_placement
set_placement_padding -instances [get_cells $movable] -left 0 -right 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
write_db $::env(RESULTS_DIR)/eco_placed.odb
