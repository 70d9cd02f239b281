# SRAM clock pins, forwarded clocks and timing repair after the tree

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc centre_of {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock arrival at a pin, slow corner, midway between early and late
proc arrival_at {pin clock} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    return {}
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Ungated host tree
# Every net reached from the mux output through buffers alone, so a pin hung
# on one of them sees no clock gate. The forwarded clock outputs are left out.
proc ungated_tree {root} {
  set nets [list $root]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![llength [$output getBTerms]]} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Register arrivals, in ps at the slow corner, by clock pin
proc register_arrivals {} {
  set arrivals [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] host_clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [sta::time_sta_ui [dict get $corners slow]]
  }
  return $arrivals
}

# Leaf nets of the host tree: the nets that drive registers, each with its
# driver's location and the earliest and mean arrival of its registers
proc leaf_nets {arrivals} {
  set times [dict create]
  dict for {iterm time} $arrivals {
    dict lappend times [[$iterm getNet] getName] $time
  }
  set block [ord::get_db_block]
  set leaves {}
  dict for {name values} $times {
    set net [$block findNet $name]
    lassign [centre_of [[[driver_of $net] getInst] getBBox]] x y
    lappend leaves [list $net $x $y [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
  return $leaves
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Clock gates left open by the tree builder
# On the final RTL the tree builder left the clock pin of 6 of the 524 host
# clock gates unconnected, with 384 registers behind them. Each such gate is
# hung on the clock net of the nearest gate that kept its clock, which puts
# it at the same depth below a tap. The balancing below then evens out what
# is left.
set host_nets [ungated_tree [sta::sta_to_db_net [get_nets -of_objects \
  [get_property [get_clocks host_clk] sources]]]]
set open_gates {}
set clocked_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    lappend open_gates $inst
  } elseif {[lsearch -exact $host_nets $clock_net] >= 0} {
    lappend clocked_gates $inst
  }
}
foreach gate $open_gates {
  set gate_x [[$gate getBBox] xMin]
  set gate_y [[$gate getBBox] yMin]
  set best {}
  foreach other $clocked_gates {
    set distance [expr {abs([[$other getBBox] xMin] - $gate_x) + abs([[$other getBBox] yMin] - $gate_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {![llength $best]} {
    error "clock gate [$gate getName] has no clock and no clocked gate is left to copy"
  }
  set net [[[lindex $best 1] findITerm CLK] getNet]
  [$gate findITerm CLK] connect $net
  puts [format "clock gate %s had no clock: hung on %s, %.1f um away" [$gate getName] \
    [$net getName] [expr {[lindex $best 0] / double($dbu)}]]
}
if {[llength $open_gates]} {
  estimate_parasitics -placement
}


# Skew balancing
# The local trees below gated and free-running branches differ by up to two
# buffer levels, and the tree builder doesn't balance separate nets against
# each other. A leaf net whose earliest register arrives more than 45 ps
# ahead of the latest register of the tree gets a delay buffer at its
# driver, and the round is repeated on the new arrivals.
set arrivals [register_arrivals]
lassign [spread $arrivals] earliest latest mean
puts [format "host_clk before balancing: min %.1f mean %.1f max %.1f skew %.1f ps" \
  $earliest $mean $latest [expr {$latest - $earliest}]]
set delay_buffers 0
for {set round 1} {$round <= 4} {incr round} {
  set floor [expr {$latest - 45}]
  set inserted 0
  foreach leaf [leaf_nets $arrivals] {
    lassign $leaf net x y first average
    if {$first >= $floor} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [sta_pin $iterm]
      }
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $loads -location [list $x $y] \
      -buffer_name host_delay_$delay_buffers -net_name host_delay_${delay_buffers}_clk
    incr delay_buffers
    incr inserted
  }
  if {!$inserted} {
    break
  }
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  lassign [spread $arrivals] earliest latest mean
  puts [format "host_clk after round %d (%d buffers): min %.1f mean %.1f max %.1f skew %.1f ps" \
    $round $inserted $earliest $mean $latest [expr {$latest - $earliest}]]
}
set mean_arrival $mean
set register_arrival $arrivals
set host_root [get_property [get_clocks host_clk] sources]
set host_tree [ungated_tree [sta::sta_to_db_net [get_nets -of_objects $host_root]]]

# SRAM clock pins
# Each SRAM clock pin gets a buffer of its own next to the pin, so the
# macro's large pin and long wire stay off the register leaves that the
# balancing has evened out. The buffer is fed from the ungated tree net,
# driven within 40 um of the pin, whose arrival plus the buffer's delay comes
# nearest the mean arrival of the registers within 30 um of the pin. The
# delay is first taken as 25 ps, then as measured, and the choice is made
# once more. clock_buffer is the pre-tree script's.
proc nearest_in_time {candidates delay local} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate net time
    if {![llength $best] || abs($time + $delay - $local) < [lindex $best 0]} {
      set best [list [expr {abs($time + $delay - $local)}] $net $time]
    }
  }
  return [lrange $best 1 2]
}

set sram_buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name old_net
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set times {}
  dict for {register time} $register_arrival {
    lassign [centre_of [[$register getInst] getBBox]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < 30} {
      lappend times $time
    }
  }
  set local $mean_arrival
  if {[llength $times]} {
    set local [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  set candidates {}
  foreach net $host_tree {
    set driver [driver_of $net]
    lassign [centre_of [[$driver getInst] getBBox]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < 40} {
      set time [arrival_at [sta_pin $driver] host_clk]
      if {$time ne ""} {
        lappend candidates [list $net $time]
      }
    }
  }
  if {![llength $candidates]} {
    error "no ungated tree net within 40 um of $inst_name/$pin_name"
  }
  lassign [nearest_in_time $candidates 25 $local] net time
  set output [clock_buffer host_sram_$sram_buffers BUFx4_ASAP7_75t_SL $pin_x $pin_y $net]
  set input [[$block findInst host_sram_$sram_buffers] findITerm A]
  incr sram_buffers
  $iterm connect $output
  set pin_time [arrival_at [sta_pin $iterm] host_clk]
  if {$pin_time eq ""} {
    error "$inst_name/$pin_name has no host_clk arrival"
  }
  lassign [nearest_in_time $candidates [expr {$pin_time - $time}] $local] better time
  if {$better ne $net} {
    $input disconnect
    $input connect $better
    set net $better
    set pin_time [arrival_at [sta_pin $iterm] host_clk]
  }
  puts [format "SRAM %s/%s from %s: pin at %.1f ps, registers near it %.1f ps (%d)" \
    $inst_name $pin_name [$net getName] $pin_time $local [llength $times]]
}

# Forwarded clocks
# The forwarded clock should leave at about the mean register arrival. It is
# measured at the output of the buffer next to the port, on host_clk, since
# the port itself carries the generated clock whose latency mixes the
# corners in a session that holds both. The buffer's own delay is taken
# from its present connection. Of
# the ungated tree nets driven within 60 um of the buffer, the six whose
# driver output arrives nearest the mean less that delay are tried in turn,
# and the one that gives the port arrival nearest the mean is kept.
#
# The aim is 20 ps after the mean. In shift the forwarded clock ports are
# plain outputs with a hold of 0 from the mean arrival, and on run fix
# host_clk_south, aimed at the mean, missed it by 14.5 ps.
set forward_arrival [expr {$mean_arrival + 20}]
foreach port_name {host_clk_north host_clk_south} {
  set output [driver_of [[$block findBTerm $port_name] getNet]]
  set buffer_inst [$output getInst]
  set input [$buffer_inst findITerm A]
  set through [expr {[arrival_at [sta_pin $output] host_clk] - [arrival_at [sta_pin $input] host_clk]}]
  set target [expr {$forward_arrival - $through}]
  lassign [centre_of [$buffer_inst getBBox]] buffer_x buffer_y
  set ranked {}
  foreach net $host_tree {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver getInst] eq $buffer_inst} {
      continue
    }
    lassign [centre_of [[$driver getInst] getBBox]] x y
    set time [arrival_at [sta_pin $driver] host_clk]
    if {$time ne "" && abs($x - $buffer_x) + abs($y - $buffer_y) < 60} {
      lappend ranked [list [expr {abs($time - $target)}] $net]
    }
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set time [arrival_at [sta_pin $output] host_clk]
    if {![llength $best] || abs($time - $forward_arrival) < [lindex $best 0]} {
      set best [list [expr {abs($time - $forward_arrival)}] $net $time]
    }
  }
  lassign $best score net time
  $input disconnect
  $input connect $net
  puts [format "%s from %s: buffer output at %.1f ps against the mean %.1f ps" \
    $port_name [$net getName] $time $mean_arrival]
}
estimate_parasitics -placement

# Scan clock of the cfg_clk tree
# In shift the register port's flip-flops take scan_clk through the cfg_clk
# test mux, whose scan input the pre-tree script hung on the nearest tap.
# Below a tap's local tree and then the cfg_clk tree, they took it about
# 160 ps after the mean host register arrival on run release, and every
# input and every crossing from the host tree into them missed hold in shift
# (-106.7 ps at SS from cfg_rst_n, -19 ps at FF from the acknowledge data).
# The scan input moves to the ungated host tree net, driven within 60 um of
# the mux, whose arrival plus the cfg_clk tree below the mux input (cfg_clk's
# mean register arrival less its arrival at the mux input) comes nearest the
# mean host register arrival; of two equally near, the later, since the flow
# repairs the register port inputs as shift times them (pdma_flow.sdc) but
# not the crossings out of these flip-flops.
set cfg_mux [$block findInst u_clocks.u_cfg_test_mux.u_mux]
if {$cfg_mux eq "NULL"} {
  error "cfg_clk test mux not found"
}
set cfg_scan_pin {}
set cfg_clock_pin {}
foreach iterm [$cfg_mux getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $host_tree [$iterm getNet]] >= 0} {
    lappend cfg_scan_pin $iterm
  } elseif {[arrival_at [sta_pin $iterm] cfg_clk] ne ""} {
    lappend cfg_clock_pin $iterm
  }
}
if {[llength $cfg_scan_pin] != 1 || [llength $cfg_clock_pin] != 1} {
  error "expected one host tree input and one cfg_clk input on the cfg_clk test mux"
}
set cfg_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] cfg_clk] {
  lappend cfg_times [sta::time_sta_ui [dict get $corners slow]]
}
set cfg_mean [expr {[tcl::mathop::+ {*}$cfg_times] / [llength $cfg_times]}]
set cfg_below [expr {$cfg_mean - [arrival_at [sta_pin $cfg_clock_pin] cfg_clk]}]
set cfg_target [expr {$mean_arrival - $cfg_below}]
lassign [centre_of [$cfg_mux getBBox]] mux_x mux_y
set ranked {}
foreach net $host_tree {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [centre_of [[$driver getInst] getBBox]] x y
  set time [arrival_at [sta_pin $driver] host_clk]
  if {$time ne "" && abs($x - $mux_x) + abs($y - $mux_y) < 60} {
    lappend ranked [list [expr {abs($time - $cfg_target)}] [expr {-$time}] $net $time]
  }
}
if {![llength $ranked]} {
  error "no ungated host tree net within 60 um of the cfg_clk test mux"
}
lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $ranked]] 0] score minus net time
set cfg_old_net [$cfg_scan_pin getNet]
$cfg_scan_pin disconnect
$cfg_scan_pin connect $net
estimate_parasitics -placement
set cfg_scan_time [arrival_at [sta_pin $cfg_scan_pin] host_clk]
puts [format "cfg_clk test mux scan input: from %s to %s, at %.1f ps; cfg_clk tree below the mux input %.1f ps, so the register port takes scan_clk at about %.1f ps against the mean %.1f ps" \
  [$cfg_old_net getName] [$net getName] $cfg_scan_time $cfg_below \
  [expr {$cfg_scan_time + $cfg_below}] $mean_arrival]

