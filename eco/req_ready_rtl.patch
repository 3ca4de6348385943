--- a/rtl/mgc_req_ingress.sv
+++ b/rtl/mgc_req_ingress.sv
@@ -40,6 +40,16 @@
   parse_state_t state_next;
   logic         header_ok;
   logic         header_ok_next;
+  logic         header_arrive;
+
+  // release 1.1's next states of header_ok and req_tready
+  // Each passes a kept buffer, which synthesis cannot look through, so the new next states are
+  // built on these nets, and the ECO builds them on the release's own gates.
+  logic         header_ok_release_d;
+  logic         req_tready_release_d;
+  (* keep *) logic header_ok_release;
+  (* keep *) logic req_tready_release;
+
   logic         beat_take;
   logic         header_take;
   logic         key_take;
@@ -52,7 +62,7 @@
   logic         request_bad;
 
   // port register
-  // It loads only on a transfer and then holds the beat, so a header can wait here for a free slot.
+  // It loads only on a transfer, and the parser takes every beat in the cycle after it.
   logic         beat_valid;
   logic [511:0] beat_data;
   logic         beat_last;
@@ -126,10 +136,24 @@
     endcase
   end
 
-  // A header is taken only when the flag says so, and the flag is what drives req_tready, so a
-  // header that arrives is never overwritten in the port register while it waits.
+  // The header conditions are judged one cycle ahead, for the beat at the port. An accepted header
+  // keeps header_ok even when enable has just fallen, so it is taken at once. It must be, because
+  // req_tready stays high for its first key beat, which would overwrite it in the port register.
   assign header_ok_next = (state_next == EXPECT_HEADER) && !(batch_valid && !batch_done) && !request_good
                        && !header_take && !alloc_valid && alloc_ready && cfg_enable;
+  assign header_arrive = req_tvalid && req_tready && (state == EXPECT_HEADER) && !beat_valid;
+  assign header_ok_release_d = rst_n && header_ok_next;
+  assign req_tready_release_d = rst_n && ((state_next != EXPECT_HEADER) || header_ok_next);
+
+  mgc_keep_buffer u_header_ok_release (
+    .a (header_ok_release_d),
+    .y (header_ok_release)
+  );
+
+  mgc_keep_buffer u_req_tready_release (
+    .a (req_tready_release_d),
+    .y (req_tready_release)
+  );
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -142,8 +166,14 @@
       header_high <= 1'b0;
     end else begin
       state <= state_next;
-      header_ok <= header_ok_next;
-      req_tready <= (state_next != EXPECT_HEADER) || header_ok_next;
+      header_ok <= header_ok_release || header_arrive;
+      // An accepted beat decides alone, because the port register still holds the beat before it.
+      // After tlast the next beat is a header, so req_tready falls until the conditions are judged.
+      if (req_tvalid && req_tready) begin
+        req_tready <= !req_tlast;
+      end else begin
+        req_tready <= req_tready_release;
+      end
       header_high <= header_take;
       if (header_take) begin
         key_beat <= '0;
--- /dev/null
+++ b/rtl/mgc_keep_buffer.sv
@@ -0,0 +1,11 @@
+module mgc_keep_buffer (
+  input  logic a,
+  output logic y
+);
+
+  BUFx2_ASAP7_75t_R u_buffer (
+    .A (a),
+    .Y (y)
+  );
+
+endmodule
