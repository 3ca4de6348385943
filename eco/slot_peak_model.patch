diff --git a/model/mgc_ref_pkg.sv b/model/mgc_ref_pkg.sv
index 17f6206..fde25a7 100644
--- a/model/mgc_ref_pkg.sv
+++ b/model/mgc_ref_pkg.sv
@@ -26,6 +26,7 @@ package mgc_ref_pkg;
   localparam bit [11:0] REG_STATUS = 12'h010;
   localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
   localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
+  localparam bit [11:0] REG_SLOT_PEAK = 12'h01C;
   localparam bit [11:0] REG_REQUEST_COUNT = 12'h020;
   localparam bit [11:0] REG_RESPONSE_COUNT = 12'h024;
   localparam bit [11:0] REG_MALFORMED_COUNT = 12'h028;
@@ -33,10 +34,11 @@ package mgc_ref_pkg;
   localparam bit [11:0] REG_TIMEOUT_COUNT = 12'h030;
   localparam bit [11:0] REG_REDIRECT_COUNT = 12'h034;
 
-  localparam bit [31:0] ID_VALUE = 32'h4D47_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4D47_4302;
   localparam bit [31:0] IDCODE_VALUE = 32'h14D4_7001;
   localparam bit [31:0] TIMEOUT_RESET = 32'h0000_4000;
   localparam bit [31:0] QUARANTINE_RESET = 32'h0000_4000;
+  localparam bit [31:0] SLOT_PEAK_MASK = 32'h0000_003F;
 
   // tap instructions
   localparam bit [3:0] IR_IDCODE = 4'b0001;
@@ -216,6 +218,9 @@ package mgc_ref_pkg;
     // events since the interrupt status was last cleared
     bit [3:0] irq_events;
 
+    // most slots held at once since restart_peak, by the bench's own count
+    int unsigned most_allocated;
+
     function new();
       core_reset();
     endfunction
@@ -249,6 +254,7 @@ package mgc_ref_pkg;
       timeouts = 0;
       redirects = 0;
       irq_events = '0;
+      most_allocated = 0;
     endfunction
 
     // request framing
@@ -315,6 +321,8 @@ package mgc_ref_pkg;
       for (int k = 0; k < batch.keys; k++)
         lookups[batch.key[k].channel].push_back(batch.key[k]);
       responses.push_back(batch);
+      if (responses.size() > most_allocated)
+        most_allocated = responses.size();
       return batch;
     endfunction
 
@@ -322,6 +330,12 @@ package mgc_ref_pkg;
       return responses.size();
     endfunction
 
+    // A slot is allocated after its request is accepted and freed before its response leaves,
+    // so no count that STATUS reads since this call can exceed most_allocated.
+    function void restart_peak();
+      most_allocated = responses.size();
+    endfunction
+
     // lookups
 
     function ref_key lookup(int unsigned channel, bit [95:0] data);
