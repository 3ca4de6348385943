diff --git a/tb/mgc_tb.sv b/tb/mgc_tb.sv
index 396f38d..624f4a3 100644
--- a/tb/mgc_tb.sv
+++ b/tb/mgc_tb.sv
@@ -6,6 +6,7 @@ module mgc_tb;
 
   // run control
   string test_name;
+  string tests [$];
   int unsigned seed;
   real clk_period;
   int unsigned errors;
@@ -184,11 +185,13 @@ module mgc_tb;
     forever #(clk_period / 2.0) clk = ~clk;
   end
 
+  localparam realtime PCLK_PERIOD = 10.0;
+
   // pclk and tck start off the clk edges because all three clocks are asynchronous
   initial begin
     pclk = 1'b0;
     #1.3;
-    forever #5.0 pclk = ~pclk;
+    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
   end
 
   initial begin
@@ -200,8 +203,12 @@ module mgc_tb;
     end
   end
 
-  always @(posedge clk)
+  realtime clk_rise_time;
+
+  always @(posedge clk) begin
     cycle <= cycle + 1;
+    clk_rise_time = $realtime;
+  end
 
   always @(posedge clk) begin
     if (cycle > watchdog_limit) begin
@@ -576,6 +583,45 @@ module mgc_tb;
       collision_cycles++;
   end
 
+  // requests taken at the port
+
+  // Only a core reset ends a request before its tlast. A request cut by one keeps last cycle 0.
+  string test_label;
+  string request_case;
+  longint unsigned header_cycles [$];
+  longint unsigned last_cycles [$];
+  int unsigned low_cycles [$];
+  bit request_open;
+  int unsigned open_index;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      request_open = 0;
+    end else begin
+      if (request_open && !req_tready) begin
+        if (low_cycles[open_index] == 0)
+          fail($sformatf("request stream, %s: req_tready low inside the request whose header was accepted at cycle %0d",
+                         request_case == "" ? {"test ", test_label} : request_case, header_cycles[open_index]));
+        low_cycles[open_index]++;
+      end
+      if (req_tvalid && req_tready) begin
+        if (!request_open) begin
+          open_index = header_cycles.size();
+          header_cycles.push_back(cycle);
+          last_cycles.push_back(0);
+          low_cycles.push_back(0);
+        end
+        if (req_tlast) begin
+          last_cycles[open_index] = cycle;
+          if (low_cycles[open_index] > 0)
+            $display("request stream: request with header at cycle %0d took its tlast at cycle %0d after %0d cycles with req_tready low",
+                     header_cycles[open_index], cycle, low_cycles[open_index]);
+        end
+        request_open = !req_tlast;
+      end
+    end
+  end
+
   // no port takes a transfer while the core is in reset
 
   int unsigned since_fall;
@@ -814,6 +860,9 @@ module mgc_tb;
 
     // apb transfers
 
+    // clk cycle count at the pclk edge that ends the last access's setup phase
+    longint unsigned setup_cycle;
+
     task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                     output bit [31:0] read_data, output bit error, output bit aborted);
       int unsigned waited;
@@ -825,6 +874,7 @@ module mgc_tb;
       pwdata <= data;
       pstrb <= write ? strobe : 4'b0000;
       @(posedge pclk);
+      setup_cycle = cycle;
       apb_enable <= 1'b1;
       waited = 0;
       aborted = 0;
@@ -1168,6 +1218,10 @@ module mgc_tb;
       end
     endtask
 
+    // times of the last window's edges, in ns
+    realtime window_start_time;
+    realtime window_end_time;
+
     task measure_rates(input int unsigned window_start, input int unsigned window_end, input string what,
                        output real response_rate, output real egress_rate);
       longint unsigned base;
@@ -1179,7 +1233,9 @@ module mgc_tb;
       start_cycle = cycle;
       start_response = response_beats;
       start_egress = egress_beats;
+      window_start_time = $realtime;
       wait_completed(base + window_end, what);
+      window_end_time = $realtime;
       if (request_data.size() == 0)
         fail($sformatf("%s: requests ran out before the end of the window, so it is not steady state", what));
       response_rate = real'(response_beats - start_response) / real'(cycle - start_cycle);
@@ -1201,6 +1257,8 @@ module mgc_tb;
       measure_rates(16, 56, "workload", response_rate, egress_rate);
       $display("FIGURE resp_beats_per_cycle %0.3f", response_rate);
       $display("FIGURE egress_beats_per_cycle %0.3f", egress_rate);
+      $display("FIGURE workload_window_start_ns %0.3f", window_start_time);
+      $display("FIGURE workload_window_end_ns %0.3f", window_end_time);
       check_counters();
     endtask
 
