# SRAM placement from the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

proc macros_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set rings [macros_of fakeram_256x64 4]
set table [macros_of fakeram7_128x64 1]
set counters [macros_of fakeram7_256x32 1]
set tags [macros_of fakeregfile_128x64 1]
set descriptors [macros_of fakeram7_64x256 1]

# Pairs from west to east
# The receive memories take the west 60% of the strip and the transmit
# memories the east 40%, all in the middle band. The two macros of a pair
# stand back to back: the first keeps its pins on the west edge (R0), the
# second is mirrored (MY) so its pins face east. The channels between pairs
# hold the logic that uses the pins and carry the 512-bit crossings.
set receive_pairs [list \
  [list [lindex $rings 0] [lindex $rings 1]] \
  [list [lindex $rings 2] [lindex $rings 3]] \
  [list $table $counters]]
set transmit_pairs [list [list $tags $descriptors]]

# Snapping
# Each pair starts on a 2.16 um grid, which is a whole number of rows and of
# M4 tracks, so the SRAM pins line up with the routing tracks. The second
# macro of a pair abuts the first.
set grid 2.16
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc pair_width {pair} {
  set width 0
  foreach inst $pair {
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
  return [expr {$width / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Places the pairs of one side with equal channels before, between and after them.
proc place_side {pairs side_left side_width} {
  upvar core_bottom core_bottom core_height core_height grid grid
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set used 0
  foreach pair $pairs {
    set used [expr {$used + [pair_width $pair]}]
  }
  set channel [expr {($side_width - $used) / ([llength $pairs] + 1)}]
  set x [expr {$side_left + $channel}]
  foreach pair $pairs {
    set orient R0
    set x [snap $x $grid]
    foreach inst $pair {
      set master [$inst getMaster]
      set width [expr {[$master getWidth] / double($dbu)}]
      set height [expr {[$master getHeight] / double($dbu)}]
      set y [snap [expr {$core_bottom + ($core_height - $height) / 2}] $grid]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus LOCKED
      puts [format "macro %-40s %-20s %2s at (%7.2f, %6.2f)" [$inst getName] [$master getName] $orient $x $y]
      set x [expr {$x + $width}]
      set orient MY
    }
    set x [expr {$x + $channel}]
  }
  return $channel
}

set receive_width [expr {0.6 * $core_width}]
set receive_channel [place_side $receive_pairs $core_left $receive_width]
set transmit_channel [place_side $transmit_pairs [expr {$core_left + $receive_width}] \
  [expr {$core_width - $receive_width}]]
puts [format "channels: receive %.1f um, transmit %.1f um" $receive_channel $transmit_channel]
