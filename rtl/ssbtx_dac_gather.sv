// DAC output register (T4) and the valid bit that follows the partitions
module ssbtx_dac_gather (
  input  logic         clk,
  input  logic         rst,
  input  logic         tx_en,
  input  logic         pair_valid,
  input  logic [191:0] smp_i,
  input  logic [191:0] smp_q,
  output logic [191:0] dac_i,
  output logic [191:0] dac_q,
  output logic         dac_valid
);

  // T3 and P1 to P7
  localparam int STAGES = 8;

  logic              live;
  logic [STAGES-1:0] valid_pipe;
  logic              word_valid;

  // A disable or a core reset clears every word still in flight.
  assign live = tx_en & ~rst;
  assign word_valid = live & valid_pipe[STAGES-1];

  always_ff @(posedge clk) begin
    if (!live) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    dac_valid <= word_valid;
    dac_i <= word_valid ? smp_i : 192'd0;
    dac_q <= word_valid ? smp_q : 192'd0;
  end

endmodule
