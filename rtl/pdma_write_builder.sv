// Write builder: packet beats and decisions in, write requests out
//
// Beats wait in a small queue from the cycle they are accepted at rx, and each
// packet's decision joins them three cycles later. An accepted packet leaves as data
// requests of at most max_payload bytes from buffer + 64, beat for beat, and then as
// the 16-byte link header at the buffer base. A dropped packet's beats are discarded
// at one a cycle, also while the write lane is stalled, since they never reach it.
// max_payload may be written at any time, so a packet keeps the request size of its
// first beat to the end.
module pdma_write_builder #(
  parameter int BEATS = 8,
  parameter int PACKETS = 4
) (
  input  logic clk,
  input  logic rst,

  // beats from rx
  input  logic beat_write,
  input  logic [511:0] beat_data,
  input  logic beat_last,
  output logic [$clog2(BEATS+1)-1:0] beats_held,
  output logic beat_discard,

  // packet decisions
  input  logic packet_valid,
  input  logic packet_accept,
  input  logic [55:0] packet_buffer,
  input  logic [55:0] packet_next,
  input  logic [12:0] packet_length,
  input  logic [5:0] packet_queue,
  output logic [$clog2(PACKETS+1)-1:0] packets_held,

  input  logic [1:0] max_payload,

  // write lane
  output logic wr_valid,
  input  logic wr_ready,
  output logic [511:0] wr_data,
  output logic [127:0] wr_header,
  output logic wr_sop,
  output logic wr_eop,
  output logic [5:0] wr_empty
);

  localparam int BEAT_BITS = $clog2(BEATS);
  localparam int PACKET_BITS = $clog2(PACKETS);

  // beat queue
  logic [511:0] beat_store [BEATS];
  logic [BEATS-1:0] beat_store_last;
  logic [BEAT_BITS-1:0] beat_tail;
  logic [BEAT_BITS-1:0] beat_head;
  logic beat_available;
  logic [511:0] head_data;
  logic head_last;

  // packet queue
  logic packet_store_accept [PACKETS];
  logic [55:0] packet_store_buffer [PACKETS];
  logic [55:0] packet_store_next [PACKETS];
  logic [12:0] packet_store_length [PACKETS];
  logic [5:0] packet_store_queue [PACKETS];
  logic [PACKET_BITS-1:0] packet_tail;
  logic [PACKET_BITS-1:0] packet_head;
  logic packet_available;
  logic head_accept;
  logic [55:0] head_buffer;
  logic [55:0] head_next;
  logic [12:0] head_length;
  logic [5:0] head_queue;

  // progress through the packet at the head
  logic started;
  logic link_phase;
  logic [12:0] left_kept;
  logic [4:0] offset_kept;
  logic [2:0] request_beat_kept;
  logic [12:0] bytes_left;
  logic [4:0] beat_offset;
  logic [57:0] beat_address;
  logic [2:0] request_beat;
  logic [2:0] request_last_beat;
  logic [12:0] payload_bytes;
  logic [2:1] last_beat_kept;
  logic [9:7] payload_kept;
  logic [12:0] packet_payload;
  logic [12:0] request_bytes;
  logic request_end;

  logic lane_free;
  logic send_data;
  logic send_link;
  logic take_beat;
  logic take_packet;
  logic [127:0] link_header;

  // beat queue
  assign beat_available = beats_held != '0;
  assign head_data = beat_store[beat_head];
  assign head_last = beat_store_last[beat_head];

  always_ff @(posedge clk) begin
    if (beat_write) begin
      beat_store[beat_tail] <= beat_data;
      beat_store_last[beat_tail] <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_tail <= '0;
      beat_head <= '0;
      beats_held <= '0;
    end else begin
      if (beat_write) begin
        beat_tail <= (beat_tail == BEAT_BITS'(BEATS - 1)) ? '0 : beat_tail + 1'b1;
      end
      if (take_beat) begin
        beat_head <= (beat_head == BEAT_BITS'(BEATS - 1)) ? '0 : beat_head + 1'b1;
      end
      beats_held <= beats_held + beat_write - take_beat;
    end
  end

  // packet queue
  assign packet_available = packets_held != '0;
  assign head_accept = packet_store_accept[packet_head];
  assign head_buffer = packet_store_buffer[packet_head];
  assign head_next = packet_store_next[packet_head];
  assign head_length = packet_store_length[packet_head];
  assign head_queue = packet_store_queue[packet_head];

  always_ff @(posedge clk) begin
    if (packet_valid) begin
      packet_store_accept[packet_tail] <= packet_accept;
      packet_store_buffer[packet_tail] <= packet_buffer;
      packet_store_next[packet_tail] <= packet_next;
      packet_store_length[packet_tail] <= packet_length;
      packet_store_queue[packet_tail] <= packet_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_tail <= '0;
      packet_head <= '0;
      packets_held <= '0;
    end else begin
      if (packet_valid) begin
        packet_tail <= (packet_tail == PACKET_BITS'(PACKETS - 1)) ? '0 : packet_tail + 1'b1;
      end
      if (take_packet) begin
        packet_head <= (packet_head == PACKET_BITS'(PACKETS - 1)) ? '0 : packet_head + 1'b1;
      end
      packets_held <= packets_held + packet_valid - take_packet;
    end
  end

  // Data starts at buffer + 64, in 64-byte units. A buffer is aligned to its size,
  // so the offset within it is ORed into the base rather than added.
  assign bytes_left = started ? left_kept : head_length;
  assign beat_offset = started ? offset_kept : 5'd1;
  assign beat_address = {head_buffer, 2'b00} | {53'd0, beat_offset};
  assign request_beat = started ? request_beat_kept : 3'd0;

  // request size
  always_ff @(posedge clk) begin
    case (max_payload)
      2'd0: begin
        payload_bytes <= 13'd128;
        request_last_beat <= 3'd1;
      end
      2'd1: begin
        payload_bytes <= 13'd256;
        request_last_beat <= 3'd3;
      end
      default: begin
        payload_bytes <= 13'd512;
        request_last_beat <= 3'd7;
      end
    endcase
  end

  // Only the bits in which the sizes differ are held for the later beats.
  always_ff @(posedge clk) begin
    if (~started) begin
      payload_kept <= payload_bytes[9:7];
      last_beat_kept <= request_last_beat[2:1];
    end
  end

  assign packet_payload = started ? {3'd0, payload_kept, 7'd0} : payload_bytes;
  assign request_bytes = (bytes_left < packet_payload) ? bytes_left : packet_payload;

  // Every request size is two beats or more, so a packet's first beat ends a
  // request only as its last beat.
  assign request_end = head_last | (started & (request_beat_kept == {last_beat_kept, 1'b1}));

  // next lane beat
  assign lane_free = ~wr_valid | wr_ready;
  assign send_link = link_phase;
  assign send_data = ~link_phase & packet_available & beat_available & head_accept;
  assign beat_discard = ~link_phase & packet_available & beat_available & ~head_accept;
  assign take_beat = (lane_free & send_data) | beat_discard;
  assign take_packet = (lane_free & send_link) | (beat_discard & head_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      link_phase <= 1'b0;
    end else if (lane_free & send_link) begin
      started <= 1'b0;
      link_phase <= 1'b0;
    end else if (lane_free & send_data) begin
      started <= 1'b1;
      link_phase <= head_last;
    end else if (beat_discard) begin
      started <= ~head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_free & send_data) begin
      left_kept <= (bytes_left > 13'd64) ? bytes_left - 13'd64 : 13'd0;
      offset_kept <= beat_offset + 5'd1;
      request_beat_kept <= request_end ? 3'd0 : request_beat + 3'd1;
    end
  end

  // link header: next buffer, length, queue, and bit 0 of byte 11 set
  assign link_header = {32'd0, 8'h01, 2'b00, head_queue, 3'b000, head_length, head_next, 8'h00};

  // lane output register
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (lane_free) begin
      wr_valid <= send_link | send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_sop <= 1'b0;
      wr_eop <= 1'b0;
    end else if (lane_free) begin
      if (send_link) begin
        wr_data <= {384'd0, link_header};
        wr_header <= {51'd0, 13'd16, head_buffer, 8'h00};
        wr_sop <= 1'b1;
        wr_eop <= 1'b1;
        wr_empty <= 6'd48;
      end else begin
        wr_data <= head_data;
        wr_header <= {51'd0, request_bytes, beat_address, 6'd0};
        wr_sop <= send_data & (request_beat == 3'd0);
        wr_eop <= send_data & request_end;
        wr_empty <= head_last ? 6'd0 - head_length[5:0] : 6'd0;
      end
    end
  end

endmodule
