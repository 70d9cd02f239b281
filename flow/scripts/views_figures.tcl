# Arrivals at output ports by launching clock edge, of pdma or of its timing
# models

# Returns a dict keyed by port, clock, clock edge, port transition, min or max
# and kind (data or clock) that holds the arrival in ps after the clock edge.
# Data arrivals are those that a register launches on the edge, and clock
# arrivals are those of the clock itself, as at a forwarded clock port. The
# values come from every path the timer keeps at the port, as
# write_timing_model takes them, so no path is missed for want of a path count.
# Virtual clocks are left out.
proc port_arrivals {ports} {
  sta::find_timing 0
  set found {}
  foreach port $ports {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach transition {rise fall} {
      foreach min_max {min max} {
        set paths [$vertex path_iterator $transition $min_max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v])( \(clock)?} [$path tag] \
                  -> name edge clock_path]} {
            continue
          }
          set clock [get_clocks -quiet $name]
          if {$clock eq "" || [$clock is_virtual]} continue
          set edge [dict get {^ rise v fall} $edge]
          set kind [expr {$clock_path eq "" ? "data" : "clock"}]
          set arrival [sta::time_sta_ui [expr {[$path arrival] - [$clock time $edge]}]]
          set key [list [get_full_name $port] $name $edge $transition $min_max $kind]
          if {[dict exists $found $key]} {
            set arrival [tcl::mathfunc::$min_max $arrival [dict get $found $key]]
          }
          dict set found $key $arrival
        }
        $paths finish
      }
    }
  }
  return $found
}

# Clock arrivals at the forwarded clock ports, as rows of the port figures
# files: port, clock, kind and figure in ps. The kind names the transition at
# the port and the analysis, as insertion_rise_latest. Each port must follow
# its clock without inversion.
proc insertion_figures {ports} {
  set rows {}
  dict for {key arrival} [port_arrivals $ports] {
    lassign $key port clock edge transition min_max kind
    if {$kind ne "clock"} continue
    if {$edge ne $transition} {
      error "$port: the $edge edge of $clock arrives as a $transition"
    }
    set analysis [dict get {min earliest max latest} $min_max]
    lappend rows [list $port $clock insertion_${transition}_$analysis [format %.3f $arrival]]
  }
  return [lsort -index 0 [lsort -index 1 [lsort -index 2 $rows]]]
}
