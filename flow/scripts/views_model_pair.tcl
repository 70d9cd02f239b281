# Early and late Liberty timing models of pdma for one mode at one corner
# (VIEW_MODE, VIEW_CORNER), with clock arcs at the forwarded clock ports

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name pdma_${mode}_$corner
set models $views/lib
file mkdir $models

# Late model and port figures
# views_model.tcl reads the extraction from VIEWS_DIR and writes its model
# there, so it runs on a work folder of its own that links the extraction.
set work [file normalize $views/work/$name]
file delete -force $work
file mkdir $work/spef
file link -symbolic $work/spef/pdma_$corner.spef [file normalize $views/spef/pdma_$corner.spef]
set own_views $views
set ::env(VIEWS_DIR) $work
source flow/scripts/views_model.tcl
set views $own_views
set ::env(VIEWS_DIR) $views
source flow/scripts/views_figures.tcl

set channel [open $work/lib/$name.lib]
gets $channel
set late [read $channel]
close $channel
if {![regsub "^library \\($name\\) \\\{" $late "library (${name}_late) \{" late]} {
  error "$name.lib: no library group"
}

# Clock ports
set port_clocks {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  foreach source [get_property $clock sources] {
    dict set port_clocks [get_full_name $source] [get_name $clock]
  }
}

# Early clock-to-output arcs
# write_timing_model gives every output one table for each clock edge and
# transition, from the latest path. The early model takes the same tables less
# the gap to the earliest path, so the load dependence stays that of the
# output's driver.
set outputs {}
foreach port [get_ports -filter "direction == output" *] {
  if {[get_full_name $port] ni $forwarded} {
    lappend outputs $port
  }
}
set arrivals [port_arrivals $outputs]

proc shift_table {table gap} {
  if {![regexp {values\("([^"]*)"\)} $table -> values]} {
    error "a table without values"
  }
  set shifted {}
  foreach value [split $values ,] {
    lappend shifted [format %.5f [expr {$value + $gap}]]
  }
  return [string map [list "values(\"$values\")" "values(\"[join $shifted ,]\")"] $table]
}

set pin_group {    pin\("([^"]+)"\) \{\n(?:(?!    \}\n)[^\n]*\n)*    \}\n}
set early ""
set start 0
set shifted 0
set largest_gap 0.0
foreach {range port_range} [regexp -all -indices -inline $pin_group $late] {
  lassign $range first last
  set port [string range $late {*}$port_range]
  set group [string range $late $first $last]
  append early [string range $late $start [expr {$first - 1}]]
  set start [expr {$last + 1}]
  if {![regexp {direction : output;} $group] || $port in $forwarded} {
    append early $group
    continue
  }
  set result ""
  set at 0
  foreach arc_range [regexp -all -indices -inline $arc $group] {
    lassign $arc_range arc_first arc_last
    set timing [string range $group $arc_first $arc_last]
    append result [string range $group $at [expr {$arc_first - 1}]]
    set at [expr {$arc_last + 1}]
    if {![regexp {timing_type : (rising|falling)_edge;} $timing -> edge]
        || ![regexp {related_pin : "([^"]*)"} $timing -> related]
        || ![dict exists $port_clocks $related]} {
      error "$name: arc of $port is not a clock-to-output arc of a clock port"
    }
    set clock [dict get $port_clocks $related]
    set edge [dict get {rising rise falling fall} $edge]
    foreach transition {rise fall} {
      set key [list $port $clock $edge $transition]
      set earliest [list {*}$key min data]
      set latest [list {*}$key max data]
      if {![dict exists $arrivals $earliest] || ![dict exists $arrivals $latest]} {
        error "$port: no $transition arrival from the $edge edge of $clock"
      }
      set gap [expr {[dict get $arrivals $earliest] - [dict get $arrivals $latest]}]
      set largest_gap [expr {min($largest_gap, $gap)}]
      set table_group [format {        cell_%s\([^)]*\) \{\n(?:(?!        \}\n)[^\n]*\n)*        \}\n} $transition]
      if {![regexp -indices $table_group $timing table_range]} {
        error "$port: no cell_$transition table"
      }
      set timing [string replace $timing {*}$table_range \
        [shift_table [string range $timing {*}$table_range] $gap]]
    }
    append result $timing
    incr shifted
  }
  append result [string range $group $at end]
  append early $result
}
append early [string range $late $start end]
regsub "^library \\(${name}_late\\)" $early "library (${name}_early)" early
puts [format "Early arcs: %d clock-to-output arcs, earliest up to %.3f ps before the latest" \
  $shifted [expr {-$largest_gap}]]

