// One sample position, from the symbol window to its two DAC samples
//
// The tap sums (P2, P3) and the sample step (P4) give x on each rail. x waits
// one stage (P5) to line up with the neighbours' samples, and pre-emphasis
// (P6, P7) gives the 6-bit samples. All eight positions are this module: the
// partition wires each its window slice, its phase's coefficients in window
// order and the x of the two samples before it.
module ssbtx_part_position
  import ssbtx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [QTAPS/2-1:0][2:0]  symbols,
  input  logic [7:0][9:0]          coef_i,
  input  logic [7:0][11:0]         coef3_i,
  input  logic [QTAPS/2-1:0][9:0]  coef_q,
  input  logic [QTAPS/2-1:0][11:0] coef3_q,
  input  logic [9:0]               tone_i,
  input  logic [9:0]               tone_q,
  input  logic [6:0]               corr_i,
  input  logic [6:0]               corr_q,
  input  logic [2:0][8:0]          pre_taps_i,
  input  logic [2:0][8:0]          pre_taps_q,
  input  logic [3:0]               pre_negatives_i,
  input  logic [3:0]               pre_negatives_q,
  input  logic [1:0][9:0]          history_i,
  input  logic [1:0][9:0]          history_q,
  output logic [9:0]               x_i,
  output logic [9:0]               x_q,
  output logic [9:0]               delayed_i,
  output logic [9:0]               delayed_q,
  output logic [5:0]               smp_i,
  output logic [5:0]               smp_q
);

  // (S + 4) >>> 3 is S >>> 3 plus bit 2 of S
  function automatic logic [9:0] sample(input logic [16:2] sum, input logic [6:0] corr);
    logic [13:0] value;
    value = sum[16:3] + {{7{corr[6]}}, corr} + {13'b0, sum[2]};
    if (!value[13] && value[12:9] != 4'b0000)
      return 10'h1FF;
    if (value[13] && value[12:9] != 4'b1111)
      return 10'h200;
    return value[9:0];
  endfunction

  logic [16:2] sum_i;
  logic [16:2] sum_q;

  // P2, P3
  ssbtx_part_taps #(
    .TERMS (8)
  ) u_taps_i (
    .clk     (clk),
    .rst     (rst),
    .symbols (symbols[QTAPS/4-4 +: 8]),
    .coef    (coef_i),
    .coef3   (coef3_i),
    .tone    (tone_i),
    .sum     (sum_i)
  );

  ssbtx_part_taps #(
    .TERMS (QTAPS / 2)
  ) u_taps_q (
    .clk     (clk),
    .rst     (rst),
    .symbols (symbols),
    .coef    (coef_q),
    .coef3   (coef3_q),
    .tone    (tone_q),
    .sum     (sum_q)
  );

  // P4, P5
  always_ff @(posedge clk) begin
    if (rst) begin
      x_i <= '0;
      x_q <= '0;
      delayed_i <= '0;
      delayed_q <= '0;
    end else begin
      x_i <= sample(sum_i, corr_i);
      x_q <= sample(sum_q, corr_q);
      delayed_i <= x_i;
      delayed_q <= x_q;
    end
  end

  // P6, P7
  ssbtx_part_preemph u_preemph_i (
    .clk       (clk),
    .rst       (rst),
    .x         ({history_i, delayed_i}),
    .taps      (pre_taps_i),
    .negatives (pre_negatives_i),
    .y         (smp_i)
  );

  ssbtx_part_preemph u_preemph_q (
    .clk       (clk),
    .rst       (rst),
    .x         ({history_q, delayed_q}),
    .taps      (pre_taps_q),
    .negatives (pre_negatives_q),
    .y         (smp_q)
  );

endmodule
