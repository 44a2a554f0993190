package m2s_pkg;

  // Sizing
  localparam int EGRESS_HDR_DEPTH = 10;
  localparam int NUM_EGRESS = 4;
  localparam int NUM_WINDOWS = 8;

  // Scan chains per level
  localparam int SCAN_CHAINS_TOP = 4;
  localparam int SCAN_CHAINS_INGRESS = 12;
  localparam int SCAN_CHAINS_EGRESS = 6;
  localparam int SCAN_CHAINS_ALL = SCAN_CHAINS_TOP + SCAN_CHAINS_INGRESS + NUM_EGRESS * SCAN_CHAINS_EGRESS;

  // Slot types, on the link, on the lanes and downstream
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_REQ = 2'd1;
  localparam logic [1:0] SLOT_RWD = 2'd2;
  localparam logic [1:0] SLOT_DATA = 2'd3;

  localparam int SLOT_BITS = 128;
  localparam int HDR_BITS = 80;

  // Header fields inside a slot
  localparam int HDR_OPCODE_LSB = 0;
  localparam int HDR_SNP_LSB = 4;
  localparam int HDR_META_FIELD_LSB = 7;
  localparam int HDR_META_VALUE_LSB = 9;
  localparam int HDR_TAG_LSB = 11;
  localparam int HDR_ADDR_LSB = 27;
  localparam int HDR_POISON_LSB = 73;
  localparam int HDR_LDID_LSB = 74;
  localparam int HDR_TC_LSB = 78;

  localparam int ADDR_BITS = 46;

  // Header queue entry (92 bits in two 46-bit halves)
  localparam int ENTRY_BITS = 92;
  localparam int ENTRY_PORT_LSB = 80;
  localparam int ENTRY_DROP_BIT = 82;

  // Credit pools returned when the port is enabled
  localparam int POOL_REQ = 32;
  localparam int POOL_RWD = 32;
  localparam int POOL_DATA = 64;

  localparam int LINK_FIFO_DEPTH = 6;

  // Register map (byte addresses)
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_LINK_MODE = 12'h008;
  localparam logic [11:0] REG_DROP_COUNT = 12'h010;
  localparam logic [11:0] REG_DROP_ADDR_LO = 12'h014;
  localparam logic [11:0] REG_DROP_ADDR_HI = 12'h018;
  localparam logic [11:0] REG_FORMAT_ERRORS = 12'h01C;
  localparam logic [11:0] REG_WINDOW_BASE = 12'h100;
  localparam logic [11:0] REG_EGRESS_BASE = 12'h200;

  localparam logic [31:0] ID_VALUE = 32'h4D32_5301;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
