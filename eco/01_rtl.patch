diff --git a/rtl/scad_wbe.sv b/rtl/scad_wbe.sv
--- a/rtl/scad_wbe.sv
+++ b/rtl/scad_wbe.sv
@@ -208,7 +208,13 @@ module scad_wbe #(
   logic         set_desc_mismatch;
   logic         set_ctx_overflow;
   logic         set_xlt_fault;
+  logic [33:0]  fault_page;
+  logic [7:0]   fault_rank;
+  logic         fault_flag;
   logic         set_write_error;
+  logic [7:0]   error_rank;
+  logic         error_decerr;
+  logic         error_flag;
   logic         inval_start;
   logic         inval_busy;
 
@@ -385,8 +391,7 @@ module scad_wbe #(
     .epoch_busy       (epoch_busy),
     .front_epoch_busy (front_epoch_busy),
     .ev_xlt_lookup    (ev_xlt_lookup),
-    .ev_xlt_miss      (ev_xlt_miss),
-    .set_xlt_fault    (set_xlt_fault)
+    .ev_xlt_miss      (ev_xlt_miss)
   );
 
   // HOST WRITE
@@ -430,7 +435,14 @@ module scad_wbe #(
     .ret_chunk_end   (ret_chunk_end),
     .epoch_busy      (epoch_busy),
     .ev_burst_out    (ev_burst_out),
+    .set_xlt_fault   (set_xlt_fault),
+    .fault_page      (fault_page),
+    .fault_rank      (fault_rank),
+    .fault_flag      (fault_flag),
     .set_write_error (set_write_error),
+    .error_rank      (error_rank),
+    .error_decerr    (error_decerr),
+    .error_flag      (error_flag),
     .axi_awvalid     (awvalid),
     .axi_awready     (axi_awready),
     .axi_awid        (axi_awid),
@@ -535,7 +547,13 @@ module scad_wbe #(
     .set_desc_mismatch (set_desc_mismatch),
     .set_ctx_overflow  (set_ctx_overflow),
     .set_xlt_fault     (set_xlt_fault),
+    .fault_page        (fault_page),
+    .fault_rank        (fault_rank),
+    .fault_flag        (fault_flag),
     .set_write_error   (set_write_error),
+    .error_rank        (error_rank),
+    .error_decerr      (error_decerr),
+    .error_flag        (error_flag),
     .inval_start       (inval_start),
     .inval_busy        (inval_busy)
   );
diff --git a/rtl/wbe_hostwr.sv b/rtl/wbe_hostwr.sv
--- a/rtl/wbe_hostwr.sv
+++ b/rtl/wbe_hostwr.sv
@@ -39,7 +39,14 @@ module wbe_hostwr #(
 
   output logic [1:0]   epoch_busy,
   output logic         ev_burst_out,
+  output logic         set_xlt_fault,
+  output logic [33:0]  fault_page,
+  output logic [7:0]   fault_rank,
+  output logic         fault_flag,
   output logic         set_write_error,
+  output logic [7:0]   error_rank,
+  output logic         error_decerr,
+  output logic         error_flag,
 
   output logic         axi_awvalid,
   input  logic         axi_awready,
