package vfe_pkg;

  // Sizing
  parameter int CHANNELS_PER_CYCLE = 8;
  parameter int CHANNELS = 32;
  parameter int POINT_PERIOD = CHANNELS / CHANNELS_PER_CYCLE;
  parameter int MEAN_READ_LATENCY = 6;

  // Tile and bank sizes
  parameter int BANKS = 4;
  parameter int SLOTS = 256;
  parameter int MAX_POINTS = 2048;
  parameter int BANK_QUEUE_DEPTH = 4;
  parameter int FEATURES = 7;

  // Field widths
  parameter int KEY_W = 24;
  parameter int SLOT_W = 8;
  parameter int BANK_W = 2;
  parameter int INDEX_W = 11;
  parameter int COORD_W = 16;
  parameter int INTENSITY_W = 8;
  parameter int COUNT_W = 12;
  parameter int SUM_W = 32;
  parameter int BEAT_W = 128;
  parameter int MACRO_W = 2;

  // Phase codes
  typedef enum logic [2:0] {
    PHASE_IDLE  = 3'd0,
    PHASE_PASS1 = 3'd1,
    PHASE_SWEEP = 3'd2,
    PHASE_PASS2 = 3'd3,
    PHASE_DRAIN = 3'd4,
    PHASE_CLEAR = 3'd5
  } phase_t;

  // Bank request kinds
  parameter logic [1:0] REQ_INSERT = 2'd0;
  parameter logic [1:0] REQ_UPDATE = 2'd1;
  parameter logic [1:0] REQ_DRAIN_NEXT = 2'd2;

  // Bank response kinds
  parameter logic [1:0] RSP_INSERT_DONE = 2'd0;
  parameter logic [1:0] RSP_DRAIN_BEAT = 2'd1;
  parameter logic [1:0] RSP_DRAIN_EMPTY = 2'd2;

  // Register offsets
  parameter logic [15:0] REG_ID = 16'h0000;
  parameter logic [15:0] REG_CTRL = 16'h0004;
  parameter logic [15:0] REG_STATUS = 16'h0008;
  parameter logic [15:0] REG_INT_ENABLE = 16'h000C;
  parameter logic [15:0] REG_TILE_COUNT = 16'h0010;
  parameter logic [15:0] REG_LAST_VOXELS = 16'h0014;
  parameter logic [15:0] REG_CLAMPED_POINTS = 16'h0018;
  parameter logic [15:0] REG_ORIGIN_X = 16'h0020;
  parameter logic [15:0] REG_ORIGIN_Y = 16'h0024;
  parameter logic [15:0] REG_ORIGIN_Z = 16'h0028;
  parameter logic [15:0] REG_RECIP_X = 16'h002C;
  parameter logic [15:0] REG_RECIP_Y = 16'h0030;
  parameter logic [15:0] REG_RECIP_Z = 16'h0034;
  parameter logic [15:0] REG_FEAT_SHIFT = 16'h0038;
  parameter logic [15:0] REG_OUT_CFG = 16'h003C;
  parameter logic [15:0] REG_COMMIT = 16'h0040;
  parameter logic [15:0] WEIGHT_BASE = 16'h8000;
  parameter logic [31:0] ID_VALUE = 32'h5646_4501;

endpackage
