// A completion beat passes the input register, the tag table read and the route
// stage, which sends descriptor beats to the staging queue of the store and
// packet beats to the transmit output with their sequence number and offset.
// The route stage also counts the ended parts in the packet's slot, drops the
// beats of a failed packet and closes it with an abort beat. The three stages
// stall together, and we register cpl_ready as the stall decision of the next cycle.
module pdma_cpl_parser (
  input  logic clk,
  input  logic rst,
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic [127:0] cpl_header,
  input  logic cpl_sop,
  input  logic cpl_eop,
  input  logic [5:0] cpl_empty,
  output logic [6:0] read_tag,
  input  logic [63:0] read_entry,
  input  logic lookup_busy,
  input  logic queued_head_valid,
  input  logic [6:0] queued_head_tag,
  input  logic queued_skid_valid,
  input  logic [6:0] queued_skid_tag,
  output logic release_valid,
  output logic [6:0] release_tag,
  output logic [5:0] slot,
  input  logic slot_last,
  input  logic slot_error,
  output logic slot_update,
  output logic slot_update_error,
  output logic store_push,
  output logic store_marker,
  output logic [5:0] store_word,
  output logic [3:0] store_count,
  output logic store_single,
  output logic [511:0] store_data,
  input  logic store_room_two_words_next,
  output logic out_push,
  output logic out_push_hint,
  output logic [511:0] out_data,
  output logic [7:0] out_seq,
  output logic [11:0] out_offset,
  output logic [6:0] out_bytes,
  output logic out_last,
  output logic out_abort,
  input  logic out_room_next,
  output logic ev_tx_packet,
  output logic ev_tx_abort,
  output logic ev_cpl_error,
  output logic ev_cpl_unexpected
);

  logic advance;
  logic accept;

  logic input_valid;
  logic [511:0] input_data;
  logic input_sop;
  logic input_eop;
  logic [5:0] input_empty;
  logic input_final;
  logic input_error;
  logic [11:0] input_offset;
  logic input_queued;
  logic input_expected;
  logic input_ends;
  logic input_releasing;
  logic held_expected;

  logic lookup_valid;
  logic [511:0] lookup_data;
  logic lookup_sop;
  logic lookup_error;
  logic lookup_ends;
  logic lookup_expected;
  logic lookup_release;
  logic [6:0] lookup_tag;
  logic [11:0] lookup_offset;
  logic [6:0] lookup_bytes;
  logic lookup_two_words;
  logic entry_held;
  logic [63:0] entry_hold;
  logic [63:0] entry;

  logic route_valid;
  logic [511:0] route_data;
  logic route_sop;
  logic route_error;
  logic route_ends;
  logic route_expected;
  logic [11:0] route_offset;
  logic [6:0] route_bytes;
  logic route_two_words;
  logic route_packet;
  logic [7:0] route_seq;
  logic [11:0] route_part_offset;
  logic [5:0] route_word;
  logic [3:0] route_mark_count;
  logic route_live;
  logic route_needs_out;
  logic route_needs_two_words;
  logic packet_done;
  logic failed;

  logic next_valid;
  logic next_expected;
  logic next_packet;
  logic next_error;
  logic next_two_words;
  logic next_needs_out;
  logic next_needs_two_words;
  logic advance_next;
  logic next_ends;
  logic next_store_push;

  // input register
  assign accept = cpl_valid & cpl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else if (advance) begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= cpl_data;
      input_sop <= cpl_sop;
      input_eop <= cpl_eop;
      input_empty <= cpl_empty;
      if (cpl_sop) begin
        read_tag <= cpl_header[6:0];
        input_final <= cpl_header[7];
        input_error <= cpl_header[10:8] != 3'd0;
        input_offset <= cpl_header[27:16];
      end else begin
        input_offset <= input_offset + 12'd64;
      end
    end
  end

  // outstanding check
  assign input_queued = (queued_head_valid & queued_head_tag == read_tag) | (queued_skid_valid & queued_skid_tag == read_tag);
  assign input_releasing = lookup_valid & lookup_release & lookup_tag == read_tag;
  assign input_expected = input_sop ? (lookup_busy & ~input_queued & ~input_releasing) : held_expected;
  assign input_ends = input_eop & (input_final | input_error);

  // The tag is freed as its last beat leaves the lookup stage. A beat in the
  // input stage with the same tag is unexpected, although the tag is still busy.
  assign release_valid = advance & lookup_valid & lookup_release;
  assign release_tag = lookup_tag;

  always_ff @(posedge clk) begin
    if (advance & input_valid & input_sop) begin
      held_expected <= input_expected;
    end
  end

  // tag table read
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else if (advance) begin
      lookup_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      lookup_data <= input_data;
      lookup_sop <= input_sop;
      lookup_error <= input_error;
      lookup_ends <= input_ends;
      lookup_expected <= input_expected;
      lookup_release <= input_expected & input_ends;
      lookup_tag <= read_tag;
      lookup_offset <= input_offset;
      lookup_bytes <= input_eop ? 7'd64 - {1'b0, input_empty} : 7'd64;
      lookup_two_words <= ~input_eop | input_empty < 6'd32;
    end
  end

  // The table reads again in every cycle, so we keep its output while the stages stall.
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_held <= 1'b0;
    end else begin
      entry_held <= ~advance;
    end
  end

  always_ff @(posedge clk) begin
    if (~entry_held) begin
      entry_hold <= read_entry;
    end
  end

  assign entry = entry_held ? entry_hold : read_entry;

  // route stage
  always_ff @(posedge clk) begin
    if (rst) begin
      route_valid <= 1'b0;
    end else if (advance) begin
      route_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      route_data <= lookup_data;
      route_sop <= lookup_sop;
      route_error <= lookup_error;
      route_ends <= lookup_ends;
      route_expected <= lookup_expected;
      route_offset <= lookup_offset;
      route_bytes <= lookup_bytes;
      route_two_words <= lookup_two_words;
      route_packet <= entry[63];
      route_seq <= entry[7:0];
      route_part_offset <= entry[19:8];
      route_word <= entry[5:0];
      route_mark_count <= entry[9:6];
    end
  end

  assign route_live = route_valid & route_expected;
  assign route_needs_out = route_live & route_packet;
  assign route_needs_two_words = route_live & ~route_packet & ~route_error & route_two_words;

  // packet beats
  assign slot = route_seq[5:0];
  assign packet_done = route_ends & slot_last;
  assign failed = slot_error | route_error;

  assign out_push = out_push_hint & (packet_done | ~failed);
  assign out_data = route_data;
  assign out_seq = route_seq;
  assign out_abort = packet_done & failed;
  assign out_last = packet_done;
  assign out_bytes = out_abort ? 7'd0 : route_bytes;
  assign out_offset = route_part_offset + route_offset;

  assign slot_update = out_push_hint & route_ends;
  assign slot_update_error = route_error;

  // descriptor beats and error markers
  assign store_marker = route_error;
  assign store_word = route_error ? route_word : route_word + route_offset[10:5];
  assign store_count = route_error ? route_mark_count : {3'd0, route_two_words} + 4'd1;
  assign store_single = route_bytes[4];
  assign store_data = route_data;

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_tx_packet <= 1'b0;
      ev_tx_abort <= 1'b0;
      ev_cpl_error <= 1'b0;
      ev_cpl_unexpected <= 1'b0;
    end else begin
      ev_tx_packet <= out_push & packet_done & ~failed;
      ev_tx_abort <= out_push & packet_done & failed;
      ev_cpl_error <= advance & route_live & route_sop & route_error;
      ev_cpl_unexpected <= advance & route_valid & ~route_expected & route_sop;
    end
  end

  // We register the stall decision, since it enables every stage register, and
  // compute it for the next cycle from the next state of the route stage and
  // the room that the output and the staging queue will have. cpl_ready is the
  // same decision, and the two push strobes are registered with it for their
  // fanout into the output and staging registers.
  assign next_valid = advance ? lookup_valid : route_valid;
  assign next_expected = advance ? lookup_expected : route_expected;
  assign next_packet = advance ? entry[63] : route_packet;
  assign next_error = advance ? lookup_error : route_error;
  assign next_two_words = advance ? lookup_two_words : route_two_words;
  assign next_ends = advance ? lookup_ends : route_ends;
  assign next_store_push = next_valid & next_expected & ~next_packet & (~next_error | next_ends);
  assign next_needs_out = next_valid & next_expected & next_packet;
  assign next_needs_two_words = next_valid & next_expected & ~next_packet & ~next_error & next_two_words;

  assign advance_next = ~(next_needs_out & ~out_room_next) & ~(next_needs_two_words & ~store_room_two_words_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b1;
      cpl_ready <= 1'b0;
      out_push_hint <= 1'b0;
      store_push <= 1'b0;
    end else begin
      advance <= advance_next;
      cpl_ready <= advance_next;
      out_push_hint <= advance_next & next_needs_out;
      store_push <= advance_next & next_store_push;
    end
  end

endmodule
