// Two-stage reset synchronizer with a minimum pulse of two cycles
//
// The reset port may fall at any time; its release must meet the clock's
// setup and hold. The synchronized reset is high from the second edge that
// samples the port low until the third edge after the first that samples
// it high. One instance serves rst_n on clk and one aresetn on aclk.
module ssbtx_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  logic stage1;
  logic stage2;
  logic stretch;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_async;
    stage2 <= stage1;
    stretch <= ~stage2;
  end

  // A one-cycle pulse must still last two cycles, so that on clk an aclk
  // edge always samples the core reset and the AXI side can end its
  // outstanding access.
  assign rst_sync = ~stage2 | stretch;

endmodule
