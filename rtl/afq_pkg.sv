// Shared widths, field positions and codes of the flit and link header.
package afq_pkg;

  // FLIT
  localparam int FLIT_W = 128;
  localparam int KIND_LSB = 0;
  localparam int VC_LSB = 2;
  localparam int PEER_LSB = 4;
  localparam int PEER_W = 10;
  localparam int TAG_LSB = 14;
  localparam int TAG_W = 8;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_ATOMIC = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_ACK = 2'd3;

  // ACK SLOTS
  localparam int ACK0_VALID = 22;
  localparam int ACK0_TAG_LSB = 23;
  localparam int ACK1_VALID = 31;
  localparam int ACK1_TAG_LSB = 32;

  // LINK HEADER
  localparam int HDR_W = 76;
  localparam int SEQ_W = 10;
  localparam int HDR_SEQ_LSB = 0;
  localparam int HDR_ACK_LSB = 10;
  localparam int HDR_CODE_LSB = 20;
  localparam int HDR_LIMIT_LSB = 22;
  localparam int LIMIT_W = 12;
  localparam int HDR_SESSION_LSB = 70;
  localparam int HDR_ECHO_LSB = 73;
  localparam int SESSION_W = 3;

  localparam logic [1:0] CODE_ACK = 2'd0;
  localparam logic [1:0] CODE_NAK = 2'd1;
  localparam logic [1:0] CODE_INIT = 2'd2;
  localparam logic [1:0] CODE_READY = 2'd3;

  // CRC
  localparam int CRC_W = 32;
  localparam int CRC_DATA_W = HDR_W + 1 + FLIT_W;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // REGISTERS
  localparam int RX_SIZE_W = 10;
  localparam int TIMEOUT_W = 12;
  localparam logic [9:0] RX_SIZE_RESET = 10'd64;
  localparam logic [11:0] TIMEOUT_RESET = 12'd256;

endpackage
