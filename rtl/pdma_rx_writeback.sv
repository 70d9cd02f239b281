// Write-back buffer for evicted engine contexts
//
// An evicted context waits here until both of its table words are written in free
// table port cycles. The compare stage searches the buffer like an engine, and a
// context found here is taken back into an engine and its remaining writes are
// dropped, since the engine now holds the newer copy.
module pdma_rx_writeback (
  input  logic clk,
  input  logic rst,

  // search from the compare stage
  input  logic [5:0] lookup_queue,
  output logic hit,
  output logic [56:0] hit_current,
  output logic [56:0] hit_pointer,
  input  logic take,

  // evicted context
  input  logic insert,
  input  logic [5:0] insert_queue,
  input  logic [56:0] insert_current,
  input  logic [56:0] insert_pointer,

  // table writes
  output logic drain_valid,
  output logic [6:0] drain_address,
  output logic [63:0] drain_data,
  input  logic drain_go,

  // no free entry after this cycle, counting no drain
  output logic full_next
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0] current_pending;
  logic [ENTRIES-1:0] pointer_pending;
  logic [ENTRIES-1:0] used;
  logic [5:0] entry_queue [ENTRIES];
  logic [56:0] entry_current [ENTRIES];
  logic [56:0] entry_pointer [ENTRIES];

  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] free_slot;
  logic [ENTRIES-1:0] drain_entry;
  logic [ENTRIES-1:0] taken;
  logic [ENTRIES-1:0] inserted;
  logic [ENTRIES-1:0] drained_current;
  logic [ENTRIES-1:0] drained_pointer;
  logic drain_current;

  assign used = current_pending | pointer_pending;

  // search
  always_comb begin
    hit_current = '0;
    hit_pointer = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      match[entry] = used[entry] & (entry_queue[entry] == lookup_queue);
      if (match[entry]) begin
        hit_current = hit_current | entry_current[entry];
        hit_pointer = hit_pointer | entry_pointer[entry];
      end
    end
  end

  assign hit = |match;
  assign taken = take ? match : '0;

  // lowest free entry
  always_comb begin
    free_slot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (~used[entry]) begin
        free_slot = '0;
        free_slot[entry] = 1'b1;
      end
    end
  end

  assign inserted = insert ? free_slot : '0;

  // Entries hold different queues, so the order of their writes is free.
  always_comb begin
    drain_entry = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (used[entry]) begin
        drain_entry = '0;
        drain_entry[entry] = 1'b1;
      end
    end
  end

  always_comb begin
    drain_current = 1'b0;
    drain_address = '0;
    drain_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (drain_entry[entry]) begin
        drain_current = current_pending[entry];
        if (current_pending[entry]) begin
          drain_address = {1'b0, entry_queue[entry]};
          drain_data = {7'd0, entry_current[entry]};
        end else begin
          drain_address = {1'b1, entry_queue[entry]};
          drain_data = {7'd0, entry_pointer[entry]};
        end
      end
    end
  end

  assign drain_valid = |used;
  assign drained_current = (drain_go & drain_current) ? drain_entry : '0;
  assign drained_pointer = (drain_go & ~drain_current) ? drain_entry : '0;
  assign full_next = &((used & ~taken) | inserted);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_pending <= '0;
      pointer_pending <= '0;
    end else begin
      current_pending <= (current_pending & ~drained_current & ~taken) | inserted;
      pointer_pending <= (pointer_pending & ~drained_pointer & ~taken) | inserted;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (inserted[entry]) begin
        entry_queue[entry] <= insert_queue;
        entry_current[entry] <= insert_current;
        entry_pointer[entry] <= insert_pointer;
      end
    end
  end

endmodule
