// Sleet-SSBTX top level
//
// Symbols enter at T1, are decoded and chosen from the data port, the
// PRBS13Q generator or the pattern memory at T2, and wait one cycle at T3,
// so that the window bus shows each partition its symbols with the ones
// around them. The four partitions form the samples in seven stages, on a
// datapath clock that runs until the last valid word has left them, and the
// DAC gather register (T4) drives the dac_ ports. The AXI slave on aclk and
// the register set on clk meet in a level handshake with no synchronizer.
module ssbtx
  import ssbtx_pkg::*;
(
  input  logic                   clk,
  input  logic                   aclk,
  input  logic                   rst_n,
  input  logic                   aresetn,

  input  logic [31:0]            sym_data,
  input  logic                   sym_valid,

  output logic [191:0]           dac_i,
  output logic [191:0]           dac_q,
  output logic                   dac_valid,

  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  output logic [1:0]             s_axi_bresp,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  input  logic [15:0]            s_axi_araddr,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int WIN_BITS = 3 * WIN_SYMS;

  // resets
  logic core_rst;
  logic part_rst;
  logic axi_rst;

  // bridge
  logic        req;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic        cmd_valid;
  logic        cmd_write;
  logic [15:2] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        cmd_drop;
  logic        cmd_finish;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // configuration
  logic       tx_en;
  logic       corr_en;
  logic [1:0] source;
  logic       gray_bypass;
  logic       seed_load;
  logic [8:0] pattern_len;
  logic [3:0] tone_freq;
  logic [8:0] tone_amp;

  // tone sequencer
  logic       tone_start;
  logic       tone_stall;
  logic       tone_busy;
  logic       tone_valid;
  logic [1:0] tone_part;
  logic [3:0] tone_index;
  logic [9:0] tone_data;

  // sources
  logic        prbs_advance;
  logic [31:0] prbs_word;
  logic        replay;
  logic        replay_prev;
  logic        pattern_access;
  logic [31:0] pattern_word;
  logic [47:0] symbols;
  logic        sym_active;
  logic        pair_valid;
  logic        sym_count_inc;
  logic [3*BUS_SYMS-1:0] win_bus;

  // partitions
  logic         cfg_wr;
  logic         cfg_rd;
  logic [3:0]   cfg_sel;
  logic [9:0]   cfg_addr;
  logic [27:0]  cfg_wdata;
  logic [27:0]  cfg_rdata;
  logic         part_wr;
  logic         part_rd;
  logic [3:0]   part_sel;
  logic [9:0]   part_addr;
  logic [27:0]  part_wdata;
  logic [111:0] part_rdata;
  logic [19:0]  nbr_i [4];
  logic [19:0]  nbr_q [4];
  logic [19:0]  nbr_wrap_i;
  logic [19:0]  nbr_wrap_q;
  logic [191:0] smp_i;
  logic [191:0] smp_q;
  logic         part_run;

  // core reset
  ssbtx_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_sync    (core_rst)
  );

  always_ff @(posedge clk) begin
    part_rst <= core_rst;
  end

  // AXI reset: aresetn may fall at any time and passes a two-stage aclk
  // synchronizer before it resets any state, so that no assertion inside
  // a setup window can reset some flip-flops an edge before others.
  ssbtx_reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .rst_n_async (aresetn),
    .rst_sync    (axi_rst)
  );

  // configuration path
  ssbtx_axi_slave u_axi_slave (
    .aclk          (aclk),
    .arst          (axi_rst),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_rst      (core_rst),
    .core_ack      (ack),
    .core_err      (answer_err),
    .core_rdata    (answer_rdata),
    .req           (req),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata)
  );

  ssbtx_bridge u_bridge (
    .clk        (clk),
    .rst        (core_rst),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .cmd_valid  (cmd_valid),
    .cmd_write  (cmd_write),
    .cmd_addr   (cmd_addr),
    .cmd_wdata  (cmd_wdata),
    .cmd_drop   (cmd_drop),
    .cmd_finish (cmd_finish)
  );

  ssbtx_regs u_regs (
    .clk            (clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata[27:0]),
    .cmd_drop       (cmd_drop),
    .cmd_finish     (cmd_finish),
    .answer_err     (answer_err),
    .answer_rdata   (answer_rdata),
    .tx_en          (tx_en),
    .corr_en        (corr_en),
    .source         (source),
    .gray_bypass    (gray_bypass),
    .seed_load      (seed_load),
    .pattern_len    (pattern_len),
    .tone_freq      (tone_freq),
    .tone_amp       (tone_amp),
    .tone_start     (tone_start),
    .tone_stall     (tone_stall),
    .tone_busy      (tone_busy),
    .tone_valid     (tone_valid),
    .tone_part      (tone_part),
    .tone_index     (tone_index),
    .tone_data      (tone_data),
    .pattern_access (pattern_access),
    .pattern_rdata  (pattern_word),
    .dac_valid      (dac_valid),
    .sym_count_inc  (sym_count_inc),
    .dac_count_inc  (dac_valid),
    .cfg_wr         (cfg_wr),
    .cfg_rd         (cfg_rd),
    .cfg_sel        (cfg_sel),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  ssbtx_cfg_repeater u_cfg_repeater (
    .clk        (clk),
    .rst        (core_rst),
    .west_wr    (cfg_wr),
    .west_rd    (cfg_rd),
    .west_sel   (cfg_sel),
    .west_addr  (cfg_addr),
    .west_wdata (cfg_wdata),
    .west_rdata (cfg_rdata),
    .east_wr    (part_wr),
    .east_rd    (part_rd),
    .east_sel   (part_sel),
    .east_addr  (part_addr),
    .east_wdata (part_wdata),
    .east_rdata (part_rdata)
  );

  ssbtx_tone u_tone (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .start       (tone_start),
    .stall       (tone_stall),
    .freq        (tone_freq),
    .amp         (tone_amp),
    .busy        (tone_busy),
    .write_valid (tone_valid),
    .write_part  (tone_part),
    .write_index (tone_index),
    .write_data  (tone_data)
  );

  // symbol sources
  assign prbs_advance = tx_en & (source == 2'd1) & ~core_rst;
  assign replay = tx_en & (source == 2'd2) & ~core_rst;

  ssbtx_prbs13q u_prbs13q (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .advance   (prbs_advance),
    .seed_load (seed_load),
    .seed      (cmd_wdata[12:0]),
    .word      (prbs_word)
  );

  ssbtx_pattern u_pattern (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .replay       (replay),
    .replay_prev  (replay_prev),
    .len          (pattern_len),
    .access       (pattern_access),
    .access_write (cmd_write),
    .access_addr  (cmd_addr[10:2]),
    .access_wdata (cmd_wdata),
    .word         (pattern_word)
  );

  ssbtx_source u_source (
    .clk           (clk),
    .rst           (core_rst),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .tx_en         (tx_en),
    .source        (source),
    .gray_bypass   (gray_bypass),
    .prbs_word     (prbs_word),
    .pattern_word  (pattern_word),
    .symbols       (symbols),
    .active        (sym_active),
    .pair_valid    (pair_valid),
    .replay_prev   (replay_prev),
    .sym_count_inc (sym_count_inc)
  );

  ssbtx_window u_window (
    .clk     (clk),
    .rst     (core_rst),
    .symbols (symbols),
    .win_bus (win_bus)
  );

  // Partition 0 takes the last samples of partition 3 from the cycle
  // before, through this register in the north channel.
  always_ff @(posedge clk) begin
    nbr_wrap_i <= nbr_i[3];
    nbr_wrap_q <= nbr_q[3];
  end

  // partitions
  ssbtx_part u_part0 (
    .clk         (clk),
    .rst         (part_rst),
    .win_sym     (win_bus[0 +: WIN_BITS]),
    .cfg_wr      (part_wr),
    .cfg_rd      (part_rd),
    .cfg_sel     (part_sel[0]),
    .cfg_addr    (part_addr),
    .cfg_wdata   (part_wdata),
    .cfg_rdata   (part_rdata[0 +: 28]),
    .cfg_tx_en   (part_run),
    .cfg_corr_en (corr_en),
    .nbr_in_i    (nbr_wrap_i),
    .nbr_in_q    (nbr_wrap_q),
    .nbr_out_i   (nbr_i[0]),
    .nbr_out_q   (nbr_q[0]),
    .smp_i       (smp_i[0 +: 48]),
    .smp_q       (smp_q[0 +: 48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS +: PART_CHAINS])
  );

  ssbtx_part u_part1 (
    .clk         (clk),
    .rst         (part_rst),
    .win_sym     (win_bus[12 +: WIN_BITS]),
    .cfg_wr      (part_wr),
    .cfg_rd      (part_rd),
    .cfg_sel     (part_sel[1]),
    .cfg_addr    (part_addr),
    .cfg_wdata   (part_wdata),
    .cfg_rdata   (part_rdata[28 +: 28]),
    .cfg_tx_en   (part_run),
    .cfg_corr_en (corr_en),
    .nbr_in_i    (nbr_i[0]),
    .nbr_in_q    (nbr_q[0]),
    .nbr_out_i   (nbr_i[1]),
    .nbr_out_q   (nbr_q[1]),
    .smp_i       (smp_i[48 +: 48]),
    .smp_q       (smp_q[48 +: 48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + PART_CHAINS +: PART_CHAINS])
  );

  ssbtx_part u_part2 (
    .clk         (clk),
    .rst         (part_rst),
    .win_sym     (win_bus[24 +: WIN_BITS]),
    .cfg_wr      (part_wr),
    .cfg_rd      (part_rd),
    .cfg_sel     (part_sel[2]),
    .cfg_addr    (part_addr),
    .cfg_wdata   (part_wdata),
    .cfg_rdata   (part_rdata[56 +: 28]),
    .cfg_tx_en   (part_run),
    .cfg_corr_en (corr_en),
    .nbr_in_i    (nbr_i[1]),
    .nbr_in_q    (nbr_q[1]),
    .nbr_out_i   (nbr_i[2]),
    .nbr_out_q   (nbr_q[2]),
    .smp_i       (smp_i[96 +: 48]),
    .smp_q       (smp_q[96 +: 48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 2*PART_CHAINS +: PART_CHAINS])
  );

  ssbtx_part u_part3 (
    .clk         (clk),
    .rst         (part_rst),
    .win_sym     (win_bus[36 +: WIN_BITS]),
    .cfg_wr      (part_wr),
    .cfg_rd      (part_rd),
    .cfg_sel     (part_sel[3]),
    .cfg_addr    (part_addr),
    .cfg_wdata   (part_wdata),
    .cfg_rdata   (part_rdata[84 +: 28]),
    .cfg_tx_en   (part_run),
    .cfg_corr_en (corr_en),
    .nbr_in_i    (nbr_i[2]),
    .nbr_in_q    (nbr_q[2]),
    .nbr_out_i   (nbr_i[3]),
    .nbr_out_q   (nbr_q[3]),
    .smp_i       (smp_i[144 +: 48]),
    .smp_q       (smp_q[144 +: 48]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS]),
    .scan_out    (scan_out[TOP_CHAINS + 3*PART_CHAINS +: PART_CHAINS])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // DAC
  ssbtx_dac_gather u_dac_gather (
    .clk        (clk),
    .rst        (core_rst),
    .tx_en      (tx_en),
    .active     (sym_active),
    .pair_valid (pair_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .run        (part_run),
    .dac_i      (dac_i),
    .dac_q      (dac_q),
    .dac_valid  (dac_valid)
  );

endmodule
