// The arbiter sends a batch or packet read part to the read lane with the
// candidate tag when a tag is free and the lane queue has room, and batch parts
// go first. The lane queue is the output register and one skid entry, which
// keeps rd_ready off the grant, since room is judged from registered state.
module pdma_read_arbiter (
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic batch_valid,
  input  logic [63:0] batch_addr,
  input  logic [12:0] batch_bytes,
  input  logic [63:0] batch_entry,
  output logic batch_accept,
  input  logic packet_valid,
  input  logic [63:0] packet_addr,
  input  logic [12:0] packet_bytes,
  input  logic [63:0] packet_entry,
  output logic packet_accept,
  input  logic tag_valid,
  input  logic [6:0] tag,
  output logic allocate,
  output logic [63:0] allocate_entry,
  output logic rd_valid,
  input  logic rd_ready,
  output logic [127:0] rd_header,
  output logic skid_valid,
  output logic [6:0] head_tag,
  output logic [6:0] skid_tag
);

  logic issue;
  logic [63:0] issue_addr;
  logic [12:0] issue_bytes;
  logic [63:0] head_addr;
  logic [12:0] head_bytes;
  logic [63:0] skid_addr;
  logic [12:0] skid_bytes;
  logic head_free;

  // grant
  assign issue = enable & tag_valid & ~skid_valid & (batch_valid | packet_valid);
  assign batch_accept = issue & batch_valid;
  assign packet_accept = issue & ~batch_valid;
  assign allocate = issue;
  assign allocate_entry = batch_valid ? batch_entry : packet_entry;
  assign issue_addr = batch_valid ? batch_addr : packet_addr;
  assign issue_bytes = batch_valid ? batch_bytes : packet_bytes;

  // lane queue
  assign head_free = ~rd_valid | rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      rd_valid <= skid_valid | issue;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | issue;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      if (skid_valid) begin
        head_addr <= skid_addr;
        head_bytes <= skid_bytes;
        head_tag <= skid_tag;
      end else if (issue) begin
        head_addr <= issue_addr;
        head_bytes <= issue_bytes;
        head_tag <= tag;
      end
    end
    if (issue & ~head_free) begin
      skid_addr <= issue_addr;
      skid_bytes <= issue_bytes;
      skid_tag <= tag;
    end
  end

  assign rd_header = {44'd0, head_tag, head_bytes, head_addr};

endmodule
