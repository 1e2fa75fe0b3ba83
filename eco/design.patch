--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "yucca_bf",
   "files": [
-    "rtl/bf_sync.v",
-    "rtl/bf_reset_sync.v",
-    "rtl/bf_clock_gate.v",
-    "rtl/bf_sram_256x64.v",
-    "rtl/bf_sram_64x28.v",
-    "rtl/bf_hann_rom.v",
-    "rtl/bf_delay_gen.v",
-    "rtl/bf_ctrl_regs.v",
-    "rtl/bf_ctrl_core.v",
-    "rtl/bf_beat_in.v",
-    "rtl/bf_carry_file.v",
-    "rtl/bf_row_pass.v",
-    "rtl/bf_transpose.v",
-    "rtl/bf_col_pass.v",
-    "rtl/bf_line_out.v",
-    "rtl/yucca_bf.v"
+    "build/eco1/src/rtl/bf_sync.v",
+    "build/eco1/src/rtl/bf_reset_sync.v",
+    "build/eco1/src/rtl/bf_clock_gate.v",
+    "build/eco1/src/rtl/bf_sram_256x64.v",
+    "build/eco1/src/rtl/bf_sram_64x28.v",
+    "build/eco1/src/rtl/bf_hann_rom.v",
+    "build/eco1/src/rtl/bf_delay_gen.v",
+    "build/eco1/src/rtl/bf_ctrl_regs.v",
+    "build/eco1/src/rtl/bf_ctrl_core.v",
+    "build/eco1/src/rtl/bf_beat_in.v",
+    "build/eco1/src/rtl/bf_carry_file.v",
+    "build/eco1/src/rtl/bf_row_pass.v",
+    "build/eco1/src/rtl/bf_transpose.v",
+    "build/eco1/src/rtl/bf_col_pass.v",
+    "build/eco1/src/rtl/bf_line_out.v",
+    "build/eco1/src/rtl/yucca_bf.v"
   ],
   "inc": [],
   "clocks": [
@@ -46,8 +46,8 @@
   "bench": {
     "top": "yucca_bf_tb",
     "files": [
-      "model/bf_model.sv",
-      "tb/yucca_bf_tb.sv"
+      "build/eco1/src/model/bf_model.sv",
+      "build/eco1/src/tb/yucca_bf_tb.sv"
     ],
     "inc": [],
     "data": [],
@@ -68,7 +68,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "model/bf_model.sv",
+  "model": "build/eco1/src/model/bf_model.sv",
   "macros": [
     "fakeram_256x64",
     "fakeram7_64x28"
@@ -90,4 +90,4 @@
       "Apodization Scheme for Hardware-Efficient Beamformer"
     ]
   }
-}
\ No newline at end of file
+}
