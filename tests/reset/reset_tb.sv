`timescale 1ns / 1ps

// Four-state reset simulation of ssbtx: no control output may be unknown after reset
module reset_tb;

  import ssbtx_pkg::*;
  import ssbtx_defaults_pkg::*;

  localparam int SETTLE_CYCLES = 120;
  localparam int ACCEPT_LIMIT = 64;
  localparam int ANSWER_LIMIT = 48;
  localparam int MESSAGE_LIMIT = 20;

  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0008;
  localparam logic [15:0] A_COPY = 16'h0028;
  localparam logic [15:0] A_COEF = 16'h0100;
  localparam logic [15:0] A_PRE = 16'h0200;

  localparam logic [1:0] OKAY = 2'b00;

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

  int errors = 0;
  int resets = 0;
  int reads = 0;
  longint edges = 0;
  longint checked_edges = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $error("%s", message);
  endfunction

  // clocks, rising edges together
  initial begin
    clk = 0;
    #0.5;
    forever begin
      clk = 1;
      #0.5;
      clk = 0;
      #0.5;
    end
  end

  initial begin
    aclk = 0;
    #0.5;
    forever begin
      aclk = 1;
      #1.0;
      aclk = 0;
      #1.0;
    end
  end

  // Core reset as the interface defines it: dac_valid is 0 from the second
  // edge of the reset, three edges after the first edge that samples rst_n
  // low. From then on the DAC outputs are checked, and dac_valid must stay
  // low until the bench enables the transmitter again.
  longint quiet_from = -1;
  bit low_before = 0;
  bit dac_checked = 0;
  bit quiet = 0;

  always @(posedge clk) begin
    edges++;
    if (rst_n === 1'b0 && !low_before)
      quiet_from = edges + 3;
    low_before = rst_n === 1'b0;
    if (edges == quiet_from) begin
      dac_checked = 1;
      quiet = 1;
    end
  end

  // AXI reset: aresetn passes a two-stage synchronizer, so the outputs are
  // low from the third aclk edge after it falls (E3) through the third edge
  // after the last edge that samples it low (R + 3), and known from E3 on.
  // The power-on reset falls before the first edge.
  longint aclk_edges = 0;
  longint fall_edge = 0;
  longint low_edge = -8;
  bit axi_checked = 0;
  bit axi_in_reset = 0;

  always @(negedge aresetn)
    fall_edge = aclk_edges;

  always @(posedge aclk) begin
    aclk_edges++;
    if (aresetn === 1'b0)
      low_edge = aclk_edges;
    axi_in_reset = aclk_edges >= fall_edge + 3 && aclk_edges <= low_edge + 3;
    if (axi_in_reset)
      axi_checked = 1;
  end

  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(s_axi_awready))
      names = {names, " s_axi_awready"};
    if ($isunknown(s_axi_wready))
      names = {names, " s_axi_wready"};
    if ($isunknown(s_axi_bvalid))
      names = {names, " s_axi_bvalid"};
    if ($isunknown(s_axi_arready))
      names = {names, " s_axi_arready"};
    if ($isunknown(s_axi_rvalid))
      names = {names, " s_axi_rvalid"};
    return names;
  endfunction

  // Outputs are read half a core cycle after each edge.
  always @(negedge clk) begin
    if (dac_checked) begin
      checked_edges++;
      if ($isunknown(dac_valid))
        fail($sformatf("edge %0d: dac_valid is unknown", edges));
      else if (quiet && dac_valid)
        fail($sformatf("edge %0d: dac_valid is high after a reset with the transmitter disabled", edges));
      else if (!dac_valid && (dac_i !== '0 || dac_q !== '0))
        fail($sformatf("edge %0d: the DAC word is not 0 while dac_valid is low", edges));
      else if (dac_valid && $isunknown({dac_i, dac_q}))
        fail($sformatf("edge %0d: the DAC word is unknown while dac_valid is high", edges));
    end
    if (axi_checked) begin
      automatic string unknown = unknown_controls();
      if (unknown != "")
        fail($sformatf("edge %0d: unknown AXI control:%s", edges, unknown));
      else if (axi_in_reset && (s_axi_awready | s_axi_wready | s_axi_bvalid | s_axi_arready | s_axi_rvalid))
        fail($sformatf("edge %0d: AXI control high during the AXI reset", edges));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail($sformatf("edge %0d: s_axi_bresp is unknown with s_axi_bvalid high", edges));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail($sformatf("edge %0d: s_axi_rresp is unknown with s_axi_rvalid high", edges));
    end
  end

  // Symbols are random in every cycle, and ignored unless transmitting.
  always @(posedge clk) begin
    sym_data <= $urandom;
    sym_valid <= 1'($urandom_range(1));
  end

  // AXI master, driven from aclk registers
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int cycles = 0;
    @(posedge aclk);
    s_axi_awaddr <= addr;
    s_axi_wdata <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    do begin
      @(posedge aclk);
      cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && cycles < ACCEPT_LIMIT);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    if (cycles >= ACCEPT_LIMIT) begin
      fail($sformatf("write of 0x%04h not accepted in %0d aclk cycles", addr, ACCEPT_LIMIT));
      resp = 2'bxx;
      return;
    end
    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axi_bvalid !== 1'b1 && cycles < ANSWER_LIMIT);
    resp = s_axi_bresp;
    if (cycles >= ANSWER_LIMIT)
      fail($sformatf("write of 0x%04h not answered in %0d aclk cycles", addr, ANSWER_LIMIT));
  endtask

  // A read at the release of an AXI reset is presented at the release edge
  // R and must be accepted at R + 5.
  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          input bit at_release = 0);
    int cycles = 0;
    if (!at_release)
      @(posedge aclk);
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < ACCEPT_LIMIT);
    s_axi_arvalid <= 1'b0;
    if (at_release && cycles != 5)
      fail($sformatf("read of 0x%04h presented at the AXI reset's release accepted %0d aclk edges later, not 5",
                     addr, cycles));
    if (cycles >= ACCEPT_LIMIT) begin
      fail($sformatf("read of 0x%04h not accepted in %0d aclk cycles", addr, ACCEPT_LIMIT));
      data = 'x;
      resp = 2'bxx;
      return;
    end
    cycles = 0;
    do begin
      @(posedge aclk);
      cycles++;
    end while (s_axi_rvalid !== 1'b1 && cycles < ANSWER_LIMIT);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    reads++;
    if (cycles >= ANSWER_LIMIT)
      fail($sformatf("read of 0x%04h not answered in %0d aclk cycles", addr, ANSWER_LIMIT));
  endtask

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, addr, resp));
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY || data !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h with %b after reset, not 0x%08h", name, addr, data, resp,
                     expected));
  endtask

  // Every register against its reset value, the partition banks through
  // each COPY_SEL
  task automatic check_reset_values();
    logic [31:0] pre [3] = '{32'd0, 32'd16, 32'd0};
    expect_read(16'h0000, ID_VALUE, "ID");
    expect_read(16'h0004, {16'd0, 8'(NUM_PARTS), 8'(QTAPS)}, "PARAMS");
    expect_read(16'h0008, 32'd0, "CTRL");
    expect_read(16'h000C, 32'd0, "STATUS");
    expect_read(16'h0010, 32'h1FFF, "PRBS_SEED");
    expect_read(16'h0014, 32'h1FF, "PATTERN_LEN");
    expect_read(16'h0018, 32'(TONE_FREQ_DEFAULT), "TONE_FREQ");
    expect_read(16'h001C, 32'(TONE_AMP_DEFAULT), "TONE_AMP");
    expect_read(16'h0020, 32'd0, "SYM_COUNT");
    expect_read(16'h0024, 32'd0, "DAC_COUNT");
    expect_read(A_COPY, 32'd0, "COPY_SEL");
    for (int copy = 0; copy < NUM_PARTS; copy++) begin
      write_ok(A_COPY, copy);
      for (int i = 0; i < NUM_COEFS; i++)
        expect_read(A_COEF + 16'(4 * i), 32'(COEF_DEFAULT[i]), $sformatf("COEF[%0d] of copy %0d", i, copy));
      for (int j = 0; j < 6; j++)
        expect_read(A_PRE + 16'(4 * j), pre[j % 3], $sformatf("PRE[%0d] of copy %0d", j, copy));
    end
    write_ok(A_COPY, 0);
  endtask

  // rst_n is asynchronous, so it changes between clock edges.
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    resets++;
    repeat (cycles)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;
  endtask

  // aresetn may fall at any time, so it changes between clock edges, and it
  // is released at the first aclk edge after at least the given number of
  // aclk cycles, as from an aclk register. Returns at the release edge.
  task automatic axi_reset(input int cycles);
    realtime fall;
    @(posedge aclk);
    #0.3;
    aresetn = 1'b0;
    fall = $realtime;
    resets++;
    do
      @(posedge aclk);
    while ($realtime - fall < 2.0 * cycles);
    aresetn <= 1'b1;
  endtask

  // Run the block with changed settings, then disable it and let the last
  // words leave
  task automatic program_and_disable();
    write_ok(A_COEF + 16'(4 * 8), 32'h0055);
    write_ok(A_PRE + 16'(4 * 1), 32'h0005);
    write_ok(A_COPY, 32'd2);
    quiet = 0;
    write_ok(A_CTRL, 32'h1);
    repeat (60)
      @(posedge clk);
    if (dac_valid !== 1'b1)
      fail("dac_valid did not rise while transmitting");
    write_ok(A_CTRL, 32'h0);
    repeat (30)
      @(posedge clk);
    if (dac_valid !== 1'b0)
      fail("dac_valid did not fall after the transmitter was disabled");
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] resp;

    rst_n = 1'b0;
    aresetn = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    s_axi_araddr = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    // Power-on: both resets from the start, the AXI reset released first
    resets = 2;
    repeat (4)
      @(posedge aclk);
    aresetn <= 1'b1;
    repeat (3)
      @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    if (!dac_checked || !axi_checked)
      fail("the resets never reached the point where the outputs are checked");
    check_reset_values();

    // Reset with the transmitter disabled after it ran (R3)
    program_and_disable();
    core_reset(6);
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    check_reset_values();

    // The shortest core reset, a one-cycle pulse
    program_and_disable();
    core_reset(1);
    repeat (SETTLE_CYCLES)
      @(posedge clk);
    check_reset_values();

    // The shortest AXI reset alone, then an access in its first cycle after
    axi_reset(3);
    axi_read(A_ID, data, resp, 1'b1);
    if (resp !== OKAY || data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h with %b after the AXI reset", data, resp));

    // Transmitting again from the reset state
    quiet = 0;
    write_ok(A_CTRL, 32'h1);
    repeat (60)
      @(posedge clk);
    if (dac_valid !== 1'b1)
      fail("dac_valid did not rise while transmitting after the resets");
    write_ok(A_CTRL, 32'h0);
    repeat (30)
      @(posedge clk);

    if (errors == 0)
      $display("RESET PASS %0d resets, %0d core edges checked, %0d register reads", resets, checked_edges,
               reads);
    else
      $display("RESET FAIL %0d errors, %0d resets, %0d core edges checked", errors, resets, checked_edges);
    $finish;
  end

endmodule
