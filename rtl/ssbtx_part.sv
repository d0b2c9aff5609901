// Sleet-SSBTX partition: samples 8p to 8p + 7 of every cycle
//
// The symbol window is registered (P1) and shared by eight identical position
// modules, which make x (P4), pre-emphasis and the DAC samples (P7). The four
// correction SRAMs read at the window's levels in P2, and the configuration
// banks are broadcast to every position. The datapath runs on a clock gated by
// the transmitter enable, the banks on clocks gated by their writes.
module ssbtx_part
  import ssbtx_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [3*WIN_SYMS-1:0]    win_sym,
  input  logic                     cfg_wr,
  input  logic                     cfg_rd,
  input  logic                     cfg_sel,
  input  logic [9:0]               cfg_addr,
  input  logic [27:0]              cfg_wdata,
  output logic [27:0]              cfg_rdata,
  input  logic                     cfg_tx_en,
  input  logic                     cfg_corr_en,
  input  logic [19:0]              nbr_in_i,
  input  logic [19:0]              nbr_in_q,
  output logic [19:0]              nbr_out_i,
  output logic [19:0]              nbr_out_q,
  output logic [47:0]              smp_i,
  output logic [47:0]              smp_q,
  input  logic                     scan_en,
  input  logic [PART_CHAINS-1:0]   scan_in,
  output logic [PART_CHAINS-1:0]   scan_out
);

  localparam int QHALF = QTAPS / 2;
  localparam int QQUARTER = QTAPS / 4;

  // Chains are stitched after placement.
  assign scan_out = '0;

  logic rst_local;

  always_ff @(posedge clk) begin
    rst_local <= rst;
  end

  // configuration
  logic                       tx_en;
  logic                       corr_en;
  logic                       corr_write;
  logic                       corr_read;
  logic [7:0]                 corr_index;
  logic [27:0]                corr_wdata;
  logic [27:0]                corr_word;
  logic [NUM_COEFS-1:0][9:0]  coef;
  logic [NUM_COEFS-1:0][11:0] coef3;
  logic [1:0][2:0][8:0]       pre_taps;
  logic [1:0][3:0]            pre_negatives;
  logic [1:0][7:0][9:0]       tone;

  ssbtx_part_cfg u_cfg (
    .clk           (clk),
    .rst           (rst_local),
    .scan_en       (scan_en),
    .cfg_wr        (cfg_wr),
    .cfg_rd        (cfg_rd),
    .cfg_sel       (cfg_sel),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_tx_en     (cfg_tx_en),
    .cfg_corr_en   (cfg_corr_en),
    .cfg_rdata     (cfg_rdata),
    .tx_en         (tx_en),
    .corr_en       (corr_en),
    .corr_write    (corr_write),
    .corr_read     (corr_read),
    .corr_index    (corr_index),
    .corr_wdata    (corr_wdata),
    .corr_word     (corr_word),
    .coef          (coef),
    .coef3         (coef3),
    .pre_taps      (pre_taps),
    .pre_negatives (pre_negatives),
    .tone          (tone)
  );

  // datapath clock
  logic datapath_clk;

  ssbtx_clock_gate u_datapath_gate (
    .clk     (clk),
    .enable  (tx_en | rst_local),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // P1 window, blank after reset
  logic [WIN_SYMS-1:0][2:0] window;

  always_ff @(posedge datapath_clk) begin
    if (rst_local)
      window <= {WIN_SYMS{3'b100}};
    else
      window <= win_sym;
  end

  // P5 samples of the partition to the west, x[8p - 2] and x[8p - 1]
  logic [1:0][9:0] west_i;
  logic [1:0][9:0] west_q;

  always_ff @(posedge datapath_clk) begin
    if (rst_local) begin
      west_i <= '0;
      west_q <= '0;
    end else begin
      west_i <= nbr_in_i;
      west_q <= nbr_in_q;
    end
  end

  // correction SRAMs, at window symbols QTAPS/4 - 2 to QTAPS/4 + 3
  logic [3:0][27:0] corr;

  ssbtx_part_corr u_corr (
    .clk          (clk),
    .datapath_clk (datapath_clk),
    .rst          (rst_local),
    .symbols      (window[QQUARTER-2 +: 6]),
    .tx_en        (tx_en),
    .corr_en      (corr_en),
    .cfg_write    (corr_write),
    .cfg_read     (corr_read),
    .cfg_index    (corr_index),
    .cfg_wdata    (corr_wdata),
    .corr         (corr),
    .cfg_word     (corr_word)
  );

  // coefficients of each phase in window order: the symbol at slice index i
  // is s + 1 - QTAPS/4 + i, and takes hI[2d + phase] or hQ[2d + phase] with
  // d = QTAPS/4 - 1 - i
  logic [1:0][7:0][9:0]        phase_coef_i;
  logic [1:0][7:0][11:0]       phase_coef3_i;
  logic [1:0][QHALF-1:0][9:0]  phase_coef_q;
  logic [1:0][QHALF-1:0][11:0] phase_coef3_q;

  for (genvar ph = 0; ph < 2; ph++) begin : g_phase
    for (genvar u = 0; u < 8; u++) begin : g_coef_i
      assign phase_coef_i[ph][u] = coef[14-2*u+ph];
      assign phase_coef3_i[ph][u] = coef3[14-2*u+ph];
    end

    for (genvar i = 0; i < QHALF; i++) begin : g_coef_q
      assign phase_coef_q[ph][i] = coef[QTAPS+14-2*i+ph];
      assign phase_coef3_q[ph][i] = coef3[QTAPS+14-2*i+ph];
    end
  end

  // positions
  logic [7:0][9:0] x_i;
  logic [7:0][9:0] x_q;
  logic [7:0][9:0] delayed_i;
  logic [7:0][9:0] delayed_q;
  logic [7:0][5:0] samples_i;
  logic [7:0][5:0] samples_q;

  for (genvar j = 0; j < 8; j++) begin : g_position
    localparam int SYMBOL = j / 2;
    localparam int PHASE = j % 2;

    logic [1:0][9:0] history_i;
    logic [1:0][9:0] history_q;

    // x[n - 1] and x[n - 2]
    if (j >= 2) begin : g_inner
      assign history_i = {delayed_i[j-2], delayed_i[j-1]};
      assign history_q = {delayed_q[j-2], delayed_q[j-1]};
    end else if (j == 1) begin : g_second
      assign history_i = {west_i[1], delayed_i[0]};
      assign history_q = {west_q[1], delayed_q[0]};
    end else begin : g_first
      assign history_i = {west_i[0], west_i[1]};
      assign history_q = {west_q[0], west_q[1]};
    end

    ssbtx_part_position u_position (
      .clk             (datapath_clk),
      .rst             (rst_local),
      .symbols         (window[SYMBOL +: QHALF]),
      .coef_i          (phase_coef_i[PHASE]),
      .coef3_i         (phase_coef3_i[PHASE]),
      .coef_q          (phase_coef_q[PHASE]),
      .coef3_q         (phase_coef3_q[PHASE]),
      .tone_i          (tone[0][j]),
      .tone_q          (tone[1][j]),
      .corr_i          (corr[SYMBOL][7*PHASE +: 7]),
      .corr_q          (corr[SYMBOL][14+7*PHASE +: 7]),
      .pre_taps_i      (pre_taps[0]),
      .pre_taps_q      (pre_taps[1]),
      .pre_negatives_i (pre_negatives[0]),
      .pre_negatives_q (pre_negatives[1]),
      .history_i       (history_i),
      .history_q       (history_q),
      .x_i             (x_i[j]),
      .x_q             (x_q[j]),
      .delayed_i       (delayed_i[j]),
      .delayed_q       (delayed_q[j]),
      .smp_i           (samples_i[j]),
      .smp_q           (samples_q[j])
    );
  end

  assign smp_i = samples_i;
  assign smp_q = samples_q;
  assign nbr_out_i = {x_i[7], x_i[6]};
  assign nbr_out_q = {x_q[7], x_q[6]};

endmodule
