// Receive port handshake and packet framing
module pdma_rx_input #(
  parameter int BEATS = 8,
  parameter int PACKETS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic rx_valid,
  output logic rx_ready,
  input  logic rx_sop,
  input  logic rx_eop,
  input  logic [$clog2(BEATS+1)-1:0] beats_held,
  input  logic beat_discard,
  input  logic [$clog2(PACKETS+1)-1:0] packets_held,
  input  logic [1:0] packets_in_stages,
  input  logic writeback_full,
  input  logic start_hold,
  output logic beat_write,
  output logic start
);

  logic in_packet;
  logic continuing;
  logic beat_room;
  logic packet_room;
  logic start_room;

  assign beat_write = rx_valid & rx_ready;
  assign start = beat_write & rx_sop;
  assign continuing = beat_write ? ~rx_eop : in_packet;

  // rx_ready rises only when the next beat is sure to find room, and a possible
  // packet start also a write-back entry and a place among the decisions. No start
  // is taken in the cycle after another, which keeps the table port free for the
  // first one's pointer read.
  //
  // A beat sent to the write lane this cycle still counts as held, to keep wr_ready
  // out of rx_ready. That costs an accepted packet one rx cycle, which its link header
  // takes from the lane anyway. A discarded beat counts as gone, because a dropped
  // packet must keep full rate.
  //
  // A ring access that waits for binding reads (start_hold) also keeps the next start
  // out, so that binding cannot hold a ring memory for ever. Like the other start
  // rules, it acts only between packets.
  assign beat_room = beat_discard
                   | (beat_write ? (32'(beats_held) < BEATS - 1) : (32'(beats_held) < BEATS));
  assign packet_room = 32'(packets_held) + 32'(packets_in_stages) < PACKETS;
  assign start_room = ~start & ~writeback_full & packet_room & ~start_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_ready <= 1'b0;
      in_packet <= 1'b0;
    end else begin
      rx_ready <= beat_room & (continuing | start_room);
      in_packet <= continuing;
    end
  end

endmodule
