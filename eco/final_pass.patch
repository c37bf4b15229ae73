diff --git a/checks/latency_tb.sv b/checks/latency_tb.sv
index e383bff..0853d40 100644
--- a/checks/latency_tb.sv
+++ b/checks/latency_tb.sv
@@ -101,8 +101,8 @@ module latency_tb;
 
     tsync_symq u_symq (
         .core_clk, .rst_n, .sym_issue, .sym_space, .rot_valid, .rot_meta,
-        .rot_i(rot_i), .rot_q(rot_q), .sym_data(queue_data), .sym_last(queue_last), .sym_valid(queue_valid),
-        .sym_ready(queue_ready)
+        .rot_i(rot_i), .rot_q(rot_q), .final_pass(2'b00), .sym_data(queue_data), .sym_last(queue_last),
+        .sym_valid(queue_valid), .sym_ready(queue_ready)
     );
 
     tsync_softmap u_softmap (
diff --git a/checks/xreset_tb.sv b/checks/xreset_tb.sv
index 062405a..64b68bf 100644
--- a/checks/xreset_tb.sv
+++ b/checks/xreset_tb.sv
@@ -86,6 +86,14 @@ module xreset_tb;
                            core_edges, desc_ready, sym_valid, sym_last, llr_credit, est_valid);
                 end
             end
+
+            // flag bits of an offered symbol, the final-pass bit included
+            if (sym_valid === 1'b1 && $isunknown(sym_data[31:24])) begin
+                unknown++;
+                if (unknown <= 10) begin
+                    $error("core edge %0d: sym_data %h offered with unknown flag bits", core_edges, sym_data);
+                end
+            end
         end
     end
 
diff --git a/model/burst.py b/model/burst.py
index dd94d43..b9f92e8 100644
--- a/model/burst.py
+++ b/model/burst.py
@@ -31,7 +31,7 @@ def run_burst(words, length, descriptor, global_config, carrier_config, order=3,
             words, length, slot.timing, carrier_config.rate, slot.cos, slot.sin, order,
             pass_num=pass_num, slot=0, mod=carrier_config.modulation,
             spacing=carrier_config.pilot_spacing, pilot_bits=carrier_config.pilot_symbol,
-            soft_words=soft_words, fill=fill)
+            soft_words=soft_words, fill=fill, final=pass_num == global_config.pass_count - 1)
         sym_words = [data for data, _ in result.symbols]
         passes.append(sym_words)
 
diff --git a/model/check_model.py b/model/check_model.py
index 9ecb2fd..c43db4f 100644
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -269,6 +269,26 @@ def decoder_faults():
     expect(sched.paired_status(None, descriptor, True) == sched.STATUS_LLR_ERROR, "status 3 comes first")
 
 
+# FINAL-PASS FLAG
+
+@check
+def final_pass_flag():
+    import burst
+    import numpy as np
+    import stimulus
+    generator = np.random.default_rng(6)
+    payload, _ = stimulus.burst_payload(generator, 64, 0, 0, 8, 0, 0.3, 1.0)
+    descriptor = sched.Descriptor(1, 0, 64, 300, 160)
+    for pass_count in (1, 3, 8):
+        result = burst.run_burst(payload, 64, descriptor, GlobalConfig(pass_count, 4, 1),
+                                 CarrierConfig(0, 0, 8, 0), llr_faults={0: ("early", 10)})
+        expect(len(result.passes) == pass_count, f"{pass_count} passes expected")
+        for pass_index, words in enumerate(result.passes):
+            flags = {word >> 31 for word in words}
+            expect(flags == {int(pass_index == pass_count - 1)},
+                   f"bit 31 of pass {pass_index + 1} of {pass_count} is {sorted(flags)}")
+
+
 # FARROW INTERPOLATOR
 
 def lagrange(values, offsets, point):
diff --git a/model/datapath.py b/model/datapath.py
index 0e421d0..91db19e 100644
--- a/model/datapath.py
+++ b/model/datapath.py
@@ -173,9 +173,10 @@ def symbol_value(samples, n, mu, cos, sin, order):
     return out_i, out_q, der_i, der_q
 
 
-def symbol_word(out_i, out_q, pilot, mod, slot, pass_num, first):
+def symbol_word(out_i, out_q, pilot, mod, slot, pass_num, first, final=False):
     return ((out_i & 0xfff) | ((out_q & 0xfff) << 12) | (int(pilot) << 24)
-            | (mod << 25) | (slot << 26) | ((pass_num & 7) << 27) | (int(first) << 30))
+            | (mod << 25) | (slot << 26) | ((pass_num & 7) << 27) | (int(first) << 30)
+            | (int(final) << 31))
 
 
 # SOFT MAPPER
@@ -314,7 +315,7 @@ class PassResult:
 
 
 def run_pass(words, length, timing, rate, cos, sin, order, *, pass_num=0, slot=0, mod=0,
-             spacing=16, pilot_bits=0, soft_words=None, fill=0):
+             spacing=16, pilot_bits=0, soft_words=None, fill=0, final=False):
     symbols = []
     sums = Sums()
     for k in range(length):
