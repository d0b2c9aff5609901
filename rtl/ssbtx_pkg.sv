// Sleet-SSBTX sizes shared by the top and the partitions
package ssbtx_pkg;

  // Q filter length, 24 to 40 in steps of 4
  localparam int QTAPS = 28;

  localparam int NUM_PARTS = 4;
  localparam int NUM_COEFS = 16 + QTAPS;

  // symbols in one partition's window and in the shared window bus
  localparam int WIN_SYMS = QTAPS / 2 + 3;
  localparam int BUS_SYMS = QTAPS / 2 + 15;
  localparam int WIN_FIRST = 1 - QTAPS / 4;

  // scan chains
  localparam int PART_CHAINS = 16;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_CHAINS + NUM_PARTS * PART_CHAINS;

  localparam logic [31:0] ID_VALUE = 32'h5353_4254;

endpackage
