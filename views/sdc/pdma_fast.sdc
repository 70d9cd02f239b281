# pdma fast mode constraints, copied by make views from flow/constraints for run r27, variant eco3
# pdma fast mode: host_clk runs from clk_g5
source [file join [file dirname [info script]] pdma_common.tcl]

# Input clocks
create_clock -name clk_g5 -period 941.176 [get_ports clk_g5]
create_clock -name clk_g4 -period 1882.352 [get_ports clk_g4]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]

# Functional setting of the test muxes
# test_mode is static at 0 outside scan, which passes the functional clocks
# through both test muxes and selects the synchronized resets.
set_case_analysis 0 [get_ports test_mode]

# scan_en is 0 outside scan, so every register takes its functional input and
# every clock gate follows its own enable. The flow's constraints leave it
# free instead, so that the shift paths get hold repair.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# host_clk from clk_g5
# host_clk is defined at the test mux output, the root of the host tree.
create_generated_clock -name host_clk -source [get_ports clk_g5] -master_clock clk_g5 \
  -divide_by 1 $host_root

# clk_g4 is stopped at its rate mux input by clock sense rather than by case
# analysis on the select synchronizers, so both synchronizers and both gate
# enables stay timed.
set_sense -type clock -stop_propagation -clocks [get_clocks clk_g4] $mux_input_g4

# Forwarded clocks
# Both neighbors are clocked from these ports, so each is a generated clock
# of host_clk taken at the port.
create_generated_clock -name host_clk_north -source $host_root -master_clock host_clk \
  -divide_by 1 [get_ports host_clk_north]
create_generated_clock -name host_clk_south -source $host_root -master_clock host_clk \
  -divide_by 1 [get_ports host_clk_south]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# North interface, 45% of host_clk
set host_reference [at_mean_arrival host_clk]
set_input_delay {*}$host_reference -max 425 $north_inputs
set_input_delay {*}$host_reference -min 0 $north_inputs
set_output_delay {*}$host_reference -max 425 $north_outputs
set_output_delay {*}$host_reference -min 0 $north_outputs

# South interface, 40% of host_clk
set_input_delay {*}$host_reference -max 376.5 $south_inputs
set_input_delay {*}$host_reference -min 0 $south_inputs
set_output_delay {*}$host_reference -max 376.5 $south_outputs
set_output_delay {*}$host_reference -min 0 $south_outputs

# Scan ports, 30% of host_clk
set_input_delay {*}$host_reference -max 282.4 $scan_inputs
set_input_delay {*}$host_reference -min 0 $scan_inputs
set_output_delay {*}$host_reference -max 282.4 $scan_outputs
set_output_delay {*}$host_reference -min 0 $scan_outputs

# Register port, 2.5 ns of cfg_clk
set cfg_reference [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_reference -max 2500 $cfg_inputs
set_input_delay {*}$cfg_reference -min 0 $cfg_inputs
set_output_delay {*}$cfg_reference -max 2500 $cfg_outputs
set_output_delay {*}$cfg_reference -min 0 $cfg_outputs

# Crossings
# Each crossing and asynchronous input is bounded to one period of the
# fastest clock it meets, measured without clock latency, and has no hold
# check.

# Register requests cross by a toggle handshake whose held address and data
# are read only after the toggle is synchronized into host_clk.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks host_clk]

# Register answers come back by the acknowledge toggle and held read data.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks cfg_clk]

# The rate mux passes one token between its two sides by toggles, each
# synchronized into the receiving side's clock.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g5] -to [get_clocks clk_g4]
set_false_path -hold -from [get_clocks clk_g5] -to [get_clocks clk_g4]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g4] -to [get_clocks clk_g5]
set_false_path -hold -from [get_clocks clk_g4] -to [get_clocks clk_g5]

# Each rate side reports that its clock runs through a synchronizer on
# host_clk. The stopped side's report crosses from clk_g4.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g4] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk_g4] -to [get_clocks host_clk]

# The running side's flag crosses the same way. host_clk is generated from
# clk_g5 here, but the flag enters its synchronizer from a register on the bare
# clk_g5 pin, some 300 ps of tree ahead of the host registers, and changes only
# while the mux starts or stops. A hold miss would only let the synchronizer
# take the flag one edge early, a phase it meets anyway in the other mode, where
# the flag is asynchronous. It is bounded as a crossing like the other.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_g5] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk_g5] -to [get_clocks host_clk]

# rate_sel is asynchronous and enters only the two select synchronizers.
# The zero input delay gives the port an arrival, so the bound applies.
set_input_delay 0 -clock clk_g5 [get_ports rate_sel]
set_max_delay 941.176 -from [get_ports rate_sel]
set_false_path -hold -from [get_ports rate_sel]

# The raw resets are asynchronous and enter only their reset synchronizers.
# clk_rst_n also sets host_hold and clears the two clock-ok synchronizers on
# host_clk without a clock, so these paths are bounded like the other
# crossings and have no removal check. When the pin rises, the clock reset
# request is 1, so host_hold and the second stages already have D equal to
# their state, and the first stages are synchronizer stages whose D
# (clock_ok) is low from the second rate clock edge of clk_rst_n on. A
# removal miss therefore changes no host_clk state.
set_input_delay 0 -clock clk_g5 [get_ports clk_rst_n]
set_input_delay 0 -clock host_clk [get_ports host_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]
set_max_delay 941.176 -from [get_ports clk_rst_n]
set_false_path -hold -from [get_ports clk_rst_n]
set_max_delay 941.176 -from [get_ports host_rst_n]
# The flow's constraints keep the hold from host_rst_n that shift times, so
# that the flow repairs it.
if {![info exists ::scan_en_free]} {
  set_false_path -hold -from [get_ports host_rst_n]
}
set_max_delay 5000 -from [get_ports cfg_rst_n]
# The flow's constraints keep the hold from cfg_rst_n that shift times, so
# that the flow repairs it.
if {![info exists ::scan_en_free]} {
  set_false_path -hold -from [get_ports cfg_rst_n]
}
