# Reads a pdma timing model back into OpenSTA and holds its port figures to
# the block's own. Usage: MODEL=lib FIGURES=tsv WORK=folder sta -no_init -exit check_model.tcl
# With MODEL_EARLY=lib as well, MODEL is read for the late analysis and
# MODEL_EARLY for the early one, as a parent reads the early and late models.

# Every setup and hold requirement and every latest clock-to-output must agree
# within 0.5 ps, and no port may have a figure on one side only. The earliest
# clock-to-output must agree too when an early model is given. A single model
# gives one clock-to-output table for both analyses, so without one the
# earliest figures are only reported. Forwarded clock
# insertion is compared wherever the block's figures hold it.
set tolerance_ps 0.5

proc fail {message} {
  puts "MODEL FAIL: $message"
  exit 1
}

foreach variable {MODEL FIGURES WORK} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(MODEL) $::env(FIGURES)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
set model $::env(MODEL)
set work $::env(WORK)
file mkdir $work
set early_model ""
if {[info exists ::env(MODEL_EARLY)]} {
  set early_model $::env(MODEL_EARLY)
  if {![file exists $early_model]} {
    fail "no file $early_model"
  }
}

# Wrapper
# One instance of the model, each port on a top port of its own name
suppress_msg 1212
if {$early_model eq "" || [file normalize $early_model] eq [file normalize $model]} {
  if {[catch {read_liberty $model} message]} {
    fail "$model: $message"
  }
} else {
  if {[catch {read_liberty -max $model} message]} {
    fail "$model: $message"
  }
  if {[catch {read_liberty -min $early_model} message]} {
    fail "$early_model: $message"
  }
}
set cell [lindex [get_lib_cells */pdma] 0]
if {$cell eq ""} {
  fail "$model has no cell pdma"
}
set names {}
set declarations {}
set connections {}
set clocks {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  if {$direction ni {input output}} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    regexp {(\[\d+:\d+\])$} [$port bus_name] -> range
  }
  lappend names $name
  lappend declarations "  $direction $range $name;"
  lappend connections ".$name\($name\)"
}
$ports finish
foreach pin [get_lib_pins -of_objects $cell] {
  if {[get_property $pin is_clock]} {
    lappend clocks [get_name $pin]
  }
}

set wrapper $work/[file rootname [file tail $model]]_wrapper.v
set channel [open $wrapper w]
puts $channel "module pdma_model_check ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  pdma block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design pdma_model_check

# Model figures
# The clocks enter at their ports and are propagated, so the model's clock
# tree latencies count as the block's tree does.
foreach name $clocks {
  create_clock -name $name -period 10000 [get_ports $name]
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] ../../flow/scripts/port_figures.tcl]
source [file join [file dirname [info script]] ../../flow/scripts/views_figures.tcl]

# Block figures
proc read_figures {file} {
  set figures {}
  set channel [open $file]
  foreach line [split [read -nonewline $channel] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      fail "$file: unread line '$line'"
    }
    dict set figures [lrange $fields 0 2] [lindex $fields 3]
  }
  close $channel
  return $figures
}
set block [read_figures $::env(FIGURES)]
if {![dict size $block]} {
  fail "$::env(FIGURES) holds no figure"
}

# Forwarded clocks
# The ports whose insertion the block's figures hold are left out of the
# clock-to-output figures and measured as clocks.
set forwarded {}
foreach key [dict keys $block] {
  lassign $key port clock kind
  if {[string match insertion_* $kind] && $port ni $forwarded} {
    lappend forwarded $port
  }
}
set model_figures $work/[file rootname [file tail $model]].model.tsv
port_figures $model_figures $forwarded
if {[llength $forwarded]} {
  set channel [open $model_figures a]
  foreach row [insertion_figures [get_ports $forwarded]] {
    puts $channel [join $row \t]
  }
  close $channel
}
set ours [read_figures $model_figures]

# Comparison
set misses {}
set compared 0
set worst 0.0
set earliest 0.0
set groups {earliest {0 0.0} insertion {0 0.0}}
dict for {key figure} $block {
  if {![dict exists $ours $key]} {
    lappend misses "[join $key { }]: block $figure ps, model none"
    continue
  }
  set difference [expr {[dict get $ours $key] - $figure}]
  set kind [lindex $key 2]
  if {$kind eq "earliest" && $early_model eq ""} {
    set earliest [expr {max($earliest, $difference)}]
    continue
  }
  incr compared
  set worst [expr {max($worst, abs($difference))}]
  if {abs($difference) > $tolerance_ps} {
    lappend misses "[join $key { }]: block $figure ps, model [dict get $ours $key] ps"
  }
  set group [lindex [split $kind _] 0]
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] count largest
    dict set groups $group [list [incr count] [expr {max($largest, abs($difference))}]]
  }
}
dict for {key figure} $ours {
  if {![dict exists $block $key]} {
    lappend misses "[join $key { }]: model $figure ps, block none"
  }
}

puts [format "%s: %d figures compared, largest difference %.3f ps (tolerance %.1f ps)" \
  [file tail $model] $compared $worst $tolerance_ps]
if {$early_model eq ""} {
  puts [format "%s: earliest clock-to-output up to %.3f ps later in the model than in the block" \
    [file tail $model] $earliest]
} else {
  lassign [dict get $groups earliest] count largest
  puts [format "%s: %d earliest clock-to-output figures compared, largest difference %.3f ps" \
    [file tail $early_model] $count $largest]
}
if {[llength $forwarded]} {
  lassign [dict get $groups insertion] count largest
  puts [format "%s: %d forwarded clock insertion figures compared, largest difference %.3f ps" \
    [file tail $model] $count $largest]
}
if {[llength $misses]} {
  set kinds {}
  foreach miss $misses {
    dict incr kinds [lindex [split [lindex $miss 2] _:] 0]
  }
  puts "  misses by kind: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
  foreach miss [lrange $misses 0 19] {
    puts "  $miss"
  }
  fail "[llength $misses] figures of [file tail $model] disagree with the block's"
}
puts "MODEL PASS: [file tail $model]"
