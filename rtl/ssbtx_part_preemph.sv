// Pre-emphasis of one rail at one sample position
//
// Each tap arrives as three radix-4 Booth digits, so each product is three
// partial products of 0, x or 2x, inverted when the digit is negative. P6
// reduces the nine partial products and a constant row to two carry-save
// rows, and P7 adds, rounds and clips. Partial products carry +1024 (sign bit
// inverted) in place of sign extension. The constant row takes these offsets
// back out, adds the rounding 128 and the +1 of the negative upper digits,
// which the tap bank counts; the +1 of the lowest digits fill carry bits.
module ssbtx_part_preemph (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0][9:0] x,
  input  logic [2:0][8:0] taps,
  input  logic [3:0]      negatives,
  output logic [5:0]      y
);

  // digit {negative, two, one}
  function automatic logic [10:0] booth_row(input logic [9:0] value, input logic [2:0] digit);
    logic [10:0] magnitude;
    logic [10:0] product;
    magnitude = '0;
    if (digit[0])
      magnitude = {value[9], value};
    else if (digit[1])
      magnitude = {value, 1'b0};
    product = digit[2] ? ~magnitude : magnitude;
    return {~product[10], product[9:0]};
  endfunction

  function automatic logic [5:0] clip6(input logic [8:0] value);
    if (!value[8] && value[7:5] != 3'b000)
      return 6'h1F;
    if (value[8] && value[7:5] != 3'b111)
      return 6'h20;
    return value[5:0];
  endfunction

  // 128 - 3 x (1 + 4 + 16) x 1024, modulo 2^17
  localparam logic [16:0] BASE = 17'h10480;
  localparam logic [16:0] PRODUCT_LIVE = 17'h007FF;
  localparam logic [16:0] BASE_LIVE = 17'h0003C;

  logic [9:0][16:0] rows;
  logic [2:0]       low_negative;
  logic [1:0][16:0] partial;
  logic [8:0]       total;

  // partial products, x[n - j] times e_j
  for (genvar j = 0; j < 3; j++) begin : g_tap
    assign rows[3*j] = {6'b0, booth_row(x[j], taps[j][2:0])};
    assign rows[3*j+1] = {4'b0, booth_row(x[j], taps[j][5:3]), 2'b00};
    assign rows[3*j+2] = {2'b0, booth_row(x[j], taps[j][8:6]), 4'b0000};
    assign low_negative[j] = taps[j][2];
  end

  // negatives holds the counts of negative middle and upper digits
  assign rows[9] = BASE | {11'b0, negatives, 2'b00};

  // P6
  ssbtx_part_csa #(
    .ROWS     (10),
    .WIDTH    (17),
    .OUT_ROWS (2),
    .LSBS     (3),
    .LIVE     ({BASE_LIVE, {3{PRODUCT_LIVE << 4, PRODUCT_LIVE << 2, PRODUCT_LIVE}}}),
    .FIXED    ({BASE, {9{17'h0}}})
  ) u_reduce (
    .clk    (clk),
    .rst    (rst),
    .rows   (rows),
    .lsbs   (low_negative),
    .result (partial)
  );

  // P7
  assign total = 9'((partial[0] + partial[1]) >> 8);

  always_ff @(posedge clk) begin
    if (rst)
      y <= '0;
    else
      y <= clip6(total);
  end

endmodule
