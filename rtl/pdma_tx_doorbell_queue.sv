// Transmit doorbell queue of 16 entries
module pdma_tx_doorbell_queue (
  input  logic clk,
  input  logic rst,
  input  logic txdb_valid,
  output logic txdb_ready,
  input  logic [57:0] txdb_addr,
  input  logic [4:0] txdb_count,
  output logic head_valid,
  output logic [57:0] head_addr,
  output logic [4:0] head_count,
  input  logic pop,
  output logic ev_db_overflow
);

  localparam int DEPTH = 16;

  logic arrived;
  logic [57:0] arrived_addr;
  logic [4:0] arrived_count;
  logic [57:0] entry_addr [DEPTH];
  logic [4:0] entry_count [DEPTH];
  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [4:0] used;
  logic full;
  logic push;

  // input register
  always_ff @(posedge clk) begin
    if (rst) begin
      txdb_ready <= 1'b0;
      arrived <= 1'b0;
    end else begin
      txdb_ready <= 1'b1;
      arrived <= txdb_valid & txdb_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (txdb_valid & txdb_ready) begin
      arrived_addr <= txdb_addr;
      arrived_count <= txdb_count;
    end
  end

  // The head stays queued until its last read part is issued, which keeps the
  // count equal to the doorbells not yet consumed for the overflow check.
  assign full = used == 5'd16;
  assign push = arrived & ~full;
  assign head_valid = used != 5'd0;
  assign head_addr = entry_addr[read_index];
  assign head_count = entry_count[read_index];

  always_ff @(posedge clk) begin
    if (push) begin
      entry_addr[write_index] <= arrived_addr;
      entry_count[write_index] <= arrived_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      read_index <= 4'd0;
      used <= 5'd0;
      ev_db_overflow <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (pop) begin
        read_index <= read_index + 4'd1;
      end
      used <= used + {4'd0, push} - {4'd0, pop};
      ev_db_overflow <= arrived & full;
    end
  end

endmodule
