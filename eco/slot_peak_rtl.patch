--- a/rtl/mgc_apb_regs.sv
+++ b/rtl/mgc_apb_regs.sv
@@ -28,7 +28,7 @@
   input  logic [3:0]  ev_redirect
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D47_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4D47_4302;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -37,6 +37,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h010;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h014;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
+  localparam logic [11:0] ADDR_SLOT_PEAK = 12'h01C;
   localparam logic [11:0] ADDR_REQUEST_COUNT = 12'h020;
   localparam logic [11:0] ADDR_RESPONSE_COUNT = 12'h024;
   localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h028;
@@ -127,6 +128,9 @@
   logic [3:0]  redirect_events;
   logic [5:0]  slots_used_q;
   logic        quarantine_q;
+  logic        peak_load;
+  logic        peak_rise;
+  logic [5:0]  slot_peak;
 
   // Either reset clears the handshake on both sides, each through its own
   // synchronizer, so a reset of one side alone leaves the toggles in step.
@@ -254,6 +258,7 @@
       ADDR_STATUS:          read_value = {23'b0, quarantine_q, 2'b0, slots_used_q};
       ADDR_IRQ_STATUS:      read_value = {28'b0, irq_status};
       ADDR_IRQ_ENABLE:      read_value = {28'b0, irq_enable};
+      ADDR_SLOT_PEAK:       read_value = {26'b0, peak_rise ? slots_used_q : slot_peak};
       ADDR_REQUEST_COUNT:   read_value = request_count;
       ADDR_RESPONSE_COUNT:  read_value = response_count;
       ADDR_MALFORMED_COUNT: read_value = malformed_count;
@@ -366,6 +371,20 @@
     end
   end
 
+  // peak slot count
+  // A read takes the larger of the register and this cycle's count, so it
+  // includes the same events as a read of STATUS in that cycle.
+  assign peak_load = write_strobe && (addr_c == ADDR_SLOT_PEAK);
+  assign peak_rise = slots_used_q > slot_peak;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_peak <= '0;
+    end else if (peak_load || peak_rise) begin
+      slot_peak <= slots_used_q;
+    end
+  end
+
   // interrupt
   always_ff @(posedge clk) begin
     if (!rst_n) begin
