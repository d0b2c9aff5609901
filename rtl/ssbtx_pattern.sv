// Test-pattern memory: two 256x32 SRAMs, replayed in a loop or accessed from AXI
module ssbtx_pattern (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        replay,
  input  logic        replay_prev,
  input  logic [8:0]  len,

  input  logic        access,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,

  output logic [31:0] word
);

  logic        rst_q;
  logic        enable;
  logic        gclk;
  logic [8:0]  next_addr;
  logic [8:0]  ram_addr;
  logic        ram_write;
  logic [1:0]  ram_enable;
  logic        bank_q;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The gate stays open one cycle after the replay stops, which returns
  // the address to word 0 for the next start.
  assign enable = replay | replay_prev | rst_q;

  ssbtx_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // replay address
  always_ff @(posedge gclk) begin
    if (rst_q | ~replay) begin
      next_addr <= 9'd0;
    end else if (next_addr >= len) begin
      next_addr <= 9'd0;
    end else begin
      next_addr <= next_addr + 9'd1;
    end
  end

  // SRAM ports, replay first
  assign ram_addr = replay ? next_addr : access_addr;
  assign ram_write = ~replay & access & access_write;
  assign ram_enable[0] = (replay | access) & ~ram_addr[8];
  assign ram_enable[1] = (replay | access) & ram_addr[8];

  always_ff @(posedge clk) begin
    bank_q <= ram_addr[8];
  end

  ssbtx_pattern_ram u_ram0 (
    .clk    (clk),
    .enable (ram_enable[0]),
    .write  (ram_write),
    .addr   (ram_addr[7:0]),
    .wdata  (access_wdata),
    .rdata  (rdata0)
  );

  ssbtx_pattern_ram u_ram1 (
    .clk    (clk),
    .enable (ram_enable[1]),
    .write  (ram_write),
    .addr   (ram_addr[7:0]),
    .wdata  (access_wdata),
    .rdata  (rdata1)
  );

  assign word = bank_q ? rdata1 : rdata0;

endmodule
