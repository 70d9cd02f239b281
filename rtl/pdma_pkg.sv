// Shared field positions and codes
package pdma_pkg;

  // stream widths
  localparam int DATA_BITS = 512;
  localparam int HEADER_BITS = 128;
  localparam int EMPTY_BITS = 6;

  // queues, blocks and buffers
  localparam int QUEUES = 64;
  localparam int QUEUE_BITS = 6;
  localparam int BLOCKS_PER_QUEUE = 16;
  localparam int BLOCK_NUMBER_BITS = 4;
  localparam int BLOCK_ADDR_BITS = 52;
  localparam int BUFFER_ADDR_BITS = 56;
  localparam int LENGTH_BITS = 13;
  localparam int FREE_COUNT_BITS = 5;

  // transmit
  localparam int TAGS = 128;
  localparam int TAG_BITS = 7;
  localparam int SEQ_BITS = 8;
  localparam int PACKETS_IN_FLIGHT = 64;
  localparam int OFFSET_BITS = 12;
  localparam int BATCH_ADDR_BITS = 58;
  localparam int BATCH_COUNT_BITS = 5;
  localparam int DESCRIPTORS = 128;
  localparam int DOORBELL_DEPTH = 16;

  // request header fields
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_COUNT_LSB = 64;
  localparam int HDR_TAG_LSB = 77;

  // completion header fields
  localparam int CPL_TAG_LSB = 0;
  localparam int CPL_FINAL_BIT = 7;
  localparam int CPL_STATUS_LSB = 8;
  localparam int CPL_OFFSET_LSB = 16;

  // doorbell kinds
  localparam logic [1:0] DB_POST = 2'd0;
  localparam logic [1:0] DB_FREE = 2'd1;
  localparam logic [1:0] DB_TRANSMIT = 2'd2;

  // register indexes
  localparam logic [5:0] REG_CONTROL = 6'd0;
  localparam logic [5:0] REG_STATUS = 6'd1;
  localparam logic [5:0] REG_PORT_STATUS = 6'd2;
  localparam logic [5:0] REG_RX_PACKETS = 6'd3;
  localparam logic [5:0] REG_RX_DROPS_LENGTH = 6'd4;
  localparam logic [5:0] REG_RX_DROPS_BUFFER = 6'd5;
  localparam logic [5:0] REG_TX_DOORBELLS_DONE = 6'd6;
  localparam logic [5:0] REG_TX_PACKETS = 6'd7;
  localparam logic [5:0] REG_TX_ABORTS = 6'd8;
  localparam logic [5:0] REG_TX_CREDITS = 6'd9;
  localparam logic [5:0] REG_ID = 6'd10;

  localparam logic [7:0] VERSION = 8'd1;

endpackage
