--- a/tb/README.rst
+++ b/tb/README.rst
@@ -98,12 +98,15 @@
 
 From the first edge that may change the register, a word may use either
 setting, but once a word has used the new one no later word may use the
-old one. A write reaches the words at most seven edges after its handshake,
-so the bench takes seven edges as the longest path from the register to the
-DAC port. Words from seven edges after a certain clearing must therefore be
-two's complement. Any other doubt stays open until the next read of
-``DAC_FORMAT``, and the words from seven edges after that response must use
-the value read. Words already checked are checked again against it.
+old one. After a certain clearing, the words must be two's complement from
+the third ``clk`` edge after the later of the core reset's second edge and
+E3, as the interface page states. For example, with both resets falling
+together just after an ``aclk`` edge, the core reset's second edge comes
+two edges before E3, and the words are two's complement from E3 + 3. A
+write reaches the words at most seven edges after its handshake, so any
+other doubt stays open until the next read of ``DAC_FORMAT``, and the words
+from seven edges after that response must use the value read. Words already
+checked are checked again against it.
 
 AXI port and AXI reset
 ----------------------
@@ -149,6 +152,44 @@
 ``aclk`` cycles after it fell. The first access after it is presented in
 the first cycle after R and must have its handshake at R + 5.
 
+Symbol gap flag
+---------------
+
+Every ``STATUS`` read of every run is judged for ``SYM_GAP`` (bit 2), and
+bits 31:3 must be 0. The bench follows the flag edge by edge from the
+record, once the checker has placed the ``CTRL`` writes. A cycle sampled at
+edge e with ``sym_valid`` low, outside a core reset, with ``TX_EN`` set and
+the data source selected for the symbols of that edge, sets the flag at
+e + 1. A core reset clears it at each of its edges. A read returns the flag
+as it stood before the core's answer and clears it there, unless a gap
+sets it at the same edge.
+
+The answer edge is not seen at the ports, so we take it from the response.
+A read answered by an idle core has its response at the third ``aclk``
+edge after the handshake, and its answer is the fifth ``clk`` edge after
+the handshake. A read whose response comes later is one that a core still
+busy after an AXI reset took, and is allowed either of the two ``clk``
+edges before its response. A later response with no AXI reset in the last
+96 ``aclk`` cycles fails.
+
+Where the bench cannot know the flag, it takes both values until a read
+shows one:
+
+* A ``CTRL`` write that moves between the data source and any other state
+  is tried at every edge from acceptance to response, and when more than
+  one edge explains the DAC words, the gaps sampled between them may or
+  may not count.
+* A read cut by an AXI reset whose E3 (E4 after a fall inside the setup
+  window of E1) is at or after the answer edge, and whose response was not
+  completed by E3, may have cleared the flag. A gap that sets it at the
+  answer edge or later keeps it set. With E3 before the answer edge, the
+  answer is dropped and the flag must stay.
+
+A read with no handshake was never carried out and leaves the flag. A read
+that ends with SLVERR must return 0, and the core reset that it met clears
+the flag anyway. Each run prints how many reads it judged with 0 expected,
+with 1 expected, and with either allowed.
+
 Runs
 ----
 
@@ -368,6 +409,47 @@
   -32 for a clipped +31. The run fails unless exact halves and -32 samples
   occurred.
 
+``gap_flag``
+  Transmits data with single gaps planned at each edge from well before to
+  well after the clearing edge of a ``STATUS`` read, at both ``aclk``
+  phases, each read followed by a second one. With the answer at edge a,
+  a gap flagged at a - 1 must be returned by this read and not the next,
+  and one flagged at a or a + 1 by the next read alone, and the run fails
+  unless each of the three occurred twice. Then runs of two to five gaps
+  across the clearing edge, back-to-back reads each after one gap, and
+  random gaps with random reads. With the flag set, ``STATUS`` writes
+  (SLVERR) and reads of other registers must leave it, and a read at
+  0x000F must return 0x5 while transmitting. Gaps with the transmitter off
+  and with PRBS13Q or the pattern selected must set nothing, while Gray
+  bypass and correction leave gaps counted. Last, one gap is swept from
+  before to after an enable and a disable, and the run fails unless it
+  landed on both sides of each.
+
+``gap_reset``
+  A 20-cycle core reset with the flag set and a ``STATUS`` read during it
+  (SLVERR and 0), one-cycle ``rst_n`` pulses at both ``aclk`` phases with
+  gaps up to the reset, and a one-cycle pulse swept from before a
+  ``STATUS`` read to after its response, the flag set each time. After
+  every core reset the flag must read 0. The run fails unless some reads
+  were cut at each phase and some answered before the reset. Then AXI
+  resets away from a ``STATUS`` read keep the flag: six cycles, the
+  shortest with a gap inside it, the shortest at every cycle of a
+  coefficient write, and one into a tone write. Both resets together clear
+  it.
+
+``gap_axi``
+  Cuts ``STATUS`` reads with the flag set by the shortest AXI reset,
+  falling at four offsets in every ``aclk`` cycle from the presentation to
+  after the completion, with the master's ready held low for three cycles
+  and its outputs falling with ``aresetn`` or one or two edges later. The
+  first read after each reset reads ``STATUS``. Before the handshake, and
+  after it with E3 before the answer edge, the flag must be kept. A read
+  completed by E3 clears it. In between either is accepted, but in every
+  other case one more gap is flagged at the answer edge, which must
+  survive. The run fails unless each of the five cases occurred, and
+  unless some read that the core had already taken was withdrawn with no
+  gap at its answer edge. It prints how often the flag was lost.
+
 Running it
 ----------
 
