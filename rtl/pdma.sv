// Host packet-DMA engine between the PCIe controller (north) and the packet buffer (south).
// Receive packets get a buffer address from the allocation engines and leave as memory
// writes that end with a link header; transmit doorbells start batched descriptor reads
// and packet reads, whose completions go to the packet buffer. The top level only wires
// the units and holds every stream handshake low while the host logic is in reset.
module pdma #(
  parameter int NUM_ENGINES = 8
) (
  // clocks, resets and test
  input  logic clk_g5,
  input  logic clk_g4,
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic rate_sel,
  input  logic clk_rst_n,
  input  logic host_rst_n,
  input  logic cfg_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  output logic host_clk_north,
  output logic host_clk_south,

  // receive packets
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [511:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [5:0] rx_empty,
  input  logic [5:0] rx_queue,
  input  logic [12:0] rx_length,

  // write requests
  output logic wr_valid,
  input  logic wr_ready,
  output logic [511:0] wr_data,
  output logic [127:0] wr_header,
  output logic wr_sop,
  output logic wr_eop,
  output logic [5:0] wr_empty,

  // read requests
  output logic rd_valid,
  input  logic rd_ready,
  output logic [127:0] rd_header,

  // completions
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic [127:0] cpl_header,
  input  logic cpl_sop,
  input  logic cpl_eop,
  input  logic [5:0] cpl_empty,

  // doorbells
  input  logic db_valid,
  output logic db_ready,
  input  logic [1:0] db_addr,
  input  logic [127:0] db_data,

  // transmit data
  output logic tx_valid,
  input  logic tx_ready,
  output logic [511:0] tx_data,
  output logic [7:0] tx_seq,
  output logic [11:0] tx_offset,
  output logic [6:0] tx_bytes,
  output logic tx_last,
  output logic tx_abort,
  input  logic tx_credit,

  // register port
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata
);

  logic host_clk;
  logic cfg_tree_clk;
  logic host_hold;
  logic host_rst;
  logic cfg_rst;

  // clocks and resets
  pdma_clocks u_clocks (
    .clk_g5(clk_g5),
    .clk_g4(clk_g4),
    .cfg_clk(cfg_clk),
    .scan_clk(scan_clk),
    .rate_sel(rate_sel),
    .clk_rst_n(clk_rst_n),
    .host_rst_n(host_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .test_mode(test_mode),
    .host_clk(host_clk),
    .cfg_tree_clk(cfg_tree_clk),
    .host_clk_north(host_clk_north),
    .host_clk_south(host_clk_south),
    .host_hold(host_hold),
    .host_rst(host_rst),
    .cfg_rst(cfg_rst)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // handshakes held low in reset
  logic rx_valid_held;
  logic rx_ready_unit;
  logic wr_valid_unit;
  logic wr_ready_held;
  logic rd_valid_unit;
  logic rd_ready_held;
  logic cpl_valid_held;
  logic cpl_ready_unit;
  logic db_valid_held;
  logic db_ready_unit;
  logic tx_valid_unit;
  logic tx_ready_held;
  logic tx_credit_held;

  assign rx_valid_held = rx_valid & ~host_hold;
  assign rx_ready = rx_ready_unit & ~host_hold;
  assign wr_valid = wr_valid_unit & ~host_hold;
  assign wr_ready_held = wr_ready & ~host_hold;
  assign rd_valid = rd_valid_unit & ~host_hold;
  assign rd_ready_held = rd_ready & ~host_hold;
  assign cpl_valid_held = cpl_valid & ~host_hold;
  assign cpl_ready = cpl_ready_unit & ~host_hold;
  assign db_valid_held = db_valid & ~host_hold;
  assign db_ready = db_ready_unit & ~host_hold;
  assign tx_valid = tx_valid_unit & ~host_hold;
  assign tx_ready_held = tx_ready & ~host_hold;
  assign tx_credit_held = tx_credit & ~host_hold;

  // doorbell dispatch
  logic post_valid;
  logic post_ready;
  logic [5:0] post_queue;
  logic [3:0] post_block;
  logic [51:0] post_addr;
  logic free_valid;
  logic free_ready;
  logic [5:0] free_queue;
  logic [3:0] free_block;
  logic [51:0] free_addr;
  logic [4:0] free_count;
  logic txdb_valid;
  logic txdb_ready;
  logic [57:0] txdb_addr;
  logic [4:0] txdb_count;
  logic ev_bad_doorbell;

  pdma_doorbell u_doorbell (
    .clk(host_clk),
    .rst(host_rst),
    .db_valid(db_valid_held),
    .db_ready(db_ready_unit),
    .db_addr(db_addr),
    .db_data(db_data),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_queue(post_queue),
    .post_block(post_block),
    .post_addr(post_addr),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_queue(free_queue),
    .free_block(free_block),
    .free_addr(free_addr),
    .free_count(free_count),
    .txdb_valid(txdb_valid),
    .txdb_ready(txdb_ready),
    .txdb_addr(txdb_addr),
    .txdb_count(txdb_count),
    .ev_bad_doorbell(ev_bad_doorbell)
  );

  // configuration and events
  logic rx_enable;
  logic tx_enable;
  logic [1:0] buffer_size;
  logic [1:0] max_payload;
  logic [2:0] max_read;
  logic ev_rx_packet;
  logic ev_drop_length;
  logic ev_drop_buffer;
  logic ev_ring_overflow;
  logic ev_db_consumed;
  logic ev_db_overflow;
  logic ev_tx_packet;
  logic ev_tx_abort;
  logic ev_cpl_error;
  logic ev_cpl_unexpected;
  logic ev_bad_descriptor;
  logic [7:0] credits;

  // receive side
  pdma_rx #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_rx (
    .clk(host_clk),
    .rst(host_rst),
    .rx_valid(rx_valid_held),
    .rx_ready(rx_ready_unit),
    .rx_data(rx_data),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .rx_empty(rx_empty),
    .rx_queue(rx_queue),
    .rx_length(rx_length),
    .wr_valid(wr_valid_unit),
    .wr_ready(wr_ready_held),
    .wr_data(wr_data),
    .wr_header(wr_header),
    .wr_sop(wr_sop),
    .wr_eop(wr_eop),
    .wr_empty(wr_empty),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_queue(post_queue),
    .post_block(post_block),
    .post_addr(post_addr),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_queue(free_queue),
    .free_block(free_block),
    .free_addr(free_addr),
    .free_count(free_count),
    .rx_enable(rx_enable),
    .buffer_size(buffer_size),
    .max_payload(max_payload),
    .ev_rx_packet(ev_rx_packet),
    .ev_drop_length(ev_drop_length),
    .ev_drop_buffer(ev_drop_buffer),
    .ev_ring_overflow(ev_ring_overflow)
  );

  // transmit side
  pdma_tx u_tx (
    .clk(host_clk),
    .rst(host_rst),
    .txdb_valid(txdb_valid),
    .txdb_ready(txdb_ready),
    .txdb_addr(txdb_addr),
    .txdb_count(txdb_count),
    .rd_valid(rd_valid_unit),
    .rd_ready(rd_ready_held),
    .rd_header(rd_header),
    .cpl_valid(cpl_valid_held),
    .cpl_ready(cpl_ready_unit),
    .cpl_data(cpl_data),
    .cpl_header(cpl_header),
    .cpl_sop(cpl_sop),
    .cpl_eop(cpl_eop),
    .cpl_empty(cpl_empty),
    .tx_valid(tx_valid_unit),
    .tx_ready(tx_ready_held),
    .tx_data(tx_data),
    .tx_seq(tx_seq),
    .tx_offset(tx_offset),
    .tx_bytes(tx_bytes),
    .tx_last(tx_last),
    .tx_abort(tx_abort),
    .tx_credit(tx_credit_held),
    .tx_enable(tx_enable),
    .max_read(max_read),
    .ev_db_consumed(ev_db_consumed),
    .ev_db_overflow(ev_db_overflow),
    .ev_tx_packet(ev_tx_packet),
    .ev_tx_abort(ev_tx_abort),
    .ev_cpl_error(ev_cpl_error),
    .ev_cpl_unexpected(ev_cpl_unexpected),
    .ev_bad_descriptor(ev_bad_descriptor),
    .credits(credits)
  );

  // register port and registers
  logic reg_req;
  logic reg_write;
  logic [5:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;

  pdma_cfg_port u_cfg_port (
    .cfg_clk(cfg_tree_clk),
    .cfg_rst(cfg_rst),
    .host_clk(host_clk),
    .host_rst(host_rst),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  pdma_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .clk(host_clk),
    .rst(host_rst),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .ev_rx_packet(ev_rx_packet),
    .ev_drop_length(ev_drop_length),
    .ev_drop_buffer(ev_drop_buffer),
    .ev_ring_overflow(ev_ring_overflow),
    .ev_db_consumed(ev_db_consumed),
    .ev_db_overflow(ev_db_overflow),
    .ev_tx_packet(ev_tx_packet),
    .ev_tx_abort(ev_tx_abort),
    .ev_cpl_error(ev_cpl_error),
    .ev_cpl_unexpected(ev_cpl_unexpected),
    .ev_bad_descriptor(ev_bad_descriptor),
    .ev_bad_doorbell(ev_bad_doorbell),
    .credits(credits),
    .rx_enable(rx_enable),
    .tx_enable(tx_enable),
    .buffer_size(buffer_size),
    .max_payload(max_payload),
    .max_read(max_read)
  );

endmodule