@@ -1955,6 +2013,7 @@ module mgc_tb;
       check_register(REG_STATUS, 32'h0, "STATUS");
       check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
       check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
+      check_register(REG_SLOT_PEAK, 32'h0, "SLOT_PEAK");
       check_counters();
       if (irq)
         fail("irq high after reset");
@@ -1999,7 +2058,7 @@ module mgc_tb;
       check_register(REG_STATUS, 32'h0, "STATUS after write");
 
       // unmapped and misaligned addresses
-      unmapped[0] = 12'h01C;
+      unmapped[0] = 12'h03C;
       unmapped[1] = 12'h038;
       unmapped[2] = 12'h100;
       unmapped[3] = 12'hFFC;
@@ -2709,6 +2768,784 @@ module mgc_tb;
       check_counters();
     endtask
 
+    // slot peak
+
+    task read_slot_peak(output int unsigned peak, input string what);
+      bit [31:0] data;
+      apb_read(REG_SLOT_PEAK, data);
+      if ((data & ~SLOT_PEAK_MASK) != 0)
+        fail($sformatf("SLOT_PEAK %s: read %08h, bits above 5 set", what, data));
+      peak = int'(data & SLOT_PEAK_MASK);
+    endtask
+
+    task check_slot_peak(input int unsigned expected, input string what);
+      int unsigned peak;
+      read_slot_peak(peak, what);
+      if (peak != expected)
+        fail($sformatf("SLOT_PEAK %s: read %0d, expected %0d", what, peak, expected));
+    endtask
+
+    task check_slot_count(input int unsigned expected, input string what);
+      bit [31:0] data;
+      if (model.allocated() != expected)
+        fail($sformatf("%s: bench counts %0d slots allocated, %0d expected", what, model.allocated(), expected));
+      apb_read(REG_STATUS, data);
+      if (data[5:0] != expected)
+        fail($sformatf("%s: STATUS %08h, %0d slots expected", what, data, expected));
+    endtask
+
+    // one line each, so that a held slot's response always takes the same time
+    function void push_held(int unsigned count, int unsigned group);
+      for (int b = 0; b < count; b++) begin
+        bit [127:0] descriptors [$];
+        descriptors.push_back(value($urandom_range(16, 1), CHANNEL_HIT, group));
+        push_batch(descriptors);
+      end
+    endfunction
+
+    // accepted and looked up, their values withheld while the group is closed
+    task hold_slots(input int unsigned count, input int unsigned group, input string what);
+      longint unsigned requests;
+      requests = model.requests + count;
+      push_held(count, group);
+      wait_accepted(requests, what);
+      wait_sent(what);
+      repeat (8) @(posedge clk);
+    endtask
+
+    task test_slot_peak();
+      check_slot_peak(0, "after power-on reset");
+
+      // held slots must not time out
+      apb_write(REG_TIMEOUT, 0);
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      slot_peak_levels();
+      slot_peak_loads();
+      slot_peak_traffic();
+      slot_peak_allocation_sweep();
+      slot_peak_free_sweep();
+      slot_peak_resets();
+    endtask
+
+    task slot_peak_levels();
+      int unsigned first;
+      check_slot_count(0, "after power-on reset");
+      group_open[1] = 0;
+      first = $urandom_range(12, 4);
+      hold_slots(first, 1, "SLOT_PEAK levels");
+      check_slot_count(first, "first slots held");
+      check_slot_peak(first, $sformatf("with %0d slots held", first));
+      hold_slots(SLOTS - first, 1, "SLOT_PEAK levels");
+      check_slot_count(SLOTS, "every slot held");
+      check_slot_peak(SLOTS, "with every slot held");
+      group_open[1] = 1;
+      wait_quiet("SLOT_PEAK levels");
+      check_slot_count(0, "held slots freed");
+      check_slot_peak(SLOTS, "after the held slots are freed");
+    endtask
+
+    // pwdata is never loaded, so its low bits are set above any count the write could load
+    task slot_peak_loads();
+      int unsigned head;
+      int unsigned rest;
+      longint unsigned base;
+
+      apb_write(REG_SLOT_PEAK, $urandom | 32'h3F);
+      check_slot_peak(0, "after a write with no slot held");
+
+      group_open[1] = 0;
+      group_open[2] = 0;
+      head = $urandom_range(6, 2);
+      rest = $urandom_range(9, 3);
+      hold_slots(head, 2, "SLOT_PEAK loads");
+      hold_slots(rest, 1, "SLOT_PEAK loads");
+      check_slot_count(head + rest, "head and rest held");
+      check_slot_peak(head + rest, $sformatf("with %0d slots held", head + rest));
+
+      base = model.completed;
+      group_open[2] = 1;
+      wait_completed(base + head, "SLOT_PEAK loads");
+      repeat (8) @(posedge clk);
+      check_slot_count(rest, "head slots freed");
+      check_slot_peak(head + rest, $sformatf("after %0d of %0d slots are freed", head, head + rest));
+
+      apb_write(REG_SLOT_PEAK, $urandom | 32'h20, 4'h0);
+      check_slot_peak(rest, $sformatf("after a write with pstrb 0 and %0d slots held", rest));
+      group_open[1] = 1;
+      wait_quiet("SLOT_PEAK loads");
+      check_slot_peak(rest, "after the rest are freed");
+    endtask
+
+    // Every read after a write lies between the largest STATUS read since the write and the bench's
+    // own highest count, and never falls until the next write.
+    task slot_peak_traffic();
+      int unsigned highest;
+      highest = 0;
+      set_traffic(80, 80, 90, 0, 40, 3, 10);
+      for (int w = 0; w < 4; w++) begin
+        int unsigned status_max;
+        int unsigned last_peak;
+        for (int b = 0; b < 16; b++)
+          push_random_batch($urandom_range(16, 1));
+        wait_in_flight("SLOT_PEAK in traffic");
+        model.restart_peak();
+        apb_write(REG_SLOT_PEAK, $urandom, 4'($urandom));
+        status_max = 0;
+        last_peak = 0;
+        for (int r = 0; r < 6; r++) begin
+          bit [31:0] data;
+          int unsigned peak;
+          apb_read(REG_STATUS, data);
+          if (data[5:0] > status_max)
+            status_max = data[5:0];
+          read_slot_peak(peak, "in traffic");
+          if (peak < status_max)
+            fail($sformatf("SLOT_PEAK in traffic: read %0d below STATUS %0d read since the write", peak, status_max));
+          if (peak < last_peak)
+            fail($sformatf("SLOT_PEAK in traffic: read %0d after %0d with no write between", peak, last_peak));
+          if (peak > model.most_allocated || peak > SLOTS)
+            fail($sformatf("SLOT_PEAK in traffic: read %0d, but at most %0d slots were allocated since the write",
+                           peak, model.most_allocated));
+          last_peak = peak;
+        end
+        $display("SLOT_PEAK in traffic: write %0d, STATUS up to %0d, SLOT_PEAK %0d, bench count up to %0d", w,
+                 status_max, last_peak, model.most_allocated);
+        if (status_max > highest)
+          highest = status_max;
+      end
+      wait_quiet("SLOT_PEAK in traffic");
+      if (highest < 4)
+        fail($sformatf("SLOT_PEAK in traffic: STATUS never above %0d, too little traffic to judge", highest));
+    endtask
+
+    // A pclk edge from which an access ends its setup phase lead + 2 pclk cycles later, clear of every clk
+    // edge. With no delays an access whose setup phase ends on a clk edge is performed a cycle early or
+    // late, which would blur the sweeps below.
+    task clear_pclk_edge(input int unsigned lead);
+      forever begin
+        real phase;
+        @(posedge pclk);
+        phase = $realtime - clk_rise_time + real'(lead + 2) * PCLK_PERIOD;
+        phase = phase - clk_period * $floor(phase / clk_period);
+        if (phase > 0.2 * clk_period && phase < 0.8 * clk_period)
+          break;
+      end
+    endtask
+
+    // A one-key request is accepted in each clk cycle of a window around an access, with one more slot
+    // held each time. STATUS reads in the first pass show which offsets count the allocation, and a
+    // SLOT_PEAK read must count it at exactly those. A write must never lose it.
+    // The request is let go at a time, not after a number of clk edges, because pclk drifts against clk
+    // and a count of edges would skip cycles.
+    task slot_peak_allocation_sweep();
+      bit status_counted [longint];
+      int unsigned compared;
+
+      compared = 0;
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      for (int pass = 0; pass < 3; pass++) begin
+        string access;
+        bit write;
+        bit [11:0] address;
+        int unsigned counted;
+        int unsigned missed;
+        longint latest_counted;
+        longint earliest_missed;
+        longint first_offset;
+        longint last_offset;
+
+        write = pass == 2;
+        address = pass == 0 ? REG_STATUS : REG_SLOT_PEAK;
+        access = pass == 0 ? "STATUS read" : (pass == 1 ? "SLOT_PEAK read" : "SLOT_PEAK write");
+        counted = 0;
+        missed = 0;
+        latest_counted = -1000;
+        earliest_missed = 1000;
+        group_open[1] = 0;
+        apb_write(REG_SLOT_PEAK, $urandom);
+        for (int held = 0; held < SLOTS; held++) begin
+          bit [31:0] data;
+          bit error;
+          bit aborted;
+          bit included;
+          longint offset;
+          longint unsigned requests;
+
+          requests = model.requests + 1;
+          request_pause = 1;
+          push_held(1, 1);
+          clear_pclk_edge(0);
+          fork
+            apb_access(write, address, $urandom, 4'($urandom), data, error, aborted);
+            begin
+              #(2.0 * PCLK_PERIOD + real'(held - 18) * clk_period);
+              request_pause = 0;
+            end
+          join
+          wait_accepted(requests, "allocation sweep");
+          offset = longint'(model.responses[$].accept_cycle) - longint'(setup_cycle);
+          if (held == 0)
+            first_offset = offset;
+          last_offset = offset;
+          wait_sent("allocation sweep");
+          repeat (8) @(posedge clk);
+          if (error || aborted)
+            fail($sformatf("%s %0d cycles from an allocation: pslverr %0d aborted %0d", access, offset, error,
+                           aborted));
+
+          if (write) begin
+            check_slot_peak(held + 1, $sformatf("after a write %0d cycles from an allocation, %0d slots held before",
+                                                offset, held));
+            check_slot_count(held + 1, "allocation sweep");
+            continue;
+          end
+
+          if (data != held && data != held + 1)
+            fail($sformatf("%s %0d cycles from an allocation: %08h with %0d slots held before, %0d or %0d expected",
+                           access, offset, data, held, held, held + 1));
+          included = data == held + 1;
+          if (included) begin
+            counted++;
+            if (offset > latest_counted)
+              latest_counted = offset;
+          end else begin
+            missed++;
+            if (offset < earliest_missed)
+              earliest_missed = offset;
+          end
+          if (pass == 0) begin
+            status_counted[offset] = included;
+          end else if (status_counted.exists(offset)) begin
+            compared++;
+            if (included != status_counted[offset])
+              fail($sformatf("SLOT_PEAK read %0d cycles from an allocation %s it, a STATUS read at that offset %s",
+                             offset, included ? "counted" : "missed", included ? "missed it" : "counted it"));
+          end
+        end
+
+        if (write)
+          $display("allocation sweep: %ss at offsets %0d to %0d all kept the allocation", access, first_offset,
+                   last_offset);
+        else
+          $display("allocation sweep: %ss at offsets %0d to %0d counted the allocation up to offset %0d and missed it from offset %0d",
+                   access, first_offset, last_offset, latest_counted, earliest_missed);
+        if (!write && (counted == 0 || missed == 0))
+          fail($sformatf("allocation sweep: %ss from offset %0d to %0d counted the allocation %0d times and missed it %0d times, so the window misses the access",
+                         access, first_offset, last_offset, counted, missed));
+        group_open[1] = 1;
+        wait_quiet("allocation sweep");
+      end
+      if (compared < SLOTS / 2)
+        fail($sformatf("allocation sweep: only %0d SLOT_PEAK reads had a STATUS read at the same offset", compared));
+    endtask
+
+    // The head slot's value is answered so that its response ends in each clk cycle of a window around an
+    // access. STATUS reads in the first pass give the count at each offset, and a write at that offset
+    // must load exactly that count, with or without the head slot.
+    task slot_peak_free_sweep();
+      bit status_with_head [longint];
+      int unsigned compared;
+      int unsigned latency;
+      int unsigned lead;
+      longint unsigned base;
+      longint unsigned opened;
+
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      group_open[1] = 0;
+      group_open[2] = 0;
+
+      // cycles from answering the head slot to its response's last beat
+      hold_slots(1, 2, "free timing");
+      hold_slots(3, 1, "free timing");
+      base = model.completed;
+      @(posedge clk);
+      opened = cycle;
+      group_open[2] = 1;
+      wait_completed(base + 1, "free timing");
+      latency = int'(egress_end_cycle - opened);
+      group_open[1] = 1;
+      wait_quiet("free timing");
+
+      // pclk cycles before the access, so that the earliest answer still comes after the pclk edge
+      lead = 0;
+      while (real'(lead + 2) * PCLK_PERIOD < real'(latency + 20) * clk_period)
+        lead++;
+
+      compared = 0;
+      for (int pass = 0; pass < 2; pass++) begin
+        string access;
+        int unsigned with_head;
+        int unsigned without_head;
+        longint first_offset;
+        longint last_offset;
+
+        access = pass == 0 ? "STATUS read" : "SLOT_PEAK write";
+        with_head = 0;
+        without_head = 0;
+        for (int step = 0; step < 32; step++) begin
+          bit [31:0] data;
+          int unsigned held;
+          int unsigned count;
+          longint offset;
+          longint unsigned access_setup;
+
+          held = 2 + step % 7;
+          group_open[1] = 0;
+          group_open[2] = 0;
+          hold_slots(1, 2, "free sweep");
+          hold_slots(held - 1, 1, "free sweep");
+          if (model.allocated() != held)
+            fail($sformatf("free sweep: bench holds %0d slots, %0d planned", model.allocated(), held));
+          base = model.completed;
+          clear_pclk_edge(lead);
+          fork
+            begin
+              repeat (lead) @(posedge pclk);
+              if (pass == 0)
+                apb_read(REG_STATUS, data);
+              else
+                apb_write(REG_SLOT_PEAK, $urandom, 4'($urandom));
+              access_setup = setup_cycle;
+            end
+            begin
+              #(real'(lead + 2) * PCLK_PERIOD + real'(step - 16 - int'(latency)) * clk_period);
+              group_open[2] = 1;
+            end
+          join
+          wait_completed(base + 1, "free sweep");
+          offset = longint'(egress_end_cycle) - longint'(access_setup);
+          if (step == 0)
+            first_offset = offset;
+          last_offset = offset;
+
+          if (pass == 0) begin
+            if (data[31:6] != 0)
+              fail($sformatf("free sweep: STATUS %08h with no quarantine", data));
+            count = data[5:0];
+          end else begin
+            read_slot_peak(count, "after a write near a free");
+          end
+          if (count == held)
+            with_head++;
+          else if (count == held - 1)
+            without_head++;
+          else
+            fail($sformatf("%s %0d cycles before the head slot's last egress beat: %0d with %0d slots held, %0d or %0d expected",
+                           access, offset, count, held, held, held - 1));
+          if (pass == 0) begin
+            status_with_head[offset] = count == held;
+          end else if (status_with_head.exists(offset)) begin
+            compared++;
+            if ((count == held) != status_with_head[offset])
+              fail($sformatf("SLOT_PEAK write %0d cycles before the head slot's last egress beat loaded %0d, a STATUS read at that offset gave %0d",
+                             offset, count, status_with_head[offset] ? held : held - 1));
+          end
+          group_open[1] = 1;
+          wait_quiet("free sweep");
+        end
+        $display("free sweep: %0d cycles from answer to last beat, %ss with the last beat %0d to %0d cycles after the setup phase, %0d with the head slot and %0d without",
+                 latency, access, first_offset, last_offset, with_head, without_head);
+        if (with_head == 0 || without_head == 0)
+          fail($sformatf("free sweep: %ss had the head slot %0d times and not %0d times, so the window misses the access",
+                         access, with_head, without_head));
+      end
+      if (compared < 16)
+        fail($sformatf("free sweep: only %0d SLOT_PEAK writes had a STATUS read at the same offset", compared));
+    endtask
+
+    task slot_peak_resets();
+      bit [31:0] data;
+      bit error;
+      bit aborted;
+      int unsigned peak;
+
+      // apb reset alone in mid-traffic, with traffic below the peak
+      set_traffic(80, 80, 90, 0, 12, 3, 10);
+      group_open[1] = 0;
+      hold_slots(24, 1, "SLOT_PEAK before presetn");
+      check_slot_peak(24, "with 24 slots held");
+      group_open[1] = 1;
+      wait_quiet("SLOT_PEAK before presetn");
+      for (int b = 0; b < 10; b++)
+        push_random_batch($urandom_range(16, 1));
+      wait_in_flight("SLOT_PEAK presetn");
+      pulse_apb_reset(50.0);
+      check_slot_peak(24, "in the first pclk cycle after presetn");
+      wait_quiet("after presetn");
+      check_slot_peak(24, "after presetn and traffic");
+
+      // core reset alone in mid-traffic, with no request after it
+      apb_write(REG_SLOT_PEAK, $urandom);
+      group_open[1] = 0;
+      hold_slots(5, 1, "SLOT_PEAK before rst_n");
+      for (int b = 0; b < 12; b++)
+        push_random_batch($urandom_range(16, 1));
+      wait_in_flight("SLOT_PEAK rst_n");
+      read_slot_peak(peak, "before rst_n");
+      if (peak < 5)
+        fail($sformatf("SLOT_PEAK before rst_n: read %0d with 5 slots held", peak));
+      request_pause = 1;
+      pulse_core_reset(50.0);
+      read_near_core_reset(REG_SLOT_PEAK, 32'h0, "SLOT_PEAK in the first pclk cycle after rst_n");
+      check_slot_peak(0, "after rst_n");
+      check_slot_count(0, "after rst_n");
+      request_pause = 0;
+      group_open[1] = 1;
+      wait_quiet("after rst_n");
+
+      // accesses while the core is in reset, after the apb side has seen it
+      rst_n = 1'b0;
+      model.core_reset();
+      repeat (6) @(posedge pclk);
+      apb_access(1'b0, REG_SLOT_PEAK, '0, 4'h0, data, error, aborted);
+      if (aborted || !error || data != 0)
+        fail($sformatf("SLOT_PEAK read during rst_n: prdata %08h pslverr %0d aborted %0d, pslverr and 0 expected",
+                       data, error, aborted));
+      apb_access(1'b1, REG_SLOT_PEAK, $urandom, 4'hF, data, error, aborted);
+      if (aborted || !error)
+        fail($sformatf("SLOT_PEAK write during rst_n: pslverr %0d aborted %0d, pslverr expected", error, aborted));
+      rst_n = 1'b1;
+      repeat (4) @(posedge pclk);
+      check_slot_peak(0, "after accesses during rst_n");
+      check_counters();
+    endtask
+
+    // header conditions at the request stream
+
+    task wait_request_end(input int unsigned index, input int unsigned limit, output bit ended);
+      longint unsigned start;
+      start = cycle;
+      ended = 0;
+      while (!(last_cycles.size() > index && last_cycles[index] != 0)) begin
+        @(posedge clk);
+        if (cycle - start > limit)
+          return;
+      end
+      ended = 1;
+    endtask
+
+    // tvalid is held high from the header on, so a request taken whole has its beats in consecutive cycles
+    function void check_taken_whole(int unsigned index, int unsigned beats, string what);
+      if (last_cycles[index] == 0)
+        fail($sformatf("%s: the request whose header was accepted at cycle %0d has no tlast", what,
+                       header_cycles[index]));
+      else if (last_cycles[index] - header_cycles[index] != beats - 1)
+        fail($sformatf("%s: the request whose header was accepted at cycle %0d took its tlast at cycle %0d with req_tready low %0d cycles inside it, %0d beats back to back expected",
+                       what, header_cycles[index], last_cycles[index], low_cycles[index], beats));
+    endfunction
+
+    task test_header_hold();
+      header_split();
+      header_no_slot();
+      header_enable_cleared();
+      header_enable_sweep();
+      request_case = "";
+      check_register(REG_CTRL, 32'h1, "CTRL after the header cases");
+      check_counters();
+    endtask
+
+    // Two 16-key requests back to back, then again with the first one's lookups held back. The
+    // second header may wait for the split, but once it is taken its request must follow.
+    task header_split();
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      for (int round = 0; round < 2; round++) begin
+        int unsigned first;
+        int unsigned serial;
+        bit ended;
+        ref_batch batch;
+        longint unsigned split_cycle;
+        longint unsigned start;
+
+        request_case = round == 0 ? "case 1, previous request still being split"
+                                  : "case 1, previous request still being split with its lookups held";
+        first = header_cycles.size();
+        serial = model.serial;
+        if (round == 1)
+          lookup_ready_percent = 0;
+        push_random_batch(16);
+        push_random_batch(16);
+        wait_request_end(first, 100, ended);
+        if (!ended) begin
+          fail($sformatf("%s: the first request has no tlast 100 cycles after it was queued", request_case));
+          lookup_ready_percent = 100;
+          wait_quiet(request_case);
+          continue;
+        end
+        @(negedge clk);
+        batch = null;
+        foreach (model.responses[i])
+          if (model.responses[i].serial == serial)
+            batch = model.responses[i];
+        if (batch == null) begin
+          fail($sformatf("%s: the first request was not allocated a slot", request_case));
+          lookup_ready_percent = 100;
+          wait_quiet(request_case);
+          continue;
+        end
+        if (round == 1) begin
+          repeat (60) @(posedge clk);
+          lookup_ready_percent = 100;
+        end
+
+        // the cycle in which the first request's last lookup left
+        start = cycle;
+        split_cycle = 0;
+        while (split_cycle == 0 && cycle - start < 200) begin
+          bit all_left;
+          all_left = 1;
+          for (int k = 0; k < batch.keys; k++) begin
+            if (batch.key[k].lookup_cycle == 0)
+              all_left = 0;
+            else if (batch.key[k].lookup_cycle > split_cycle)
+              split_cycle = batch.key[k].lookup_cycle;
+          end
+          if (!all_left) begin
+            split_cycle = 0;
+            @(posedge clk);
+          end
+        end
+        if (split_cycle == 0)
+          fail($sformatf("%s: the first request's lookups have not all left 200 cycles after its tlast", request_case));
+
+        wait_request_end(first + 1, 200, ended);
+        if (!ended)
+          fail($sformatf("%s: the second request has no tlast 200 cycles after the first request's lookups left",
+                         request_case));
+        else if (header_cycles[first + 1] > split_cycle + 32)
+          fail($sformatf("%s: the second header was accepted at cycle %0d, %0d cycles after the first request's last lookup left",
+                         request_case, header_cycles[first + 1], header_cycles[first + 1] - split_cycle));
+        check_taken_whole(first, 5, {request_case, ", first request"});
+        if (ended)
+          check_taken_whole(first + 1, 5, {request_case, ", second request"});
+        if (ended)
+          $display("%s: first request taken at cycles %0d to %0d, its lookups left by cycle %0d, second request taken at cycles %0d to %0d",
+                   request_case, header_cycles[first], last_cycles[first], split_cycle, header_cycles[first + 1],
+                   last_cycles[first + 1]);
+        wait_quiet(request_case);
+      end
+    endtask
+
+    // 31 slots held unanswered, then a 1-key request takes the last one and a 9-key request follows
+    task header_no_slot();
+      int unsigned first;
+      bit ended;
+      longint unsigned opened;
+
+      request_case = "case 2, no slot free";
+      apb_write(REG_TIMEOUT, 0);
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      group_open[1] = 0;
+      hold_slots(SLOTS - 1, 1, request_case);
+      check_slot_count(SLOTS - 1, request_case);
+      first = header_cycles.size();
+      push_held(1, 1);
+      push_random_batch(9);
+      wait_request_end(first, 100, ended);
+      if (!ended)
+        fail($sformatf("%s: the 1-key request has no tlast 100 cycles after it was queued", request_case));
+      wait_sent(request_case);
+      check_slot_count(SLOTS, request_case);
+      repeat (40) @(posedge clk);
+      if (header_cycles.size() > first + 1)
+        fail($sformatf("%s: the 9-key request's header was accepted at cycle %0d, %0d cycles after the 1-key request's tlast took the last free slot, and no slot has been answered since",
+                       request_case, header_cycles[first + 1], header_cycles[first + 1] - last_cycles[first]));
+      else if (!req_tvalid || req_tdata[7:0] != 8'd9)
+        fail($sformatf("%s: the 9-key request's header is not presented (tvalid %b, n %0d)", request_case, req_tvalid,
+                       req_tdata[7:0]));
+
+      @(posedge clk);
+      opened = cycle;
+      group_open[1] = 1;
+      wait_request_end(first + 1, 2000, ended);
+      if (!ended)
+        fail($sformatf("%s: the 9-key request has no tlast 2000 cycles after the held slots were answered",
+                       request_case));
+      else
+        check_taken_whole(first + 1, 4, request_case);
+      $display("%s: 1-key request's tlast at cycle %0d, held slots answered from cycle %0d, 9-key request taken at cycles %0d to %0d",
+               request_case, last_cycles[first], opened, header_cycles.size() > first + 1 ? header_cycles[first + 1] : 0,
+               last_cycles.size() > first + 1 ? last_cycles[first + 1] : 0);
+      wait_quiet(request_case);
+      apb_write(REG_TIMEOUT, TIMEOUT_RESET);
+    endtask
+
+    // The last key beat of a 16-key request is held back while CTRL.enable is cleared. It must still be
+    // taken, and the next header must wait until enable is set again.
+    task header_enable_cleared();
+      int unsigned first;
+      bit ended;
+      bit [511:0] last_data;
+      bit last_flag;
+      longint unsigned beats;
+      longint unsigned start;
+      longint unsigned presented;
+      longint unsigned enable_setup;
+
+      request_case = "case 3, enable cleared inside a request";
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      first = header_cycles.size();
+      beats = request_beats;
+      push_random_batch(16);
+      last_data = request_data.pop_back();
+      last_flag = request_last.pop_back();
+      start = cycle;
+      while (request_beats < beats + 4 && cycle - start < 100)
+        @(posedge clk);
+      if (request_beats != beats + 4)
+        fail($sformatf("%s: %0d beats of the request taken, 4 expected before the last", request_case,
+                       request_beats - beats));
+      apb_write(REG_CTRL, 32'h0);
+
+      @(negedge clk);
+      presented = cycle;
+      request_data.push_back(last_data);
+      request_last.push_back(last_flag);
+      push_random_batch(16);
+      wait_request_end(first, 100, ended);
+      if (!ended)
+        fail($sformatf("%s: the last key beat, presented from cycle %0d, not taken 100 cycles later", request_case,
+                       presented + 1));
+      else if (last_cycles[first] > presented + 1)
+        fail($sformatf("%s: the last key beat, presented from cycle %0d, taken at cycle %0d", request_case,
+                       presented + 1, last_cycles[first]));
+
+      repeat (100) @(posedge clk);
+      if (header_cycles.size() > first + 1)
+        fail($sformatf("%s: the next header was accepted at cycle %0d with CTRL.enable 0", request_case,
+                       header_cycles[first + 1]));
+      apb_write(REG_CTRL, 32'h1);
+      enable_setup = setup_cycle;
+      wait_request_end(first + 1, 100, ended);
+      if (!ended) begin
+        fail($sformatf("%s: the next request has no tlast 100 cycles after CTRL.enable was set again", request_case));
+      end else begin
+        if (header_cycles[first + 1] <= enable_setup)
+          fail($sformatf("%s: the next header was accepted at cycle %0d, before the write that sets CTRL.enable (setup phase ended at cycle %0d)",
+                         request_case, header_cycles[first + 1], enable_setup));
+        check_taken_whole(first + 1, 5, request_case);
+      end
+      $display("%s: last key beat taken at cycle %0d, next request taken at cycles %0d to %0d after the write that sets enable (setup phase ended at cycle %0d)",
+               request_case, last_cycles[first], header_cycles.size() > first + 1 ? header_cycles[first + 1] : 0,
+               last_cycles.size() > first + 1 ? last_cycles[first + 1] : 0, enable_setup);
+      wait_quiet(request_case);
+    endtask
+
+    // A 16-key request is let go in each clk cycle of a window around a write that clears CTRL.enable.
+    // A header taken before the clear acts must be followed by its whole request, and one that comes
+    // later must wait for enable. The core performs the write 3 or 4 cycles after the setup phase, so a
+    // header taken 10 or more cycles after it means that enable 0 was not seen.
+    task header_enable_sweep();
+      int unsigned taken;
+      int unsigned waited;
+      longint latest_taken;
+      longint earliest_waited;
+
+      request_case = "case 4, header presented as enable clears";
+      set_traffic(100, 100, 100, 0, 3, 3, 0);
+      taken = 0;
+      waited = 0;
+      latest_taken = -1000;
+      earliest_waited = 1000;
+      for (int step = 0; step < 18; step++) begin
+        int unsigned first;
+        bit ended;
+        bit [31:0] data;
+        bit error;
+        bit aborted;
+        longint unsigned clear_setup;
+        longint unsigned released;
+        longint offset;
+
+        first = header_cycles.size();
+        request_pause = 1;
+        push_random_batch(16);
+        clear_pclk_edge(0);
+        fork
+          apb_access(1'b1, REG_CTRL, 32'h0, 4'hF, data, error, aborted);
+          begin
+            #(2.0 * PCLK_PERIOD + real'(step - 4) * clk_period);
+            request_pause = 0;
+            released = cycle;
+          end
+        join
+        clear_setup = setup_cycle;
+        if (error || aborted)
+          fail($sformatf("%s: write to CTRL ended with pslverr %0d aborted %0d", request_case, error, aborted));
+        offset = longint'(released) - longint'(clear_setup);
+
+        if (header_cycles.size() > first) begin
+          taken++;
+          if (offset > latest_taken)
+            latest_taken = offset;
+          wait_request_end(first, 100, ended);
+          if (!ended)
+            fail($sformatf("%s: the request whose header was accepted at cycle %0d, %0d cycles after the setup phase of the write that clears CTRL.enable, has no tlast 100 cycles later",
+                           request_case, header_cycles[first], longint'(header_cycles[first]) - longint'(clear_setup)));
+          else
+            check_taken_whole(first, 5, request_case);
+          if (header_cycles[first] >= clear_setup + 10)
+            fail($sformatf("%s: header accepted at cycle %0d, %0d cycles after the setup phase of the write that clears CTRL.enable",
+                           request_case, header_cycles[first], longint'(header_cycles[first]) - longint'(clear_setup)));
+        end else begin
+          waited++;
+          if (offset < earliest_waited)
+            earliest_waited = offset;
+          repeat (40) @(posedge clk);
+          if (header_cycles.size() > first)
+            fail($sformatf("%s: header accepted at cycle %0d, %0d cycles after the setup phase of the write that clears CTRL.enable, while it waited 40 cycles",
+                           request_case, header_cycles[first], longint'(header_cycles[first]) - longint'(clear_setup)));
+        end
+
+        apb_write(REG_CTRL, 32'h1);
+        wait_request_end(first, 100, ended);
+        if (!ended)
+          fail($sformatf("%s: the request let go %0d cycles from the write's setup phase has no tlast 100 cycles after CTRL.enable was set again",
+                         request_case, offset));
+        else
+          check_taken_whole(first, 5, request_case);
+        wait_quiet(request_case);
+      end
+      $display("%s: headers let go up to %0d cycles after the write's setup phase were taken, and from %0d cycles they waited (%0d taken, %0d waited)",
+               request_case, latest_taken, earliest_waited, taken, waited);
+      if (taken == 0 || waited == 0)
+        fail($sformatf("%s: %0d headers taken and %0d held, so the window misses the write", request_case, taken,
+                       waited));
+    endtask
+
+    // bench state that each test in a list starts from
+    task defaults();
+      request_case = "";
+      for (int g = 0; g < 8; g++)
+        group_open[g] = g == 0;
+      set_traffic(80, 80, 90, 0, 12, 3, 10);
+      request_pause = 0;
+      fixed_delay.delete();
+      tck_running = 0;
+      tms = 1'b1;
+      tdi = 1'b0;
+    endtask
+
+    task power_on(input bit minimum);
+      rst_n = 1'b0;
+      presetn = 1'b0;
+      trst_n = 1'b0;
+      model.core_reset();
+      if (minimum) begin
+        fork
+          #10.0 trst_n = 1'b1;
+          #50.0 presetn = 1'b1;
+          #50.0 rst_n = 1'b1;
+        join
+      end else begin
+        fork
+          #20.0 trst_n = 1'b1;
+          #100.0 presetn = 1'b1;
+          #100.0 rst_n = 1'b1;
+        join
+      end
+      repeat (4) @(posedge pclk);
+    endtask
+
   endclass
 
   sequencer run;
@@ -2774,58 +3611,60 @@ module mgc_tb;
     response_valid = '0;
     rsp_first = '0;
     rsp_last = '0;
-    for (int g = 0; g < 8; g++)
-      group_open[g] = g == 0;
     run = new();
-    run.set_traffic(80, 80, 90, 0, 12, 3, 10);
     model = new();
+    run.defaults();
 
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     if ($value$plusargs("seed=%d", seed))
       void'($urandom(seed));
 
-    // all three resets from power-on, and the resets run uses their minimum lengths
-    // The resets fall after time 0 because a flop with an asynchronous clear only sees the edge.
+    // a comma-separated list runs its tests in order, each from power-on
+    begin
+      int start;
+      start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          tests.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+    end
+
+    // All three resets from power-on, at their minimum lengths for the resets test.
+    // They fall after time 0 because a flop with an asynchronous clear only sees the edge.
     #0.2;
-    rst_n = 1'b0;
-    presetn = 1'b0;
-    trst_n = 1'b0;
-    if (test_name == "resets") begin
-      fork
-        #10.0 trst_n = 1'b1;
-        #50.0 presetn = 1'b1;
-        #50.0 rst_n = 1'b1;
-      join
-    end else begin
-      fork
-        #20.0 trst_n = 1'b1;
-        #100.0 presetn = 1'b1;
-        #100.0 rst_n = 1'b1;
-      join
+    foreach (tests[t]) begin
+      if (t > 0)
+        run.defaults();
+      run.power_on(tests[t] == "resets");
+      watchdog_limit = cycle + 200000;
+      test_label = tests[t];
+
+      case (tests[t])
+        "workload": run.test_workload();
+        "latency": run.test_latency();
+        "short": run.test_short();
+        "bankq": run.test_bankq();
+        "drain": run.test_drain();
+        "small": run.test_small();
+        "errors": begin
+          run.test_errors();
+          run.test_timeouts();
+        end
+        "resets": run.test_resets();
+        "apb": run.test_apb();
+        "bist": begin
+          run.test_tap();
+          run.test_bist();
+        end
+        "model": run.test_model();
+        "slot_peak": run.test_slot_peak();
+        "header_hold": run.test_header_hold();
+        default: fail($sformatf("unknown test %s", tests[t]));
+      endcase
     end
-    repeat (4) @(posedge pclk);
-
-    case (test_name)
-      "workload": run.test_workload();
-      "latency": run.test_latency();
-      "short": run.test_short();
-      "bankq": run.test_bankq();
-      "drain": run.test_drain();
-      "small": run.test_small();
-      "errors": begin
-        run.test_errors();
-        run.test_timeouts();
-      end
-      "resets": run.test_resets();
-      "apb": run.test_apb();
-      "bist": begin
-        run.test_tap();
-        run.test_bist();
-      end
-      "model": run.test_model();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
 
     flush_model();
     $display("test %s: %0d cycles, %0d requests, %0d responses, %0d response beats, %0d egress beats", test_name,