@@ -384,5 +466,8 @@
 run with an older run of the same subject (``pattern,format_steady``,
 ``gaps,format_change``, ``switch,format_enable``, ``saturate,sideband``,
 ``tone,format_map``, ``reset_core,format_reset`` and
-``reset_axi,format_power``). ``reset_async``, the longest, takes about 3 s
-in Verilator, and all twelve entries take about 13 s together.
+``reset_axi,format_power``), and adds the ``SYM_GAP`` runs to three of them
+(``gaps,format_change,gap_flag``, ``reset_core,format_reset,gap_reset`` and
+``reset_axi,format_power,gap_axi``). Built with Verilator 5.046, all
+twelve entries take about 7 s together, ``reset_async`` about 2 s of it
+and the three ``SYM_GAP`` runs about 1 s.
--- a/tb/ssbtx_tb.sv
+++ b/tb/ssbtx_tb.sv
@@ -18,6 +18,7 @@
   localparam int AXI_RESET_MIN = 3;
   localparam int FORMAT_WORD = 11;
   localparam int FORMAT_DELAY = 7;
+  localparam int FORMAT_CLEAR = 3;
   localparam int OPEN_EDGE = MAX_EDGES;
 
   localparam logic [15:0] A_ID = 16'h0000;
@@ -518,7 +519,8 @@
   // ------------------------------------------------------------------
   // Symbol stimulus, driven a quarter period after each clk edge
 
-  typedef enum int {STIM_BLANK, STIM_RANDOM, STIM_WORD, STIM_VECTOR, STIM_ONCE, STIM_ALTERNATE, STIM_LEVELS} stim_mode_t;
+  typedef enum int {STIM_BLANK, STIM_RANDOM, STIM_WORD, STIM_VECTOR, STIM_ONCE, STIM_ALTERNATE, STIM_LEVELS,
+                    STIM_PLANNED} stim_mode_t;
 
   stim_mode_t  stim_mode;
   int          stim_valid_pct;
@@ -527,6 +529,9 @@
   int          once_edge;
   logic        scan_random;
 
+  // STIM_PLANNED: random symbols, sym_valid low only at the edges listed
+  bit          gap_plan [int];
+
   logic [36:0]  vector_sym [MAX_VECTOR];
   logic [384:0] vector_dac [MAX_VECTOR];
   int           vector_sym_count;
@@ -572,6 +577,10 @@
           sym_data = $urandom;
           sym_valid = edge_count[0];
         end
+        STIM_PLANNED: begin
+          sym_data = $urandom;
+          sym_valid = !gap_plan.exists(edge_count + 1);
+        end
         STIM_VECTOR: begin
           if (vector_pos < vector_limit) begin
             if (vector_pos == 0)
@@ -932,14 +941,32 @@
     return 1'b0;
   endfunction
 
