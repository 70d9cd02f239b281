# pdma constraints for the flow: the fast mode with scan_en free
# The flow repairs one set of constraints. With scan_en free, every SI pin and
# clock gate test enable stays timed, so the shift paths get hold repair too.
set ::scan_en_free 1
source flow/constraints/pdma_fast.sdc

# scan_en changes only with the clocks stopped or in shift, where the shift
# mode times it at 30% of scan_clk. Its setup against host_clk is not a path
# of any mode, so the flow does not repair it. Hold from the port stays timed.
set_false_path -setup -from [get_ports scan_en]

# host_rst_n hold as the shift mode times it
# Shift takes host_rst_n like any other input, at 0 from the mean register
# arrival, into the host reset synchronizer. Run fix missed that hold by
# 64 ps at SS, since the functional modes treat the pin as asynchronous and
# the flow never repaired it.
set_input_delay {*}$host_reference -min 0 [get_ports host_rst_n]

# Register port input hold as the shift mode times it
# In shift the register port's flip-flops take scan_clk through the cfg_clk
# test mux from a point of the host tree (flow/scripts/cts_post.tcl), while
# the shift constraints count every input from the mean register arrival. In
# the fast mode the same flip-flops run on cfg_clk from its own pin, so the
# shift hold of cfg_rst_n and the other register port inputs is never seen
# there (run release: -106.7 ps at SS from cfg_rst_n, -51.2 ps from
# cfg_wdata). Once the tree is built, these inputs get a second, earlier
# minimum input delay against cfg_clk that gives each of those flip-flops
# the hold it has in shift:
#   D = a_host(host reference) - a_cfg(cfg reference)
#       - 1.05 * (a_host(test mux scan input) - a_cfg(test mux cfg_clk input))
# where the last term is how much later scan_clk reaches the flip-flops in
# shift than cfg_clk does here, with the late derate, since the capture clock
# of a hold check is late. The smallest D over the flow's corners is kept,
# and never more than the 0 of the fast mode.
if {$::clock_tree_built} {
  set cfg_mux [get_cells u_clocks.u_cfg_test_mux.u_mux]
  if {[llength $cfg_mux] != 1} {
    error "pdma_flow.sdc: cfg_clk test mux not found"
  }
  proc ::pdma_arrivals {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
      error "pdma_flow.sdc: no $clock arrival at [get_full_name $pin]"
    }
    return [dict get $times $clock]
  }
  # The arrivals are read from the timing graph, brought up to date first.
  sta::worst_slack_cmd max
  set scan_pin {}
  set cfg_pin {}
  foreach pin [get_pins -of_objects $cfg_mux -filter "direction == input"] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times host_clk]} {
      lappend scan_pin $pin
    } elseif {[dict exists $times cfg_clk]} {
      lappend cfg_pin $pin
    }
  }
  if {[llength $scan_pin] != 1 || [llength $cfg_pin] != 1} {
    error "pdma_flow.sdc: expected one host_clk and one cfg_clk input on the cfg_clk test mux"
  }
  set host_reference_pin [lindex $host_reference end]
  set cfg_reference_pin [lindex $cfg_reference end]
  set host_at_reference [::pdma_arrivals $host_reference_pin host_clk]
  set cfg_at_reference [::pdma_arrivals $cfg_reference_pin cfg_clk]
  set host_at_scan [::pdma_arrivals $scan_pin host_clk]
  set cfg_at_input [::pdma_arrivals $cfg_pin cfg_clk]
  set shift_min_delay 0.0
  dict for {corner time} $host_at_scan {
    set lateness [expr {1.05 * ($time - [dict get $cfg_at_input $corner])}]
    set delay [expr {[dict get $host_at_reference $corner] - [dict get $cfg_at_reference $corner] - $lateness}]
    set shift_min_delay [expr {min($shift_min_delay, [sta::time_sta_ui $delay])}]
  }
  puts [format "pdma_flow.sdc: register port inputs held as in shift, minimum input delay %.1f ps" $shift_min_delay]
  set_input_delay {*}$cfg_reference -min $shift_min_delay $cfg_inputs
  set_input_delay {*}$cfg_reference -min $shift_min_delay -add_delay [get_ports cfg_rst_n]
}
