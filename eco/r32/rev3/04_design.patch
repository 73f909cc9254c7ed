--- a/design.json
+++ b/design.json
@@ -57,7 +57,9 @@
       "@COPY@/tests/cases/capture_core_reset.hex",
       "@COPY@/tests/cases/capture_mgmt_reset.hex",
       "@COPY@/tests/cases/flag_fault.hex",
-      "@COPY@/tests/cases/reset_seen.hex"
+      "@COPY@/tests/cases/reset_seen.hex",
+      "@COPY@/tests/cases/freed_fault.hex",
+      "@COPY@/tests/cases/freed_stale.hex"
     ],
     "seconds": 6,
     "timescale": "1ns/1ps",
@@ -65,12 +67,12 @@
       "+test=workload +cases=@COPY@/tests/cases",
       "+test=interleaved +cases=@COPY@/tests/cases",
       "+test=strided +cases=@COPY@/tests/cases",
-      "+test=xlate +cases=@COPY@/tests/cases",
+      "+test=xlate+freed_fault+freed_stale +cases=@COPY@/tests/cases",
       "+test=faults+xlt_fault_drop+capture+flag_fault +cases=@COPY@/tests/cases",
       "+test=core_reset+capture_core_reset +cases=@COPY@/tests/cases",
       "+test=mgmt_reset+capture_mgmt_reset +cases=@COPY@/tests/cases",
-      "+test=regs+reset_seen +cases=@COPY@/tests/cases",
-      "+test=contract +cases=@COPY@/tests/cases",
+      "+test=power_on+regs+reset_seen +cases=@COPY@/tests/cases +verilator+rand+reset+1",
+      "+test=power_on+contract +cases=@COPY@/tests/cases +verilator+rand+reset+2",
       "+test=random +seed=1 +cases=@COPY@/tests/cases",
       "+test=random +seed=2 +cases=@COPY@/tests/cases",
       "+test=test_mode +cases=@COPY@/tests/cases"
