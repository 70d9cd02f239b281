// Host registers: CONTROL, STATUS, event counters, TX_CREDITS and ID.
// Accesses come from the register port one at a time, and read data is valid the cycle
// after the request. STATUS bits are set by event pulses and cleared by writing 1, and an
// event in the cycle of the clearing write wins.
module pdma_regs #(
  parameter int NUM_ENGINES = 16
) (
  input  logic clk,
  input  logic rst,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [5:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic ev_rx_packet,
  input  logic ev_drop_length,
  input  logic ev_drop_buffer,
  input  logic ev_ring_overflow,
  input  logic ev_db_consumed,
  input  logic ev_db_overflow,
  input  logic ev_tx_packet,
  input  logic ev_tx_abort,
  input  logic ev_cpl_error,
  input  logic ev_cpl_unexpected,
  input  logic ev_bad_descriptor,
  input  logic ev_bad_doorbell,
  input  logic [7:0] credits,
  output logic rx_enable,
  output logic tx_enable,
  output logic [1:0] buffer_size,
  output logic [1:0] max_payload,
  output logic [2:0] max_read
);

  import pdma_pkg::*;

  localparam int COUNTERS = 6;

  logic [8:0] control;
  logic [5:0] status;
  logic [5:0] status_events;
  logic [5:0] status_clear;
  logic [COUNTERS-1:0] count_events;
  logic [31:0] counter [COUNTERS];
  logic write_control;
  logic write_status;

  // control
  assign write_control = reg_req & reg_write & (reg_addr == REG_CONTROL);

  always_ff @(posedge clk) begin
    if (rst)
      control <= '0;
    else if (write_control)
      control <= reg_wdata[8:0];
  end

  assign rx_enable = control[0];
  assign tx_enable = control[1];
  assign buffer_size = control[3:2];
  assign max_payload = control[5:4];
  assign max_read = control[8:6];

  // status
  assign status_events = {ev_bad_descriptor, ev_bad_doorbell, ev_ring_overflow, ev_db_overflow, ev_cpl_unexpected, ev_cpl_error};
  assign write_status = reg_req & reg_write & (reg_addr == REG_STATUS);
  assign status_clear = write_status ? reg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst)
      status <= '0;
    else
      status <= (status & ~status_clear) | status_events;
  end

  // counters, in register order from RX_PACKETS
  assign count_events = {ev_tx_abort, ev_tx_packet, ev_db_consumed, ev_drop_buffer, ev_drop_length, ev_rx_packet};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst)
        counter[index] <= '0;
      else if (count_events[index])
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // read
  always_ff @(posedge clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else if (reg_req) begin
      case (reg_addr)
        REG_CONTROL: reg_rdata <= {23'd0, control};
        REG_STATUS: reg_rdata <= {26'd0, status};
        REG_RX_PACKETS: reg_rdata <= counter[0];
        REG_RX_DROPS_LENGTH: reg_rdata <= counter[1];
        REG_RX_DROPS_BUFFER: reg_rdata <= counter[2];
        REG_TX_DOORBELLS_DONE: reg_rdata <= counter[3];
        REG_TX_PACKETS: reg_rdata <= counter[4];
        REG_TX_ABORTS: reg_rdata <= counter[5];
        REG_TX_CREDITS: reg_rdata <= {24'd0, credits};
        REG_ID: reg_rdata <= {16'd0, VERSION, 8'(NUM_ENGINES)};
        default: reg_rdata <= '0;
      endcase
    end
  end

endmodule
