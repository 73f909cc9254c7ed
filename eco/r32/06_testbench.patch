--- a/tb/scad_wbe_tb.sv
+++ b/tb/scad_wbe_tb.sv
@@ -1233,6 +1233,16 @@
       fail($sformatf("phase %0d: XLT_MISSES rose by %0d, expected %0d", phase, misses_after - misses_before, phase_misses[phase]));
   endtask
 
+  // Every page of the phase is new to the cache and used by one rank, and a
+  // rank looks each of its pages up once, so every lookup misses.
+  task automatic check_lookups(int phase, logic [31:0] lookups_before);
+    logic [31:0] lookups_after;
+    reg_read(REG_LOOKUPS, lookups_after);
+    if (lookups_after - lookups_before != phase_misses[phase])
+      fail($sformatf("phase %0d: XLT_LOOKUPS rose by %0d, expected %0d, one for each page of the phase",
+                     phase, lookups_after - lookups_before, phase_misses[phase]));
+  endtask
+
   task automatic wait_writes(longint count);
     longint start;
     int     waited;
@@ -1407,14 +1417,17 @@
   endtask
 
   task automatic run_xlate();
+    logic [31:0] lookups_before;
     logic [31:0] misses_before;
     longint      requests_before;
     int          waited;
 
     // aligned ranks spread over the sets
+    reg_read(REG_LOOKUPS, lookups_before);
     reg_read(REG_MISSES, misses_before);
     run_phase(0, 10000.0);
     check_misses(0, misses_before);
+    check_lookups(0, lookups_before);
 
     // fill beside three valid ways, then hits
     for (int phase = 1; phase <= 3; phase++) begin
@@ -1429,11 +1442,13 @@
 
     // overlapping misses into a set that holds an old mapping
     core_reset(20);
+    reg_read(REG_LOOKUPS, lookups_before);
     reg_read(REG_MISSES, misses_before);
     xlt_hold_until = 4;
     xlt_hold_deadline = $realtime + 1000.0;
     run_phase(4, 5000.0);
     check_misses(4, misses_before);
+    check_lookups(4, lookups_before);
     reg_read(REG_MISSES, misses_before);
     run_phase(5, 5000.0);
     check_misses(5, misses_before);
