# Incremental route of the ECO
#
# Sourced by eco_route_run.tcl on the placed database of both ECO sessions.
# Only the nets whose pins changed, or that reach a new, moved or resized
# cell, lose their wires; the router keeps every other net as routed. A cell
# that only changed threshold flavour keeps its footprint (eco_common.tcl),
# so its nets keep their wires.

source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
set block [ord::get_db_block]
source $::env(RESULTS_DIR)/eco_before.tcl

# Nets touched by the edits
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $::eco_pins_before $name] || [dict get $::eco_pins_before $name] ne [eco_net_pins $net]} {
    dict set touched $name 1
  }
}
set flavour_only 0
set flavour_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_before $name]} {
    lassign [dict get $::eco_before $name] master x y
    if {[list $x $y] eq [$inst getLocation]} {
      if {$master eq [[$inst getMaster] getName]} {
        continue
      }
      if {[eco_same_footprint $master [[$inst getMaster] getName]]} {
        incr flavour_only
        lappend flavour_cells [list $name $master [[$inst getMaster] getName]]
        continue
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
puts "eco route: $flavour_only cells changed threshold flavour only and keep their wires"

# Kept wires that end on a routing window's edge over a pin
# In its incremental mode the detailed router rebuilds each kept net's pins
# from the wire ends inside each routing window, and takes only the pin's
# access points inside that window. On run final the wire of net12903 (scan
# enable) ended at x = 123.690 um, the edge between two windows of the first
# iteration, on the M2 shape of the scan enable pin of
# u_rx.u_builder.beat_store[0][452], whose access points all lie in the
# window to the west: the router found the pin with no access point and
# stopped (DRT-1231), in every attempt. The windows are 7 global routing
# cells wide, with offsets of 0, -2 and -5 cells in the router's first three
# iterations, so their edges lie on cell edges whose index is 0, 2 or 5
# modulo 7. Every net with a wire point on such an edge, inside the box of one
# of its pins, loses its wires too and is routed again, unless its pins span
# more than 40 um (half-perimeter). The incremental global route lays such a
# long net anew on lower layers and in a longer tree: on run r18 the 22-sink
# enable net9809 went from 170 to 249 um, its sinks beside the driver ended
# 7.1 kOhm away (0.9 kOhm before), and setup fell from +12.1 ps in the
# session to -52.2 ps at sign-off. A long net keeps its wires, and a pin of
# it that loses access is handled by the retry below.
set long_net_um 40.0
proc window_edge {value pitch} {
  return [expr {$value % $pitch == 0 && (($value / $pitch) % 7) in {0 2 5}}]
}
set grid [$block getGCellGrid]
set pitch_x [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set pitch_y [expr {[lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]}]
if {[lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0 || $pitch_x <= 0 || $pitch_y <= 0} {
  error "eco route: global routing grid does not start at the origin with a fixed pitch"
}
set edge_nets 0
set long_kept 0
set clock_kept 0
set keep_clock_wires [expr {[info exists ::env(ECO_KEEP_CLOCK_WIRES)] && $::env(ECO_KEEP_CLOCK_WIRES)}]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  if {$keep_clock_wires && [$net getSigType] eq "CLOCK"} {
    incr clock_kept
    continue
  }
  set boxes [lmap iterm [$net getITerms] {
    set box [$iterm getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set xs [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]
  set ys [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]
  if {[llength $xs] && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $long_net_um * [$block getDbUnitsPerMicron]} {
    incr long_kept
    continue
  }
  $decoder begin [$net getWire]
  set hit 0
  while {!$hit} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {![window_edge $x $pitch_x] && ![window_edge $y $pitch_y]} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set touched [$net getName] 1
    incr edge_nets
  }
}
puts "eco route: $edge_nets kept nets end on a routing window's edge over a pin and are routed again; $long_kept nets over $long_net_um um and $clock_kept clock nets were left out of this test and keep their wires"

# Nets with a non-default rule
# The trunk and fishbone nets carry the rule host_trunk (three times the
# minimum width on M6 and M7). The router does not hold new wires to the
# spacing that such a kept wire's width asks for: on run r16 the ECO routed
# net _031047_ 64 nm beside the 96 nm M6 wire of host_trunk_root_clk, where
# the layer's spacing table asks 72 nm, and sign-off flagged six spacing
# markers. The router's own check of that database found none there, with
# the rule on the net, with its spacing raised to 72 nm and with the rule
# taken off; it found them once the wires were read back from sign-off's
# DEF. A net that the router routes itself with its rule is held to it: run
# release's routed database passed sign-off's routing check. So every net
# with a rule loses its wires too and is routed again here, on the layers
# and with the rule that global routing gives it. ECO_KEEP_CLOCK_WIRES=1
# keeps their wires, for an ECO that must keep the clock tree as routed.
set rule_nets 0
if {!$keep_clock_wires} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] eq "NULL" || [dict exists $touched [$net getName]]} {
      continue
    }
    dict set touched [$net getName] 1
    incr rule_nets
  }
}
puts "eco route: $rule_nets kept nets with a non-default rule are routed again"

proc unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco route: [dict size $touched] nets touched, [unroute [dict keys $touched]] wires removed"

# Threshold flavour changes are out of the route
# The router takes a cell whose master changed as a new cell and may lay its
# nets anew, though the flavours share every pin shape: on run r24 (commit
# 286d1d8) the 21-pin net9697, untouched but for a sink that went from the R
# to the SL flavour, came out of the ECO route with 30.3 fF grown to 40.2 fF
# and pins over the slew limit, in both of the run's ECOs. Such cells
# therefore take their routed masters back for the route and their new
# flavours after it. This did not keep such nets as routed: in the next ECO
# of run r24 (commit bf46081) net12331, whose only change was a sink's
# flavour, still grew from 23.2 to 32.7 fF, so the router also lays anew
# nets beside the ones it routes; the second ECO pass (make eco2) repairs
# what that moves.
proc set_masters {cells column} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  foreach cell $cells {
    set inst [$block findInst [lindex $cell 0]]
    set master [$db findMaster [lindex $cell $column]]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
      error "eco route: cannot give [lindex $cell 0] the master [lindex $cell $column]"
    }
  }
}
set_masters $flavour_cells 1
puts "eco route: [llength $flavour_cells] cells routed with their routed masters"

