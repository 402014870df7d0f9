--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "mpu",
   "files": [
-    "rtl/mpu_pkg.sv",
-    "rtl/reset_sync.sv",
-    "rtl/reset_flag.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sram_128x64.sv",
-    "rtl/sram_256x32.sv",
-    "rtl/crossing_timer.sv",
-    "rtl/link_unpacker.sv",
-    "rtl/align_buffer.sv",
-    "rtl/best_n_list.sv",
-    "rtl/station_converter.sv",
-    "rtl/ghost_cancel.sv",
-    "rtl/rank_sorter.sv",
-    "rtl/ahb_slave.sv",
-    "rtl/reg_bridge.sv",
-    "rtl/csr.sv",
-    "rtl/mpu.sv"
+    "build/mpu_link_mask/source/rtl/mpu_pkg.sv",
+    "build/mpu_link_mask/source/rtl/reset_sync.sv",
+    "build/mpu_link_mask/source/rtl/reset_flag.sv",
+    "build/mpu_link_mask/source/rtl/sync_2ff.sv",
+    "build/mpu_link_mask/source/rtl/clock_gate.sv",
+    "build/mpu_link_mask/source/rtl/sram_128x64.sv",
+    "build/mpu_link_mask/source/rtl/sram_256x32.sv",
+    "build/mpu_link_mask/source/rtl/crossing_timer.sv",
+    "build/mpu_link_mask/source/rtl/link_unpacker.sv",
+    "build/mpu_link_mask/source/rtl/align_buffer.sv",
+    "build/mpu_link_mask/source/rtl/best_n_list.sv",
+    "build/mpu_link_mask/source/rtl/station_converter.sv",
+    "build/mpu_link_mask/source/rtl/ghost_cancel.sv",
+    "build/mpu_link_mask/source/rtl/rank_sorter.sv",
+    "build/mpu_link_mask/source/rtl/ahb_slave.sv",
+    "build/mpu_link_mask/source/rtl/reg_bridge.sv",
+    "build/mpu_link_mask/source/rtl/csr.sv",
+    "build/mpu_link_mask/source/rtl/mpu.sv"
   ],
   "inc": [],
   "clocks": [
@@ -48,7 +48,7 @@
   "bench": {
     "top": "mpu_tb",
     "files": [
-      "tb/mpu_tb.sv"
+      "build/mpu_link_mask/source/tb/mpu_tb.sv"
     ],
     "inc": [],
     "data": [
@@ -65,11 +65,12 @@
       "+test=cancel",
       "+test=random",
       "+test=ahb",
-      "+test=reset_race"
+      "+test=reset_race",
+      "+test=link_mask"
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/mpu_model.py",
+  "model": "build/mpu_link_mask/source/model/mpu_model.py",
   "macros": [
     "fakeram7_128x64",
     "fakeram7_256x32"
