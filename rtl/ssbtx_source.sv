// Symbol input register (T1) and source select with Gray decoding (T2)
module ssbtx_source (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] sym_data,
  input  logic        sym_valid,

  input  logic        tx_en,
  input  logic [1:0]  source,
  input  logic        gray_bypass,
  input  logic [31:0] prbs_word,
  input  logic [31:0] pattern_word,

  output logic [47:0] symbols,
  output logic        active,
  output logic        pair_valid,
  output logic        replay_prev,
  output logic        sym_count_inc
);

  localparam logic [1:0] SOURCE_DATA = 2'd0;
  localparam logic [1:0] SOURCE_PRBS = 2'd1;
  localparam logic [1:0] SOURCE_PATTERN = 2'd2;
  localparam logic [2:0] BLANK = 3'b100;

  logic [31:0] data_q;
  logic        valid_q;
  logic [1:0]  source_q;
  logic        bypass_q;
  logic        active_q;
  logic        active_prev_q;
  logic [31:0] word;
  logic        blank;

  // T1
  always_ff @(posedge clk) begin
    data_q <= sym_data;
    valid_q <= sym_valid;
    source_q <= source;
    bypass_q <= gray_bypass;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      active_prev_q <= 1'b0;
    end else begin
      active_q <= tx_en;
      active_prev_q <= active_q;
    end
  end

  // T2
  always_comb begin
    case (source_q)
      SOURCE_PRBS:    word = prbs_word;
      SOURCE_PATTERN: word = pattern_word;
      default:        word = data_q;
    endcase
  end

  assign blank = rst | ~active_q | ((source_q == SOURCE_DATA) & ~valid_q);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (blank) begin
        symbols[3*k +: 3] <= BLANK;
      end else if (bypass_q) begin
        symbols[3*k +: 3] <= {1'b0, word[2*k+1], word[2*k]};
      end else begin
        symbols[3*k +: 3] <= {1'b0, word[2*k+1], word[2*k+1] ^ word[2*k]};
      end
    end
  end

  // A DAC word is valid when its own cycle and the one before were sent.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= active_q & active_prev_q;
    end
  end

  assign active = active_q;

  assign replay_prev = active_q & (source_q == SOURCE_PATTERN);
  assign sym_count_inc = active_q & (source_q == SOURCE_DATA) & valid_q;

endmodule
