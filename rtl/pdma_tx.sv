// Transmit doorbells queue for the batch reader, whose reads fill the descriptor
// store. The packet reader turns stored descriptors into packet reads, and both
// kinds of read share the read lane and the 128 tags through the request arbiter.
// The completion parser looks up the tag of every beat and sends the beat to the
// descriptor store or to the transmit output.
module pdma_tx (
  input  logic clk,
  input  logic rst,
  input  logic txdb_valid,
  output logic txdb_ready,
  input  logic [57:0] txdb_addr,
  input  logic [4:0] txdb_count,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [127:0] rd_header,
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [511:0] cpl_data,
  input  logic [127:0] cpl_header,
  input  logic cpl_sop,
  input  logic cpl_eop,
  input  logic [5:0] cpl_empty,
  output logic tx_valid,
  input  logic tx_ready,
  output logic [511:0] tx_data,
  output logic [7:0] tx_seq,
  output logic [11:0] tx_offset,
  output logic [6:0] tx_bytes,
  output logic tx_last,
  output logic tx_abort,
  input  logic tx_credit,
  input  logic tx_enable,
  input  logic [2:0] max_read,
  output logic ev_db_consumed,
  output logic ev_db_overflow,
  output logic ev_tx_packet,
  output logic ev_tx_abort,
  output logic ev_cpl_error,
  output logic ev_cpl_unexpected,
  output logic ev_bad_descriptor,
  output logic [7:0] credits
);

  // configuration
  logic enable;
  logic [2:0] read_size;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      read_size <= 3'd0;
    end else begin
      enable <= tx_enable;
      read_size <= max_read;
    end
  end

  // doorbell queue
  logic doorbell_valid;
  logic [57:0] doorbell_addr;
  logic [4:0] doorbell_count;
  logic doorbell_pop;

  pdma_tx_doorbell_queue u_doorbells (
    .clk(clk),
    .rst(rst),
    .txdb_valid(txdb_valid),
    .txdb_ready(txdb_ready),
    .txdb_addr(txdb_addr),
    .txdb_count(txdb_count),
    .head_valid(doorbell_valid),
    .head_addr(doorbell_addr),
    .head_count(doorbell_count),
    .pop(doorbell_pop),
    .ev_db_overflow(ev_db_overflow)
  );

  // batch reads
  logic [6:0] free_words;
  logic reserve;
  logic [3:0] reserve_words;
  logic [5:0] reserve_base;
  logic batch_valid;
  logic [63:0] batch_addr;
  logic [12:0] batch_bytes;
  logic [63:0] batch_entry;
  logic batch_accept;

  pdma_tx_batch_reader u_batches (
    .clk(clk),
    .rst(rst),
    .max_read(read_size),
    .head_valid(doorbell_valid),
    .head_addr(doorbell_addr),
    .head_count(doorbell_count),
    .pop(doorbell_pop),
    .free_words(free_words),
    .reserve(reserve),
    .reserve_words(reserve_words),
    .reserve_base(reserve_base),
    .part_valid(batch_valid),
    .part_addr(batch_addr),
    .part_bytes(batch_bytes),
    .part_entry(batch_entry),
    .part_accept(batch_accept),
    .ev_db_consumed(ev_db_consumed)
  );

  // descriptor store
  logic store_push;
  logic store_marker;
  logic [5:0] store_word;
  logic [3:0] store_count;
  logic store_single;
  logic [511:0] store_data;
  logic store_room_two_words_next;
  logic word_valid;
  logic [63:0] first_addr;
  logic [12:0] first_length;
  logic [63:0] second_addr;
  logic [12:0] second_length;
  logic word_single;
  logic word_skip;
  logic word_taken;

  pdma_tx_descriptor_store u_store (
    .clk(clk),
    .rst(rst),
    .free_words(free_words),
    .reserve(reserve),
    .reserve_words(reserve_words),
    .reserve_base(reserve_base),
    .push(store_push),
    .push_marker(store_marker),
    .push_word(store_word),
    .push_count(store_count),
    .push_single(store_single),
    .push_data(store_data),
    .room_two_words_next(store_room_two_words_next),
    .word_valid(word_valid),
    .first_addr(first_addr),
    .first_length(first_length),
    .second_addr(second_addr),
    .second_length(second_length),
    .word_single(word_single),
    .word_skip(word_skip),
    .word_taken(word_taken)
  );

  // packet reads
  logic [5:0] check_slot;
  logic check_advance;
  logic check_free;
  logic init_valid;
  logic [5:0] init_slot;
  logic [5:0] init_parts_minus_one;
  logic packet_valid;
  logic [63:0] packet_addr;
  logic [12:0] packet_bytes;
  logic [63:0] packet_entry;
  logic packet_accept;

  pdma_tx_packet_reader u_packets (
    .clk(clk),
    .rst(rst),
    .max_read(read_size),
    .tx_credit(tx_credit),
    .word_valid(word_valid),
    .first_addr(first_addr),
    .first_length(first_length),
    .second_addr(second_addr),
    .second_length(second_length),
    .word_single(word_single),
    .word_skip(word_skip),
    .word_taken(word_taken),
    .check_slot(check_slot),
    .check_advance(check_advance),
    .check_free(check_free),
    .init_valid(init_valid),
    .init_slot(init_slot),
    .init_parts_minus_one(init_parts_minus_one),
    .part_valid(packet_valid),
    .part_addr(packet_addr),
    .part_bytes(packet_bytes),
    .part_entry(packet_entry),
    .part_accept(packet_accept),
    .credits(credits),
    .ev_bad_descriptor(ev_bad_descriptor)
  );

  // tags and read lane
  logic tag_valid;
  logic [6:0] tag;
  logic allocate;
  logic [63:0] allocate_entry;
  logic queued_skid_valid;
  logic [6:0] queued_head_tag;
  logic [6:0] queued_skid_tag;
  logic [6:0] read_tag;
  logic [63:0] read_entry;
  logic lookup_busy;
  logic release_valid;
  logic [6:0] release_tag;

  pdma_read_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .batch_valid(batch_valid),
    .batch_addr(batch_addr),
    .batch_bytes(batch_bytes),
    .batch_entry(batch_entry),
    .batch_accept(batch_accept),
    .packet_valid(packet_valid),
    .packet_addr(packet_addr),
    .packet_bytes(packet_bytes),
    .packet_entry(packet_entry),
    .packet_accept(packet_accept),
    .tag_valid(tag_valid),
    .tag(tag),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_header(rd_header),
    .skid_valid(queued_skid_valid),
    .head_tag(queued_head_tag),
    .skid_tag(queued_skid_tag)
  );

  pdma_tx_tags u_tags (
    .clk(clk),
    .rst(rst),
    .candidate_valid(tag_valid),
    .candidate(tag),
    .allocate(allocate),
    .allocate_entry(allocate_entry),
    .lookup_tag(read_tag),
    .lookup_busy(lookup_busy),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .read_tag(read_tag),
    .read_entry(read_entry)
  );

  // packet slots
  logic [5:0] slot;
  logic slot_last;
  logic slot_error;
  logic slot_update;
  logic slot_update_error;
  logic finish_valid;

  assign finish_valid = tx_valid & tx_ready & tx_last;

  pdma_tx_slot_table u_slots (
    .clk(clk),
    .rst(rst),
    .check_slot(check_slot),
    .check_advance(check_advance),
    .check_free(check_free),
    .init_valid(init_valid),
    .init_slot(init_slot),
    .init_parts_minus_one(init_parts_minus_one),
    .lookup_slot(slot),
    .lookup_last(slot_last),
    .lookup_error(slot_error),
    .update_valid(slot_update),
    .update_error(slot_update_error),
    .finish_valid(finish_valid),
    .finish_slot(tx_seq[5:0])
  );

  // completions
  logic out_push;
  logic out_push_hint;
  logic [511:0] out_data;
  logic [7:0] out_seq;
  logic [11:0] out_offset;
  logic [6:0] out_bytes;
  logic out_last;
  logic out_abort;
  logic out_room_next;

  pdma_cpl_parser u_parser (
    .clk(clk),
    .rst(rst),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_header(cpl_header),
    .cpl_sop(cpl_sop),
    .cpl_eop(cpl_eop),
    .cpl_empty(cpl_empty),
    .read_tag(read_tag),
    .read_entry(read_entry),
    .lookup_busy(lookup_busy),
    .queued_head_valid(rd_valid),
    .queued_head_tag(queued_head_tag),
    .queued_skid_valid(queued_skid_valid),
    .queued_skid_tag(queued_skid_tag),
    .release_valid(release_valid),
    .release_tag(release_tag),
    .slot(slot),
    .slot_last(slot_last),
    .slot_error(slot_error),
    .slot_update(slot_update),
    .slot_update_error(slot_update_error),
    .store_push(store_push),
    .store_marker(store_marker),
    .store_word(store_word),
    .store_count(store_count),
    .store_single(store_single),
    .store_data(store_data),
    .store_room_two_words_next(store_room_two_words_next),
    .out_push(out_push),
    .out_push_hint(out_push_hint),
    .out_data(out_data),
    .out_seq(out_seq),
    .out_offset(out_offset),
    .out_bytes(out_bytes),
    .out_last(out_last),
    .out_abort(out_abort),
    .out_room_next(out_room_next),
    .ev_tx_packet(ev_tx_packet),
    .ev_tx_abort(ev_tx_abort),
    .ev_cpl_error(ev_cpl_error),
    .ev_cpl_unexpected(ev_cpl_unexpected)
  );

  // transmit output
  pdma_tx_output u_output (
    .clk(clk),
    .rst(rst),
    .push(out_push),
    .push_hint(out_push_hint),
    .push_data(out_data),
    .push_seq(out_seq),
    .push_offset(out_offset),
    .push_bytes(out_bytes),
    .push_last(out_last),
    .push_abort(out_abort),
    .room_next(out_room_next),
    .tx_valid(tx_valid),
    .tx_ready(tx_ready),
    .tx_data(tx_data),
    .tx_seq(tx_seq),
    .tx_offset(tx_offset),
    .tx_bytes(tx_bytes),
    .tx_last(tx_last),
    .tx_abort(tx_abort)
  );

endmodule