# Forwarded clock arcs
# Each forwarded clock port gets a combinational arc from the clock port that
# drives the tree in this mode, so that a parent propagates the clock through
# the model. The tables are the block's own clock arrivals and slews with a
# load set on the port. Their axis is the total load, which in a parent
# includes the capacitance of the model's pin, so each port's axis starts at
# that capacitance (no load of its own) and then follows the driver's table.
if {![regexp {lu_table_template\([^)]*\) \{\n\s*variable_1 : total_output_net_capacitance;\n\s*index_1\("([^"]*)"\);} $late -> index]} {
  error "$name: no table template"
}
set table_loads [lmap load [split $index ,] {string trim $load}]
set axes {}
foreach port $forwarded {
  if {![regexp [format {    pin\("%s"\) \{\n\s*direction : output;\n\s*capacitance : ([0-9.]+);} $port] $late -> own]} {
    error "$name: no capacitance for $port"
  }
  if {$own >= [lindex $table_loads 0]} {
    error "$port: $own fF of its own, above the first table load"
  }
  dict set axes $port [concat $own $table_loads]
}

set sweep {}
for {set point 0} {$point <= [llength $table_loads]} {incr point} {
  foreach port $forwarded {
    set_load [expr {$point ? [lindex [dict get $axes $port] $point] - [lindex [dict get $axes $port] 0] : 0}] \
      [get_ports $port]
  }
  dict set sweep $point [port_arrivals [get_ports $forwarded]]
  foreach port $forwarded {
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    foreach transition {rise fall} {
      foreach min_max {min max} {
        dict set slews $point $port $transition $min_max \
          [sta::time_sta_ui [$vertex slew $transition $min_max]]
      }
    }
  }
}
set_load 0 [get_ports $forwarded]
set insertion [insertion_figures [get_ports $forwarded]]

set template "  lu_table_template(forwarded_clock) \{\n    variable_1 : total_output_net_capacitance;\n    index_1(\"$index\");\n  \}\n"
proc clock_arc {clock port min_max} {
  global axes sweep slews
  set axis [join [lmap load [dict get $axes $port] {format %.5f $load}] ",  "]
  set text "      timing() \{\n        related_pin : \"$clock\";\n        timing_sense : positive_unate;\n        timing_type : combinational;\n"
  foreach transition {rise fall} {
    set delays {}
    set transitions {}
    dict for {point arrivals} $sweep {
      set key [list $port $clock $transition $transition $min_max clock]
      if {![dict exists $arrivals $key]} {
        error "$port: no $min_max $transition arrival of $clock at load point $point"
      }
      lappend delays [format %.5f [dict get $arrivals $key]]
      lappend transitions [format %.5f [dict get $slews $point $port $transition $min_max]]
    }
    foreach {table values} [list cell_$transition $delays ${transition}_transition $transitions] {
      append text "        $table\(forwarded_clock) \{\n          index_1(\"$axis\");\n          values(\"[join $values ,]\");\n        \}\n"
    }
  }
  append text "      \}\n"
  return $text
}

foreach kind {late early} {
  set text [set $kind]
  set last_template [lindex [regexp -all -indices -inline \
    {  lu_table_template\([^)]*\) \{\n(?:(?!  \}\n)[^\n]*\n)*  \}\n} $text] end]
  set text [string replace $text [lindex $last_template 1] [lindex $last_template 1] "\n$template"]
  set min_max [dict get {late max early min} $kind]
  foreach port $forwarded {
    set clocks {}
    dict for {key value} [dict get $sweep 0] {
      lassign $key arrival_port clock
      if {$arrival_port eq $port && [lindex $key end] eq "clock" && $clock ni $clocks} {
        lappend clocks $clock
      }
    }
    if {![llength $clocks]} {
      error "$port: no clock arrives"
    }
    set arcs ""
    foreach clock [lsort $clocks] {
      append arcs [clock_arc $clock $port $min_max]
    }
    set pin [format {    pin\("%s"\) \{\n(?:(?!    \}\n)[^\n]*\n)*    \}\n} $port]
    if {![regexp -indices $pin $text range]} {
      error "$name: no pin group for $port"
    }
    lassign $range first last
    set text [string replace $text [expr {$last - 5}] $last "$arcs    \}\n"]
  }
  set channel [open $models/${name}_$kind.lib w]
  puts $channel "/* pdma $mode mode at $corner, $kind arcs, written by flow/scripts/views_model_pair.tcl (write_timing_model) from $::env(VIEW_SOURCE) */"
  puts -nonewline $channel $text
  close $channel
}

# Port figures with the forwarded clocks' insertion
file copy -force $work/lib/$name.ports.tsv $models/$name.ports.tsv
set channel [open $models/$name.ports.tsv a]
foreach row $insertion {
  puts $channel [join $row \t]
  puts "Forwarded clock: [join $row { }]"
}
close $channel
file delete -force $work
