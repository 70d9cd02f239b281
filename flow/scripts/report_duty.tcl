# Duty-cycle distortion of host_clk at the forwarded clock ports, by static
# timing, in the fast mode at SS, TT and FF (ODB)
#
# A clock edge that rises at clk_g5 reaches a pin after one latency and an
# edge that falls after another. The difference (fall less rise) is the
# distortion: at a pin that carries the clock upright the high phase is half
# the period plus the distortion and the low phase half the period less it.
# The gate-level rate-switch run (tests/rate_switch_gate) measures the same
# phases with the SDF of the routed database, and on run fix it agreed with
# these latencies within 0.11 ps.
#
# For each port the path is walked back from the port to clk_g5, and every
# cell output along it is printed with its rising-edge and falling-edge
# latency, so that each stage's share shows. DUTY_LIMIT_PS (470) is the
# specification's shortest phase; a port whose shorter phase falls below it
# is a MISS.

set limit_ps [expr {[info exists ::env(DUTY_LIMIT_PS)] ? $::env(DUTY_LIMIT_PS) : 470.0}]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "no database: set ODB to an .odb after the clock tree or routing"
}

# One corner per session
# With several corners loaded a generated clock's latency mixes them, so
# each corner is read into a session of its own. The first session starts
# one for each corner and collects their lines.
if {[info exists ::env(DUTY_CORNER)]} {
  set corner $::env(DUTY_CORNER)
  set libraries [dict get {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
  suppress_message STA 1212
  foreach file [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $file
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl

  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(CONSTRAINTS_HOME)/pdma_fast.sdc} message]} {
    fail "$corner: fast constraints: $message"
  }
  set_propagated_clock [all_clocks]

  # Parasitics as in report_clock.tcl: a routed database is extracted and the
  # extraction read back, so coupling counts as in sign-off; before routing
  # the flow's estimate is used, with clock wires as on M5.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(LOG_DIR) report_duty_$corner.spef]
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
  }

  # Latencies of the rising and the falling edge of a clock at a pin, late
  # (max), whatever the pin's own transition, as {rise fall inverted}
  proc edge_latencies {pin clocks} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $transition max] {
        lassign $key clock corner mark
        if {$clock ni $clocks} {
          continue
        }
        dict set found $mark [list $time $transition]
      }
    }
    if {![dict exists $found rise] || ![dict exists $found fall]} {
      return {}
    }
    lassign [dict get $found rise] rise rise_transition
    lassign [dict get $found fall] fall fall_transition
    return [list [ps $rise] [ps $fall] [expr {$rise_transition eq "fall"}]]
  }

  set clocks {clk_g5 host_clk}
  set half [expr {[ps [[sta::find_clock clk_g5] period]] / 2.0}]
  foreach port {host_clk_north host_clk_south} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "$corner: no port $port"
    }
    # Walk back from the port through the input that carries the clock
    set stages {}
    set net [$bterm getNet]
    set guard 0
    while {1} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set pin [sta::find_pin "[$inst getName]/[[$driver getMTerm] getName]"]
      set figures [edge_latencies $pin $clocks]
      if {![llength $figures]} {
        fail "$corner: $port: no clk_g5 or host_clk edges at [$inst getName]"
      }
      set stages [linsert $stages 0 [list [$inst getName] [[$inst getMaster] getName] {*}$figures]]
      set next NULL
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set input [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength [edge_latencies $input $clocks]]} {
          set next [$iterm getNet]
          break
        }
      }
      if {$next eq "NULL" || [incr guard] > 64} {
        break
      }
      set net $next
    }
    set port_pin [sta::find_pin $port]
    set figures [edge_latencies $port_pin [list {*}$clocks $port]]
    if {![llength $figures]} {
      fail "$corner: no clock edges at the port $port"
    }
    lassign $figures rise fall inverted
    if {$inverted} {
      fail "$corner: $port carries the clock inverted"
    }
    set previous 0.0
    foreach stage $stages {
      lassign $stage name master stage_rise stage_fall stage_inverted
      set distortion [expr {$stage_fall - $stage_rise}]
      puts [format "STAGE %s %s %-34s %-24s %s %9.2f %9.2f %7.2f %+6.2f" $corner $port $name $master \
        [expr {$stage_inverted ? "inv" : "up "}] $stage_rise $stage_fall $distortion [expr {$distortion - $previous}]]
      set previous $distortion
    }
    set distortion [expr {$fall - $rise}]
    puts [format "STAGE %s %s %-34s %-24s %s %9.2f %9.2f %7.2f %+6.2f" $corner $port $port port "up " \
      $rise $fall $distortion [expr {$distortion - $previous}]]
    puts [format "FIGURE %s %s %.2f %.2f %.2f %.2f" $corner $port $rise $distortion \
      [expr {$half + $distortion}] [expr {$half - $distortion}]]
  }
  exit 0
}

# Corner sessions
set figures {}
set failed 0
foreach corner {SS TT FF} {
  set ::env(DUTY_CORNER) $corner
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit \
    -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    [file normalize [info script]] 2>@1} output]
  unset ::env(DUTY_CORNER)
  set found 0
  foreach line [split $output \n] {
    if {[regexp {^FIGURE (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> figure_corner port rise distortion high low]} {
      lappend figures [list $figure_corner $port $rise $distortion $high $low]
      incr found
    } elseif {[regexp {^(STAGE|FAIL|parasitics)} $line]} {
      puts $line
    }
  }
  if {$status || $found != 2} {
    puts [join [lrange [split $output \n] end-15 end] \n]
    puts "FAIL $corner session ended without the figures of both ports"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

puts ""
puts "host_clk duty cycle at the forwarded clock ports of $::env(ODB), fast mode"
puts [format "%-6s %-16s %10s %12s %10s %10s" corner port "rise (ps)" "fall-rise" "high (ps)" "low (ps)"]
set misses 0
foreach entry $figures {
  lassign $entry corner port rise distortion high low
  puts [format "%-6s %-16s %10.2f %12.2f %10.2f %10.2f" $corner $port $rise $distortion $high $low]
}
puts ""
foreach entry $figures {
  lassign $entry corner port rise distortion high low
  set shortest [expr {min($high, $low)}]
  set verdict [expr {$shortest >= $limit_ps ? "PASS" : "MISS"}]
  puts [format "%s %s shortest phase at %s %.2f ps, limit %.1f ps" $verdict $port $corner $shortest $limit_ps]
  incr misses [expr {$verdict eq "MISS"}]
}

# A phase under the limit fails the report, so make signoff fails with it.
if {$misses} {
  puts "FAIL $misses of [llength $figures] phases under the limit"
  exit 1
}
