// Register port on cfg_clk, with PORT_STATUS, and its toggle handshake to the host registers.
// A host-register access is held and announced by req_toggle. The host side performs it on
// pdma_regs when its synchronized copy differs from ack_toggle, and answers with ack_toggle
// and held read data. Each side's reset reaches the other through a reset bridge, and both
// toggles and their synchronizers clear while either side is in reset.
module pdma_cfg_port (
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [5:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic host_clk,
  input  logic host_rst,
  output logic reg_req,
  output logic reg_write,
  output logic [5:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  import pdma_pkg::*;

  logic cfg_reset_busy;
  logic host_reset_busy;
  logic cfg_reset_in_host;
  logic host_reset_in_cfg;
  logic cfg_link_reset;
  logic host_link_reset;
  logic host_end_cleared;
  logic cfg_end_cleared;

  logic access_active;
  logic access_remote;
  logic request_sent;
  logic held_write;
  logic [5:0] held_addr;
  logic [31:0] held_wdata;
  logic req_toggle;
  logic ack_toggle_synced;
  logic write_dropped;
  logic accept;
  logic send_request;
  logic answered;

  logic req_toggle_synced;
  logic ack_toggle;
  logic host_busy;
  logic read_pending;
  logic new_request;
  logic send_answer;
  logic [31:0] ack_data;

  // reset bridges
  pdma_cfg_reset_bridge u_cfg_reset_bridge (
    .source_clk(cfg_clk),
    .source_reset(cfg_rst),
    .source_busy(cfg_reset_busy),
    .target_cleared(host_end_cleared),
    .target_clk(host_clk),
    .target_reset(cfg_reset_in_host)
  );

  pdma_cfg_reset_bridge u_host_reset_bridge (
    .source_clk(host_clk),
    .source_reset(host_rst),
    .source_busy(host_reset_busy),
    .target_cleared(cfg_end_cleared),
    .target_clk(cfg_clk),
    .target_reset(host_reset_in_cfg)
  );

  assign cfg_link_reset = cfg_reset_busy | host_reset_in_cfg;
  assign host_link_reset = host_reset_busy | cfg_reset_in_host;

  // cfg side
  pdma_sync u_ack_sync (
    .clk(cfg_clk),
    .clear(cfg_link_reset),
    .d(ack_toggle),
    .q(ack_toggle_synced)
  );

  assign accept = cfg_req & ~access_active;
  assign send_request = access_active & access_remote & ~request_sent & ~cfg_link_reset;
  assign answered = request_sent & (ack_toggle_synced == req_toggle);

  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // A toggle may clear only while the other side is known to be in reset, because a toggle
  // that moves while the other side still listens reads there as a request or an answer.
  always_ff @(posedge cfg_clk) begin
    if (host_reset_in_cfg | host_end_cleared)
      req_toggle <= 1'b0;
    else if (send_request)
      req_toggle <= ~req_toggle;
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      access_active <= 1'b0;
      access_remote <= 1'b0;
      request_sent <= 1'b0;
      write_dropped <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;

      if (accept) begin
        access_active <= 1'b1;
        access_remote <= (cfg_addr <= REG_ID) && (cfg_addr != REG_PORT_STATUS);
      end

      // local registers answer in one cycle
      if (access_active & ~access_remote) begin
        access_active <= 1'b0;
        cfg_ack <= 1'b1;
        if (held_addr == REG_PORT_STATUS) begin
          if (held_write & held_wdata[0])
            write_dropped <= 1'b0;
          if (~held_write)
            cfg_rdata <= {30'd0, host_reset_in_cfg, write_dropped};
        end
      end

      // host registers
      if (access_active & access_remote) begin
        if (host_reset_in_cfg) begin
          access_active <= 1'b0;
          request_sent <= 1'b0;
          cfg_ack <= 1'b1;
          if (held_write)
            write_dropped <= 1'b1;
        end else if (send_request) begin
          request_sent <= 1'b1;
        end else if (answered) begin
          access_active <= 1'b0;
          request_sent <= 1'b0;
          cfg_ack <= 1'b1;
          if (~held_write)
            cfg_rdata <= ack_data;
        end
      end
    end
  end

  // host side
  pdma_sync u_request_sync (
    .clk(host_clk),
    .clear(host_link_reset),
    .d(req_toggle),
    .q(req_toggle_synced)
  );

  assign new_request = ~host_link_reset & ~host_busy & (req_toggle_synced != ack_toggle);
  assign send_answer = ~host_link_reset & read_pending;

  always_ff @(posedge host_clk) begin
    if (new_request) begin
      reg_write <= held_write;
      reg_addr <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge host_clk) begin
    if (host_link_reset) begin
      host_busy <= 1'b0;
      reg_req <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      reg_req <= new_request;
      read_pending <= reg_req;
      if (new_request)
        host_busy <= 1'b1;
      if (send_answer)
        host_busy <= 1'b0;
    end
  end

  always_ff @(posedge host_clk) begin
    if (cfg_reset_in_host | cfg_end_cleared)
      ack_toggle <= 1'b0;
    else if (send_answer)
      ack_toggle <= ~ack_toggle;
  end

  always_ff @(posedge host_clk) begin
    if (send_answer)
      ack_data <= reg_write ? '0 : reg_rdata;
  end

endmodule
