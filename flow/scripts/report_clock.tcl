# host_clk insertion and skew at both rates, SLVT share and utilization of a database (ODB)

set targets {skew_ps 80 insertion_ps 350 slvt_pct 28}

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

# One mode per session
# A mode's constraints are read into a session of their own, with the slow
# corner alone, so no clock or latency of the other mode or corner is mixed
# in. The first session starts one for each mode and collects their figures.
if {[info exists ::env(CLOCK_MODE)]} {
  set mode $::env(CLOCK_MODE)
  set source [dict get {fast clk_g5 slow clk_g4} $mode]
  foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  source $::env(PLATFORM_DIR)/setRC.tcl

  set ::clock_tree_built 1
  if {[catch {read_sdc $::env(CONSTRAINTS_HOME)/pdma_$mode.sdc} message]} {
    fail "$mode constraints: $message"
  }
  foreach clock [list $source host_clk] {
    if {![llength [get_clocks -quiet $clock]]} {
      fail "$mode: no clock $clock"
    }
  }

  # Parasitics
  # A routed database is extracted. Used in the session, the extraction gives
  # OpenSTA only its grounded part, which put the routed tree's latency 100 ps
  # under sign-off's. Written out and read back, it counts coupling too, as
  # sign-off does. Before routing the flow's estimate is used, with clock
  # wires as on M5.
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
    set spef [file join $::env(LOG_DIR) report_clock_$mode.spef]
    write_spef $spef
    read_spef $spef
    puts "parasitics: extracted, read back from $spef"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "parasitics: placement estimate"
  }

  # Built tree
  # Registers still on the mux output mean the tree was never built, and
  # their latency says nothing about one.
  set root_net [get_full_name [get_nets -of_objects [get_property [get_clocks host_clk] sources]]]
  lassign [::clock_arrival::measure host_clk] name pins means
  if {![dict size $pins]} {
    fail "$mode: host_clk reaches no register clock pin"
  }
  set on_root 0
  dict for {pin corners} $pins {
    if {[get_full_name [get_nets -of_objects $pin]] eq $root_net} {
      incr on_root
    }
  }
  if {$on_root} {
    fail "$mode: $on_root of [dict size $pins] host_clk registers hang on the root net $root_net, so no tree is built"
  }

  # Insertion from the clock pin
  # Each register's latency is taken midway between its early and late
  # arrival, as for the port budgets.
  set latest {}
  set earliest {}
  set total 0
  dict for {pin corners} $pins {
    set time [ps [lindex [dict values $corners] 0]]
    set total [expr {$total + $time}]
    if {![llength $latest] || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
    if {![llength $earliest] || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
  }
  set mean [expr {$total / [dict size $pins]}]
  puts "latest register: [lindex $latest 1]"
  puts "earliest register: [lindex $earliest 1]"
  puts [format "FIGURE %s registers %d" $mode [dict size $pins]]
  puts [format "FIGURE %s insertion_max_ps %.1f" $mode [lindex $latest 0]]
  puts [format "FIGURE %s insertion_mean_ps %.1f" $mode $mean]
  puts [format "FIGURE %s insertion_min_ps %.1f" $mode [lindex $earliest 0]]
  puts [format "FIGURE %s skew_ps %.1f" $mode [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  exit 0
}

# Cell counts and areas
set source_name $::env(ODB)
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

# Fillers and tap cells are physical only and count in neither figure.
set instances 0
set slvt 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr instances
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
if {!$instances} {
  fail "no instances in $::env(ODB)"
}
set figures [dict create]
dict set figures all,instances $instances
dict set figures all,slvt_pct [expr {100.0 * $slvt / $instances}]
dict set figures all,utilization_pct [expr {100.0 * $cell_area / $core_area}]

# Mode sessions
set failed 0
foreach mode {fast slow} {
  set ::env(CLOCK_MODE) $mode
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit \
    -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}] \
    [file normalize [info script]] 2>@1} output]
  unset ::env(CLOCK_MODE)
  set found 0
  set reason 0
  foreach line [split $output \n] {
    if {[regexp {^FIGURE (\S+) (\S+) (\S+)$} $line -> figure_mode key value]} {
      dict set figures $figure_mode,$key $value
      incr found
    } elseif {[regexp {^(FAIL|latest|earliest|parasitics)} $line]} {
      puts "$mode: $line"
      incr reason [string match FAIL* $line]
    }
  }
  if {$status || !$found} {
    if {!$reason} {
      puts [join [lrange [split $output \n] end-15 end] \n]
    }
    puts "FAIL $mode session ended without its figures"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

# Figures file
set channel [open [file join $::env(LOG_DIR) report_clock.figures] w]
foreach key [lsort [dict keys $figures]] {
  puts $channel "FIGURE [string map {, " "} $key] [dict get $figures $key]"
}
close $channel

foreach key {fast,insertion_max_ps fast,insertion_mean_ps fast,insertion_min_ps fast,skew_ps fast,registers
             slow,insertion_max_ps slow,insertion_mean_ps slow,insertion_min_ps slow,skew_ps slow,registers
             all,slvt_pct all,utilization_pct all,instances} {
  if {![dict exists $figures $key]} {
    fail "no figure $key"
  }
}

# Table
puts ""
puts "host_clk tree of $source_name, slow corner"
puts [format "%-24s %10s %10s %10s" "" fast slow target]
foreach {label key target} [list \
  "insertion max (ps)" insertion_max_ps [dict get $targets insertion_ps] \
  "insertion mean (ps)" insertion_mean_ps "" \
  "insertion min (ps)" insertion_min_ps "" \
  "skew (ps)" skew_ps [dict get $targets skew_ps] \
  "registers" registers ""] {
  puts [format "%-24s %10s %10s %10s" $label [dict get $figures fast,$key] [dict get $figures slow,$key] $target]
}
puts [format "%-24s %10.1f %21s" "SLVT share (%)" [dict get $figures all,slvt_pct] [dict get $targets slvt_pct]]
puts [format "%-24s %10.1f" "utilization (%)" [dict get $figures all,utilization_pct]]
puts [format "%-24s %10d" "instances" [dict get $figures all,instances]]
puts ""

# Targets
# Any target missed fails the report, so make signoff fails with it.
set misses 0
proc judge {name value limit unit} {
  set verdict [expr {$value <= $limit ? "PASS" : "MISS"}]
  puts [format "%s %s %.1f %s, target %s %s" $verdict $name $value $unit $limit $unit]
  return [expr {$verdict eq "MISS"}]
}
foreach mode {fast slow} {
  incr misses [judge "host_clk skew $mode" [dict get $figures $mode,skew_ps] [dict get $targets skew_ps] ps]
  incr misses [judge "host_clk insertion $mode" [dict get $figures $mode,insertion_max_ps] [dict get $targets insertion_ps] ps]
}
incr misses [judge "SLVT share" [dict get $figures all,slvt_pct] [dict get $targets slvt_pct] %]
if {$misses} {
  puts "FAIL $misses of 5 targets missed"
  exit 1
}
puts "PASS 5 of 5 targets met"