@@ -90,6 +97,7 @@ module wbe_hostwr #(
   } beat_t;
 
   typedef struct packed {
+    logic       decerr;
     logic [2:0] ctx;
     logic [7:0] rank;
     logic [6:0] dsc;
@@ -254,6 +262,9 @@ module wbe_hostwr #(
   assign ret_flag = retire.flag;
   assign ret_chunk_end = retire.chunk_end;
   assign set_write_error = retire_fire && retire.error;
+  assign error_rank = retire.rank;
+  assign error_decerr = retire.decerr;
+  assign error_flag = retire.flag;
 
   // CONTEXT ACCOUNTING
   logic [7:0]  flag_valid;
@@ -443,6 +454,14 @@ module wbe_hostwr #(
   assign rec_push = flag_go || rec_go;
   assign beat_push = (flag_go && !suppress) || (beat_go && !cmd.fault);
 
+  // FAULT EVENT
+  // Only a write dropped for its own page has fault set in its record. The
+  // address field of such a record holds the IOVA page.
+  assign set_xlt_fault = rec_push && rec_in.fault;
+  assign fault_page = rec_in.addr[45:12];
+  assign fault_rank = rec_in.rank;
+  assign fault_flag = rec_in.flag;
+
   always_comb begin
     if (flag_sel) begin
       rec_in = '{
@@ -706,6 +725,7 @@ module wbe_hostwr #(
   logic       b_valid;
   logic [7:0] b_id;
   logic       b_error;
+  logic       b_decerr;
 
   always_ff @(posedge half_clk) begin
     if (rst) begin
@@ -720,6 +740,7 @@ module wbe_hostwr #(
   always_ff @(posedge half_clk) begin
     b_id <= axi_bid;
     b_error <= (axi_bresp == 2'd2) || (axi_bresp == 2'd3);
+    b_decerr <= (axi_bresp == 2'd3);
   end
 
   // TRACKER
@@ -753,6 +774,7 @@ module wbe_hostwr #(
     .resp_valid      (b_valid),
     .resp_id         (b_id),
     .resp_error      (b_error),
+    .resp_decerr     (b_decerr),
     .ret_ready       (tracker_ret_room),
     .ret_valid       (tracker_ret_valid),
     .ret_ctx         (tracker_ret.ctx),
@@ -760,6 +782,7 @@ module wbe_hostwr #(
     .ret_dsc         (tracker_ret.dsc),
     .ret_fault       (tracker_ret.fault),
     .ret_error       (tracker_ret.error),
+    .ret_decerr      (tracker_ret.decerr),
     .ret_flag        (tracker_ret.flag),
     .ret_chunk_end   (tracker_ret.chunk_end),
     .ret_epoch       (tracker_ret.epoch)
diff --git a/rtl/wbe_regs.sv b/rtl/wbe_regs.sv
--- a/rtl/wbe_regs.sv
+++ b/rtl/wbe_regs.sv
@@ -27,12 +27,18 @@ module wbe_regs #(
   input  logic        set_desc_mismatch,
   input  logic        set_ctx_overflow,
   input  logic        set_xlt_fault,
+  input  logic [33:0] fault_page,
+  input  logic [7:0]  fault_rank,
+  input  logic        fault_flag,
   input  logic        set_write_error,
+  input  logic [7:0]  error_rank,
+  input  logic        error_decerr,
+  input  logic        error_flag,
   output logic        inval_start,
   input  logic        inval_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5742_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5742_4502;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd64, 8'd8, 8'(TRACKER_ENTRIES)};
 
   localparam logic [13:0] ADDR_ID          = 14'h00;
@@ -45,6 +51,9 @@ module wbe_regs #(
   localparam logic [13:0] ADDR_LOOKUPS     = 14'h07;
   localparam logic [13:0] ADDR_MISSES      = 14'h08;
   localparam logic [13:0] ADDR_MGMT_STATUS = 14'h09;
+  localparam logic [13:0] ADDR_FAULT_LO    = 14'h0A;
+  localparam logic [13:0] ADDR_FAULT_HI    = 14'h0B;
+  localparam logic [13:0] ADDR_ERROR_INFO  = 14'h0C;
 
   // MGMT PORT REGISTERS
   logic        req_in;
@@ -114,7 +123,8 @@ module wbe_regs #(
   logic   is_mgmt;
   logic [31:0] mgmt_value;
 
-  assign is_core = (addr_in >= ADDR_CONTROL) && (addr_in <= ADDR_MISSES);
+  assign is_core = ((addr_in >= ADDR_CONTROL) && (addr_in <= ADDR_MISSES))
+                   || ((addr_in >= ADDR_FAULT_LO) && (addr_in <= ADDR_ERROR_INFO));
   assign is_mgmt = !is_core;
 
   always_comb begin
@@ -246,6 +256,43 @@ module wbe_regs #(
     end
   end
 
+  // CAPTURES
+  // VALID of each capture is its STATUS bit. A capture loads while that bit
+  // is clear or being cleared, so a clear that meets an event keeps the event.
+  logic [33:0] first_fault_page;
+  logic [7:0]  first_fault_rank;
+  logic        first_fault_flag;
+  logic [7:0]  first_error_rank;
+  logic [1:0]  first_error_response;
+  logic        first_error_flag;
+  logic        fault_load;
+  logic        error_load;
+
+  assign fault_load = set_xlt_fault && (!status[2] || status_clear[2]);
+  assign error_load = set_write_error && (!status[3] || status_clear[3]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      first_fault_page <= 34'd0;
+      first_fault_rank <= 8'd0;
+      first_fault_flag <= 1'b0;
+      first_error_rank <= 8'd0;
+      first_error_response <= 2'd0;
+      first_error_flag <= 1'b0;
+    end else begin
+      if (fault_load) begin
+        first_fault_page <= fault_page;
+        first_fault_rank <= fault_rank;
+        first_fault_flag <= fault_flag;
+      end
+      if (error_load) begin
+        first_error_rank <= error_rank;
+        first_error_response <= {1'b1, error_decerr};
+        first_error_flag <= error_flag;
+      end
+    end
+  end
+
   always_comb begin
     case (hold_index)
       ADDR_STATUS[3:0]:      core_value = {23'd0, inval_busy, 4'd0, status};
@@ -254,6 +301,9 @@ module wbe_regs #(
       ADDR_COMPLETIONS[3:0]: core_value = completions;
       ADDR_LOOKUPS[3:0]:     core_value = lookups;
       ADDR_MISSES[3:0]:      core_value = misses;
+      ADDR_FAULT_LO[3:0]:    core_value = first_fault_page[31:0];
+      ADDR_FAULT_HI[3:0]:    core_value = {status[2], 14'd0, first_fault_flag, first_fault_rank, 6'd0, first_fault_page[33:32]};
+      ADDR_ERROR_INFO[3:0]:  core_value = {status[3], 14'd0, first_error_flag, 6'd0, first_error_response, first_error_rank};
       default:               core_value = 32'd0;
     endcase
   end
diff --git a/rtl/wbe_tracker.sv b/rtl/wbe_tracker.sv
--- a/rtl/wbe_tracker.sv
+++ b/rtl/wbe_tracker.sv
@@ -20,6 +20,7 @@ module wbe_tracker #(
   input  logic       resp_valid,
   input  logic [7:0] resp_id,
   input  logic       resp_error,
+  input  logic       resp_decerr,
 
   input  logic       ret_ready,      // room for a retirement picked in this cycle
   output logic       ret_valid,
@@ -28,6 +29,7 @@ module wbe_tracker #(
   output logic [6:0] ret_dsc,
   output logic       ret_fault,
   output logic       ret_error,
+  output logic       ret_decerr,
   output logic       ret_flag,
   output logic       ret_chunk_end,
   output logic       ret_epoch
@@ -47,6 +49,7 @@ module wbe_tracker #(
   // ENTRY STATE
   logic [SLOTS-1:0] ready;     // answered, or dropped
   logic [SLOTS-1:0] error;
+  logic [SLOTS-1:0] decerr;
   info_t            info     [SLOTS];
   logic [IW-1:0]    next     [SLOTS];  // next write of the same context
   logic [IW-1:0]    next_axi [SLOTS];  // next AXI write of the same context
@@ -245,6 +248,7 @@ module wbe_tracker #(
   assign ret_dsc = dsc[ret_ctx];
   assign ret_fault = info[ret_index].fault;
   assign ret_error = error[ret_index];
+  assign ret_decerr = decerr[ret_index];
   assign ret_flag = info[ret_index].flag;
   assign ret_chunk_end = info[ret_index].chunk_end;
   assign ret_epoch = info[ret_index].epoch;
@@ -270,6 +274,7 @@ module wbe_tracker #(
     logic          axi_link_clk;
     logic          ready_value;
     logic          error_value;
+    logic          decerr_value;
     info_t         info_value;
     logic [IW-1:0] next_value;
     logic [IW-1:0] next_axi_value;
@@ -279,9 +284,11 @@ module wbe_tracker #(
       if (alloc_select[e]) begin
         ready_value <= alloc_dropped;
         error_value <= 1'b0;
+        decerr_value <= 1'b0;
       end else if (resp_select[e]) begin
         ready_value <= 1'b1;
         error_value <= resp_error;
+        decerr_value <= resp_decerr;
       end
     end
 
@@ -323,6 +330,7 @@ module wbe_tracker #(
 
     assign ready[e] = ready_value;
     assign error[e] = error_value;
+    assign decerr[e] = decerr_value;
     assign info[e] = info_value;
     assign next[e] = next_value;
     assign next_axi[e] = next_axi_value;
@@ -331,6 +339,7 @@ module wbe_tracker #(
   for (genvar e = ENTRIES; e < SLOTS; e++) begin : g_unused
     assign ready[e] = 1'b0;
     assign error[e] = 1'b0;
+    assign decerr[e] = 1'b0;
     assign info[e] = '0;
     assign next[e] = '0;
     assign next_axi[e] = '0;
diff --git a/rtl/wbe_xlate.sv b/rtl/wbe_xlate.sv
--- a/rtl/wbe_xlate.sv
+++ b/rtl/wbe_xlate.sv
@@ -33,8 +33,7 @@ module wbe_xlate (
 
   // EVENTS
   output logic         ev_xlt_lookup,
-  output logic         ev_xlt_miss,
-  output logic         set_xlt_fault
+  output logic         ev_xlt_miss
 );
 
   localparam logic [1:0] ENTRY_FREE    = 2'd0;
@@ -472,6 +471,9 @@ module wbe_xlate (
   end
 
   // RESULTS
+  // A fault result carries the IOVA page in place of the host page. No write
+  // goes out with it, and a dropped write or flag then holds its own page for
+  // the fault capture.
   logic fault_result;
 
   assign fault_result = rsp_go && rsp_known && !rsp_stale && rsp_fault;
@@ -498,7 +500,7 @@ module wbe_xlate (
     end else if (fault_result) begin
       tr_ctx <= entry_ctx[rsp_tag];
       tr_page <= entry_page[rsp_tag];
-      tr_host <= rsp_host;
+      tr_host <= {2'd0, entry_page[rsp_tag]};
       tr_fault <= 1'b1;
     end
   end
@@ -538,11 +540,9 @@ module wbe_xlate (
     if (rst) begin
       ev_xlt_lookup <= 1'b0;
       ev_xlt_miss <= 1'b0;
-      set_xlt_fault <= 1'b0;
     end else begin
       ev_xlt_lookup <= s2_valid;
       ev_xlt_miss <= xreq_fire;
-      set_xlt_fault <= fault_result;
     end
   end
 
