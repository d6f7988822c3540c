package sce_pkg;

  // sizing
  localparam int WATCHPOINTS = 6;
  localparam int LANES = 8;
  localparam int TAP_BITS = 1536;
  localparam int TAP_WORDS = 24;
  localparam int WORD_BITS = 64;

endpackage
