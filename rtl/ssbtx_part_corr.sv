// Correction tables of the partition, one SRAM for each of its four symbols
//
// While correction is enabled, each SRAM is read in every datapath cycle at the
// levels of its symbol and the two beside it. The word is registered at the
// edge that ends the access (P3), or cleared when one of the three symbols is
// blank. While correction is disabled the SRAMs serve configuration accesses:
// a write goes to all four, and a read to the one named by index bits 7:6.
module ssbtx_part_corr (
  input  logic             clk,
  input  logic             datapath_clk,
  input  logic             rst,
  input  logic [5:0][2:0]  symbols,
  input  logic             tx_en,
  input  logic             corr_en,
  input  logic             cfg_write,
  input  logic             cfg_read,
  input  logic [7:0]       cfg_index,
  input  logic [27:0]      cfg_wdata,
  output logic [3:0][27:0] corr,
  output logic [27:0]      cfg_word
);

  logic             write;
  logic [3:0][27:0] rdata;
  logic [3:0]       usable;
  logic [1:0]       read_ram;

  assign write = cfg_write & ~corr_en;

  for (genvar r = 0; r < 4; r++) begin : g_ram
    logic       blank_near;
    logic       enable;
    logic [5:0] address;

    // SRAM r serves symbol 4p + r, which is symbols[r + 1]
    assign blank_near = symbols[r][2] | symbols[r+1][2] | symbols[r+2][2];
    assign address = corr_en ? {symbols[r][1:0], symbols[r+1][1:0], symbols[r+2][1:0]} : cfg_index[5:0];
    assign enable = corr_en ? tx_en : cfg_write | (cfg_read & (cfg_index[7:6] == 2'(r)));

    ssbtx_corr_ram u_ram (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (address),
      .wdata  (cfg_wdata),
      .rdata  (rdata[r])
    );

    // P2, P3
    always_ff @(posedge datapath_clk) begin
      if (rst) begin
        usable[r] <= 1'b0;
        corr[r] <= '0;
      end else begin
        usable[r] <= corr_en & ~blank_near;
        corr[r] <= usable[r] ? rdata[r] : '0;
      end
    end
  end

  // configuration read
  always_ff @(posedge clk) begin
    if (cfg_read)
      read_ram <= cfg_index[7:6];
  end

  assign cfg_word = rdata[read_ram];

endmodule
