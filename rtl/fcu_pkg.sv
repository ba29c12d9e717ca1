// Champagne-FCU package

package fcu_pkg;

  // sizes
  localparam int NUM_GROUPS = 32;
  localparam int NUM_TILES = 8;
  localparam int NUM_LINKS = 16;
  localparam int NUM_PRIOS = 4;
  localparam int NUM_QUEUES = NUM_LINKS * NUM_PRIOS;
  localparam int NUM_LOOKUPS = 4;
  localparam int NUM_SEGMENTS = 2 * NUM_TILES;
  localparam int GROUPS_PER_BASE = 8;
  localparam int NUM_BASES = (NUM_GROUPS + GROUPS_PER_BASE - 1) / GROUPS_PER_BASE;
  localparam int CELL_BEATS = 8;
  localparam int STORE_BEATS = 2 * CELL_BEATS;

  // widths
  localparam int DEPTH_W = 10;
  localparam int BEAT_W = 32;
  localparam int GROUP_W = 6;
  localparam int PRIO_W = 2;
  localparam int SEG_W = 64;
  localparam int STATUS_W = 2 * NUM_QUEUES;
  localparam int COUNT_W = 5;

  // cell types
  localparam logic [3:0] TYPE_FLOW_STATUS = 4'd1;
  localparam logic [3:0] TYPE_REACH = 4'd2;

  // reachability codes
  localparam logic [1:0] CODE_REFRESH = 2'b01;
  localparam logic [1:0] CODE_WITHDRAW = 2'b10;

  // threshold reset values
  localparam logic [DEPTH_W-1:0] THR_A_ON = 10'd512;
  localparam logic [DEPTH_W-1:0] THR_A_OFF = 10'd384;
  localparam logic [DEPTH_W-1:0] THR_B_ON = 10'd768;
  localparam logic [DEPTH_W-1:0] THR_B_OFF = 10'd640;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_AGE_INTERVAL = 16'h0008;
  localparam logic [15:0] ADDR_CELL_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_SEGMENT_COUNT = 16'h0014;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h0040;
  localparam logic [15:0] ADDR_DROP_COUNT = 16'h0080;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h00A0;
  localparam logic [15:0] ADDR_BITMAP = 16'h0100;

  localparam logic [7:0] VERSION = 8'h01;
  localparam logic [15:0] ID_CODE = 16'h4643;
  localparam logic [15:0] AGE_INTERVAL_RESET = 16'h0400;

  // check word of a flow-status cell
  function automatic logic [23:0] fold_check(input logic [31:0] xor_beats, input logic [7:0] summary);
    logic [31:0] folded;
    folded = xor_beats ^ {24'h0, summary};
    return ~(folded[23:0] ^ {16'h0, folded[31:24]});
  endfunction

endpackage
