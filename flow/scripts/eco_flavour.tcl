# Threshold flavour ECO on a routed database, without routing
#
# Each ECO route lays anew some nets that it was not asked to touch, so the
# repairs of an ECO session are only checked on the routed result. This
# session reads the routed result (eco_input.odb) with its extraction
# (eco_input.spef, the parasitics that sign-off reads) and speeds up the data
# cells of every setup path under the margin by threshold flavour alone (L or
# R to SL). The kit's flavours of a cell differ only in the threshold marker
# layer, so every pin and wire stays as routed and nothing is routed again.
# A cell is swapped in the database, and the extraction is read again after
# each round, since the resizer's replace_cell drops a changed cell's
# parasitics and then times its nets with wire load models (a first version
# of this session read up to -1.2 ns so). A cell whose output is within 10 ps
# of a hold miss, or that drives the clock tree, is left as it is. It writes
# 6_1_fill.odb.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/scripts/eco_common.tcl
eco_read_liberty
read_db $::env(RESULTS_DIR)/eco_input.odb
source $::env(PLATFORM_DIR)/setRC.tcl
proc read_extraction {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_input.spef
  }
}
read_extraction
set ::clock_tree_built 1
source $::env(PDMA_SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin 3e-12
set hold_guard 10e-12

proc report_state {label} {
  puts [format "eco flavour, %s: worst setup %.1f ps, worst hold %.1f ps, TNS %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
}
report_state "input"

# Cells that drive a clock net
set clock_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set clock_cells [[$iterm getInst] getName] 1
      }
    }
  }
}

# The SL master of a cell, if it is another one with the same footprint
proc fastest {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    return {}
  }
  set candidate ${stem}SL
  if {[$::db findMaster $candidate] eq "NULL" || ![eco_same_footprint $master $candidate]} {
    return {}
  }
  return $candidate
}

set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  # The path objects are freed by the next timing query, so each path's data
  # pins are read first.
  set path_pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    if {[get_property $path slack] >= $setup_margin} {
      continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set data 0
    set pins {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      if {!$data} {
        set data [expr {[get_full_name $pin] eq $start}]
        if {!$data} {
          continue
        }
      }
      lappend pins $pin
    }
    lappend path_pins $pins
  }
  set paths [llength $path_pins]
  set candidates [dict create]
  foreach pins $path_pins {
    foreach pin $pins {
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$inst getName]
      if {[dict exists $clock_cells $name]} {
        continue
      }
      set next [fastest [[$inst getMaster] getName]]
      if {$next eq "" || [get_property $pin slack_min] < $hold_guard} {
        continue
      }
      dict set candidates $name $next
    }
  }
  if {![dict size $candidates]} {
    puts "eco flavour round $round: $paths paths under the margin, no cell to change"
    break
  }
  dict for {name next} $candidates {
    if {![[$block findInst $name] swapMaster [$db findMaster $next]]} {
      error "eco flavour: cannot make $name $next"
    }
    incr swapped
  }
  read_extraction
  report_state "round $round, $paths paths, [dict size $candidates] cells made SL"
}
puts "eco flavour: $swapped cells made SL"
report_state "final"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
