`timescale 1ns / 1ps

// Self-checking top-level testbench of ssbtx
module ssbtx_tb;

  import ssbtx_pkg::*;
  import ssbtx_defaults_pkg::*;
  import ssbtx_tb_model_pkg::*;

  localparam int MAX_EDGES = 1 << 17;
  localparam int MAX_ERRORS = 40;
  localparam int REG_WORDS = 192;
  localparam int ACCEPT_LIMIT = 64;
  localparam int REG_LIMIT = 24;
  localparam int TONE_LIMIT = 48;
  localparam int TONE_BUSY_LIMIT = 80;
  localparam int MAX_VECTOR = 16384;
  localparam int AXI_RESET_MIN = 3;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_PARAMS = 16'h0004;
  localparam logic [15:0] A_CTRL = 16'h0008;
  localparam logic [15:0] A_STATUS = 16'h000C;
  localparam logic [15:0] A_SEED = 16'h0010;
  localparam logic [15:0] A_LEN = 16'h0014;
  localparam logic [15:0] A_FREQ = 16'h0018;
  localparam logic [15:0] A_AMP = 16'h001C;
  localparam logic [15:0] A_SYMCOUNT = 16'h0020;
  localparam logic [15:0] A_DACCOUNT = 16'h0024;
  localparam logic [15:0] A_COPY = 16'h0028;
  localparam logic [15:0] A_COEF = 16'h0100;
  localparam logic [15:0] A_PRE = 16'h0200;
  localparam logic [15:0] A_CORR = 16'h1000;
  localparam logic [15:0] A_PATTERN = 16'h2000;

  localparam logic [4:0] TX = 5'h01;
  localparam logic [4:0] CORR = 5'h02;
  localparam logic [4:0] SRC_PRBS = 5'h04;
  localparam logic [4:0] SRC_PATTERN = 5'h08;
  localparam logic [4:0] BYPASS = 5'h10;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [47:0] ALL_BLANK = {16{3'b100}};

  // ports
  logic                   clk;
  logic                   aclk;
  logic                   rst_n;
  logic                   aresetn;
  logic [31:0]            sym_data;
  logic                   sym_valid;
  logic [191:0]           dac_i;
  logic [191:0]           dac_q;
  logic                   dac_valid;
  logic [15:0]            s_axi_awaddr;
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [15:0]            s_axi_araddr;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  ssbtx dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .sym_data      (sym_data),
    .sym_valid     (sym_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .dac_valid     (dac_valid),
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Errors and the end of a run

  int    error_count;
  int    printed_count;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    printed_count++;
    if (printed_count <= MAX_ERRORS)
      $display("BENCH FAIL [%0t, edge %0d] %s", $realtime, edge_count, message);
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("test %s: done at edge %0d", test_name, edge_count);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Clocks: clk at period_ns, aclk at twice that with coincident rising edges

  real period_ns;
  real half_ns;
  real settle_ns;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    settle_ns = period_ns / 8.0;
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      aclk = ~aclk;
      #(half_ns);
      clk = 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // Port record, one entry per clk edge

  int           edge_count;
  logic [31:0]  rec_symd [MAX_EDGES];
  logic         rec_symv [MAX_EDGES];
  logic         rec_rstn [MAX_EDGES];
  logic         rec_aclk [MAX_EDGES];
  logic         in_reset [MAX_EDGES];
  logic         obs_valid [MAX_EDGES];
  logic [191:0] obs_i [MAX_EDGES];
  logic [191:0] obs_q [MAX_EDGES];
  int           obs_dac_count [MAX_EDGES];

  int   reset_start;
  int   reset_end;
  int   busy_allowed_until;
  logic monitor_on;

  // Core reset as the registers see it: rst_n through the two-stage
  // synchronizer with its two-cycle stretch
  initial begin
    edge_count = 0;
    reset_start = 0;
    reset_end = 0;
    busy_allowed_until = 0;
    forever begin
      @(posedge clk);
      edge_count++;
      if (edge_count >= MAX_EDGES - 4) begin
        fail("watchdog: the run went past its edge budget");
        finish_run();
      end
      rec_symd[edge_count] = sym_data;
      rec_symv[edge_count] = sym_valid;
      rec_rstn[edge_count] = rst_n;
      rec_aclk[edge_count] = aclk;
      if (edge_count < 4)
        in_reset[edge_count] = 1'b1;
      else
        in_reset[edge_count] = !rec_rstn[edge_count - 2] || !rec_rstn[edge_count - 3];
      if (edge_count >= 4 && in_reset[edge_count] && !in_reset[edge_count - 1]) begin
        reset_start = edge_count;
        core_reset_begins();
      end
      if (edge_count >= 4 && !in_reset[edge_count] && in_reset[edge_count - 1]) begin
        reset_end = edge_count;
        core_reset_ends();
      end
    end
  end

  // ------------------------------------------------------------------
  // AXI monitor and DAC sampling at the falling edge of clk

  initial begin
    monitor_on = 1'b0;
    forever begin
      @(negedge clk);
      obs_valid[edge_count] = dac_valid;
      obs_i[edge_count] = dac_i;
      obs_q[edge_count] = dac_q;
      if (edge_count == 0 || in_reset[edge_count])
        obs_dac_count[edge_count] = 0;
      else
        obs_dac_count[edge_count] = obs_dac_count[edge_count - 1] + (dac_valid ? 1 : 0);

      if (monitor_on) begin
        if (s_axi_awready !== s_axi_wready)
          fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
        if (s_axi_awvalid && !s_axi_wvalid && s_axi_awready)
          fail("awready high while only the write address is presented");
        if (s_axi_wvalid && !s_axi_awvalid && s_axi_wready)
          fail("wready high while only the write data is presented");
      end
    end
  end

  // ------------------------------------------------------------------
  // AXI port record, one entry per aclk edge: the inputs that the edge
  // samples, and the outputs after it, read 1.5 clk periods later

  localparam int MAX_AXI_EDGES = MAX_EDGES / 2 + 8;

  // The bench takes a fall of aresetn this close before an aclk edge as
  // inside its setup window, where the edge may miss it.
  localparam real SETUP_WINDOW_NS = 0.05;

  typedef struct packed {
    logic aresetn;
    logic awvalid;
    logic wvalid;
    logic bready;
    logic arvalid;
    logic rready;
  } axi_in_t;

  typedef struct packed {
    logic        awready;
    logic        wready;
    logic        bvalid;
    logic        arready;
    logic        rvalid;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;
  } axi_out_t;

  typedef enum int {AXI_IDLE, AXI_ACCEPTING, AXI_WAITING, AXI_RESPONDING} axi_phase_t;

  int       aclk_count;
  realtime  aclk_time [MAX_AXI_EDGES];
  int       aclk_clk_edge [MAX_AXI_EDGES];
  axi_in_t  axi_in [MAX_AXI_EDGES];
  axi_out_t axi_out [MAX_AXI_EDGES];
  int       writes_open;
  int       reads_open;
  int       readies_dropped;

  // last handshake, response and completed response of each kind, as the
  // clk edge of the aclk edge
  int          port_write_acc;
  int          port_write_resp;
  logic [1:0]  port_write_code;
  int          port_write_done;
  int          port_read_acc;
  int          port_read_resp;
  logic [1:0]  port_read_code;
  logic [31:0] port_read_data;
  int          port_read_done;

  // AXI reset in progress, from the fall of aresetn to edge R + 4
  logic       axi_reset_on;
  logic       axi_power_on;
  realtime    axi_fall_time;
  int         axi_fall_edge;
  logic       axi_fall_late;
  int         axi_release_edge;
  axi_phase_t axi_fall_phase;
  int         axi_first_acc;
  int         axi_first_handshake;
  int         axi_late_falls;

  // assertions that the bench drove, and the last one's time
  int         axi_resets;
  realtime    axi_assert_time;

  initial begin
    aclk_count = 0;
    writes_open = 0;
    reads_open = 0;
    readies_dropped = 0;
    port_write_acc = -1;
    port_write_resp = -1;
    port_write_code = 2'b00;
    port_write_done = -1;
    port_read_acc = -1;
    port_read_resp = -1;
    port_read_code = 2'b00;
    port_read_data = '0;
    port_read_done = -1;
    axi_reset_on = 1'b1;
    axi_power_on = 1'b1;
    axi_fall_time = 0;
    axi_fall_edge = 0;
    axi_fall_late = 1'b0;
    axi_release_edge = -1;
    axi_fall_phase = AXI_IDLE;
    axi_first_acc = -1;
    axi_first_handshake = -1;
    axi_late_falls = 0;
    axi_resets = 0;
    axi_assert_time = 0;
    forever begin
      @(posedge aclk);
      aclk_count++;
      aclk_time[aclk_count] = $realtime;
      axi_in[aclk_count] = '{aresetn, s_axi_awvalid, s_axi_wvalid, s_axi_bready, s_axi_arvalid, s_axi_rready};
    end
  end

  initial begin
    forever begin
      @(negedge aresetn);
      if ($realtime > 0 && aclk_count > 0) begin
        axi_reset_on = 1'b1;
        axi_power_on = 1'b0;
        axi_fall_time = $realtime;
        axi_fall_edge = aclk_count;
        axi_fall_late = (aclk_time[aclk_count] + 2.0 * period_ns - $realtime <= SETUP_WINDOW_NS);
        axi_release_edge = -1;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (!aclk && aclk_count > 0)
        axi_edge(aclk_count);
    end
  end

  function automatic string axi_outputs(axi_out_t out);
    return $sformatf("awready %b wready %b bvalid %b arready %b rvalid %b",
                     out.awready, out.wready, out.bvalid, out.arready, out.rvalid);
  endfunction

  function automatic bit axi_any_high(axi_out_t out);
    return out.awready || out.wready || out.bvalid || out.arready || out.rvalid;
  endfunction

  function automatic string axi_where(int k, int step);
    if (axi_power_on)
      return $sformatf("AXI reset at power-on: after the aclk edge at clk edge %0d", aclk_clk_edge[k]);
    return $sformatf("AXI reset (aresetn fell at %0t, E1 at clk edge %0d): after E%0d (clk edge %0d)",
                     axi_fall_time, aclk_clk_edge[axi_fall_edge] + 2, step, aclk_clk_edge[k]);
  endfunction

  // Normal operation from the outputs before an edge, the inputs it
  // samples and the accesses outstanding; empty when the outputs after it
  // are allowed
  function automatic string axi_normal(axi_out_t pre, axi_out_t post, axi_in_t in);
    bit idle;
    bit write_valid;
    idle = !pre.awready && !pre.arready && !pre.bvalid && !pre.rvalid && writes_open == 0 && reads_open == 0;
    write_valid = in.awvalid && in.wvalid;
    if (post.awready !== post.wready)
      return "awready and wready differ";
    if (post.awready && !(idle && write_valid))
      return "awready raised without a write sampled while idle";
    if (post.arready && !(idle && in.arvalid && !write_valid))
      return "arready raised without a read sampled alone while idle";
    if (pre.bvalid && !in.bready && (!post.bvalid || post.bresp !== pre.bresp))
      return "write response withdrawn or changed before bready";
    if (pre.rvalid && !in.rready && (!post.rvalid || post.rresp !== pre.rresp || post.rdata !== pre.rdata))
      return "read response withdrawn or changed before rready";
    if (post.bvalid && !(pre.bvalid && !in.bready) && writes_open == 0)
      return "write response with no write outstanding";
    if (post.rvalid && !(pre.rvalid && !in.rready) && reads_open == 0)
      return "read response with no read outstanding";
    return "";
  endfunction

  function automatic void axi_edge(int k);
    axi_in_t  in;
    axi_out_t pre;
    axi_out_t post;
    string    normal;
    int       step;
    bit       write_valid;
    bit       new_write_resp;
    bit       new_read_resp;

    in = axi_in[k];
    post = '{s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
             s_axi_bresp, s_axi_rresp, s_axi_rdata};
    axi_out[k] = post;
    aclk_clk_edge[k] = edge_count - 1;
    if (k < 3)
      return;
    pre = axi_out[k - 1];
    step = k - axi_fall_edge;
    normal = axi_normal(pre, post, in);

    // the slave's phase as the fall of aresetn finds it
    if (axi_reset_on && !axi_power_on && step == 1) begin
      if (pre.awready || pre.arready)
        axi_fall_phase = AXI_ACCEPTING;
      else if (pre.bvalid || pre.rvalid)
        axi_fall_phase = AXI_RESPONDING;
      else if (writes_open + reads_open > 0)
        axi_fall_phase = AXI_WAITING;
      else
        axi_fall_phase = AXI_IDLE;
    end

    if (!axi_reset_on || (!axi_power_on && step <= 2)) begin
      if (normal != "")
        fail(axi_reset_on ? {axi_where(k, step), ": ", normal} : $sformatf("AXI port after aclk edge at clk edge %0d: %s", aclk_clk_edge[k], normal));
    end else if (!axi_power_on && step == 3 && axi_any_high(post)) begin
      // a fall inside the setup window of E1 may reach the slave an edge later
      if (axi_fall_late && normal == "")
        axi_late_falls++;
      else
        fail($sformatf("%s: %s, expected all five low", axi_where(k, step), axi_outputs(post)));
    end else if (axi_release_edge < 0 || k <= axi_release_edge + 3) begin
      if (step >= 3 && axi_any_high(post))
        fail($sformatf("%s: %s, expected all five low until R + 3", axi_where(k, step), axi_outputs(post)));
    end else begin
      // R + 4: the slave offers ready to a valid that this edge samples
      write_valid = in.awvalid && in.wvalid;
      if (post.awready !== write_valid || post.wready !== write_valid || post.arready !== (in.arvalid && !write_valid)
          || post.bvalid || post.rvalid)
        fail($sformatf("%s, edge R + 4 with R at clk edge %0d: %s with awvalid %b wvalid %b arvalid %b sampled",
                       axi_where(k, step), aclk_clk_edge[axi_release_edge], axi_outputs(post), in.awvalid, in.wvalid, in.arvalid));
      axi_first_acc = aclk_clk_edge[k] + 2;
      axi_first_handshake = -1;
      axi_reset_on = 1'b0;
      axi_power_on = 1'b0;
      writes_open = 0;
      reads_open = 0;
    end
    if (axi_reset_on && axi_release_edge < 0 && in.aresetn && !axi_in[k - 1].aresetn)
      axi_release_edge = k - 1;

    // handshakes and responses
    if (pre.awready && !(in.awvalid && in.wvalid))
      readies_dropped++;
    if (pre.arready && !in.arvalid)
      readies_dropped++;
    new_write_resp = post.bvalid && !(pre.bvalid && !in.bready);
    new_read_resp = post.rvalid && !(pre.rvalid && !in.rready);
    if (pre.awready && pre.wready && in.awvalid && in.wvalid) begin
      port_write_acc = aclk_clk_edge[k];
      writes_open++;
    end
    if (pre.arready && in.arvalid) begin
      port_read_acc = aclk_clk_edge[k];
      reads_open++;
    end
    if (axi_first_handshake < 0 && ((pre.awready && in.awvalid && in.wvalid) || (pre.arready && in.arvalid)))
      axi_first_handshake = aclk_clk_edge[k];
    if (pre.bvalid && in.bready) begin
      port_write_done = aclk_clk_edge[k];
      writes_open--;
    end
    if (pre.rvalid && in.rready) begin
      port_read_done = aclk_clk_edge[k];
      reads_open--;
    end
    if (new_write_resp) begin
      port_write_resp = aclk_clk_edge[k];
      port_write_code = post.bresp;
    end
    if (new_read_resp) begin
      port_read_resp = aclk_clk_edge[k];
      port_read_code = post.rresp;
      port_read_data = post.rdata;
    end
  endfunction

  // ------------------------------------------------------------------
  // Symbol stimulus, driven a quarter period after each clk edge

  typedef enum int {STIM_BLANK, STIM_RANDOM, STIM_WORD, STIM_VECTOR, STIM_ONCE, STIM_ALTERNATE, STIM_LEVELS} stim_mode_t;

  stim_mode_t  stim_mode;
  int          stim_valid_pct;
  logic [31:0] stim_word;
  logic [31:0] stim_words [0:1];
  int          once_edge;
  logic        scan_random;

  logic [36:0]  vector_sym [MAX_VECTOR];
  logic [384:0] vector_dac [MAX_VECTOR];
  int           vector_sym_count;
  int           vector_dac_count;
  int           vector_pos;
  int           vector_limit;
  int           vector_first_edge;
  logic [11:0]  workload_defaults [NUM_COEFS];
  string        workload_files [3] = '{"tests/cases/workload_sym.hex", "tests/cases/workload_dac.hex",
                                       "tests/cases/defaults.hex"};
  // operating configuration of the workload run: the correction table's 64
  // words and the pre-emphasis taps PRE_I[0..2], PRE_Q[0..2]
  logic [27:0]  operating_corr [64];
  logic [5:0]   operating_pre [6];
  string        operating_files [5] = '{"tests/cases/operating_sym.hex", "tests/cases/operating_dac.hex",
                                        "tests/cases/defaults.hex", "tests/cases/operating_corr.hex",
                                        "tests/cases/operating_pre.hex"};

  initial begin
    stim_mode = STIM_BLANK;
    stim_valid_pct = 100;
    stim_word = '0;
    stim_words[0] = '0;
    stim_words[1] = '0;
    once_edge = -1;
    vector_pos = 0;
    vector_first_edge = -1;
    sym_data = '0;
    sym_valid = 1'b0;
    forever begin
      @(posedge clk);
      #(2.0 * settle_ns);
      if (scan_random)
        foreach (scan_in[b])
          scan_in[b] = 1'($urandom_range(1));
      case (stim_mode)
        STIM_RANDOM: begin
          sym_data = $urandom;
          sym_valid = ($urandom_range(99) < stim_valid_pct);
        end
        STIM_WORD: begin
          sym_data = stim_word;
          sym_valid = 1'b1;
        end
        STIM_LEVELS: begin
          sym_data = stim_words[$urandom_range(1)];
          sym_valid = 1'b1;
        end
        STIM_ALTERNATE: begin
          sym_data = $urandom;
          sym_valid = edge_count[0];
        end
        STIM_VECTOR: begin
          if (vector_pos < vector_limit) begin
            if (vector_pos == 0)
              vector_first_edge = edge_count + 1;
            sym_valid = vector_sym[vector_pos][32];
            sym_data = vector_sym[vector_pos][31:0];
            vector_pos++;
          end else begin
            sym_valid = 1'b0;
            sym_data = $urandom;
          end
        end
        STIM_ONCE: begin
          sym_data = stim_word;
          sym_valid = 1'b1;
          once_edge = edge_count + 1;
          stim_mode = STIM_BLANK;
        end
        default: begin
          sym_data = $urandom;
          sym_valid = 1'b0;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Time steps of the test code: a quarter of a half period after an edge

  task automatic next_clk();
    @(posedge clk);
    #(settle_ns);
  endtask

  task automatic run_cycles(int cycles);
    repeat (cycles) next_clk();
  endtask

  task automatic next_aclk();
    do
      next_clk();
    while (!aclk);
  endtask

  // ------------------------------------------------------------------
  // Register shadow

  logic [31:0] reg_value [REG_WORDS];
  logic        reg_unsure [REG_WORDS];
  logic [31:0] reg_saved [REG_WORDS];
  logic        reg_saved_unsure [REG_WORDS];
  logic [31:0] reg_unsure_old [REG_WORDS];
  logic [31:0] reg_unsure_new [REG_WORDS];
  int          reg_unsure_acc [REG_WORDS];

  logic [27:0] corr_value [16][64];
  logic        corr_known [16][64];
  logic        corr_unsure [16][64];
  logic [27:0] corr_unsure_new [64];
  logic        corr_all_same [64];
  int          corr_choice [64];

  logic [31:0] pattern_value [512];
  logic        pattern_known [512];
  logic        pattern_unsure [512];
  logic [31:0] pattern_unsure_new [512];

  function automatic logic [31:0] reset_value(int index);
    int coef;
    int pre;
    case (index)
      0: return ID_VALUE;
      1: return {16'h0, 8'(NUM_PARTS), 8'(QTAPS)};
      4: return 32'h1FFF;
      5: return 32'h1FF;
      6: return {28'h0, TONE_FREQ_DEFAULT};
      7: return {23'h0, TONE_AMP_DEFAULT};
      default: ;
    endcase
    coef = index - 64;
    if (coef >= 0 && coef < NUM_COEFS)
      return {{22{COEF_DEFAULT[coef][9]}}, COEF_DEFAULT[coef]};
    pre = index - 128;
    if (pre == 1 || pre == 4)
      return 32'd16;
    return 32'h0;
  endfunction

  function automatic logic [4:0] ctrl_value();
    return reg_value[2][4:0];
  endfunction

  // A core reset can begin between an access's response and the moment the
  // bench books it; the shadow is then already cleared, and the access is
  // booked against the values saved at the reset.
  function automatic bit reset_since(int edge_at);
    return edge_at >= 0 && reset_start > edge_at;
  endfunction

  function automatic logic [31:0] shadow_at(int edge_at, int index);
    return reset_since(edge_at) ? reg_saved[index] : reg_value[index];
  endfunction

  function automatic config_t shadow_config(int edge_at);
    config_t cfg;
    for (int i = 0; i < NUM_COEFS; i++)
      cfg.coef[i] = shadow_at(edge_at, 64 + i)[9:0];
    for (int j = 0; j < 6; j++)
      cfg.pre[j] = shadow_at(edge_at, 128 + j)[5:0];
    cfg.freq = shadow_at(edge_at, 6)[3:0];
    cfg.amp = shadow_at(edge_at, 7)[8:0];
    cfg.corr = shadow_at(edge_at, 2)[1];
    return cfg;
  endfunction

  function automatic config_t default_config();
    config_t cfg;
    for (int i = 0; i < NUM_COEFS; i++)
      cfg.coef[i] = COEF_DEFAULT[i];
    cfg.pre = '0;
    cfg.pre[1] = 6'd16;
    cfg.pre[4] = 6'd16;
    cfg.freq = TONE_FREQ_DEFAULT;
    cfg.amp = TONE_AMP_DEFAULT;
    cfg.corr = 1'b0;
    return cfg;
  endfunction

  // The SRAMs start with unknown contents, so a run loads the whole table
  // before it enables the correction.
  function automatic bit corr_table_known();
    for (int c = 0; c < 16; c++)
      for (int w = 0; w < 64; w++)
        if (!corr_known[c][w] || corr_unsure[c][w] || corr_value[c][w] !== corr_value[0][w])
          return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [63:0][27:0] corr_table();
    logic [63:0][27:0] words;
    for (int w = 0; w < 64; w++)
      words[w] = corr_value[0][w];
    return words;
  endfunction

  // ------------------------------------------------------------------
  // Timeline of the configuration as the checker replays it

  typedef enum int {EV_CTRL, EV_SEED} event_kind_t;

  typedef struct packed {
    int          acc;
    int          resp;
    int          kind;
    logic [31:0] value;
  } switch_event_t;

  typedef struct packed {
    int      from_edge;
    int      to_edge;
    logic    after_reset;
    config_t cfg;
  } config_event_t;

  typedef struct packed {
    int edge_at;
    int value;
  } length_event_t;

  typedef struct packed {
    int          acc;
    int          resp;
    logic [31:0] value;
  } count_read_t;

  switch_event_t switch_events [$];
  config_event_t config_events [$];
  length_event_t length_events [$];
  count_read_t   count_reads [$];

  task automatic core_reset_begins();
    // a write that an AXI reset cut may have acted before this reset
    for (int i = 0; i < REG_WORDS; i++)
      if (reg_unsure[i] && config_register(i))
        push_config_event(reg_unsure_acc[i], reset_start + 12, edge_count);
    for (int i = 0; i < REG_WORDS; i++) begin
      reg_saved[i] = reg_value[i];
      reg_saved_unsure[i] = reg_unsure[i];
      reg_value[i] = reset_value(i);
      reg_unsure[i] = 1'b0;
    end
    length_events.push_back('{edge_at: reset_start, value: 32'h1FF});
  endtask

  // The word that leaves at the first edge of a core reset is still valid
  // and uses the old configuration. The tone constants are recomputed after
  // the reset, so the words up to 12 cycles past the end of TONE_BUSY are
  // not compared; a STATUS read that finds TONE_BUSY low shortens that span.
  task automatic core_reset_ends();
    config_event_t reset_cfg;
    reset_cfg.from_edge = reset_start + 1;
    reset_cfg.to_edge = reset_end + TONE_BUSY_LIMIT + 12;
    reset_cfg.after_reset = 1'b1;
    reset_cfg.cfg = default_config();
    insert_config_event(reset_cfg);
    if (reset_end + TONE_BUSY_LIMIT > busy_allowed_until)
      busy_allowed_until = reset_end + TONE_BUSY_LIMIT;
  endtask

  function automatic void tone_settled(int resp);
    for (int i = config_events.size() - 1; i >= 0; i--)
      if (config_events[i].after_reset) begin
        if (config_events[i].from_edge <= resp && config_events[i].to_edge > resp + 12)
          config_events[i].to_edge = resp + 12;
        break;
      end
  endfunction

  // ------------------------------------------------------------------
  // Checker: symbols as the core must see them, then DAC words

  typedef struct packed {
    logic [4:0]  ctrl;
    logic [12:0] prbs;
    int          pointer;
  } generator_t;

  logic [47:0] gen_sym [MAX_EDGES];
  logic [4:0]  gen_ctrl [MAX_EDGES];
  logic        mark_ctrl [MAX_EDGES];
  logic [4:0]  mark_ctrl_value [MAX_EDGES];
  logic        mark_seed [MAX_EDGES];
  logic [12:0] mark_seed_value [MAX_EDGES];

  generator_t  gen_state;
  int          gen_next;
  int          check_next;
  word_stats_t total_stats;
  int          words_checked;
  int          words_skipped;
  int          mismatch_reports;
  int          last_mismatch;
  int          burst_length;
  int          first_error;
  logic        data_only;
  int          first_status_reads;

  function automatic int length_at(int edge_at);
    int value;
    int latest;
    value = 32'h1FF;
    latest = -1;
    foreach (length_events[i])
      if (length_events[i].edge_at <= edge_at && length_events[i].edge_at >= latest) begin
        value = length_events[i].value;
        latest = length_events[i].edge_at;
      end
    return value;
  endfunction

  function automatic void generate_edge(int e);
    logic [4:0] ctrl;
    logic [31:0] word;
    if (in_reset[e]) begin
      gen_state.ctrl = '0;
      gen_state.prbs = 13'h1FFF;
      gen_state.pointer = 0;
      gen_sym[e] = ALL_BLANK;
      gen_ctrl[e] = '0;
      return;
    end
    if (mark_ctrl[e])
      gen_state.ctrl = mark_ctrl_value[e];
    if (mark_seed[e])
      gen_state.prbs = mark_seed_value[e];
    ctrl = gen_state.ctrl;
    gen_ctrl[e] = ctrl;
    gen_sym[e] = ALL_BLANK;
    if (ctrl[0]) begin
      case (ctrl[3:2])
        2'd0: begin
          if (rec_symv[e])
            gen_sym[e] = decode_word(rec_symd[e], ctrl[4]);
        end
        2'd1: begin
          word = prbs_cycle(gen_state.prbs);
          gen_sym[e] = decode_word(word, ctrl[4]);
        end
        2'd2: begin
          gen_sym[e] = decode_word(pattern_value[gen_state.pointer], ctrl[4]);
          if (gen_state.pointer == length_at(e))
            gen_state.pointer = 0;
          else
            gen_state.pointer = (gen_state.pointer + 1) % 512;
        end
        default: ;
      endcase
    end
    if (!(ctrl[0] && ctrl[3:2] == 2'd2))
      gen_state.pointer = 0;
  endfunction

  function automatic void generate_to(int last);
    for (int e = gen_next; e <= last; e++)
      generate_edge(e);
    if (last + 1 > gen_next)
      gen_next = last + 1;
  endfunction

  // Configuration of the word that leaves at edge L; skip is set inside
  // the window that the interface leaves free after a configuration write
  function automatic config_t config_at(int word_edge, output bit skip);
    config_t cfg;
    cfg = default_config();
    skip = 1'b0;
    for (int i = config_events.size() - 1; i >= 0; i--) begin
      if (config_events[i].from_edge <= word_edge) begin
        cfg = config_events[i].cfg;
        skip = (word_edge < config_events[i].to_edge);
        break;
      end
    end
    return cfg;
  endfunction

  // Mismatches of the word leaving at edge word_edge
  function automatic int check_word(int word_edge, bit report);
    int t;
    bit expect_valid;
    bit skip;
    config_t cfg;
    logic [191:0] exp_i;
    logic [191:0] exp_q;
    word_stats_t stats;

    t = word_edge - 11;
    expect_valid = gen_ctrl[t][0] && gen_ctrl[t + 1][0];
    for (int e = t; e <= t + 10; e++)
      if (in_reset[e])
        expect_valid = 1'b0;

    if (data_only && (!obs_valid[word_edge] || !expect_valid))
      return 0;
    if (obs_valid[word_edge] !== expect_valid) begin
      if (report)
        report_word(word_edge, $sformatf("dac_valid %b, expected %b", obs_valid[word_edge], expect_valid));
      return 1;
    end
    if (!expect_valid) begin
      if (obs_i[word_edge] !== '0 || obs_q[word_edge] !== '0) begin
        if (report)
          report_word(word_edge, "dac_i/dac_q not 0 while dac_valid is low");
        return 1;
      end
      return 0;
    end

    cfg = config_at(word_edge, skip);
    if (skip) begin
      if (report)
        words_skipped++;
      return 0;
    end
    if (cfg.corr && report && !corr_table_known()) begin
      fail($sformatf("bench: correction enabled for the word at edge %0d while the bench does not know every table word", word_edge));
      return 1;
    end
    dac_word({gen_sym[t + 2], gen_sym[t + 1], gen_sym[t]}, cfg, corr_table(), exp_i, exp_q, stats);
    if (report) begin
      words_checked++;
      total_stats.x_high += stats.x_high;
      total_stats.x_low += stats.x_low;
      total_stats.y_high += stats.y_high;
      total_stats.y_low += stats.y_low;
      total_stats.corr_terms += stats.corr_terms;
    end
    if (obs_i[word_edge] !== exp_i || obs_q[word_edge] !== exp_q) begin
      if (report)
        report_word(word_edge, $sformatf("data differ from the model\n    dac_i    %h\n    expected %h\n    dac_q    %h\n    expected %h",
                                         obs_i[word_edge], exp_i, obs_q[word_edge], exp_q));
      return 1;
    end
    return 0;
  endfunction

  function automatic void report_word(int word_edge, string what);
    int t;
    t = word_edge - 11;
    // the first three words of each run of mismatches are printed
    if (word_edge != last_mismatch + 1) begin
      mismatch_reports++;
      burst_length = 0;
    end
    last_mismatch = word_edge;
    burst_length++;
    if (mismatch_reports <= 16 && burst_length <= 3)
      $display("BENCH FAIL [%0t, edge %0d] DAC word at edge %0d (symbols sampled at edges %0d..%0d, ctrl %h %h %h): %s",
               $realtime, edge_count, word_edge, t, t + 2, gen_ctrl[t], gen_ctrl[t + 1], gen_ctrl[t + 2], what);
    error_count++;
  endfunction

  function automatic int check_range(int first, int last, bit report);
    int errors;
    errors = 0;
    for (int L = first; L <= last; L++) begin
      errors += check_word(L, report);
      if (!report && errors > 0) begin
        first_error = L;
        break;
      end
    end
    return errors;
  endfunction

  function automatic void set_mark(switch_event_t ev, int at, bit on);
    if (ev.kind == EV_CTRL) begin
      mark_ctrl[at] = on;
      mark_ctrl_value[at] = ev.value[4:0];
    end else begin
      mark_seed[at] = on;
      mark_seed_value[at] = ev.value[12:0];
    end
  endfunction

  // The edge at which a CTRL or PRBS_SEED write is applied is not visible
  // at the ports, so each edge between acceptance and response is tried and
  // the one that explains the DAC words is kept.
  task automatic check_until(int last_edge);
    switch_event_t ev;
    generator_t    saved;
    int            low;
    int            high;
    int            horizon;
    int            evaluate;
    int            best;
    int            best_errors;
    int            best_first;
    int            errors;
    int            limit;
    string         tried;

    while (switch_events.size() > 0) begin
      ev = switch_events[0];
      low = ev.acc + 1;
      high = ev.resp + (ev.kind == EV_SEED ? 2 : 1);
      if (high + 40 > last_edge)
        break;
      void'(switch_events.pop_front());

      generate_to(low - 1);
      if (low + 8 >= check_next) begin
        void'(check_range(check_next, low + 8, 1'b1));
        check_next = low + 9;
      end

      horizon = last_edge;
      if (switch_events.size() > 0 && switch_events[0].acc + 9 < horizon)
        horizon = switch_events[0].acc + 9;

      // a short look past the latest possible edge is enough to choose
      evaluate = horizon;
      if (evaluate > high + 80)
        evaluate = high + 80;
      saved = gen_state;
      tried = "";
      best = -1;
      best_errors = 1 << 30;
      best_first = 0;

      // Without an exact fit, the write is placed by the data of the words
      // that both sides call valid, so that a dac_valid fault is reported
      // where it lies instead of moving the placement.
      for (int pass = 0; pass < 2 && best_errors != 0; pass++) begin
        data_only = (pass == 1);
        for (int at = low; at <= high; at++) begin
          gen_state = saved;
          gen_next = low;
          set_mark(ev, at, 1'b1);
          generate_to(evaluate - 9);
          errors = check_range(check_next, evaluate, 1'b0);
          if (pass == 0)
            tried = {tried, $sformatf(" %0d:%0d", at, errors == 0 ? 0 : first_error)};
          set_mark(ev, at, 1'b0);
          if (pass == 1 && (best < 0 || errors == 0 || first_error > best_first)) begin
            best_first = first_error;
            best = at;
          end
          if (errors == 0) begin
            best = at;
            if (pass == 0)
              best_errors = 0;
            break;
          end
        end
      end
      data_only = 1'b0;
      gen_state = saved;
      gen_next = low;
      set_mark(ev, best, 1'b1);
      if ($test$plusargs("trace"))
        $display("trace: %s %h accepted at edge %0d, response at %0d, applied for symbols from edge %0d",
                 ev.kind == EV_CTRL ? "CTRL" : "PRBS_SEED", ev.value, ev.acc, ev.resp, best);
      if (best_errors != 0)
        fail($sformatf("%s write of %h (accepted at edge %0d, response at %0d): no edge from %0d to %0d explains the DAC words (edge tried:first word off%s)",
                       ev.kind == EV_CTRL ? "CTRL" : "PRBS_SEED", ev.value, ev.acc, ev.resp, low, high, tried));
    end

    limit = last_edge;
    if (switch_events.size() > 0 && switch_events[0].acc + 9 < limit)
      limit = switch_events[0].acc + 9;
    generate_to(limit - 9);
    if (limit >= check_next) begin
      void'(check_range(check_next, limit, 1'b1));
      check_next = limit + 1;
    end
    check_count_reads();
    print_trace();
  endtask

  // +trace=FIRST:LAST lists the record of those edges after each check
  function automatic void print_trace();
    string text;
    int    first;
    int    last;
    if (!$value$plusargs("trace=%s", text))
      return;
    if ($sscanf(text, "%d:%d", first, last) != 2)
      return;
    if (last >= check_next)
      last = check_next - 1;
    for (int e = first; e <= last; e++)
      $display("trace %0d: rst_n %b reset %b sym_valid %b ctrl %h dac_valid %b",
               e, rec_rstn[e], in_reset[e], rec_symv[e], gen_ctrl[e], obs_valid[e]);
  endfunction

  // Checkpoint: let the pipeline drain past the last change, then check
  task automatic checkpoint();
    run_cycles(60);
    check_request = edge_count - 2;
    check_pending = 1'b1;
    wait (!check_pending);
  endtask

  // SYM_COUNT as the model counts it, up to and including edge e
  function automatic int model_sym_count(int e);
    int count;
    count = 0;
    for (int x = e; x > 0 && !in_reset[x]; x--)
      if (gen_ctrl[x][0] && gen_ctrl[x][3:2] == 2'd0 && rec_symv[x])
        count++;
    return count;
  endfunction

  function automatic void check_count_reads();
    count_read_t read;
    int low;
    int high;
    while (count_reads.size() > 0 && count_reads[0].resp < gen_next) begin
      read = count_reads.pop_front();
      low = model_sym_count(read.acc - 4);
      high = model_sym_count(read.resp);
      if (read.value < low || read.value > high)
        fail($sformatf("SYM_COUNT read %0d (accepted at edge %0d), expected %0d to %0d", read.value, read.acc, low, high));
    end
  endfunction

  // ------------------------------------------------------------------
  // AXI master

  typedef struct packed {
    int          pres;
    int          acc;
    int          resp;
    int          done;
    logic [1:0]  code;
    logic [31:0] data;
    logic        dropped;
  } axi_result_t;

  int ready_delay_max;
  int ready_delay_fixed;

  // aclk cycles that the master holds its bready or rready low after a response appears
  function automatic int ready_delay();
    if (ready_delay_fixed >= 0)
      return ready_delay_fixed;
    return (ready_delay_max > 0) ? $urandom_range(ready_delay_max) : 0;
  endfunction

  task automatic clear_result(output axi_result_t res);
    res.pres = edge_count;
    res.acc = -1;
    res.resp = -1;
    res.done = -1;
    res.code = 2'b00;
    res.data = '0;
    res.dropped = 1'b0;
  endtask

  // The master's outputs fall with aresetn, so an access that an AXI reset
  // cuts is given up at once and never driven again. After the release its
  // handshake, and any response that the slave still gave, are taken from
  // the port record. The pulse is at least three aclk cycles, so the record
  // holds every such response by then.
  task automatic take_cut(input bit write, inout axi_result_t res);
    wait (aresetn);
    res.acc = -1;
    res.resp = -1;
    res.done = -1;
    if (write) begin
      if (port_write_acc > res.pres)
        res.acc = port_write_acc;
      if (res.acc >= 0 && port_write_resp > res.acc) begin
        res.resp = port_write_resp;
        res.code = port_write_code;
      end
      if (res.resp >= 0 && port_write_done > res.resp)
        res.done = port_write_done;
    end else begin
      if (port_read_acc > res.pres)
        res.acc = port_read_acc;
      if (res.acc >= 0 && port_read_resp > res.acc) begin
        res.resp = port_read_resp;
        res.code = port_read_code;
        res.data = port_read_data;
      end
      if (res.resp >= 0 && port_read_done > res.resp)
        res.done = port_read_done;
    end
    res.dropped = (res.done < 0);
  endtask

  task automatic write_raw(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int limit, output axi_result_t res);
    int start;
    int wait_count;
    int delay;
    int resets;
    while (!aresetn)
      next_clk();
    clear_result(res);
    resets = axi_resets;
    start = edge_count;
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (res.acc < 0 && axi_resets == resets) begin
      @(negedge clk);
      if (aclk || axi_resets != resets)
        continue;
      if (s_axi_awready && s_axi_wready) begin
        res.acc = edge_count + 1;
      end else if (edge_count - start > 2 * ACCEPT_LIMIT) begin
        fail($sformatf("write of %h to %h not accepted in %0d aclk cycles", data, addr, ACCEPT_LIMIT));
        finish_run();
      end
    end
    if (axi_resets == resets)
      next_clk();
    if (axi_resets != resets) begin
      take_cut(1'b1, res);
      return;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 16'($urandom);
    s_axi_wdata = $urandom;

    delay = ready_delay();
    s_axi_bready = (delay == 0);
    wait_count = 0;
    while (res.done < 0 && axi_resets == resets) begin
      @(negedge clk);
      if (axi_resets != resets)
        continue;
      if (s_axi_bvalid && res.resp < 0) begin
        res.resp = edge_count;
        res.code = s_axi_bresp;
      end
      if (aclk)
        continue;
      if (s_axi_bvalid && s_axi_bready) begin
        res.done = edge_count + 1;
      end else if (res.resp >= 0) begin
        wait_count++;
        if (wait_count >= delay) begin
          next_clk();
          if (axi_resets == resets)
            s_axi_bready = 1'b1;
        end
      end else if (edge_count - res.acc > 2 * limit + 8) begin
        fail($sformatf("write of %h to %h accepted at edge %0d: no response in %0d aclk cycles", data, addr, res.acc, limit + 4));
        finish_run();
      end
    end
    if (axi_resets == resets)
      next_clk();
    if (axi_resets != resets) begin
      take_cut(1'b1, res);
      return;
    end
    s_axi_bready = 1'b1;
  endtask

  task automatic read_raw(input logic [15:0] addr, input int limit, output axi_result_t res);
    int start;
    int wait_count;
    int delay;
    int resets;
    while (!aresetn)
      next_clk();
    clear_result(res);
    resets = axi_resets;
    start = edge_count;
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    while (res.acc < 0 && axi_resets == resets) begin
      @(negedge clk);
      if (aclk || axi_resets != resets)
        continue;
      if (s_axi_arready) begin
        res.acc = edge_count + 1;
      end else if (edge_count - start > 2 * ACCEPT_LIMIT) begin
        fail($sformatf("read of %h not accepted in %0d aclk cycles", addr, ACCEPT_LIMIT));
        finish_run();
      end
    end
    if (axi_resets == resets)
      next_clk();
    if (axi_resets != resets) begin
      take_cut(1'b0, res);
      return;
    end
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'($urandom);

    delay = ready_delay();
    s_axi_rready = (delay == 0);
    wait_count = 0;
    while (res.done < 0 && axi_resets == resets) begin
      @(negedge clk);
      if (axi_resets != resets)
        continue;
      if (s_axi_rvalid && res.resp < 0) begin
        res.resp = edge_count;
        res.code = s_axi_rresp;
        res.data = s_axi_rdata;
      end
      if (aclk)
        continue;
      if (s_axi_rvalid && s_axi_rready) begin
        res.done = edge_count + 1;
      end else if (res.resp >= 0) begin
        wait_count++;
        if (wait_count >= delay) begin
          next_clk();
          if (axi_resets == resets)
            s_axi_rready = 1'b1;
        end
      end else if (edge_count - res.acc > 2 * limit + 8) begin
        fail($sformatf("read of %h accepted at edge %0d: no response in %0d aclk cycles", addr, res.acc, limit + 4));
        finish_run();
      end
    end
    if (axi_resets == resets)
      next_clk();
    if (axi_resets != resets) begin
      take_cut(1'b0, res);
      return;
    end
    s_axi_rready = 1'b1;
  endtask

  // ------------------------------------------------------------------
  // Expected outcome of an access

  typedef enum int {AREA_REG, AREA_COEF, AREA_PRE, AREA_CORR, AREA_PATTERN, AREA_NONE} area_t;

  function automatic area_t area_of(logic [15:0] addr);
    int word;
    word = int'(addr[15:2]);
    if (addr < 16'h0100)
      return (word <= 10) ? AREA_REG : AREA_NONE;
    if (addr < 16'h0200)
      return (word - 64 < NUM_COEFS) ? AREA_COEF : AREA_NONE;
    if (addr < 16'h0300)
      return (word - 128 < 6) ? AREA_PRE : AREA_NONE;
    if (addr >= 16'h1000 && addr < 16'h2000)
      return AREA_CORR;
    if (addr >= 16'h2000 && addr < 16'h2800)
      return AREA_PATTERN;
    return AREA_NONE;
  endfunction

  function automatic bit refused(bit write, logic [15:0] addr, logic [31:0] data, logic [4:0] ctrl);
    int word;
    word = int'(addr[15:2]);
    case (area_of(addr))
      AREA_NONE: return 1'b1;
      AREA_CORR: return ctrl[1];
      AREA_PATTERN: return ctrl[3:2] == 2'd2;
      AREA_REG: begin
        if (!write)
          return 1'b0;
        case (word)
          0, 1, 3, 8, 9: return 1'b1;
          2: return data[3:2] == 2'd3;
          4: return data[12:0] == 13'h0;
          default: return 1'b0;
        endcase
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit is_tone(logic [15:0] addr);
    return addr[15:2] == A_FREQ[15:2] || addr[15:2] == A_AMP[15:2];
  endfunction

  // A core reset ends an access with SLVERR exactly when it is in effect at
  // an aclk edge from the handshake (acc) to the edge after which the
  // response valid rises (resp). 2: in effect at an edge before resp,
  // 1: at resp alone, 0: at none of them
  function automatic int reset_effect(int acc, int resp);
    for (int e = acc; e < resp; e++)
      if (in_reset[e])
        return 2;
    if (in_reset[resp])
      return 1;
    return 0;
  endfunction

  function automatic bit config_register(int index);
    return index == 6 || index == 7 || (index >= 64 && index < 64 + NUM_COEFS) || (index >= 128 && index < 134);
  endfunction

  function automatic logic [31:0] field_value(int index, logic [31:0] data);
    if (index >= 64 && index < 128)
      return {{22{data[9]}}, data[9:0]};
    if (index >= 128)
      return {{26{data[5]}}, data[5:0]};
    case (index)
      2: return {27'h0, data[4:0]};
      4: return {19'h0, data[12:0]};
      5: return {23'h0, data[8:0]};
      6: return {28'h0, data[3:0]};
      7: return {23'h0, data[8:0]};
      10: return {30'h0, data[1:0]};
      default: return data;
    endcase
  endfunction

  function automatic void push_config_event(int from_edge, int to_edge, int booked_at);
    config_event_t ev;
    ev.from_edge = from_edge;
    ev.to_edge = to_edge;
    ev.after_reset = 1'b0;
    ev.cfg = shadow_config(booked_at);
    insert_config_event(ev);
    if ($test$plusargs("trace"))
      $display("trace: configuration change, words from edge %0d to %0d not compared", from_edge, to_edge - 1);
  endfunction

  function automatic void insert_config_event(config_event_t ev);
    int position;
    position = config_events.size();
    while (position > 0 && config_events[position - 1].from_edge > ev.from_edge)
      position--;
    config_events.insert(position, ev);
  endfunction

  // A register write the core took: shadow and timeline. CORR_EN acts in
  // the partitions, so a change of it opens the configuration window.
  function automatic void apply_register(int index, logic [31:0] value, int acc, int resp);
    bit corr_change;
    corr_change = (index == 2) && (value[1] != shadow_at(resp, 2)[1]);
    if (reset_since(resp)) begin
      reg_saved[index] = value;
      reg_saved_unsure[index] = 1'b0;
    end else begin
      reg_value[index] = value;
      reg_unsure[index] = 1'b0;
    end
    if (corr_change)
      push_config_event(acc, resp + 12, resp);
    case (index)
      2: switch_events.push_back('{acc: acc, resp: resp, kind: EV_CTRL, value: value});
      4: switch_events.push_back('{acc: acc, resp: resp, kind: EV_SEED, value: value});
      5: length_events.push_back('{edge_at: resp, value: int'(value)});
      default: ;
    endcase
    if (config_register(index))
      push_config_event(acc, resp + 12, resp);
  endfunction

  task automatic serve_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             output axi_result_t res);
    bit          refuse;
    int          limit;
    int          effect;
    int          word;
    int          index;
    area_t       area;
    logic [1:0]  expect_code;

    area = area_of(addr);
    word = int'(addr[15:2]);
    index = word;
    limit = is_tone(addr) ? TONE_LIMIT : REG_LIMIT;
    write_raw(addr, data, strb, limit, res);
    refuse = refused(1'b1, addr, data, shadow_at(res.resp, 2)[4:0]);

    // Writes are not posted, so a response that the master's reset kept it
    // from taking still tells the outcome.
    if (res.dropped && res.resp < 0) begin
      if (res.acc >= 0)
        mark_unsure_write(addr, data, res.acc, 1'b1);
      return;
    end

    if (res.resp - res.acc > 2 * limit)
      fail($sformatf("write to %h: response %0d aclk cycles after acceptance, limit %0d",
                     addr, (res.resp - res.acc) / 2, limit));

    effect = reset_effect(res.acc, res.resp);
    if (res.code !== OKAY && res.code !== SLVERR) begin
      fail($sformatf("write to %h: response code %b", addr, res.code));
      return;
    end
    if (refuse || effect != 0)
      expect_code = SLVERR;
    else
      expect_code = OKAY;
    if (res.code !== expect_code) begin
      fail($sformatf("write of %h to %h (accepted at edge %0d, response at %0d, core reset %0d): %s, expected %s",
                     data, addr, res.acc, res.resp, effect,
                     res.code == OKAY ? "OKAY" : "SLVERR", expect_code == OKAY ? "OKAY" : "SLVERR"));
      return;
    end

    if (res.code == OKAY) begin
      case (area)
        AREA_CORR: write_corr(word & 63, data[27:0]);
        AREA_PATTERN: begin
          pattern_value[word & 511] = data;
          pattern_known[word & 511] = 1'b1;
          pattern_unsure[word & 511] = 1'b0;
        end
        default: begin
          if (effect == 0)
            apply_register(index, field_value(index, data), res.acc, res.resp);
        end
      endcase
    end

    // A register write that a core reset cut may have acted before the
    // reset, so the words up to the reset are not compared.
    if (!refuse && !in_reset[res.acc] && effect != 0 && area != AREA_CORR && area != AREA_PATTERN) begin
      if (index == 2 || index == 4)
        fail("bench: a CTRL or PRBS_SEED write was cut by a core reset, which the checker cannot place");
      if (config_register(index))
        push_config_event(res.acc, res.resp + 12, edge_count);
    end

    if (res.code !== OKAY && !refuse && !in_reset[res.acc]) begin
      // cut by a core reset: an SRAM may hold either word, and the
      // correction copies may differ
      case (area)
        AREA_CORR: mark_unsure_corr(word & 63, data[27:0], 1'b0);
        AREA_PATTERN: begin
          pattern_unsure[word & 511] = 1'b1;
          pattern_unsure_new[word & 511] = data;
        end
        default: ;
      endcase
    end
  endtask

  function automatic void write_corr(int w, logic [27:0] value);
    for (int c = 0; c < 16; c++) begin
      corr_value[c][w] = value;
      corr_known[c][w] = 1'b1;
      corr_unsure[c][w] = 1'b0;
    end
  endfunction

  function automatic void mark_unsure_corr(int w, logic [27:0] value, bit all_same);
    for (int c = 0; c < 16; c++)
      corr_unsure[c][w] = 1'b1;
    corr_unsure_new[w] = value;
    corr_all_same[w] = all_same;
    corr_choice[w] = -1;
  endfunction

  // A write that an AXI reset cut after acceptance is applied whole or not at all
  function automatic void mark_unsure_write(logic [15:0] addr, logic [31:0] data, int acc, bit all_same);
    int word;
    word = int'(addr[15:2]);
    case (area_of(addr))
      AREA_CORR: mark_unsure_corr(word & 63, data[27:0], all_same);
      AREA_PATTERN: begin
        pattern_unsure[word & 511] = 1'b1;
        pattern_unsure_new[word & 511] = data;
      end
      AREA_NONE: ;
      default: begin
        if (in_reset[acc])
          return;
        // A core reset that began since returns the register to its reset
        // value in any case, but the words before it may use either value.
        if (reset_start > acc) begin
          if (config_register(word))
            push_config_event(acc, reset_start + 12, edge_count);
          return;
        end
        if (!refused(1'b1, addr, data, ctrl_value())) begin
          if (word == 2 || word == 4)
            fail("bench: a CTRL or PRBS_SEED write was cut by an AXI reset, which the checker cannot place");
          reg_unsure[word] = 1'b1;
          reg_unsure_old[word] = reg_value[word];
          reg_unsure_new[word] = field_value(word, data);
          reg_unsure_acc[word] = acc;
          if (is_tone(addr) && acc + 2 * TONE_LIMIT > busy_allowed_until)
            busy_allowed_until = acc + 2 * TONE_LIMIT;
        end
      end
    endcase
  endfunction

  // Expected read data; known is 0 where the bench cannot tell
  function automatic logic [31:0] expected_read(logic [15:0] addr, output bit known);
    int word;
    word = int'(addr[15:2]);
    known = 1'b1;
    case (area_of(addr))
      AREA_CORR: begin
        int c;
        int w;
        c = (word >> 6) & 15;
        w = word & 63;
        known = corr_known[c][w] && !corr_unsure[c][w];
        return {4'h0, corr_value[c][w]};
      end
      AREA_PATTERN: begin
        known = pattern_known[word & 511] && !pattern_unsure[word & 511];
        return pattern_value[word & 511];
      end
      AREA_NONE: begin
        known = 1'b0;
        return '0;
      end
      default: begin
        if (reg_unsure[word])
          known = 1'b0;
        return reg_value[word];
      end
    endcase
  endfunction

  task automatic serve_read(input logic [15:0] addr, output axi_result_t res);
    bit          refuse;
    int          effect;
    int          word;
    logic [1:0]  expect_code;

    word = int'(addr[15:2]);
    read_raw(addr, REG_LIMIT, res);
    refuse = refused(1'b0, addr, '0, shadow_at(res.resp, 2)[4:0]);
    if (res.dropped && res.resp < 0)
      return;

    if (res.resp - res.acc > 2 * REG_LIMIT)
      fail($sformatf("read of %h: response %0d aclk cycles after acceptance, limit %0d",
                     addr, (res.resp - res.acc) / 2, REG_LIMIT));
    effect = reset_effect(res.acc, res.resp);
    if (res.code !== OKAY && res.code !== SLVERR) begin
      fail($sformatf("read of %h: response code %b", addr, res.code));
      return;
    end
    if (refuse || effect != 0)
      expect_code = SLVERR;
    else
      expect_code = OKAY;
    if (res.code !== expect_code) begin
      fail($sformatf("read of %h (accepted at edge %0d, response at %0d, core reset %0d): %s, expected %s",
                     addr, res.acc, res.resp, effect,
                     res.code == OKAY ? "OKAY" : "SLVERR", expect_code == OKAY ? "OKAY" : "SLVERR"));
      return;
    end
    if (res.code != OKAY) begin
      if (res.data !== '0)
        fail($sformatf("read of %h ended with SLVERR and returned %h, not 0", addr, res.data));
      return;
    end

    case (area_of(addr))
      AREA_REG: begin
        case (word)
          3: check_status(res);
          8: count_reads.push_back('{acc: res.acc, resp: res.resp, value: res.data});
          9: check_dac_count(res);
          default: check_register_read(addr, word, res);
        endcase
      end
      AREA_CORR: check_corr_read(addr, res);
      AREA_PATTERN: begin
        int w;
        w = word & 511;
        if (pattern_unsure[w]) begin
          if (res.data !== pattern_value[w] && res.data !== pattern_unsure_new[w])
            fail($sformatf("read of PATTERN[%0d]: %h, expected %h or %h", w, res.data, pattern_value[w], pattern_unsure_new[w]));
          pattern_value[w] = res.data;
          pattern_unsure[w] = 1'b0;
          pattern_known[w] = 1'b1;
        end else if (pattern_known[w] && res.data !== pattern_value[w]) begin
          fail($sformatf("read of PATTERN[%0d]: %h, expected %h", w, res.data, pattern_value[w]));
        end
      end
      default: check_register_read(addr, word, res);
    endcase
  endtask

  task automatic check_register_read(logic [15:0] addr, int word, axi_result_t res);
    if (reset_since(res.resp)) begin
      if (reg_saved_unsure[word] ? (res.data !== reg_unsure_old[word] && res.data !== reg_unsure_new[word])
                                 : (res.data !== reg_saved[word]))
        fail($sformatf("read of %h answered before a core reset: %h, expected %h", addr, res.data, reg_saved[word]));
      return;
    end
    if (reg_unsure[word]) begin
      if (res.data !== reg_unsure_old[word] && res.data !== reg_unsure_new[word]) begin
        fail($sformatf("read of %h after a cut write: %h, expected %h or %h",
                       addr, res.data, reg_unsure_old[word], reg_unsure_new[word]));
        return;
      end
      reg_unsure[word] = 1'b0;
      if (res.data === reg_unsure_new[word] && res.data !== reg_unsure_old[word]) begin
        reg_value[word] = res.data;
        if (config_register(word))
          push_config_event(reg_unsure_acc[word], res.resp + 12 + (word == 6 || word == 7 ? TONE_BUSY_LIMIT : 0), edge_count);
        if (word == 5)
          length_events.push_back('{edge_at: res.resp, value: int'(res.data)});
      end
      return;
    end
    if (res.data !== reg_value[word])
      fail($sformatf("read of %h: %h, expected %h", addr, res.data, reg_value[word]));
  endtask

  task automatic check_status(axi_result_t res);
    bit stable;
    stable = 1'b1;
    for (int e = res.acc - 2; e <= res.resp; e++)
      if (obs_valid[e] !== obs_valid[res.acc])
        stable = 1'b0;
    if (res.data[31:2] !== '0)
      fail($sformatf("STATUS reserved bits set: %h", res.data));
    if (stable && res.data[0] !== obs_valid[res.acc])
      fail($sformatf("STATUS.dac_valid %b while dac_valid is %b", res.data[0], obs_valid[res.acc]));
    if (res.data[1] && res.acc >= busy_allowed_until)
      fail($sformatf("STATUS.TONE_BUSY set %0d cycles after the core reset and after the last tone write", res.acc - reset_end));

    // the recomputation after a core reset is still running for a read
    // presented in the first aclk cycle after it and accepted at once
    if (reset_end > 0 && res.pres >= reset_end && res.pres <= reset_end + 1 && res.acc <= res.pres + 4) begin
      first_status_reads++;
      if (!res.data[1])
        fail($sformatf("STATUS.TONE_BUSY 0 in the first access after the core reset that ended at edge %0d", reset_end));
    end
    if (!res.data[1] && res.acc >= reset_end)
      tone_settled(res.resp);
  endtask

  task automatic check_dac_count(axi_result_t res);
    int low;
    int high;
    low = obs_dac_count[res.acc - 2];
    high = obs_dac_count[res.resp];
    if (int'(res.data) < low || int'(res.data) > high)
      fail($sformatf("DAC_COUNT %0d, expected %0d to %0d", res.data, low, high));
  endtask

  task automatic check_corr_read(logic [15:0] addr, axi_result_t res);
    int word;
    int c;
    int w;
    bit is_old;
    bit is_new;
    word = int'(addr[15:2]);
    c = (word >> 6) & 15;
    w = word & 63;
    if (res.data[31:28] !== 4'h0)
      fail($sformatf("CORR read %h: bits 31:28 set", res.data));
    if (!corr_unsure[c][w]) begin
      if (corr_known[c][w] && res.data[27:0] !== corr_value[c][w])
        fail($sformatf("read of CORR copy %0d word %0d: %h, expected %h", c, w, res.data[27:0], corr_value[c][w]));
      return;
    end
    is_old = corr_known[c][w] && res.data[27:0] === corr_value[c][w];
    is_new = res.data[27:0] === corr_unsure_new[w];
    if (!corr_known[c][w])
      is_old = !is_new;
    if (!is_old && !is_new) begin
      fail($sformatf("read of CORR copy %0d word %0d after a cut write: %h, expected %h or %h",
                     c, w, res.data[27:0], corr_value[c][w], corr_unsure_new[w]));
    end else if (corr_all_same[w]) begin
      if (corr_choice[w] >= 0 && corr_choice[w] != (is_new ? 1 : 0) && is_old != is_new)
        fail($sformatf("CORR word %0d: copies differ after a write cut by an AXI reset (copy %0d)", w, c));
      if (is_old != is_new)
        corr_choice[w] = is_new ? 1 : 0;
    end
    corr_value[c][w] = res.data[27:0];
    corr_known[c][w] = 1'b1;
    corr_unsure[c][w] = 1'b0;
  endtask

  // The simulator inlines a task at every call, so each access and each
  // model check runs in one server process and the tests only post requests.
  logic [15:0] write_request_addr;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strb;
  logic        write_pending;
  axi_result_t write_result;
  logic [15:0] read_request_addr;
  logic        read_pending;
  axi_result_t read_result;
  int          check_request;
  logic        check_pending;
  int          write_tickets;
  int          write_turn;
  int          read_tickets;
  int          read_turn;

  initial begin
    write_pending = 1'b0;
    write_tickets = 0;
    write_turn = 0;
    forever begin
      wait (write_pending);
      serve_write(write_request_addr, write_request_data, write_request_strb, write_result);
      write_pending = 1'b0;
    end
  end

  initial begin
    read_pending = 1'b0;
    read_tickets = 0;
    read_turn = 0;
    forever begin
      wait (read_pending);
      serve_read(read_request_addr, read_result);
      read_pending = 1'b0;
    end
  end

  initial begin
    check_pending = 1'b0;
    forever begin
      wait (check_pending);
      check_until(check_request);
      check_pending = 1'b0;
    end
  end

  // Requests are served in the order they are posted. An access cut by an
  // AXI reset ends at the release, in the same time step as a test posts
  // its first access after it, so each caller waits for its turn.
  task automatic write_access(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output axi_result_t res);
    int ticket;
    ticket = write_tickets++;
    while (write_turn != ticket || write_pending)
      @(write_turn or write_pending);
    write_request_addr = addr;
    write_request_data = data;
    write_request_strb = strb;
    write_pending = 1'b1;
    wait (!write_pending);
    res = write_result;
    write_turn++;
  endtask

  task automatic read_access(input logic [15:0] addr, output axi_result_t res);
    int ticket;
    ticket = read_tickets++;
    while (read_turn != ticket || read_pending)
      @(read_turn or read_pending);
    read_request_addr = addr;
    read_pending = 1'b1;
    wait (!read_pending);
    res = read_result;
    read_turn++;
  endtask

  // Convenience forms
  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    axi_result_t res;
    write_access(addr, data, 4'hF, res);
  endtask

  task automatic read_reg(logic [15:0] addr);
    axi_result_t res;
    read_access(addr, res);
  endtask

  task automatic read_value(input logic [15:0] addr, output logic [31:0] data);
    axi_result_t res;
    read_access(addr, res);
    data = res.data;
  endtask

  task automatic expect_write(logic [15:0] addr, logic [31:0] data, logic [1:0] code);
    axi_result_t res;
    write_access(addr, data, 4'hF, res);
    if (!res.dropped && res.code !== code)
      fail($sformatf("write of %h to %h: test expected code %b, got %b", data, addr, code, res.code));
  endtask

  task automatic expect_read(logic [15:0] addr, logic [1:0] code);
    axi_result_t res;
    read_access(addr, res);
    if (!res.dropped && res.code !== code)
      fail($sformatf("read of %h: test expected code %b, got %b", addr, code, res.code));
  endtask

  task automatic set_ctrl(logic [4:0] value);
    expect_write(A_CTRL, {27'h0, value}, OKAY);
  endtask

  // CTRL write that returns its acceptance edge, for the first-word checks
  task automatic enable_tx(input logic [4:0] value, output int acc);
    axi_result_t res;
    write_access(A_CTRL, {27'h0, value}, 4'hF, res);
    if (res.dropped || res.code !== OKAY)
      fail($sformatf("CTRL write of %h: code %b", value, res.code));
    acc = res.acc;
  endtask

  function automatic logic [15:0] coef_addr(int i);
    return A_COEF + 16'(4 * i);
  endfunction

  function automatic logic [15:0] corr_addr(int copy, int w);
    return A_CORR + 16'(256 * copy + 4 * w);
  endfunction

  function automatic logic [15:0] pattern_addr(int w);
    return A_PATTERN + 16'(4 * w);
  endfunction

  // ------------------------------------------------------------------
  // Reset helpers

  // rst_n low for the given number of clk cycles; returns just after the
  // edge at which the core reset has ended
  task automatic pulse_core_reset(int cycles);
    int high_edge;
    rst_n = 1'b0;
    run_cycles(cycles);
    rst_n = 1'b1;
    high_edge = edge_count + 1;
    while (edge_count < high_edge + 3)
      next_clk();
    if (in_reset[edge_count] || !in_reset[edge_count - 1])
      fail("bench: core reset end not where the synchronizer puts it");
  endtask

  // aresetn falls at this moment; the master gives up its accesses in
  // flight, and its outputs stay as they are until axi_master_reset
  function automatic void axi_reset_fall();
    aresetn = 1'b0;
    axi_assert_time = $realtime;
    axi_resets++;
  endfunction

  function automatic void axi_master_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_araddr = '0;
  endfunction

  // aresetn and every output of the master fall together, at this moment
  function automatic void axi_reset_assert();
    axi_reset_fall();
    axi_master_reset();
  endfunction

  // aresetn rises just after the first aclk edge by which it has been low
  // for the given number of aclk cycles, as from an aclk register, and the
  // master's readies rise with it; returns at that moment, so that an
  // access posted next is presented in the first cycle after the release
  task automatic axi_reset_release(int cycles);
    do
      next_aclk();
    while ($realtime - axi_assert_time < 2.0 * period_ns * cycles - 0.0005);
    aresetn = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    s_axi_wstrb = 4'hF;
  endtask

  // aresetn low for the given number of aclk cycles from just after an aclk edge
  task automatic pulse_axi_reset(int cycles);
    if (!aclk)
      next_aclk();
    axi_reset_assert();
    axi_reset_release(cycles);
  endtask

  // Every register that a cut write left unsure is read back
  task automatic resolve_unsure();
    for (int word = 0; word < REG_WORDS; word++)
      if (reg_unsure[word])
        read_reg(16'(4 * word));
  endtask

  task automatic wait_tone_idle();
    axi_result_t res;
    int start;
    start = edge_count;
    do begin
      read_access(A_STATUS, res);
      if (edge_count - start > 400) begin
        fail("STATUS.TONE_BUSY does not clear");
        return;
      end
    end while (res.dropped || res.code != OKAY || res.data[1]);
  endtask

  // ------------------------------------------------------------------
  // Table loading

  function automatic logic [27:0] random_corr();
    logic [27:0] word;
    word = 28'($urandom);
    return word;
  endfunction

  task automatic load_corr_table(bit full_scale);
    logic [27:0] word;
    for (int w = 0; w < 64; w++) begin
      if (full_scale)
        word = (w % 2 == 0) ? {4{7'h3F}} : {4{7'h40}};
      else
        word = random_corr();
      write_reg(corr_addr($urandom_range(15), w), {4'h0, word});
    end
  endtask

  task automatic load_pattern(int first, int last);
    for (int w = first; w <= last; w++)
      write_reg(pattern_addr(w), $urandom);
  endtask

  task automatic check_all_registers();
    for (int word = 0; word <= 10; word++)
      if (word != 3 && word != 8)
        read_reg(16'(4 * word));
    read_reg(A_SYMCOUNT);
    for (int i = 0; i < NUM_COEFS; i++)
      read_reg(coef_addr(i));
    for (int j = 0; j < 6; j++)
      read_reg(A_PRE + 16'(4 * j));
  endtask

  // COEF and PRE through each partition's copy
  task automatic check_all_copies();
    logic [31:0] saved;
    saved = reg_value[10];
    for (int copy = 0; copy < NUM_PARTS; copy++) begin
      write_reg(A_COPY, copy);
      for (int i = 0; i < NUM_COEFS; i++)
        read_reg(coef_addr(i));
      for (int j = 0; j < 6; j++)
        read_reg(A_PRE + 16'(4 * j));
    end
    write_reg(A_COPY, saved);
  endtask

  task automatic program_random_config();
    for (int n = 0; n < 12; n++)
      write_reg(coef_addr($urandom_range(NUM_COEFS - 1)), 32'($signed(10'($urandom))));
    write_reg(A_PRE + 0, 32'($urandom_range(6)));
    write_reg(A_PRE + 4, 32'(14 + $urandom_range(4)));
    write_reg(A_PRE + 8, 32'(-$urandom_range(5)));
    write_reg(A_PRE + 12, 32'(-$urandom_range(4)));
    write_reg(A_PRE + 16, 32'(12 + $urandom_range(6)));
    write_reg(A_PRE + 20, 32'($urandom_range(3)));
    write_reg(A_FREQ, $urandom_range(15));
    write_reg(A_AMP, $urandom_range(200));
  endtask

  // ------------------------------------------------------------------
  // Run start

  task automatic start_run();
    error_count = 0;
    printed_count = 0;
    mismatch_reports = 0;
    data_only = 1'b0;
    last_mismatch = -2;
    burst_length = 0;
    words_checked = 0;
    words_skipped = 0;
    first_status_reads = 0;
    scan_random = 1'b1;
    vector_limit = 0;
    total_stats = '0;
    ready_delay_max = 0;
    ready_delay_fixed = -1;
    for (int e = 0; e < MAX_EDGES; e++) begin
      mark_ctrl[e] = 1'b0;
      mark_seed[e] = 1'b0;
      mark_ctrl_value[e] = '0;
      mark_seed_value[e] = '0;
      gen_ctrl[e] = '0;
      gen_sym[e] = ALL_BLANK;
      in_reset[e] = 1'b1;
      obs_dac_count[e] = 0;
    end
    for (int i = 0; i < REG_WORDS; i++) begin
      reg_value[i] = reset_value(i);
      reg_unsure[i] = 1'b0;
      reg_unsure_old[i] = '0;
      reg_unsure_new[i] = '0;
      reg_unsure_acc[i] = 0;
    end
    for (int c = 0; c < 16; c++)
      for (int w = 0; w < 64; w++) begin
        corr_value[c][w] = '0;
        corr_known[c][w] = 1'b0;
        corr_unsure[c][w] = 1'b0;
      end
    for (int w = 0; w < 64; w++) begin
      corr_unsure_new[w] = '0;
      corr_all_same[w] = 1'b0;
      corr_choice[w] = -1;
    end
    for (int w = 0; w < 512; w++) begin
      pattern_value[w] = '0;
      pattern_known[w] = 1'b0;
      pattern_unsure[w] = 1'b0;
      pattern_unsure_new[w] = '0;
    end
    gen_state.ctrl = '0;
    gen_state.prbs = 13'h1FFF;
    gen_state.pointer = 0;
    gen_next = 1;
    check_next = 24;

    rst_n = 1'b0;
    aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;

    run_cycles(12);
    if (!aclk)
      next_clk();
    monitor_on = 1'b1;
    aresetn = 1'b1;
    rst_n = 1'b1;
    while (in_reset[edge_count])
      next_clk();
    if (!aclk)
      next_clk();
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Reference vectors of the workload, false when a file is missing
  task automatic load_workload(output bit loaded);
    int file;
    loaded = 1'b0;
    for (int i = 0; i < MAX_VECTOR; i++) begin
      vector_sym[i] = '0;
      vector_sym[i][36] = 1'b1;
      vector_dac[i] = '0;
      vector_dac[i][384] = 1'b1;
    end
    foreach (workload_defaults[i])
      workload_defaults[i] = 12'hFFF;
    foreach (workload_files[n]) begin
      file = $fopen(workload_files[n], "r");
      if (file == 0) begin
        fail($sformatf("%s is missing", workload_files[n]));
        return;
      end
      $fclose(file);
    end
    $readmemh(workload_files[0], vector_sym);
    $readmemh(workload_files[1], vector_dac);
    $readmemh(workload_files[2], workload_defaults);
    vector_sym_count = 0;
    while (vector_sym_count < MAX_VECTOR && !vector_sym[vector_sym_count][36])
      vector_sym_count++;
    vector_dac_count = 0;
    while (vector_dac_count < MAX_VECTOR && !vector_dac[vector_dac_count][384])
      vector_dac_count++;
    if (vector_sym_count < 100 || vector_dac_count < 90) begin
      fail($sformatf("workload vectors too short: %0d symbol cycles, %0d DAC words", vector_sym_count, vector_dac_count));
      return;
    end
    loaded = 1'b1;
  endtask

  // Reference vectors, correction table and taps of the workload run at the
  // operating configuration, false when a file is missing or short
  task automatic load_operating(output bit loaded);
    int file;
    loaded = 1'b0;
    for (int i = 0; i < MAX_VECTOR; i++) begin
      vector_sym[i] = '0;
      vector_sym[i][36] = 1'b1;
      vector_dac[i] = '0;
      vector_dac[i][384] = 1'b1;
    end
    foreach (workload_defaults[i])
      workload_defaults[i] = 12'hFFF;
    foreach (operating_corr[w])
      operating_corr[w] = 'x;
    foreach (operating_pre[j])
      operating_pre[j] = 'x;
    foreach (operating_files[n]) begin
      file = $fopen(operating_files[n], "r");
      if (file == 0) begin
        fail($sformatf("%s is missing", operating_files[n]));
        return;
      end
      $fclose(file);
    end
    $readmemh(operating_files[0], vector_sym);
    $readmemh(operating_files[1], vector_dac);
    $readmemh(operating_files[2], workload_defaults);
    $readmemh(operating_files[3], operating_corr);
    $readmemh(operating_files[4], operating_pre);
    vector_sym_count = 0;
    while (vector_sym_count < MAX_VECTOR && !vector_sym[vector_sym_count][36])
      vector_sym_count++;
    vector_dac_count = 0;
    while (vector_dac_count < MAX_VECTOR && !vector_dac[vector_dac_count][384])
      vector_dac_count++;
    if (vector_sym_count < 100 || vector_dac_count < 90) begin
      fail($sformatf("operating vectors too short: %0d symbol cycles, %0d DAC words", vector_sym_count, vector_dac_count));
      return;
    end
    foreach (operating_corr[w])
      if ($isunknown(operating_corr[w])) begin
        fail($sformatf("%s has no word %0d", operating_files[3], w));
        return;
      end
    foreach (operating_pre[j])
      if ($isunknown(operating_pre[j])) begin
        fail($sformatf("%s has no tap %0d", operating_files[4], j));
        return;
      end
    loaded = 1'b1;
  endtask

  // The operating configuration, written with the transmitter off: the
  // correction table word by word (word w at copy address w mod 16, which
  // writes all 16 copies), then the six pre-emphasis taps
  task automatic configure_operating();
    for (int w = 0; w < 64; w++)
      write_reg(corr_addr(w % 16, w), {4'h0, operating_corr[w]});
    for (int j = 0; j < 6; j++)
      write_reg(A_PRE + 16'(4 * j), 32'($signed(operating_pre[j])));
  endtask

  // Words of operating_dac.hex from the word of line 1 on; returns the
  // number of valid words among them
  function automatic int compare_operating(int first, int words, string what);
    int errors;
    int valid_words;
    logic [383:0] word;
    errors = 0;
    valid_words = 0;
    for (int j = 0; j < words; j++) begin
      int L;
      L = first + 11 + j;
      word = {obs_q[L], obs_i[L]};
      if (obs_valid[L])
        valid_words++;
      if (!obs_valid[L] || word !== vector_dac[j][383:0]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("%s word %0d (edge %0d): dac_valid %b\n    got      %h\n    expected %h",
                         what, j, L, obs_valid[L], word, vector_dac[j][383:0]));
      end
    end
    $display("%s: line 0 sampled at edge %0d, %0d reference words compared, %0d differ",
             what, first, words, errors);
    return valid_words;
  endfunction

  // Play the first lines of the workload from the next cycle on; returns
  // the edge that sampled line 0
  task automatic play_workload(int lines, output int first);
    vector_limit = lines;
    vector_pos = 0;
    stim_mode = STIM_VECTOR;
    while (vector_pos < lines)
      next_clk();
    stim_mode = STIM_BLANK;
    first = vector_first_edge;
  endtask

  // Words of workload_dac.hex from the word of line 1 on; returns the
  // number of valid words among them
  function automatic int compare_workload(int first, int words, string what);
    int errors;
    int valid_words;
    logic [383:0] word;
    errors = 0;
    valid_words = 0;
    for (int j = 0; j < words; j++) begin
      int L;
      L = first + 11 + j;
      word = {obs_q[L], obs_i[L]};
      if (obs_valid[L])
        valid_words++;
      if (!obs_valid[L] || word !== vector_dac[j][383:0]) begin
        errors++;
        if (errors <= 4)
          fail($sformatf("%s word %0d (edge %0d): dac_valid %b\n    got      %h\n    expected %h",
                         what, j, L, obs_valid[L], word, vector_dac[j][383:0]));
      end
    end
    $display("%s: line 0 sampled at edge %0d, %0d reference words compared, %0d differ",
             what, first, words, errors);
    return valid_words;
  endfunction

  // The first valid word after the transmitter is enabled again must have
  // been compared with the model: it is the second word after the enable,
  // its history is blank, and no configuration window covers it.
  function automatic void check_first_word(int after_edge, bit need_symbols, string what);
    int  first_word;
    bit  skip;
    int  errors;
    config_t cfg;
    first_word = -1;
    for (int e = after_edge; e < check_next; e++)
      if (obs_valid[e]) begin
        first_word = e;
        break;
      end
    if (first_word < 0) begin
      fail($sformatf("%s: no valid DAC word after edge %0d", what, after_edge));
      return;
    end
    cfg = config_at(first_word, skip);
    errors = check_word(first_word, 1'b0);
    if (skip)
      fail($sformatf("%s: the first word (edge %0d) lies in a configuration window and was not compared", what, first_word));
    else if (!gen_ctrl[first_word - 11][0] || gen_ctrl[first_word - 12][0])
      fail($sformatf("%s: the first valid word (edge %0d) is not the second word after the enable", what, first_word));
    else if (need_symbols && gen_sym[first_word - 11] === ALL_BLANK)
      fail($sformatf("bench: %s: the first enabled cycle carries no symbols", what));
    else if (errors != 0)
      fail($sformatf("%s: the first word (edge %0d) differs from the model", what, first_word));
    else
      $display("%s: first valid word at edge %0d equals the model", what, first_word);
  endfunction

  // Sustained workload at the operating configuration against the
  // reference model's vectors
  task automatic test_workload();
    logic [31:0] data;
    int          first;
    int          valid_words;
    int          impulse_edge;
    int          appear_edge;
    bit          loaded;

    load_operating(loaded);
    if (!loaded)
      return;

    // reset values, with the coefficients against the model's file
    for (int i = 0; i < 9; i++)
      if (TONE_TABLE[i] !== 10'(TONE_T[i]))
        fail($sformatf("TONE_TABLE[%0d] is %0d, the plan gives %0d", i, TONE_TABLE[i], TONE_T[i]));
    for (int i = 0; i < NUM_COEFS; i++) begin
      if (workload_defaults[i][11:10] !== 2'b00 || workload_defaults[i][9:0] !== COEF_DEFAULT[i])
        fail($sformatf("defaults.hex COEF[%0d] %h against COEF_DEFAULT %h", i, workload_defaults[i], COEF_DEFAULT[i]));
      read_value(coef_addr(i), data);
      if (data[9:0] !== workload_defaults[i][9:0])
        fail($sformatf("COEF[%0d] reset value %h, defaults.hex gives %h", i, data, workload_defaults[i]));
    end
    check_all_registers();
    wait_tone_idle();
    read_reg(A_STATUS);

    // the operating configuration, then the transmitter on with the
    // correction enabled and blank cycles, then the vectors from a known edge
    stim_mode = STIM_BLANK;
    configure_operating();
    set_ctrl(TX | CORR);
    run_cycles(30);
    fork @(posedge clk) $display("FIGURE traffic_start_ns %0.3f", $realtime); join_none
    play_workload(vector_sym_count, first);
    $display("FIGURE traffic_end_ns %0.3f", $realtime - settle_ns);
    run_cycles(40);

    // impulse on blank cycles for the latency
    stim_word = 32'hAAAA_AAAA;
    stim_mode = STIM_ONCE;
    run_cycles(40);
    impulse_edge = once_edge;

    // more full-rate traffic, then counters
    stim_valid_pct = 100;
    stim_mode = STIM_RANDOM;
    run_cycles(200);
    read_reg(A_STATUS);
    read_reg(A_SYMCOUNT);
    read_reg(A_DACCOUNT);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    run_cycles(30);
    read_reg(A_STATUS);
    read_reg(A_SYMCOUNT);
    read_reg(A_DACCOUNT);
    checkpoint();

    valid_words = compare_operating(first, vector_dac_count, "workload");

    appear_edge = -1;
    for (int L = impulse_edge; L < impulse_edge + 30; L++)
      if (obs_i[L][17*6 +: 6] !== obs_i[impulse_edge][17*6 +: 6]) begin
        appear_edge = L;
        break;
      end
    if (appear_edge < 0)
      fail("impulse not seen at dac_i sample 17");
    else if (appear_edge - impulse_edge + 1 != 11)
      fail($sformatf("latency %0d cycles, the interface gives 11", appear_edge - impulse_edge + 1));

    if (valid_words * 16 % vector_dac_count == 0)
      $display("FIGURE symbols_per_cycle %0d", valid_words * 16 / vector_dac_count);
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(valid_words) * 16.0 / real'(vector_dac_count));
    if (appear_edge >= 0)
      $display("FIGURE latency_cycles %0d", appear_edge - impulse_edge + 1);
  endtask

  // PRBS13Q source
  task automatic test_prbs();
    logic [12:0] state;
    logic [12:0] start;
    int          period;
    logic [31:0] seed;
    int          enable_acc;

    // the model's generator is maximal-length
    state = 13'h1FFF;
    start = state;
    period = 0;
    do begin
      state = {state[11:0], state[0] ^ state[1] ^ state[11] ^ state[12]};
      period++;
    end while (state != start && period < 9000);
    if (period != 8191)
      fail($sformatf("bench: PRBS13Q period %0d", period));

    load_corr_table(1'b0);
    wait_tone_idle();
    stim_valid_pct = 50;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | SRC_PRBS);
    run_cycles(300);

    seed = 32'(1 + $urandom_range(32'h1FFE));
    write_reg(A_SEED, seed);
    run_cycles(200);
    expect_write(A_SEED, 32'h0, SLVERR);
    read_reg(A_SEED);
    run_cycles(100);
    set_ctrl(TX | SRC_PRBS | BYPASS);
    run_cycles(150);
    set_ctrl(SRC_PRBS | BYPASS);
    run_cycles(60);
    set_ctrl(TX | SRC_PRBS);
    run_cycles(150);
    set_ctrl(TX);
    run_cycles(100);
    set_ctrl(TX | SRC_PRBS | CORR);
    run_cycles(50);
    set_ctrl(TX | SRC_PRBS);
    run_cycles(100);
    write_reg(A_SEED, 32'h1);
    run_cycles(150);
    checkpoint();

    // a seed written while disabled is where the generator starts
    set_ctrl(0);
    write_reg(A_SEED, 32'h0ACE);
    read_reg(A_SEED);
    run_cycles(20);
    enable_tx(TX | SRC_PRBS, enable_acc);
    run_cycles(150);
    write_reg(A_SEED, 32'h1FFF);
    run_cycles(100);
    checkpoint();
    check_first_word(enable_acc, 1'b1, "prbs from seed 0ace");

    // zero seeds refused while disabled, also with only reserved bits set;
    // the generator then starts from the last accepted seed
    set_ctrl(SRC_PRBS);
    write_reg(A_SEED, 32'h1234);
    expect_write(A_SEED, 32'h0, SLVERR);
    expect_write(A_SEED, 32'hFFFF_E000, SLVERR);
    read_reg(A_SEED);
    run_cycles(10);
    enable_tx(TX | SRC_PRBS, enable_acc);
    run_cycles(120);

    // the same seed again restarts the sequence, and a zero while running changes nothing
    write_reg(A_SEED, 32'h1234);
    run_cycles(40);
    expect_write(A_SEED, 32'h0, SLVERR);
    run_cycles(40);
    write_reg(A_SEED, 32'h1234);
    run_cycles(60);
    read_reg(A_SEED);
    checkpoint();
    check_first_word(enable_acc, 1'b1, "prbs from seed 1234 after refused zero seeds");

    // after a core reset the generator starts again from 0x1FFF
    pulse_core_reset(4);
    read_reg(A_SEED);
    wait_tone_idle();
    enable_tx(TX | SRC_PRBS | BYPASS, enable_acc);
    run_cycles(300);
    checkpoint();
    check_first_word(enable_acc, 1'b1, "prbs after a core reset");
  endtask

  // Pattern replay
  task automatic test_pattern();
    logic [4:0] steps [$];

    load_corr_table(1'b0);
    load_pattern(0, 300);
    for (int i = 0; i < 6; i++)
      read_reg(pattern_addr($urandom_range(300)));
    read_reg(pattern_addr(255));
    read_reg(pattern_addr(256));
    write_reg(A_LEN, 37);
    read_reg(A_LEN);

    wait_tone_idle();
    stim_valid_pct = 30;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | SRC_PATTERN);
    run_cycles(200);

    // the memory is refused while it is replayed
    expect_read(pattern_addr(5), SLVERR);
    expect_write(pattern_addr(6), 32'h1234_5678, SLVERR);
    run_cycles(50);
    set_ctrl(TX);
    run_cycles(50);
    read_reg(pattern_addr(6));
    set_ctrl(SRC_PATTERN);
    expect_read(pattern_addr(7), SLVERR);
    expect_write(pattern_addr(7), 32'h0F0F_0F0F, SLVERR);
    write_reg(A_LEN, 300);
    checkpoint();

    set_ctrl(TX | SRC_PATTERN | BYPASS);
    run_cycles(700);
    set_ctrl(TX | SRC_PATTERN);
    run_cycles(100);
    set_ctrl(SRC_PATTERN);
    run_cycles(20);
    set_ctrl(TX | SRC_PATTERN);
    run_cycles(120);
    set_ctrl(TX);
    run_cycles(40);
    checkpoint();

    // CTRL writes back to back: leave and re-enter the pattern source, enable
    // with the pattern already selected, and select it while enabled
    steps = '{TX | SRC_PATTERN, TX, TX | SRC_PATTERN, SRC_PATTERN, TX | SRC_PATTERN, TX | SRC_PRBS,
              TX | SRC_PATTERN, TX | SRC_PATTERN | BYPASS, 5'h0, SRC_PATTERN, TX | SRC_PATTERN, TX};
    stim_mode = STIM_RANDOM;
    foreach (steps[n])
      set_ctrl(steps[n]);
    run_cycles(20);
    checkpoint();

    // a word written while not replayed is replayed; one-word loop
    write_reg(pattern_addr(0), 32'hAAAA_0000);
    read_reg(pattern_addr(0));
    write_reg(A_LEN, 0);
    set_ctrl(TX | SRC_PATTERN);
    run_cycles(60);
    set_ctrl(TX);
    write_reg(A_LEN, 3);
    read_reg(A_LEN);
    set_ctrl(TX | SRC_PATTERN | CORR);
    run_cycles(60);
    set_ctrl(0);
    checkpoint();
    read_reg(pattern_addr(6));
  endtask

  // Cycles without sym_valid, with correction on so that blank
  // neighbours are seen
  task automatic test_gaps();
    load_corr_table(1'b0);
    wait_tone_idle();
    stim_valid_pct = 50;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | CORR);
    run_cycles(400);
    read_reg(A_SYMCOUNT);
    read_reg(A_DACCOUNT);
    read_reg(A_STATUS);
    stim_valid_pct = 10;
    run_cycles(200);
    stim_valid_pct = 90;
    run_cycles(200);
    stim_mode = STIM_ALTERNATE;
    run_cycles(100);
    stim_mode = STIM_RANDOM;
    stim_valid_pct = 70;
    set_ctrl(TX | CORR | BYPASS);
    run_cycles(200);
    set_ctrl(TX);
    run_cycles(150);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    run_cycles(30);
    read_reg(A_SYMCOUNT);
    read_reg(A_DACCOUNT);
    read_reg(A_STATUS);
    checkpoint();
  endtask

  // Source, transmitter, correction and configuration changes mid-stream
  task automatic test_switch();
    logic [4:0] steps [$];

    load_corr_table(1'b0);
    load_pattern(0, 63);
    write_reg(A_LEN, 63);
    wait_tone_idle();
    stim_valid_pct = 80;
    stim_mode = STIM_RANDOM;

    steps = '{TX, TX | SRC_PRBS, TX | SRC_PATTERN, TX | CORR, TX | SRC_PRBS | CORR | BYPASS, 5'h0,
                 TX | SRC_PATTERN | CORR, TX | BYPASS, TX | SRC_PRBS, SRC_PRBS, TX | CORR,
                 TX | SRC_PATTERN | BYPASS, TX | SRC_PATTERN | CORR | BYPASS, TX | SRC_PRBS | CORR, TX};
    foreach (steps[n]) begin
      set_ctrl(steps[n]);
      run_cycles(40 + $urandom_range(60));
      case (n % 4)
        0: write_reg(coef_addr($urandom_range(NUM_COEFS - 1)), 32'($signed(10'($urandom))));
        1: write_reg(A_PRE + 16'(4 * $urandom_range(5)), 32'($signed(6'($urandom))));
        2: write_reg(A_FREQ, $urandom_range(15));
        default: write_reg(A_AMP, $urandom_range(511));
      endcase
      run_cycles(30 + $urandom_range(40));
      if (n % 5 == 4)
        checkpoint();
    end

    // CTRL writes back to back: the shortest enables and pauses, a disable
    // right after an enable, and enables while the last words drain. The
    // generator is seeded first, because a CTRL write whose words fell in a
    // configuration window may have been placed a few edges off, which moves
    // the PRBS13Q state without showing until the source is used again.
    write_reg(A_SEED, 32'h0ACE);
    steps = '{TX, 5'h0, TX, 5'h0, TX | SRC_PRBS, SRC_PRBS, TX | SRC_PRBS, TX | BYPASS, 5'h0, TX, TX | CORR, TX, 5'h0};
    stim_valid_pct = 100;
    foreach (steps[n])
      set_ctrl(steps[n]);
    run_cycles(20);
    checkpoint();

    // Each pre-emphasis tap takes the values 9i (i = 0 to 7), whose three-bit
    // windows give every pattern at every bit position, on random symbols.
    set_ctrl(TX);
    for (int round = 0; round < 8; round++) begin
      for (int j = 0; j < 6; j++)
        write_reg(A_PRE + 16'(4 * j), 32'($signed(6'(9 * ((round + 3 * j) % 8)))));
      run_cycles(40);
    end
    read_reg(A_STATUS);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // Full-scale coefficients and +3 symbols: saturation of x and DAC clipping
  task automatic test_saturate();

    load_corr_table(1'b1);
    for (int w = 0; w < 16; w++)
      write_reg(pattern_addr(w), (w < 8) ? 32'hAAAA_AAAA : 32'h0000_0000);
    write_reg(A_LEN, 15);
    for (int i = 0; i < NUM_COEFS; i++)
      write_reg(coef_addr(i), 32'h1FF);
    read_reg(coef_addr(3));
    write_reg(A_AMP, 511);
    wait_tone_idle();

    stim_mode = STIM_BLANK;
    set_ctrl(TX | SRC_PATTERN | CORR);
    run_cycles(120);
    checkpoint();

    // the same with negative coefficients, sign extension read back
    for (int i = 0; i < NUM_COEFS; i++)
      write_reg(coef_addr(i), 32'h200);
    read_reg(coef_addr(5));
    run_cycles(80);

    // strong pre-emphasis taps clip the DAC word both ways
    write_reg(A_PRE + 0, 32'h1F);
    write_reg(A_PRE + 4, 32'h1F);
    write_reg(A_PRE + 8, 32'h20);
    write_reg(A_PRE + 12, 32'h20);
    write_reg(A_PRE + 16, 32'h1F);
    write_reg(A_PRE + 20, 32'h20);
    read_reg(A_PRE + 8);
    run_cycles(80);
    checkpoint();

    // +3 and -3 from the data port with alternating coefficient signs
    for (int i = 0; i < NUM_COEFS; i++)
      write_reg(coef_addr(i), (i % 3 == 0) ? 32'h200 : 32'h1FF);
    write_reg(A_PRE + 4, 32'd16);
    stim_words[0] = 32'hAAAA_AAAA;
    stim_words[1] = 32'h0000_0000;
    stim_mode = STIM_LEVELS;
    set_ctrl(TX | CORR);
    run_cycles(150);
    set_ctrl(TX | CORR | BYPASS);
    run_cycles(100);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();

    $display("saturate: x above 511 %0d, below -512 %0d, y above 31 %0d, below -32 %0d, in %0d words",
             total_stats.x_high, total_stats.x_low, total_stats.y_high, total_stats.y_low, words_checked);
    if (total_stats.x_high == 0 || total_stats.x_low == 0)
      fail("the run did not saturate x both ways");
    if (total_stats.y_high == 0 || total_stats.y_low == 0)
      fail("the run did not clip the DAC word both ways");
  endtask

  // Tone sweep over all frequencies and a few amplitudes
  task automatic test_tone();
    int amplitudes [4] = '{511, 0, 1, 300};

    wait_tone_idle();
    stim_mode = STIM_BLANK;
    set_ctrl(TX);
    write_reg(A_AMP, 511);
    for (int f = 0; f < 16; f++) begin
      write_reg(A_FREQ, f);
      read_reg(A_STATUS);
      read_reg(A_FREQ);
      stim_valid_pct = 60;
      stim_mode = (f % 2 == 0) ? STIM_BLANK : STIM_RANDOM;
      run_cycles(40);
    end
    checkpoint();
    foreach (amplitudes[n]) begin
      write_reg(A_AMP, amplitudes[n]);
      read_reg(A_AMP);
      write_reg(A_FREQ, 11 + n);
      run_cycles(40);
    end
    write_reg(A_AMP, 511);
    write_reg(A_FREQ, 13);
    set_ctrl(TX | BYPASS);
    run_cycles(60);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // Core reset alone, in mid-traffic and while disabled (R3)
  task automatic test_reset_core();
    int enable_acc;
    int first;
    bit loaded;

    load_corr_table(1'b0);
    load_pattern(0, 15);
    program_random_config();
    write_reg(A_LEN, 15);
    write_reg(A_COPY, 2);
    write_reg(A_SEED, 32'h0123);
    wait_tone_idle();
    stim_valid_pct = 100;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | CORR);
    run_cycles(150);
    checkpoint();

    // reset in mid-traffic; accesses during it end with SLVERR
    fork
      pulse_core_reset(30);
      begin
        run_cycles(4);
        expect_read(A_CTRL, SLVERR);
        expect_write(coef_addr(2), 32'h55, SLVERR);
      end
    join
    read_reg(coef_addr(7));
    check_all_registers();
    for (int w = 0; w < 16; w++)
      read_reg(pattern_addr(w));
    for (int w = 0; w < 64; w += 9)
      read_reg(corr_addr($urandom_range(15), w));
    wait_tone_idle();
    read_reg(A_STATUS);
    enable_tx(TX, enable_acc);
    run_cycles(100);
    checkpoint();
    check_first_word(enable_acc, 1'b1, "after a long core reset");

    // program, disable, reset, read back (R3)
    program_random_config();
    write_reg(A_COPY, 3);
    write_reg(A_LEN, 7);
    set_ctrl(TX | SRC_PRBS);
    run_cycles(80);
    set_ctrl(0);
    run_cycles(20);
    stim_mode = STIM_RANDOM;
    pulse_core_reset(6);
    read_reg(A_PRE + 4);
    check_all_registers();
    check_all_copies();
    wait_tone_idle();
    enable_tx(TX, enable_acc);
    run_cycles(100);
    checkpoint();
    check_first_word(enable_acc, 1'b1, "after a reset while disabled");

    // One-cycle rst_n pulses at both aclk phases in full traffic with a
    // programmed block. The first word after re-enabling must not see
    // anything of the traffic before the reset.
    for (int phase = 0; phase < 2; phase++) begin
      program_random_config();
      wait_tone_idle();
      stim_valid_pct = 100;
      stim_mode = STIM_RANDOM;
      set_ctrl(phase == 0 ? (TX | CORR) : (TX | CORR | SRC_PRBS | BYPASS));
      run_cycles(60);
      if (aclk == 1'(phase))
        next_clk();
      pulse_core_reset(1);
      read_reg(A_STATUS);
      wait_tone_idle();
      enable_tx(phase == 0 ? TX : (TX | SRC_PRBS), enable_acc);
      run_cycles(60);
      checkpoint();
      check_first_word(enable_acc, 1'b1, $sformatf("after a one-cycle pulse at aclk phase %0d", phase));
    end
    if (first_status_reads == 0)
      fail("bench: no STATUS read landed in the first cycle after a core reset");

    // the reference model's first words, from a reset in mid-traffic
    load_workload(loaded);
    if (!loaded)
      return;
    set_ctrl(TX | SRC_PRBS);
    run_cycles(40);
    pulse_core_reset(1);
    wait_tone_idle();
    stim_mode = STIM_BLANK;
    set_ctrl(TX);
    play_workload(80, first);
    run_cycles(40);
    checkpoint();
    void'(compare_workload(first, 78, "workload after a core reset"));
    read_reg(A_DACCOUNT);
    read_reg(A_SYMCOUNT);
    set_ctrl(0);
  endtask

  function automatic bit reads_kind(int kind);
    return kind == 2 || kind == 3 || kind == 5;
  endfunction

  // The access's handshake was the last aclk edge at which the core reset
  // was in effect: the next aclk edge no longer sees it
  function automatic bit last_reset_edge(axi_result_t res);
    return !res.dropped && res.acc >= 4 && in_reset[res.acc] && !in_reset[res.acc + 2];
  endfunction

  // One access of the rst_n pulse sweep
  task automatic pulse_access(input int kind, input int offset, output axi_result_t res);
    case (kind)
      0: write_access(coef_addr(9), 32'(257 + (offset & 255)), 4'hF, res);
      1: write_access(A_AMP, 32'(100 + (offset & 255)), 4'hF, res);
      2: read_access(coef_addr(9), res);
      3: read_access(A_CTRL, res);
      4: write_access(pattern_addr(3), $urandom, 4'hF, res);
      default: read_access(pattern_addr(3), res);
    endcase
  endtask

  // One-cycle rst_n pulses at both aclk phases, swept over an outstanding
  // access of each kind from before its acceptance to after its response
  task automatic test_reset_pulse();
    axi_result_t res;
    int          span [6];
    int          cut [2][6];
    int          last_edge [5];
    int          phase;
    int          start;
    string       names [6] = '{"COEF write", "TONE_AMP write", "COEF read", "CTRL read",
                               "PATTERN write", "PATTERN read"};

    foreach (cut[p, k])
      cut[p][k] = 0;
    foreach (last_edge[k])
      last_edge[k] = 0;
    load_pattern(0, 15);
    wait_tone_idle();

    // unperturbed time from presentation to response
    for (int kind = 0; kind < 6; kind++) begin
      start = edge_count;
      pulse_access(kind, 0, res);
      span[kind] = res.resp - start;
    end
    $display("reset_pulse: clk cycles from presentation to response %0d %0d %0d %0d %0d %0d",
             span[0], span[1], span[2], span[3], span[4], span[5]);

    stim_valid_pct = 100;
    for (int kind = 0; kind < 6; kind++) begin
      for (int d = -3; d <= span[kind] + 3; d += (d < 24 ? 1 : 3)) begin
        wait_tone_idle();
        stim_mode = STIM_RANDOM;
        set_ctrl(TX | SRC_PRBS);
        run_cycles(14);
        // The access before the swept one reads a register that is not
        // zero, so that the slave's answer register holds nonzero data
        // and a read that ends with SLVERR can't return 0 by chance.
        read_reg(d[0] ? A_ID : A_PARAMS);
        fork
          begin
            if (d < 0)
              run_cycles(-d);
            pulse_access(kind, d, res);
          end
          begin
            if (d > 0)
              run_cycles(d);
            pulse_core_reset(1);
            read_reg(A_STATUS);
          end
        join
        if (!res.dropped && !in_reset[res.acc] && reset_start > res.acc && reset_start <= res.resp && res.code == SLVERR) begin
          phase = rec_aclk[reset_start - 2] ? 1 : 0;
          cut[phase][kind]++;
        end
        if (reads_kind(kind) && last_reset_edge(res))
          last_edge[0]++;
        case (kind)
          0, 2: read_reg(coef_addr(9));
          1: read_reg(A_AMP);
          3: read_reg(A_CTRL);
          default: read_reg(pattern_addr(3));
        endcase
      end
    end

    // Core resets of two to five rst_n cycles, each swept over a read of
    // each kind so that its handshake falls on every aclk edge around the
    // end of the reset, after a read of a register that is not zero.
    for (int cycles = 2; cycles <= 5; cycles++) begin
      for (int kind = 2; kind < 6; kind++) begin
        if (!reads_kind(kind))
          continue;
        for (int d = -(cycles + 6); d <= 1; d++) begin
          wait_tone_idle();
          read_reg(d[0] ? A_PARAMS : A_ID);
          fork
            begin
              if (d < 0)
                run_cycles(-d);
              pulse_access(kind, d, res);
            end
            begin
              if (d > 0)
                run_cycles(d);
              pulse_core_reset(cycles);
              read_reg(A_STATUS);
            end
          join
          if (last_reset_edge(res))
            last_edge[cycles - 1]++;
        end
      end
    end

    // a tone write in the first cycle after a reset waits for the
    // recomputation that the reset started
    pulse_core_reset(1);
    write_reg(A_FREQ, 32'd5);
    read_reg(A_STATUS);
    read_reg(A_FREQ);

    for (int kind = 0; kind < 6; kind++) begin
      $display("reset_pulse: %-14s cut while outstanding: %0d with rst_n sampled low at an aclk edge, %0d between",
               names[kind], cut[1][kind], cut[0][kind]);
      if (cut[0][kind] == 0 || cut[1][kind] == 0)
        fail($sformatf("bench: no one-cycle rst_n pulse at each aclk phase cut an outstanding %s", names[kind]));
    end
    for (int k = 0; k < 5; k++) begin
      $display("reset_pulse: reads accepted at the last aclk edge of a %0d-cycle core reset: %0d", k + 1, last_edge[k]);
      if (last_edge[k] == 0)
        fail($sformatf("bench: no read accepted at the last aclk edge of a %0d-cycle core reset", k + 1));
    end
    if (first_status_reads == 0)
      fail("bench: no STATUS read landed in the first cycle after a core reset");
    check_all_registers();
    wait_tone_idle();
    set_ctrl(TX);
    run_cycles(40);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // The first read after an AXI reset, presented in the first cycle after
  // the release, has its handshake at edge R + 5, unless another access
  // presented with it takes that edge
  task automatic read_after_axi_reset(logic [15:0] addr);
    axi_result_t res;
    read_access(addr, res);
    if (res.acc != axi_first_acc && !(axi_first_handshake == axi_first_acc && res.acc > axi_first_acc))
      fail($sformatf("read of %h presented in the first cycle after the AXI reset: handshake at edge %0d, expected %0d (R + 5)",
                     addr, res.acc, axi_first_acc));
  endtask

  // AXI reset alone: the core keeps transmitting with its configuration
  task automatic test_reset_axi();
    axi_result_t cut;
    int          refused_at_handshake;
    int          cut_later;
    int          dropped_before;

    refused_at_handshake = 0;
    cut_later = 0;

    load_corr_table(1'b0);
    program_random_config();
    write_reg(A_COPY, 1);
    wait_tone_idle();
    stim_valid_pct = 90;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | CORR);
    run_cycles(100);

    // long AXI reset with a read outstanding
    fork
      read_access(coef_addr(3), cut);
      begin
        next_clk();
        while (s_axi_arvalid)
          next_clk();
        pulse_axi_reset(6);
        read_after_axi_reset(A_COPY);
      end
    join
    if (!cut.dropped && cut.done > 0)
      $display("reset_axi: read finished before the AXI reset");
    check_all_registers();
    run_cycles(50);

    // The shortest AXI reset at every cycle of a coefficient write and read.
    // Old and new values are never zero, so that a write whose data was
    // cleared by the reset shows, and every partition's copy is read back.
    for (int d = 0; d < 24; d++) begin
      int          index;
      logic [9:0]  value;
      index = (5 + 7 * d) % NUM_COEFS;
      if (reg_value[64 + index][9:0] == '0)
        write_reg(coef_addr(index), 32'h0000_0101 + 32'(d));
      do
        value = 10'($urandom);
      while (value == '0 || value == reg_value[64 + index][9:0]);
      dropped_before = readies_dropped;
      fork
        write_access(coef_addr(index), 32'($signed(value)), 4'hF, cut);
        begin
          repeat (d) next_aclk();
          pulse_axi_reset(AXI_RESET_MIN);
          read_after_axi_reset(A_CTRL);
        end
      join
      if (readies_dropped != dropped_before)
        refused_at_handshake++;
      else if (cut.dropped && cut.acc >= 0)
        cut_later++;
      for (int copy = 0; copy < NUM_PARTS; copy++) begin
        write_reg(A_COPY, copy);
        read_reg(coef_addr(index));
      end
      write_reg(A_COPY, 1);
      fork
        read_access(coef_addr(d % NUM_COEFS), cut);
        begin
          repeat (d) next_aclk();
          pulse_axi_reset(AXI_RESET_MIN);
          read_after_axi_reset(coef_addr((d + 1) % NUM_COEFS));
        end
      join
      run_cycles(4);
    end
    $display("reset_axi: coefficient writes whose valid fell while ready was high %0d, cut after the handshake %0d",
             refused_at_handshake, cut_later);
    if (refused_at_handshake == 0 || cut_later == 0)
      fail("bench: the AXI resets did not land both on a ready and after the handshake of a coefficient write");
    run_cycles(60);
    read_reg(A_STATUS);
    check_all_registers();
    check_all_copies();
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // Each reset at every cycle of a correction read and write (R4)
  task automatic test_reset_corr();
    axi_result_t res;
    axi_result_t probe;
    int          write_time;
    int          read_time;
    int          target;
    int          other;
    int          outcome [11];

    target = 21;
    other = 42;
    foreach (outcome[i])
      outcome[i] = 0;
    for (int w = 0; w < 64; w++)
      write_reg(corr_addr(0, w), {4'h0, random_corr()});

    // unperturbed access times
    write_access(corr_addr(3, target), {4'h0, random_corr()}, 4'hF, probe);
    write_time = probe.done - probe.acc;
    read_access(corr_addr(7, target), probe);
    read_time = probe.done - probe.acc;
    $display("reset_corr: correction write %0d, read %0d clk cycles from acceptance to handshake", write_time, read_time);

    // core reset
    for (int d = 0; d < write_time + 10; d++) begin
      fork
        write_access(corr_addr(d % 16, target), {4'h0, random_corr()}, 4'hF, res);
        begin
          run_cycles(d);
          pulse_core_reset(1 + (d % 3));
          read_reg(corr_addr((d + 5) % 16, other));
        end
      join
      outcome[res.code == OKAY ? 0 : 1]++;
      for (int c = 0; c < 16; c++)
        read_reg(corr_addr(c, target));
      for (int c = 1; c < 16; c++)
        if (corr_value[c][target] !== corr_value[0][target]) begin
          outcome[2]++;
          break;
        end
      write_reg(corr_addr(0, target), {4'h0, random_corr()});
    end
    for (int d = 0; d < read_time + 10; d++) begin
      // a read of a register that is not zero comes before the swept read
      read_reg(d[0] ? A_ID : A_PARAMS);
      fork
        read_access(corr_addr(d % 16, target), res);
        begin
          run_cycles(d);
          pulse_core_reset(1 + (d % 3));
          read_reg(corr_addr((d + 3) % 16, other));
        end
      join
      outcome[res.code == OKAY ? 3 : 4]++;
    end
    $display("reset_corr: core reset in a write: %0d OKAY, %0d SLVERR, %0d left the copies mixed; in a read: %0d OKAY, %0d SLVERR",
             outcome[0], outcome[1], outcome[2], outcome[3], outcome[4]);

    // AXI reset, with the core transmitting
    wait_tone_idle();
    stim_valid_pct = 100;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX);
    for (int d = 0; d < write_time / 2 + 6; d++) begin
      fork
        write_access(corr_addr(d % 16, target), {4'h0, random_corr()}, 4'hF, res);
        begin
          repeat (d) next_aclk();
          pulse_axi_reset(AXI_RESET_MIN);
          read_reg(corr_addr((d + 5) % 16, other));
        end
      join
      outcome[5 + (res.dropped ? (res.acc >= 0 ? 1 : 0) : 2)]++;
      for (int c = 0; c < 16; c++)
        read_reg(corr_addr(c, target));
      write_reg(corr_addr(0, target), {4'h0, random_corr()});
    end
    for (int d = 0; d < read_time / 2 + 6; d++) begin
      fork
        read_access(corr_addr(d % 16, target), res);
        begin
          repeat (d) next_aclk();
          pulse_axi_reset(AXI_RESET_MIN);
          read_reg(corr_addr((d + 3) % 16, other));
        end
      join
      outcome[8 + (res.dropped ? (res.acc >= 0 ? 1 : 0) : 2)]++;
    end
    $display("reset_corr: AXI reset in a write: %0d before acceptance, %0d cut, %0d answered; in a read: %0d, %0d, %0d",
             outcome[5], outcome[6], outcome[7], outcome[8], outcome[9], outcome[10]);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // ------------------------------------------------------------------
  // Asynchronous AXI reset

  typedef enum int {CUT_NEVER, CUT_EITHER, CUT_DONE} cut_outcome_t;

  logic async_over;
  logic traffic_stop;
  int   traffic_counts [3];

  // A nonzero coefficient value other than the one the register holds
  function automatic logic [31:0] new_coef(int index);
    logic [9:0] value;
    do
      value = 10'($urandom);
    while (value == '0 || value == reg_value[64 + index][9:0]);
    return 32'($signed(value));
  endfunction

  function automatic logic [31:0] new_seed();
    logic [12:0] value;
    do
      value = 13'($urandom);
    while (value == '0 || value == reg_value[4][12:0]);
    return 32'(value);
  endfunction

  function automatic cut_outcome_t cut_outcome(axi_result_t res);
    if (res.acc < 0)
      return CUT_NEVER;
    if (res.dropped && res.resp < 0)
      return CUT_EITHER;
    return CUT_DONE;
  endfunction

  // kind 0 a coefficient write, 1 a coefficient read, 2 a PRBS_SEED write
  task automatic async_access(int kind, int index, logic [31:0] value, output axi_result_t res);
    case (kind)
      0: write_access(coef_addr(index), value, 4'hF, res);
      1: read_access(coef_addr(index), res);
      default: write_access(A_SEED, value, 4'hF, res);
    endcase
  endtask

  // An access presented just after an aclk edge A, and aresetn falling at
  // A + position aclk cycles + offset ns, for the shortest pulse. The
  // master's outputs fall with it, or, with a lag, just after the lag-th
  // aclk edge after it, as from the master's own reset register. The first
  // access after the release reads the written register, or for a read
  // another coefficient with a different value, so that a stale response
  // shows.
  task automatic async_case(input int kind, input int index, input int position, input real offset,
                            input int lag, output axi_result_t res, output axi_phase_t phase);
    int          other;
    logic [31:0] value;
    logic [15:0] first;
    realtime     presented;

    other = (index + 1) % NUM_COEFS;
    case (kind)
      0: begin
        value = new_coef(index);
        first = coef_addr(index);
      end
      1: begin
        if (reg_value[64 + other] == reg_value[64 + index])
          write_reg(coef_addr(other), new_coef(other));
        value = '0;
        first = coef_addr(other);
      end
      default: begin
        value = new_seed();
        first = A_SEED;
      end
    endcase

    next_aclk();
    presented = $realtime - settle_ns;
    async_over = 1'b0;
    fork
      begin
        async_access(kind, index, value, res);
        async_over = 1'b1;
      end
      begin
        #(presented + 2.0 * period_ns * position + offset - $realtime);
        axi_reset_fall();
        repeat (lag)
          next_aclk();
        axi_master_reset();
        axi_reset_release(AXI_RESET_MIN);
        wait (async_over);
        read_after_axi_reset(first);
      end
    join
    phase = axi_fall_phase;

    // a cut coefficient write whose outcome the bench cannot know must
    // read back alike through every partition's copy
    if (kind == 0 && cut_outcome(res) == CUT_EITHER) begin
      for (int copy = 0; copy < NUM_PARTS; copy++) begin
        write_reg(A_COPY, copy);
        read_reg(coef_addr(index));
      end
      write_reg(A_COPY, 0);
    end
  endtask

  // A master that sees its reset late presents a new access just after E1,
  // which E2 samples, and drops its outputs just after E2. The slave may
  // offer ready after E2, but the reset acts at E3, so the access is never
  // carried out.
  task automatic async_late_access(int kind, int index, real offset);
    logic [31:0] value;
    int          other;
    realtime     edge_time;
    other = (index + 1) % NUM_COEFS;
    if (kind == 1 && reg_value[64 + other] == reg_value[64 + index])
      write_reg(coef_addr(other), new_coef(other));
    value = new_coef(index);
    next_aclk();
    edge_time = $realtime - settle_ns;
    #(edge_time + offset - $realtime);
    axi_reset_fall();
    next_aclk();
    if (kind == 0) begin
      s_axi_awaddr = coef_addr(index);
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_araddr = coef_addr(index);
      s_axi_arvalid = 1'b1;
    end
    next_aclk();
    axi_master_reset();
    axi_reset_release(AXI_RESET_MIN);
    read_after_axi_reset(coef_addr(kind == 0 ? index : other));
  endtask

  // Coefficient writes and reads until traffic_stop, each cut write read
  // back before the next access
  task automatic async_traffic();
    axi_result_t res;
    int          n;
    n = 0;
    while (!traffic_stop) begin
      case (n % 3)
        0: write_access(coef_addr(n % 4), new_coef(n % 4), 4'hF, res);
        1: read_access(coef_addr((n + 1) % 4), res);
        default: read_access(A_CTRL, res);
      endcase
      if (res.dropped)
        traffic_counts[2]++;
      else
        traffic_counts[res.code == OKAY ? 0 : 1]++;
      if (res.dropped && res.resp < 0)
        resolve_unsure();
      n++;
    end
  endtask

  task automatic test_reset_async();
    axi_result_t res;
    axi_result_t probe;
    axi_phase_t  phase;
    cut_outcome_t outcome;
    real         offsets [4];
    real         phases [3];
    int          span [3];
    int          answer [3];
    int          seen [2][4];
    int          outcomes [3][3];
    int          lag_outcomes [2][3];
    int          positions [$];
    int          index;
    int          start_late;
    realtime     pulse;
    string       names [4] = '{"idle", "accepting", "waiting", "responding"};
    string       kinds [2] = '{"coefficient write", "coefficient read"};

    offsets = '{0.25 * period_ns, period_ns, 1.75 * period_ns, 2.0 * period_ns - 0.001};
    foreach (seen[k, p])
      seen[k][p] = 0;
    foreach (outcomes[k, o])
      outcomes[k][o] = 0;
    foreach (lag_outcomes[k, o])
      lag_outcomes[k][o] = 0;
    start_late = axi_late_falls;

    // nonzero coefficients, so that a write that lost its data shows
    for (int i = 0; i < NUM_COEFS; i++)
      write_reg(coef_addr(i), new_coef(i));
    wait_tone_idle();
    stim_valid_pct = 100;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX | SRC_PRBS);
    run_cycles(40);

    // unperturbed aclk cycles from presentation to the response and to
    // its completion, with the master's ready held low for three cycles
    ready_delay_fixed = 3;
    for (int kind = 0; kind < 3; kind++) begin
      next_aclk();
      async_access(kind, 7, kind == 2 ? new_seed() : new_coef(7), probe);
      answer[kind] = (probe.resp - probe.pres) / 2;
      span[kind] = (probe.done - probe.pres) / 2;
    end
    $display("reset_async: aclk cycles from presentation to response and completion: coefficient write %0d %0d, read %0d %0d, PRBS_SEED write %0d %0d",
             answer[0], span[0], answer[1], span[1], answer[2], span[2]);
    checkpoint();

    // aresetn and the master's outputs falling at four offsets in every
    // aclk cycle of a coefficient write and read, from before the first
    // edge that samples the valid to after the completion
    index = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int position = 0; position <= span[kind] + 1; position++)
        foreach (offsets[o]) begin
          async_case(kind, index, position, offsets[o], 0, res, phase);
          index = (index + 5) % NUM_COEFS;
          seen[kind][phase]++;
          outcomes[kind][cut_outcome(res)]++;
        end
    checkpoint();

    // The same with the master's outputs falling one or two aclk edges
    // after aresetn, so that E1 and E2 still sample them
    for (int kind = 0; kind < 2; kind++)
      for (int lag = 1; lag <= 2; lag++)
        for (int position = 0; position <= span[kind] + 1; position++)
          for (int o = 0; o < 4; o += 3) begin
            async_case(kind, index, position, offsets[o], lag, res, phase);
            index = (index + 5) % NUM_COEFS;
            lag_outcomes[kind][cut_outcome(res)]++;
          end
    checkpoint();

    // a new access presented after aresetn fell
    for (int kind = 0; kind < 2; kind++)
      for (int o = 0; o < 4; o += 3) begin
        async_late_access(kind, index, offsets[o]);
        index = (index + 5) % NUM_COEFS;
      end

    // PRBS_SEED writes restart the sequence, so one carried out twice, or
    // one carried out although its valid fell before the handshake, shows
    // in the DAC words. Only cuts whose outcome is known are made: before
    // the handshake, and once the response is given.
    positions = '{0, 1};
    for (int position = answer[2]; position <= span[2] + 1; position++)
      positions.push_back(position);
    foreach (positions[n])
      foreach (offsets[o]) begin
        async_case(2, 0, positions[n], offsets[o], 0, res, phase);
        outcomes[2][cut_outcome(res)]++;
        run_cycles(20);
      end
    checkpoint();

    for (int kind = 0; kind < 2; kind++) begin
      $display("reset_async: %s cut in phase idle %0d, accepting %0d, waiting %0d, responding %0d; before the handshake %0d, after it with no response %0d, after the response %0d",
               kinds[kind], seen[kind][0], seen[kind][1], seen[kind][2], seen[kind][3],
               outcomes[kind][CUT_NEVER], outcomes[kind][CUT_EITHER], outcomes[kind][CUT_DONE]);
      foreach (names[p])
        if (seen[kind][p] == 0)
          fail($sformatf("bench: no AXI reset found the slave %s in a %s", names[p], kinds[kind]));
    end
    for (int kind = 0; kind < 2; kind++)
      $display("reset_async: %s with the master's outputs falling later: cut before the handshake %0d, after it with no response %0d, after the response %0d",
               kinds[kind], lag_outcomes[kind][CUT_NEVER], lag_outcomes[kind][CUT_EITHER], lag_outcomes[kind][CUT_DONE]);
    $display("reset_async: PRBS_SEED writes never carried out %0d, carried out %0d", outcomes[2][CUT_NEVER], outcomes[2][CUT_DONE]);
    if (outcomes[0][CUT_NEVER] == 0 || outcomes[0][CUT_EITHER] == 0 || outcomes[2][CUT_NEVER] == 0 || outcomes[2][CUT_DONE] == 0)
      fail("bench: the sweep missed an outcome of a cut write");

    // The shortest pulse from the first and the second clk cycle of an
    // aclk cycle and from inside the setup window of the next edge, with a
    // response waiting for the master's ready
    phases = '{settle_ns, period_ns + settle_ns, 2.0 * period_ns - 0.001};
    ready_delay_fixed = 1000;
    for (int kind = 0; kind < 2; kind++)
      foreach (phases[n]) begin
        int          other;
        logic [31:0] value;
        index = (index + 5) % NUM_COEFS;
        other = (index + 1) % NUM_COEFS;
        if (kind == 1 && reg_value[64 + other] == reg_value[64 + index])
          write_reg(coef_addr(other), new_coef(other));
        value = new_coef(index);
        async_over = 1'b0;
        fork
          begin
            async_access(kind, index, value, res);
            async_over = 1'b1;
          end
          begin
            do
              next_clk();
            while (!(kind == 0 ? s_axi_bvalid : s_axi_rvalid));
            next_aclk();
            #(phases[n] - settle_ns);
            axi_reset_assert();
            axi_reset_release(AXI_RESET_MIN);
            pulse = $realtime - axi_assert_time;
            wait (async_over);
            read_after_axi_reset(coef_addr(kind == 0 ? index : other));
          end
        join
        $display("reset_async: %s with its response waiting, aresetn low for %0.3f ns from %0.3f ns after an aclk edge",
                 kinds[kind], pulse, phases[n]);
        if (axi_fall_phase != AXI_RESPONDING || res.resp < 0 || !res.dropped)
          fail("bench: the shortest AXI reset did not find a response waiting");
      end
    ready_delay_fixed = -1;
    if (axi_late_falls == start_late)
      $display("reset_async: every fall inside a setup window was taken by the next edge");
    checkpoint();

    // Both resets with traffic: together, each starting while the other is
    // low, and one ending as the other begins
    traffic_counts = '{0, 0, 0};
    for (int scenario = 0; scenario < 5; scenario++) begin
      realtime edge_time;
      wait_tone_idle();
      set_ctrl(TX | SRC_PRBS);
      run_cycles(40);
      traffic_stop = 1'b0;
      fork
        async_traffic();
        begin
          run_cycles(7 + 3 * scenario);
          next_aclk();
          edge_time = $realtime - settle_ns;
          #(edge_time + 0.75 * period_ns - $realtime);
          case (scenario)
            0: begin
              rst_n = 1'b0;
              axi_reset_assert();
              axi_reset_release(AXI_RESET_MIN);
              rst_n = 1'b1;
            end
            1: begin
              axi_reset_assert();
              #(2.5 * period_ns);
              rst_n = 1'b0;
              axi_reset_release(AXI_RESET_MIN);
              #(8.3 * period_ns);
              rst_n = 1'b1;
            end
            2: begin
              rst_n = 1'b0;
              #(2.5 * period_ns);
              axi_reset_assert();
              #(2.0 * period_ns);
              rst_n = 1'b1;
              axi_reset_release(AXI_RESET_MIN);
            end
            3: begin
              axi_reset_assert();
              axi_reset_release(AXI_RESET_MIN);
              rst_n = 1'b0;
              run_cycles(12);
              #(0.3 * period_ns);
              rst_n = 1'b1;
            end
            default: begin
              rst_n = 1'b0;
              #(4.5 * period_ns);
              rst_n = 1'b1;
              axi_reset_assert();
              axi_reset_release(AXI_RESET_MIN);
            end
          endcase
          run_cycles(60);
          traffic_stop = 1'b1;
        end
      join
      $display("reset_async: scenario %0d, the AXI reset found the slave %s", scenario, names[axi_fall_phase]);
      resolve_unsure();
      for (int i = 0; i < 4; i++)
        read_reg(coef_addr(i));
    end
    $display("reset_async: traffic beside both resets: %0d accesses OKAY, %0d SLVERR, %0d cut by the AXI reset after the presentation",
             traffic_counts[0], traffic_counts[1], traffic_counts[2]);
    if (traffic_counts[1] == 0 || traffic_counts[2] == 0)
      fail("bench: the traffic beside both resets was never cut or refused");
    check_all_registers();
    check_all_copies();
    wait_tone_idle();
    set_ctrl(TX | SRC_PRBS);
    run_cycles(60);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
  endtask

  // Accesses that meet on one address or SRAM, and the register map
  task automatic test_collide();
    axi_result_t write_res;
    axi_result_t read_res;
    logic [15:0] unmapped [$];

    // reset values, address bits 1:0 ignored
    check_all_registers();
    read_reg(A_CTRL | 16'h3);
    read_reg(A_ID | 16'h1);

    // map holes and read-only registers
    unmapped = '{16'h002C, 16'h00FC, coef_addr(NUM_COEFS), 16'h01FC, 16'h0218, 16'h02FC,
                 16'h0300, 16'h0FFC, 16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], SLVERR);
      expect_write(unmapped[i], $urandom, SLVERR);
    end
    expect_write(A_ID, 32'h0, SLVERR);
    expect_write(A_PARAMS, 32'h0, SLVERR);
    expect_write(A_STATUS, 32'hFFFF_FFFF, SLVERR);
    expect_write(A_SYMCOUNT, 32'h5, SLVERR);
    expect_write(A_DACCOUNT, 32'h5, SLVERR);
    expect_write(A_CTRL, 32'h0000_000C, SLVERR);
    expect_write(A_SEED, 32'h0, SLVERR);
    check_all_registers();

    // reserved bits, sign extension, strobes ignored
    write_reg(A_CTRL, 32'hFFFF_FFE0);
    read_reg(A_CTRL);
    write_reg(A_COPY, 32'hFFFF_FFFE);
    read_reg(A_COPY);
    write_reg(coef_addr(4), 32'h0000_0200);
    read_reg(coef_addr(4));
    write_reg(coef_addr(5), 32'hFFFF_F1FF);
    read_reg(coef_addr(5));
    write_reg(A_PRE + 12, 32'h0000_0020);
    read_reg(A_PRE + 12);
    write_access(coef_addr(6), 32'h0000_0123, 4'h0, write_res);
    read_reg(coef_addr(6));
    write_reg(A_LEN, 32'hFFFF_FE05);
    read_reg(A_LEN);
    write_reg(A_SEED, 32'hFFFF_E001);
    read_reg(A_SEED);
    write_reg(A_FREQ, 32'hFFFF_FFF3);
    read_reg(A_FREQ);
    write_reg(A_AMP, 32'hFFFF_FE07);
    read_reg(A_AMP);
    check_all_copies();

    // write and read waiting together: the write goes first
    for (int n = 0; n < 4; n++) begin
      logic [15:0] addr;
      logic [31:0] value;
      case (n)
        0: begin
          addr = coef_addr(11);
          value = 32'h0000_0155;
        end
        1: begin
          addr = corr_addr(9, 17);
          value = 32'h0ABC_DEF1;
        end
        2: begin
          addr = pattern_addr(300);
          value = 32'hC0FF_EE11;
        end
        default: begin
          addr = A_PRE + 20;
          value = 32'h0000_003E;
        end
      endcase
      if (n == 1)
        write_reg(corr_addr(9, 17) + 16'h0100, 32'h0);
      if (n == 2)
        write_reg(pattern_addr(300), 32'h0);
      fork
        write_access(addr, value, 4'hF, write_res);
        read_access((n == 1) ? corr_addr(2, 17) : addr, read_res);
      join
      if (read_res.acc < write_res.acc || read_res.acc < write_res.resp)
        fail($sformatf("read accepted at edge %0d before the write (accepted %0d, response %0d)",
                       read_res.acc, write_res.acc, write_res.resp));
      if (n == 0 || n == 3)
        value = field_value(int'(addr[15:2]), value);
      if (read_res.code !== OKAY || read_res.data !== value)
        fail($sformatf("read beside a write of %h to %h returned %h", value, addr, read_res.data));
    end

    // a CTRL write that enables correction, then a correction read waiting with it
    fork
      write_access(A_CTRL, {27'h0, CORR}, 4'hF, write_res);
      read_access(corr_addr(4, 17), read_res);
    join
    if (read_res.code !== SLVERR)
      fail("correction read after CORR_EN was set not refused");
    expect_write(corr_addr(4, 17), 32'h0111_1111, SLVERR);
    expect_read(corr_addr(0, 0), SLVERR);
    set_ctrl(0);
    for (int c = 0; c < 16; c++)
      read_reg(corr_addr(c, 17));

    // pattern memory while the pattern source is selected
    set_ctrl(SRC_PATTERN);
    expect_write(pattern_addr(300), 32'h1111_2222, SLVERR);
    expect_read(pattern_addr(300), SLVERR);
    set_ctrl(0);
    read_reg(pattern_addr(300));

    // back-to-back writes to one register, then read
    write_reg(coef_addr(8), 32'h0000_0011);
    write_reg(coef_addr(8), 32'h0000_0022);
    read_reg(coef_addr(8));

    // half a write: no acceptance until both channels are presented
    s_axi_awaddr = coef_addr(12);
    s_axi_awvalid = 1'b1;
    run_cycles(10);
    next_aclk();
    write_reg(coef_addr(12), 32'h0000_0066);
    read_reg(coef_addr(12));
    s_axi_wdata = 32'h0000_0077;
    s_axi_wvalid = 1'b1;
    run_cycles(10);
    next_aclk();
    write_reg(coef_addr(13), 32'h0000_0077);
    read_reg(coef_addr(13));

    // slow bready and rready, each read right after a write's response
    ready_delay_max = 12;
    for (int n = 0; n < 12; n++) begin
      write_reg(coef_addr(n), 32'($signed(10'($urandom))));
      read_reg(coef_addr(n));
      write_reg(A_COPY, n % NUM_PARTS);
      read_reg(A_ID);
    end
    write_reg(A_COPY, 0);
    ready_delay_max = 0;

    // accesses while transmitting with the correction off
    load_corr_table(1'b0);
    load_pattern(0, 7);
    wait_tone_idle();
    stim_valid_pct = 100;
    stim_mode = STIM_RANDOM;
    set_ctrl(TX);
    for (int n = 0; n < 6; n++) begin
      ready_delay_max = (n % 2 == 0) ? 0 : 8;
      write_reg(corr_addr($urandom_range(15), $urandom_range(63)), {4'h0, random_corr()});
      write_reg(coef_addr($urandom_range(NUM_COEFS - 1)), 32'($signed(10'($urandom))));
      read_reg(coef_addr($urandom_range(NUM_COEFS - 1)));
      read_reg(A_SYMCOUNT);
      run_cycles(30);
    end
    ready_delay_max = 0;
    set_ctrl(TX | CORR);
    run_cycles(100);
    expect_write(corr_addr(0, 1), 32'h0, SLVERR);
    run_cycles(40);
    stim_mode = STIM_BLANK;
    set_ctrl(0);
    checkpoint();
    read_reg(A_ID);
  endtask

  // ------------------------------------------------------------------

  initial begin
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    start_run();
    case (test_name)
      "workload": test_workload();
      "prbs": test_prbs();
      "pattern": test_pattern();
      "gaps": test_gaps();
      "switch": test_switch();
      "saturate": test_saturate();
      "tone": test_tone();
      "reset_core": begin
        test_reset_core();
        test_reset_pulse();
      end
      "reset_axi": test_reset_axi();
      "reset_corr": test_reset_corr();
      "reset_async": test_reset_async();
      "collide": test_collide();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    stim_mode = STIM_BLANK;
    checkpoint();
    $display("test %s: %0d DAC words checked against the model, %0d in configuration windows",
             test_name, words_checked, words_skipped);
    if (words_checked < 50 && test_name != "collide")
      fail("too few DAC words checked");
    finish_run();
  end

endmodule