# Global route of the nets without wires, for guides
source $::env(PROJECT_DIR)/flow/scripts/pre_global_route.tcl
proc eco_global_route {label} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$label.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
}
pin_access
eco_global_route 0

# Detailed route
# A kept pin can still lose every access point in the incremental route
# (DRT-1231). The error reaches Tcl without the pin's name, so the name is
# read from this session's log. The nets of that cell then lose their wires
# too, get guides, and the route starts again.
set ::eco_logs [dict create]
foreach file [glob -nocomplain $::env(LOG_DIR)/6_0_eco*.log] {
  dict set ::eco_logs $file [file size $file]
}
proc blocked_cells {} {
  set found {}
  dict for {file offset} $::eco_logs {
    set channel [open $file]
    seek $channel $offset
    foreach line [split [read $channel] \n] {
      if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
        lappend found $name
      }
    }
    close $channel
  }
  return [lsort -unique $found]
}

proc cell_nets {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco route: no cell $name"
  }
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
  return $names
}

set ::eco_handled {}
proc route_with_retries {report} {
  set attempt 0
  file delete -force $report
  while {[catch {detailed_route -output_drc $report -verbose 1} message]} {
    file delete -force $report
    incr attempt
    set blocked {}
    foreach name [blocked_cells] {
      if {$name ni $::eco_handled} {
        lappend blocked $name
      }
    }
    if {$attempt > 6 || [llength $blocked] == 0} {
      error "eco route: $message, no new blocked pin in the log"
    }
    foreach name $blocked {
      puts "eco route: no access to a pin of $name, [unroute [cell_nets $name]] more wires removed, attempt [expr {$attempt + 1}]"
      lappend ::eco_handled $name
    }
    eco_global_route retry_$attempt
  }
}

# Nets named in the router's violation report
proc violation_nets {report} {
  if {![file exists $report]} {
    error "eco route: no violation report $report"
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all {violation type:} $text]
  set names {}
  foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
      lappend names $name
    }
  }
  return [list $count [lsort -unique $names]]
}

source $::env(PROJECT_DIR)/flow/scripts/pre_detail_route.tcl
set report $::env(REPORTS_DIR)/eco_route_drc.rpt
route_with_retries $report

# Cleanup rounds
# On run final the first incremental route ended with 696 violations that
# sixty iterations did not change, every one between a rerouted net and a
# kept wire, most at the edges of the first iteration's routing windows. The
# nets of each violation, kept ones too, lose their wires and are routed
# again, at most three times.
set round 0
lassign [violation_nets $report] count names
while {$count > 0} {
  if {$round == 3} {
    error "eco route: $count violations left after $round cleanup rounds"
  }
  incr round
  puts "eco route: $count violations, cleanup round $round: [unroute $names] of [llength $names] nets lose their wires"
  eco_global_route cleanup_$round
  set report $::env(REPORTS_DIR)/eco_route_drc_$round.rpt
  route_with_retries $report
  lassign [violation_nets $report] count names
}
puts "eco route: no violations after $round cleanup rounds"
set_masters $flavour_cells 2
puts "eco route: [llength $flavour_cells] cells given their new flavours again"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
