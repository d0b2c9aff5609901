// Expected DAC words of the transmit path, from the plan and the interface
package ssbtx_tb_model_pkg;

  import ssbtx_pkg::*;

  localparam int HALF_Q = QTAPS / 2;

  // Quarter-wave sine table of the plan (Tone)
  localparam int TONE_T [0:8] = '{0, 100, 196, 284, 361, 425, 472, 501, 511};

  typedef struct packed {
    logic [NUM_COEFS-1:0][9:0] coef;
    logic [5:0][5:0]           pre;
    logic [3:0]                freq;
    logic [8:0]                amp;
    logic                      corr;
  } config_t;

  // Statistics of one word, to show that a run reached saturation and clipping
  typedef struct packed {
    int x_high;
    int x_low;
    int y_high;
    int y_low;
    int corr_terms;
  } word_stats_t;

  // Level index of one 2-bit code
  function automatic logic [1:0] level_index(logic [1:0] code, logic bypass);
    if (bypass)
      return code;
    return {code[1], code[1] ^ code[0]};
  endfunction

  // One cycle of symbols as {blank, level index} per lane
  function automatic logic [47:0] decode_word(logic [31:0] data, logic bypass);
    /*verilator no_inline_task*/
    logic [47:0] lanes;
    for (int k = 0; k < 16; k++)
      lanes[3*k +: 3] = {1'b0, level_index(data[2*k +: 2], bypass)};
    return lanes;
  endfunction

  // 32 PRBS13Q bits b0 to b31, returned in sym_data order (b(2k) is the MSB of symbol k)
  function automatic logic [31:0] prbs_cycle(inout logic [12:0] state);
    /*verilator no_inline_task*/
    logic [31:0] bits;
    logic [31:0] word;
    logic        next;
    for (int i = 0; i < 32; i++) begin
      next = state[0] ^ state[1] ^ state[11] ^ state[12];
      bits[i] = next;
      state = {state[11:0], next};
    end
    for (int k = 0; k < 16; k++) begin
      word[2*k + 1] = bits[2*k];
      word[2*k] = bits[2*k + 1];
    end
    return word;
  endfunction

  function automatic int tone_sine(int phase);
    int index;
    index = phase & 7;
    case ((phase >> 3) & 3)
      0: return TONE_T[index];
      1: return TONE_T[8 - index];
      2: return -TONE_T[index];
      default: return -TONE_T[8 - index];
    endcase
  endfunction

  // Tone constant of position m (rail 0 I, 1 Q)
  function automatic int tone_value(int freq, int amp, int m, int rail);
    /*verilator no_inline_task*/
    int phase;
    int product;
    phase = (freq * m) % 32;
    if (rail == 0)
      product = amp * tone_sine((phase + 8) % 32);
    else
      product = amp * tone_sine(phase);
    return (product + 256) >>> 9;
  endfunction

  function automatic int coef_value(config_t cfg, int i);
    return int'($signed(cfg.coef[i]));
  endfunction

  function automatic int sat10(int value);
    if (value > 511)
      return 511;
    if (value < -512)
      return -512;
    return value;
  endfunction

  function automatic int clip6(int value);
    if (value > 31)
      return 31;
    if (value < -32)
      return -32;
    return value;
  endfunction

  // DAC word of one cycle. symbols holds the cycles before, of and after
  // the word (48 lanes, lane j is symbol 16 (t - 1) + j).
  function automatic void dac_word(
    input  logic [143:0]      symbols,
    input  config_t           cfg,
    input  logic [63:0][27:0] corrections,
    output logic [191:0]      dac_i,
    output logic [191:0]      dac_q,
    output word_stats_t       stats
  );
    /*verilator no_inline_task*/
    int amp [0:47];
    int level [0:47];
    bit blank [0:47];
    int h_i [-8:7];
    int h_q [-HALF_Q:HALF_Q-1];
    int x_i [30:63];
    int x_q [30:63];
    int tone_i [0:31];
    int tone_q [0:31];
    int taps [0:5];

    stats = '0;

    for (int j = 0; j < 48; j++) begin
      blank[j] = symbols[3*j + 2];
      level[j] = int'(symbols[3*j +: 2]);
      amp[j] = blank[j] ? 0 : 2 * level[j] - 3;
    end
    for (int k = -8; k < 8; k++)
      h_i[k] = coef_value(cfg, k + 8);
    for (int k = -HALF_Q; k < HALF_Q; k++)
      h_q[k] = coef_value(cfg, 16 + k + HALF_Q);
    for (int m = 0; m < 32; m++) begin
      tone_i[m] = tone_value(int'(cfg.freq), int'(cfg.amp), m, 0);
      tone_q[m] = tone_value(int'(cfg.freq), int'(cfg.amp), m, 1);
    end
    for (int j = 0; j < 6; j++)
      taps[j] = int'($signed(cfg.pre[j]));

    // x of samples 32 (t - 1) + 30 to 32 t + 31
    for (int n = 30; n < 64; n++) begin
      int sum_i;
      int sum_q;
      int s;
      int corr_i;
      int corr_q;
      sum_i = 0;
      sum_q = 0;
      for (int k = -8; k < 8; k++)
        if (((n - k) & 1) == 0)
          sum_i += h_i[k] * amp[(n - k) / 2];
      for (int k = -HALF_Q; k < HALF_Q; k++)
        if (((n - k) & 1) == 0)
          sum_q += h_q[k] * amp[(n - k) / 2];

      s = n / 2;
      corr_i = 0;
      corr_q = 0;
      if (cfg.corr && !blank[s - 1] && !blank[s] && !blank[s + 1]) begin
        logic [27:0] word;
        word = corrections[16 * level[s - 1] + 4 * level[s] + level[s + 1]];
        if ((n & 1) == 0) begin
          corr_i = int'($signed(word[6:0]));
          corr_q = int'($signed(word[20:14]));
        end else begin
          corr_i = int'($signed(word[13:7]));
          corr_q = int'($signed(word[27:21]));
        end
        stats.corr_terms += (corr_i != 0 || corr_q != 0) ? 1 : 0;
      end

      begin
        int raw_i;
        int raw_q;
        raw_i = ((sum_i + 4) >>> 3) + corr_i + tone_i[n % 32];
        raw_q = ((sum_q + 4) >>> 3) + corr_q + tone_q[n % 32];
        if (n >= 32) begin
          stats.x_high += (raw_i > 511 ? 1 : 0) + (raw_q > 511 ? 1 : 0);
          stats.x_low += (raw_i < -512 ? 1 : 0) + (raw_q < -512 ? 1 : 0);
        end
        x_i[n] = sat10(raw_i);
        x_q[n] = sat10(raw_q);
      end
    end

    // pre-emphasis and clipping
    for (int m = 0; m < 32; m++) begin
      int n;
      int acc_i;
      int acc_q;
      n = 32 + m;
      acc_i = (taps[0] * x_i[n] + taps[1] * x_i[n - 1] + taps[2] * x_i[n - 2] + 128) >>> 8;
      acc_q = (taps[3] * x_q[n] + taps[4] * x_q[n - 1] + taps[5] * x_q[n - 2] + 128) >>> 8;
      stats.y_high += (acc_i > 31 ? 1 : 0) + (acc_q > 31 ? 1 : 0);
      stats.y_low += (acc_i < -32 ? 1 : 0) + (acc_q < -32 ? 1 : 0);
      dac_i[6*m +: 6] = 6'(clip6(acc_i));
      dac_q[6*m +: 6] = 6'(clip6(acc_q));
    end
  endfunction

endpackage
