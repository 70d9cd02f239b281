[tasks]
prove
reach

[options]
# Induction needs a depth above the longest wait, 38 cycles.
prove: mode prove
prove: depth 45
reach: mode cover
reach: depth 50

[engines]
smtbmc yices

[script]
# The ring and counter memories are black boxes with free read data. Ring data
# reaches nothing here, and a free counter word lets any free complete a block,
# as a free of a whole block's buffers does.
read_verilog -lib fakeram_256x64.v fakeram7_256x32.v
read_slang --top doorbell_wait_harness pdma_pkg.sv doorbell_wait_harness.sv pdma_doorbell.sv pdma_rx_reclaim.sv pdma_rx_input.sv pdma_rx_rings.sv pdma_ram_256x64.sv pdma_ram_256x32.sv
prep -flatten -top doorbell_wait_harness
delete t:fakeram_256x64 t:fakeram7_256x32
setundef -undriven -anyseq
# The solver is far faster on the head and count arrays as flip-flops.
memory_map
opt -fast

[files]
doorbell_wait_harness.sv
fakeram_256x64.v $DOORBELL_WAIT_MODELS/fakeram_256x64.v
fakeram7_256x32.v $DOORBELL_WAIT_MODELS/fakeram7_256x32.v
pdma_pkg.sv $DOORBELL_WAIT_RTL/pdma_pkg.sv
pdma_doorbell.sv $DOORBELL_WAIT_RTL/pdma_doorbell.sv
pdma_rx_reclaim.sv $DOORBELL_WAIT_RTL/pdma_rx_reclaim.sv
pdma_rx_input.sv $DOORBELL_WAIT_RTL/pdma_rx_input.sv
pdma_rx_rings.sv $DOORBELL_WAIT_RTL/pdma_rx_rings.sv
pdma_ram_256x64.sv $DOORBELL_WAIT_RTL/pdma_ram_256x64.sv
pdma_ram_256x32.sv $DOORBELL_WAIT_RTL/pdma_ram_256x32.sv
