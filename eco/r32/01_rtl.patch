--- a/rtl/scad_wbe.sv
+++ b/rtl/scad_wbe.sv
@@ -386,6 +386,8 @@
     .xrsp_valid       (xrsp_valid),
     .xrsp_ready       (xrsp_ready),
     .xrsp_data        (xrsp_data),
+    .ctx_free_valid   (ctx_free_valid),
+    .ctx_free_id      (ctx_free_id),
     .inval_start      (inval_start),
     .inval_busy       (inval_busy),
     .epoch_busy       (epoch_busy),
--- a/rtl/wbe_clocking.sv
+++ b/rtl/wbe_clocking.sv
@@ -28,6 +28,8 @@
   logic       core_sync_n;
   logic       core_run;
   logic       spanned;
+  logic       divided_ready;
+  logic       divided_en;
   logic       half_open;
   logic       quarter_open;
   logic       mgmt_sync_n;
@@ -88,7 +90,8 @@
   // The run flag changes only on core edges between half_clk edges, so the
   // divided domains never sample it on the edge that changes it. It rises
   // only after a quarter_clk edge has passed with the reset applied, so a
-  // short core_rst_n pulse still reaches every domain.
+  // short core_rst_n pulse still reaches every domain. It is also loaded while
+  // div_rst_n holds half_last at 1, so the first divided edges sample it clear.
   always_ff @(posedge core_clk) begin
     if (!core_sync_n) begin
       spanned <= 1'b0;
@@ -98,7 +101,7 @@
   end
 
   always_ff @(posedge core_clk) begin
-    if (!half_last) begin
+    if (!div_rst_n || !half_last) begin
       core_run <= core_sync_n && spanned;
     end
   end
@@ -118,6 +121,16 @@
     core_open <= core_sync_n && core_run;
   end
 
+  // The divided enables hold their power-up values until the first divided
+  // edge, so their gates stay closed until the core edge after it.
+  always_ff @(posedge core_clk) begin
+    if (!div_rst_n) begin
+      divided_ready <= 1'b0;
+    end else if (!half_last) begin
+      divided_ready <= 1'b1;
+    end
+  end
+
   always_ff @(posedge half_clk) begin
     half_open <= core_run;
   end
@@ -132,15 +145,21 @@
     .q  (core_port_en)
   );
 
+  wbe_port_gate u_divided_port_en (
+    .d  (divided_ready),
+    .en (core_rst_n),
+    .q  (divided_en)
+  );
+
   wbe_port_gate u_half_port_en (
     .d  (half_open),
-    .en (core_rst_n),
+    .en (divided_en),
     .q  (half_port_en)
   );
 
   wbe_port_gate u_quarter_port_en (
     .d  (quarter_open),
-    .en (core_rst_n),
+    .en (divided_en),
     .q  (quarter_port_en)
   );
 
--- a/rtl/wbe_xlate.sv
+++ b/rtl/wbe_xlate.sv
@@ -25,6 +25,10 @@
   output logic         xrsp_ready,
   input  logic [63:0]  xrsp_data,
 
+  // CONTEXT RELEASE
+  input  logic         ctx_free_valid,
+  input  logic [2:0]   ctx_free_id,
+
   // INVALIDATION
   input  logic         inval_start,
   output logic         inval_busy,
@@ -73,10 +77,15 @@
   logic [2:0]   s2_ctx;
   logic [33:0]  s2_page;
   logic [5:0]   s2_set;
+  logic         lk_orphan;               // held lookup of a freed context
+  logic         s1_orphan;
+  logic         s2_orphan;
 
   // OUTSTANDING REQUESTS
   logic [1:0]   entry_state [16];
   logic [15:0]  entry_stale;
+  logic [15:0]  entry_orphan;            // context freed since the miss
+  logic [15:0]  orphan_now;
   logic [33:0]  entry_page [16];
   logic [2:0]   entry_ctx [16];
   logic [5:0]   entry_set [16];
@@ -124,6 +133,8 @@
   logic rsp_go;
   logic rsp_known;
   logic rsp_stale;
+  logic rsp_orphan;
+  logic f2_orphan;
   logic fill_read;
   logic lookup_read;
   logic fill_cancel;