# Scan order by clock leaf
# The stitch ordered the chains by location, before the tree was built. Each
# scan input now takes a flip-flop on its own leaf where the chain allows, so
# that fewer shift paths cross leaves and need hold buffers.
source $::env(SCRIPTS_HOME)/scan_reorder.tcl

# Timing repair on the built tree
# The port budgets count from the mean register arrival, which the
# constraints read once the tree is built.
set ::clock_tree_built 1
source $::env(PDMA_SDC)
estimate_parasitics -placement
# Setup margin after the tree and after global routing (also set by the
# global route hook). On run release the worst clock gate enable path left
# global routing at +20.0 ps, the flow's margin then, and signed off at
# -18.9 ps: routing and extraction took 39 ps from it, mostly on the long
# enable nets to the gate copies. The setup repairs from the tree on aim
# 40 ps beyond the limit; synthesis to placement keep the flow's 20 ps. Hold
# repair adds no delay that leaves a path less setup slack than its setup
# margin, and with 40 ps it left scan inputs of clock leaves that the hold
# margin needed unrepaired (u_regs.counter[4][0] SI at -28.8 ps, on run
# release's placement), so it runs on its own with the flow's 20 ps.
set ::env(SETUP_SLACK_MARGIN) 40
repair_timing_helper -setup
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== slack after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
