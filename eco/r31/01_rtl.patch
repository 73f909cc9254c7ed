--- a/rtl/wbe_regs.sv
+++ b/rtl/wbe_regs.sv
@@ -38,7 +38,7 @@
   input  logic        inval_busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5742_4502;
+  localparam logic [31:0] ID_VALUE = 32'h5742_4503;
   localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'd64, 8'd8, 8'(TRACKER_ENTRIES)};
 
   localparam logic [13:0] ADDR_ID          = 14'h00;
@@ -122,6 +122,8 @@
   logic   is_core;
   logic   is_mgmt;
   logic [31:0] mgmt_value;
+  logic   core_reset_seen;
+  logic   seen_clear;
 
   assign is_core = ((addr_in >= ADDR_CONTROL) && (addr_in <= ADDR_MISSES))
                    || ((addr_in >= ADDR_FAULT_LO) && (addr_in <= ADDR_ERROR_INFO));
@@ -131,7 +133,7 @@
     case (addr_in)
       ADDR_ID:          mgmt_value = ID_VALUE;
       ADDR_CONFIG:      mgmt_value = CONFIG_VALUE;
-      ADDR_MGMT_STATUS: mgmt_value = {30'd0, !core_alive, access_error};
+      ADDR_MGMT_STATUS: mgmt_value = {29'd0, core_reset_seen, !core_alive, access_error};
       default:          mgmt_value = 32'd0;
     endcase
   end
@@ -180,6 +182,16 @@
     end
   end
 
+  // CORE RESET SEEN
+  // The register has no reset branch because it is built on a spare flop,
+  // which has none. The management reset sets it through the logic at D.
+  assign seen_clear = (state == IDLE) && req_in && is_mgmt && write_in
+                      && (addr_in == ADDR_MGMT_STATUS) && wdata_in[2];
+
+  always_ff @(posedge mgmt_clk) begin
+    core_reset_seen <= mgmt_rst || !core_alive || (core_reset_seen && !seen_clear);
+  end
+
   always_ff @(posedge mgmt_clk) begin
     if (state == IDLE && req_in) begin
       if (is_mgmt) begin
