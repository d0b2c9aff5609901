// Tone constant sequencer
//
// After every core reset and on every start we compute the 64 tone
// constants, I and Q for each of the 32 positions, and hand them to the
// cfg bus one a cycle in bank 2 order (partition, rail, position). A
// five-stage pipeline forms the phase (f m) mod 32, looks up the
// quarter-wave table, multiplies by the amplitude in carry-save form and
// rounds. The whole pipeline holds while an AXI command has the bus, and
// busy stays up until the last constant is in its partition's bank.
module ssbtx_tone
  import ssbtx_defaults_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  input  logic       start,
  input  logic       stall,
  input  logic [3:0] freq,
  input  logic [8:0] amp,

  output logic       busy,
  output logic       write_valid,
  output logic [1:0] write_part,
  output logic [3:0] write_index,
  output logic [9:0] write_data
);

  logic        rst_q;
  logic        enable;
  logic        gclk;

  logic        issuing;
  logic [5:0]  issue_index;
  logic [4:0]  position;
  logic [4:0]  phase;

  logic        valid0;
  logic [4:0]  phase0;
  logic        rail0;
  logic [4:0]  phase_rail;
  logic [3:0]  table_index;

  logic        valid1;
  logic [8:0]  magnitude1;
  logic        negative1;
  logic [17:0] partial [9];
  logic [17:0] level1_sum [3];
  logic [17:0] level1_carry [3];
  logic [17:0] level2_sum [2];
  logic [17:0] level2_carry [2];
  logic [17:0] level3_sum;
  logic [17:0] level3_carry;
  logic [17:0] product_sum;
  logic [17:0] product_carry;

  logic        valid2;
  logic [17:0] sum2;
  logic [17:5] carry2;
  logic        negative2;
  logic [8:0]  rounding;
  logic [1:0]  low_carry;

  logic        valid3;
  logic [8:0]  high_sum3;
  logic [8:0]  high_carry3;
  logic [1:0]  low_carry3;
  logic        negative3;
  logic [9:0]  operand_a;
  logic [9:0]  operand_b;
  logic [1:0]  operand_k;

  logic [5:0]  write_count;
  logic [1:0]  tail;

  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c);
    logic [17:0] sum;
    logic [17:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign busy = issuing | valid0 | valid1 | valid2 | valid3 | write_valid | (tail != 2'd0);
  assign enable = (busy & ~stall) | start | rst_q;

  ssbtx_clock_gate u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // issue and phase
  assign position = {issue_index[5:4], issue_index[2:0]};

  always_comb begin
    phase = 5'd0;
    for (int b = 0; b < 4; b++) begin
      if (freq[b]) begin
        phase = phase + (position << b);
      end
    end
  end

  // quarter-wave table, cosine for the I rail
  assign phase_rail = rail0 ? phase0 : phase0 + 5'd8;
  assign table_index = phase_rail[3] ? 4'd8 - {1'b0, phase_rail[2:0]} : {1'b0, phase_rail[2:0]};

  // Amplitude times table value, reduced to two rows. The partial products
  // start at bits 0 to 8, so in this tree the carry row is zero below bit 5
  // and only its upper bits are registered.
  always_comb begin
    for (int b = 0; b < 9; b++) begin
      partial[b] = magnitude1[b] ? 18'(amp) << b : 18'd0;
    end
    for (int g = 0; g < 3; g++) begin
      {level1_carry[g], level1_sum[g]} = compress(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    {level2_carry[0], level2_sum[0]} = compress(level1_sum[0], level1_carry[0], level1_sum[1]);
    {level2_carry[1], level2_sum[1]} = compress(level1_carry[1], level1_sum[2], level1_carry[2]);
    {level3_carry, level3_sum} = compress(level2_sum[0], level2_carry[0], level2_sum[1]);
    {product_carry, product_sum} = compress(level3_sum, level3_carry, level2_carry[1]);
  end

  // Rounding adds 256 to a positive product and 255 to a negative one, so
  // that the magnitude can be negated after the shift.
  assign rounding = negative2 ? 9'd255 : 9'd256;
  assign low_carry = 2'(({2'd0, sum2[8:0]} + {2'd0, carry2[8:5], 5'd0} + {2'd0, rounding}) >> 9);

  // Negating x + y + k is ~x + ~y + 2 - k, which needs no second carry chain.
  assign operand_a = {1'b0, high_sum3} ^ {10{negative3}};
  assign operand_b = {1'b0, high_carry3} ^ {10{negative3}};
  assign operand_k = negative3 ? 2'd2 - low_carry3 : low_carry3;

  always_ff @(posedge gclk) begin
    if (rst_q | start) begin
      issuing <= 1'b1;
      issue_index <= 6'd0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      write_valid <= 1'b0;
      write_count <= 6'd0;
      tail <= 2'd0;
    end else begin
      valid0 <= issuing;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      write_valid <= valid3;
      if (issuing) begin
        issue_index <= issue_index + 6'd1;
        if (issue_index == 6'd63) begin
          issuing <= 1'b0;
        end
      end
      if (write_valid) begin
        write_count <= write_count + 6'd1;
      end
      if (write_valid & (write_count == 6'd63)) begin
        tail <= 2'd3;
      end else if (tail != 2'd0) begin
        tail <= tail - 2'd1;
      end
    end
  end

  // pipeline data
  always_ff @(posedge gclk) begin
    phase0 <= phase;
    rail0 <= issue_index[3];
    magnitude1 <= TONE_TABLE[table_index][8:0];
    negative1 <= phase_rail[4];
    sum2 <= product_sum;
    carry2 <= product_carry[17:5];
    negative2 <= negative1;
    high_sum3 <= sum2[17:9];
    high_carry3 <= carry2[17:9];
    low_carry3 <= low_carry;
    negative3 <= negative2;
    write_data <= operand_a + operand_b + {8'd0, operand_k};
  end

  assign write_part = write_count[5:4];
  assign write_index = write_count[3:0];

endmodule