@@ -322,7 +323,7 @@ def run_pass(words, length, timing, rate, cos, sin, order, *, pass_num=0, slot=0
         samples = window(words, length, top_word(n))
         value = symbol_value(samples, n, mu, cos, sin, order)
         pilot = is_pilot(k, spacing)
-        data = symbol_word(value[0], value[1], pilot, mod, slot, pass_num, k == 0)
+        data = symbol_word(value[0], value[1], pilot, mod, slot, pass_num, k == 0, final)
         symbols.append((data, int(k == length - 1)))
         soft = estimator_symbol(k, pass_num, spacing, pilot_bits, soft_words, fill)
         accumulate(sums, soft, value)
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 45e4c5b..4cf9f81 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -477,6 +477,16 @@ def errors():
     scenario.burst(10, 0, 64, llr_faults={0: ("early", 20)})
     scenario.burst(11, 7, 96, llr_faults={1: ("extra", 5)})
     scenario.burst(12, 0, 64, desc_length=65, llr_faults={1: ("early", 63)})
+
+    # Early llr_last beats that the bench sends while the rest of the pass
+    # waits at the port. The first is in a final pass, whose slot or buffer the
+    # following bursts of three passes take over. The second is in the last
+    # burst's second pass, after which its final pass is issued.
+    scenario.burst(13, 0, 96, llr_faults={1: ("early", 24)})
+    scenario.config(0, GlobalConfig(3, 4, 1), qpsk)
+    scenario.burst(14, 0, 64)
+    scenario.burst(15, 0, 64)
+    scenario.burst(16, 0, 64, llr_faults={1: ("early", 20)})
     return scenario
 
 
diff --git a/rtl/tsync.sv b/rtl/tsync.sv
index 1710c9a..a4c7cef 100644
--- a/rtl/tsync.sv
+++ b/rtl/tsync.sv
@@ -181,6 +181,7 @@ module tsync #(
     logic [1:0][15:0] slot_phase;
     logic [1:0][14:0] slot_corr;
     logic [1:0]       slot_llr_err;
+    logic [1:0]       final_pass;
 
     tsync_sched u_sched (
         .clk              (core_clk),
@@ -220,7 +221,8 @@ module tsync #(
         .slot_timing      (slot_timing),
         .slot_phase       (slot_phase),
         .slot_corr        (slot_corr),
-        .slot_llr_err     (slot_llr_err)
+        .slot_llr_err     (slot_llr_err),
+        .final_pass       (final_pass)
     );
 
     // READER
@@ -336,18 +338,19 @@ module tsync #(
     // SYMBOL QUEUE
 
     tsync_symq u_symq (
-        .core_clk  (core_clk),
-        .rst_n     (core_rst_sync_n),
-        .sym_issue (sym_issue),
-        .sym_space (sym_space),
-        .rot_valid (rot_valid),
-        .rot_meta  (rot_meta),
-        .rot_i     (rot_i),
-        .rot_q     (rot_q),
-        .sym_data  (sym_data),
-        .sym_last  (sym_last),
-        .sym_valid (sym_valid),
-        .sym_ready (sym_ready)
+        .core_clk   (core_clk),
+        .rst_n      (core_rst_sync_n),
+        .sym_issue  (sym_issue),
+        .sym_space  (sym_space),
+        .rot_valid  (rot_valid),
+        .rot_meta   (rot_meta),
+        .rot_i      (rot_i),
+        .rot_q      (rot_q),
+        .final_pass (final_pass),
+        .sym_data   (sym_data),
+        .sym_last   (sym_last),
+        .sym_valid  (sym_valid),
+        .sym_ready  (sym_ready)
     );
 
     // SOFT MAPPER
diff --git a/rtl/tsync_sched.sv b/rtl/tsync_sched.sv
index 8369945..4538504 100644
--- a/rtl/tsync_sched.sv
+++ b/rtl/tsync_sched.sv
@@ -43,7 +43,9 @@ module tsync_sched (
     input  logic [1:0][15:0]  slot_timing,
     input  logic [1:0][15:0]  slot_phase,
     input  logic [1:0][14:0]  slot_corr,
-    input  logic [1:0]        slot_llr_err
+    input  logic [1:0]        slot_llr_err,
+
+    output logic [1:0]        final_pass        // per slot: the pass now issued is the burst's last
 );
 
     typedef enum logic [1:0] {
@@ -240,6 +242,7 @@ module tsync_sched (
     logic [3:0]  slot_issued_q [2];
     logic [1:0]  slot_mismatch_q;
     logic        older_q;
+    logic [1:0]  all_issued;
 
     logic [1:0]  slot_idle;
     logic [1:0]  slot_done;
@@ -331,6 +334,12 @@ module tsync_sched (
 
     // SLOTS
 
+    // A slot's count and pass count stay put while symbols of its current
+    // pass wait, since its next pass is issued only after that pass's LLRs.
+    assign all_issued[0] = slot_issued_q[0] == info_global[slot_buf_q[0]][3:0];
+    assign all_issued[1] = slot_issued_q[1] == info_global[slot_buf_q[1]][3:0];
+    assign final_pass = all_issued;
+
     for (genvar slot = 0; slot < 2; slot++) begin : g_slot
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
@@ -363,7 +372,7 @@ module tsync_sched (
                     // next cycle on.
                     SLOT_BUSY: begin
                         if (slot_ready[slot]) begin
-                            if (slot_issued_q[slot] == info_global[slot_buf_q[slot]][3:0]) begin
+                            if (all_issued[slot]) begin
                                 slot_state_q[slot] <= SLOT_DONE;
                             end else begin
                                 slot_state_q[slot] <= SLOT_WAIT;
diff --git a/rtl/tsync_symq.sv b/rtl/tsync_symq.sv
index 58ee437..0a4c662 100644
--- a/rtl/tsync_symq.sv
+++ b/rtl/tsync_symq.sv
@@ -10,6 +10,7 @@ module tsync_symq (
     input  logic [7:0]   rot_meta,
     input  logic [11:0]  rot_i,
     input  logic [11:0]  rot_q,
+    input  logic [1:0]   final_pass,    // per slot
 
     output logic [31:0]  sym_data,
     output logic         sym_last,
@@ -87,19 +88,35 @@ module tsync_symq (
 
     // OUTPUT REGISTER
 
+    // Bit 31 follows the final-pass flag of the slot in bit 26 in every
+    // cycle, so it is right on the cycle a symbol is loaded and while it waits.
+    logic slot_next;
+
+    always_comb begin
+        slot_next = sym_data[26];
+        if (pop) begin
+            slot_next = store[head][26];
+        end else if (bypass) begin
+            slot_next = incoming[26];
+        end
+    end
+
     always_ff @(posedge core_clk or negedge rst_n) begin
         if (!rst_n) begin
             sym_valid <= 1'b0;
             sym_last <= 1'b0;
             sym_data <= '0;
-        end else if (pop) begin
-            sym_valid <= 1'b1;
-            {sym_last, sym_data} <= store[head];
-        end else if (bypass) begin
-            sym_valid <= 1'b1;
-            {sym_last, sym_data} <= incoming;
-        end else if (take) begin
-            sym_valid <= 1'b0;
+        end else begin
+            sym_data[31] <= final_pass[slot_next];
+            if (pop) begin
+                sym_valid <= 1'b1;
+                {sym_last, sym_data[30:0]} <= {store[head][32], store[head][30:0]};
+            end else if (bypass) begin
+                sym_valid <= 1'b1;
+                {sym_last, sym_data[30:0]} <= {incoming[32], incoming[30:0]};
+            end else if (take) begin
+                sym_valid <= 1'b0;
+            end
         end
     end
 
diff --git a/tb/tsync_tb.sv b/tb/tsync_tb.sv
index c7a09f0..2ac0378 100644
--- a/tb/tsync_tb.sv
+++ b/tb/tsync_tb.sv
@@ -86,6 +86,7 @@ module tsync_tb;
 
   // RUN SETTINGS
   string test_name = "";
+  string case_root = "";
   string case_folder = "";
   int    turnaround = 64;
   int    ready_mode = 0;
@@ -95,6 +96,8 @@ module tsync_tb;
   int    smp_gap_percent = 0;
   int    credit_delay = 0;
   bit    credit_hoard = 1'b0;
+  bit    early_hold = 1'b0;        // early llr_last sent while the rest of its pass waits
+  bit    long_stalls = 1'b0;       // long sym_ready stalls inside final passes
   bit    initial_reset = 1'b1;
   bit    test_mode_start = 1'b0;   // start in test mode with both clocks stopped
   bit    desc_timed = 1'b0;        // descriptors timed against the other slot's LLR return
@@ -162,6 +165,7 @@ module tsync_tb;
       finish_run();
       return;
     end
+    $display("case files from %s", case_folder);
     stream_count = header[1];
     burst_count = header[2];
     extra_count = header[3];
@@ -239,6 +243,22 @@ module tsync_tb;
     return 0;
   endfunction
 
+  function automatic bit record_faulted(input int r);
+    for (int n = 0; n < fault_count; n++)
+      if (int'(fault_mem[n][47:32]) == r)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic int early_faults();
+    int count;
+    count = 0;
+    for (int n = 0; n < fault_count; n++)
+      if (int'(fault_mem[n][23:16]) == 1)
+        count++;
+    return count;
+  endfunction
+
   // PLUSARGS
   task automatic read_settings();
     if (!$value$plusargs("period_ns=%f", core_period_ns))
@@ -248,14 +268,16 @@ module tsync_tb;
       finish_run();
       return;
     end
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
     case (test_name)
-      "workload", "slow_decoder", "stalls": case_folder = "tests/cases/workload";
-      "reset_core", "est_resync", "llr_reset": case_folder = "tests/cases/reset_core";
-      "reset_chan": case_folder = "tests/cases/reset_chan";
-      "reset_both": case_folder = "tests/cases/reset_both";
-      "errors": case_folder = "tests/cases/errors";
-      "limits": case_folder = "tests/cases/limits";
-      "reset_fill": case_folder = "tests/cases/reset_fill";
+      "workload", "slow_decoder", "stalls": case_folder = {case_root, "/workload"};
+      "reset_core", "est_resync", "llr_reset": case_folder = {case_root, "/reset_core"};
+      "reset_chan": case_folder = {case_root, "/reset_chan"};
+      "reset_both": case_folder = {case_root, "/reset_both"};
+      "errors": case_folder = {case_root, "/errors"};
+      "limits": case_folder = {case_root, "/limits"};
+      "reset_fill": case_folder = {case_root, "/reset_fill"};
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -271,9 +293,12 @@ module tsync_tb;
       smp_gap_percent = 10;
       credit_delay = 12;
       credit_hoard = 1'b1;
+      long_stalls = 1'b1;
     end
-    if (test_name == "errors")
+    if (test_name == "errors") begin
       smp_gap_percent = 15;
+      early_hold = 1'b1;
+    end
     if (test_name == "reset_both")
       initial_reset = 1'b0;
     if (test_name == "limits") begin
@@ -293,6 +318,7 @@ module tsync_tb;
   int faults_applied;
   int pass_fault_kind = 0;
   int pass_fault_beats = 0;
+  bit sym_hold = 1'b0;
 
   tsync_tb_decoder #(.HOLD_NS(HOLD_NS)) decoder (
     .core_clk           (core_clk),
@@ -313,6 +339,8 @@ module tsync_tb;
     .hoard              (credit_hoard),
     .fault_kind         (pass_fault_kind),
     .fault_beats        (pass_fault_beats),
+    .early_hold         (early_hold),
+    .hold_ready         (sym_hold),
     .credits            (credits),
     .beats_sent         (beats_sent),
     .passes_taken       (passes_taken),
@@ -547,10 +575,28 @@ module tsync_tb;
   logic        sym_last_prev = 1'b0;
   int  returning_length [$];       // passes sent and not yet returned by the stand-in
   bit  returning_open [$];         // another pass of the same burst follows
+  bit  sym_returned = 1'b0;        // the open pass was returned before its last symbol left
+  longint sym_returned_cycle = 0;
+  int  sym_returned_index = 0;
+  int  pass_unjudged = 0;
+  int  pass_off_model = 0;
+
+  // final-pass flag
+  int  flags_set_checked = 0;
+  int  flags_clear_checked = 0;
+  int  flags_unjudged = 0;
+  int  flags_off_model = 0;
+  int  flags_moved = 0;
+  int  flags_by_count [9][2];      // judged flags by the burst's pass count, clear and set
+  int  early_returns = 0;
+  int  mixed_passes = 0;           // passes started while the other slot holds another pass count
+  int  pass_count_changes = 0;
+  int  last_first_record = -1;
 
   task automatic clear_symbol_state();
     sym_in_pass = 1'b0;
     sym_record = -1;
+    sym_returned = 1'b0;
     returning_length.delete();
     returning_open.delete();
     for (int s = 0; s < 2; s++) begin
@@ -560,19 +606,46 @@ module tsync_tb;
     end
   endtask
 
+  // Bit 31 of symbols that still wait when their pass is returned early is not
+  // judged, because the slot may move on under them.
+  function automatic logic [31:0] unjudged_bits();
+    return sym_returned && core_cycle > sym_returned_cycle ? 32'h8000_0000 : 32'h0;
+  endfunction
+
   always @(posedge core_clk) begin
     // sym_valid holds until taken, with sym_data and sym_last unchanged
     if (core_quiet && sym_valid_prev && !sym_ready_prev) begin
       if (sym_valid !== 1'b1)
         fail("sym_valid fell without a transfer");
-      else if (sym_data !== sym_data_prev || sym_last !== sym_last_prev)
+      else if (((sym_data ^ sym_data_prev) & ~unjudged_bits()) !== 32'h0 || sym_last !== sym_last_prev)
         fail($sformatf("sym_data or sym_last changed while waiting for sym_ready (%h to %h)", sym_data_prev, sym_data));
+      else if (sym_data[31] !== sym_data_prev[31])
+        flags_moved++;
     end
     sym_valid_prev <= core_quiet ? sym_valid : 1'b0;
     sym_ready_prev <= sym_ready;
     sym_data_prev <= sym_data;
     sym_last_prev <= sym_last;
 
+    // Returned passes leave in the order they were sent. An llr_last with
+    // none outstanding belongs to the pass still at the symbol port.
+    if (core_rst_n && decoder_enable && llr_valid === 1'b1 && llr_last === 1'b1) begin
+      if (returning_length.size() > 0) begin
+        void'(returning_length.pop_front());
+        void'(returning_open.pop_front());
+      end else if (sym_in_pass) begin
+        // The pass counts as ended here, so its estimate may leave before its last symbols.
+        sym_returned = 1'b1;
+        sym_returned_cycle = core_cycle;
+        sym_returned_index = sym_index;
+        pass_unjudged = 0;
+        pass_off_model = 0;
+        early_returns++;
+        if (sym_record >= 0 && slot_busy[sym_slot])
+          record_passes_seen[sym_record]++;
+      end
+    end
+
     if (core_judged && core_rst_n && sym_valid === 1'b1 && sym_ready === 1'b1)
       check_symbol(sym_data, sym_last);
   end
@@ -582,6 +655,7 @@ module tsync_tb;
     int pass_number;
     int length;
     logic [31:0] expected;
+    logic [31:0] mask;
 
     slot = int'(data[26]);
     pass_number = int'(data[29:27]);
@@ -610,6 +684,14 @@ module tsync_tb;
           fail($sformatf("slot %0d sends pass %0d, expected pass %0d", slot, pass_number + 1, slot_next_pass[slot] + 1));
         sym_record = slot_busy[slot] ? slot_record[slot] : -1;
       end
+      if (sym_record >= 0 && slot_busy[!slot] && slot_record[!slot] >= 0
+          && record_passes(slot_record[!slot]) != record_passes(sym_record))
+        mixed_passes++;
+      if (sym_record >= 0 && pass_number == 0) begin
+        if (last_first_record >= 0 && record_passes(last_first_record) != record_passes(sym_record))
+          pass_count_changes++;
+        last_first_record = sym_record;
+      end
       sym_in_pass = 1'b1;
       sym_slot = slot;
       sym_pass = pass_number;
@@ -629,9 +711,25 @@ module tsync_tb;
         fail($sformatf("record %0d pass %0d runs past its %0d symbols", sym_record, sym_pass + 1, length));
       end else begin
         expected = sym_mem[record_offset(sym_record) + sym_pass * length + sym_index];
-        if ((data & ~32'h0400_0000) !== expected)
-          fail($sformatf("record %0d (tag %0d) pass %0d symbol %0d: sym_data %h, model %h",
-                         sym_record, record_tag(sym_record), sym_pass + 1, sym_index, data & ~32'h0400_0000, expected));
+        mask = 32'h0400_0000 | unjudged_bits();
+        if ((data & ~mask) !== (expected & ~mask))
+          fail($sformatf("record %0d (tag %0d) pass %0d symbol %0d: sym_data %h, model %h%s",
+                         sym_record, record_tag(sym_record), sym_pass + 1, sym_index, data & ~32'h0400_0000, expected,
+                         data[31] !== expected[31] ? ", final-pass bit differs" : ""));
+        if (mask[31]) begin
+          flags_unjudged++;
+          pass_unjudged++;
+          if (data[31] !== expected[31]) begin
+            flags_off_model++;
+            pass_off_model++;
+          end
+        end else begin
+          if (expected[31])
+            flags_set_checked++;
+          else
+            flags_clear_checked++;
+          flags_by_count[record_passes(sym_record)][expected[31]]++;
+        end
         if (last !== (sym_index == length - 1))
           fail($sformatf("record %0d pass %0d symbol %0d: sym_last %b", sym_record, sym_pass + 1, sym_index, last));
       end
@@ -644,16 +742,65 @@ module tsync_tb;
       sym_in_pass = 1'b0;
       passes_checked++;
       if (sym_record >= 0 && slot_busy[slot]) begin
-        record_passes_seen[sym_record]++;
+        if (!sym_returned)
+          record_passes_seen[sym_record]++;
         slot_next_pass[slot] = pass_number + 1;
         if (slot_next_pass[slot] >= record_passes(sym_record))
           slot_busy[slot] = 1'b0;
       end
-      returning_length.push_back(sym_index);
-      returning_open.push_back(sym_record >= 0 && slot_busy[slot] && pass_fault_kind == 0);
+      if (sym_returned)
+        $display("record %0d (tag %0d) pass %0d returned after %0d of %0d symbols: bit 31 of %0d not judged, %0d of them off the model",
+                 sym_record, sym_record >= 0 ? record_tag(sym_record) : -1, sym_pass + 1, sym_returned_index, sym_index,
+                 pass_unjudged, pass_off_model);
+      if (!sym_returned) begin
+        returning_length.push_back(sym_index);
+        returning_open.push_back(sym_record >= 0 && slot_busy[slot] && pass_fault_kind == 0);
+      end
+      sym_returned = 1'b0;
     end
   endtask
 
+  // LONG SYMBOL STALLS
+  // The stand-in holds sym_ready low for LONG_STALL_CYCLES at symbol
+  // LONG_STALL_INDEX of the final pass of every fourth burst, so that a
+  // flagged symbol waits while the other slot moves on.
+  localparam int LONG_STALL_CYCLES = 2500;
+  localparam int LONG_STALL_INDEX = 200;
+
+  int  long_stall_left = 0;
+  int  long_stall_record = -1;
+  int  long_stall_flagged = 0;      // cycles of this stall with a flagged symbol waiting
+  int  long_stall_estimates = 0;
+  int  long_stalls_started = 0;
+  int  long_stalls_flagged = 0;     // stalls with a flagged symbol waiting almost throughout
+  int  long_stall_other_estimates = 0;
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      sym_hold <= 1'b0;
+      long_stall_left <= 0;
+    end else if (long_stall_left > 0) begin
+      if (sym_valid === 1'b1 && sym_ready === 1'b0 && sym_data[31] === 1'b1)
+        long_stall_flagged <= long_stall_flagged + 1;
+      long_stall_left <= long_stall_left - 1;
+      if (long_stall_left == 1) begin
+        sym_hold <= 1'b0;
+        if (long_stall_flagged >= LONG_STALL_CYCLES - 8)
+          long_stalls_flagged <= long_stalls_flagged + 1;
+        long_stall_other_estimates <= long_stall_other_estimates + estimates_received - long_stall_estimates;
+      end
+    end else if (long_stalls && core_quiet && !est_hold && sym_in_pass && sym_record >= 0
+                 && sym_record != long_stall_record && sym_record % 4 == 1
+                 && sym_pass == record_passes(sym_record) - 1 && sym_index == LONG_STALL_INDEX) begin
+      sym_hold <= 1'b1;
+      long_stall_left <= LONG_STALL_CYCLES;
+      long_stall_record <= sym_record;
+      long_stall_flagged <= 0;
+      long_stall_estimates <= estimates_received;
+      long_stalls_started <= long_stalls_started + 1;
+    end
+  end
+
   // BACK-PRESSURE COUNTS
   int sym_wait_cycles = 0;
   int est_wait_cycles = 0;
@@ -782,6 +929,9 @@ module tsync_tb;
                      est_words[0], est_words[1], est_words[2],
                      form_word(found, 0, 0), form_word(found, 0, 1), form_word(found, 0, 2)));
     end
+    if (found < burst_count && record_outcome(found) == 0 && record_faulted(found) && est_words[0][30:28] != 3'd3)
+      fail($sformatf("record %0d (tag %0d) had a decoder fault, but its estimate carries status %0d", found, tag,
+                     est_words[0][30:28]));
     if (found < burst_count && record_outcome(found) == 0 && form_equal(found, 0)
         && record_passes_seen[found] != record_passes(found))
       fail($sformatf("record %0d estimated after %0d of its %0d passes", found,
@@ -824,12 +974,6 @@ module tsync_tb;
     end
   end
 
-  always @(posedge core_clk)
-    if (core_rst_n && decoder_enable && llr_valid === 1'b1 && llr_last === 1'b1 && returning_length.size() > 0) begin
-      void'(returning_length.pop_front());
-      void'(returning_open.pop_front());
-    end
-
   // PROGRESS AND WATCHDOG
   longint last_progress_cycle = 0;
   int     progress_sum;
@@ -901,10 +1045,16 @@ module tsync_tb;
   endtask
 
   // Each trigger returns 1 when its event came, 0 when it timed out.
+  // In test=reset_core the pass must be its burst's last, so that the reset
+  // meets a flagged symbol.
   task automatic trigger_mid_pass(input int target, output bit hit);
     int waited;
+    bit final_only;
     waited = 0;
-    while (!(sym_in_pass && sym_index >= target && sym_index < target + 64) && waited < TRIGGER_TIMEOUT) begin
+    final_only = test_name == "reset_core";
+    while (!(sym_in_pass && sym_index >= target && sym_index < target + 64
+             && (!final_only || (sym_record >= 0 && sym_pass == record_passes(sym_record) - 1)))
+           && waited < TRIGGER_TIMEOUT) begin
       @(posedge core_clk);
       waited++;
     end
@@ -954,6 +1104,7 @@ module tsync_tb;
   int hits_fill = 0;
   int hits_mid_fill = 0;
   int hits_mid_pass = 0;
+  int hits_mid_final = 0;          // mid-pass resets inside a final pass
   int hits_release = 0;
   int hits_mid_estimate = 0;
   int hits_llr = 0;
@@ -1039,6 +1190,8 @@ module tsync_tb;
           0: begin
             trigger_mid_pass(20 + 50 * ((phase / 3) % 3), hit);
             hits_mid_pass += int'(hit);
+            if (hit && sym_in_pass && sym_record >= 0 && sym_pass == record_passes(sym_record) - 1)
+              hits_mid_final++;
           end
           1: begin
             trigger_release(phase % 5, hit);
@@ -1065,12 +1218,25 @@ module tsync_tb;
           fail($sformatf("reset_chan reached %0d fill handshakes, %0d cut bursts, %0d mid-pass resets",
                          hits_fill, hits_mid_fill, hits_mid_pass));
       "reset_core":
-        if (hits_fill == 0 || hits_mid_pass == 0)
-          fail($sformatf("reset_core reached %0d fill handshakes and %0d mid-pass resets", hits_fill, hits_mid_pass));
-      "stalls":
+        if (hits_fill == 0 || hits_mid_pass == 0 || hits_mid_final == 0)
+          fail($sformatf("reset_core reached %0d fill handshakes and %0d mid-pass resets, %0d of them in a final pass",
+                         hits_fill, hits_mid_pass, hits_mid_final));
+      "stalls": begin
         if (sym_wait_cycles == 0 || est_wait_cycles == 0 || desc_wait_cycles == 0 || credit_wait_cycles == 0)
           fail($sformatf("stalls saw %0d symbol, %0d estimate, %0d descriptor and %0d LLR credit wait cycles",
                          sym_wait_cycles, est_wait_cycles, desc_wait_cycles, credit_wait_cycles));
+        if (long_stalls_flagged < 2)
+          fail($sformatf("stalls held a final-pass symbol through %0d long stalls of %0d started",
+                         long_stalls_flagged, long_stalls_started));
+      end
+      "errors": begin
+        if (early_returns != early_faults() || flags_unjudged == 0)
+          fail($sformatf("errors returned %0d of %0d early ends while symbols of the pass waited, %0d symbols",
+                         early_returns, early_faults(), flags_unjudged));
+        if (est_status_count[1] == 0 || est_status_count[2] == 0 || est_status_count[3] == 0)
+          fail($sformatf("errors saw %0d dropped bursts, %0d dropped descriptors and %0d decoder faults",
+                         est_status_count[1], est_status_count[2], est_status_count[3]));
+      end
       "reset_both":
         if (marks_done < 2)
           fail("reset_both applied fewer than two resets");
@@ -1084,10 +1250,17 @@ module tsync_tb;
       "llr_reset":
         if (hits_llr == 0)
           fail("llr_reset never reset during an LLR pass");
-      "limits":
+      "limits": begin
         if (test_mode_checks != 8 || desc_timed_releases < 6)
           fail($sformatf("limits made %0d of 8 test mode checks and timed %0d descriptors against an LLR return",
                          test_mode_checks, desc_timed_releases));
+        if (mixed_passes == 0 || pass_count_changes == 0)
+          fail($sformatf("limits ran %0d passes beside a burst of another pass count and changed the pass count %0d times",
+                         mixed_passes, pass_count_changes));
+        if (flags_by_count[1][1] == 0 || flags_by_count[8][1] == 0 || flags_by_count[8][0] == 0)
+          fail($sformatf("limits checked %0d flags at a pass count of 1 and %0d set, %0d clear at 8",
+                         flags_by_count[1][1], flags_by_count[8][1], flags_by_count[8][0]));
+      end
       default: ;
     endcase
   endtask
@@ -1209,12 +1382,23 @@ module tsync_tb;
     $display("waits: %0d sym_ready, %0d est_ready, %0d desc_ready, %0d smp_ready, %0d for an LLR credit",
              sym_wait_cycles, est_wait_cycles, desc_wait_cycles, smp_wait_cycles, credit_wait_cycles);
     if (marks_done > 0)
-      $display("resets at %0d fill handshakes, %0d cut bursts, %0d mid-pass, %0d releases, %0d mid-estimate, %0d LLR passes, %0d buffers held, %0d timed out",
-               hits_fill, hits_mid_fill, hits_mid_pass, hits_release, hits_mid_estimate, hits_llr, hits_full,
-               phases_timed_out);
+      $display("resets at %0d fill handshakes, %0d cut bursts, %0d mid-pass (%0d in a final pass), %0d releases, %0d mid-estimate, %0d LLR passes, %0d buffers held, %0d timed out",
+               hits_fill, hits_mid_fill, hits_mid_pass, hits_mid_final, hits_release, hits_mid_estimate, hits_llr,
+               hits_full, phases_timed_out);
     if (test_mode_start || desc_timed)
       $display("test mode checks %0d; descriptors timed against an LLR return %0d",
                test_mode_checks, desc_timed_releases);
+    $display("final-pass flag: %0d set and %0d clear checked, %0d not judged after an early llr_last (%0d off the model, %0d changes while waiting)",
+             flags_set_checked, flags_clear_checked, flags_unjudged, flags_off_model, flags_moved);
+    $display("passes early %0d; passes beside another pass count %0d; pass count changes between bursts %0d",
+             early_returns, mixed_passes, pass_count_changes);
+    for (int count = 1; count <= 8; count++)
+      if (flags_by_count[count][0] + flags_by_count[count][1] > 0)
+        $display("final-pass flag at a pass count of %0d: %0d set, %0d clear", count, flags_by_count[count][1],
+                 flags_by_count[count][0]);
+    if (long_stalls)
+      $display("long sym_ready stalls %0d, %0d with a final-pass symbol waiting throughout, %0d estimates meanwhile",
+               long_stalls_started, long_stalls_flagged, long_stall_other_estimates);
     $display("estimates by status: %0d, %0d, %0d, %0d, %0d; decoder faults %0d of %0d",
              est_status_count[0], est_status_count[1], est_status_count[2], est_status_count[3],
              est_status_count[4], faults_applied, fault_count);
diff --git a/tb/tsync_tb_decoder.sv b/tb/tsync_tb_decoder.sv
index e900e33..00e8a45 100644
--- a/tb/tsync_tb_decoder.sv
+++ b/tb/tsync_tb_decoder.sv
@@ -25,6 +25,8 @@ module tsync_tb_decoder #(
   input  bit          hoard,             // wait for all eight credits, then send back to back
   input  int          fault_kind,        // for the pass now arriving: 0 none, 1 early llr_last, 2 extra beats
   input  int          fault_beats,
+  input  bit          early_hold,        // an early llr_last goes out while the rest of its pass waits
+  input  bit          hold_ready,        // sym_ready held low
 
   output int          credits,
   output int          beats_sent,
@@ -39,6 +41,8 @@ module tsync_tb_decoder #(
   localparam int PASS_DEPTH = 64;
   localparam int CREDIT_LINE = 64;
   localparam logic [31:0] EXTRA_BEAT = 32'h8181_8181;
+  localparam int EARLY_WAIT = 400;        // cycles after an early llr_last before the rest of the pass is taken
+  localparam int DROP_SPACING = 16;       // one dropped symbol taken every this many cycles
 
   // SYMBOL TO LLR
   function automatic logic [7:0] saturate(input int value);
@@ -80,6 +84,9 @@ module tsync_tb_decoder #(
   int          pass_first;                // beat index of the first symbol of the pass now arriving
   logic [CREDIT_LINE-1:0] credit_line;
   bit          bursting;
+  bit          dropping;                  // rest of a pass that ended early, taken without beats
+  int          drop_pass;                 // pass index of that early end
+  longint      drop_release;              // cycle from which the rest is taken, -1 until its llr_last left
 
   logic        ready_reg;
   logic        valid_reg;
@@ -108,6 +115,9 @@ module tsync_tb_decoder #(
       cycle <= 0;
       credit_line <= '0;
       bursting <= 1'b0;
+      dropping <= 1'b0;
+      drop_pass <= 0;
+      drop_release <= -1;
     end else begin
       int credits_next;
       int beat_tail_next;
@@ -115,6 +125,8 @@ module tsync_tb_decoder #(
       int beat_head_next;
       int pass_head_next;
       bit send;
+      bit dropping_next;
+      longint drop_release_next;
 
       cycle <= cycle + 1;
       credits_next = credits;
@@ -122,6 +134,8 @@ module tsync_tb_decoder #(
       pass_tail_next = pass_tail;
       beat_head_next = beat_head;
       pass_head_next = pass_head;
+      dropping_next = dropping;
+      drop_release_next = drop_release;
 
       // credits returned by the block, seen late when a delay is set
       credit_line <= {credit_line[CREDIT_LINE-2:0], llr_credit};
@@ -129,13 +143,29 @@ module tsync_tb_decoder #(
         credits_next = credits_next + 1;
 
       // symbol intake
-      if (sym_valid && sym_ready) begin
+      if (sym_valid && sym_ready && dropping) begin
+        if (sym_last)
+          dropping_next = 1'b0;
+      end else if (sym_valid && sym_ready) begin
         if (sym_data[30])
           pass_first = beat_tail;
         beat_data[beat_tail % BEAT_DEPTH] = llr_beat(sym_data);
         beat_last[beat_tail % BEAT_DEPTH] = sym_last;
         beat_tail_next = beat_tail + 1;
-        if (sym_last) begin
+
+        // With early_hold the pass ends at beat m and is returned while the
+        // block still holds its remaining symbols.
+        if (early_hold && !sym_last && fault_kind == 1 && fault_beats > 0
+            && pass_first + fault_beats == beat_tail_next) begin
+          beat_last[(beat_tail_next - 1) % BEAT_DEPTH] = 1'b1;
+          faults_applied <= faults_applied + 1;
+          pass_end[pass_tail % PASS_DEPTH] = cycle;
+          dropping_next = 1'b1;
+          drop_pass <= pass_tail;
+          drop_release_next = -1;
+          pass_tail_next = pass_tail + 1;
+          passes_taken <= passes_taken + 1;
+        end else if (sym_last) begin
           // A faulty pass ends early with llr_last, or runs past its length.
           if (fault_kind == 1 && fault_beats > 0 && pass_first + fault_beats < beat_tail_next) begin
             beat_tail_next = pass_first + fault_beats;
@@ -175,6 +205,8 @@ module tsync_tb_decoder #(
         if (beat_last[beat_head % BEAT_DEPTH]) begin
           pass_head_next = pass_head + 1;
           passes_returned <= passes_returned + 1;
+          if (dropping_next && pass_head == drop_pass)
+            drop_release_next = cycle + EARLY_WAIT;
         end
         beat_head_next = beat_head + 1;
       end else begin
@@ -187,13 +219,20 @@ module tsync_tb_decoder #(
       pass_tail <= pass_tail_next;
       beat_head <= beat_head_next;
       pass_head <= pass_head_next;
+      dropping <= dropping_next;
+      drop_release <= drop_release_next;
 
       // symbol port readiness
-      case (ready_mode)
-        1: ready_reg <= sym_valid && !(sym_valid && sym_ready);
-        2: ready_reg <= ($urandom % 100) >= stall_percent;
-        default: ready_reg <= 1'b1;
-      endcase
+      if (hold_ready || (dropping_next && (drop_release_next < 0 || cycle < drop_release_next)))
+        ready_reg <= 1'b0;
+      else if (dropping_next)
+        ready_reg <= (cycle % DROP_SPACING) == 0 && !(sym_valid && sym_ready);
+      else
+        case (ready_mode)
+          1: ready_reg <= sym_valid && !(sym_valid && sym_ready);
+          2: ready_reg <= ($urandom % 100) >= stall_percent;
+          default: ready_reg <= 1'b1;
+        endcase
     end
   end
 
diff --git a/tests/unit/chain_vectors.py b/tests/unit/chain_vectors.py
index d318808..967a1d8 100644
--- a/tests/unit/chain_vectors.py
+++ b/tests/unit/chain_vectors.py
@@ -78,7 +78,7 @@ def main():
     soft = [dp.soft_symbol(b, mod) for b in beats] + [0] * (length - fill)
     second = dp.run_pass(words, length, after0.timing, rate, after0.cos, after0.sin, order,
                          pass_num=1, mod=mod, spacing=spacing, pilot_bits=pilot_bits,
-                         soft_words=soft, fill=fill)
+                         soft_words=soft, fill=fill, final=True)
     after1 = dp.update(second.sums, after0.timing, after0.phase, gain_timing, gain_phase)
 
     saturated = (derivative_limits(words, length, slot.timing, rate, slot.cos, slot.sin, order)
diff --git a/tests/unit/selftest.sh b/tests/unit/selftest.sh
index 77fda1d..ae5c919 100755
--- a/tests/unit/selftest.sh
+++ b/tests/unit/selftest.sh
@@ -71,6 +71,18 @@ expect_failure "unit scheduler" $d/sched.log "not issued within 200 cycles"
 top_bench tie_stall
 expect_failure "test=limits, tie issues no pass" $d/limits.log "watchdog"
 
+# FINAL-PASS FLAG
+# Each slot shows the other slot's flag.
+fault flag_swap tsync_sched.sv "    assign final_pass = all_issued;" "    assign final_pass = {all_issued[0], all_issued[1]};"
+d=$out/flag_swap
+verilator --binary --timing -Wno-fatal -Wno-WIDTH --top-module tb_sched -Mdir $d/sched -j $jobs tests/unit/tb_sched.sv \
+    $d/tsync_sched.sv $d/tsync_sync.sv $d/tsync_descq.sv $d/tsync_estq.sv $d/tsync_cg.sv tb/cells/sg13g2_slgcp_1.v \
+    > $d/sched_build.log 2>&1
+timeout 300 $d/sched/Vtb_sched > $d/sched.log 2>&1 || true
+expect_failure "unit scheduler, flags swapped" $d/sched.log "final_pass . during pass"
+top_bench flag_swap
+expect_failure "test=limits, flags swapped" $d/limits.log "final-pass bit differs"
+
 # RESET BYPASS
 # The reset bridges ignore test_mode.
 fault no_bypass tsync_rst_sync.sv "    assign rst_out_n = test_mode ? rst_in_n : stage2;" "    assign rst_out_n = stage2;"
diff --git a/tests/unit/tb_chain.sv b/tests/unit/tb_chain.sv
index 6c8055c..aa89c90 100644
--- a/tests/unit/tb_chain.sv
+++ b/tests/unit/tb_chain.sv
@@ -86,6 +86,7 @@ module tb_chain;
     logic [3:0][15:0] softbuf_rdata;
     logic [1:0]       llr_done;
     logic [1:0]       slot_llr_err;
+    logic             last_pass = 1'b0;
 
     // UNITS
 
@@ -108,9 +109,11 @@ module tb_chain;
         .rot_cos, .rot_sin, .rot_valid, .rot_meta, .rot_i, .rot_q, .rot_di, .rot_dq
     );
 
+    // Slot 1 carries the opposite flag, so a flag taken from the wrong slot shows.
     tsync_symq u_symq (
         .core_clk, .rst_n, .sym_issue, .sym_space, .rot_valid, .rot_meta,
-        .rot_i(rot_i), .rot_q(rot_q), .sym_data, .sym_last, .sym_valid, .sym_ready
+        .rot_i(rot_i), .rot_q(rot_q), .final_pass({!last_pass, last_pass}),
+        .sym_data, .sym_last, .sym_valid, .sym_ready
     );
 
     tsync_softmap u_softmap (
@@ -209,6 +212,7 @@ module tb_chain;
         length = int'(params[0]);
         received = 0;
         current = number;
+        last_pass = number == 1;
         @(negedge core_clk);
         pass_req = 1'b1;
         pass_num = 3'(number);
diff --git a/tests/unit/tb_sched.sv b/tests/unit/tb_sched.sv
index 0db2d36..43bdb4d 100644
--- a/tests/unit/tb_sched.sv
+++ b/tests/unit/tb_sched.sv
@@ -48,6 +48,7 @@ module tb_sched;
     logic [1:0][15:0] slot_phase;
     logic [1:0][14:0] slot_corr;
     logic [1:0]       slot_llr_err = 2'b00;
+    logic [1:0]       final_pass;
 
     tsync_sched dut (
         .clk, .rst_n, .scan_en(1'b0),
@@ -59,7 +60,7 @@ module tb_sched;
         .pass_pilot_sym, .pass_pilot_sp, .pass_rate,
         .slot_load, .slot_load_id, .slot_init_timing, .slot_init_phase, .slot_gain_timing,
         .slot_gain_phase,
-        .slot_ready, .slot_timing, .slot_phase, .slot_corr, .slot_llr_err
+        .slot_ready, .slot_timing, .slot_phase, .slot_corr, .slot_llr_err, .final_pass
     );
 
     // BURSTS
@@ -214,6 +215,37 @@ module tb_sched;
         end
     end
 
+    // FINAL-PASS FLAG
+
+    // From pass_ack until the slot's LLRs are back, the flag must show
+    // whether the pass out is the burst's last.
+    bit pass_out [2] = '{1'b0, 1'b0};
+    int flag_checks [2] = '{0, 0};
+
+    always @(posedge clk) begin
+        for (int s = 0; s < 2; s++) begin
+            if (!rst_n || slot_ready[s]) begin
+                pass_out[s] = 1'b0;
+            end
+        end
+        if (rst_n && pass_req && pass_ack)
+            pass_out[int'(pass_slot)] = 1'b1;
+    end
+
+    // checked between edges, once the scheduler and the counts above have settled
+    always @(negedge clk) begin
+        for (int s = 0; s < 2; s++) begin
+            if (pass_out[s] && slot_burst[s] >= 0) begin
+                bit last;
+                last = slot_passes[s] == burst_passes[slot_burst[s]];
+                flag_checks[int'(last)]++;
+                if (final_pass[s] !== last)
+                    fail($sformatf("slot %0d final_pass %b during pass %0d of %0d", s, final_pass[s],
+                                   slot_passes[s], burst_passes[slot_burst[s]]));
+            end
+        end
+    end
+
     // SIMULTANEOUS REQUESTS
 
     // Both slots waiting with slot_ready high in one cycle is the case under
@@ -346,6 +378,8 @@ module tb_sched;
         foreach (tie_winner[n]) winners[tie_winner[n]]++;
         $display("passes issued %0d, estimates %0d, simultaneous requests %0d (slot 0 first %0d, slot 1 first %0d)",
                  passes_issued, estimates, ties_seen, winners[0], winners[1]);
+        $display("final_pass checked in %0d cycles of earlier passes and %0d of final passes", flag_checks[0],
+                 flag_checks[1]);
         if (errors == 0) begin
             $display("BENCH PASS");
         end else begin
@@ -388,6 +422,9 @@ module tb_sched;
         wait_estimates(BURSTS);
         wait_cycles(50);
 
+        if (flag_checks[0] == 0 || flag_checks[1] == 0)
+            fail($sformatf("final_pass checked in %0d cycles of earlier passes and %0d of final passes",
+                           flag_checks[0], flag_checks[1]));
         if (ties_seen < 3)
             fail($sformatf("both slots asked in the same cycle %0d times, the scenario makes 3", ties_seen));
         if (passes_issued != 14)
