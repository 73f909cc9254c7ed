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
@@ -36,22 +36,24 @@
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
+      "build/eco_src/tests/cases/capture.hex"
     ],
     "seconds": 6,
     "timescale": "1ns/1ps",
@@ -60,7 +62,7 @@
       "+test=interleaved",
       "+test=strided",
       "+test=xlate",
-      "+test=faults",
+      "+test=faults+xlt_fault_drop+capture",
       "+test=core_reset",
       "+test=mgmt_reset",
       "+test=regs",
@@ -71,7 +73,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/scad_wbe_model.py",
+  "model": "build/eco_src/model/scad_wbe_model.py",
   "macros": [
     "fakeram_256x64",
     "fakeram7_128x64",
