package rcu_pkg;

  // line store
  localparam int LINES = 64;
  localparam int LINE_W = 6;

  // return fields
  localparam int WARP_W = 6;
  localparam int LANE_W = 5;
  localparam int COUNT_W = 6;
  localparam int REG_W = 8;
  localparam int RECORD_W = 64;

  // structure
  localparam int PORTS = 4;
  localparam int SLICES = 4;
  localparam int SLICE_LANES = 8;
  localparam int SLICE_LANE_W = 3;

  // spill
  localparam int SPILL_DEPTH = 128;
  localparam int SPILL_ADDR_W = 7;
  localparam int PARTS = 16;

  // scan
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = 27;

endpackage
