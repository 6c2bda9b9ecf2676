// Shared sizes and descriptor layout
package shaper_pkg;

  // Block shape
  localparam int SLICES = 6;
  localparam int DESC_W = 128;
  localparam int BUS_DATA_W = 512;
  localparam int BUS_SIDE_W = 64;

  // Scan chains
  localparam int SLICE_SCAN_CHAINS = 6;
  localparam int TOP_SCHED_CHAINS = 4;
  localparam int TOP_BUS_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_SCHED_CHAINS + TOP_BUS_CHAINS;

  // Slice sizes
  localparam int SESSIONS_PER_SLICE = 512;
  localparam int FLOWS_PER_SLICE = 1024;
  localparam int DESCRIPTORS_PER_SLICE = 1024;
  localparam int CLASSES = 8;
  localparam int FRAME_CYCLES = 10;
  localparam int CALENDAR_SLOTS = 256;
  localparam int SLOT_CYCLES = 256;

  // Link credits
  localparam int ENQ_CREDITS = 4;
  localparam int DEQ_CREDITS = 4;

  // Descriptor kinds
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_DROP = 2'd2;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // Data descriptor fields
  localparam int KIND_MSB = 127;
  localparam int KIND_LSB = 126;
  localparam int HANDLE_MSB = 125;
  localparam int HANDLE_LSB = 108;
  localparam int LENGTH_MSB = 107;
  localparam int LENGTH_LSB = 94;
  localparam int SESSION_MSB = 93;
  localparam int SESSION_LSB = 82;
  localparam int FLOW_MSB = 81;
  localparam int FLOW_LSB = 72;
  localparam int DSCP_MSB = 71;
  localparam int DSCP_LSB = 66;
  localparam int CLASS_MSB = 65;
  localparam int CLASS_LSB = 63;
  localparam int RQOS_MSB = 62;
  localparam int RQOS_LSB = 61;
  localparam int QFI_MSB = 60;
  localparam int QFI_LSB = 55;
  localparam int RQI_BIT = 54;
  localparam int REASON_MSB = 53;
  localparam int REASON_LSB = 52;
  localparam int HINT_MSB = 50;
  localparam int HINT_LSB = 48;

  // Drop notice reasons
  localparam logic [1:0] DROP_BAD_SESSION = 2'd0;
  localparam logic [1:0] DROP_BAD_KIND = 2'd1;
  localparam logic [1:0] DROP_NO_SLOT = 2'd2;
  localparam logic [1:0] DROP_FLOW_OFF = 2'd3;

  // Config request and reply fields
  localparam int TAG_MSB = 125;
  localparam int TAG_LSB = 118;
  localparam int TARGET_MSB = 117;
  localparam int TARGET_LSB = 115;
  localparam int TABLE_MSB = 114;
  localparam int TABLE_LSB = 112;
  localparam int WRITE_BIT = 111;
  localparam int INDEX_MSB = 110;
  localparam int INDEX_LSB = 99;
  localparam int STATUS_MSB = 98;
  localparam int STATUS_LSB = 97;
  localparam int CONFIG_DATA_MSB = 63;

  localparam logic [2:0] TARGET_TOP = 3'd7;

  // Config reply status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_TARGET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_BUSY = 2'd3;

endpackage
