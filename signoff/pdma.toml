include = ["signoff/pdma.limits.toml", "signoff/pdma_counterexamples.toml"]
design = "design.json"
# Every tool time-out of the command, three times its default. The faults
# check compiles the clean bench and each fault's bench side by side, one
# Verilator build each (one translation unit of the bench takes most of a
# build), and the default of 60 minutes a build was passed by every build at
# -j 12.
patience = 3

# The database sign-off reads: the run, its flow variant (eco after the ECO
# on the routed database) and the stage. An earlier stage can be judged with
# -D stage=3_place, for the checks that need no routing.
[vars]
run = "base"
variant = "base"
stage = "6_final"

[files]
synth = "build/flow/$run/results/asap7/pdma/base/1_2_yosys.v"
odb = "build/flow/$run/results/asap7/pdma/$variant/$stage.odb"
gds = "build/flow/$run/results/asap7/pdma/$variant/6_final.gds"

[[mode]]
name = "fast"
sdc = ["flow/constraints/pdma_fast.sdc"]

[[mode]]
name = "slow"
sdc = ["flow/constraints/pdma_slow.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/pdma_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# Clock domain crossings
[[crossing]]
scheme = "other"
from = ["u_cfg_port.*"]
to = ["scan_out"]
modes = ["fast", "slow"]
reason = "the chain that ends on register port flip-flops drives its scan_out from cfg_clk; scan_out carries data only in shift, where both trees run on scan_clk, and nothing reads it in the functional modes"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "the rate select pin is asynchronous and enters one two-stage synchronizer on each rate clock"

[[crossing]]
scheme = "other"
from = ["clk_rst_n"]
to = ["u_clocks.host_hold", "u_clocks.u_fast_ok_sync.sync_stage*", "u_clocks.u_slow_ok_sync.sync_stage*"]
modes = ["fast", "slow"]
reason = "clk_rst_n sets host_hold and clears the two clock-ok synchronizers without a clock, so that the ports are held from the pin's fall also when host_clk is stopped at power-up with a gate enable set; the set may come at any time against host_clk, and the host domain enters reset at the next edges and is cleared again by host_rst; when the pin rises, host_hold's and the second stages' D equal their state, and the first stages' D (clock_ok) has been low since the second rate clock edge of the pin"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "host_rst_n", "cfg_rst_n"]
modes = ["fast", "slow"]
reason = "each raw reset enters only its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req_toggle", "u_cfg_port.ack_toggle", "u_cfg_port.u_cfg_reset_bridge.pending", "u_cfg_port.u_cfg_reset_bridge.cleared", "u_cfg_port.u_host_reset_bridge.pending", "u_cfg_port.u_host_reset_bridge.cleared"]
reason = "the register port's request and acknowledge toggles and the two reset bridges' levels each pass a two-stage synchronizer into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_fast.pass", "u_clocks.u_slow.pass", "u_clocks.u_fast.clock_ok", "u_clocks.u_slow.clock_ok"]
reason = "the rate mux token and each side's clock-running flag pass a two-stage synchronizer on the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write", "u_cfg_port.held_addr", "u_cfg_port.held_wdata"]
reason = "a register request is held on cfg_clk until it is acknowledged, and host_clk loads it only on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.ack_data"]
reason = "read data is held on host_clk until the next request, and cfg_clk loads it only on the synchronized acknowledge toggle"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and chains are stitched after placement"

[[coverage.exclude]]
module = "pdma_regs"
text = ["default: reg_rdata <= '0;"]
reason = "the register port passes only indexes 0, 1 and 3 to 10 to the host side, and each of them has its own case item"

[[coverage.exclude]]
module = "pdma_rx_engine"
text = ["need_slot = need_first ? head_plus_one : head_plus_two;"]
reason = "an engine that pops was the favoured engine in the cycle before and was granted its second slot then, so it never pops with that slot empty and its ring holding another block (run record Engine branches and surviving mutants)"

