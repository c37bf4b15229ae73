diff --git a/checks/latency_tb.sv b/checks/latency_tb.sv
index 0853d40..530e774 100644
--- a/checks/latency_tb.sv
+++ b/checks/latency_tb.sv
@@ -108,7 +108,7 @@ module latency_tb;
     tsync_softmap u_softmap (
         .core_clk, .rst_n, .llr_data, .llr_last, .llr_valid, .llr_credit,
         .pass_ack, .pass_slot, .pass_num, .pass_len, .pass_mod,
-        .slot_load, .slot_load_id(1'b0), .soft_ren, .soft_rbuf, .soft_raddr, .soft_fill,
+        .slot_load, .slot_load_id(1'b0), .final_pass(2'b00), .soft_ren, .soft_rbuf, .soft_raddr, .soft_fill,
         .softbuf_men, .softbuf_wen, .softbuf_addr, .softbuf_wdata, .llr_done, .slot_llr_err
     );
 
diff --git a/rtl/tsync.sv b/rtl/tsync.sv
index a4c7cef..0f7ab05 100644
--- a/rtl/tsync.sv
+++ b/rtl/tsync.sv
@@ -376,6 +376,7 @@ module tsync #(
         .pass_mod      (pass_mod),
         .slot_load     (slot_load),
         .slot_load_id  (slot_load_id),
+        .final_pass    (final_pass),
         .soft_ren      (soft_ren),
         .soft_rbuf     (soft_rbuf),
         .soft_raddr    (soft_raddr),
diff --git a/rtl/tsync_softbuf.sv b/rtl/tsync_softbuf.sv
index 347916f..19594ff 100644
--- a/rtl/tsync_softbuf.sv
+++ b/rtl/tsync_softbuf.sv
@@ -12,7 +12,7 @@ module tsync_softbuf (
         .A_CLK       (clk),
         .A_MEN       (men),
         .A_WEN       (wen),
-        .A_REN       (~wen),
+        .A_REN       (men & ~wen),
         .A_ADDR      (addr),
         .A_DIN       (wdata),
         .A_DLY       (1'b1),
diff --git a/rtl/tsync_softmap.sv b/rtl/tsync_softmap.sv
index ff96a47..90f0501 100644
--- a/rtl/tsync_softmap.sv
+++ b/rtl/tsync_softmap.sv
@@ -17,6 +17,7 @@ module tsync_softmap (
     input  logic              pass_mod,
     input  logic              slot_load,
     input  logic              slot_load_id,
+    input  logic [1:0]        final_pass,       // per slot, from the scheduler
 
     // estimator reads
     input  logic              soft_ren,
@@ -146,6 +147,7 @@ module tsync_softmap (
     logic [8:0]         index;
     logic               in_pass;
     logic               write;
+    logic               store;
     logic signed [7:0]  llr [0:3];
     logic signed [5:0]  clip [0:3];
     logic signed [7:0]  soft_i;
@@ -159,6 +161,11 @@ module tsync_softmap (
     assign in_pass = (pass_count != 3'd0) & (index < cur_len);
     assign write = beat_pop & in_pass;
 
+    // A burst's final pass writes soft symbols that no pass reads, and its
+    // beats are only counted. The slot's flag holds from pass_ack until the
+    // slot is loaded again, which comes after the pass's last beat.
+    assign store = write & ~final_pass[cur_slot];
+
     // Clip each LLR to +-16 as a linear stand-in for tanh(LLR / 2).
     always_comb begin
         for (int i = 0; i < 4; i++) begin
@@ -233,11 +240,13 @@ module tsync_softmap (
             softbuf_wdata <= '0;
             soft_fill <= '0;
         end else begin
-            wr_en <= write;
-            if (write) begin
+            wr_en <= store;
+            if (store) begin
                 wr_buf <= {cur_slot, cur_parity};
                 wr_addr <= index;
                 softbuf_wdata <= {soft_q, soft_i};
+            end
+            if (write) begin
                 soft_fill[{cur_slot, cur_parity}] <= index + 9'd1;
             end
         end
diff --git a/tests/unit/tb_chain.sv b/tests/unit/tb_chain.sv
index aa89c90..a5f9faf 100644
--- a/tests/unit/tb_chain.sv
+++ b/tests/unit/tb_chain.sv
@@ -119,7 +119,8 @@ module tb_chain;
     tsync_softmap u_softmap (
         .core_clk, .rst_n, .llr_data, .llr_last, .llr_valid, .llr_credit,
         .pass_ack, .pass_slot, .pass_num, .pass_len, .pass_mod,
-        .slot_load, .slot_load_id(1'b0), .soft_ren, .soft_rbuf, .soft_raddr, .soft_fill,
+        .slot_load, .slot_load_id(1'b0), .final_pass({!last_pass, last_pass}), .soft_ren, .soft_rbuf,
+        .soft_raddr, .soft_fill,
         .softbuf_men, .softbuf_wen, .softbuf_addr, .softbuf_wdata, .llr_done, .slot_llr_err
     );
 
