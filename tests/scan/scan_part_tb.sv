`timescale 1ns / 1ps

// Scan shift through the chains of the partition's stitched netlist
module scan_part_tb;

  import ssbtx_pkg::*;

  logic                   clk;
  logic                   unused_aclk;
  logic                   scan_en;
  logic [PART_CHAINS-1:0] scan_in;
  logic [PART_CHAINS-1:0] scan_out;

  // Functional inputs are held at 0: in shift they must not matter.
  ssbtx_part dut (
    .clk         (clk),
    .rst         (1'b0),
    .win_sym     ('0),
    .cfg_wr      (1'b0),
    .cfg_rd      (1'b0),
    .cfg_sel     (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .cfg_tx_en   (1'b0),
    .cfg_corr_en (1'b0),
    .nbr_in_i    ('0),
    .nbr_in_q    ('0),
    .nbr_out_i   (),
    .nbr_out_q   (),
    .smp_i       (),
    .smp_q       (),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_flush #(
    .CHAINS     (PART_CHAINS),
    .TWO_CLOCKS (0)
  ) u_flush (
    .clk      (clk),
    .aclk     (unused_aclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
