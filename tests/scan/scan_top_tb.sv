`timescale 1ns / 1ps

// Scan shift through every chain of the block: the top's stitched netlist
// with the partition's stitched netlist in each partition instance
module scan_top_tb;

  import ssbtx_pkg::*;

  logic                   clk;
  logic                   aclk;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Functional inputs are held quiet: in shift they must not matter.
  ssbtx dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (1'b1),
    .aresetn       (1'b1),
    .sym_data      ('0),
    .sym_valid     (1'b0),
    .dac_i         (),
    .dac_q         (),
    .dac_valid     (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_flush #(
    .CHAINS      (SCAN_CHAINS),
    .OWN_CHAINS  (TOP_CHAINS),
    .PART_CHAINS (PART_CHAINS),
    .TWO_CLOCKS  (1)
  ) u_flush (
    .clk      (clk),
    .aclk     (aclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
