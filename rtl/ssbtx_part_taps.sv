// Tap sum of one rail at one sample position
//
// In P2 each symbol selects 0, +c, -c, +3c or -3c, and the terms and the tone
// row are reduced to three carry-save rows. P3 adds them. A negative term is
// the inverted magnitude, with its +1 in a spare carry bit. Each term row is
// kept as its value plus 2048 (sign bit inverted), so that it needs no sign
// extension, and the tone row takes the TERMS x 2048 back out. The sum is
// I (or Q) + 8 x tone, exact in WIDTH bits and given sign-extended to 17, of
// which the sample step needs bits 16:2.
module ssbtx_part_taps #(
  parameter int TERMS = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [TERMS-1:0][2:0]  symbols,
  input  logic [TERMS-1:0][9:0]  coef,
  input  logic [TERMS-1:0][11:0] coef3,
  input  logic [9:0]             tone,
  output logic [16:2]            sum
);

  localparam int ROWS = TERMS + 1;

  // smallest width that holds TERMS x 3 x 512 + 8 x 512
  function automatic int sum_width();
    int width;
    width = 12;
    while ((1 << (width - 1)) < 1536 * TERMS + 4096)
      width++;
    return width;
  endfunction

  localparam int WIDTH = sum_width();
  localparam int TOP = WIDTH - 11;

  function automatic logic [11:0] term(input logic [2:0] symbol, input logic [9:0] single, input logic [11:0] triple);
    logic [11:0] magnitude;
    logic [11:0] value;
    magnitude = (symbol[1] == symbol[0]) ? triple : {{2{single[9]}}, single};
    value = symbol[1] ? magnitude : ~magnitude;
    if (symbol[2])
      value = '0;
    return {~value[11], value[10:0]};
  endfunction

  // Tone row bits WIDTH-1:11, (tone - 256 TERMS) >> 8, from the two tone MSBs
  function automatic logic [TOP-1:0] tone_top(input logic [1:0] upper);
    return TOP'(signed'(upper)) - TOP'(TERMS);
  endfunction

  // bits of the tone row that are the same for every tone
  function automatic logic [TOP-1:0] tone_top_fixed();
    logic [TOP-1:0] same;
    same = '1;
    for (int u = 1; u < 4; u++)
      same = same & ~(tone_top(2'(u)) ^ tone_top(2'd0));
    return same;
  endfunction

  localparam logic [TOP-1:0]   TOP_FIXED = tone_top_fixed();
  localparam logic [WIDTH-1:0] TERM_LIVE = WIDTH'(12'hFFF);
  localparam logic [WIDTH-1:0] TONE_LIVE = {~TOP_FIXED, 8'hFF, 3'b001};
  localparam logic [WIDTH-1:0] TONE_FIXED = {tone_top(2'd0) & TOP_FIXED, 11'b0};

  logic [TERMS-1:0]           negative;
  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [2:0][WIDTH-1:0]      partial;
  logic                       partial_low;
  logic [WIDTH-1:2]           total;

  // term select
  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign negative[t] = ~symbols[t][2] & ~symbols[t][1];
    assign rows[t] = WIDTH'(term(symbols[t], coef[t], coef3[t]));
  end

  assign rows[TERMS] = {tone_top(tone[9:8]), tone[7:0], 2'b00, negative[0]};

  // P2
  ssbtx_part_csa #(
    .ROWS     (ROWS),
    .WIDTH    (WIDTH),
    .OUT_ROWS (3),
    .LSBS     (TERMS - 2),
    .LIVE     ({TONE_LIVE, {TERMS{TERM_LIVE}}}),
    .FIXED    ({TONE_FIXED, {TERMS{WIDTH'(0)}}})
  ) u_reduce (
    .clk    (clk),
    .rst    (rst),
    .rows   (rows),
    .lsbs   (negative[TERMS-2:1]),
    .result (partial)
  );

  always_ff @(posedge clk) begin
    if (rst)
      partial_low <= 1'b0;
    else
      partial_low <= negative[TERMS-1];
  end

  // P3
  always_ff @(posedge clk) begin
    if (rst)
      total <= '0;
    else
      total <= (WIDTH-2)'((partial[0] + partial[1] + partial[2] + WIDTH'(partial_low)) >> 2);
  end

  assign sum = 15'(signed'(total));

endmodule
