package binner_pkg;

  // pipeline
  localparam int WARP_LATENCY = 6;

  // list entries
  localparam logic [1:0] KIND_PRIMITIVE = 2'd1;
  localparam logic [1:0] KIND_LINK = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  // lists
  localparam int CHUNK_LAST_SLOT = 63;
  localparam int DRAIN_TIMEOUT = 1024;

endpackage
