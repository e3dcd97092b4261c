package umq_pkg;

  // sizes
  localparam int LOG_SLOTS = 512;
  localparam int SLOT_BITS = 9;
  localparam int STAMP_BITS = 10;
  localparam int TABLE_ROWS = 256;
  localparam int ROW_BITS = 8;
  localparam int SUMMARY_ROWS = 64;
  localparam int KICK_LIMIT = 16;

  // Stash depth, 8 to 24. The largest is taken because even at 24 the block
  // stays well under the planned cell count.
  localparam int STASH_DEPTH_DEFAULT = 24;
  localparam int RESULT_DEPTH = 4;

  // port widths
  localparam int HEADER_BITS = 128;
  localparam int PROBE_BITS = 80;
  localparam int RESULT_BITS = 160;
  localparam int KEY_BITS = 64;
  localparam int RECEIVE_ID_BITS = 14;
  localparam int SOURCE_HASH_BITS = 10;

  // header fields
  localparam int CONTEXT_LSB = 0;
  localparam int SOURCE_LSB = 12;
  localparam int TAG_LSB = 32;
  localparam int PAYLOAD_LSB = 64;

  // probe fields above the key
  localparam int ANY_SOURCE_BIT = 64;
  localparam int ANY_TAG_BIT = 65;
  localparam int RECEIVE_ID_LSB = 66;

  // result status fields, counted from bit 128 of result_data
  localparam int STATUS_HIT_BIT = 14;
  localparam int STATUS_STAMP_LSB = 15;
  localparam int STATUS_METHOD_LSB = 25;
  localparam int STATUS_FALSE_HITS_LSB = 27;

  // result methods
  localparam logic [1:0] METHOD_INDEX = 2'd0;
  localparam logic [1:0] METHOD_STASH = 2'd1;
  localparam logic [1:0] METHOD_WILDCARD = 2'd2;
  localparam logic [1:0] METHOD_OVERFLOW = 2'd3;

  // tag value of an oldest-entry probe
  localparam logic [31:0] OLDEST_ENTRY_TAG = 32'hFFFF_FFFF;

  // register map
  localparam logic [11:0] ADDR_SEED0 = 12'h000;
  localparam logic [11:0] ADDR_SEED1 = 12'h004;
  localparam logic [11:0] ADDR_CONTROL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ID = 12'h010;

  // Metal revision in bits 7:0 of ID. Each metal-only change of the layout
  // increases it.
  localparam logic [7:0] METAL_REVISION = 8'd1;
  localparam logic [31:0] SEED0_RESET = 32'h5A17_C3E1;
  localparam logic [31:0] SEED1_RESET = 32'h1F0D_8B72;

endpackage
