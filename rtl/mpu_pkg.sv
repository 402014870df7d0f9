// Shared sizes and field positions of the mpu block
package mpu_pkg;

  // Block size
  localparam int LINKS = 16;
  localparam int STATIONS = 4;
  localparam int LINKS_PER_STATION = 4;
  localparam int BEST_N = 4;
  localparam int CANDIDATES = STATIONS * BEST_N;
  localparam int SLOTS_OUT = 16;

  // Crossing timing
  localparam int PHASES = 35;
  localparam int ORBIT = 3564;
  localparam int SEQUENCE_SLOTS = 16;
  localparam int MAX_SEGMENTS = 8;

  // Link frame
  localparam int WORD_BITS = 16;
  localparam int CROSSING_BITS = 12;
  localparam logic [15:0] CRC_POLY = 16'h1021;
  localparam logic [15:0] CRC_SEED = 16'hFFFF;

  // Segment fields
  localparam int SEG_STATION_HI = 63;
  localparam int SEG_STATION_LO = 62;
  localparam int SEG_CHAMBER_HI = 61;
  localparam int SEG_CHAMBER_LO = 58;
  localparam int SEG_STRIP_HI = 57;
  localparam int SEG_STRIP_LO = 48;
  localparam int SEG_WIRE_HI = 47;
  localparam int SEG_WIRE_LO = 41;
  localparam int SEG_BEND_HI = 40;
  localparam int SEG_BEND_LO = 31;
  localparam int SEG_QUALITY_HI = 30;
  localparam int SEG_QUALITY_LO = 27;

  // LUT word fields
  localparam int LUT_PHI_HI = 31;
  localparam int LUT_PHI_LO = 20;
  localparam int LUT_ETA_HI = 19;
  localparam int LUT_ETA_LO = 12;

  // Primitive fields
  localparam int PRIM_BITS = 48;
  localparam int PRIM_VALID = 47;
  localparam int PRIM_QUALITY_HI = 46;
  localparam int PRIM_QUALITY_LO = 43;
  localparam int PRIM_PHI_HI = 42;
  localparam int PRIM_PHI_LO = 31;
  localparam int PRIM_ETA_HI = 30;
  localparam int PRIM_ETA_LO = 23;
  localparam int PRIM_BEND_HI = 22;
  localparam int PRIM_BEND_LO = 13;
  localparam int PRIM_STATION_HI = 12;
  localparam int PRIM_STATION_LO = 11;
  localparam int PRIM_CHAMBER_HI = 10;
  localparam int PRIM_CHAMBER_LO = 7;
  localparam int PRIM_LINK_HI = 6;
  localparam int PRIM_LINK_LO = 3;
  localparam int PRIM_INDEX_HI = 2;
  localparam int PRIM_INDEX_LO = 0;

  // Match quality
  localparam int PHI_BITS = 12;
  localparam int ETA_BITS = 8;
  localparam int PHI_WINDOW_BITS = 6;
  localparam int ETA_WINDOW_BITS = 5;
  localparam int WEIGHT_BITS = 2;
  localparam int MQ_BITS = 6;

  // Register map (byte addresses)
  localparam logic [12:0] ADDR_INFO = 13'h000;
  localparam logic [12:0] ADDR_DEPTH = 13'h004;
  localparam logic [12:0] ADDR_WINDOW = 13'h008;
  localparam logic [12:0] ADDR_WEIGHT = 13'h00C;
  localparam logic [12:0] ADDR_STATUS = 13'h010;
  localparam logic [12:0] ADDR_LINK_MASK = 13'h014;
  localparam logic [12:0] ADDR_ERR_BASE = 13'h020;
  localparam logic [12:0] ADDR_SEGMENTS_BASE = 13'h040;
  localparam logic [12:0] ADDR_LUT_BASE = 13'h1000;

  // Error counter order
  localparam int ERR_CRC = 0;
  localparam int ERR_COUNT = 1;
  localparam int ERR_WINDOW = 2;
  localparam int ERR_DUPLICATE = 3;
  localparam int ERR_LATE = 4;
  localparam int ERR_SOF = 5;
  localparam int ERR_STATION = 6;
  localparam int ERR_BC0 = 7;
  localparam int ERR_TYPES = 8;

  // Reset values
  localparam logic [3:0] DEPTH_RESET = 4'd2;
  localparam logic [5:0] PHI_WINDOW_RESET = 6'd16;
  localparam logic [4:0] ETA_WINDOW_RESET = 5'd8;
  localparam logic [1:0] PHI_WEIGHT_RESET = 2'd1;
  localparam logic [1:0] ETA_WEIGHT_RESET = 2'd2;

  // Releases suppressed after a lock, relock or depth change
  localparam int HOLDOFF_RELEASES = 16;

endpackage
