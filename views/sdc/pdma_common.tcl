# pdma common constraints, copied by make views from flow/constraints for run r27, variant eco3
# Queries and electrical settings shared by the pdma modes

source /opt/signoff/sdc.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Clock network tracing
# The clock cells are found from the clock ports through any buffers, so the
# queries hold before and after the tree is built.
proc buffered_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      # The tree builder's dummy loads drive nothing.
      set output [get_pins -of_objects $cell -filter "direction == output"]
      if {[$output net] eq "NULL"} {
        continue
      }
      lappend loads {*}[buffered_loads [get_nets -of_objects $output]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc single_load {net what} {
  set loads [buffered_loads $net]
  if {[llength $loads] != 1} {
    error "$what: expected one load on [get_full_name $net], found [llength $loads]"
  }
  return [lindex $loads 0]
}

proc output_net {cell} {
  return [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
}

proc clock_gate_of {port} {
  set gates {}
  foreach pin [buffered_loads [get_nets $port]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      lappend gates $cell
    }
  }
  if {[llength $gates] != 1} {
    error "expected one clock gate on $port, found [llength $gates]"
  }
  return [lindex $gates 0]
}

# Rate mux and host root
# Each input clock passes its own gate, and the two gated clocks meet at the
# rate mux. The test mux after it drives the host tree.
set gate_g5 [clock_gate_of clk_g5]
set gate_g4 [clock_gate_of clk_g4]
set mux_input_g5 [single_load [output_net $gate_g5] "clk_g5 gate"]
set mux_input_g4 [single_load [output_net $gate_g4] "clk_g4 gate"]
set rate_mux [get_cells -of_objects $mux_input_g5]
if {[get_full_name $rate_mux] ne [get_full_name [get_cells -of_objects $mux_input_g4]]} {
  error "the gated clocks do not meet at one cell"
}
set host_test_mux [get_cells -of_objects [single_load [output_net $rate_mux] "rate mux"]]
set host_root [get_pins -of_objects $host_test_mux -filter "direction == output"]

# Port groups
set north_ports {wr_* rd_* cpl_* db_*}
set south_ports {rx_* tx_*}
set north_inputs [get_ports -filter "direction == input" $north_ports]
set north_outputs [get_ports -filter "direction == output" $north_ports]
set south_inputs [get_ports -filter "direction == input" $south_ports]
set south_outputs [get_ports -filter "direction == output" $south_ports]
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set forwarded_clock_ports [get_ports {host_clk_north host_clk_south}]

# Drive, load and derate
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays get 10% either way.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
