# host_clk trunk and fishbone, SRAM clock pins and the local tree settings

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, well above any routing
# layer. The trunk runs on M6 and M7 and the local trees mostly on M4 and M5,
# so M5 is the nearer figure for both.
set_wire_rc -clock -layer M5

# Roots
set host_root [get_property [get_clocks host_clk] sources]
set host_mux [get_cells -of_objects $host_root]
set host_root_net [sta::sta_to_db_net [get_nets -of_objects $host_root]]
set cfg_mux [get_cells -of_objects [get_pins -of_objects [get_nets cfg_clk] -filter "direction == input"]]
set cfg_root_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $cfg_mux -filter "direction == output"]]]

proc db_inst {cell} {
  return [sta::sta_to_db_inst $cell]
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Placement by coordinates
# Each buffer goes to the row position nearest its wanted centre. Rows stop
# at the SRAM halos, so a point over a macro moves to the nearest channel or
# band.
proc legal_origin {master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]
  set wanted_x [expr {round($x * $dbu - $width / 2.0)}]
  set wanted_y [expr {round($y * $dbu - $height / 2.0)}]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    set sites [expr {round(double($wanted_x - [$box xMin]) / $site_width)}]
    set last [expr {([$box xMax] - [$box xMin] - $width) / $site_width}]
    set sites [expr {max(0, min($last, $sites))}]
    set origin_x [expr {[$box xMin] + $sites * $site_width}]
    set distance [expr {abs($origin_x - $wanted_x) + abs([$box yMin] - $wanted_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $origin_x [$box yMin] [$row getOrient]]
    }
  }
  return [lrange $best 1 end]
}

proc clock_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  move_to $inst $x $y
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  puts [format "clock buffer %-22s %-22s wanted (%6.2f, %5.2f) placed (%6.2f, %5.2f)" $name \
    $master_name $x $y {*}[centre $inst]]
  return $output
}

proc centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc move_to {inst x y} {
  lassign [legal_origin [$inst getMaster] $x $y] origin_x origin_y orient
  $inst setOrient $orient
  $inst setLocation $origin_x $origin_y
  $inst setPlacementStatus PLACED
}

# SLVT on the clock path
# The RTL instantiates the rate gates, the rate mux and the test muxes in RVT.
# They lie on the path from the clock pins to every register, so they are
# swapped to the SLVT cell of the same footprint.
proc use_slvt {inst} {
  set name [[$inst getMaster] getName]
  set slvt [[ord::get_db] findMaster [regsub {_R$} $name _SL]]
  if {$slvt eq "NULL" || $slvt eq [$inst getMaster]} {
    return 0
  }
  $inst swapMaster $slvt
  return 1
}

set rate_gates {}
foreach port {clk_g5 clk_g4} {
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    set inst [db_inst [get_cells -of_objects $pin]]
    if {[is_clock_gate $inst]} {
      lappend rate_gates $inst
    }
  }
}
if {[llength $rate_gates] != 2} {
  error "expected one clock gate on each rate clock, found [llength $rate_gates]"
}
foreach gate $rate_gates {
  foreach iterm [[[output_iterm $gate] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set rate_mux [$iterm getInst]
    }
  }
}
foreach inst [list {*}$rate_gates $rate_mux [db_inst $host_mux] [db_inst $cfg_mux]] {
  if {[use_slvt $inst]} {
    puts "clock path: [$inst getName] is [[$inst getMaster] getName]"
  }
}

# Clock cells at the clock pins
# Global placement leaves the rate gates, the rate mux and the test muxes
# wherever their few small nets pull them, up to 40 um from the pins. They
# are moved in a row next to the clock pins, so the trunk starts at the
# middle of the west edge.
set pin_y 0
foreach port {clk_g5 clk_g4} {
  set box [[$block findBTerm $port] getBBox]
  set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 4.0 / $dbu}]
}
set cell_x [expr {[[$block getCoreArea] xMin] / double($dbu) + 1.5}]
foreach inst [list {*}$rate_gates $rate_mux [db_inst $host_mux] [db_inst $cfg_mux]] {
  move_to $inst $cell_x $pin_y
  set cell_x [expr {$cell_x + 1.5}]
}

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock nets
# here and hung on the register tree by the post-tree script.
set ::sram_clock_pins {}
foreach net [list $host_root_net $cfg_root_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# Geometry
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set middle_x [expr {$core_left + $core_width / 2}]
set middle_y [expr {[$core yMin] / double($dbu) + $core_height / 2}]

# host_clk sinks
# Every register and clock gate on the mux output moves to a tap. The
# buffers of the forwarded clocks are set aside for the post-tree script,
# which gives them a tree point near the mean register arrival.
set host_sinks {}
set forward_buffers {}
foreach iterm [$host_root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    lappend forward_buffers [$inst getName]
  } else {
    lappend host_sinks $iterm
  }
}
puts "host_clk sinks: [llength $host_sinks], forwarded clock buffers: $forward_buffers"

