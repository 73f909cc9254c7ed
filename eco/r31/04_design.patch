--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "scad_wbe",
   "files": [
-    "build/eco_src/rtl/*.sv"
+    "build/r31_src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -36,47 +36,48 @@
   "bench": {
     "top": "scad_wbe_tb",
     "files": [
-      "build/eco_src/tb/scad_wbe_tb.sv"
+      "build/r31_src/tb/scad_wbe_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/eco_src/tests/cases/workload.hex",
-      "build/eco_src/tests/cases/interleaved.hex",
-      "build/eco_src/tests/cases/strided.hex",
-      "build/eco_src/tests/cases/xlate.hex",
-      "build/eco_src/tests/cases/faults.hex",
-      "build/eco_src/tests/cases/core_reset.hex",
-      "build/eco_src/tests/cases/mgmt_reset.hex",
-      "build/eco_src/tests/cases/regs.hex",
-      "build/eco_src/tests/cases/contract.hex",
-      "build/eco_src/tests/cases/random_1.hex",
-      "build/eco_src/tests/cases/random_2.hex",
-      "build/eco_src/tests/cases/test_mode.hex",
-      "build/eco_src/tests/cases/xlt_fault_drop.hex",
-      "build/eco_src/tests/cases/capture.hex",
-      "build/eco_src/tests/cases/capture_core_reset.hex",
-      "build/eco_src/tests/cases/capture_mgmt_reset.hex",
-      "build/eco_src/tests/cases/flag_fault.hex"
+      "build/r31_src/tests/cases/workload.hex",
+      "build/r31_src/tests/cases/interleaved.hex",
+      "build/r31_src/tests/cases/strided.hex",
+      "build/r31_src/tests/cases/xlate.hex",
+      "build/r31_src/tests/cases/faults.hex",
+      "build/r31_src/tests/cases/core_reset.hex",
+      "build/r31_src/tests/cases/mgmt_reset.hex",
+      "build/r31_src/tests/cases/regs.hex",
+      "build/r31_src/tests/cases/contract.hex",
+      "build/r31_src/tests/cases/random_1.hex",
+      "build/r31_src/tests/cases/random_2.hex",
+      "build/r31_src/tests/cases/test_mode.hex",
+      "build/r31_src/tests/cases/xlt_fault_drop.hex",
+      "build/r31_src/tests/cases/capture.hex",
+      "build/r31_src/tests/cases/capture_core_reset.hex",
+      "build/r31_src/tests/cases/capture_mgmt_reset.hex",
+      "build/r31_src/tests/cases/flag_fault.hex",
+      "build/r31_src/tests/cases/reset_seen.hex"
     ],
     "seconds": 6,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload +cases=build/eco_src/tests/cases",
-      "+test=interleaved +cases=build/eco_src/tests/cases",
-      "+test=strided +cases=build/eco_src/tests/cases",
-      "+test=xlate +cases=build/eco_src/tests/cases",
-      "+test=faults+xlt_fault_drop+capture+flag_fault +cases=build/eco_src/tests/cases",
-      "+test=core_reset+capture_core_reset +cases=build/eco_src/tests/cases",
-      "+test=mgmt_reset+capture_mgmt_reset +cases=build/eco_src/tests/cases",
-      "+test=regs +cases=build/eco_src/tests/cases",
-      "+test=contract +cases=build/eco_src/tests/cases",
-      "+test=random +seed=1 +cases=build/eco_src/tests/cases",
-      "+test=random +seed=2 +cases=build/eco_src/tests/cases",
-      "+test=test_mode +cases=build/eco_src/tests/cases"
+      "+test=workload +cases=build/r31_src/tests/cases",
+      "+test=interleaved +cases=build/r31_src/tests/cases",
+      "+test=strided +cases=build/r31_src/tests/cases",
+      "+test=xlate +cases=build/r31_src/tests/cases",
+      "+test=faults+xlt_fault_drop+capture+flag_fault +cases=build/r31_src/tests/cases",
+      "+test=core_reset+capture_core_reset +cases=build/r31_src/tests/cases",
+      "+test=mgmt_reset+capture_mgmt_reset +cases=build/r31_src/tests/cases",
+      "+test=regs+reset_seen +cases=build/r31_src/tests/cases",
+      "+test=contract +cases=build/r31_src/tests/cases",
+      "+test=random +seed=1 +cases=build/r31_src/tests/cases",
+      "+test=random +seed=2 +cases=build/r31_src/tests/cases",
+      "+test=test_mode +cases=build/r31_src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "build/eco_src/model/scad_wbe_model.py",
+  "model": "build/r31_src/model/scad_wbe_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_128x64",