-  // A sure overlap clears the register by its first sure edge, which shows
-  // in the words within FORMAT_DELAY edges. A possible one leaves it open.
+  // The muted words show a sure clearing from the third clk edge after the
+  // later of the core reset's second edge and E3, the first aclk edge at
+  // which the synchronized AXI reset surely acts (E4 after a fall inside
+  // the setup window of E1).
+  function automatic int overlap_latest(int sure);
+    int axi_first;
+    int core_first;
+    axi_first = sure;
+    while (axi_first > 2 && axi_reset_acts(axi_first - 2, 1'b1))
+      axi_first -= 2;
+    core_first = sure;
+    while (core_first > 1 && in_reset[core_first - 1])
+      core_first--;
+    return ((axi_first > core_first + 1) ? axi_first : core_first + 1) + FORMAT_CLEAR;
+  endfunction
+
+  // A sure overlap clears the register by its first sure edge, and the
+  // words show it by overlap_latest. A possible one leaves it open.
   function automatic void format_overlap(int first, int sure);
     logic old_offset;
     old_offset = reg_value[FORMAT_WORD][0];
     last_overlap_sure = sure;
+    last_overlap_latest = (sure >= 0) ? overlap_latest(sure) : -1;
     if ($test$plusargs("trace"))
-      $display("trace: both resets in effect from edge %0d, surely from %0d", first, sure);
+      $display("trace: both resets in effect from edge %0d, surely from %0d, words two's complement from %0d",
+               first, sure, last_overlap_latest);
     if (sure < 0) begin
       format_doubt(first + 1, old_offset, 1'b0);
       return;
@@ -947,7 +974,7 @@
     if (reg_unsure[FORMAT_WORD])
       fail("bench: DAC_FORMAT was not read back before both resets");
     if (old_offset)
-      insert_format_event('{from_edge: first + 1, to_edge: sure + FORMAT_DELAY, old_offset: 1'b1, new_offset: 1'b0,
+      insert_format_event('{from_edge: first + 1, to_edge: last_overlap_latest, old_offset: 1'b1, new_offset: 1'b0,
                             first_new: -1});
     reg_value[FORMAT_WORD] = '0;
     reg_saved[FORMAT_WORD] = '0;
@@ -1260,6 +1287,7 @@
     int            best_first;
     int            errors;
     int            limit;
+    int            last_fit;
     string         tried;
 
     while (switch_events.size() > 0) begin
@@ -1317,12 +1345,32 @@
         end
       end
       data_only = 1'b0;
+
+      // A change between the data source and any other state decides
+      // SYM_GAP, so every later edge that also explains the words is tried,
+      // and the gaps sampled between the first fit and the last stay open.
+      if (ev.kind == EV_CTRL && best_errors == 0 && gap_source(saved.ctrl) != gap_source(ev.value[4:0])) begin
+        last_fit = best;
+        for (int at = best + 1; at <= high; at++) begin
+          gen_state = saved;
+          gen_next = low;
+          set_mark(ev, at, 1'b1);
+          generate_to(evaluate - 9);
+          if (check_range(check_next, evaluate, 1'b0) == 0)
+            last_fit = at;
+          set_mark(ev, at, 1'b0);
+        end
+        if (last_fit > best)
+          gap_spans.push_back('{first: best, last: last_fit - 1});
+      end
+
       gen_state = saved;
       gen_next = low;
       set_mark(ev, best, 1'b1);
       if ($test$plusargs("trace"))
-        $display("trace: %s %h accepted at edge %0d, response at %0d, applied for symbols from edge %0d",
-                 ev.kind == EV_CTRL ? "CTRL" : "PRBS_SEED", ev.value, ev.acc, ev.resp, best);
+        $display("trace: %s %h accepted at edge %0d, response at %0d, applied for symbols from edge %0d%s",
+                 ev.kind == EV_CTRL ? "CTRL" : "PRBS_SEED", ev.value, ev.acc, ev.resp, best,
+                 (gap_spans.size() > 0 && gap_spans[$].first == best) ? $sformatf(", gaps open to edge %0d", gap_spans[$].last) : "");
       if (best_errors != 0)
         fail($sformatf("%s write of %h (accepted at edge %0d, response at %0d): no edge from %0d to %0d explains the DAC words (edge tried:first word off%s)",
                        ev.kind == EV_CTRL ? "CTRL" : "PRBS_SEED", ev.value, ev.acc, ev.resp, low, high, tried));
@@ -1337,6 +1385,7 @@
       check_next = limit + 1;
     end
     check_count_reads();
+    gap_follow((gap_hold >= 0 && gap_hold < gen_next) ? gap_hold : gen_next);
     print_trace();
   endtask
 
@@ -1388,6 +1437,154 @@
   endfunction
 
   // ------------------------------------------------------------------
+  // STATUS.SYM_GAP as the bench follows it
+
+  localparam int GAP_CLEAR = 0;
+  localparam int GAP_SET = 1;
+  localparam int GAP_EITHER = 2;
+
+  // An idle core answers a STATUS read at this clk edge after its handshake.
+  localparam int GAP_ANSWER = 5;
+
+  // One STATUS read: the span of edges at which the core may have answered
+  // it, the returned bit if a response was seen, and whether an AXI reset
+  // cut it after the answer, which may keep the flag
+  typedef struct packed {
+    int   acc;
+    int   first;
+    int   last;
+    logic has_data;
+    logic data;
+    logic may_keep;
+  } gap_read_t;
+
+  // Sampled edges at which the data source may or may not have been in use
+  typedef struct packed {
+    int first;
+    int last;
+  } gap_span_t;
+
+  gap_read_t gap_reads [$];
+  gap_span_t gap_spans [$];
+  int        gap_state;
+  int        gap_next;
+  int        gap_hold;
+  int        gap_last_set;
+  int        gap_last_answer;
+  int        gap_release;
+
+  // The read being judged, the flag without its clear, the flag after it
+  // and the values it may return, as masks (bit 0 for 0, bit 1 for 1)
+  gap_read_t gap_open;
+  logic      gap_is_open;
+  int        gap_keep;
+  int        gap_post;
+  int        gap_returned;
+
+  initial begin
+    forever begin
+      @(posedge aresetn);
+      gap_release = edge_count;
+    end
+  end
+
+  // reads judged with 0 expected, 1 expected and either allowed
+  int        gap_judged [3];
+
+  function automatic bit gap_source(logic [4:0] ctrl);
+    return ctrl[0] && ctrl[3:2] == 2'd0;
+  endfunction
+
+  function automatic int gap_mask(int state);
+    return (state == GAP_EITHER) ? 3 : ((state == GAP_SET) ? 2 : 1);
+  endfunction
+
+  function automatic int gap_of_mask(int mask);
+    return (mask == 3) ? GAP_EITHER : ((mask == 2) ? GAP_SET : GAP_CLEAR);
+  endfunction
+
+  function automatic int gap_after(int state, int set);
+    if (set == GAP_SET)
+      return GAP_SET;
+    if (set == GAP_EITHER)
+      return (state == GAP_SET) ? GAP_SET : GAP_EITHER;
+    return state;
+  endfunction
+
+  function automatic string gap_text(int mask);
+    return (mask == 3) ? "0 or 1" : ((mask == 2) ? "1" : "0");
+  endfunction
+
+  // Whether the cycle sampled at edge e is a gap, which sets the flag at e + 1
+  function automatic int gap_sampled(int e);
+    if (e < 1 || in_reset[e] || rec_symv[e])
+      return GAP_CLEAR;
+    foreach (gap_spans[i])
+      if (e >= gap_spans[i].first && e <= gap_spans[i].last)
+        return GAP_EITHER;
+    return gap_source(gen_ctrl[e]) ? GAP_SET : GAP_CLEAR;
+  endfunction
+
+  // The flag edge by edge up to edge last. Each read is judged at its
+  // answer: it returns the flag as it stood before that edge and clears it
+  // there, unless a gap sets it at the same edge. With more than one
+  // possible answer edge, every choice is allowed.
+  function automatic void gap_follow(int last);
+    int set;
+    for (int x = gap_next; x <= last; x++) begin
+      if (!gap_is_open && gap_reads.size() > 0 && gap_reads[0].first < x) begin
+        fail($sformatf("bench: STATUS read accepted at edge %0d booked after its answer edge %0d was followed",
+                       gap_reads[0].acc, gap_reads[0].first));
+        void'(gap_reads.pop_front());
+      end
+      if (in_reset[x]) begin
+        gap_state = GAP_CLEAR;
+        gap_is_open = 1'b0;
+        while (gap_reads.size() > 0 && gap_reads[0].first <= x)
+          void'(gap_reads.pop_front());
+        continue;
+      end
+      set = gap_sampled(x - 1);
+      if (set == GAP_SET)
+        gap_last_set = x;
+      if (!gap_is_open && gap_reads.size() > 0 && gap_reads[0].first == x) begin
+        gap_open = gap_reads.pop_front();
+        gap_is_open = 1'b1;
+        gap_keep = gap_state;
+        gap_post = 0;
+        gap_returned = gap_mask(gap_state);
+        if (gap_open.has_data && gap_open.first == gap_open.last && gap_state == GAP_EITHER)
+          gap_keep = gap_open.data ? GAP_SET : GAP_CLEAR;
+      end
+      if (!gap_is_open) begin
+        gap_state = gap_after(gap_state, set);
+        continue;
+      end
+
+      // the answer at x returns the flag before x and leaves what x sets
+      gap_returned |= gap_mask(gap_keep);
+      if (gap_post != 0)
+        gap_post = gap_mask(gap_after(gap_of_mask(gap_post), set));
+      gap_post |= gap_mask(set);
+      gap_keep = gap_after(gap_keep, set);
+      if (x < gap_open.last)
+        continue;
+
+      gap_is_open = 1'b0;
+      gap_state = gap_of_mask(gap_post | (gap_open.may_keep ? gap_mask(gap_keep) : 0));
+      if (gap_open.has_data) begin
+        gap_judged[gap_returned - 1]++;
+        if ((gap_returned & gap_mask(gap_open.data ? GAP_SET : GAP_CLEAR)) == 0)
+          fail($sformatf("STATUS read accepted at edge %0d and answered at edge %0d: SYM_GAP %0d, expected %s (last gap flagged at edge %0d, answer before at edge %0d)",
+                         gap_open.acc, x, gap_open.data, gap_text(gap_returned), gap_last_set, gap_last_answer));
+      end
+      gap_last_answer = x;
+    end
+    if (last + 1 > gap_next)
+      gap_next = last + 1;
+  endfunction
+
+  // ------------------------------------------------------------------
   // AXI master
 
   typedef struct packed {
@@ -1999,7 +2196,7 @@
     for (int e = res.acc - 2; e <= res.resp; e++)
       if (obs_valid[e] !== obs_valid[res.acc])
         stable = 1'b0;
-    if (res.data[31:2] !== '0)
+    if (res.data[31:3] !== '0)
       fail($sformatf("STATUS reserved bits set: %h", res.data));
     if (stable && res.data[0] !== obs_valid[res.acc])
       fail($sformatf("STATUS.dac_valid %b while dac_valid is %b", res.data[0], obs_valid[res.acc]));
@@ -2060,6 +2257,44 @@
     corr_unsure[c][w] = 1'b0;
   endtask
 
+  // A STATUS read as the port showed it. A read with no handshake was never
+  // carried out, and one that ended with SLVERR met a core reset, which
+  // clears the flag anyway. A late response comes from a core still busy
+  // after an AXI reset, which answered at one of the two clk edges before
+  // it. A read cut with no response may have been answered before E3.
+  function automatic void gap_book(axi_result_t res);
+    gap_read_t rd;
+    int        e3;
+    if (res.acc < 0 || (res.resp >= 0 && res.code !== OKAY))
+      return;
+    rd.acc = res.acc;
+    rd.first = res.acc + GAP_ANSWER;
+    rd.last = rd.first;
+    rd.has_data = (res.resp >= 0);
+    rd.data = res.data[2];
+    rd.may_keep = res.dropped;
+    if (res.resp > res.acc + GAP_ANSWER + 1) begin
+      if (res.acc > gap_release + 4 * TONE_LIMIT)
+        fail($sformatf("STATUS read accepted at edge %0d with the core idle: response at edge %0d, expected %0d",
+                       res.acc, res.resp, res.acc + GAP_ANSWER + 1));
+      rd.first = res.resp - 2;
+      rd.last = res.resp - 1;
+    end else if (res.resp >= 0 && res.resp != res.acc + GAP_ANSWER + 1) begin
+      fail($sformatf("STATUS read accepted at edge %0d: response at edge %0d, before the core's answer", res.acc, res.resp));
+    end
+    if (res.dropped && res.resp < 0) begin
+      e3 = aclk_clk_edge[axi_fall_edge] + 6 + (axi_fall_late ? 2 : 0);
+      if (e3 < rd.first)
+        return;
+      rd.last = e3 - 1;
+    end
+    if ($test$plusargs("trace"))
+      $display("trace: STATUS read accepted at edge %0d, answered at edge %0d to %0d, SYM_GAP %s%s",
+               rd.acc, rd.first, rd.last, rd.has_data ? (rd.data ? "1" : "0") : "not seen",
+               rd.may_keep ? ", cut by the AXI reset after the answer" : "");
+    gap_reads.push_back(rd);
+  endfunction
+
   // The simulator inlines a task at every call, so each access and each
   // model check runs in one server process and the tests only post requests.
   logic [15:0] write_request_addr;
@@ -2094,7 +2329,13 @@
     read_turn = 0;
     forever begin
       wait (read_pending);
+      if (read_request_addr[15:2] == A_STATUS[15:2])
+        gap_hold = edge_count;
       serve_read(read_request_addr, read_result);
+      if (read_request_addr[15:2] == A_STATUS[15:2]) begin
+        gap_book(read_result);
+        gap_hold = -1;
+      end
       read_pending = 1'b0;
     end
   end
@@ -2399,6 +2640,17 @@
     gen_state.pointer = 0;
     gen_next = 1;
     check_next = 24;
+    gap_reads.delete();
+    gap_spans.delete();
+    gap_judged = '{0, 0, 0};
+    gap_plan.delete();
+    gap_state = GAP_CLEAR;
+    gap_next = 1;
+    gap_hold = -1;
+    gap_last_set = -1;
+    gap_last_answer = -1;
+    gap_release = -1;
+    gap_is_open = 1'b0;
 
     rst_n = 1'b0;
     aresetn = 1'b0;
@@ -3151,14 +3403,18 @@
   // The first read after an AXI reset, presented in the first cycle after
   // the release, has its handshake at edge R + 5, unless another access
   // presented with it takes that edge
-  task automatic read_after_axi_reset(logic [15:0] addr);
-    axi_result_t res;
+  task automatic read_first_after_axi_reset(input logic [15:0] addr, output axi_result_t res);
     read_access(addr, res);
     if (res.acc != axi_first_acc && !(axi_first_handshake == axi_first_acc && res.acc > axi_first_acc))
       fail($sformatf("read of %h presented in the first cycle after the AXI reset: handshake at edge %0d, expected %0d (R + 5)",
                      addr, res.acc, axi_first_acc));
   endtask
 
+  task automatic read_after_axi_reset(logic [15:0] addr);
+    axi_result_t res;
+    read_first_after_axi_reset(addr, res);
+  endtask
+
   // AXI reset alone: the core keeps transmitting with its configuration
   task automatic test_reset_axi();
     axi_result_t cut;
@@ -3908,6 +4164,7 @@
 
   int format_edges [3];
   int last_overlap_sure;
+  int last_overlap_latest;
   int mirror_counts [4];
 
   task automatic set_format(logic offset);
@@ -4408,7 +4665,7 @@
       if (scenario < 4 && (last_overlap_sure < 0 || data !== 32'h0))
         fail($sformatf("format_power, %s: DAC_FORMAT reads %h%s", names[scenario], data,
                        last_overlap_sure < 0 ? ", and the resets were not surely in effect together" : ""));
-      cleared_from = (last_overlap_sure >= 0) ? last_overlap_sure + FORMAT_DELAY : res.resp + FORMAT_DELAY;
+      cleared_from = (last_overlap_sure >= 0) ? last_overlap_latest : res.resp + FORMAT_DELAY;
       check_muted(cleared_from, enable_acc + 11, data[0], {"format_power, ", names[scenario]});
       check_first_word(enable_acc, 1'b1, {"format_power, ", names[scenario]});
     end
@@ -4544,6 +4801,450 @@
       fail("bench: the lower sideband met no exact half or no -32 in the upper sideband");
   endtask
 
+  // ------------------------------------------------------------------
+  // STATUS.SYM_GAP
+
+  // A STATUS read whose SYM_GAP the test knows as well as the model
+  task automatic gap_expect(input logic value, input string what, output axi_result_t res);
+    read_access(A_STATUS, res);
+    if (res.dropped || res.code !== OKAY)
+      fail($sformatf("%s: STATUS read ended with %b", what, res.code));
+    else if (res.data[2] !== value)
+      fail($sformatf("%s: SYM_GAP %b, expected %b (STATUS read accepted at edge %0d)", what, res.data[2], value, res.acc));
+  endtask
+
+  task automatic gap_clear();
+    axi_result_t res;
+    read_access(A_STATUS, res);
+    gap_expect(1'b0, "STATUS read right after another with no gap between", res);
+  endtask
+
+  // One gap sampled the given number of edges from now
+  function automatic void gap_once(int ahead);
+    gap_plan[edge_count + ahead] = 1'b1;
+  endfunction
+
+  // Single gaps, runs of gaps and back-to-back reads around the clearing
+  // edge, with the data source and the others
+  task automatic test_gap_flag();
+    axi_result_t res;
+    axi_result_t after;
+    int          planned;
+    int          side;
+    int          sides [3];
+    int          enable_outcomes [2][2];
+    logic [4:0]  others [5] = '{TX | SRC_PRBS, TX | SRC_PATTERN, TX | SRC_PRBS | BYPASS, SRC_PATTERN, BYPASS};
+
+    sides = '{0, 0, 0};
+    enable_outcomes = '{'{0, 0}, '{0, 0}};
+    load_pattern(0, 15);
+    write_reg(A_LEN, 15);
+    wait_tone_idle();
+    stim_mode = STIM_PLANNED;
+    set_ctrl(TX);
+    run_cycles(30);
+    gap_clear();
+
+    // one gap at each edge from before to after the clearing edge, at both
+    // aclk phases, the middle three as in the table on the interface page
+    for (int phase = 0; phase < 2; phase++)
+      for (int d = 1; d <= 14; d++) begin
+        if (aclk == 1'(phase))
+          next_clk();
+        planned = edge_count + d;
+        gap_plan[planned] = 1'b1;
+        read_access(A_STATUS, res);
+        read_access(A_STATUS, after);
+        side = planned + 1 - (res.acc + GAP_ANSWER);
+        if (side >= -1 && side <= 1) begin
+          sides[side + 1]++;
+          if (res.data[2] !== (side < 0) || after.data[2] !== (side >= 0))
+            fail($sformatf("gap_flag: gap flagged at edge %0d, STATUS answered at edge %0d: SYM_GAP %b then %b, expected %b then %b",
+                           planned + 1, res.acc + GAP_ANSWER, res.data[2], after.data[2], side < 0, side >= 0));
+        end
+        gap_clear();
+      end
+    $display("gap_flag: single gaps flagged one edge before the clearing edge %0d, at it %0d, one edge after %0d",
+             sides[0], sides[1], sides[2]);
+    if (sides[0] < 2 || sides[1] < 2 || sides[2] < 2)
+      fail("bench: the single gaps missed an edge around the clearing edge");
+
+    // runs of two to five gaps across the clearing edge
+    for (int length = 2; length <= 5; length++)
+      for (int d = 3; d <= 11; d += 2) begin
+        for (int k = 0; k < length; k++)
+          gap_once(d + k);
+        read_reg(A_STATUS);
+        read_reg(A_STATUS);
+        gap_clear();
+      end
+
+    // reads back to back, each after one gap, then none
+    for (int n = 0; n < 6; n++) begin
+      gap_once(2);
+      gap_expect(1'b1, "gap_flag, a gap before each of back-to-back reads", res);
+    end
+    gap_clear();
+
+    // random gaps and reads
+    stim_valid_pct = 97;
+    stim_mode = STIM_RANDOM;
+    for (int n = 0; n < 30; n++) begin
+      run_cycles($urandom_range(12));
+      read_reg(A_STATUS);
+    end
+    read_reg(A_SYMCOUNT);
+    stim_mode = STIM_PLANNED;
+    read_reg(A_STATUS);
+    gap_clear();
+
+    // A STATUS write is refused, and reads elsewhere leave the flag. A read
+    // at 0x000F is a STATUS read and clears it, with the other bits as
+    // before.
+    gap_once(2);
+    run_cycles(8);
+    expect_write(A_STATUS, 32'h0, SLVERR);
+    expect_write(A_STATUS | 16'h3, 32'hFFFF_FFFF, SLVERR);
+    read_reg(A_CTRL);
+    read_reg(A_SYMCOUNT);
+    read_reg(A_DACCOUNT);
+    read_reg(A_ID);
+    read_reg(A_FORMAT);
+    read_reg(coef_addr(3));
+    read_access(A_STATUS | 16'h3, res);
+    if (res.code !== OKAY || res.data !== 32'h5)
+      fail($sformatf("gap_flag: STATUS at 0x000F while transmitting with a gap flagged: %h with %b, expected 00000005",
+                     res.data, res.code));
+    gap_clear();
+
+    // no gap while the transmitter is off or another source is selected
+    set_ctrl(0);
+    stim_mode = STIM_BLANK;
+    run_cycles(30);
+    gap_expect(1'b0, "gap_flag, sym_valid low with the transmitter off", res);
+    foreach (others[n]) begin
+      set_ctrl(others[n]);
+      run_cycles(30);
+      gap_expect(1'b0, $sformatf("gap_flag, sym_valid low with CTRL %h", others[n]), res);
+    end
+
+    // Gray bypass and correction leave gaps counted
+    load_corr_table(1'b0);
+    set_ctrl(TX | BYPASS | CORR);
+    run_cycles(20);
+    set_ctrl(0);
+    gap_expect(1'b1, "gap_flag, sym_valid low with Gray bypass and correction", res);
+    gap_clear();
+
+    // One gap from before an enable to after it, and from before a disable
+    // to after it: it counts only when the transmitter took it. The checker
+    // places each CTRL write by dac_valid.
+    stim_mode = STIM_PLANNED;
+    for (int enable = 0; enable < 2; enable++)
+      for (int d = 1; d <= 10; d++) begin
+        set_ctrl((enable != 0) ? 5'h0 : TX);
+        run_cycles(12);
+        gap_clear();
+        planned = edge_count + d;
+        gap_plan[planned] = 1'b1;
+        write_access(A_CTRL, (enable != 0) ? {27'h0, TX} : 32'h0, 4'hF, res);
+        run_cycles(16);
+        read_access(A_STATUS, after);
+        enable_outcomes[enable][after.data[2]]++;
+      end
+    set_ctrl(0);
+    checkpoint();
+    $display("gap_flag: one gap beside an enable flagged %0d, not flagged %0d; beside a disable flagged %0d, not flagged %0d",
+             enable_outcomes[1][1], enable_outcomes[1][0], enable_outcomes[0][1], enable_outcomes[0][0]);
+    if (enable_outcomes[1][1] == 0 || enable_outcomes[1][0] == 0 || enable_outcomes[0][1] == 0 || enable_outcomes[0][0] == 0)
+      fail("bench: the gaps beside CTRL writes did not land on both sides of the change");
+  endtask
+
+  // Core resets and AXI resets beside a flag that is set
+  task automatic test_gap_reset();
+    axi_result_t res;
+    axi_result_t probe;
+    int          span;
+    int          phase;
+    int          cut [2];
+    int          answered;
+    int          before_reset;
+
+    cut = '{0, 0};
+    answered = 0;
+    wait_tone_idle();
+    stim_mode = STIM_PLANNED;
+    set_ctrl(TX);
+    run_cycles(20);
+    gap_clear();
+
+    // a long core reset in traffic with a STATUS read during it
+    gap_once(2);
+    run_cycles(10);
+    fork
+      pulse_core_reset(20);
+      begin
+        run_cycles(4);
+        read_access(A_STATUS, res);
+        if (res.code !== SLVERR || res.data !== 32'h0)
+          fail($sformatf("gap_reset: STATUS read during a core reset: %h with %b, expected 0 with SLVERR", res.data, res.code));
+      end
+    join
+    gap_expect(1'b0, "gap_reset, after a 20-cycle core reset", res);
+
+    // one-cycle pulses at both aclk phases, with gaps up to the reset
+    for (phase = 0; phase < 2; phase++) begin
+      wait_tone_idle();
+      set_ctrl(TX);
+      stim_valid_pct = 50;
+      stim_mode = STIM_RANDOM;
+      run_cycles(20);
+      if (aclk == 1'(phase))
+        next_clk();
+      pulse_core_reset(1);
+      stim_mode = STIM_PLANNED;
+      gap_expect(1'b0, $sformatf("gap_reset, after a one-cycle rst_n pulse at aclk phase %0d", phase), res);
+    end
+
+    // the pulse swept from before a STATUS read to after its response, the
+    // flag set before each
+    wait_tone_idle();
+    set_ctrl(TX);
+    run_cycles(12);
+    before_reset = edge_count;
+    read_access(A_STATUS, probe);
+    span = probe.resp - before_reset;
+    for (int d = -3; d <= span + 3; d++) begin
+      wait_tone_idle();
+      set_ctrl(TX);
+      gap_once(2);
+      run_cycles(12);
+      fork
+        begin
+          if (d < 0)
+            run_cycles(-d);
+          read_access(A_STATUS, res);
+        end
+        begin
+          if (d > 0)
+            run_cycles(d);
+          pulse_core_reset(1);
+        end
+      join
+      if (res.code === SLVERR && !in_reset[res.acc] && reset_start > res.acc) begin
+        phase = rec_aclk[reset_start - 2] ? 1 : 0;
+        cut[phase]++;
+      end else if (res.code === OKAY && res.data[2]) begin
+        answered++;
+      end
+      gap_expect(1'b0, $sformatf("gap_reset, after a one-cycle rst_n pulse %0d cycles from a STATUS read", d), res);
+    end
+    $display("gap_reset: STATUS reads cut by a one-cycle core reset %0d with rst_n sampled low at an aclk edge, %0d between; answered with the flag before the reset %0d",
+             cut[1], cut[0], answered);
+    if (cut[0] == 0 || cut[1] == 0 || answered == 0)
+      fail("bench: the core reset sweep missed a STATUS read cut at each aclk phase or one answered before it");
+
+    // AXI resets away from a STATUS read keep the flag, also with gaps
+    // during the reset and with another access cut
+    wait_tone_idle();
+    set_ctrl(TX);
+    run_cycles(12);
+    gap_clear();
+    gap_once(2);
+    run_cycles(10);
+    pulse_axi_reset(6);
+    read_after_axi_reset(A_CTRL);
+    gap_expect(1'b1, "gap_reset, after a six-cycle AXI reset", res);
+    gap_clear();
+    gap_once(3);
+    pulse_axi_reset(AXI_RESET_MIN);
+    read_first_after_axi_reset(A_STATUS, res);
+    if (res.data[2] !== 1'b1)
+      fail("gap_reset: a gap sampled during the shortest AXI reset was not returned by the first read after it");
+    gap_clear();
+    for (int d = 0; d < 8; d++) begin
+      gap_once(2);
+      run_cycles(8);
+      fork
+        write_access(coef_addr(d), 32'(d + 40), 4'hF, res);
+        begin
+          repeat (d) next_aclk();
+          pulse_axi_reset(AXI_RESET_MIN);
+          read_after_axi_reset(coef_addr(d));
+        end
+      join
+      gap_expect(1'b1, $sformatf("gap_reset, after an AXI reset %0d aclk cycles into a coefficient write", d), res);
+    end
+
+    // a tone write cut by an AXI reset, with the recomputation that it may
+    // have started still running at the next STATUS reads
+    gap_once(2);
+    run_cycles(8);
+    fork
+      write_access(A_FREQ, 32'd9, 4'hF, res);
+      begin
+        next_aclk();
+        next_aclk();
+        next_aclk();
+        pulse_axi_reset(AXI_RESET_MIN);
+        read_after_axi_reset(A_STATUS);
+      end
+    join
+    wait_tone_idle();
+    read_reg(A_FREQ);
+
+    // both resets together clear it
+    gap_once(2);
+    run_cycles(8);
+    next_aclk();
+    rst_n = 1'b0;
+    axi_reset_assert();
+    axi_reset_release(AXI_RESET_MIN);
+    rst_n = 1'b1;
+    while (in_reset[edge_count])
+      next_clk();
+    gap_expect(1'b0, "gap_reset, after both resets", res);
+    wait_tone_idle();
+    set_ctrl(TX);
+    run_cycles(40);
+    set_ctrl(0);
+    checkpoint();
+  endtask
+
+  // STATUS reads cut by aresetn at each point of the access
+  typedef enum int {GAP_NO_HANDSHAKE, GAP_DROPPED, GAP_LOST_WINDOW, GAP_WAITING_WINDOW, GAP_COMPLETED} gap_cut_t;
+
+  task automatic test_gap_axi();
+    axi_result_t res;
+    axi_result_t probe;
+    axi_result_t next_read;
+    real         offsets [4];
+    int          span;
+    int          answer;
+    int          e3;
+    int          answer_edge;
+    int          cases [5];
+    int          lost;
+    int          kept;
+    int          survived;
+    int          withdrawn;
+    bit          at_answer;
+    gap_cut_t    kind;
+    realtime     presented;
+    string       names [5] = '{"before the handshake", "after the handshake and before the answer",
+                               "after the answer with no response", "with the response waiting",
+                               "completed by E3"};
+
+    offsets = '{0.25 * period_ns, period_ns, 1.75 * period_ns, 2.0 * period_ns - 0.001};
+    cases = '{0, 0, 0, 0, 0};
+    lost = 0;
+    kept = 0;
+    survived = 0;
+    withdrawn = 0;
+    wait_tone_idle();
+    stim_mode = STIM_PLANNED;
+    set_ctrl(TX);
+    run_cycles(20);
+    gap_clear();
+
+    // unperturbed edges from presentation to the answer, and aclk cycles
+    // to the completion with the master's ready held low for three cycles
+    ready_delay_fixed = 3;
+    next_aclk();
+    read_access(A_STATUS, probe);
+    answer = probe.acc + GAP_ANSWER - probe.pres;
+    span = (probe.done - probe.pres) / 2;
+    $display("gap_axi: clk edges from presentation to the answer %0d, aclk cycles to the completion %0d", answer, span);
+
+    // aresetn falling with the master's outputs, or one or two aclk edges
+    // before they fall, at four offsets in each aclk cycle. Every other
+    // read has one more gap sampled just before its answer edge, which sets
+    // the flag at that edge and must survive the cut.
+    for (int lag = 0; lag <= 2; lag++)
+      for (int position = 0; position <= span + 1; position++)
+        for (int o = 0; o < 4; o += (lag == 0 || o == 0) ? 1 : 2) begin
+          at_answer = (position + o + lag) % 2 == 1;
+          gap_once(2);
+          run_cycles(8);
+          next_aclk();
+          presented = $realtime - settle_ns;
+          if (at_answer)
+            gap_once(answer - 1);
+          async_over = 1'b0;
+          fork
+            begin
+              read_access(A_STATUS, res);
+              async_over = 1'b1;
+            end
+            begin
+              #(presented + 2.0 * period_ns * position + offsets[o] - $realtime);
+              axi_reset_fall();
+              repeat (lag)
+                next_aclk();
+              axi_master_reset();
+              axi_reset_release(AXI_RESET_MIN);
+              wait (async_over);
+              read_first_after_axi_reset(A_STATUS, next_read);
+            end
+          join
+          e3 = aclk_clk_edge[axi_fall_edge] + 6;
+          answer_edge = res.acc + GAP_ANSWER;
+          if (res.acc < 0)
+            kind = GAP_NO_HANDSHAKE;
+          else if (res.done >= 0)
+            kind = GAP_COMPLETED;
+          else if (e3 + (axi_fall_late ? 2 : 0) < answer_edge)
+            kind = GAP_DROPPED;
+          else if (res.resp >= 0)
+            kind = GAP_WAITING_WINDOW;
+          else
+            kind = GAP_LOST_WINDOW;
+          cases[kind]++;
+          if (kind == GAP_DROPPED && e3 == answer_edge - 1 && !axi_fall_late && !at_answer)
+            withdrawn++;
+          if ($test$plusargs("trace"))
+            $display("trace: gap_axi lag %0d position %0d offset %0.3f: handshake at edge %0d, E3 at %0d%s, response %0d, completed %0d: %s",
+                     lag, position, offsets[o], res.acc, e3, axi_fall_late ? " or later" : "", res.resp, res.done, names[kind]);
+          case (kind)
+            GAP_NO_HANDSHAKE, GAP_DROPPED:
+              if (next_read.data[2] !== 1'b1)
+                fail($sformatf("gap_axi: STATUS read cut %s (aresetn fell %0d aclk cycles and %0.3f ns after its presentation): the next read returns SYM_GAP %b, expected 1",
+                               names[kind], position, offsets[o], next_read.data[2]));
+            GAP_COMPLETED:
+              if (next_read.data[2] !== at_answer)
+                fail($sformatf("gap_axi: STATUS read completed before the AXI reset acted: the next read returns SYM_GAP %b, expected %b",
+                               next_read.data[2], at_answer));
+            default: begin
+              if (at_answer && next_read.data[2] !== 1'b1)
+                fail($sformatf("gap_axi: STATUS read cut %s with a gap flagged at its answer edge %0d: the next read returns SYM_GAP 0",
+                               names[kind], answer_edge));
+              if (!at_answer) begin
+                if (next_read.data[2])
+                  kept++;
+                else
+                  lost++;
+              end
+            end
+          endcase
+          if (at_answer && kind != GAP_NO_HANDSHAKE && kind != GAP_COMPLETED && next_read.data[2] === 1'b1)
+            survived++;
+          gap_clear();
+        end
+    ready_delay_fixed = -1;
+
+    foreach (names[k])
+      $display("gap_axi: STATUS reads cut %s: %0d", names[k], cases[k]);
+    $display("gap_axi: inside the window the flag was lost %0d times and kept %0d times; a gap at the answer edge survived %0d cuts",
+             lost, kept, survived);
+    foreach (cases[k])
+      if (cases[k] == 0)
+        fail($sformatf("bench: no AXI reset cut a STATUS read %s", names[k]));
+    if (withdrawn == 0)
+      fail("bench: no AXI reset withdrew a STATUS read that the core had taken, with no gap at its answer edge");
+    set_ctrl(0);
+    checkpoint();
+  endtask
+
   // Between the runs of one simulation both resets act together, as at
   // power-up, so each run starts from the reset values; SRAM contents stay.
   task automatic restart_run();
@@ -4574,6 +5275,7 @@
     int    from;
     int    checked_before;
     int    skipped_before;
+    int    judged_before [3];
 
     list = "workload";
     void'($value$plusargs("test=%s", list));
@@ -4590,6 +5292,7 @@
         restart_run();
       checked_before = words_checked;
       skipped_before = words_skipped;
+      judged_before = gap_judged;
       case (tests[n])
         "workload": test_workload();
         "prbs": test_prbs();
@@ -4613,12 +5316,18 @@
         "format_power": test_format_power();
         "format_map": test_format_map();
         "sideband": test_sideband();
+        "gap_flag": test_gap_flag();
+        "gap_reset": test_gap_reset();
+        "gap_axi": test_gap_axi();
         default: fail($sformatf("unknown test %s", tests[n]));
       endcase
       stim_mode = STIM_BLANK;
       checkpoint();
       $display("test %s: %0d DAC words checked against the model, %0d in configuration windows",
                tests[n], words_checked - checked_before, words_skipped - skipped_before);
+      $display("test %s: STATUS reads judged for SYM_GAP with 0 expected %0d, 1 expected %0d, either allowed %0d",
+               tests[n], gap_judged[0] - judged_before[0], gap_judged[1] - judged_before[1],
+               gap_judged[2] - judged_before[2]);
       if (words_checked - checked_before < 50 && tests[n] != "collide")
         fail($sformatf("too few DAC words checked in %s", tests[n]));
     end
