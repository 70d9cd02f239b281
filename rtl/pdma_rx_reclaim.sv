// Reclaim unit: freed-buffer counters per block, and block returns
//
// Each free doorbell adds its count to an 8-bit counter of the block, four to a word
// of the counter memory, by a read, an add and a write. Reads are issued at most
// every other cycle and never in a cycle that loads a write, so the only write a
// read can miss is that of the free just before it, which is taken from the memory's
// input registers instead. A counter that reaches the buffers of a block is cleared
// and the block goes back to its ring.
module pdma_rx_reclaim (
  input  logic clk,
  input  logic rst,

  // buffer free doorbell
  input  logic free_valid,
  output logic free_ready,
  input  logic [5:0] free_queue,
  input  logic [3:0] free_block,
  input  logic [51:0] free_addr,
  input  logic [4:0] free_count,
  input  logic [1:0] buffer_size,

  // block returns
  output logic return_valid,
  input  logic return_ready,
  output logic [5:0] return_queue,
  output logic [3:0] return_block,
  output logic [51:0] return_addr
);

  localparam int WORDS = 256;
  localparam int WAITING = 2;

  // a free on its way through the counter memory
  typedef struct packed {
    logic [5:0] queue;
    logic [3:0] block;
    logic [51:0] addr;
    logic [4:0] count;
  } free_t;

  logic held_valid;
  free_t held;
  logic held_next;
  logic issue;
  logic access_valid;
  free_t access;
  logic data_valid;
  free_t data;
  logic update_valid;
  free_t update;
  logic [31:0] update_word;

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_address;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [WORDS-1:0] word_valid;
  logic [31:0] data_word;
  logic [7:0] data_index;
  logic [7:0] update_index;

  logic [7:0] counter;
  logic [7:0] counter_sum;
  logic [4:0] per_block;
  logic block_full;
  logic [31:0] written_word;

  logic [1:0] waiting;
  logic [5:0] waiting_queue [WAITING];
  logic [3:0] waiting_block [WAITING];
  logic [51:0] waiting_addr [WAITING];
  logic waiting_head;
  logic waiting_tail;
  logic push;
  logic pull;

  // input register
  assign held_next = (held_valid & ~issue) | (free_valid & free_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      free_ready <= 1'b0;
    end else begin
      held_valid <= held_next;
      free_ready <= ~held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid & free_ready) begin
      held.queue <= free_queue;
      held.block <= free_block;
      held.addr <= free_addr;
      held.count <= free_count;
    end
  end

  // Every free in flight must find room for its return.
  assign issue = held_valid & ~access_valid & ~update_valid
    & ({1'b0, waiting} + {2'd0, data_valid} < 3'(WAITING));

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      data_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      data_valid <= access_valid;
      update_valid <= data_valid;
    end
  end

  // counter word, with the write of the previous free still in the input registers
  assign data_index = {data.queue, data.block[3:2]};

  always_comb begin
    if (ram_ce & ram_we & (ram_address == data_index)) begin
      data_word = ram_wdata;
    end else if (word_valid[data_index]) begin
      data_word = ram_rdata;
    end else begin
      data_word = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    access <= held;
    data <= access;
    update <= data;
    update_word <= data_word;
  end

  // add and compare
  assign update_index = {update.queue, update.block[3:2]};
  assign counter = update_word[update.block[1:0] * 8 +: 8];
  assign counter_sum = counter + {3'd0, update.count};

  always_ff @(posedge clk) begin
    per_block <= 5'd16 >> buffer_size;
  end

  assign block_full = counter_sum >= {3'd0, per_block};

  // We pick each byte with a constant index. Yosys turns a variable part-select on
  // the left into a shift by a negative amount, which Verilator gets wrong in the netlist.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (update.block[1:0] == 2'(i)) begin
        written_word[i*8 +: 8] = block_full ? 8'd0 : counter_sum;
      end else begin
        written_word[i*8 +: 8] = update_word[i*8 +: 8];
      end
    end
  end

  // counter memory port
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      word_valid <= '0;
    end else begin
      ram_ce <= issue | update_valid;
      ram_we <= update_valid;
      if (update_valid) begin
        word_valid[update_index] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      ram_address <= update_index;
    end else begin
      ram_address <= {held.queue, held.block[3:2]};
    end
    ram_wdata <= written_word;
  end

  pdma_ram_256x32 u_counters (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // returns waiting for the ring
  assign push = update_valid & block_full;
  assign pull = return_valid & return_ready;
  assign return_valid = waiting != 2'd0;
  assign return_queue = waiting_queue[waiting_head];
  assign return_block = waiting_block[waiting_head];
  assign return_addr = waiting_addr[waiting_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= 2'd0;
      waiting_head <= 1'b0;
      waiting_tail <= 1'b0;
    end else begin
      waiting <= waiting + {1'b0, push} - {1'b0, pull};
      if (push) begin
        waiting_tail <= ~waiting_tail;
      end
      if (pull) begin
        waiting_head <= ~waiting_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      waiting_queue[waiting_tail] <= update.queue;
      waiting_block[waiting_tail] <= update.block;
      waiting_addr[waiting_tail] <= update.addr;
    end
  end

endmodule
