module mgc_tb;
  import mgc_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // run control
  string test_name;
  int unsigned seed;
  real clk_period;
  int unsigned errors;
  longint unsigned cycle;
  longint unsigned watchdog_limit;
  ref_model model;

  // clocks and resets
  logic clk;
  logic pclk;
  logic tck;
  bit tck_running;
  logic rst_n;
  logic presetn;
  logic trst_n;

  // request stream
  logic [511:0] req_tdata;
  logic [63:0] req_tkeep;
  logic req_tlast;
  logic req_tvalid;
  logic req_tready;

  // egress stream
  logic [511:0] egr_tdata;
  logic [63:0] egr_tkeep;
  logic egr_tlast;
  logic egr_tvalid;
  logic egr_tready;

  // lookup and response channels
  logic [95:0] lkp_data [CHANNELS];
  logic [3:0] lkp_valid;
  logic [3:0] lkp_ready;
  logic [127:0] rsp_data [CHANNELS];
  logic [10:0] rsp_tag [CHANNELS];
  logic [3:0] rsp_first;
  logic [3:0] rsp_last;
  logic [1:0] rsp_status [CHANNELS];
  logic [15:0] rsp_length [CHANNELS];
  logic [3:0] rsp_valid;
  logic [3:0] rsp_credit;

  // apb
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [3:0] pstrb;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;

  // tap and scan
  logic tms;
  logic tdi;
  logic tdo;
  logic scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  mgc dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_tdata(req_tdata),
    .req_tkeep(req_tkeep),
    .req_tlast(req_tlast),
    .req_tvalid(req_tvalid),
    .req_tready(req_tready),
    .egr_tdata(egr_tdata),
    .egr_tkeep(egr_tkeep),
    .egr_tlast(egr_tlast),
    .egr_tvalid(egr_tvalid),
    .egr_tready(egr_tready),
    .lkp0_data(lkp_data[0]),
    .lkp0_valid(lkp_valid[0]),
    .lkp0_ready(lkp_ready[0]),
    .lkp1_data(lkp_data[1]),
    .lkp1_valid(lkp_valid[1]),
    .lkp1_ready(lkp_ready[1]),
    .lkp2_data(lkp_data[2]),
    .lkp2_valid(lkp_valid[2]),
    .lkp2_ready(lkp_ready[2]),
    .lkp3_data(lkp_data[3]),
    .lkp3_valid(lkp_valid[3]),
    .lkp3_ready(lkp_ready[3]),
    .rsp0_data(rsp_data[0]),
    .rsp0_tag(rsp_tag[0]),
    .rsp0_first(rsp_first[0]),
    .rsp0_last(rsp_last[0]),
    .rsp0_status(rsp_status[0]),
    .rsp0_length(rsp_length[0]),
    .rsp0_valid(rsp_valid[0]),
    .rsp0_credit(rsp_credit[0]),
    .rsp1_data(rsp_data[1]),
    .rsp1_tag(rsp_tag[1]),
    .rsp1_first(rsp_first[1]),
    .rsp1_last(rsp_last[1]),
    .rsp1_status(rsp_status[1]),
    .rsp1_length(rsp_length[1]),
    .rsp1_valid(rsp_valid[1]),
    .rsp1_credit(rsp_credit[1]),
    .rsp2_data(rsp_data[2]),
    .rsp2_tag(rsp_tag[2]),
    .rsp2_first(rsp_first[2]),
    .rsp2_last(rsp_last[2]),
    .rsp2_status(rsp_status[2]),
    .rsp2_length(rsp_length[2]),
    .rsp2_valid(rsp_valid[2]),
    .rsp2_credit(rsp_credit[2]),
    .rsp3_data(rsp_data[3]),
    .rsp3_tag(rsp_tag[3]),
    .rsp3_first(rsp_first[3]),
    .rsp3_last(rsp_last[3]),
    .rsp3_status(rsp_status[3]),
    .rsp3_length(rsp_length[3]),
    .rsp3_valid(rsp_valid[3]),
    .rsp3_credit(rsp_credit[3]),
    .pclk(pclk),
    .presetn(presetn),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .pstrb(pstrb),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .irq(irq),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // mismatch reporting

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      $display("BENCH FAIL");
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void flush_model();
    while (model != null && model.issues.size() > 0)
      fail(model.issues.pop_front());
  endfunction

  function automatic bit chance(int unsigned percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit [127:0] random_bits128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [511:0] random_bits512();
    return {random_bits128(), random_bits128(), random_bits128(), random_bits128()};
  endfunction

  // clocks

  initial begin
    clk = 1'b0;
    clk_period = 0.888;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.888;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk and tck start off the clk edges because all three clocks are asynchronous
  initial begin
    pclk = 1'b0;
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #3.7;
    forever begin
      #20.0;
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
      $finish;
    end
  end

  always @(negedge clk)
    flush_model();

  // request driver

  bit [511:0] request_data [$];
  bit request_last [$];
  bit request_started;
  bit request_valid;
  bit request_pause;
  int unsigned request_idle_percent;
  longint unsigned request_beats;

  assign req_tvalid = request_valid & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      // the packet parser shares rst_n and restarts at a packet boundary
      if (request_started) begin
        while (request_data.size() > 0) begin
          bit was_last;
          was_last = request_last.pop_front();
          void'(request_data.pop_front());
          if (was_last)
            break;
        end
        request_started = 0;
      end
      if (request_data.size() > 0 && !request_pause) begin
        request_valid <= 1'b1;
        req_tdata <= request_data[0];
        req_tlast <= request_last[0];
      end else begin
        request_valid <= 1'b0;
      end
    end else begin
      if (req_tvalid && req_tready) begin
        ref_batch batch;
        batch = model.request_beat(req_tdata, req_tlast, cycle);
        void'(request_data.pop_front());
        void'(request_last.pop_front());
        request_started = !req_tlast;
        request_beats++;
      end
      if (!(req_tvalid && !req_tready)) begin
        if (request_data.size() > 0 && !request_pause && !chance(request_idle_percent)) begin
          request_valid <= 1'b1;
          req_tdata <= request_data[0];
          req_tlast <= request_last[0];
          req_tkeep <= {$urandom, $urandom};
        end else begin
          request_valid <= 1'b0;
        end
      end
    end
  end

  // egress sink

  bit [511:0] egress_data [$];
  bit [63:0] egress_keep [$];
  bit egress_ready;
  int unsigned egress_ready_percent;
  bit egress_stalled;
  bit [511:0] stalled_data;
  bit [63:0] stalled_keep;
  bit stalled_last;
  bit egress_waiting;
  longint unsigned egress_first_cycle;
  longint unsigned egress_beats;
  longint unsigned egress_idle_gaps;
  bit egress_gap_watch;
  bit egress_gap_armed;
  int unsigned latency_worst;
  int unsigned latency_contended_worst;
  int unsigned latency_samples;
  bit latency_watch;
  ref_batch latency_batch [$];
  longint unsigned latency_first [$];
  longint unsigned latency_prior_end [$];
  longint unsigned egress_end_cycle;

  assign egr_tready = egress_ready & rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      // the transmit scheduler shares rst_n and drops a response cut short
      egress_data.delete();
      egress_keep.delete();
      egress_stalled = 0;
      egress_waiting = 0;
      egress_gap_armed = 0;
      egress_ready <= 1'b0;
    end else begin
      if (egress_stalled && (!egr_tvalid || egr_tdata != stalled_data || egr_tkeep != stalled_keep ||
                             egr_tlast != stalled_last))
        fail("egress: beat withdrawn or changed while tready was low");
      egress_stalled = egr_tvalid && !egr_tready;
      stalled_data = egr_tdata;
      stalled_keep = egr_tkeep;
      stalled_last = egr_tlast;

      if (egr_tvalid && !egress_waiting) begin
        egress_waiting = 1;
        egress_first_cycle = cycle;
      end

      // completed slots leave back to back: no idle cycle before a response's first payload beat.
      // idle cycles inside a payload come from value padding and count against the rate alone.
      if (egress_gap_watch && egress_gap_armed && egr_tready && !egr_tvalid && model.responses.size() > 0) begin
        $display("egress idle at cycle %0d after beat %0d of request %0d", cycle, egress_data.size(),
                 model.responses[0].serial);
        if (egress_data.size() <= 2)
          egress_idle_gaps++;
      end
      if (egr_tvalid && egr_tready)
        egress_gap_armed = 1;

      if (egr_tvalid && egr_tready) begin
        egress_data.push_back(egr_tdata);
        egress_keep.push_back(egr_tkeep);
        egress_beats++;
        if (egr_tlast) begin
          ref_batch batch;
          batch = model.response(egress_data, egress_keep);
          if (batch != null && latency_watch) begin
            latency_batch.push_back(batch);
            latency_first.push_back(egress_first_cycle);
            latency_prior_end.push_back(egress_end_cycle);
          end
          egress_end_cycle = cycle;
          egress_data.delete();
          egress_keep.delete();
          egress_waiting = 0;
        end
      end
      egress_ready <= chance(egress_ready_percent);
    end
  end

  // lookup sinks and hash-table model

  ref_key pending [CHANNELS][$];
  longint unsigned pending_due [CHANNELS][$];
  int unsigned credits [CHANNELS];
  longint unsigned credit_due [CHANNELS][$];
  bit burst_active [CHANNELS];
  ref_key burst_key [CHANNELS];
  bit [10:0] burst_tag [CHANNELS];
  bit [1:0] burst_status [CHANNELS];
  int unsigned burst_length [CHANNELS];
  bit [31:0] burst_seed [CHANNELS];
  int unsigned burst_beat [CHANNELS];
  int unsigned burst_total [CHANNELS];
  bit [10:0] stray_tag [CHANNELS][$];
  int unsigned stray_length [CHANNELS][$];
  int unsigned send_order [CHANNELS];
  int unsigned fixed_delay [bit [10:0]];
  bit lookup_hold [CHANNELS];
  bit [95:0] lookup_held [CHANNELS];
  bit [3:0] lookup_ready;
  bit [3:0] response_valid;
  longint unsigned lookup_count [CHANNELS];
  longint unsigned response_count [CHANNELS];
  longint unsigned response_beats;
  int unsigned collision_cycles;
  bit group_open [8];
  int unsigned lookup_ready_percent;
  int unsigned send_percent;
  int unsigned delay_min;
  int unsigned delay_max;
  int unsigned turnaround;

  assign lkp_ready = lookup_ready & {4{rst_n}};
  assign rsp_valid = response_valid & {4{rst_n}};

  // open values still to come on a channel, lookups not yet taken included
  function automatic bit open_pending(int c);
    foreach (pending[c][i])
      if (group_open[descriptor_group(pending[c][i].descriptor)])
        return 1;
    foreach (model.lookups[c][i])
      if (group_open[descriptor_group(model.lookups[c][i].descriptor)])
        return 1;
    return 0;
  endfunction

  // the beats of a cut burst after its cut wait for its group to open
  function automatic bit burst_held(int c);
    if (burst_key[c] == null || burst_key[c].cut == 0 || burst_beat[c] < burst_key[c].cut)
      return 0;
    return !group_open[descriptor_group(burst_key[c].descriptor)];
  endfunction

  function automatic void start_burst(int c);
    int unsigned eligible [$];

    if (stray_tag[c].size() > 0) begin
      burst_key[c] = null;
      burst_tag[c] = stray_tag[c].pop_front();
      burst_length[c] = stray_length[c].pop_front();
      burst_status[c] = CHANNEL_HIT;
      burst_seed[c] = $urandom;
      burst_total[c] = burst_beats(CHANNEL_HIT, burst_length[c]);
      burst_beat[c] = 0;
      burst_active[c] = 1;
      model.count_stray(burst_total[c]);
      return;
    end

    for (int i = 0; i < pending[c].size(); i++) begin
      if (pending_due[c][i] <= cycle && group_open[descriptor_group(pending[c][i].descriptor)])
        eligible.push_back(i);
    end

    // a burst to be cut short goes last on its channel, so that it holds back no open value
    if (eligible.size() == 0 && !open_pending(c)) begin
      for (int i = 0; i < pending[c].size(); i++)
        if (pending_due[c][i] <= cycle && pending[c][i].cut > 0)
          eligible.push_back(i);
    end
    if (eligible.size() == 0)
      return;
    begin
      int unsigned pick;
      ref_key key;
      pick = eligible[$urandom_range(eligible.size() - 1)];
      // a key with a fixed delay goes ahead of the others, so that its beat lands on time
      foreach (eligible[i])
        if (pending[c][eligible[i]].answer_delay > 0) begin
          pick = eligible[i];
          break;
        end
      key = pending[c][pick];
      pending[c].delete(pick);
      pending_due[c].delete(pick);
      burst_key[c] = key;
      burst_tag[c] = key.tag;
      burst_status[c] = descriptor_status(key.descriptor);
      burst_length[c] = descriptor_length(key.descriptor);
      burst_seed[c] = descriptor_seed(key.descriptor);
      burst_total[c] = burst_beats(burst_status[c], burst_length[c]);
      burst_beat[c] = 0;
      burst_active[c] = 1;
      // a value that arrives after its key timed out is stray, every beat of it
      if (key.timed_out)
        model.count_stray(burst_total[c]);
    end
  endfunction

  always @(posedge clk) begin
    bit [3:0] first_sent;
    bit [4:0] first_slot [CHANNELS];
    first_sent = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        // the hash-table banks share rst_n and restart with no credits
        pending[c].delete();
        pending_due[c].delete();
        credits[c] = 0;
        credit_due[c].delete();
        burst_active[c] = 0;
        stray_tag[c].delete();
        stray_length[c].delete();
        lookup_hold[c] = 0;
        lookup_ready[c] <= 1'b0;
        response_valid[c] <= 1'b0;
        continue;
      end

      // lookups
      if (lookup_hold[c] && (!lkp_valid[c] || lkp_data[c] != lookup_held[c]))
        fail($sformatf("lookup channel %0d: valid dropped or data changed before ready", c));
      lookup_hold[c] = lkp_valid[c] && !lkp_ready[c];
      lookup_held[c] = lkp_data[c];
      if (lkp_valid[c] && lkp_ready[c]) begin
        ref_key key;
        key = model.lookup(c, lkp_data[c]);
        lookup_count[c]++;
        if (key != null) begin
          key.lookup_cycle = cycle;
          if (fixed_delay.exists(key.tag)) begin
            key.answer_delay = fixed_delay[key.tag];
            fixed_delay.delete(key.tag);
          end
          pending[c].push_back(key);
          if (key.answer_delay > 0)
            pending_due[c].push_back(cycle + key.answer_delay - 1);
          else
            pending_due[c].push_back(cycle + $urandom_range(delay_max, delay_min));
        end
      end
      lookup_ready[c] <= chance(lookup_ready_percent);

      // credits
      if (rsp_credit[c]) begin
        if (credits[c] + credit_due[c].size() >= CREDITS)
          fail($sformatf("response channel %0d: credit returned beyond the %0d held", c, CREDITS));
        credit_due[c].push_back(cycle + turnaround - 1);
      end
      while (credit_due[c].size() > 0 && credit_due[c][0] <= cycle) begin
        void'(credit_due[c].pop_front());
        credits[c]++;
      end

      // response beats
      if (!burst_active[c])
        start_burst(c);
      if (burst_active[c] && credits[c] > 0 && chance(send_percent) && !burst_held(c)) begin
        bit [127:0] data;
        bit first;
        bit last;
        for (int i = 0; i < 16; i++) begin
          int unsigned index;
          index = 16 * burst_beat[c] + i;
          if (burst_status[c] == CHANNEL_HIT && index < burst_length[c])
            data[8 * i +: 8] = value_byte(burst_seed[c], index);
          else
            data[8 * i +: 8] = 8'($urandom);
        end
        first = burst_beat[c] == 0;
        last = burst_beat[c] + 1 == burst_total[c];
        rsp_data[c] <= data;
        rsp_tag[c] <= burst_tag[c];
        rsp_first[c] <= first;
        rsp_last[c] <= last;
        // status and length count on the first beat alone, so the others carry noise
        rsp_status[c] <= first ? burst_status[c] : 2'($urandom);
        rsp_length[c] <= first ? 16'(burst_length[c]) : 16'($urandom);
        response_valid[c] <= 1'b1;
        if (burst_key[c] != null) begin
          if (first) begin
            first_sent[c] = 1;
            first_slot[c] = burst_tag[c][8:4];
            burst_key[c].sent = 1;
            burst_key[c].send_order = send_order[c];
            burst_key[c].first_cycle = cycle + 1;
            if (burst_key[c].answer_delay > 0 && cycle + 1 != burst_key[c].lookup_cycle + burst_key[c].answer_delay)
              fail($sformatf("response channel %0d tag %03h: first beat %0d cycles after the lookup, %0d planned", c,
                             burst_tag[c], cycle + 1 - burst_key[c].lookup_cycle, burst_key[c].answer_delay));
            send_order[c]++;
          end
          if (last)
            burst_key[c].last_cycle = cycle + 1;
          // the rest of a burst whose key timed out after its cut is stray
          if (burst_key[c].cut > 0 && burst_beat[c] == burst_key[c].cut && burst_key[c].timed_out)
            model.count_stray(burst_total[c] - burst_beat[c]);
          burst_key[c].beats_sent++;
        end
        credits[c]--;
        response_beats++;
        response_count[c]++;
        burst_beat[c]++;
        if (last)
          burst_active[c] = 0;
      end else begin
        response_valid[c] <= 1'b0;
      end
    end

    // first beats of two slots on all four channels in one cycle
    if (first_sent == 4'hF && !(first_slot[0] == first_slot[1] && first_slot[1] == first_slot[2] &&
                                 first_slot[2] == first_slot[3]))
      collision_cycles++;
  end

  // no port takes a transfer while the core is in reset

  int unsigned since_fall;
  int unsigned since_rise;
  bit reset_direct;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (since_fall < 1000)
        since_fall++;
      since_rise = 0;
    end else begin
      if (since_rise < 1000)
        since_rise++;
    end
    // Two synchronizer flops and the output register make three cycles of latency either way.
    // In test mode rst_n bypasses the synchronizer and only the output register remains.
    if (reset_direct ? since_fall >= 2 && (!rst_n || since_rise <= 1)
                     : since_fall >= 4 && (!rst_n || since_rise <= 2)) begin
      if (req_tready || lkp_valid != '0 || rsp_credit != '0 || egr_tvalid)
        fail($sformatf("core in reset: req_tready %b lkp_valid %b rsp_credit %b egr_tvalid %b", req_tready,
                       lkp_valid, rsp_credit, egr_tvalid));
    end
    if (rst_n && since_rise > 2)
      since_fall = 0;
  end

  // tap controller and tdo as seen at the ports

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_e;

  localparam realtime TDO_DELAY_LIMIT = 5.0;

  tap_state_e tap_state;
  realtime tck_rise_time = -1.0e9;
  realtime tck_fall_time = -1.0e9;
  realtime trst_fall_time = -1.0e9;

  function automatic tap_state_e tap_next(tap_state_e state, bit tms_value);
    case (state)
      TAP_RESET: return tms_value ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms_value ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms_value ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms_value ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms_value ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms_value ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms_value ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms_value ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms_value ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms_value ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms_value ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      TAP_UPDATE_IR: return tms_value ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      tap_state <= TAP_RESET;
    else
      tap_state <= tap_next(tap_state, tms);
  end

  always @(posedge tck)
    tck_rise_time = $realtime;

  always @(negedge tck)
    tck_fall_time = $realtime;

  always @(negedge trst_n)
    trst_fall_time = $realtime;

  // A netlist with cell delays moves tdo some tens of ps after the edge, so a change is accepted
  // up to TDO_DELAY_LIMIT after a falling tck edge with no rising edge since, or after trst_n falls.
  // Nothing is judged before the first trst_n.
  always @(tdo) begin
    bit after_fall;
    bit after_reset;
    after_fall = tck_fall_time > tck_rise_time && $realtime - tck_fall_time <= TDO_DELAY_LIMIT;
    after_reset = $realtime - trst_fall_time <= TDO_DELAY_LIMIT;
    if (trst_fall_time >= 0.0 && !after_fall && !after_reset)
      fail($sformatf("tap: tdo changed to %b at %0.3f ns, %0.3f ns after a falling and %0.3f ns after a rising tck edge",
                     tdo, $realtime, $realtime - tck_fall_time, $realtime - tck_rise_time));
  end

  // tdo is 0 from the falling edge of every state but Shift-IR and Shift-DR
  always @(negedge tck) begin
    #(TDO_DELAY_LIMIT);
    if (trst_n && tap_state != TAP_SHIFT_IR && tap_state != TAP_SHIFT_DR && tdo !== 1'b0)
      fail($sformatf("tap: tdo %b after the falling edge in state %s", tdo, tap_state.name()));
  end

  // apb master

  bit apb_select;
  bit apb_enable;

  assign psel = apb_select & presetn;
  assign penable = apb_enable & presetn;

  // bank, entry file write, entry file read and header store clock edges
  typedef longint unsigned clock_edges [4];

  // stimulus and sequencing live in a class because Verilator copies a module task or function
  // into every caller, which made the bench take minutes to build.
  class sequencer;

    // stimulus tasks

    function bit [127:0] value(int unsigned length, bit [1:0] status = CHANNEL_HIT, int unsigned group = 0);
      return make_descriptor(length, status, group, $urandom, random_bits128());
    endfunction

    function bit [127:0] value_lines(int unsigned lines, int unsigned group = 0);
      if (lines == 0)
        return value(0, CHANNEL_HIT, group);
      return value(16 * (lines - 1) + 1 + $urandom_range(15), CHANNEL_HIT, group);
    endfunction

    function bit [127:0] random_value(int unsigned group = 0);
      int unsigned pick;
      pick = $urandom_range(99);
      if (pick < 8)
        return value(0, CHANNEL_MISS, group);
      if (pick < 12)
        return value(0, CHANNEL_ERROR, group);
      if (pick < 14)
        return value(0, 2'd3, group);
      if (pick < 18)
        return value(0, CHANNEL_HIT, group);
      return value($urandom_range(100, 1), CHANNEL_HIT, group);
    endfunction

    function void push_raw(bit [511:0] header, bit [127:0] descriptors [$], int unsigned key_beats, int last_at);
      request_data.push_back(header);
      request_last.push_back(last_at == 0);
      for (int j = 0; j < key_beats; j++) begin
        bit [511:0] beat;
        beat = random_bits512();
        for (int i = 0; i < 4; i++)
          if (4 * j + i < descriptors.size())
            beat[128 * i +: 128] = descriptors[4 * j + i];
        request_data.push_back(beat);
        request_last.push_back(last_at == j + 1);
      end
    endfunction

    function void push_batch(bit [127:0] descriptors [$]);
      bit [511:0] header;
      int unsigned key_beats;
      header = random_bits512();
      header[7:0] = 8'(descriptors.size());
      key_beats = (descriptors.size() + 3) / 4;
      push_raw(header, descriptors, key_beats, key_beats);
    endfunction

    // 16 keys that fill the 64 lines, in pairs of 8 lines split at random
    function void push_full_batch(int unsigned group = 0);
      bit [127:0] descriptors [$];
      for (int p = 0; p < 8; p++) begin
        int unsigned split;
        split = $urandom_range(7, 1);
        descriptors.push_back(value_lines(split, group));
        descriptors.push_back(value_lines(8 - split, group));
      end
      push_batch(descriptors);
    endfunction

    function void push_line_batch(int unsigned lines);
      bit [127:0] descriptors [$];
      for (int k = 0; k < 8; k++)
        descriptors.push_back(value_lines(lines));
      push_batch(descriptors);
    endfunction

    function void push_random_batch(int unsigned keys, int unsigned group = 0);
      bit [127:0] descriptors [$];
      for (int k = 0; k < keys; k++)
        descriptors.push_back(random_value(group));
      push_batch(descriptors);
    endfunction

    function void queue_stray(int unsigned generation, int unsigned slot, int unsigned key, int unsigned length);
      int unsigned c;
      bit [10:0] tag;
      c = (key + slot) % CHANNELS;
      tag = {2'(generation), 5'(slot), 4'(key)};
      stray_tag[c].push_back(tag);
      stray_length[c].push_back(length);
    endfunction

    // keys of a closed group that are still outstanding or cut short will time out
    function void expect_timeout(int unsigned group);
      foreach (model.responses[i]) begin
        ref_batch batch;
        batch = model.responses[i];
        for (int k = 0; k < batch.keys; k++)
          if ((!batch.key[k].sent || batch.key[k].cut > 0) && descriptor_group(batch.key[k].descriptor) == group)
            batch.key[k].timed_out = 1;
      end
    endfunction

    function bit responder_idle();
      for (int c = 0; c < CHANNELS; c++)
        if (pending[c].size() > 0 || burst_active[c] || stray_tag[c].size() > 0)
          return 0;
      return 1;
    endfunction

    // nothing left to send but values of closed groups
    function bit responder_idle_open();
      for (int c = 0; c < CHANNELS; c++) begin
        if (burst_active[c] || stray_tag[c].size() > 0)
          return 0;
        foreach (pending[c][i])
          if (group_open[descriptor_group(pending[c][i].descriptor)])
            return 0;
      end
      return 1;
    endfunction

    function void header_only_malformed();
      bit [511:0] header;
      bit [127:0] none [$];
      header = random_bits512();
      header[7:0] = 8'd3;
      push_raw(header, none, 0, 0);
    endfunction

    // apb transfers

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                    output bit [31:0] read_data, output bit error, output bit aborted);
      int unsigned waited;
      @(posedge pclk);
      apb_select <= 1'b1;
      apb_enable <= 1'b0;
      pwrite <= write;
      paddr <= address;
      pwdata <= data;
      pstrb <= write ? strobe : 4'b0000;
      @(posedge pclk);
      apb_enable <= 1'b1;
      waited = 0;
      aborted = 0;
      read_data = '0;
      error = 0;
      forever begin
        @(posedge pclk);
        waited++;
        if (!presetn) begin
          aborted = 1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error = pslverr;
          break;
        end
        if (waited > 400) begin
          fail($sformatf("apb: no pready %0d pclk cycles after access to %03h", waited, address));
          aborted = 1;
          break;
        end
      end
      apb_select <= 1'b0;
      apb_enable <= 1'b0;
    endtask

    task apb_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      bit [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1'b1, address, data, strobe, read_data, error, aborted);
      if (error || aborted)
        fail($sformatf("apb: write to %03h ended with pslverr %0d aborted %0d", address, error, aborted));
    endtask

    task apb_read(input bit [11:0] address, output bit [31:0] data);
      bit error;
      bit aborted;
      apb_access(1'b0, address, '0, 4'h0, data, error, aborted);
      if (error || aborted)
        fail($sformatf("apb: read of %03h ended with pslverr %0d aborted %0d", address, error, aborted));
    endtask

    task check_register(input bit [11:0] address, input bit [31:0] expected, input string name);
      bit [31:0] data;
      apb_read(address, data);
      if (data != expected)
        fail($sformatf("register %s (%03h): read %08h, expected %08h", name, address, data, expected));
    endtask

    task check_counters();
      check_register(REG_REQUEST_COUNT, 32'(model.requests), "REQUEST_COUNT");
      check_register(REG_RESPONSE_COUNT, 32'(model.completed), "RESPONSE_COUNT");
      check_register(REG_MALFORMED_COUNT, 32'(model.malformed), "MALFORMED_COUNT");
      check_register(REG_STRAY_COUNT, 32'(model.strays), "STRAY_COUNT");
      check_register(REG_TIMEOUT_COUNT, 32'(model.timeouts), "TIMEOUT_COUNT");
      check_register(REG_REDIRECT_COUNT, 32'(model.redirects), "REDIRECT_COUNT");
    endtask

    // tap driver

    task tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    endtask

    // tdo is driven low outside the shift states
    task tap_move(input bit tms_value);
      bit seen;
      tap_step(tms_value, 1'b0, seen);
      if (seen)
        fail("tap: tdo high outside Shift-IR and Shift-DR");
    endtask

    // trst_n leaves the controller in Test-Logic-Reset, and one step with tms low moves it on
    task tap_idle();
      tap_move(1'b0);
    endtask

    task tap_reset();
      repeat (5)
        tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // from and back to Run-Test/Idle
    task tap_shift_ir(input bit [3:0] instruction, output bit [3:0] captured);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < 4; i++)
        tap_step(i == 3, instruction[i], captured[i]);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    task tap_shift_dr(input int unsigned width, input bit [63:0] data_in, output bit [63:0] data_out);
      data_out = '0;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i < width; i++)
        tap_step(i == width - 1, data_in[i], data_out[i]);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // Pause-DR after bit pause_after, then on through Exit2-DR
    task tap_shift_dr_paused(input int unsigned width, input int unsigned pause_after, input bit [63:0] data_in,
                             output bit [63:0] data_out);
      data_out = '0;
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i <= pause_after; i++)
        tap_step(i == pause_after, data_in[i], data_out[i]);
      tap_move(1'b0);
      repeat (3)
        tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      for (int i = pause_after + 1; i < width; i++)
        tap_step(i == width - 1, data_in[i], data_out[i]);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    task tap_shift_ir_paused(input bit [3:0] instruction, input int unsigned pause_after, output bit [3:0] captured);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int i = 0; i <= pause_after; i++)
        tap_step(i == pause_after, instruction[i], captured[i]);
      tap_move(1'b0);
      repeat (3)
        tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      for (int i = pause_after + 1; i < 4; i++)
        tap_step(i == 3, instruction[i], captured[i]);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    // Capture, Exit1, Pause, Exit2 and Update with no shift
    task tap_empty_scan(input bit instruction_register);
      tap_move(1'b1);
      if (instruction_register)
        tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      tap_move(1'b1);
      tap_move(1'b1);
      tap_move(1'b0);
    endtask

    task tap_instruction(input bit [3:0] instruction);
      bit [3:0] captured;
      tap_shift_ir(instruction, captured);
      if (captured != 4'b0001)
        fail($sformatf("tap: Capture-IR gave %04b, expected 0001", captured));
    endtask

    task check_idcode(input string when);
      bit [63:0] data;
      tap_shift_dr(32, 64'h0, data);
      if (data[31:0] != IDCODE_VALUE)
        fail($sformatf("tap %s: IDCODE %08h, expected %08h", when, data[31:0], IDCODE_VALUE));
    endtask

    // tck stops low after the falling edge of the cycle just taken
    task tap_park();
      tck_running = 0;
      if (tck)
        @(negedge tck);
      #(TDO_DELAY_LIMIT);
    endtask

    // the first rising edge after a park takes tms_value
    task tap_resume(input bit tms_value);
      tms = tms_value;
      tdi = 1'b0;
      #2.0;
      tck_running = 1;
      @(posedge tck);
    endtask

    task tap_steps(input bit [15:0] tms_values, input bit [15:0] tdi_values, input int unsigned count);
      bit seen;
      for (int i = 0; i < count; i++)
        tap_step(tms_values[i], tdi_values[i], seen);
    endtask

    // From Run-Test/Idle to target. On the instruction side SCAN is shifted in, so
    // that the Update-IR on the way to Test-Logic-Reset sets test mode once more.
    // From Capture-IR nothing can be shifted, and that Update-IR loads the captured
    // 0001 (IDCODE), so test mode is already clear when Test-Logic-Reset is reached.
    task tap_walk(input tap_state_e target);
      case (target)
        TAP_IDLE: ;
        TAP_SELECT_DR: tap_steps(16'b1, 16'b0, 1);
        TAP_CAPTURE_DR: tap_steps(16'b01, 16'b0, 2);
        TAP_SHIFT_DR: tap_steps(16'b001, 16'b0, 3);
        TAP_EXIT1_DR: tap_steps(16'b101, 16'b0, 3);
        TAP_PAUSE_DR: tap_steps(16'b0101, 16'b0, 4);
        TAP_EXIT2_DR: tap_steps(16'b10101, 16'b0, 5);
        TAP_UPDATE_DR: tap_steps(16'b1101, 16'b0, 4);
        TAP_SELECT_IR: tap_steps(16'b11, 16'b0, 2);
        TAP_CAPTURE_IR: tap_steps(16'b011, 16'b0, 3);
        TAP_SHIFT_IR: tap_steps(16'b000_0011, 16'b010_0000, 7);
        TAP_EXIT1_IR: tap_steps(16'b1000_0011, 16'b0010_0000, 8);
        TAP_PAUSE_IR: tap_steps(16'b0_1000_0011, 16'b0010_0000, 9);
        TAP_EXIT2_IR: tap_steps(16'b10_1000_0011, 16'b0010_0000, 10);
        TAP_UPDATE_IR: tap_steps(16'b1_1000_0011, 16'b0010_0000, 9);
      endcase
    endtask

    // In test mode rst_n replaces the synchronized core reset, so req_tready falls at
    // the first clk edge. Through the synchronizer it falls at the third or fourth.
    task core_reset_edges(output int unsigned edges);
      @(posedge clk);
      #0.1;
      if (!req_tready)
        fail("tap: req_tready low before the reset that probes test mode");
      rst_n = 1'b0;
      model.core_reset();
      edges = 0;
      while (req_tready && edges < 8) begin
        @(posedge clk);
        edges++;
        @(negedge clk);
      end
      #50.0;
      rst_n = 1'b1;
      repeat (8) @(posedge clk);
    endtask

    task check_test_mode(input bit expected, input string when);
      int unsigned edges;
      reset_direct = expected;
      core_reset_edges(edges);
      reset_direct = 0;
      if (expected && edges > 1)
        fail($sformatf("tap %s: test mode 0, req_tready fell %0d clk edges after rst_n", when, edges));
      if (!expected && (edges < 3 || edges > 4))
        fail($sformatf("tap %s: test mode 1, req_tready fell %0d clk edges after rst_n", when, edges));
    endtask

    task read_status(output bit [13:0] status);
      bit [63:0] data;
      tap_instruction(IR_MBIST_STATUS);
      tap_shift_dr(14, 64'd0, data);
      status = data[13:0];
    endtask

    // waits on traffic

    task wait_quiet(input string what, input int unsigned limit = 20000);
      longint unsigned start;
      start = cycle;
      while (request_data.size() > 0 || model.responses.size() > 0 || model.lookups_pending() > 0 ||
             !responder_idle() || egress_data.size() > 0 || egr_tvalid) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: traffic not finished after %0d cycles (%0d requests queued, %0d responses due, %0d lookups due)",
                         what, limit, request_data.size(), model.responses.size(), model.lookups_pending()));
          return;
        end
      end
      repeat (4) @(posedge clk);
    endtask

    task wait_accepted(input longint unsigned requests, input string what, input int unsigned limit = 5000);
      longint unsigned start;
      start = cycle;
      while (model.requests < requests) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d requests accepted, %0d expected", what, model.requests, requests));
          return;
        end
      end
    endtask

    task wait_sent(input string what, input int unsigned limit = 5000);
      longint unsigned start;
      start = cycle;
      while (model.lookups_pending() > 0 || !responder_idle_open()) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: open values not sent after %0d cycles", what, limit));
          return;
        end
      end
    endtask

    task set_traffic(input int unsigned ready_percent, input int unsigned egress_percent, input int unsigned send,
                     input int unsigned delay_low, input int unsigned delay_high, input int unsigned credit_turnaround,
                     input int unsigned idle_percent);
      lookup_ready_percent = ready_percent;
      egress_ready_percent = egress_percent;
      send_percent = send;
      delay_min = delay_low;
      delay_max = delay_high;
      turnaround = credit_turnaround;
      request_idle_percent = idle_percent;
    endtask

    task pulse_core_reset(input real length_ns);
      rst_n = 1'b0;
      model.core_reset();
      #(length_ns);
      rst_n = 1'b1;
    endtask

    task pulse_apb_reset(input real length_ns);
      presetn = 1'b0;
      #(length_ns);
      presetn = 1'b1;
    endtask

    // test sequences

    task wait_completed(input longint unsigned responses, input string what, input int unsigned limit = 20000);
      longint unsigned start;
      start = cycle;
      while (model.completed < responses) begin
        @(posedge clk);
        if (cycle - start > limit) begin
          fail($sformatf("%s: %0d responses after %0d cycles, %0d expected", what, model.completed, limit, responses));
          return;
        end
      end
    endtask

    task measure_rates(input int unsigned window_start, input int unsigned window_end, input string what,
                       output real response_rate, output real egress_rate);
      longint unsigned base;
      longint unsigned start_cycle;
      longint unsigned start_response;
      longint unsigned start_egress;
      base = model.completed;
      wait_completed(base + window_start, what);
      start_cycle = cycle;
      start_response = response_beats;
      start_egress = egress_beats;
      wait_completed(base + window_end, what);
      if (request_data.size() == 0)
        fail($sformatf("%s: requests ran out before the end of the window, so it is not steady state", what));
      response_rate = real'(response_beats - start_response) / real'(cycle - start_cycle);
      egress_rate = real'(egress_beats - start_egress) / real'(cycle - start_cycle);
      $display("%s: %0d cycles from response %0d to %0d, %0.3f response beats and %0.3f egress beats a cycle", what,
               cycle - start_cycle, window_start, window_end, response_rate, egress_rate);
      wait_quiet(what);
    endtask

    // sustained 16-key batches that fill their slots, every channel busy
    task test_workload();
      real response_rate;
      real egress_rate;
      set_traffic(100, 100, 100, 0, 3, 3, 0);
      // the 32 slots hold a backlog, so the input runs dry about 32 responses before the end.
      // the window closes well before that.
      for (int b = 0; b < 96; b++)
        push_full_batch();
      measure_rates(16, 56, "workload", response_rate, egress_rate);
      $display("FIGURE resp_beats_per_cycle %0.3f", response_rate);
      $display("FIGURE egress_beats_per_cycle %0.3f", egress_rate);
      check_counters();
    endtask

    // release latency samples
    // Every case keeps its batch's beats apart at the crossbar, the write queues and the banks, except
    // the batches marked crowded. A sample whose last response beat came before the response ahead
    // had left the egress stream is contended too. Contended samples are printed and left out.
    bit crowded [int unsigned];
    string latency_worst_case;

    task take_latency(input string name);
      if (latency_batch.size() == 0)
        fail($sformatf("latency: %s gave no sample", name));
      while (latency_batch.size() > 0) begin
        ref_batch batch;
        longint unsigned first;
        longint unsigned prior_end;
        longint unsigned last_beat;
        int unsigned latency;
        batch = latency_batch.pop_front();
        first = latency_first.pop_front();
        prior_end = latency_prior_end.pop_front();
        last_beat = batch.last_beat_cycle();
        latency = int'(first - last_beat);
        if (crowded.exists(batch.serial) || prior_end > last_beat) begin
          string reason;
          reason = crowded.exists(batch.serial) ? "every channel busy" : "response ahead still leaving";
          $display("latency: %s, request %0d, %0d keys, last response beat at cycle %0d, first egress beat at cycle %0d, %0d cycles, contended (%s)",
                   name, batch.serial, batch.keys, last_beat, first, latency, reason);
          if (latency > latency_contended_worst)
            latency_contended_worst = latency;
          continue;
        end
        latency_samples++;
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_case = name;
        end
        $display("latency: %s, request %0d, %0d keys, last response beat at cycle %0d, first egress beat at cycle %0d, %0d cycles",
                 name, batch.serial, batch.keys, last_beat, first, latency);
      end
    endtask

    // keys of group 1 are held until the rest of the batch has been written, and then answered together
    task latency_case(input string name, input bit [127:0] descriptors [$]);
      group_open[1] = 0;
      push_batch(descriptors);
      wait_accepted(model.requests + 1, name);
      wait_sent(name);
      repeat (30) @(posedge clk);
      group_open[1] = 1;
      wait_quiet(name);
      take_latency(name);
    endtask

    // every key answered in the first cycle after its lookup, against the release's header and entry prefetch
    task latency_prompt(input string name, input bit [127:0] descriptors [$]);
      int unsigned slot;
      slot = model.next_slot;
      for (int k = 0; k < descriptors.size(); k++)
        fixed_delay[{2'(model.slot_uses[slot] % 4), 5'(slot), 4'(k)}] = 1;
      push_batch(descriptors);
      wait_quiet(name);
      take_latency(name);
    endtask

    function string key_place(int unsigned key);
      return $sformatf("key %0d on channel %0d", key, (key + model.next_slot) % CHANNELS);
    endfunction

    task test_latency();
      bit [127:0] descriptors [$];
      int unsigned key_counts [4] = '{1, 4, 5, 16};
      int unsigned line_counts [4] = '{1, 2, 3, 5};
      int unsigned prompt_counts [3] = '{1, 4, 5};

      set_traffic(100, 100, 100, 0, 2, 3, 0);
      latency_watch = 1;
      latency_worst_case = "none";

      // last beat of a 4-line hit, alone, on each channel
      foreach (key_counts[i]) begin
        int unsigned keys;
        keys = key_counts[i];
        for (int turn = 0; turn < CHANNELS; turn++) begin
          descriptors.delete();
          for (int k = 0; k < keys - 1; k++)
            descriptors.push_back(value_lines(3));
          descriptors.push_back(value_lines(4, 1));
          latency_case({"4-line hit last, ", key_place(keys - 1)}, descriptors);
        end
      end

      // single-beat hit last
      for (int turn = 0; turn < CHANNELS; turn++) begin
        descriptors.delete();
        for (int k = 0; k < 3; k++)
          descriptors.push_back(value_lines(2));
        descriptors.push_back(value_lines(1, 1));
        latency_case({"1-line hit last, ", key_place(3)}, descriptors);
      end

      // last event writes no line: a miss, an error, a zero-length hit and a redirect
      for (int kind = 0; kind < 4; kind++) begin
        for (int turn = 0; turn < CHANNELS; turn++) begin
          int unsigned keys;
          string label;
          keys = kind == 3 ? 16 : 4;
          descriptors.delete();
          for (int k = 0; k < keys - 1; k++)
            descriptors.push_back(value_lines(kind == 3 ? 4 : 2));
          case (kind)
            0: begin
              descriptors.push_back(value(0, CHANNEL_MISS, 1));
              label = "miss last";
            end
            1: begin
              descriptors.push_back(value(0, CHANNEL_ERROR, 1));
              label = "error last";
            end
            2: begin
              descriptors.push_back(value(0, CHANNEL_HIT, 1));
              label = "zero-length hit last";
            end
            default: begin
              // 60 lines are taken, so 5 lines redirect
              descriptors.push_back(value_lines(5, 1));
              label = "redirect last";
            end
          endcase
          latency_case({label, ", ", key_place(keys - 1)}, descriptors);
        end
      end

      // Last beats of several keys in one cycle are written in one cycle, so the held count drops by more
      // than one and the head slot's bypass for a single held write does not apply. Equal odd or
      // 2-line values allocated in channel order keep the beats of one cycle on different banks.
      foreach (line_counts[i]) begin
        int unsigned lines;
        lines = line_counts[i];
        descriptors.delete();
        for (int k = 0; k < 4; k++)
          descriptors.push_back(value_lines(lines, 1));
        latency_case($sformatf("four %0d-line hits together", lines), descriptors);
        descriptors.delete();
        for (int k = 0; k < 12; k++)
          descriptors.push_back(value_lines(3));
        for (int k = 0; k < 4; k++)
          descriptors.push_back(value_lines(lines, 1));
        latency_case($sformatf("four %0d-line hits together behind 12 keys", lines), descriptors);
      end
      for (int turn = 0; turn < CHANNELS; turn++) begin
        descriptors.delete();
        descriptors.push_back(value_lines(2, 1));
        descriptors.push_back(value_lines(2, 1));
        latency_case({"two 2-line hits together, ", key_place(1)}, descriptors);
      end

      // answered at once
      // Key 4 shares a channel with key 0, so it can be answered at once only behind a single beat.
      // Four values of 4 lines would meet on banks 0 to 3, so the longer values have 3 lines.
      foreach (prompt_counts[i]) begin
        int unsigned keys;
        keys = prompt_counts[i];
        for (int lines = 1; lines <= (keys == 5 ? 1 : 3); lines += 2) begin
          descriptors.delete();
          for (int k = 0; k < keys; k++)
            descriptors.push_back(value_lines(lines));
          latency_prompt($sformatf("answered at once, %0d-line values", lines), descriptors);
        end
      end

      // Behind a 64-line response, the held key is answered later in each round. Rounds whose last
      // beat comes before the response ahead has left are contended and only printed.
      for (int delay = 4; delay < 28; delay++) begin
        group_open[1] = 0;
        descriptors.delete();
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value_lines(4));
        push_batch(descriptors);
        descriptors.delete();
        descriptors.push_back(value_lines(4, 1));
        push_batch(descriptors);
        wait_accepted(model.requests + 2, "latency behind a response");
        crowded[model.responses[0].serial] = 1;
        while (!egress_waiting)
          @(posedge clk);
        repeat (delay) @(posedge clk);
        group_open[1] = 1;
        wait_quiet("latency behind a response");
        take_latency($sformatf("behind a 64-line response, last key opened %0d cycles after its first beat", delay));
      end

      // random values, the last key held
      for (int r = 0; r < 18; r++) begin
        descriptors.delete();
        case (r % 6)
          0: begin
            for (int k = 0; k < 16; k++)
              descriptors.push_back(value_lines(4, k == r % 16 ? 1 : 0));
          end
          1: descriptors.push_back(value($urandom_range(16, 1), CHANNEL_HIT, 1));
          2: begin
            for (int k = 0; k < 3; k++)
              descriptors.push_back(value_lines($urandom_range(4, 1)));
            descriptors.push_back(value(0, CHANNEL_MISS, 1));
          end
          3: begin
            for (int p = 0; p < 8; p++) begin
              int unsigned split;
              split = $urandom_range(7, 1);
              descriptors.push_back(value_lines(split));
              descriptors.push_back(value_lines(8 - split, p == 7));
            end
          end
          4: descriptors.push_back(value(0, CHANNEL_HIT, 1));
          default: begin
            for (int k = 0; k < 7; k++)
              descriptors.push_back(value_lines($urandom_range(6, 1)));
            descriptors.push_back(value_lines(16, 1));
          end
        endcase
        latency_case($sformatf("random %0d", r % 6), descriptors);
      end

      // a full batch whose values arrive together on every channel
      for (int r = 0; r < 3; r++) begin
        push_full_batch();
        wait_accepted(model.requests + 1, "latency crowd");
        crowded[model.responses[0].serial] = 1;
        wait_quiet("latency crowd");
        take_latency("full batch, every channel busy");
      end

      latency_watch = 0;
      if (latency_samples == 0)
        fail("latency: no sample taken");
      $display("latency: worst %0d cycles over %0d samples, %s", latency_worst, latency_samples, latency_worst_case);
      $display("latency: worst contended sample %0d cycles", latency_contended_worst);
      $display("FIGURE release_latency_cycles %0d", latency_worst);
      check_counters();
    endtask

    // short values, a 3-line and 5-line mix, and completed slots released back to back
    task test_short();
      real response_rate;
      real egress_rate;
      set_traffic(100, 100, 100, 0, 3, 3, 0);
      for (int b = 0; b < 96; b++) begin
        bit [127:0] descriptors [$];
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value(12));
        push_batch(descriptors);
      end
      measure_rates(16, 56, "12-byte values", response_rate, egress_rate);

      for (int b = 0; b < 96; b++) begin
        bit [127:0] descriptors [$];
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value_lines(k % 2 == 0 ? 3 : 5));
        push_batch(descriptors);
      end
      measure_rates(16, 56, "3-line and 5-line values", response_rate, egress_rate);

      for (int shape = 0; shape < 3; shape++) begin
        egress_ready_percent = 0;
        for (int b = 0; b < 4; b++) begin
          bit [127:0] descriptors [$];
          for (int k = 0; k < 16; k++) begin
            case (shape)
              0: descriptors.push_back(value(60));
              1: descriptors.push_back(value_lines(k % 2 == 0 ? 3 : 5));
              default: descriptors.push_back(value(12));
            endcase
          end
          push_batch(descriptors);
        end
        wait_accepted(model.requests + 4, "back-to-back");
        wait_sent("back-to-back");
        repeat (40) @(posedge clk);
        egress_idle_gaps = 0;
        egress_gap_armed = 0;
        egress_gap_watch = 1;
        egress_ready_percent = 100;
        wait_quiet("back-to-back");
        egress_gap_watch = 0;
        if (egress_idle_gaps != 0)
          fail($sformatf("back-to-back responses (shape %0d): %0d idle egress cycles before a payload", shape,
                         egress_idle_gaps));
      end
      check_counters();
    endtask

    // a bank queue held full behind release reads while a later slot's last beat lands elsewhere
    task test_bankq();
      longint unsigned completed;
      int unsigned overlapped;
      overlapped = 0;
      set_traffic(100, 100, 100, 0, 2, 3, 0);
      for (int d = 0; d < 16; d++) begin
        bit [127:0] descriptors [$];
        group_open[1] = 0;
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value_lines(4));
        push_batch(descriptors);
        descriptors.delete();
        descriptors.push_back(value_lines(d % 2 == 0 ? 2 : 3, 1));
        push_batch(descriptors);
        for (int b = 0; b < 3; b++) begin
          descriptors.delete();
          descriptors.push_back(value_lines(1, 1));
          push_batch(descriptors);
        end
        wait_accepted(model.requests + 5, "bankq");
        while (!egress_waiting)
          @(posedge clk);
        repeat (d) @(posedge clk);
        completed = model.completed;
        group_open[1] = 1;
        wait_sent("bankq");
        if (model.completed == completed && egress_waiting)
          overlapped++;
        wait_quiet("bankq");
      end
      $display("bankq: in %0d of 16 rounds every later beat arrived while the full slot was being released", overlapped);
      if (overlapped < 8)
        fail($sformatf("bankq: only %0d rounds overlapped the release", overlapped));
      check_counters();
    endtask

    // next slot's line 0 queued for bank 0 past the release of the slot ahead
    // The slot ahead holds 60 lines, so that its last line group also reads bank 0. The line is sent
    // later in each round and on each channel in turn, because the crossbar's order is free.
    task test_drain();
      int unsigned held_back;
      held_back = 0;
      set_traffic(100, 100, 100, 0, 0, 3, 0);
      for (int r = 0; r < 64; r++) begin
        bit [127:0] descriptors [$];
        ref_key line_key;
        int unsigned channel;
        int unsigned next_slot;
        longint lead;
        longint gap;
        longint unsigned completed;
        longint unsigned line_due;
        longint unsigned ahead_end;

        channel = r % CHANNELS;
        next_slot = (model.next_slot + 1) % SLOTS;
        group_open[1] = 0;
        group_open[2] = 0;
        group_open[3] = 0;

        // slot ahead
        for (int k = 0; k < 15; k++)
          descriptors.push_back(value_lines(4, 3));
        push_batch(descriptors);

        // next slot, its other keys done without a write
        descriptors.delete();
        for (int k = 0; k < CHANNELS; k++) begin
          case ((k + next_slot + CHANNELS - channel) % CHANNELS)
            0: descriptors.push_back(value_lines(1, 1));
            1: descriptors.push_back(value(0, CHANNEL_MISS, 1));
            2: descriptors.push_back(value(0, CHANNEL_ERROR, 1));
            default: descriptors.push_back(value(0, CHANNEL_HIT, 1));
          endcase
        end
        push_batch(descriptors);

        // later slots, one line each in bank 0
        for (int f = 0; f < 12; f++) begin
          descriptors.delete();
          descriptors.push_back(value_lines(1, 2));
          push_batch(descriptors);
        end
        wait_accepted(model.requests + 14, "drain");
        line_key = model.responses[1].key[(channel + CHANNELS - next_slot % CHANNELS) % CHANNELS];
        while (model.lookups_pending() > 0)
          @(posedge clk);

        // release of the slot ahead
        completed = model.completed;
        group_open[3] = 1;
        while (!egress_waiting)
          @(posedge clk);
        line_due = cycle + 64'(r / CHANNELS);
        group_open[2] = 1;
        while (model.completed == completed) begin
          if (cycle == line_due)
            group_open[1] = 1;
          @(posedge clk);
        end
        ahead_end = cycle;
        group_open[1] = 1;
        while (!egress_waiting)
          @(posedge clk);

        // A line sent 5 cycles before the end of the response ahead and not held in a queue lets
        // the next response follow within 4 cycles, so a longer gap shows a held write.
        lead = longint'(ahead_end) - longint'(line_key.last_cycle);
        gap = longint'(egress_first_cycle) - longint'(ahead_end);
        if (lead >= 5 && gap >= 6)
          held_back++;
        wait_quiet("drain");
      end
      $display("drain: in %0d of 64 rounds the next slot's line was still queued after the slot ahead was released",
               held_back);
      if (held_back < 16)
        fail($sformatf("drain: the next slot's line was held back in only %0d rounds", held_back));
      check_counters();
    endtask

    // 1-key and 5-key batches with random framing gaps and readies
    task test_small();
      set_traffic(60, 70, 80, 0, 20, 2, 20);
      for (int b = 0; b < 80; b++)
        push_random_batch(chance(50) ? 1 : 5);
      wait_quiet("small", 40000);
      for (int c = 0; c < CHANNELS; c++) begin
        if (lookup_count[c] == 0 || response_count[c] == 0)
          fail($sformatf("small: channel %0d carried %0d lookups and %0d response beats", c, lookup_count[c],
                         response_count[c]));
        $display("small: channel %0d carried %0d lookups and %0d response beats", c, lookup_count[c],
                 response_count[c]);
      end
      check_counters();
    endtask

    task check_irq_status();
      check_register(REG_IRQ_STATUS, {28'd0, model.irq_events}, "IRQ_STATUS");
    endtask

    task test_errors();
      bit [511:0] header;
      bit [127:0] descriptors [$];
      bit [31:0] data;
      ref_batch batch;
      int unsigned slot;
      longint unsigned accepted_at;
      longint unsigned base;

      set_traffic(90, 90, 100, 0, 6, 3, 0);

      // malformed framings, each followed by a good batch
      for (int m = 0; m < 6; m++) begin
        descriptors.delete();
        header = random_bits512();
        case (m)
          0: begin
            header[7:0] = 0;
            push_raw(header, descriptors, 1, 1);
          end
          1: begin
            header[7:0] = 0;
            push_raw(header, descriptors, 0, 0);
          end
          2: begin
            header[7:0] = 17;
            for (int k = 0; k < 17; k++)
              descriptors.push_back(random_value());
            push_raw(header, descriptors, 5, 5);
          end
          3: begin
            header[7:0] = 16;
            for (int k = 0; k < 16; k++)
              descriptors.push_back(random_value());
            push_raw(header, descriptors, 2, 2);
          end
          4: begin
            header[7:0] = 4;
            push_raw(header, descriptors, 0, 0);
          end
          default: begin
            header[7:0] = 4;
            for (int k = 0; k < 4; k++)
              descriptors.push_back(random_value());
            push_raw(header, descriptors, 2, 2);
          end
        endcase
        push_random_batch($urandom_range(16, 1));
        wait_quiet("malformed");
      end
      if (model.malformed != 6)
        fail($sformatf("errors: model counted %0d malformed requests, expected 6", model.malformed));
      check_counters();

      // stray tags on free slots, one on each channel in the same cycle
      for (int c = 0; c < CHANNELS; c++)
        queue_stray(0, 20 + c, (c + 4 - (20 + c) % 4) % 4, $urandom_range(40, 1));
      wait_quiet("stray on free slots");
      check_counters();

      // a key beyond n, a done key and an old generation on a live slot
      group_open[2] = 0;
      descriptors.delete();
      descriptors.push_back(value(20));
      descriptors.push_back(value(40, CHANNEL_HIT, 2));
      push_batch(descriptors);
      wait_accepted(model.requests + 1, "stray on a live slot");
      wait_sent("stray on a live slot");
      repeat (20) @(posedge clk);
      batch = model.responses[0];
      queue_stray(batch.generation, batch.slot, 5, 30);
      queue_stray(batch.generation, batch.slot, 0, 10);
      queue_stray((batch.generation + 3) % 4, batch.slot, 1, 16);
      wait_sent("stray on a live slot");
      repeat (20) @(posedge clk);
      group_open[2] = 1;
      wait_quiet("stray on a live slot");
      check_counters();

      // withheld value times out, and its late value comes while the slot is in quarantine
      apb_write(REG_TIMEOUT, 300);
      apb_write(REG_QUARANTINE, 800);
      group_open[3] = 0;
      descriptors.delete();
      for (int k = 0; k < 4; k++)
        descriptors.push_back(k == 2 ? value(50, CHANNEL_HIT, 3) : random_value());
      push_batch(descriptors);
      wait_accepted(model.requests + 1, "time-out");
      expect_timeout(3);
      batch = model.responses[0];
      slot = batch.slot;
      accepted_at = batch.accept_cycle;
      wait_completed(model.completed + 1, "time-out", 2000);
      apb_read(REG_STATUS, data);
      if (!data[8])
        fail($sformatf("quarantine: STATUS %08h after a timed-out slot was freed, bit 8 expected", data));
      group_open[3] = 1;
      wait_sent("late value");

      // the allocation must wait at the quarantined slot
      base = model.requests;
      for (int b = 0; b < 32; b++)
        push_random_batch($urandom_range(2, 1));
      wait_accepted(base + 31, "quarantine", 4000);
      apb_read(REG_STATUS, data);
      if (!data[8])
        fail($sformatf("quarantine: STATUS %08h while the next slot waits, bit 8 expected", data));
      wait_quiet("quarantine", 4000);
      $display("quarantine: slot %0d taken at cycle %0d, timed out and freed, taken again at cycle %0d", slot,
               accepted_at, model.slot_alloc_cycle[slot]);
      if (model.slot_alloc_cycle[slot] < accepted_at + 300 + 800)
        fail($sformatf("quarantine: slot %0d reused at cycle %0d, not before %0d expected", slot,
                       model.slot_alloc_cycle[slot], accepted_at + 1100));
      check_register(REG_STATUS, 32'h0, "STATUS");
      check_counters();

      // a late value with the slot's old generation after the slot was reused
      apb_write(REG_QUARANTINE, 20);
      group_open[4] = 0;
      group_open[5] = 0;
      descriptors.delete();
      descriptors.push_back(value(30));
      descriptors.push_back(value(70, CHANNEL_HIT, 4));
      push_batch(descriptors);
      wait_accepted(model.requests + 1, "generation reuse");
      expect_timeout(4);
      wait_completed(model.completed + 1, "generation reuse", 2000);
      for (int b = 0; b < 32; b++) begin
        descriptors.delete();
        descriptors.push_back(value($urandom_range(40, 1)));
        descriptors.push_back(value($urandom_range(40, 1), CHANNEL_HIT, b == 31 ? 5 : 0));
        push_batch(descriptors);
      end
      wait_accepted(model.requests + 32, "generation reuse", 4000);
      wait_sent("generation reuse");
      group_open[4] = 1;
      wait_sent("generation reuse");
      repeat (20) @(posedge clk);
      group_open[5] = 1;
      wait_quiet("generation reuse");
      check_counters();

      // time-out off
      apb_write(REG_TIMEOUT, 0);
      group_open[6] = 0;
      push_random_batch(3, 6);
      wait_accepted(model.requests + 1, "time-out off");
      repeat (600) @(posedge clk);
      if (model.responses.size() != 1)
        fail("time-out off: the held batch completed");
      group_open[6] = 1;
      wait_quiet("time-out off");

      // zero-length hit into a full slot while the next slot's line 0 is already written
      group_open[6] = 0;
      descriptors.delete();
      for (int k = 0; k < 14; k++)
        descriptors.push_back(value_lines(4));
      descriptors.push_back(value_lines(8));
      descriptors.push_back(value(0, CHANNEL_HIT, 6));
      push_batch(descriptors);
      descriptors.delete();
      descriptors.push_back(value(16));
      push_batch(descriptors);
      wait_accepted(model.requests + 2, "zero-length hit");
      wait_sent("zero-length hit");
      repeat (30) @(posedge clk);
      group_open[6] = 1;
      wait_quiet("zero-length hit");

      // values that overflow the slot
      for (int b = 0; b < 4; b++) begin
        descriptors.delete();
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value_lines(k == 15 ? 8 + b : 4));
        push_batch(descriptors);
      end
      wait_quiet("redirect");
      if (model.redirects == 0)
        fail("redirect: no value was redirected from 68 lines or more");

      // normal traffic after it all
      for (int b = 0; b < 8; b++)
        push_random_batch($urandom_range(16, 1));
      wait_quiet("errors");
      check_counters();
      check_irq_status();
    endtask

    // open values fully sent and cut bursts up to their cut
    function bit batch_delivered(ref_batch batch);
      for (int k = 0; k < batch.keys; k++) begin
        ref_key key;
        key = batch.key[k];
        if (key.cut > 0) begin
          if (key.beats_sent < key.cut)
            return 0;
        end else if (group_open[descriptor_group(key.descriptor)] && key.last_cycle == 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Every slot times out twice, with complementary sets of keys missing, so that each key of
    // each slot is seen both done and missing at a time-out. Some missing keys have started
    // their burst and are cut short.
    task test_timeouts();
      bit [15:0] missing [SLOTS];
      int unsigned timeout;
      longint unsigned base;
      longint unsigned written;

      timeout = 200;
      set_traffic(100, 100, 100, 0, 3, 3, 0);
      apb_write(REG_TIMEOUT, timeout);
      apb_write(REG_QUARANTINE, 40);
      group_open[3] = 0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int b = 0; b < SLOTS; b++) begin
          bit [127:0] descriptors [$];
          int unsigned slot;
          int cut_key;
          ref_batch batch;
          longint unsigned accepted_at;

          slot = model.next_slot;
          if (pass == 0) begin
            do
              missing[slot] = 16'($urandom);
            while ($countones(missing[slot]) < 2 || $countones(missing[slot]) > 14);
          end else begin
            missing[slot] = ~missing[slot];
          end
          cut_key = -1;
          if (chance(60)) begin
            do
              cut_key = $urandom_range(15);
            while (!missing[slot][cut_key]);
          end
          for (int k = 0; k < KEYS; k++) begin
            if (k == cut_key)
              descriptors.push_back(value_lines($urandom_range(4, 2), 3));
            else if (missing[slot][k])
              descriptors.push_back(value_lines($urandom_range(4, 1), 3));
            else if (chance(20))
              descriptors.push_back(value(0, chance(50) ? CHANNEL_MISS : CHANNEL_ERROR));
            else
              descriptors.push_back(value_lines($urandom_range(4, 1)));
          end
          push_batch(descriptors);
          wait_accepted(model.requests + 1, "time-out sweep");
          batch = model.responses[0];
          accepted_at = cycle;
          if (cut_key >= 0)
            batch.key[cut_key].cut = $urandom_range(line_count(batch.key[cut_key].length()) - 1, 1);

          while (!batch_delivered(batch) && cycle - accepted_at < timeout - 60)
            @(posedge clk);
          if (!batch_delivered(batch))
            fail($sformatf("time-out sweep: slot %0d values not sent 60 cycles before the time-out", slot));
          expect_timeout(3);
          wait_completed(model.completed + 1, "time-out sweep", 2000);
          group_open[3] = 1;
          wait_quiet("time-out sweep");
          group_open[3] = 0;
        end
      end
      check_counters();

      // later slots stream in around the head slot's time-out, so that the drain waits for the
      // classify stage
      for (int r = 0; r < 6; r++) begin
        push_random_batch(4, 3);
        wait_accepted(model.requests + 1, "time-out under load");
        expect_timeout(3);
        repeat (timeout - 90 + 10 * r) @(posedge clk);
        for (int b = 0; b < 4; b++)
          push_full_batch();
        wait_completed(model.completed + 5, "time-out under load", 4000);
        group_open[3] = 1;
        wait_quiet("time-out under load");
        group_open[3] = 0;
      end

      // a lower TIMEOUT written while the head slot counts times it out at once
      apb_write(REG_TIMEOUT, 32'hF_FFFF);
      push_random_batch(3, 3);
      wait_accepted(model.requests + 1, "TIMEOUT write");
      expect_timeout(3);
      base = model.completed;
      repeat (400) @(posedge clk);
      if (model.completed != base)
        fail("TIMEOUT write: the slot timed out before TIMEOUT was lowered");
      written = cycle;
      apb_write(REG_TIMEOUT, 100);
      wait_completed(base + 1, "TIMEOUT write", 200);
      $display("TIMEOUT write: slot released %0d cycles after the write began", cycle - written);
      group_open[3] = 1;
      wait_quiet("TIMEOUT write");
      check_counters();
      check_irq_status();
    endtask

    task test_apb();
      bit [31:0] data;
      bit error;
      bit aborted;
      bit [11:0] writable [4];
      bit [31:0] writable_mask [4];
      bit [11:0] unmapped [7];

      // reset values
      check_register(REG_ID, ID_VALUE, "ID");
      check_register(REG_CTRL, 32'h1, "CTRL");
      check_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT");
      check_register(REG_QUARANTINE, QUARANTINE_RESET, "QUARANTINE");
      check_register(REG_STATUS, 32'h0, "STATUS");
      check_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS");
      check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
      check_counters();
      if (irq)
        fail("irq high after reset");

      // read, write and byte strobes
      writable[0] = REG_CTRL;
      writable_mask[0] = 32'h1;
      writable[1] = REG_TIMEOUT;
      writable_mask[1] = 32'hF_FFFF;
      writable[2] = REG_QUARANTINE;
      writable_mask[2] = 32'hF_FFFF;
      writable[3] = REG_IRQ_ENABLE;
      writable_mask[3] = 32'hF;
      for (int r = 0; r < 4; r++) begin
        bit [31:0] current;
        current = $urandom;
        apb_write(writable[r], current);
        current &= writable_mask[r];
        check_register(writable[r], current, "read after write");
        for (int t = 0; t < 4; t++) begin
          bit [31:0] written;
          bit [3:0] strobe;
          written = $urandom;
          strobe = 4'($urandom_range(14, 1));
          apb_write(writable[r], written, strobe);
          for (int i = 0; i < 4; i++)
            if (strobe[i])
              current[8 * i +: 8] = written[8 * i +: 8];
          current &= writable_mask[r];
          check_register(writable[r], current, "read after strobed write");
        end
      end
      apb_write(REG_CTRL, 32'h1);
      apb_write(REG_TIMEOUT, TIMEOUT_RESET);
      apb_write(REG_QUARANTINE, QUARANTINE_RESET);
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // read-only registers ignore writes
      apb_write(REG_ID, $urandom);
      check_register(REG_ID, ID_VALUE, "ID after write");
      apb_access(1'b1, REG_STATUS, 32'h1FF, 4'hF, data, error, aborted);
      check_register(REG_STATUS, 32'h0, "STATUS after write");

      // unmapped and misaligned addresses
      unmapped[0] = 12'h01C;
      unmapped[1] = 12'h038;
      unmapped[2] = 12'h100;
      unmapped[3] = 12'hFFC;
      unmapped[4] = 12'h005;
      unmapped[5] = 12'h00A;
      unmapped[6] = 12'h027;
      foreach (unmapped[i]) begin
        apb_access(1'b0, unmapped[i], '0, 4'h0, data, error, aborted);
        if (!error || data != 0)
          fail($sformatf("apb: read of %03h gave pslverr %0d prdata %08h, expected error and 0", unmapped[i], error, data));
        apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, 4'hF, data, error, aborted);
        if (!error)
          fail($sformatf("apb: write to %03h ended without pslverr", unmapped[i]));
      end
      check_register(REG_CTRL, 32'h1, "CTRL after unmapped writes");
      check_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after unmapped writes");
      check_register(REG_QUARANTINE, QUARANTINE_RESET, "QUARANTINE after unmapped writes");
      check_register(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
      check_counters();

      // requests held while disabled
      set_traffic(90, 90, 100, 0, 6, 3, 0);
      apb_write(REG_CTRL, 32'h0);
      push_random_batch(4);
      push_random_batch(2);
      repeat (300) @(posedge clk);
      if (model.requests != 0 || model.in_packet)
        fail("CTRL.enable = 0: a request was accepted");
      apb_write(REG_CTRL, 32'h1);
      wait_quiet("enable");

      // slots allocated
      group_open[1] = 0;
      for (int b = 0; b < 3; b++)
        push_random_batch(3, 1);
      wait_accepted(model.requests + 3, "STATUS");
      check_register(REG_STATUS, 32'd3, "STATUS with three batches outstanding");
      group_open[1] = 1;
      wait_quiet("STATUS");
      check_register(REG_STATUS, 32'd0, "STATUS when idle");

      // events: a malformed request, four stray beats in one cycle, a redirect
      header_only_malformed();
      for (int c = 0; c < CHANNELS; c++)
        queue_stray(1, 12 + c, (c + 4 - (12 + c) % 4) % 4, 5);
      begin
        bit [127:0] descriptors [$];
        for (int k = 0; k < 16; k++)
          descriptors.push_back(value_lines(k < 2 ? 16 : 4));
        push_batch(descriptors);
      end
      wait_quiet("events");
      check_counters();
      check_irq_status();

      // irq follows IRQ_STATUS and IRQ_ENABLE
      repeat (8) @(posedge pclk);
      if (irq)
        fail("irq high with IRQ_ENABLE = 0");
      for (int b = 0; b < 4; b++) begin
        apb_write(REG_IRQ_ENABLE, 32'h1 << b);
        repeat (8) @(posedge pclk);
        if (irq != model.irq_events[b])
          fail($sformatf("irq %0d with IRQ_ENABLE bit %0d and IRQ_STATUS %04b", irq, b, model.irq_events));
      end
      apb_write(REG_IRQ_ENABLE, 32'hF);
      for (int b = 0; b < 4; b++) begin
        apb_write(REG_IRQ_STATUS, 32'h1 << b);
        model.irq_events[b] = 0;
        check_irq_status();
        repeat (8) @(posedge pclk);
        if (irq != (model.irq_events != 0))
          fail($sformatf("irq %0d after clearing IRQ_STATUS bit %0d", irq, b));
      end
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // counters clear on write
      apb_write(REG_REQUEST_COUNT, $urandom);
      model.requests = 0;
      apb_write(REG_RESPONSE_COUNT, $urandom);
      model.completed = 0;
      apb_write(REG_MALFORMED_COUNT, $urandom);
      model.malformed = 0;
      apb_write(REG_STRAY_COUNT, $urandom);
      model.strays = 0;
      apb_write(REG_TIMEOUT_COUNT, $urandom);
      model.timeouts = 0;
      apb_write(REG_REDIRECT_COUNT, $urandom);
      model.redirects = 0;
      check_counters();
      for (int b = 0; b < 6; b++)
        push_random_batch($urandom_range(16, 1));
      wait_quiet("after clearing");
      check_counters();
    endtask

    // macro clocks in bist

    function clock_edges macro_clock_edges();
      clock_edges edges;
      edges[0] = macro_clocks::bank_edges;
      edges[1] = macro_clocks::file_write_edges;
      edges[2] = macro_clocks::file_read_edges;
      edges[3] = macro_clocks::header_edges;
      return edges;
    endfunction

    // Each macro must be clocked on its own march operations alone, five writes and
    // five reads a word, because its clock gate takes the enable from the collar.
    // The counts come from the macro models, so they hold on netlists too.
    function void check_march_clocks(clock_edges first, clock_edges last);
      string names [4] = '{"banks", "entry file write ports", "entry file read ports", "header store"};
      longint unsigned expected [4] = '{8 * 10 * 256, 4 * 5 * 128, 4 * 5 * 128, 10 * 64};
      for (int i = 0; i < 4; i++) begin
        longint unsigned edges;
        edges = last[i] - first[i];
        $display("bist: %s clocked %0d times in BIST mode, %0d expected", names[i], edges, expected[i]);
        if (edges != expected[i])
          fail($sformatf("bist: %s clocked %0d times in BIST mode, %0d march operations", names[i], edges,
                         expected[i]));
      end
    endfunction

    // IEEE 1149.1 rules at the ports
    task test_tap();
      bit [63:0] data;
      bit [13:0] status;
      longint unsigned start;
      bit [12:0] expected_fail;

      expected_fail = '0;
      if ($test$plusargs("mem_fault_hdr"))
        expected_fail[12] = 1;
      if ($test$plusargs("mem_fault_rf"))
        expected_fail[11:8] = 4'hF;
      if ($test$plusargs("mem_fault_bank"))
        expected_fail[7:0] = 8'hFF;

      // IDCODE after Test-Logic-Reset, bit 0 first on tdo at the first falling edge of Shift-DR
      tck_running = 1;
      tap_reset();
      tap_steps(16'b001, 16'b0, 3);
      tap_park();
      if (tap_state != TAP_SHIFT_DR || tdo !== 1'b1)
        fail($sformatf("tap: tdo %b in %s after Test-Logic-Reset, IDCODE bit 0 is 1", tdo, tap_state.name()));

      // trst_n clears tdo at once, without tck
      trst_n = 1'b0;
      #(TDO_DELAY_LIMIT);
      if (tdo !== 1'b0)
        fail($sformatf("tap: tdo still high %0.1f ns after trst_n fell", TDO_DELAY_LIMIT));
      #(10.0 - TDO_DELAY_LIMIT);
      trst_n = 1'b1;
      tap_resume(1'b0);
      check_idcode("after trst_n in Shift-DR");

      // every opcode but IDCODE, MBIST and MBIST_STATUS selects the 1-bit bypass, which captures 0
      for (int opcode = 0; opcode < 16; opcode++) begin
        bit [39:0] pattern;
        if (4'(opcode) == IR_IDCODE || 4'(opcode) == IR_MBIST || 4'(opcode) == IR_MBIST_STATUS)
          continue;
        tap_instruction(4'(opcode));
        pattern = {8'($urandom), $urandom};
        tap_shift_dr(40, {24'd0, pattern}, data);
        if (data[39:0] != {pattern[38:0], 1'b0})
          fail($sformatf("tap opcode %04b: data register gave %010h for %010h, a 1-bit bypass expected", opcode,
                         data[39:0], pattern));
      end

      // SCAN takes effect at the falling edge in Update-IR, before the next rising edge
      tap_walk(TAP_UPDATE_IR);
      #1.0;
      if (tap_state != TAP_UPDATE_IR)
        fail($sformatf("tap: bench walk ended in %s, Update-IR expected", tap_state.name()));
      tap_park();
      check_test_mode(1'b1, "parked in Update-IR after SCAN");
      tap_resume(1'b0);
      check_test_mode(1'b1, "in Run-Test/Idle after SCAN");

      // trst_n alone with tck stopped clears test mode
      tap_park();
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
      check_test_mode(1'b0, "after trst_n with tck stopped");
      tap_resume(1'b0);

      // five tck cycles with tms high clear test mode from every state
      // The walk from Capture-IR shows the clear by Update-IR alone, because no
      // instruction can be shifted in there. The other fourteen reach Test-Logic-Reset
      // with test mode set.
      for (int p = TAP_IDLE; p <= TAP_UPDATE_IR; p++) begin
        tap_state_e target;
        target = tap_state_e'(p);
        tap_instruction(IR_SCAN);
        check_test_mode(1'b1, $sformatf("before the walk to %s", target.name()));
        tap_walk(target);
        #1.0;
        if (tap_state != target)
          fail($sformatf("tap: bench walk ended in %s, %s expected", tap_state.name(), target.name()));
        tap_steps(16'b11111, 16'b0, 5);
        tap_park();
        if (tap_state != TAP_RESET)
          fail($sformatf("tap: bench in %s after five cycles with tms high", tap_state.name()));
        check_test_mode(1'b0, $sformatf("after five cycles with tms high from %s", target.name()));
        tap_resume(1'b1);
        tap_idle();
        check_idcode($sformatf("after Test-Logic-Reset from %s", target.name()));
      end

      // MBIST starts at the falling edge in Update-IR, while tck stays stopped there
      tap_steps(16'b1_1000_0011, 16'b0_0011_0000, 9);
      tap_park();
      repeat (4000) @(posedge clk);
      tap_resume(1'b0);
      read_status(status);
      if (status != {expected_fail, 1'b1})
        fail($sformatf("tap: MBIST_STATUS %014b 4000 cycles after the Update-IR of MBIST, done expected", status));

      // a second MBIST load toggles the start once more and restarts the march
      start = cycle;
      tap_instruction(IR_MBIST);
      read_status(status);
      if (status[0])
        fail("tap: done still set after a second MBIST load");
      while (!status[0] && cycle - start < 6000)
        read_status(status);
      if (status != {expected_fail, 1'b1})
        fail($sformatf("tap: MBIST_STATUS %014b %0d cycles after a second MBIST load", status, cycle - start));

      // five cycles with tms high from Pause-DR of a status scan stop the march
      tap_instruction(IR_MBIST);
      tap_instruction(IR_MBIST_STATUS);
      tap_steps(16'b0101, 16'b0, 4);
      tap_steps(16'b11111, 16'b0, 5);
      tap_park();
      repeat (4500) @(posedge clk);
      tap_resume(1'b1);
      tap_idle();
      read_status(status);
      if (status[0])
        fail("tap: the march ran to done after five cycles with tms high from Pause-DR");
      tap_instruction(IR_IDCODE);
    endtask

    task test_bist();
      bit [63:0] data;
      bit [12:0] expected_fail;
      longint unsigned start;
      bit [7:0] pattern;
      clock_edges clocks_start;

      expected_fail = '0;
      if ($test$plusargs("mem_fault_hdr"))
        expected_fail[12] = 1;
      if ($test$plusargs("mem_fault_rf"))
        expected_fail[11:8] = 4'hF;
      if ($test$plusargs("mem_fault_bank"))
        expected_fail[7:0] = 8'hFF;

      tck_running = 1;
      tap_reset();
      check_idcode("after Test-Logic-Reset");
      tap_instruction(IR_IDCODE);
      check_idcode("IDCODE");

      // bypass, an unassigned opcode and SCAN all select the 1-bit register
      for (int i = 0; i < 3; i++) begin
        bit [3:0] instruction;
        instruction = i == 0 ? IR_BYPASS : (i == 1 ? 4'b0111 : IR_SCAN);
        tap_instruction(instruction);
        pattern = 8'($urandom);
        tap_shift_dr(8, {56'd0, pattern}, data);
        if (data[7:0] != {pattern[6:0], 1'b0})
          fail($sformatf("tap instruction %04b: bypass gave %08b for %08b", instruction, data[7:0], pattern));
      end
      tap_instruction(IR_IDCODE);
      check_idcode("IDCODE after SCAN");

      // scans that pause halfway, and scans with no shift at all
      for (int p = 0; p < 3; p++) begin
        bit [3:0] captured;
        tap_shift_ir_paused(IR_BYPASS, p, captured);
        if (captured != 4'b0001)
          fail($sformatf("tap: Capture-IR gave %04b in a scan paused after bit %0d", captured, p));
        pattern = 8'($urandom);
        tap_shift_dr_paused(8, 2 * p + 1, {56'd0, pattern}, data);
        if (data[7:0] != {pattern[6:0], 1'b0})
          fail($sformatf("tap: bypass paused after bit %0d gave %08b for %08b", 2 * p + 1, data[7:0], pattern));
      end
      tap_instruction(IR_IDCODE);
      tap_shift_dr_paused(32, 12, 64'h0, data);
      if (data[31:0] != IDCODE_VALUE)
        fail($sformatf("tap: IDCODE %08h in a scan paused after bit 12", data[31:0]));
      tap_empty_scan(1'b0);
      check_idcode("after a DR scan with no shift");
      tap_instruction(IR_BYPASS);
      tap_empty_scan(1'b1);
      check_idcode("after an IR scan with no shift, which updates the captured 0001");

      // march on all thirteen macros
      // The march starts at the falling tck edge in Update-IR, half a tck period
      // before the instruction load returns, so the clock count starts first.
      start = cycle;
      clocks_start = macro_clock_edges();
      tap_instruction(IR_MBIST);
      tap_instruction(IR_MBIST_STATUS);
      data = '0;
      while (!data[0]) begin
        tap_shift_dr(14, 64'd0, data);
        if (cycle - start > 50000) begin
          fail($sformatf("bist: not done %0d cycles after MBIST", cycle - start));
          break;
        end
      end
      $display("bist: done within %0d cycles, fail bits %013b", cycle - start, data[13:1]);
      if (data[13:1] != expected_fail)
        fail($sformatf("bist: fail bits %013b, expected %013b", data[13:1], expected_fail));
      tap_shift_dr(14, 64'd0, data);
      if (!data[0] || data[13:1] != expected_fail)
        fail($sformatf("bist: status %014b on a second read, done and fail bits are sticky", data[13:0]));
      tap_instruction(IR_IDCODE);
      check_march_clocks(clocks_start, macro_clock_edges());
      check_idcode("after MBIST");

      // a tap reset stops a running march
      tap_instruction(IR_MBIST);
      repeat (200) @(posedge clk);
      tap_reset();
      check_idcode("after Test-Logic-Reset during MBIST");

      // function after a core reset, in six slots clear of the fault addresses
      pulse_core_reset(60.0);
      repeat (8) @(posedge clk);
      tap_instruction(IR_MBIST_STATUS);
      tap_shift_dr(14, 64'd0, data);
      if (data[13:0] != '0)
        fail($sformatf("bist: status %014b after a core reset, 0 expected", data[13:0]));
      tap_instruction(IR_IDCODE);
      set_traffic(90, 90, 100, 0, 6, 3, 0);
      for (int b = 0; b < 6; b++)
        push_random_batch($urandom_range(16, 1));
      wait_quiet("after BIST");
      check_counters();
    endtask

    task test_model();
      prefetch_snoop();
      slot_collision();
      late_beat_generation();
    endtask

    // first beats of keys 0 and 15 classified around the release's prefetch read of their entries.
    // The delay counts from the lookup handshake, so 1 is the first cycle after it.
    task prefetch_snoop();
      set_traffic(100, 100, 100, 16, 24, 2, 0);
      for (int step = 0; step < 18; step++) begin
        bit [127:0] descriptors [$];
        int unsigned delay;
        delay = 1 + step % 9;
        pulse_core_reset(20.0);
        repeat (12) @(posedge clk);

        // the first request is answered at once in the first sweep and late in the second
        if (step < 9)
          fixed_delay[{2'd0, 5'd0, 4'd0}] = 1;
        fixed_delay[{2'd0, 5'd1, 4'd0}] = delay;
        fixed_delay[{2'd0, 5'd1, 4'd15}] = delay;
        descriptors.push_back(value(12));
        push_batch(descriptors);
        descriptors.delete();
        for (int k = 0; k < KEYS; k++)
          descriptors.push_back(value_lines($urandom_range(4, 1)));
        push_batch(descriptors);
        wait_quiet("prefetch snoop", 2000);
        if (model.completed != 2)
          fail($sformatf("prefetch snoop: %0d responses after reset, 2 expected", model.completed));
        check_counters();
      end
    endtask

    // two slots whose first beats meet in one cycle on every channel
    task slot_collision();
      set_traffic(100, 90, 100, 0, 0, 2, 0);
      for (int r = 0; r < 16; r++) begin
        int unsigned keys;
        keys = r % 4 == 3 ? 16 : 4;
        group_open[1] = 0;
        for (int b = 0; b < 2; b++) begin
          bit [127:0] descriptors [$];
          for (int k = 0; k < keys; k++)
            descriptors.push_back(r % 2 == 0 ? value_lines($urandom_range(4, 1), 1) : random_value(1));
          push_batch(descriptors);
        end
        wait_accepted(model.requests + 2, "collision");
        wait_sent("collision");
        repeat (8) @(posedge clk);
        group_open[1] = 1;
        wait_quiet("collision");
      end
      $display("model: first beats of two slots met on all four channels in %0d cycles", collision_cycles);
      if (collision_cycles == 0)
        fail("model: the two slots' first beats never met in one cycle on all channels");
      check_counters();
    endtask

    // a late zero-length hit for a timed-out slot, at the last cycle the response time allows,
    // with the other channels' beats waiting on one bank
    task late_beat_generation();
      bit [127:0] descriptors [$];
      bit [31:0] strays_before;
      bit [31:0] data;
      ref_key late;
      int unsigned slot;
      int unsigned uses;
      int unsigned channel;
      longint unsigned freed;
      longint unsigned start;

      set_traffic(100, 100, 100, 0, 3, 2, 0);
      apb_write(REG_TIMEOUT, 64);
      apb_write(REG_QUARANTINE, 256);
      apb_read(REG_STRAY_COUNT, strays_before);
      slot = model.next_slot;
      channel = (1 + slot) % CHANNELS;
      fixed_delay[{2'(model.slot_uses[slot] % 4), 5'(slot), 4'd1}] = 255;
      descriptors.push_back(value(30));
      descriptors.push_back(value(0));
      push_batch(descriptors);
      wait_accepted(model.requests + 1, "late beat");
      late = model.responses[0].key[1];
      late.timed_out = 1;
      uses = model.slot_uses[slot];
      wait_completed(model.completed + 1, "late beat", 400);
      freed = cycle;

      // a longer time-out for the traffic that follows, so that only the first slot times out
      apb_write(REG_TIMEOUT, 4000);

      // hits of eight lines start at a multiple of eight, so every first beat goes to bank 0
      while (cycle < late.lookup_cycle + 180)
        @(posedge clk);
      for (int b = 0; b < 6; b++) begin
        int unsigned busy_slot;
        busy_slot = (slot + 1 + b) % SLOTS;
        descriptors.delete();
        for (int k = 0; k < 8; k++)
          descriptors.push_back((k + busy_slot) % CHANNELS == channel ? value(0, CHANNEL_MISS) : value_lines(8));
        push_batch(descriptors);
      end

      start = cycle;
      while (!late.sent && cycle - start < 400)
        @(posedge clk);
      if (!late.sent || late.first_cycle <= freed)
        fail($sformatf("late beat: sent %0d at cycle %0d, slot %0d freed at cycle %0d", late.sent,
                       late.first_cycle, slot, freed));
      $display("late beat: slot %0d key 1 looked up at cycle %0d, slot freed at cycle %0d, beat on channel %0d at cycle %0d",
               slot, late.lookup_cycle, freed, channel, late.first_cycle);
      wait_quiet("late beat", 4000);
      apb_read(REG_STRAY_COUNT, data);
      if (data != strays_before + 1)
        fail($sformatf("late beat: STRAY_COUNT %0d, expected %0d", data, strays_before + 1));
      for (int c = 0; c < CHANNELS; c++)
        if (credits[c] + credit_due[c].size() != CREDITS)
          fail($sformatf("late beat: channel %0d holds %0d credits when idle, %0d expected", c,
                         credits[c] + credit_due[c].size(), CREDITS));
      check_counters();

      // four more uses bring the slot back to the generation of the late beat
      for (int b = 0; b < 4 * SLOTS; b++)
        push_random_batch($urandom_range(4, 1));
      wait_quiet("late beat reuse", 20000);
      if (model.slot_uses[slot] < uses + 4)
        fail($sformatf("late beat: slot %0d used %0d times since the late beat's request, 4 expected", slot,
                       model.slot_uses[slot] - uses));
      check_counters();
    endtask

    task wait_in_flight(input string what);
      longint unsigned start;
      start = cycle;
      while (!(request_started && model.responses.size() > 1 && !responder_idle())) begin
        @(posedge clk);
        if (cycle - start > 5000) begin
          fail($sformatf("%s: no traffic in flight", what));
          return;
        end
      end
    endtask

    task all_resets_at_minimum();
      tck_running = 0;
      rst_n = 1'b0;
      presetn = 1'b0;
      trst_n = 1'b0;
      model.core_reset();
      fork
        #10.0 trst_n = 1'b1;
        #50.0 presetn = 1'b1;
        #50.0 rst_n = 1'b1;
      join
    endtask

    // an access that meets a core reset may end with pslverr, and then prdata is 0
    task read_near_core_reset(input bit [11:0] address, input bit [31:0] expected, input string what);
      bit [31:0] data;
      bit error;
      bit aborted;
      apb_access(1'b0, address, '0, 4'h0, data, error, aborted);
      if (aborted || (!error && data != expected) || (error && data != 0))
        fail($sformatf("%s: read of %03h gave %08h, pslverr %0d, aborted %0d", what, address, data, error, aborted));
    endtask

    task test_resets();
      bit [31:0] data;
      bit error;
      bit aborted;
      int unsigned span;
      longint unsigned start;

      set_traffic(80, 80, 90, 0, 10, 3, 30);

      // all three at minimum length, then an access in the first cycle after each ends
      request_pause = 1;
      push_random_batch(4);
      rst_n = 1'b0;
      request_pause = 0;
      all_resets_at_minimum();
      fork
        read_near_core_reset(REG_ID, ID_VALUE, "first pclk cycle after presetn and rst_n");
        begin
          tck_running = 1;
          tap_idle();
          check_idcode("first tck cycles after trst_n");
        end
      join
      check_register(REG_ID, ID_VALUE, "ID");
      wait_quiet("after all resets");
      check_counters();

      // core reset alone in mid-traffic, with a request cut off after some of its beats
      for (int r = 0; r < 3; r++) begin
        apb_write(REG_TIMEOUT, 32'h1234 + r);
        for (int b = 0; b < 12; b++)
          push_random_batch($urandom_range(16, 1));
        wait_in_flight("core reset");
        #(real'($urandom_range(800)) / 1000.0);
        pulse_core_reset(50.0);
        read_near_core_reset(REG_TIMEOUT, TIMEOUT_RESET, "first pclk cycle after rst_n");
        wait_quiet("after core reset");
        check_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after core reset");
        check_counters();
      end

      // core reset under the sustained load, with the banks' write queues and the crossbar busy
      set_traffic(100, 100, 100, 0, 3, 3, 0);
      for (int r = 0; r < 6; r++) begin
        for (int b = 0; b < 12; b++)
          push_full_batch();
        wait_accepted(model.requests + 4, "core reset under load");
        repeat ($urandom_range(120, 20)) @(posedge clk);
        #(real'($urandom_range(800)) / 1000.0);
        pulse_core_reset(50.0);
        repeat (4) @(posedge pclk);
        wait_quiet("after core reset under load");
        check_counters();
      end

      // core reset while beats wait for a bank
      // Values of eight lines start at a multiple of eight, so the four bursts of a slot meet at
      // bank 0 and three of them wait. Each round starts with its own reset, so that the batches
      // queued as the second reset rises reuse the slots and generations of those it cuts off.
      set_traffic(100, 100, 100, 0, 0, 3, 0);
      for (int r = 0; r < 16; r++) begin
        longint unsigned beats;
        pulse_core_reset(50.0);
        push_line_batch(8);
        push_line_batch(8);
        beats = response_beats;
        while (response_beats == beats)
          @(posedge clk);
        repeat (r) @(posedge clk);
        #(real'($urandom_range(800)) / 1000.0);
        pulse_core_reset(50.0);
        push_line_batch(8);
        push_line_batch(8);
        wait_quiet("after core reset at the crossbar");
        for (int c = 0; c < CHANNELS; c++)
          if (credits[c] + credit_due[c].size() != CREDITS)
            fail($sformatf("core reset at the crossbar: channel %0d holds %0d credits when idle, %0d expected", c,
                           credits[c] + credit_due[c].size(), CREDITS));
        check_counters();
      end
      set_traffic(80, 80, 90, 0, 10, 3, 30);

      // apb reset alone in mid-traffic leaves the core registers as they are
      apb_write(REG_TIMEOUT, 32'h5678);
      apb_write(REG_IRQ_ENABLE, 32'h5);
      for (int b = 0; b < 12; b++)
        push_random_batch($urandom_range(16, 1));
      wait_in_flight("apb reset");
      pulse_apb_reset(50.0);
      check_register(REG_TIMEOUT, 32'h5678, "TIMEOUT in the first pclk cycle after presetn");
      check_register(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after presetn");
      wait_quiet("after apb reset");
      check_counters();
      apb_write(REG_TIMEOUT, TIMEOUT_RESET);
      apb_write(REG_IRQ_ENABLE, 32'h0);

      // tap reset alone with tck stopped, in mid-traffic
      tck_running = 1;
      tap_reset();
      tap_instruction(IR_BYPASS);
      tck_running = 0;
      for (int b = 0; b < 12; b++)
        push_random_batch($urandom_range(16, 1));
      wait_in_flight("tap reset");
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
      tck_running = 1;
      tap_idle();
      check_idcode("first tck cycles after trst_n alone");
      wait_quiet("after tap reset");
      check_counters();

      // a tap reset stops a running march, and a core reset brings the function back
      tap_instruction(IR_MBIST);
      tck_running = 0;
      repeat (300) @(posedge clk);
      trst_n = 1'b0;
      #10.0;
      trst_n = 1'b1;
      pulse_core_reset(50.0);
      tck_running = 1;
      tap_idle();
      check_idcode("after trst_n during MBIST");
      for (int b = 0; b < 6; b++)
        push_random_batch($urandom_range(16, 1));
      wait_quiet("after stopped march");
      check_counters();
      tck_running = 0;

      // each reset asserted in each clk cycle of an apb transfer
      start = cycle;
      apb_read(REG_ID, data);
      span = int'(cycle - start) + 4;
      $display("resets: an apb access takes %0d clk cycles, sweeping %0d reset positions for each reset", span - 4, span);
      for (int which = 0; which < 2; which++) begin
        for (int d = 0; d < span; d++) begin
          bit [31:0] previous;
          bit [31:0] written;
          previous = 32'h100 + d;
          written = 32'h2000 + d;
          apb_write(REG_TIMEOUT, previous);
          if (which == 1 && d % 4 == 0)
            push_random_batch($urandom_range(4, 1));
          fork
            apb_access(1'b1, REG_TIMEOUT, written, 4'hF, data, error, aborted);
            begin
              @(posedge pclk);
              repeat (d) @(posedge clk);
              #(real'($urandom_range(800)) / 1000.0);
              if (which == 0)
                pulse_apb_reset(50.0);
              else
                pulse_core_reset(50.0);
            end
          join
          if (which == 0) begin
            if (!aborted && error)
              fail($sformatf("presetn sweep %0d: write ended with pslverr", d));
            check_register(REG_ID, ID_VALUE, "ID in the first pclk cycle after presetn");
            apb_read(REG_TIMEOUT, data);
            if (data != previous && data != written)
              fail($sformatf("presetn sweep %0d: TIMEOUT %08h, expected %08h or %08h", d, data, previous, written));
            apb_write(REG_TIMEOUT, 32'h3000 + d);
            repeat (4) @(posedge pclk);
            check_register(REG_TIMEOUT, 32'h3000 + d, "TIMEOUT after presetn sweep");
          end else begin
            if (aborted)
              fail($sformatf("rst_n sweep %0d: write never ended", d));
            if (error && data != 0)
              fail($sformatf("rst_n sweep %0d: pslverr with prdata %08h", d, data));
            repeat (4) @(posedge pclk);
            check_register(REG_ID, ID_VALUE, "ID after rst_n sweep");
            check_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after rst_n sweep");
            wait_quiet("rst_n sweep");
          end
        end
      end
      check_counters();

      // all three at minimum length together in mid-traffic
      for (int b = 0; b < 12; b++)
        push_random_batch($urandom_range(16, 1));
      wait_in_flight("all resets");
      all_resets_at_minimum();
      tck_running = 1;
      tap_idle();
      check_idcode("after all resets in mid-traffic");
      check_register(REG_TIMEOUT, TIMEOUT_RESET, "TIMEOUT after all resets");
      for (int b = 0; b < 4; b++)
        push_random_batch($urandom_range(16, 1));
      wait_quiet("after all resets in mid-traffic");
      check_counters();
    endtask

  endclass

  sequencer run;

  // power-on and run

  initial begin
    errors = 0;
    cycle = 0;
    watchdog_limit = 200000;
    tck_running = 0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    apb_select = 0;
    apb_enable = 0;
    paddr = '0;
    pwrite = 0;
    pwdata = '0;
    pstrb = '0;
    request_valid = 0;
    request_started = 0;
    request_pause = 0;
    request_beats = 0;
    req_tdata = random_bits512();
    req_tkeep = '0;
    req_tlast = 0;
    egress_ready = 0;
    egress_stalled = 0;
    egress_waiting = 0;
    egress_beats = 0;
    egress_idle_gaps = 0;
    egress_gap_watch = 0;
    egress_gap_armed = 0;
    latency_worst = 0;
    latency_contended_worst = 0;
    latency_samples = 0;
    latency_watch = 0;
    egress_end_cycle = 0;
    response_beats = 0;
    collision_cycles = 0;
    since_fall = 0;
    since_rise = 0;
    reset_direct = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      credits[c] = 0;
      burst_active[c] = 0;
      burst_key[c] = null;
      send_order[c] = 0;
      lookup_hold[c] = 0;
      lookup_count[c] = 0;
      response_count[c] = 0;
      rsp_data[c] = '0;
      rsp_tag[c] = '0;
      rsp_status[c] = '0;
      rsp_length[c] = '0;
    end
    lookup_ready = '0;
    response_valid = '0;
    rsp_first = '0;
    rsp_last = '0;
    for (int g = 0; g < 8; g++)
      group_open[g] = g == 0;
    run = new();
    run.set_traffic(80, 80, 90, 0, 12, 3, 10);
    model = new();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // all three resets from power-on, and the resets run uses their minimum lengths
    // The resets fall after time 0 because a flop with an asynchronous clear only sees the edge.
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    if (test_name == "resets") begin
      fork
        #10.0 trst_n = 1'b1;
        #50.0 presetn = 1'b1;
        #50.0 rst_n = 1'b1;
      join
    end else begin
      fork
        #20.0 trst_n = 1'b1;
        #100.0 presetn = 1'b1;
        #100.0 rst_n = 1'b1;
      join
    end
    repeat (4) @(posedge pclk);

    case (test_name)
      "workload": run.test_workload();
      "latency": run.test_latency();
      "short": run.test_short();
      "bankq": run.test_bankq();
      "drain": run.test_drain();
      "small": run.test_small();
      "errors": begin
        run.test_errors();
        run.test_timeouts();
      end
      "resets": run.test_resets();
      "apb": run.test_apb();
      "bist": begin
        run.test_tap();
        run.test_bist();
      end
      "model": run.test_model();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    flush_model();
    $display("test %s: %0d cycles, %0d requests, %0d responses, %0d response beats, %0d egress beats", test_name,
             cycle, model.requests, model.completed, response_beats, egress_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
