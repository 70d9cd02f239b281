// Receive side: allocation engines, block rings, reclaim unit and write builder
module pdma_rx #(
  parameter int NUM_ENGINES = 16
) (
  input  logic clk,
  input  logic rst,

  // receive packets
  input  logic rx_valid,
  output logic rx_ready,
  input  logic [511:0] rx_data,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [5:0] rx_empty,
  input  logic [5:0] rx_queue,
  input  logic [12:0] rx_length,

  // write lane
  output logic wr_valid,
  input  logic wr_ready,
  output logic [511:0] wr_data,
  output logic [127:0] wr_header,
  output logic wr_sop,
  output logic wr_eop,
  output logic [5:0] wr_empty,

  // block post doorbell
  input  logic post_valid,
  output logic post_ready,
  input  logic [5:0] post_queue,
  input  logic [3:0] post_block,
  input  logic [51:0] post_addr,

  // buffer free doorbell
  input  logic free_valid,
  output logic free_ready,
  input  logic [5:0] free_queue,
  input  logic [3:0] free_block,
  input  logic [51:0] free_addr,
  input  logic [4:0] free_count,

  // configuration
  input  logic rx_enable,
  input  logic [1:0] buffer_size,
  input  logic [1:0] max_payload,

  // events
  output logic ev_rx_packet,
  output logic ev_drop_length,
  output logic ev_drop_buffer,
  output logic ev_ring_overflow
);

  localparam int BEATS = 5;
  localparam int PACKETS = 4;

  logic beat_write;
  logic start;
  logic [$clog2(BEATS+1)-1:0] beats_held;
  logic beat_discard;
  logic [$clog2(PACKETS+1)-1:0] packets_held;
  logic [1:0] packets_in_stages;
  logic writeback_full;
  logic start_hold;

  logic stage1_valid;
  logic [5:0] stage1_queue;
  logic stage1_miss;
  logic [3:0] lookup_head;
  logic [4:0] lookup_count;
  logic bind_read_valid;
  logic [5:0] bind_read_queue;
  logic [3:0] bind_read_slot;
  logic [51:0] bind_read_block;
  logic request_ready;
  logic [5:0] request_held_queue;
  logic request_valid;
  logic [5:0] request_queue;
  logic [3:0] request_slot;
  logic read_valid;
  logic read_block_valid;
  logic [5:0] read_queue;
  logic [3:0] read_slot;
  logic [51:0] read_block;
  logic append_valid;
  logic [5:0] append_queue;
  logic [3:0] append_slot;
  logic [51:0] append_block;
  logic pop_valid;
  logic [5:0] pop_queue;
  logic [3:0] pop_slot;

  logic return_valid;
  logic return_ready;
  logic [5:0] return_queue;
  logic [3:0] return_block;
  logic [51:0] return_addr;

  logic packet_valid;
  logic packet_accept;
  logic [55:0] packet_buffer;
  logic [55:0] packet_next;
  logic [12:0] packet_length;
  logic [5:0] packet_queue;

  pdma_rx_input #(
    .BEATS(BEATS),
    .PACKETS(PACKETS)
  ) u_input (
    .clk(clk),
    .rst(rst),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_sop(rx_sop),
    .rx_eop(rx_eop),
    .beats_held(beats_held),
    .beat_discard(beat_discard),
    .packets_held(packets_held),
    .packets_in_stages(packets_in_stages),
    .writeback_full(writeback_full),
    .start_hold(start_hold),
    .beat_write(beat_write),
    .start(start)
  );

  pdma_rx_alloc #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_alloc (
    .clk(clk),
    .rst(rst),
    .start(start),
    .start_queue(rx_queue),
    .start_length(rx_length),
    .rx_enable(rx_enable),
    .buffer_size(buffer_size),
    .stage1_valid(stage1_valid),
    .stage1_queue(stage1_queue),
    .stage1_miss(stage1_miss),
    .lookup_head(lookup_head),
    .lookup_count(lookup_count),
    .bind_read_valid(bind_read_valid),
    .bind_read_queue(bind_read_queue),
    .bind_read_slot(bind_read_slot),
    .bind_read_block(bind_read_block),
    .request_ready(request_ready),
    .request_held_queue(request_held_queue),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_slot(request_slot),
    .read_valid(read_valid),
    .read_block_valid(read_block_valid),
    .read_queue(read_queue),
    .read_slot(read_slot),
    .read_block(read_block),
    .append_valid(append_valid),
    .append_queue(append_queue),
    .append_slot(append_slot),
    .append_block(append_block),
    .pop_valid(pop_valid),
    .pop_queue(pop_queue),
    .pop_slot(pop_slot),
    .packet_valid(packet_valid),
    .packet_accept(packet_accept),
    .packet_buffer(packet_buffer),
    .packet_next(packet_next),
    .packet_length(packet_length),
    .packet_queue(packet_queue),
    .ev_rx_packet(ev_rx_packet),
    .ev_drop_length(ev_drop_length),
    .ev_drop_buffer(ev_drop_buffer),
    .writeback_full(writeback_full),
    .packets_in_stages(packets_in_stages)
  );

  pdma_rx_rings u_rings (
    .clk(clk),
    .rst(rst),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_queue(post_queue),
    .post_block(post_block),
    .post_addr(post_addr),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_queue(return_queue),
    .return_block(return_block),
    .return_addr(return_addr),
    .stage1_valid(stage1_valid),
    .stage1_queue(stage1_queue),
    .stage1_miss(stage1_miss),
    .lookup_head(lookup_head),
    .lookup_count(lookup_count),
    .bind_read_valid(bind_read_valid),
    .bind_read_queue(bind_read_queue),
    .bind_read_slot(bind_read_slot),
    .bind_read_block(bind_read_block),
    .request_ready(request_ready),
    .request_held_queue(request_held_queue),
    .request_valid(request_valid),
    .request_queue(request_queue),
    .request_slot(request_slot),
    .read_valid(read_valid),
    .read_block_valid(read_block_valid),
    .read_queue(read_queue),
    .read_slot(read_slot),
    .read_block(read_block),
    .append_valid(append_valid),
    .append_queue(append_queue),
    .append_slot(append_slot),
    .append_block(append_block),
    .pop_valid(pop_valid),
    .pop_queue(pop_queue),
    .pop_slot(pop_slot),
    .start_hold(start_hold),
    .ev_ring_overflow(ev_ring_overflow)
  );

  pdma_rx_reclaim u_reclaim (
    .clk(clk),
    .rst(rst),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_queue(free_queue),
    .free_block(free_block),
    .free_addr(free_addr),
    .free_count(free_count),
    .buffer_size(buffer_size),
    .return_valid(return_valid),
    .return_ready(return_ready),
    .return_queue(return_queue),
    .return_block(return_block),
    .return_addr(return_addr)
  );

  pdma_write_builder #(
    .BEATS(BEATS),
    .PACKETS(PACKETS)
  ) u_builder (
    .clk(clk),
    .rst(rst),
    .beat_write(beat_write),
    .beat_data(rx_data),
    .beat_last(rx_eop),
    .beats_held(beats_held),
    .beat_discard(beat_discard),
    .packet_valid(packet_valid),
    .packet_accept(packet_accept),
    .packet_buffer(packet_buffer),
    .packet_next(packet_next),
    .packet_length(packet_length),
    .packet_queue(packet_queue),
    .packets_held(packets_held),
    .max_payload(max_payload),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_header(wr_header),
    .wr_sop(wr_sop),
    .wr_eop(wr_eop),
    .wr_empty(wr_empty)
  );

endmodule
