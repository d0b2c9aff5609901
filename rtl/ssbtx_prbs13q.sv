// PRBS13Q generator, 32 bits a cycle, in the sym_data format
module ssbtx_prbs13q
  import ssbtx_defaults_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        advance,
  input  logic        seed_load,
  input  logic [12:0] seed,

  output logic [31:0] word
);

  logic        rst_q;
  logic        enable;
  logic        gclk;
  logic [12:0] state;
  logic [12:0] next_state;
  logic [31:0] bits;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign enable = advance | seed_load | rst_q;

  ssbtx_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // 32 steps of x^13 + x^12 + x^2 + x + 1, state bit 0 the newest
  always_comb begin
    next_state = state;
    for (int n = 0; n < 32; n++) begin
      bits[n] = next_state[0] ^ next_state[1] ^ next_state[11] ^ next_state[12];
      next_state = {next_state[11:0], bits[n]};
    end
  end

  always_ff @(posedge gclk) begin
    if (rst_q) begin
      state <= PRBS_SEED_DEFAULT;
    end else if (seed_load) begin
      state <= seed;
    end else begin
      state <= next_state;
    end
  end

  // symbol k is the Gray code {b(2k), b(2k+1)}
  always_ff @(posedge gclk) begin
    for (int k = 0; k < 16; k++) begin
      word[2*k+1] <= bits[2*k];
      word[2*k] <= bits[2*k+1];
    end
  end

endmodule
