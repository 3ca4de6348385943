diff --git a/design.json b/design.json
index b65445a..987b7f2 100644
--- a/design.json
+++ b/design.json
@@ -72,12 +72,12 @@
       "+test=bankq",
       "+test=drain",
       "+test=small",
-      "+test=errors",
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
