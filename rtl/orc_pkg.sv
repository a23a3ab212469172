// ============================================================================
// orc_pkg.sv : shared sizes, codes and record layouts
// ============================================================================

package orc_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------
  localparam int QUERY_CONTEXTS = 2;
  localparam int BUCKET         = 8;
  localparam int RESULT_DEPTH   = 8;
  localparam int TILES          = 4;
  localparam int TILE_SLOTS     = 1024;
  localparam int TILE_NODES     = 1024;
  localparam int FRAME_POINTS   = 4096;
  localparam int FRONTIER_DEPTH = 512;
  localparam int BOX_ENTRIES    = 256;
  localparam int LEVELS         = 16;

  // ----------------------------------------------------------------
  // Field widths
  // ----------------------------------------------------------------
  localparam int CODE_W   = 48;
  localparam int LABEL_W  = 12;
  localparam int SLOT_W   = 10;
  localparam int NODE_W   = 10;
  localparam int COUNT_W  = 11;
  localparam int RADIUS_W = 9;
  localparam int RSQ_W    = 18;
  localparam int MINPTS_W = 13;

  // ----------------------------------------------------------------
  // Tile operations and result kinds
  // ----------------------------------------------------------------
  localparam logic [1:0] OP_QUERY = 2'd0;
  localparam logic [1:0] OP_BUILD = 2'd1;
  localparam logic [1:0] OP_SEED  = 2'd2;
  localparam logic [1:0] OP_SWEEP = 2'd3;

  localparam logic [1:0] RES_POINT  = 2'd0;
  localparam logic [1:0] RES_SEED   = 2'd1;
  localparam logic [1:0] RES_NOSEED = 2'd2;
  localparam logic [1:0] RES_DONE   = 2'd3;

  // ----------------------------------------------------------------
  // Output record types
  // ----------------------------------------------------------------
  localparam logic [1:0] REC_LABEL    = 2'd0;
  localparam logic [1:0] REC_BOX_LOW  = 2'd1;
  localparam logic [1:0] REC_BOX_HIGH = 2'd2;
  localparam logic [1:0] REC_END      = 2'd3;

  // ----------------------------------------------------------------
  // Slot word (leaf banks)
  // ----------------------------------------------------------------
  localparam int SLOT_LABEL_LSB = 48;
  localparam int SLOT_CLAIMED   = 60;
  localparam int SLOT_EXPANDED  = 61;

  // ----------------------------------------------------------------
  // Node word (node banks)
  // ----------------------------------------------------------------
  localparam int NODE_LEAF       = 31;
  localparam int NODE_CHILD_LSB  = 8;
  localparam int NODE_COUNT_LSB  = 10;

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------
  localparam logic [5:0] REG_ID            = 6'h00;
  localparam logic [5:0] REG_RADIUS        = 6'h01;
  localparam logic [5:0] REG_MIN_POINTS    = 6'h02;
  localparam logic [5:0] REG_STATUS        = 6'h03;
  localparam logic [5:0] REG_FRAMES        = 6'h04;
  localparam logic [5:0] REG_LAST_POINTS   = 6'h05;
  localparam logic [5:0] REG_LAST_CLUSTERS = 6'h06;
  localparam logic [5:0] REG_LAST_BOXES    = 6'h07;
  localparam logic [5:0] REG_LAST_DROPPED  = 6'h08;
  localparam logic [5:0] REG_LAST_BOXDROP  = 6'h09;
  localparam logic [5:0] REG_CYCLES_LO     = 6'h0A;
  localparam logic [5:0] REG_CYCLES_HI     = 6'h0B;
  localparam logic [5:0] REG_SCRATCH       = 6'h0C;

  localparam logic [15:0] ID_VALUE           = 16'h4F52;
  localparam logic [8:0]  RADIUS_RESET       = 9'h040;
  localparam logic [12:0] MIN_POINTS_RESET   = 13'h0004;

  localparam logic [2:0] PHASE_IDLE    = 3'd0;
  localparam logic [2:0] PHASE_LOAD    = 3'd1;
  localparam logic [2:0] PHASE_BUILD   = 3'd2;
  localparam logic [2:0] PHASE_CLUSTER = 3'd3;
  localparam logic [2:0] PHASE_OUTPUT  = 3'd4;

endpackage
