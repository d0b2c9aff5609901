--- a/rtl/ssbtx.sv
+++ b/rtl/ssbtx.sv
@@ -76,6 +76,7 @@
   logic [8:0] pattern_len;
   logic [3:0] tone_freq;
   logic [8:0] tone_amp;
+  logic       dac_offset;
 
   // tone sequencer
   logic       tone_start;
@@ -190,6 +191,7 @@
   ssbtx_regs u_regs (
     .clk            (clk),
     .rst            (core_rst),
+    .axi_rst        (axi_rst),
     .scan_en        (scan_en),
     .cmd_valid      (cmd_valid),
     .cmd_write      (cmd_write),
@@ -207,6 +209,7 @@
     .pattern_len    (pattern_len),
     .tone_freq      (tone_freq),
     .tone_amp       (tone_amp),
+    .dac_offset     (dac_offset),
     .tone_start     (tone_start),
     .tone_stall     (tone_stall),
     .tone_busy      (tone_busy),
@@ -421,6 +424,7 @@
     .tx_en      (tx_en),
     .active     (sym_active),
     .pair_valid (pair_valid),
+    .offset     (dac_offset),
     .smp_i      (smp_i),
     .smp_q      (smp_q),
     .run        (part_run),
--- a/rtl/ssbtx_dac_gather.sv
+++ b/rtl/ssbtx_dac_gather.sv
@@ -14,6 +14,7 @@
   input  logic         tx_en,
   input  logic         active,
   input  logic         pair_valid,
+  input  logic         offset,
   input  logic [191:0] smp_i,
   input  logic [191:0] smp_q,
   output logic         run,
@@ -25,9 +26,11 @@
   // T3 to P6, then P7 in one copy for each partition
   localparam int STAGES = 7;
   localparam int GROUP = 48;
+  localparam logic [GROUP-1:0] SAMPLE_MSBS = {8{6'b100000}};
 
   logic [STAGES-1:0]    valid_pipe;
   logic [NUM_PARTS-1:0] word_valid;
+  logic [NUM_PARTS-1:0] offset_copy;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -52,13 +55,20 @@
     end
   end
 
-  // Each partition's 96 bits take their select from a register of their
-  // own, which placement can put beside them in the south strip.
+  // The format copies run on the free clock and load at every edge, so
+  // that one write changes every word from a fixed edge on, muted words too.
+  always_ff @(posedge clk) begin
+    offset_copy <= {NUM_PARTS{offset}};
+  end
+
+  // Each partition's 96 bits take their select and format from registers of
+  // their own, which placement can put beside them in the south strip. In
+  // offset binary every sample's MSB is inverted, so a muted word is 100000.
   always_ff @(posedge clk) begin
     dac_valid <= word_valid[0];
     for (int p = 0; p < NUM_PARTS; p++) begin
-      dac_i[GROUP*p +: GROUP] <= word_valid[p] ? smp_i[GROUP*p +: GROUP] : '0;
-      dac_q[GROUP*p +: GROUP] <= word_valid[p] ? smp_q[GROUP*p +: GROUP] : '0;
+      dac_i[GROUP*p +: GROUP] <= (word_valid[p] ? smp_i[GROUP*p +: GROUP] : '0) ^ (offset_copy[p] ? SAMPLE_MSBS : '0);
+      dac_q[GROUP*p +: GROUP] <= (word_valid[p] ? smp_q[GROUP*p +: GROUP] : '0) ^ (offset_copy[p] ? SAMPLE_MSBS : '0);
     end
   end
 
--- a/rtl/ssbtx_regs.sv
+++ b/rtl/ssbtx_regs.sv
@@ -13,6 +13,7 @@
 (
   input  logic         clk,
   input  logic         rst,
+  input  logic         axi_rst,
   input  logic         scan_en,
 
   // bridge
@@ -34,6 +35,7 @@
   output logic [8:0]   pattern_len,
   output logic [3:0]   tone_freq,
   output logic [8:0]   tone_amp,
+  output logic         dac_offset,
 
   // tone sequencer
   output logic         tone_start,
@@ -73,6 +75,7 @@
   localparam logic [3:0] REG_SYM_COUNT = 4'd8;
   localparam logic [3:0] REG_DAC_COUNT = 4'd9;
   localparam logic [3:0] REG_COPY_SEL = 4'd10;
+  localparam logic [3:0] REG_DAC_FORMAT = 4'd11;
 
   localparam logic [1:0] BANK_COEF = 2'd0;
   localparam logic [1:0] BANK_PRE = 2'd1;
@@ -111,6 +114,7 @@
   logic        write_freq;
   logic        write_amp;
   logic        write_copy;
+  logic        write_format;
   logic        tone_write;
   logic        local_done;
   logic        cfg_done;
@@ -135,7 +139,7 @@
   assign word = cmd_addr[7:2];
   assign reg_index = cmd_addr[5:2];
 
-  assign hit_local = (page == 8'h00) & (word <= 6'(REG_COPY_SEL));
+  assign hit_local = (page == 8'h00) & (word <= 6'(REG_DAC_FORMAT));
   assign hit_coef = (page == 8'h01) & (word < 6'(NUM_COEFS));
   assign hit_pre = (page == 8'h02) & (word < 6'd6);
   assign hit_corr = cmd_addr[15:12] == 4'h1;
@@ -179,6 +183,7 @@
   assign write_freq = local_write & (reg_index == REG_FREQ);
   assign write_amp = local_write & (reg_index == REG_AMP);
   assign write_copy = local_write & (reg_index == REG_COPY_SEL);
+  assign write_format = local_write & (reg_index == REG_DAC_FORMAT);
   assign tone_write = write_freq | write_amp;
 
   assign local_done = exec & (op_err | (op_local & ~tone_write));
@@ -228,6 +233,7 @@
       REG_SYM_COUNT: local_rdata = sym_count;
       REG_DAC_COUNT: local_rdata = dac_count;
       REG_COPY_SEL:  local_rdata = {30'd0, copy_sel};
+      REG_DAC_FORMAT: local_rdata = {31'd0, dac_offset};
       default:       local_rdata = 32'd0;
     endcase
   end
@@ -353,6 +359,18 @@
 
   assign seed_load = write_seed;
 
+  // DAC format on the free clock
+  // It is kept through a reset of either domain alone, so that a core reset
+  // mutes an offset-binary DAC at its own zero. Only both resets together,
+  // as at power-up, return it to two's complement.
+  always_ff @(posedge clk) begin
+    if (rst & axi_rst) begin
+      dac_offset <= 1'b0;
+    end else if (write_format) begin
+      dac_offset <= cmd_wdata[0];
+    end
+  end
+
   // counters
   always_ff @(posedge clk) begin
     if (rst) begin
