// Core register set, counters and configuration bus master
//
// A command from the bridge is decoded in its first cycle and carried out
// in the next. Local registers answer at once, the pattern memory one cycle
// later, and partition banks go out on the cfg bus, which the tone
// sequencer owns whenever no command needs it. A partition access answers
// at the fifth edge after the edge that drives it, for writes too, so that
// the answer always follows the write in every partition. A tone register
// write answers once the sequencer has written the new constants.
module ssbtx_regs
  import ssbtx_pkg::*;
  import ssbtx_defaults_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // bridge
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:2]  cmd_addr,
  input  logic [27:0]  cmd_wdata,
  input  logic         cmd_drop,
  output logic         cmd_finish,
  output logic         answer_err,
  output logic [31:0]  answer_rdata,

  // configuration
  output logic         tx_en,
  output logic         corr_en,
  output logic [1:0]   source,
  output logic         gray_bypass,
  output logic         seed_load,
  output logic [8:0]   pattern_len,
  output logic [3:0]   tone_freq,
  output logic [8:0]   tone_amp,

  // tone sequencer
  output logic         tone_start,
  output logic         tone_stall,
  input  logic         tone_busy,
  input  logic         tone_valid,
  input  logic [1:0]   tone_part,
  input  logic [3:0]   tone_index,
  input  logic [9:0]   tone_data,

  // pattern memory
  output logic         pattern_access,
  input  logic [31:0]  pattern_rdata,

  // status
  input  logic         dac_valid,
  input  logic         sym_count_inc,
  input  logic         dac_count_inc,

  // partition configuration bus
  output logic         cfg_wr,
  output logic         cfg_rd,
  output logic [3:0]   cfg_sel,
  output logic [9:0]   cfg_addr,
  output logic [27:0]  cfg_wdata,
  input  logic [27:0]  cfg_rdata
);

  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_PARAMS = 4'd1;
  localparam logic [3:0] REG_CTRL = 4'd2;
  localparam logic [3:0] REG_STATUS = 4'd3;
  localparam logic [3:0] REG_SEED = 4'd4;
  localparam logic [3:0] REG_LEN = 4'd5;
  localparam logic [3:0] REG_FREQ = 4'd6;
  localparam logic [3:0] REG_AMP = 4'd7;
  localparam logic [3:0] REG_SYM_COUNT = 4'd8;
  localparam logic [3:0] REG_DAC_COUNT = 4'd9;
  localparam logic [3:0] REG_COPY_SEL = 4'd10;

  localparam logic [1:0] BANK_COEF = 2'd0;
  localparam logic [1:0] BANK_PRE = 2'd1;
  localparam logic [1:0] BANK_TONE = 2'd2;
  localparam logic [1:0] BANK_CORR = 2'd3;

  localparam logic [1:0] SOURCE_PATTERN = 2'd2;

  logic [7:0]  page;
  logic [5:0]  word;
  logic [3:0]  reg_index;
  logic        hit_local;
  logic        hit_coef;
  logic        hit_pre;
  logic        hit_corr;
  logic        hit_pattern;
  logic        local_read_only;
  logic        bad_value;
  logic        refused;

  logic        exec;
  logic        op_err;
  logic        op_local;
  logic        op_cfg;
  logic        op_pattern;
  logic [1:0]  op_bank;
  logic        cfg_wait;
  logic [2:0]  cfg_count;
  logic        pattern_wait;
  logic        tone_wait;

  logic        local_write;
  logic        write_ctrl;
  logic        write_seed;
  logic        write_len;
  logic        write_freq;
  logic        write_amp;
  logic        write_copy;
  logic        tone_write;
  logic        local_done;
  logic        cfg_done;
  logic        tone_done;
  logic        axi_drive;

  logic        rst_q;
  logic        bank_enable;
  logic        bank_clk;
  logic [12:0] prbs_seed;
  logic [1:0]  copy_sel;
  logic [31:0] sym_count;
  logic [31:0] dac_count;

  logic [31:0] local_rdata;
  logic [27:0] rdata_or;
  logic [31:0] cfg_answer;
  logic [1:0]  read_part;

  // address decode
  assign page = cmd_addr[15:8];
  assign word = cmd_addr[7:2];
  assign reg_index = cmd_addr[5:2];

  assign hit_local = (page == 8'h00) & (word <= 6'(REG_COPY_SEL));
  assign hit_coef = (page == 8'h01) & (word < 6'(NUM_COEFS));
  assign hit_pre = (page == 8'h02) & (word < 6'd6);
  assign hit_corr = cmd_addr[15:12] == 4'h1;
  assign hit_pattern = cmd_addr[15:11] == 5'b00100;

  assign local_read_only = (reg_index == REG_ID)
                         | (reg_index == REG_PARAMS)
                         | (reg_index == REG_STATUS)
                         | (reg_index == REG_SYM_COUNT)
                         | (reg_index == REG_DAC_COUNT);

  assign bad_value = ((reg_index == REG_CTRL) & (cmd_wdata[3:2] == 2'd3))
                   | ((reg_index == REG_SEED) & (cmd_wdata[12:0] == 13'd0));

  assign refused = ~(hit_local | hit_coef | hit_pre | hit_corr | hit_pattern)
                 | (hit_local & cmd_write & (local_read_only | bad_value))
                 | (hit_corr & corr_en)
                 | (hit_pattern & (source == SOURCE_PATTERN));

  // command sequence
  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      op_err <= refused;
      op_local <= hit_local & ~refused;
      op_cfg <= (hit_coef | hit_pre | hit_corr) & ~refused;
      op_pattern <= hit_pattern & ~refused;
      if (hit_corr) begin
        op_bank <= BANK_CORR;
      end else if (hit_pre) begin
        op_bank <= BANK_PRE;
      end else begin
        op_bank <= BANK_COEF;
      end
    end
  end

  assign local_write = exec & op_local & cmd_write;
  assign write_ctrl = local_write & (reg_index == REG_CTRL);
  assign write_seed = local_write & (reg_index == REG_SEED);
  assign write_len = local_write & (reg_index == REG_LEN);
  assign write_freq = local_write & (reg_index == REG_FREQ);
  assign write_amp = local_write & (reg_index == REG_AMP);
  assign write_copy = local_write & (reg_index == REG_COPY_SEL);
  assign tone_write = write_freq | write_amp;

  assign local_done = exec & (op_err | (op_local & ~tone_write));
  assign cfg_done = cfg_wait & (cfg_count == 3'd0);
  assign tone_done = tone_wait & ~tone_start & (~tone_busy | cmd_drop);
  assign cmd_finish = local_done | cfg_done | pattern_wait | tone_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      exec <= 1'b0;
      cfg_wait <= 1'b0;
      cfg_count <= 3'd0;
      pattern_wait <= 1'b0;
      tone_wait <= 1'b0;
      tone_start <= 1'b0;
    end else begin
      exec <= cmd_valid;
      pattern_wait <= exec & op_pattern;
      tone_start <= tone_write;
      if (axi_drive) begin
        cfg_wait <= 1'b1;
        cfg_count <= 3'd6;
      end else if (cfg_done) begin
        cfg_wait <= 1'b0;
      end else if (cfg_count != 3'd0) begin
        cfg_count <= cfg_count - 3'd1;
      end
      if (tone_write) begin
        tone_wait <= 1'b1;
      end else if (tone_done) begin
        tone_wait <= 1'b0;
      end
    end
  end

  // answer
  always_comb begin
    case (reg_index)
      REG_ID:        local_rdata = ID_VALUE;
      REG_PARAMS:    local_rdata = {16'd0, 8'(NUM_PARTS), 8'(QTAPS)};
      REG_CTRL:      local_rdata = {27'd0, gray_bypass, source, corr_en, tx_en};
      REG_STATUS:    local_rdata = {30'd0, tone_busy | tone_start, dac_valid};
      REG_SEED:      local_rdata = {19'd0, prbs_seed};
      REG_LEN:       local_rdata = {23'd0, pattern_len};
      REG_FREQ:      local_rdata = {28'd0, tone_freq};
      REG_AMP:       local_rdata = {23'd0, tone_amp};
      REG_SYM_COUNT: local_rdata = sym_count;
      REG_DAC_COUNT: local_rdata = dac_count;
      REG_COPY_SEL:  local_rdata = {30'd0, copy_sel};
      default:       local_rdata = 32'd0;
    endcase
  end

  // The read data is ORed from partition 3 westwards, so that a single bus
  // can run along the north channel instead of four.
  assign rdata_or = cfg_rdata;

  always_comb begin
    case (op_bank)
      BANK_COEF: cfg_answer = {{22{rdata_or[9]}}, rdata_or[9:0]};
      BANK_PRE:  cfg_answer = {{26{rdata_or[5]}}, rdata_or[5:0]};
      default:   cfg_answer = {4'd0, rdata_or};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_err <= 1'b0;
    end else if (cmd_finish) begin
      answer_err <= exec & op_err;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_finish) begin
      if (cmd_write | (exec & op_err)) begin
        answer_rdata <= 32'd0;
      end else if (cfg_wait) begin
        answer_rdata <= cfg_answer;
      end else if (pattern_wait) begin
        answer_rdata <= pattern_rdata;
      end else begin
        answer_rdata <= local_rdata;
      end
    end
  end

  // configuration bus, commands first
  assign axi_drive = exec & op_cfg;
  assign tone_stall = axi_drive;
  assign read_part = (op_bank == BANK_CORR) ? cmd_addr[11:10] : copy_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      cfg_sel <= 4'd0;
    end else if (axi_drive) begin
      cfg_wr <= cmd_write;
      cfg_rd <= ~cmd_write;
      cfg_sel <= cmd_write ? 4'b1111 : 4'b0001 << read_part;
    end else begin
      cfg_wr <= tone_valid;
      cfg_rd <= 1'b0;
      cfg_sel <= 4'b0001 << tone_part;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_drive) begin
      cfg_addr <= {op_bank, (op_bank == BANK_CORR) ? cmd_addr[9:8] : 2'b00, cmd_addr[7:2]};
      cfg_wdata <= cmd_wdata;
    end else begin
      cfg_addr <= {BANK_TONE, 4'd0, tone_index};
      cfg_wdata <= {18'd0, tone_data};
    end
  end

  // A command cut by a core reset must not reach the pattern SRAM in its
  // execute cycle, since the SRAM keeps its contents through the reset.
  assign pattern_access = exec & op_pattern & ~rst;

  // configuration registers
  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  assign bank_enable = rst_q | write_ctrl | write_seed | write_len | tone_write | write_copy;

  ssbtx_clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_enable),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst_q) begin
      tx_en <= 1'b0;
      corr_en <= 1'b0;
      source <= 2'd0;
      gray_bypass <= 1'b0;
      prbs_seed <= PRBS_SEED_DEFAULT;
      pattern_len <= PATTERN_LEN_DEFAULT;
      tone_freq <= TONE_FREQ_DEFAULT;
      tone_amp <= TONE_AMP_DEFAULT;
      copy_sel <= 2'd0;
    end else begin
      if (write_ctrl) begin
        tx_en <= cmd_wdata[0];
        corr_en <= cmd_wdata[1];
        source <= cmd_wdata[3:2];
        gray_bypass <= cmd_wdata[4];
      end
      if (write_seed) begin
        prbs_seed <= cmd_wdata[12:0];
      end
      if (write_len) begin
        pattern_len <= cmd_wdata[8:0];
      end
      if (write_freq) begin
        tone_freq <= cmd_wdata[3:0];
      end
      if (write_amp) begin
        tone_amp <= cmd_wdata[8:0];
      end
      if (write_copy) begin
        copy_sel <= cmd_wdata[1:0];
      end
    end
  end

  assign seed_load = write_seed;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      sym_count <= 32'd0;
      dac_count <= 32'd0;
    end else begin
      sym_count <= sym_count + {31'd0, sym_count_inc};
      dac_count <= dac_count + {31'd0, dac_count_inc};
    end
  end

endmodule
