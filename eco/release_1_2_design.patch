--- a/design.json
+++ b/design.json
@@ -5,6 +5,7 @@
     "rtl/mgc_clock_gate.sv",
     "rtl/mgc_sync.sv",
     "rtl/mgc_reset_sync.sv",
+    "rtl/mgc_keep_buffer.sv",
     "rtl/mgc_sram_256x128.sv",
     "rtl/mgc_sram_64x256.sv",
     "rtl/mgc_regfile_128x64.sv",
@@ -71,13 +72,13 @@
       "+test=short",
       "+test=bankq",
       "+test=drain",
-      "+test=small",
-      "+test=errors",
+      "+test=small,header_hold",
+      "+test=errors,model",
       "+test=resets",
       "+test=apb",
       "+test=bist",
       "+test=bist +mem_fault_hdr +mem_fault_rf +mem_fault_bank",
-      "+test=model"
+      "+test=slot_peak"
     ]
   },
   "spec": "doc/plan.rst",
