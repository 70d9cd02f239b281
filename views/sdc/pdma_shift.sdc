# pdma shift mode constraints, copied by make views from flow/constraints for run r27, variant eco3
# pdma shift mode: scan_clk on both trees
source [file join [file dirname [info script]] pdma_common.tcl]

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Rate mux clocks
# The rate mux registers are not scanned and only ever see clk_g5 and clk_g4,
# which keep running during shift. Their outputs stop at the test muxes.
create_clock -name clk_g5 -period 941.176 [get_ports clk_g5]
create_clock -name clk_g4 -period 1882.352 [get_ports clk_g4]

# Shift setting
# test_mode puts scan_clk on the host and register port trees and bypasses
# the reset synchronizers. scan_en selects the scan inputs of every register
# and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every port, 30% of scan_clk
set scan_reference [at_mean_arrival scan_clk]
set shift_inputs [get_ports -filter "direction == input && name !~ scan_clk && name !~ clk_g*" *]
set_input_delay {*}$scan_reference -max 3000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 3000 [all_outputs]
set_output_delay {*}$scan_reference -min 0 [all_outputs]

# Crossings
# The rate mux passes one token between its two sides by toggles, each
# synchronized into the receiving side's clock.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g5] -to [get_clocks clk_g4]
set_false_path -hold -from [get_clocks clk_g5] -to [get_clocks clk_g4]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g4] -to [get_clocks clk_g5]
set_false_path -hold -from [get_clocks clk_g4] -to [get_clocks clk_g5]

# Each rate side reports that its clock runs through a synchronizer on the
# host tree, which carries scan_clk here.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks {clk_g5 clk_g4}] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks {clk_g5 clk_g4}] -to [get_clocks scan_clk]

# rate_sel and clk_rst_n are asynchronous to the rate clocks, which keep
# running in shift, so their paths to the rate mux registers are bounded as
# crossings. Their other paths are shift paths of scan_clk. The ports'
# arrival counts from scan_clk with their 3 ns budget, so the bound is that
# budget and one clk_g5 period.
set_max_delay [expr {3000 + 941.176}] -from [get_ports {rate_sel clk_rst_n}] -to [get_clocks {clk_g5 clk_g4}]
set_false_path -hold -from [get_ports {rate_sel clk_rst_n}] -to [get_clocks {clk_g5 clk_g4}]
