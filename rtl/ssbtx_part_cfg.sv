// Configuration of the partition: port registers, banks 0 to 2 and read-back
//
// Accesses are registered from the cfg_ port and applied at the next edge,
// unless the reset was sampled at the same edge.
// Banks 0 to 2 are flip-flops behind one clock gate each, opened by a write to
// the bank or by the reset; bank 3 is the correction SRAMs, reached through the
// corr_ outputs. A read passes two more registers before cfg_rdata, which it
// sets at the third edge after the one that sampled cfg_rd, to the data when
// this partition was selected and to zero otherwise.
module ssbtx_part_cfg
  import ssbtx_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          cfg_wr,
  input  logic                          cfg_rd,
  input  logic                          cfg_sel,
  input  logic [9:0]                    cfg_addr,
  input  logic [27:0]                   cfg_wdata,
  input  logic                          cfg_tx_en,
  input  logic                          cfg_corr_en,
  output logic [27:0]                   cfg_rdata,
  output logic                          tx_en,
  output logic                          corr_en,
  output logic                          corr_write,
  output logic                          corr_read,
  output logic [7:0]                    corr_index,
  output logic [27:0]                   corr_wdata,
  input  logic [27:0]                   corr_word,
  output logic [NUM_COEFS-1:0][9:0]     coef,
  output logic [NUM_COEFS-1:0][11:0]    coef3,
  output logic [1:0][2:0][8:0]          pre_taps,
  output logic [1:0][3:0]               pre_negatives,
  output logic [1:0][7:0][9:0]          tone
);

  // Bits 10:1 of 3c, which is c + (c >>> 1) shifted left by one. 3c shares
  // its sign and its lowest bit with c, so only these bits are kept, and they
  // are formed before the bank so that c and 3c change at one edge.
  function automatic logic [9:0] triple_middle(input logic [9:0] value);
    return value + {value[9], value[9:1]};
  endfunction

  // radix-4 Booth digits {negative, two, one} of a 6-bit tap, lowest first
  function automatic logic [8:0] booth(input logic [5:0] value);
    logic [6:0] bits;
    logic [8:0] digits;
    bits = {value, 1'b0};
    for (int k = 0; k < 3; k++) begin
      digits[3*k+2] = bits[2*k+2];
      digits[3*k+1] = (bits[2*k+2] & ~bits[2*k+1] & ~bits[2*k]) | (~bits[2*k+2] & bits[2*k+1] & bits[2*k]);
      digits[3*k] = bits[2*k+1] ^ bits[2*k];
    end
    return digits;
  endfunction

  function automatic logic [5:0] unbooth(input logic [8:0] digits);
    logic [5:0] value;
    value[1:0] = {digits[2], digits[0]};
    value[3:2] = {digits[5], digits[3] ^ value[1]};
    value[5:4] = {digits[8], digits[6] ^ value[3]};
    return value;
  endfunction

  logic        write;
  logic        read;
  logic        select;
  logic [1:0]  bank;
  logic [7:0]  index;
  logic [27:0] wdata;

  // port registers
  always_ff @(posedge clk) begin
    write <= cfg_wr;
    read <= cfg_rd;
    select <= cfg_sel;
    bank <= cfg_addr[9:8];
    index <= cfg_addr[7:0];
    wdata <= cfg_wdata;
    tx_en <= cfg_tx_en;
    corr_en <= cfg_corr_en;
  end

  logic [3:0] bank_write;

  for (genvar b = 0; b < 4; b++) begin : g_bank_write
    assign bank_write[b] = write & select & ~rst & (bank == 2'(b));
  end

  // bank 0, coefficients
  logic                      coef_clk;
  logic [NUM_COEFS-1:0][9:0] coef3_middle;

  ssbtx_clock_gate u_coef_gate (
    .clk     (clk),
    .enable  (bank_write[0] | rst),
    .scan_en (scan_en),
    .gclk    (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int i = 0; i < NUM_COEFS; i++) begin
      if (rst) begin
        coef[i] <= ssbtx_defaults_pkg::COEF_DEFAULT[i];
        coef3_middle[i] <= triple_middle(ssbtx_defaults_pkg::COEF_DEFAULT[i]);
      end else if (index == 8'(i)) begin
        coef[i] <= wdata[9:0];
        coef3_middle[i] <= triple_middle(wdata[9:0]);
      end
    end
  end

  for (genvar i = 0; i < NUM_COEFS; i++) begin : g_triple
    assign coef3[i] = {coef[i][9], coef3_middle[i], coef[i][0]};
  end

  // bank 1, pre-emphasis taps
  logic            taps_clk;
  logic [5:0][8:0] taps;

  ssbtx_clock_gate u_taps_gate (
    .clk     (clk),
    .enable  (bank_write[1] | rst),
    .scan_en (scan_en),
    .gclk    (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    for (int t = 0; t < 6; t++) begin
      if (rst)
        taps[t] <= booth(ssbtx_defaults_pkg::PRE_TAP_DEFAULT[t % 3]);
      else if (index == 8'(t))
        taps[t] <= booth(wdata[5:0]);
    end
  end

  assign pre_taps = taps;

  // negative upper and middle digits of each rail, for its constant row
  for (genvar r = 0; r < 2; r++) begin : g_negatives
    assign pre_negatives[r][1:0] = 2'(taps[3*r][5]) + 2'(taps[3*r+1][5]) + 2'(taps[3*r+2][5]);
    assign pre_negatives[r][3:2] = 2'(taps[3*r][8]) + 2'(taps[3*r+1][8]) + 2'(taps[3*r+2][8]);
  end

  // bank 2, tone constants
  logic             tone_clk;
  logic [15:0][9:0] tones;

  ssbtx_clock_gate u_tone_gate (
    .clk     (clk),
    .enable  (bank_write[2] | rst),
    .scan_en (scan_en),
    .gclk    (tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst)
        tones[i] <= '0;
      else if (index == 8'(i))
        tones[i] <= wdata[9:0];
    end
  end

  assign tone = tones;

  // bank 3, correction SRAMs
  assign corr_write = bank_write[3];
  assign corr_read = read & select & ~rst & (bank == 2'd3);
  assign corr_index = index;
  assign corr_wdata = wdata;

  // read-back
  logic [9:0]  value;
  logic        read_sent;
  logic        select_sent;
  logic        corr_sent;
  logic [9:0]  value_sent;
  logic        read_done;
  logic [27:0] value_done;

  always_comb begin
    value = '0;
    case (bank)
      2'd0: begin
        for (int i = 0; i < NUM_COEFS; i++) begin
          if (index == 8'(i))
            value = coef[i];
        end
      end
      2'd1: begin
        for (int t = 0; t < 6; t++) begin
          if (index == 8'(t))
            value = {4'b0, unbooth(taps[t])};
        end
      end
      2'd2: begin
        if (index[7:4] == 4'd0)
          value = tones[index[3:0]];
      end
      default: value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent <= 1'b0;
      read_done <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      read_sent <= read;
      read_done <= read_sent;
      if (read_done)
        cfg_rdata <= value_done;
    end
  end

  always_ff @(posedge clk) begin
    select_sent <= select;
    corr_sent <= bank == 2'd3;
    value_sent <= value;
    if (!select_sent)
      value_done <= '0;
    else if (corr_sent)
      value_done <= corr_word;
    else
      value_done <= {18'b0, value_sent};
  end

endmodule
