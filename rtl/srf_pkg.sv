// Duqm-SRF constants

package srf_pkg;

  // stream-buffer depth in 256-bit entries per slice
  localparam int SB_DEPTH = 2;

  localparam int NUM_BANKS = 4;
  localparam int NUM_SLOTS = 7;
  localparam int NUM_CHANS = 3;
  localparam int NUM_CLUSTER_SLOTS = 4;
  localparam int ROW_BITS = 9;
  localparam int LEN_BITS = 10;
  localparam int SCAN_CHAINS_CORE = 8;

  // slot numbers
  localparam int SLOT_MEM0 = 4;
  localparam int SLOT_MEM1 = 5;
  localparam int SLOT_NET = 6;

endpackage