# Trunk
# An untapped trunk of SLVT buffers runs along the middle of the strip from
# the test mux to the centre. Repeaters stand at most 85 um apart.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx12f_ASAP7_75t_SL
set trunk_nets [list $host_root_net]

lassign [centre [db_inst $host_mux]] mux_x mux_y
set net [clock_buffer host_trunk_root $trunk_cell [expr {$mux_x + 2}] $mux_y $host_root_net]
lappend trunk_nets $net

# The forwarded clock buffers sit near their pins on the north and south
# edges. They wait on the root buffer's output, so their wires don't load the
# test mux, until the post-tree script gives them their tree point.
foreach name $forward_buffers {
  set input [[$block findInst $name] findITerm A]
  $input disconnect
  $input connect $net
}

set trunk_x [expr {$middle_x - $mux_x}]
set trunk_y [expr {$middle_y - $mux_y}]
set segments [expr {max(1, int(ceil((abs($trunk_x) + abs($trunk_y)) / 85.0)))}]
for {set k 1} {$k < $segments} {incr k} {
  set x [expr {$mux_x + $k * $trunk_x / $segments}]
  set y [expr {$mux_y + $k * $trunk_y / $segments}]
  set net [clock_buffer host_trunk_$k $trunk_cell $x $y $net]
  lappend trunk_nets $net
}
set centre_net [clock_buffer host_trunk_centre $trunk_cell $middle_x $middle_y $net]
lappend trunk_nets $centre_net

# Fishbone
# From the centre the spine splits east and west twice along the middle of
# the strip (a quarter and an eighth of the width), and each of the four
# branch points feeds a pair of ribs that end in four taps, a sixteenth of
# the width and a quarter of the height away. Every tap is then the same
# wire length from the centre, 165.6 um on this outline.
set quarter [expr {$core_width / 4}]
set eighth [expr {$core_width / 8}]
set sixteenth [expr {$core_width / 16}]
set rib [expr {$core_height / 4}]
set taps {}
foreach side {west east} sign {-1 1} {
  set spine_x [expr {$middle_x + $sign * $quarter}]
  set spine_net [clock_buffer host_spine_$side $trunk_cell $spine_x $middle_y $centre_net]
  lappend trunk_nets $spine_net
  foreach half {inner outer} step {1 -1} {
    set branch_x [expr {$spine_x + $sign * $step * $eighth}]
    set branch [string index $side 0][string index $half 0]
    set branch_net [clock_buffer host_branch_$branch $trunk_cell $branch_x $middle_y $spine_net]
    lappend trunk_nets $branch_net
    foreach column {-1 1} {
      foreach row {-1 1} {
        set tap_x [expr {$branch_x + $column * $sixteenth}]
        set tap_y [expr {$middle_y + $row * $rib}]
        set name host_tap_[llength $taps]
        lappend taps [list [clock_buffer $name $tap_cell $tap_x $tap_y $branch_net] $tap_x $tap_y]
      }
    }
  }
}

# Sinks by region
# Every tap serves the registers nearest to it. A clock gate whose registers
# lie in several regions is cloned, one copy for each region, placed among
# its registers, so no gated tree crosses the strip. Free-running registers
# and clock gates hang directly on the tap's local tree.
#
# A clock gate's clock pin leads its registers by the gate and whatever tree
# stands below it, and its enable path, often from a register behind another
# gate, loses that much. So no gate gets a tree of its own. The clock gates
# are SLVT like the rest of the tree.
proc nearest_tap {iterm} {
  upvar taps taps
  lassign [centre [$iterm getInst]] x y
  set best {}
  for {set index 0} {$index < [llength $taps]} {incr index} {
    lassign [lindex $taps $index] tap_net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
  }
  return [lindex $best 1]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Half perimeter of the registers' bounding box, in um
proc spread_of {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set gates {}
set slvt_gates 0
set free_count 0
foreach iterm $host_sinks {
  if {[is_clock_gate [$iterm getInst]]} {
    incr slvt_gates [use_slvt [$iterm getInst]]
    lappend gates [$iterm getInst]
  } else {
    set tap_net [lindex [lindex $taps [nearest_tap $iterm]] 0]
    $iterm disconnect
    $iterm connect $tap_net
    incr free_count
  }
}
puts "free-running registers on the taps: $free_count"

# Gate copies by cluster
# The registers of each gate in each region are cut in halves along the
# longer side until a part has at most 16 registers within 30 um, and each
# part gets its own copy of the gate, sized for its load, that drives it
# directly. Every gated register then sits one gate below the tap's local
# tree, like a free-running one.
proc clusters_of {registers} {
  if {[llength $registers] <= 16 && [spread_of $registers] <= 30.0} {
    return [list $registers]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $registers {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $iterm $x $y]
  }
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -real -index [expr {$wide ? 1 : 2}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 0}]
  return [concat [clusters_of $first] [clusters_of $second]]
}

proc gate_for {count} {
  foreach {limit size} {4 ICGx1 8 ICGx2 12 ICGx3 16 ICGx4} {
    if {$count <= $limit} {
      return ${size}_ASAP7_75t_SL
    }
  }
  return ICGx4_ASAP7_75t_SL
}

set clones 0
foreach gate $gates {
  set gated_net [[output_iterm $gate] getNet]
  set regions [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend regions [nearest_tap $iterm] $iterm
    }
  }
  set first 1
  dict for {index registers} $regions {
    set part 0
    foreach cluster [clusters_of $registers] {
      if {$first} {
        set copy $gate
        set first 0
      } else {
        set name "[$gate getName]_tap${index}_$part"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
          }
        }
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [output_iterm $copy] connect $net
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      set clock_pin [$copy findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect [lindex [lindex $taps $index] 0]
      move_to $copy {*}[centroid $cluster]
      $copy swapMaster [[ord::get_db] findMaster [gate_for [llength $cluster]]]
      incr part
    }
  }
}
set gated_nets {}
puts "clock gates: [llength $gates] ($slvt_gates made SLVT), [expr {[llength $gates] + $clones}] copies each driving at most 16 registers"

