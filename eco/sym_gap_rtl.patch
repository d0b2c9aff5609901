--- a/rtl/ssbtx.sv
+++ b/rtl/ssbtx.sv
@@ -98,6 +98,7 @@
   logic        sym_active;
   logic        pair_valid;
   logic        sym_count_inc;
+  logic        sym_gap_set;
   logic [3*BUS_SYMS-1:0] win_bus;
 
   // partitions
@@ -221,6 +222,7 @@
     .pattern_rdata  (pattern_word),
     .dac_valid      (dac_valid),
     .sym_count_inc  (sym_count_inc),
+    .sym_gap_set    (sym_gap_set),
     .dac_count_inc  (dac_valid),
     .cfg_wr         (cfg_wr),
     .cfg_rd         (cfg_rd),
@@ -304,7 +306,8 @@
     .active        (sym_active),
     .pair_valid    (pair_valid),
     .replay_prev   (replay_prev),
-    .sym_count_inc (sym_count_inc)
+    .sym_count_inc (sym_count_inc),
+    .sym_gap_set   (sym_gap_set)
   );
 
   ssbtx_window u_window (
--- a/rtl/ssbtx_regs.sv
+++ b/rtl/ssbtx_regs.sv
@@ -53,6 +53,7 @@
   // status
   input  logic         dac_valid,
   input  logic         sym_count_inc,
+  input  logic         sym_gap_set,
   input  logic         dac_count_inc,
 
   // partition configuration bus
@@ -128,6 +129,9 @@
   logic [1:0]  copy_sel;
   logic [31:0] sym_count;
   logic [31:0] dac_count;
+  logic        status_read;
+  logic        status_answer;
+  logic        sym_gap;
 
   logic [31:0] local_rdata;
   logic [27:0] rdata_or;
@@ -270,6 +274,9 @@
         answer_rdata <= local_rdata;
       end
     end
+    if (status_read & sym_gap) begin
+      answer_rdata[2] <= 1'b1;
+    end
   end
 
   // configuration bus, commands first
@@ -382,4 +389,21 @@
     end
   end
 
+  // symbol gap flag
+  // The flag reaches STATUS bit 2 as an OR into the answer register, so that
+  // the read path gains one term and the rest of the answer mux is untouched.
+  // A STATUS read clears it only when the bridge passes the answer on, so a
+  // read whose request an AXI reset has already withdrawn leaves it set. A
+  // gap at the answer edge wins over the clear.
+  assign status_read = exec & op_local & ~cmd_write & (reg_index == REG_STATUS);
+  assign status_answer = status_read & ~cmd_drop;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sym_gap <= 1'b0;
+    end else begin
+      sym_gap <= sym_gap_set | (sym_gap & ~status_answer);
+    end
+  end
+
 endmodule
--- a/rtl/ssbtx_source.sv
+++ b/rtl/ssbtx_source.sv
@@ -16,7 +16,8 @@
   output logic        active,
   output logic        pair_valid,
   output logic        replay_prev,
-  output logic        sym_count_inc
+  output logic        sym_count_inc,
+  output logic        sym_gap_set
 );
 
   localparam logic [1:0] SOURCE_DATA = 2'd0;
@@ -87,5 +88,6 @@
 
   assign replay_prev = active_q & (source_q == SOURCE_PATTERN);
   assign sym_count_inc = active_q & (source_q == SOURCE_DATA) & valid_q;
+  assign sym_gap_set = active_q & (source_q == SOURCE_DATA) & ~valid_q;
 
 endmodule
