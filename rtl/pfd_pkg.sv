// Cluster-wide constants
package pfd_pkg;

  // Beat and lane sizing
  localparam int BEAT_BYTES   = 32;
  localparam int HEADER_SLOTS = 1;
  localparam int LANES        = 4;
  localparam int SLOTS        = 4;
  localparam int FLOWS        = 256;
  localparam int LEVELS       = 8;

  // Encoding codes of the flow program
  localparam logic [2:0] ENC_NONE    = 3'd0;
  localparam logic [2:0] ENC_CHUNKED = 3'd1;
  localparam logic [2:0] ENC_HTTP2   = 3'd2;
  localparam logic [2:0] ENC_TLS     = 3'd3;

  // Lane descriptor slot: offset, length, encoding, level, continuation
  localparam int LANE_DESC_BITS = 17;

  // Descriptor slots on the lane's port. A header slot never continues a window and the
  // continuation slot's window starts at byte 0, so those bits stay inside the lane.
  localparam int LANE_HEAD_SLOT_BITS = 16;
  localparam int LANE_TAIL_SLOT_BITS = 12;
  localparam int LANE_DESC_PORT_BITS = HEADER_SLOTS * LANE_HEAD_SLOT_BITS + LANE_TAIL_SLOT_BITS;

  // Width of the lane's error counts of one cycle
  localparam int LANE_ERROR_BITS = $clog2(HEADER_SLOTS + 2);

  // Credit depths of the registered links
  localparam int LANE_IN_CREDITS  = 8;
  localparam int EXT_BEAT_CREDITS = 64;
  localparam int EXT_DESC_CREDITS = 16;

  // Scan chains of each level
  localparam int LANE_CHAINS      = 22;
  localparam int EXTRACTOR_CHAINS = 26;
  localparam int TOP_CHAINS       = 22;
  localparam int CLUSTER_CHAINS   = TOP_CHAINS + LANES * LANE_CHAINS + EXTRACTOR_CHAINS;

endpackage
