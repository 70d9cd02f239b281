// Doorbell input with checks, a skid buffer and dispatch to the receive and transmit units.
// A bad doorbell (kind 3, a free of 0 buffers, a transmit of 0 or more than 16 descriptors)
// is dropped as it arrives, with ev_bad_doorbell. A good one goes to the output register of
// its kind, or to the skid register while that one waits, so db_ready (a flop) falls only
// while the skid register is full.
module pdma_doorbell (
  input  logic clk,
  input  logic rst,
  input  logic db_valid,
  output logic db_ready,
  input  logic [1:0] db_addr,
  input  logic [127:0] db_data,
  output logic post_valid,
  input  logic post_ready,
  output logic [5:0] post_queue,
  output logic [3:0] post_block,
  output logic [51:0] post_addr,
  output logic free_valid,
  input  logic free_ready,
  output logic [5:0] free_queue,
  output logic [3:0] free_block,
  output logic [51:0] free_addr,
  output logic [4:0] free_count,
  output logic txdb_valid,
  input  logic txdb_ready,
  output logic [57:0] txdb_addr,
  output logic [4:0] txdb_count,
  output logic ev_bad_doorbell
);

  import pdma_pkg::*;

  // address bits 63:6, then count 84:80, block 75:72 and queue 69:64
  localparam int ADDR_BITS = 58;
  localparam int FIELD_BITS = 15;

  logic in_fire;
  logic bad;
  logic good_fire;
  logic [4:0] free_count_in;
  logic [4:0] transmit_count_in;

  logic out_fire;
  logic out_open;
  logic [FIELD_BITS-1:0] in_fields;
  logic [ADDR_BITS-1:0] out_addr;
  logic [FIELD_BITS-1:0] out_fields;

  logic skid_valid;
  logic [1:0] skid_kind;
  logic [ADDR_BITS-1:0] skid_addr;
  logic [FIELD_BITS-1:0] skid_fields;
  logic skid_valid_next;

  logic load_valid;
  logic [1:0] load_kind;
  logic [ADDR_BITS-1:0] load_addr;
  logic [FIELD_BITS-1:0] load_fields;

  // input checks
  assign in_fire = db_valid & db_ready;
  assign free_count_in = db_data[84:80];
  assign transmit_count_in = db_data[68:64];
  assign in_fields = {db_data[84:80], db_data[75:72], db_data[69:64]};

  always_comb begin
    case (db_addr)
      DB_POST: bad = 1'b0;
      DB_FREE: bad = (free_count_in == 5'd0);
      DB_TRANSMIT: bad = (transmit_count_in == 5'd0) || (transmit_count_in > 5'd16);
      default: bad = 1'b1;
    endcase
  end

  assign good_fire = in_fire & ~bad;

  // output slot
  assign out_fire = (post_valid & post_ready) | (free_valid & free_ready) | (txdb_valid & txdb_ready);
  assign out_open = ~(post_valid | free_valid | txdb_valid) | out_fire;

  assign load_valid = skid_valid | good_fire;
  assign load_kind = skid_valid ? skid_kind : db_addr;
  assign load_addr = skid_valid ? skid_addr : db_data[63:6];
  assign load_fields = skid_valid ? skid_fields : in_fields;

  assign skid_valid_next = ~out_open & (skid_valid | good_fire);

  always_ff @(posedge clk) begin
    if (rst) begin
      post_valid <= 1'b0;
      free_valid <= 1'b0;
      txdb_valid <= 1'b0;
      skid_valid <= 1'b0;
      db_ready <= 1'b0;
      ev_bad_doorbell <= 1'b0;
    end else begin
      if (out_open) begin
        post_valid <= load_valid & (load_kind == DB_POST);
        free_valid <= load_valid & (load_kind == DB_FREE);
        txdb_valid <= load_valid & (load_kind == DB_TRANSMIT);
      end
      skid_valid <= skid_valid_next;
      db_ready <= ~skid_valid_next;
      ev_bad_doorbell <= in_fire & bad;
    end
  end

  // payload registers
  always_ff @(posedge clk) begin
    if (out_open & load_valid) begin
      out_addr <= load_addr;
      out_fields <= load_fields;
    end
    if (~out_open & good_fire) begin
      skid_kind <= db_addr;
      skid_addr <= db_data[63:6];
      skid_fields <= in_fields;
    end
  end

  // fields by kind
  assign post_addr = out_addr[57:6];
  assign post_queue = out_fields[5:0];
  assign post_block = out_fields[9:6];
  assign free_addr = out_addr[57:6];
  assign free_queue = out_fields[5:0];
  assign free_block = out_fields[9:6];
  assign free_count = out_fields[14:10];
  assign txdb_addr = out_addr;
  assign txdb_count = out_fields[4:0];

endmodule