# Scan clock of the cfg_clk tree
# In shift both trees carry scan_clk. Fed from the pin, the cfg_clk tree
# would run about 270 ps ahead of the host_clk registers, and every path
# between the trees would miss hold at one corner or another. Its test mux
# input hangs on the nearest tap instead, as a sink of that tap's local
# tree, so both trees share the trunk and diverge only below the tap.
set cfg_mux_inst [db_inst $cfg_mux]
set host_mux_nets {}
foreach iterm [[db_inst $host_mux] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
    lappend host_mux_nets [$iterm getNet]
  }
}
proc driven_from_port {net port} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0}]
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach bterm [[$iterm getNet] getBTerms] {
        if {[$bterm getName] eq $port} {
          return 1
        }
      }
    }
  }
  return 0
}
set cfg_scan_pins {}
foreach iterm [$cfg_mux_inst getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [lsearch $host_mux_nets $net] >= 0 \
      && [driven_from_port $net scan_clk]} {
    lappend cfg_scan_pins $iterm
  }
}
if {[llength $cfg_scan_pins] != 1} {
  error "expected one scan_clk input on the cfg_clk test mux, found [llength $cfg_scan_pins]"
}
set cfg_scan_pin [lindex $cfg_scan_pins 0]
set cfg_tap [lindex [lindex $taps [nearest_tap $cfg_scan_pin]] 0]
$cfg_scan_pin disconnect
$cfg_scan_pin connect $cfg_tap
puts "cfg_clk test mux: [$cfg_scan_pin getName] hung on [$cfg_tap getName]"

foreach tap $taps {
  set net [lindex $tap 0]
  puts "tap net [$net getName]: [expr {[llength [$net getITerms]] - 1}] loads"
}

# Trunk wiring
# Double width and spacing on the trunk and fishbone nets. The global router
# keeps clock nets that drive no register, which are the trunk, the fishbone
# and the upper levels of the local trees, on M6 and M7.
create_ndr -name host_trunk -width {*2} -spacing {*2}
foreach net $trunk_nets {
  assign_ndr -ndr host_trunk -net [$net getName]
}
set_routing_layers -clock M6-M7

# Rate clock registers
# The rate gates stay alone on their clock pins, so the path into host_clk
# carries no tree. The registers of each rate side move behind one buffer
# next to the pins, whose net gets a local tree.
set rate_nets {}
foreach port {clk_g5 clk_g4} {
  set port_net [sta::sta_to_db_net [get_nets $port]]
  set registers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![is_clock_gate [$iterm getInst]]} {
      lappend registers $iterm
    }
  }
  set count [llength $registers]
  set net [clock_buffer ${port}_registers BUFx4_ASAP7_75t_SL $cell_x $pin_y $port_net]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect $net
  }
  lappend rate_nets [$net getName]
  puts "$port: $count registers behind [$net getName]"
}

# Local trees
# The tree builder works only below the listed nets, so the trunk and
# fishbone stay as placed. A net behind a clock gate gets a tree only if it
# is listed, so every gated net is named.
set clock_nets $rate_nets
foreach net [concat [lmap tap $taps {lindex $tap 0}] $gated_nets] {
  lappend clock_nets [$net getName]
}
lappend clock_nets [$cfg_root_net getName]
foreach iterm [$cfg_root_net getITerms] {
  if {[$iterm isInputSignal] && [is_clock_gate [$iterm getInst]]} {
    lappend clock_nets [[[output_iterm [$iterm getInst]] getNet] getName]
  }
}
puts "local trees: [llength $clock_nets] nets"

set ::env(CTS_ARGS) [list \
  -clk_nets $clock_nets \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -repair_clock_nets \
  -apply_ndr none]
