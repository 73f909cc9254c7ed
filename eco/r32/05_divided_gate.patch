--- /dev/null
+++ b/tb/divided_gate_tb.sv
@@ -0,0 +1,59 @@
+// Top-level testbench that watches the flag of the divided port gates.
+module divided_gate_tb;
+
+  scad_wbe_tb bench ();
+
+  // u_clocking.divided_ready meets the half and quarter port enables at
+  // their gates, and constraints/func.sdc bounds its path to the ports
+  // rather than timing it against the divided clocks. That holds only while
+  // the flag changes with the other input of both gates closed (the
+  // divided enable or core_rst_n low), so that no port moves with it. The
+  // inputs are sampled at each falling core_clk edge, between updates.
+  bit   started = 1'b0;
+  logic ready_was = 1'b0;
+  logic half_was = 1'b0;
+  logic quarter_was = 1'b0;
+  int   rises = 0;
+  int   falls = 0;
+  int   misses = 0;
+
+  wire ready_now   = bench.dut.u_clocking.divided_ready;
+  wire half_now    = bench.dut.u_clocking.half_open && bench.core_rst_n;
+  wire quarter_now = bench.dut.u_clocking.quarter_open && bench.core_rst_n;
+
+  always @(negedge bench.core_clk) begin
+    if (started && ready_now !== ready_was) begin
+      if (ready_now) rises++;
+      else falls++;
+      if (half_was !== 1'b0 || half_now !== 1'b0 || quarter_was !== 1'b0 || quarter_now !== 1'b0) begin
+        misses++;
+        $display("divided gate: divided_ready went %b at %0t ps with an open gate input (half %b to %b, quarter %b to %b)",
+                 ready_now, $time, half_was, half_now, quarter_was, quarter_now);
+      end
+    end
+    started     <= 1'b1;
+    ready_was   <= ready_now;
+    half_was    <= half_now;
+    quarter_was <= quarter_now;
+  end
+
+  // +divided_gate_bad holds the half enable open until the flag rises, which
+  // the check must report.
+  initial begin
+    if ($test$plusargs("divided_gate_bad")) begin
+      force bench.dut.u_clocking.half_open = 1'b1;
+      wait (bench.div_rst_n === 1'b1);
+      wait (bench.dut.u_clocking.divided_ready === 1'b1);
+      @(negedge bench.core_clk);
+      release bench.dut.u_clocking.half_open;
+    end
+  end
+
+  final begin
+    if (misses == 0 && rises > 0)
+      $display("divided gate: PASS, %0d rises and %0d falls of divided_ready, each with both gates closed", rises, falls);
+    else
+      $display("divided gate: FAIL, %0d of %0d changes of divided_ready with a gate input open", misses, rises + falls);
+  end
+
+endmodule