@@ -133,6 +144,8 @@
   assign rsp_go = rsp_valid && !f2_valid && !s2_valid && !inval_apply;
   assign rsp_known = rsp_sent;
   assign rsp_stale = entry_stale[rsp_tag];
+  assign rsp_orphan = orphan_now[rsp_tag];
+  assign f2_orphan = orphan_now[f2_tag];
   assign fill_read = rsp_go && rsp_known && !rsp_stale && !rsp_fault;
   assign lookup_read = s1_valid && !f2_valid && !rsp_valid;
   assign fill_cancel = entry_stale[f2_tag] || inval_apply;
@@ -312,6 +325,43 @@
     end
   end
 
+  // ORPHANED REQUESTS
+  // Freeing a context marks its requests and the lookups on their way to one.
+  // A marked answer fills the cache but reaches no context, and a marked stale
+  // entry is freed rather than sent again. The free also counts in its own
+  // cycle, since the context can be taken again two cycles later.
+  logic free_lk;
+  logic free_s1;
+  logic free_s2;
+
+  assign free_lk = ctx_free_valid && (ctx_free_id == lk_ctx);
+  assign free_s1 = ctx_free_valid && (ctx_free_id == s1_ctx);
+  assign free_s2 = ctx_free_valid && (ctx_free_id == s2_ctx);
+
+  always_comb begin
+    for (int e = 0; e < 16; e++) begin
+      orphan_now[e] = entry_orphan[e] || (ctx_free_valid && (entry_ctx[e] == ctx_free_id));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lk_orphan <= 1'b0;
+      s1_orphan <= 1'b0;
+      s2_orphan <= 1'b0;
+    end else begin
+      lk_orphan <= lk_valid && !lk_ready && (lk_orphan || free_lk);
+      if (lk_valid && lk_ready) begin
+        s1_orphan <= lk_orphan || free_lk;
+      end else if (s1_valid && free_s1) begin
+        s1_orphan <= 1'b1;
+      end
+      if (lookup_read) begin
+        s2_orphan <= s1_orphan || free_s1;
+      end
+    end
+  end
+
   // ENTRY TABLE
   logic       entry_free;
   logic [3:0] free_index;
@@ -324,13 +374,13 @@
     entry_requeue = 1'b0;
     requeue_index = f2_tag;
     if (f2_valid) begin
-      entry_free = !fill_cancel;
-      entry_requeue = fill_cancel;
+      entry_free = !fill_cancel || f2_orphan;
+      entry_requeue = fill_cancel && !f2_orphan;
     end else if (rsp_go && rsp_known) begin
       free_index = rsp_tag;
       requeue_index = rsp_tag;
-      entry_free = !rsp_stale && rsp_fault;
-      entry_requeue = rsp_stale;
+      entry_free = rsp_stale ? rsp_orphan : rsp_fault;
+      entry_requeue = rsp_stale && !rsp_orphan;
     end
   end
 
@@ -340,16 +390,21 @@
         entry_state[e] <= ENTRY_FREE;
       end
       entry_stale <= '0;
+      entry_orphan <= '0;
       free_count <= 5'd16;
     end else begin
       for (int e = 0; e < 16; e++) begin
         if (inval_apply && (entry_state[e] == ENTRY_SENT)) begin
           entry_stale[e] <= 1'b1;
         end
+        if (ctx_free_valid && (entry_state[e] != ENTRY_FREE) && (entry_ctx[e] == ctx_free_id)) begin
+          entry_orphan[e] <= 1'b1;
+        end
       end
       if (miss_alloc) begin
         entry_state[alloc_index] <= ENTRY_QUEUED;
         entry_stale[alloc_index] <= 1'b0;
+        entry_orphan[alloc_index] <= s2_orphan || free_s2;
       end
       if (issue_load) begin
         entry_state[issue_index] <= ENTRY_ISSUING;
@@ -476,13 +531,13 @@
   // the fault capture.
   logic fault_result;
 
-  assign fault_result = rsp_go && rsp_known && !rsp_stale && rsp_fault;
+  assign fault_result = rsp_go && rsp_known && !rsp_stale && rsp_fault && !rsp_orphan;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       tr_valid <= 1'b0;
     end else begin
-      tr_valid <= lookup_hit || fill_write || fault_result;
+      tr_valid <= lookup_hit || (fill_write && !f2_orphan) || fault_result;
     end
   end
 
