# Scan chains by clock leaf

set block [ord::get_db_block]
set chain_count 16

# Clock tree and edge of each flip-flop
# The same trace as the stitch's, now through the built tree: buffers,
# inverters and clock gates up to the test mux output.
set roots [dict create]
foreach {tree mux} {host u_clocks.u_host_test_mux.u_mux cfg u_clocks.u_cfg_test_mux.u_mux} {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "scan reorder: test mux $mux not found"
  }
  dict set roots [[$inst findITerm Y] getNet] $tree
}

proc clock_source {net roots} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[dict exists $roots $net]} {
      return [list [dict get $roots $net] $inverted]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      BUF* { set net [[$inst findITerm A] getNet] }
      INV* {
        set net [[$inst findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      ICG* { set net [[$inst findITerm CLK] getNet] }
      default { break }
    }
  }
  return {}
}

proc tree_edge {inst roots} {
  set source [clock_source [[$inst findITerm CLK] getNet] $roots]
  if {$source eq ""} {
    error "scan reorder: [$inst getName] is on no test mux tree"
  }
  lassign $source tree inverted
  set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != $inverted}]
  return $tree,[expr {$falling ? "fall" : "rise"}]
}

# Scan driver of a net
# The cell output that drives the net, through any buffers, and the net it
# drives. The output is NULL where the net comes from a port.
proc scan_driver {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list NULL $net]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list $driver $net]
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan inputs fed from a flip-flop on the same leaf, and their wire
proc chain_figures {elements} {
  set same 0
  set length 0
  set previous ""
  foreach element $elements {
    lassign $element kind inst
    if {$previous ne ""} {
      lassign [cell_centre $previous] x0 y0
      lassign [cell_centre $inst] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$kind eq "flop" && [string match SDF* [[$previous getMaster] getName]]
          && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same
      }
    }
    set previous $inst
  }
  return [list $same $length]
}

# Leaf order of one run
# A run is a stretch of one chain on one tree and edge. Its flip-flops are
# grouped by leaf net, a leaf's group ends where its next member lies more
# than leaf_gap places further on, and the groups follow each other by the
# mean place of their members, each in its present order. The run's first and
# last flip-flops stay, since the port, the lockup latch or the scan_out
# buffer sits beside them.
set leaf_gap 24

proc leaf_order {flops gap} {
  set count [llength $flops]
  if {$count < 4} {
    return $flops
  }
  set open [dict create]
  set groups {}
  for {set index 0} {$index < $count} {incr index} {
    set leaf [[[lindex $flops $index] findITerm CLK] getNet]
    if {[dict exists $open $leaf]} {
      lassign [dict get $open $leaf] group previous
      if {$index - $previous <= $gap} {
        lset groups $group [concat [lindex $groups $group] $index]
        dict set open $leaf [list $group $index]
        continue
      }
    }
    dict set open $leaf [list [llength $groups] $index]
    lappend groups [list $index]
  }

  # The last flip-flop leaves its group, and the rest of that group comes
  # just before it.
  set last [expr {$count - 1}]
  set keyed {}
  foreach group $groups {
    set mean [expr {[tcl::mathop::+ {*}$group] / double([llength $group])}]
    if {[lindex $group end] == $last} {
      set group [lrange $group 0 end-1]
      set mean $count
    }
    if {![llength $group]} {
      continue
    }
    if {[lindex $group 0] == 0} {
      set mean -1
    }
    lappend keyed [list $mean $group]
  }
  set order {}
  foreach entry [lsort -real -index 0 $keyed] {
    foreach index [lindex $entry 1] {
      lappend order [lindex $flops $index]
    }
  }
  lappend order [lindex $flops $last]
  return $order
}

proc remove_dead {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver $iterm
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

# Chains
# Each chain is walked back from its scan_out buffer to its scan_in port
# through SI and QN, and through D and Q of a lockup latch.
set dbu [$block getDbUnitsPerMicron]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# chain flops latches shift_cycles inversions first last"
set totals {0 0 0 0 0}
set loose {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lassign [scan_driver [$scan_out getNet]] driver net
  set elements {}
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      SDF* {
        set elements [linsert $elements 0 [list flop $inst]]
        lassign [scan_driver [[$inst findITerm SI] getNet]] driver net
      }
      DLL* {
        set elements [linsert $elements 0 [list latch $inst]]
        lassign [scan_driver [[$inst findITerm D] getNet]] driver net
      }
      default {
        error "scan reorder: chain $chain passes through [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_in\[$chain\]"] < 0} {
    error "scan reorder: chain $chain does not start at scan_in\[$chain\]"
  }
  lassign [chain_figures $elements] same_before length_before

  # Runs between lockup latches and tree or edge changes
  set runs {}
  set run {}
  set key ""
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      lappend runs $run [list $inst]
      set run {}
      set key ""
      continue
    }
    set flop_key [tree_edge $inst $roots]
    if {$key ne "" && $flop_key ne $key} {
      lappend runs $run
      set run {}
    }
    set key $flop_key
    lappend run $inst
  }
  lappend runs $run

  # Reconnection
  set elements {}
  foreach run $runs {
    if {[llength $run] == 1 && [string match DLL* [[[lindex $run 0] getMaster] getName]]} {
      lappend elements [list latch [lindex $run 0]]
      continue
    }
    set order [leaf_order $run $leaf_gap]
    foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
      set net [[$previous findITerm QN] getNet]
      set scan_input [$inst findITerm SI]
      set old_net [$scan_input getNet]
      if {$old_net ne $net} {
        lappend loose [$old_net getName]
        $scan_input disconnect
        $scan_input connect $net
      }
    }
    foreach inst $order {
      lappend elements [list flop $inst]
    }
  }
  lassign [chain_figures $elements] same_after length_after

  # Shift length
  # Counted in half cycles as the stitch does it, and unchanged by the order
  # within a run.
  set time 0
  set flops 0
  set latches 0
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      set time [expr {$time | 1}]
      incr latches
    } elseif {[string match *,rise [tree_edge $inst $roots]]} {
      set time [expr {($time | 1) + 1}]
      incr flops
    } else {
      set time [expr {($time + 1) | 1}]
      incr flops
    }
  }
  set first [lindex $elements 0 1]
  set last [lindex $elements end 1]
  if {[string match *sync_stage1 [$last getName]]} {
    error "scan reorder: chain $chain ends on the synchronizer stage [$last getName]"
  }
  set shift [expr {(($time | 1) + 1) / 2 - 1}]
  puts $chain_file "$chain $flops $latches $shift $flops [$first getName] [$last getName]"

  puts [format "scan reorder: chain %d, %d flip-flops in %d runs: %d scan inputs on their driver's leaf before, %d after; scan wire %.1f um before, %.1f um after" \
    $chain $flops [expr {[llength $runs] - $latches}] $same_before $same_after \
    [expr {$length_before / double($dbu)}] [expr {$length_after / double($dbu)}]]
  set totals [lmap total $totals value [list $flops $same_before $same_after $length_before $length_after] {expr {$total + $value}}]
}
close $chain_file

# Nets left without a load
# A QN net that only fed a scan input, such as the stitch's _scan nets, goes
# with any buffer in front of it.
foreach name [lsort -unique $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}

lassign $totals flops same_before same_after length_before length_after
puts [format "scan reorder: %d flip-flops, %d scan inputs on their driver's leaf before, %d after; scan wire %.1f mm before, %.1f mm after" \
  $flops $same_before $same_after [expr {$length_before / double($dbu) / 1000}] [expr {$length_after / double($dbu) / 1000}]]
