--- a/design.json
+++ b/design.json
@@ -1,7 +1,7 @@
 {
   "top": "scad_wbe",
   "files": [
-    "rtl/*.sv"
+    "build/eco_src/rtl/*.sv"
   ],
   "inc": [],
   "clocks": [
@@ -36,42 +36,47 @@
   "bench": {
     "top": "scad_wbe_tb",
     "files": [
-      "tb/scad_wbe_tb.sv"
+      "build/eco_src/tb/scad_wbe_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases/workload.hex",
-      "tests/cases/interleaved.hex",
-      "tests/cases/strided.hex",
-      "tests/cases/xlate.hex",
-      "tests/cases/faults.hex",
-      "tests/cases/core_reset.hex",
-      "tests/cases/mgmt_reset.hex",
-      "tests/cases/regs.hex",
-      "tests/cases/contract.hex",
-      "tests/cases/random_1.hex",
-      "tests/cases/random_2.hex",
-      "tests/cases/test_mode.hex"
+      "build/eco_src/tests/cases/workload.hex",
+      "build/eco_src/tests/cases/interleaved.hex",
+      "build/eco_src/tests/cases/strided.hex",
+      "build/eco_src/tests/cases/xlate.hex",
+      "build/eco_src/tests/cases/faults.hex",
+      "build/eco_src/tests/cases/core_reset.hex",
+      "build/eco_src/tests/cases/mgmt_reset.hex",
+      "build/eco_src/tests/cases/regs.hex",
+      "build/eco_src/tests/cases/contract.hex",
+      "build/eco_src/tests/cases/random_1.hex",
+      "build/eco_src/tests/cases/random_2.hex",
+      "build/eco_src/tests/cases/test_mode.hex",
+      "build/eco_src/tests/cases/xlt_fault_drop.hex",
+      "build/eco_src/tests/cases/capture.hex",
+      "build/eco_src/tests/cases/capture_core_reset.hex",
+      "build/eco_src/tests/cases/capture_mgmt_reset.hex",
+      "build/eco_src/tests/cases/flag_fault.hex"
     ],
     "seconds": 6,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+test=workload",
-      "+test=interleaved",
-      "+test=strided",
-      "+test=xlate",
-      "+test=faults",
-      "+test=core_reset",
-      "+test=mgmt_reset",
-      "+test=regs",
-      "+test=contract",
-      "+test=random +seed=1",
-      "+test=random +seed=2",
-      "+test=test_mode"
+      "+test=workload +cases=build/eco_src/tests/cases",
+      "+test=interleaved +cases=build/eco_src/tests/cases",
+      "+test=strided +cases=build/eco_src/tests/cases",
+      "+test=xlate +cases=build/eco_src/tests/cases",
+      "+test=faults+xlt_fault_drop+capture+flag_fault +cases=build/eco_src/tests/cases",
+      "+test=core_reset+capture_core_reset +cases=build/eco_src/tests/cases",
+      "+test=mgmt_reset+capture_mgmt_reset +cases=build/eco_src/tests/cases",
+      "+test=regs +cases=build/eco_src/tests/cases",
+      "+test=contract +cases=build/eco_src/tests/cases",
+      "+test=random +seed=1 +cases=build/eco_src/tests/cases",
+      "+test=random +seed=2 +cases=build/eco_src/tests/cases",
+      "+test=test_mode +cases=build/eco_src/tests/cases"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/scad_wbe_model.py",
+  "model": "build/eco_src/model/scad_wbe_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_128x64",
