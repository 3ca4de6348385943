diff --git a/design.json b/design.json
index b65445a..db7ab2c 100644
--- a/design.json
+++ b/design.json
@@ -71,13 +71,13 @@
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
