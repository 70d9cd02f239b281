# Pin zones by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches $patterns"
  }
  return $names
}

# Lays the groups out along one edge, each over a length in proportion to its
# pins, between two fractions of the edge. The narrowest pitch of any zone is
# kept for the pin spacing.
set ::narrowest_pitch 1e9
proc place_zones {edge groups start end length} {
  set total 0
  foreach {label patterns} $groups {
    incr total [llength [ports_matching $patterns]]
  }
  set position [expr {$start * $length}]
  foreach {label patterns} $groups {
    set names [ports_matching $patterns]
    set span [expr {($end - $start) * $length * [llength $names] / $total}]
    set from [format %.2f $position]
    set to [format %.2f [expr {$position + $span}]]
    set_io_pin_constraint -pin_names $names -region $edge:$from-$to
    if {[llength $names] > 1} {
      set ::narrowest_pitch [expr {min($::narrowest_pitch, $span / [llength $names])}]
    }
    puts [format "pins %-16s %4d on %-6s %7s to %7s um" $label [llength $names] $edge $from $to]
    set position [expr {$position + $span}]
  }
}

# North edge
# The controller sits above the north edge and the packet buffer below the
# south edge. Each bus gets its own zone, in proportion to its pin count.
place_zones top {
  write {wr_*}
  read {rd_*}
  north_clock {host_clk_north}
  doorbell {db_*}
  completion {cpl_*}
} 0.0 1.0 $die_width

# South edge
# Receive pins lie under the receive side (west 60%) and transmit pins under
# the transmit side, with the forwarded clock between them.
place_zones bottom {receive {rx_*}} 0.0 0.595 $die_width
place_zones bottom {south_clock {host_clk_south}} 0.595 0.605 $die_width
place_zones bottom {transmit {tx_*}} 0.605 1.0 $die_width

# West edge
# The four clocks take the middle, with the rate select, resets and test mode
# next to them, the register port above and the scan ports below.
set middle [expr {$die_height / 2}]
place_zones left {clocks {clk_g5 clk_g4 cfg_clk scan_clk}} \
  [expr {($middle - 1.5) / $die_height}] [expr {($middle + 1.5) / $die_height}] $die_height
place_zones left {control {rate_sel clk_rst_n host_rst_n cfg_rst_n test_mode}} \
  [expr {($middle - 6) / $die_height}] [expr {($middle - 2) / $die_height}] $die_height
place_zones left {register {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}} \
  [expr {($middle + 4) / $die_height}] 0.95 $die_height
place_zones left {scan {scan_en scan_in* scan_out*}} 0.05 [expr {($middle - 8) / $die_height}] $die_height

# Pin spacing
# By default place_pins packs each zone's pins two tracks apart next to their
# logic, which crowds a few microns of the edge. Pins on the same layer are
# kept apart by twice the narrowest zone pitch (two layers per edge), less 20%,
# so every bus spreads over its zone. place_pins rounds the distance up to whole
# tracks of each layer, which took 10% too little at 335 um (PPL-0111). The
# placement step reads the spacing back.
set spacing [expr {0.8 * 2 * $::narrowest_pitch}]
odb::dbDoubleProperty_create $block pin_min_distance $spacing
puts [format "pin spacing %.3f um" $spacing]
