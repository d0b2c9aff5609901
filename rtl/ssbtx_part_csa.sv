// Registered carry-save reduction of ROWS rows to OUT_ROWS rows, modulo 2^WIDTH
//
// Rows are reduced by layers of 3:2 compressors, grouped from the first row,
// until OUT_ROWS remain, and the result is registered. The carry row of each
// compressor has an empty low bit, which we fill from lsbs in order: this is
// where the +1 of every term negated by inversion goes, so those bits cost no
// row. LIVE and FIXED give the input bits that can change and the value of
// the others. We follow them through the tree and register only the result
// bits that can change, so no flip-flop holds a constant.
module ssbtx_part_csa #(
  parameter int                         ROWS = 3,
  parameter int                         WIDTH = 17,
  parameter int                         OUT_ROWS = 2,
  parameter int                         LSBS = 1,
  parameter logic [ROWS-1:0][WIDTH-1:0] LIVE = '1,
  parameter logic [ROWS-1:0][WIDTH-1:0] FIXED = '0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  input  logic [LSBS-1:0]               lsbs,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] result
);

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int slots_before(input int level);
    int slots;
    slots = 0;
    for (int l = 0; l < level; l++)
      slots = slots + count_at(l) / 3;
    return slots;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (count_at(level) > OUT_ROWS)
      level++;
    return level;
  endfunction

  localparam int LEVELS = depth();

  // bits that can change in the rows after a number of levels
  function automatic logic [ROWS-1:0][WIDTH-1:0] live_at(input int level);
    logic [ROWS-1:0][WIDTH-1:0] live;
    logic [ROWS-1:0][WIDTH-1:0] ones;
    logic [ROWS-1:0][WIDTH-1:0] next_live;
    logic [ROWS-1:0][WIDTH-1:0] next_ones;
    logic [2:0][WIDTH-2:0]      one;
    logic [2:0][WIDTH-2:0]      zero;
    logic [WIDTH-2:0]           carry_one;
    logic [WIDTH-2:0]           carry_zero;
    int                         count;
    int                         groups;
    int                         slot;
    live = LIVE;
    ones = FIXED & ~LIVE;
    count = ROWS;
    slot = 0;
    for (int l = 0; l < level; l++) begin
      groups = count / 3;
      next_live = '0;
      next_ones = '0;
      for (int g = 0; g < groups; g++) begin
        next_live[g] = live[3*g] | live[3*g+1] | live[3*g+2];
        next_ones[g] = (ones[3*g] ^ ones[3*g+1] ^ ones[3*g+2]) & ~next_live[g];

        // a carry is fixed where two of its inputs are fixed alike
        for (int k = 0; k < 3; k++) begin
          one[k] = ones[3*g+k][WIDTH-2:0];
          zero[k] = ~live[3*g+k][WIDTH-2:0] & ~ones[3*g+k][WIDTH-2:0];
        end
        carry_one = (one[0] & one[1]) | (one[0] & one[2]) | (one[1] & one[2]);
        carry_zero = (zero[0] & zero[1]) | (zero[0] & zero[2]) | (zero[1] & zero[2]);
        next_live[groups+g] = {~carry_one & ~carry_zero, slot < LSBS};
        next_ones[groups+g] = {carry_one, 1'b0};
        slot = slot + 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        next_live[r-groups] = live[r];
        next_ones[r-groups] = ones[r];
      end
      live = next_live;
      ones = next_ones;
      count = count - groups;
    end
    return live;
  endfunction

  localparam logic [ROWS-1:0][WIDTH-1:0] OUT_LIVE = live_at(LEVELS);

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = count_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = COUNT - GROUPS;
    localparam int FIRST_SLOT = slots_before(l);

    logic [COUNT-1:0][WIDTH-1:0] level_in;
    logic [NEXT-1:0][WIDTH-1:0]  level_out;

    if (l == 0) begin : g_rows
      assign level_in = (rows & LIVE) | (FIXED & ~LIVE);
    end else begin : g_chain
      assign level_in = g_level[l-1].level_out;
    end

    // compressors
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] carry;
      logic             low;

      assign a = level_in[3*g];
      assign b = level_in[3*g+1];
      assign c = level_in[3*g+2];
      assign carry = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      if (FIRST_SLOT + g < LSBS) begin : g_fill
        assign low = lsbs[FIRST_SLOT+g];
      end else begin : g_empty
        assign low = 1'b0;
      end

      assign level_out[g] = a ^ b ^ c;
      assign level_out[GROUPS+g] = {carry, low};
    end

    // rows left over
    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_out[r-GROUPS] = level_in[r];
    end
  end

  // Bits that cannot change are constants of the logic above and get no
  // flip-flop.
  for (genvar r = 0; r < OUT_ROWS; r++) begin : g_result
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (OUT_LIVE[r][b]) begin : g_flop
        logic stored;

        always_ff @(posedge clk) begin
          if (rst)
            stored <= 1'b0;
          else
            stored <= g_level[LEVELS-1].level_out[r][b];
        end

        assign result[r][b] = stored;
      end else begin : g_constant
        assign result[r][b] = g_level[LEVELS-1].level_out[r][b];
      end
    end
  end

endmodule
