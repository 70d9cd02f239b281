[tasks]
prove
reach

[options]
prove: mode prove
prove: depth 20
reach: mode cover
reach: depth 20

[engines]
smtbmc --keep-going yices

[script]
read_verilog -lib fakeram_256x64.v
read_slang --top ring_wait_harness ring_wait_harness.sv pdma_rx_input.sv pdma_rx_rings.sv pdma_ram_256x64.sv
prep -flatten -top ring_wait_harness
delete t:fakeram_256x64
setundef -undriven -anyseq
# The count array comes out as a memory with a write port per queue, on which
# the solver stalls for many minutes, so it is mapped to flip-flops.
memory_map
opt -fast

[files]
ring_wait_harness.sv tests/ring_wait/ring_wait_harness.sv
fakeram_256x64.v models/fakeram_256x64.v
pdma_rx_input.sv $RING_WAIT_RTL/pdma_rx_input.sv
pdma_rx_rings.sv $RING_WAIT_RTL/pdma_rx_rings.sv
pdma_ram_256x64.sv $RING_WAIT_RTL/pdma_ram_256x64.sv
