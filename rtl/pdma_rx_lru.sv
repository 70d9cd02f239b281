// Least recently used engine, kept as one order bit for every pair of engines
module pdma_rx_lru #(
  parameter int NUM_ENGINES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic touch,
  input  logic [NUM_ENGINES-1:0] touch_engine,
  output logic [NUM_ENGINES-1:0] oldest
);

  localparam int PAIRS = NUM_ENGINES * (NUM_ENGINES - 1) / 2;

  // bit of the pair (low, high), low < high
  function automatic int pair(input int low, input int high);
    pair = low * NUM_ENGINES - low * (low + 1) / 2 + (high - low - 1);
  endfunction

  // newer[pair(i, j)] is 1 when engine i was used after engine j
  logic [PAIRS-1:0] newer;

  always_comb begin
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      oldest[engine] = 1'b1;
      for (int other = 0; other < NUM_ENGINES; other++) begin
        if (other > engine) begin
          oldest[engine] = oldest[engine] & ~newer[pair(engine, other)];
        end else if (other < engine) begin
          oldest[engine] = oldest[engine] & newer[pair(other, engine)];
        end
      end
    end
  end

  // Reset leaves engine 0 oldest, then 1 and so on, so unused engines go first.
  always_ff @(posedge clk) begin
    for (int low = 0; low < NUM_ENGINES; low++) begin
      for (int high = 0; high < NUM_ENGINES; high++) begin
        if (high > low) begin
          if (rst) begin
            newer[pair(low, high)] <= 1'b0;
          end else if (touch & touch_engine[low]) begin
            newer[pair(low, high)] <= 1'b1;
          end else if (touch & touch_engine[high]) begin
            newer[pair(low, high)] <= 1'b0;
          end
        end
      end
    end
  end

endmodule
