// Two-stage reset synchronizer with a minimum pulse of two cycles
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

  // A one-cycle pulse must still last two cycles, so that an aclk edge
  // always samples it and the AXI side can end its outstanding access.
  assign rst_sync = ~stage2 | stretch;

endmodule