[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "the lockup latch where a scan chain passes from the host_clk tree to the cfg_clk tree; it is transparent while the last host flip-flop's clock is low, so the cfg_clk tree may clock up to half a period late in shift"


[[allow]]
what = "constant_output"
names = [
  "rd_header[84]", "rd_header[85]", "rd_header[86]", "rd_header[87]",
  "rd_header[88]", "rd_header[89]", "rd_header[90]", "rd_header[91]",
  "rd_header[92]", "rd_header[93]", "rd_header[94]", "rd_header[95]",
  "rd_header[96]", "rd_header[97]", "rd_header[98]", "rd_header[99]",
  "rd_header[100]", "rd_header[101]", "rd_header[102]", "rd_header[103]",
  "rd_header[104]", "rd_header[105]", "rd_header[106]", "rd_header[107]",
  "rd_header[108]", "rd_header[109]", "rd_header[110]", "rd_header[111]",
  "rd_header[112]", "rd_header[113]", "rd_header[114]", "rd_header[115]",
  "rd_header[116]", "rd_header[117]", "rd_header[118]", "rd_header[119]",
  "rd_header[120]", "rd_header[121]", "rd_header[122]", "rd_header[123]",
  "rd_header[124]", "rd_header[125]", "rd_header[126]", "rd_header[127]"
]
reason = "read request header bits 127:84 are zero by the interface"

[[allow]]
what = "constant_output"
names = [
  "wr_header[0]", "wr_header[1]", "wr_header[2]", "wr_header[3]",
  "wr_header[4]", "wr_header[5]", "wr_header[77]", "wr_header[78]",
  "wr_header[79]", "wr_header[80]", "wr_header[81]", "wr_header[82]",
  "wr_header[83]", "wr_header[84]", "wr_header[85]", "wr_header[86]",
  "wr_header[87]", "wr_header[88]", "wr_header[89]", "wr_header[90]",
  "wr_header[91]", "wr_header[92]", "wr_header[93]", "wr_header[94]",
  "wr_header[95]", "wr_header[96]", "wr_header[97]", "wr_header[98]",
  "wr_header[99]", "wr_header[100]", "wr_header[101]", "wr_header[102]",
  "wr_header[103]", "wr_header[104]", "wr_header[105]", "wr_header[106]",
  "wr_header[107]", "wr_header[108]", "wr_header[109]", "wr_header[110]",
  "wr_header[111]", "wr_header[112]", "wr_header[113]", "wr_header[114]",
  "wr_header[115]", "wr_header[116]", "wr_header[117]", "wr_header[118]",
  "wr_header[119]", "wr_header[120]", "wr_header[121]", "wr_header[122]",
  "wr_header[123]", "wr_header[124]", "wr_header[125]", "wr_header[126]",
  "wr_header[127]"
]
reason = "write requests start on a 64-byte beat of a buffer, so address bits 5:0 are 0; a write carries tag 0 in bits 83:77, and bits 127:84 are zero by the interface"

[[allow]]
what = "unread_input"
names = [
  "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]",
  "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]",
  "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]",
  "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]",
  "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"
]
reason = "no register has a writable bit above bit 8 (CONTROL uses bits 8:0, STATUS bits 5:0)"

[[allow]]
what = "unread_input"
names = [
  "cpl_header[11]", "cpl_header[12]", "cpl_header[13]", "cpl_header[14]",
  "cpl_header[15]", "cpl_header[28]", "cpl_header[29]", "cpl_header[30]",
  "cpl_header[31]", "cpl_header[32]", "cpl_header[33]", "cpl_header[34]",
  "cpl_header[35]", "cpl_header[36]", "cpl_header[37]", "cpl_header[38]",
  "cpl_header[39]", "cpl_header[40]", "cpl_header[41]", "cpl_header[42]",
  "cpl_header[43]", "cpl_header[44]", "cpl_header[45]", "cpl_header[46]",
  "cpl_header[47]", "cpl_header[48]", "cpl_header[49]", "cpl_header[50]",
  "cpl_header[51]", "cpl_header[52]", "cpl_header[53]", "cpl_header[54]",
  "cpl_header[55]", "cpl_header[56]", "cpl_header[57]", "cpl_header[58]",
  "cpl_header[59]", "cpl_header[60]", "cpl_header[61]", "cpl_header[62]",
  "cpl_header[63]", "cpl_header[64]", "cpl_header[65]", "cpl_header[66]",
  "cpl_header[67]", "cpl_header[68]", "cpl_header[69]", "cpl_header[70]",
  "cpl_header[71]", "cpl_header[72]", "cpl_header[73]", "cpl_header[74]",
  "cpl_header[75]", "cpl_header[76]", "cpl_header[77]", "cpl_header[78]",
  "cpl_header[79]", "cpl_header[80]", "cpl_header[81]", "cpl_header[82]",
  "cpl_header[83]", "cpl_header[84]", "cpl_header[85]", "cpl_header[86]",
  "cpl_header[87]", "cpl_header[88]", "cpl_header[89]", "cpl_header[90]",
  "cpl_header[91]", "cpl_header[92]", "cpl_header[93]", "cpl_header[94]",
  "cpl_header[95]", "cpl_header[96]", "cpl_header[97]", "cpl_header[98]",
  "cpl_header[99]", "cpl_header[100]", "cpl_header[101]", "cpl_header[102]",
  "cpl_header[103]", "cpl_header[104]", "cpl_header[105]", "cpl_header[106]",
  "cpl_header[107]", "cpl_header[108]", "cpl_header[109]", "cpl_header[110]",
  "cpl_header[111]", "cpl_header[112]", "cpl_header[113]", "cpl_header[114]",
  "cpl_header[115]", "cpl_header[116]", "cpl_header[117]", "cpl_header[118]",
  "cpl_header[119]", "cpl_header[120]", "cpl_header[121]", "cpl_header[122]",
  "cpl_header[123]", "cpl_header[124]", "cpl_header[125]", "cpl_header[126]",
  "cpl_header[127]"
]
reason = "completion header bits 15:11 carry no field and bits 127:28 are ignored by the interface"

[[allow]]
what = "unread_input"
names = [
  "db_data[0]", "db_data[1]", "db_data[2]", "db_data[3]", "db_data[4]",
  "db_data[5]", "db_data[70]", "db_data[71]", "db_data[76]", "db_data[77]",
  "db_data[78]", "db_data[79]", "db_data[85]", "db_data[86]", "db_data[87]",
  "db_data[88]", "db_data[89]", "db_data[90]", "db_data[91]", "db_data[92]",
  "db_data[93]", "db_data[94]", "db_data[95]", "db_data[96]", "db_data[97]",
  "db_data[98]", "db_data[99]", "db_data[100]", "db_data[101]",
  "db_data[102]", "db_data[103]", "db_data[104]", "db_data[105]",
  "db_data[106]", "db_data[107]", "db_data[108]", "db_data[109]",
  "db_data[110]", "db_data[111]", "db_data[112]", "db_data[113]",
  "db_data[114]", "db_data[115]", "db_data[116]", "db_data[117]",
  "db_data[118]", "db_data[119]", "db_data[120]", "db_data[121]",
  "db_data[122]", "db_data[123]", "db_data[124]", "db_data[125]",
  "db_data[126]", "db_data[127]"
]
reason = "doorbell bits that no kind uses: the low address bits that posts and frees ignore and transmit batches keep 64-byte aligned, and the gaps between the queue, block number and count fields"

[[allow]]
what = "unread_input"
names = [
  "rx_empty"
]
reason = "the packet buffer gives a length that agrees with the beats and rx_empty, so the receive path counts bytes from rx_length alone"

# Hand-off views
# make views builds them from the database of the run into build/views, and
# make views-update copies the committed ones into views/.
[[rebuilt]]
committed = "views/pdma.lef"
built = "build/views/pdma.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"

[[rebuilt]]
committed = "views/sdc/*"
built = "build/views/sdc/*"

[[rebuilt]]
committed = "views/pdma_pin_order.txt"
built = "build/views/pdma_pin_order.txt"

[[rebuilt]]
committed = "views/checksums.txt"
built = "build/views/checksums.txt"

# Each fix of release 1.2 taken out again
[[fault]]
name = "payload_size_live"
patch = "tests/faults/payload_size_live.patch"
fails = "bench:run/test=latency,then=cx_block_bypass,then2=wr_payload_change"

[[fault]]
name = "read_size_live"
patch = "tests/faults/read_size_live.patch"
fails = "bench:run/test=tx_cases,then=cx_no_spacing,then2=tx_read_size_change"

[[fault]]
name = "clear_waits_for_enables"
patch = "tests/faults/clear_waits_for_enables.patch"
fails = "bench:run/test=reset_host,then=cx_no_spacing_unchecked,then2=power_up_enable_set"

[[fault]]
name = "no_start_hold"
patch = "tests/faults/no_start_hold.patch"
fails = "bench:run/test=rx_drops,then=rx_burst,then2=rx_ring_hold"

[[fault]]
name = "hit_start_hold"
patch = "tests/faults/hit_start_hold.patch"
fails = "bench:run/test=rx_chain,then=rx_refill,then2=rx_ring_rate"
