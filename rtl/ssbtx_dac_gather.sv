// DAC output register (T4), the valid pipeline and the partitions' run enable
//
// A word is valid when the symbols of its own cycle and of the one before
// were sampled while enabled, and no core reset came while it was in
// flight. Its valid bit runs beside it through T3 and P1 to P7, and only the
// core reset clears it, so a disable lets the words already sampled leave.
// The partitions' datapath clocks follow run, which stays high until the
// last valid word has passed P7.
module ssbtx_dac_gather
  import ssbtx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         tx_en,
  input  logic         active,
  input  logic         pair_valid,
  input  logic [191:0] smp_i,
  input  logic [191:0] smp_q,
  output logic         run,
  output logic [191:0] dac_i,
  output logic [191:0] dac_q,
  output logic         dac_valid
);

  // T3 to P6, then P7 in one copy for each partition
  localparam int STAGES = 7;
  localparam int GROUP = 48;

  logic [STAGES-1:0]    valid_pipe;
  logic [NUM_PARTS-1:0] word_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      word_valid <= '0;
    end else begin
      valid_pipe <= {valid_pipe[STAGES-2:0], pair_valid};
      word_valid <= {NUM_PARTS{valid_pipe[STAGES-1]}};
    end
  end

  // The partition registers cfg_tx_en and its clock gate adds a cycle, so
  // run leads each datapath edge by two edges. It rises one edge after
  // TX_EN, ahead of the first enabled window at P1, and active, pair_valid
  // and the first five pipe stages hold it until the last valid word has
  // reached P7.
  always_ff @(posedge clk) begin
    if (rst) begin
      run <= 1'b0;
    end else begin
      run <= tx_en | active | pair_valid | (|valid_pipe[4:0]);
    end
  end

  // Each partition's 96 bits take their select from a register of their
  // own, which placement can put beside them in the south strip.
  always_ff @(posedge clk) begin
    dac_valid <= word_valid[0];
    for (int p = 0; p < NUM_PARTS; p++) begin
      dac_i[GROUP*p +: GROUP] <= word_valid[p] ? smp_i[GROUP*p +: GROUP] : '0;
      dac_q[GROUP*p +: GROUP] <= word_valid[p] ? smp_q[GROUP*p +: GROUP] : '0;
    end
  end

endmodule
