module mgc_tracker
  import mgc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  cfg_timeout,
  input  logic [19:0]  cfg_quarantine,
  output logic         alloc_ready,
  output logic [4:0]   alloc_slot,
  output logic [1:0]   alloc_gen,
  input  logic         alloc_valid,
  input  logic [4:0]   alloc_keys,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data [4],
  input  logic [10:0]  head_tag [4],
  input  logic [3:0]   head_first,
  input  logic [3:0]   head_last,
  input  logic [1:0]   head_status [4],
  input  logic [15:0]  head_length [4],
  input  logic [31:0]  head_slot_onehot [4],
  output logic [3:0]   head_pop,
  output logic [3:0]   beat_valid,
  input  logic [3:0]   beat_ready,
  output logic [2:0]   beat_bank [4],
  output logic [7:0]   beat_row [4],
  output logic [127:0] beat_data [4],
  output logic [4:0]   beat_slot [4],
  input  logic [7:0]   wr_done,
  input  logic [4:0]   wr_slot [8],
  output logic [3:0]   rf_wr_en,
  output logic [6:0]   rf_wr_addr [4],
  output logic [63:0]  rf_wr_data [4],
  output logic [31:0]  slot_valid,
  output logic [31:0]  slot_complete,
  input  logic         free_valid,
  input  logic [4:0]   free_slot,
  output logic [5:0]   slots_used,
  output logic         quarantine_active,
  output logic         ev_timeout,
  output logic [3:0]   ev_stray,
  output logic [3:0]   ev_redirect
);

  typedef enum logic [1:0] {
    KIND_HIT,
    KIND_MISS,
    KIND_ERROR
  } kind_t;

  typedef enum logic [1:0] {
    EXPIRY_IDLE,
    EXPIRY_DRAIN,
    EXPIRY_WRITE,
    EXPIRY_FINISH
  } expiry_state_t;

  // slot table
  logic [31:0] allocated;
  logic [1:0]  generation [SLOTS];
  logic [6:0]  fill [SLOTS];
  logic [5:0]  held [SLOTS];

  // Key state is kept per channel at the key's entry address (4 slot + key / 4), because key k of
  // slot s is only ever accepted on channel (k + s) mod 4.
  logic [127:0] done [CHANNELS];
  logic [31:0] timed_out;
  logic [31:0] quarantined;
  logic [4:0]  alloc_ptr;
  logic [4:0]  head_ptr;

  // classify stage, one burst per channel
  logic [3:0] burst_active;
  logic [3:0] burst_drop;
  logic [3:0] burst_stray;
  logic [4:0] burst_slot [4];
  logic [3:0] burst_key [4];
  logic [6:0] burst_beat [4];

  // classify register
  logic [3:0]          class_valid;
  logic [3:0]          class_first;
  logic [3:0]          class_last;
  kind_t [3:0]         class_kind;
  logic [3:0][4:0]     class_slot;
  logic [3:0][3:0]     class_key;
  logic [3:0][6:0]     class_lines;
  logic [3:0][15:0]    class_length;
  logic [3:0][6:0]     class_beat;
  logic [3:0][127:0]   class_data;
  logic [6:0]          class_fill [4];

  // allocate stage, one burst per channel
  logic [6:0] line_base [4];
  logic [6:0] line_count [4];
  logic [3:0] line_write;

  // beat register and skid register toward the crossbar
  logic [3:0]          skid_valid;
  logic [3:0][2:0]     skid_bank;
  logic [3:0][7:0]     skid_row;
  logic [3:0][127:0]   skid_data;

  // table updates one cycle after the allocate stage
  logic [3:0] update_write;
  logic [4:0] update_write_slot [4];
  logic [3:0] update_fill;
  logic [4:0] update_fill_slot [4];
  logic [6:0] update_fill_value [4];
  logic [3:0] update_done;
  logic [4:0] update_done_slot [4];
  logic [1:0] update_done_key [4];

  // time-out
  expiry_state_t expiry_state;
  logic [19:0]   expiry_count;  // includes the current cycle, to keep the incrementer off the compare
  logic [4:0]    expiry_slot;
  logic [1:0]    expiry_gen;
  logic [1:0]    expiry_step;
  logic [3:0]    expiry_missing [CHANNELS];
  logic          expiry_any;
  logic          freeze;

  // slot status
  // The held count takes bank writes off a cycle late. The head slot therefore also counts as
  // drained when its one held beat was written in the previous cycle, so that its completion is
  // not delayed. Other slots can complete a cycle later.
  // keys_complete is loaded from the next state of the slot table, so it equals the table's own
  // terms in every cycle, and the release and the time-out select a flop per slot rather than an
  // AND over sixteen done bits. The held count is compared after its own register, to keep the
  // compare and that AND off the count's adders.
  logic        head_written;
  logic [31:0] keys_complete;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_status
    assign slot_complete[slot] = keys_complete[slot]
                              && ((held[slot] == 6'd0) || (held[slot] == 6'd1 && head_written && head_ptr == 5'(slot)));
  end

  assign slot_valid = allocated;
  assign alloc_slot = alloc_ptr;
  assign alloc_gen = generation[alloc_ptr];
  assign alloc_ready = !allocated[alloc_ptr] && !quarantined[alloc_ptr];
  assign quarantine_active = |quarantined;

  // classify
  logic [3:0] class_take;
  logic [3:0] class_move;
  logic [3:0] first_accept;
  logic [3:0] stray;
  logic [6:0] head_lines [4];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_classify
    logic [1:0] tag_gen;
    logic [4:0] tag_slot;
    logic [3:0] tag_key;

    assign tag_gen = head_tag[channel][10:9];
    assign tag_slot = head_tag[channel][8:4];
    assign tag_key = head_tag[channel][3:0];

    // the classify register moves on whenever the skid register is empty
    assign class_move[channel] = !class_valid[channel] || !skid_valid[channel];
    assign head_pop[channel] = head_valid[channel] && !freeze && class_move[channel];

    // slot table read
    // The reads are AND-OR trees on the decoded slot from the ingress, to keep the tag bits
    // and a 32:1 multiplexer off the classify path.
    logic       slot_allocated;
    logic [1:0] slot_gen;
    logic [3:0] slot_done;

    always_comb begin
      slot_allocated = 1'b0;
      slot_gen = '0;
      slot_done = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_allocated = slot_allocated | (allocated[slot] & head_slot_onehot[channel][slot]);
        slot_gen = slot_gen | (generation[slot] & {2{head_slot_onehot[channel][slot]}});
        slot_done = slot_done | (done[channel][4 * slot +: 4] & {4{head_slot_onehot[channel][slot]}});
      end
    end

    // A key is open from its accepted first beat until its done bit is set. Bursts on a channel do
    // not interleave, so an open key is in the burst state, the classify register or the done
    // update of its own channel, and a second first beat for it is stray.
    logic key_open;

    assign key_open = (burst_active[channel] && !burst_stray[channel] && burst_slot[channel] == tag_slot && burst_key[channel] == tag_key)
                   || (class_valid[channel] && class_slot[channel] == tag_slot && class_key[channel] == tag_key)
                   || (update_done[channel] && update_done_slot[channel] == tag_slot && update_done_key[channel] == tag_key[3:2]);

    // Keys of slot s come back on channel (key + s) mod 4 only, so a beat on any other channel is
    // stray. This keeps each entry file on its own channel's write port.
    assign first_accept[channel] = head_first[channel] && slot_allocated && (slot_gen == tag_gen)
                                && !slot_done[tag_key[3:2]] && !key_open && (2'(tag_key + 4'(tag_slot)) == 2'(channel));

    assign stray[channel] = head_first[channel] ? !first_accept[channel] : (!burst_active[channel] || burst_stray[channel]);

    assign class_take[channel] = head_pop[channel]
                              && (head_first[channel] ? first_accept[channel] : (burst_active[channel] && !burst_drop[channel]));

    // lines above 64 saturate, and such a value always redirects
    assign head_lines[channel] = (head_length[channel] > 16'(LINES * 16)) ? 7'(LINES + 1) : 7'((17'(head_length[channel]) + 17'd15) >> 4);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        burst_active[channel] <= 1'b0;
        burst_drop[channel] <= 1'b0;
        burst_stray[channel] <= 1'b0;
        class_valid[channel] <= 1'b0;
        ev_stray[channel] <= 1'b0;
      end else begin
        ev_stray[channel] <= head_pop[channel] && stray[channel];

        if (expiry_state == EXPIRY_FINISH && expiry_any && burst_active[channel]
            && burst_slot[channel] == expiry_slot) begin
          burst_drop[channel] <= 1'b1;
          burst_stray[channel] <= 1'b1;
        end else if (head_pop[channel] && head_first[channel]) begin
          burst_active[channel] <= !head_last[channel];
          burst_drop[channel] <= !first_accept[channel] || (head_status[channel] != RSP_HIT);
          burst_stray[channel] <= !first_accept[channel];
        end else if (head_pop[channel] && head_last[channel]) begin
          burst_active[channel] <= 1'b0;
        end

        if (class_take[channel]) begin
          class_valid[channel] <= 1'b1;
        end else if (!skid_valid[channel]) begin
          class_valid[channel] <= 1'b0;
        end
      end
    end

    logic class_clk;

    // The classify register loads on every pop, accepted or not, so that its gate enable does not
    // wait for the stray checks. A beat that is not taken leaves class_valid low.
    mgc_clock_gate u_class_gate (
      .clk     (clk),
      .enable  (head_pop[channel]),
      .scan_en (scan_en),
      .gclk    (class_clk)
    );

    always_ff @(posedge clk) begin
      if (head_pop[channel] && head_first[channel]) begin
        burst_slot[channel] <= tag_slot;
        burst_key[channel] <= tag_key;
        burst_beat[channel] <= 7'd1;
      end else if (head_pop[channel] && burst_beat[channel] != 7'h7f) begin
        burst_beat[channel] <= burst_beat[channel] + 7'd1;
      end
    end

    always_ff @(posedge class_clk) begin
      class_first[channel] <= head_first[channel];
      class_last[channel] <= head_last[channel];
      class_slot[channel] <= head_first[channel] ? tag_slot : burst_slot[channel];
      class_key[channel] <= head_first[channel] ? tag_key : burst_key[channel];
      class_beat[channel] <= head_first[channel] ? 7'd0 : burst_beat[channel];
      class_lines[channel] <= head_lines[channel];
      class_length[channel] <= head_length[channel];
      case (head_status[channel])
        RSP_HIT: class_kind[channel] <= KIND_HIT;
        RSP_MISS: class_kind[channel] <= KIND_MISS;
        default: class_kind[channel] <= KIND_ERROR;
      endcase
    end

    logic class_data_clk;

    mgc_clock_gate u_class_data_gate (
      .clk     (clk),
      .enable  (head_pop[channel]),
      .scan_en (scan_en),
      .gclk    (class_data_clk)
    );

    always_ff @(posedge class_data_clk) begin
      class_data[channel] <= head_data[channel];
    end
  end

  // line allocation
  // Channels that open a value of the same slot in one cycle allocate in channel order. Every
  // base that an earlier channel's fit or redirect could give is summed in parallel, and the set
  // of earlier channels that fitted is then decoded flat from the compares, to keep a serial chain
  // of fit decisions off the path.
  logic [3:0] advance;
  logic [3:0] allocate;
  logic [3:0] fits;
  logic [8:0] alloc_base [4];
  logic [8:0] alloc_end [4];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_advance
    assign advance[channel] = class_valid[channel] && !skid_valid[channel];
    assign allocate[channel] = advance[channel] && class_first[channel] && (class_kind[channel] == KIND_HIT);
  end

  // Line counts of channels 0 and 1 and of channels 2 and 3 are also summed as the classify
  // registers load, so that every sum below has at most three terms.
  logic [1:0][7:0] pair_lines;
  logic [6:0]      next_lines [4];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_next_lines
    assign next_lines[channel] = head_pop[channel] ? head_lines[channel] : class_lines[channel];
  end

  always_ff @(posedge clk) begin
    pair_lines[0] <= 8'(next_lines[0]) + 8'(next_lines[1]);
    pair_lines[1] <= 8'(next_lines[2]) + 8'(next_lines[3]);
  end

  function automatic logic [8:0] subset_lines(input logic [3:0] subset, input logic [3:0][6:0] lines,
                                              input logic [1:0][7:0] pairs);
    logic [8:0] low;
    logic [8:0] high;
    if (subset[0] && subset[1]) begin
      low = 9'(pairs[0]);
    end else begin
      low = (subset[0] ? 9'(lines[0]) : 9'd0) + (subset[1] ? 9'(lines[1]) : 9'd0);
    end
    if (subset[2] && subset[3]) begin
      high = 9'(pairs[1]);
    end else begin
      high = (subset[2] ? 9'(lines[2]) : 9'd0) + (subset[3] ? 9'(lines[3]) : 9'd0);
    end
    return low + high;
  endfunction

  // candidate[c][m] is the base of channel c when exactly the earlier channels in m fitted
  logic [8:0] candidate [4][8];
  logic [8:0] candidate_end [4][8];
  logic [7:0] candidate_fits [4];

  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int mask = 0; mask < 8; mask++) begin
        candidate[channel][mask] = 9'(class_fill[channel]) + subset_lines(4'(mask), class_lines, pair_lines);
        candidate_end[channel][mask] = 9'(class_fill[channel]) + subset_lines(4'(mask | (1 << channel)), class_lines, pair_lines);
        candidate_fits[channel][mask] = candidate_end[channel][mask] <= 9'(LINES);
      end
    end
  end

  always_comb begin
    logic [7:0] fit_set [4];
    logic [3:0] same;

    // fit_set[c][m] is set when m is exactly the set of earlier channels of c's slot that fitted
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int earlier = 0; earlier < CHANNELS; earlier++) begin
        same[earlier] = (earlier < channel) && allocate[earlier] && (class_slot[earlier] == class_slot[channel]);
      end
      for (int mask = 0; mask < 8; mask++) begin
        fit_set[channel][mask] = (mask < (1 << channel));
        for (int earlier = 0; earlier < channel; earlier++) begin
          if (mask[earlier]) begin
            fit_set[channel][mask] = fit_set[channel][mask] && same[earlier]
                                  && candidate_fits[earlier][mask & ((1 << earlier) - 1)];
          end else begin
            fit_set[channel][mask] = fit_set[channel][mask]
                                  && !(same[earlier] && candidate_fits[earlier][mask & ((1 << earlier) - 1)]);
          end
        end
      end
      fits[channel] = |(fit_set[channel] & candidate_fits[channel]);
      alloc_base[channel] = '0;
      alloc_end[channel] = '0;
      for (int mask = 0; mask < 8; mask++) begin
        alloc_base[channel] = alloc_base[channel] | (candidate[channel][mask] & {9{fit_set[channel][mask]}});
        alloc_end[channel] = alloc_end[channel] | (candidate_end[channel][mask] & {9{fit_set[channel][mask]}});
      end
    end
  end

  // allocate stage
  logic [3:0]   out_valid;
  logic [6:0]   out_line [4];
  logic [3:0]   entry_write;
  logic [63:0]  entry_data [4];
  logic [3:0]   update_allocate;
  logic [3:0]   key_done;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_allocate
    logic hit_fits;

    assign hit_fits = allocate[channel] && fits[channel];

    // A redirect is counted from the update registers, so the fit decision ends at flops beside
    // the tracker and not at the counters in the register block.
    assign ev_redirect[channel] = update_allocate[channel] && !update_fill[channel];

    // a beat past the value's own lines carries no data and is never written
    always_comb begin
      out_valid[channel] = 1'b0;
      out_line[channel] = 7'(alloc_base[channel]);
      if (class_first[channel]) begin
        out_valid[channel] = hit_fits && (class_lines[channel] != 7'd0);
      end else begin
        out_valid[channel] = advance[channel] && line_write[channel] && (class_beat[channel] < line_count[channel]);
        out_line[channel] = line_base[channel] + class_beat[channel];
      end
    end

    assign entry_write[channel] = advance[channel] && class_first[channel];
    assign key_done[channel] = advance[channel] && (class_last[channel] || (class_first[channel] && class_kind[channel] != KIND_HIT));

    always_comb begin
      case (class_kind[channel])
        KIND_HIT: begin
          if (fits[channel]) begin
            entry_data[channel] = entry_pack(ST_HIT, 7'(alloc_base[channel]), class_lines[channel], class_length[channel]);
          end else begin
            entry_data[channel] = entry_pack(ST_REDIRECT, 7'd0, 7'd0, class_length[channel]);
          end
        end
        KIND_MISS: entry_data[channel] = entry_pack(ST_MISS, 7'd0, 7'd0, 16'd0);
        default: entry_data[channel] = entry_pack(ST_ERROR, 7'd0, 7'd0, 16'd0);
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_write[channel] <= 1'b0;
      end else if (advance[channel] && class_first[channel]) begin
        line_write[channel] <= hit_fits;
      end
    end

    always_ff @(posedge clk) begin
      if (advance[channel] && class_first[channel]) begin
        line_base[channel] <= 7'(alloc_base[channel]);
        line_count[channel] <= class_lines[channel];
      end
    end

    // beat and skid registers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[channel] <= 1'b0;
        skid_valid[channel] <= 1'b0;
      end else if (beat_valid[channel] && !beat_ready[channel]) begin
        if (out_valid[channel]) begin
          skid_valid[channel] <= 1'b1;
        end
      end else if (skid_valid[channel]) begin
        beat_valid[channel] <= 1'b1;
        skid_valid[channel] <= 1'b0;
      end else begin
        beat_valid[channel] <= out_valid[channel];
      end
    end

    logic skid_clk;
    logic beat_clk;

    // Both gates open for every beat that leaves the classify register, written or not, so that
    // their enables do not wait for the fit decision. A beat without a line leaves its valid low.
    mgc_clock_gate u_skid_gate (
      .clk     (clk),
      .enable  (beat_valid[channel] && !beat_ready[channel] && advance[channel]),
      .scan_en (scan_en),
      .gclk    (skid_clk)
    );

    mgc_clock_gate u_beat_gate (
      .clk     (clk),
      .enable  (!(beat_valid[channel] && !beat_ready[channel]) && (skid_valid[channel] || advance[channel])),
      .scan_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_bank[channel] <= out_line[channel][2:0];
      skid_row[channel] <= {class_slot[channel], out_line[channel][5:3]};
      skid_data[channel] <= class_data[channel];
    end

    always_ff @(posedge beat_clk) begin
      if (skid_valid[channel]) begin
        beat_bank[channel] <= skid_bank[channel];
        beat_row[channel] <= skid_row[channel];
        beat_data[channel] <= skid_data[channel];
      end else begin
        beat_bank[channel] <= out_line[channel][2:0];
        beat_row[channel] <= {class_slot[channel], out_line[channel][5:3]};
        beat_data[channel] <= class_data[channel];
      end
    end

    assign beat_slot[channel] = beat_row[channel][7:3];

    // table updates and entry writes
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        update_write[channel] <= 1'b0;
        update_fill[channel] <= 1'b0;
        update_done[channel] <= 1'b0;
        rf_wr_en[channel] <= 1'b0;
        update_allocate[channel] <= 1'b0;
      end else begin
        update_write[channel] <= out_valid[channel];
        update_fill[channel] <= hit_fits;
        update_done[channel] <= key_done[channel];
        update_allocate[channel] <= allocate[channel];
        if (expiry_state == EXPIRY_WRITE) begin
          rf_wr_en[channel] <= expiry_missing[channel][expiry_step];
        end else begin
          rf_wr_en[channel] <= entry_write[channel];
        end
      end
    end

    always_ff @(posedge clk) begin
      update_write_slot[channel] <= class_slot[channel];
      update_fill_slot[channel] <= class_slot[channel];
      update_fill_value[channel] <= 7'(alloc_end[channel]);
      update_done_slot[channel] <= class_slot[channel];
      update_done_key[channel] <= class_key[channel][3:2];
      if (expiry_state == EXPIRY_WRITE) begin
        rf_wr_addr[channel] <= {expiry_slot, expiry_step};
        rf_wr_data[channel] <= entry_pack(ST_TIMEOUT, 7'd0, 7'd0, 16'd0);
      end else begin
        rf_wr_addr[channel] <= {class_slot[channel], class_key[channel][3:2]};
        rf_wr_data[channel] <= entry_data[channel];
      end
    end
  end

  // slot allocation and release
  logic [15:0] unused_keys;

  always_comb begin
    for (int key = 0; key < KEYS; key++) begin
      unused_keys[key] = (5'(key) >= alloc_keys);
    end
  end

  logic [31:0] allocated_next;

  always_comb begin
    allocated_next = allocated;
    if (alloc_valid) begin
      allocated_next[alloc_ptr] = 1'b1;
    end
    if (free_valid) begin
      allocated_next[free_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      timed_out <= '0;
      alloc_ptr <= '0;
      head_ptr <= '0;
      slots_used <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        generation[slot] <= '0;
      end
    end else begin
      allocated <= allocated_next;
      if (alloc_valid) begin
        timed_out[alloc_ptr] <= 1'b0;
        alloc_ptr <= alloc_ptr + 5'd1;
      end
      if (free_valid) begin
        generation[free_slot] <= generation[free_slot] + 2'd1;
        head_ptr <= head_ptr + 5'd1;
      end
      if (expiry_state == EXPIRY_FINISH && expiry_any) begin
        timed_out[expiry_slot] <= 1'b1;
      end
      slots_used <= slots_used + 6'(alloc_valid) - 6'(free_valid);
    end
  end

  // key state
  logic [127:0] done_next [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_key_state
    for (genvar address = 0; address < 4 * SLOTS; address++) begin : gen_key
      localparam int SLOT = address / 4;
      localparam int KEY = 4 * (address % 4) + ((channel - SLOT) & 3);

      logic expire;
      logic update;

      assign expire = expiry_state == EXPIRY_FINISH && expiry_any && expiry_slot == 5'(SLOT);
      assign update = update_done[channel] && {update_done_slot[channel], update_done_key[channel]} == 7'(address);
      assign done_next[channel][address] = (alloc_valid && alloc_ptr == 5'(SLOT)) ? unused_keys[KEY]
                                         : (done[channel][address] || expire || update);

      always_ff @(posedge clk) begin
        done[channel][address] <= done_next[channel][address];
      end
    end
  end

  // fill pointers
  // The table is written one cycle after the allocation, from registers, to keep its decode off
  // the adders. Its readers therefore forward both the pending update and this cycle's allocation.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (update_fill[channel] && update_fill_slot[channel] == 5'(slot)) begin
          fill[slot] <= update_fill_value[channel];
        end
      end
      if (alloc_valid && alloc_ptr == 5'(slot)) begin
        fill[slot] <= '0;
      end
    end
  end

  // fill of the slot in each classify register
  // The fill follows the head whenever the classify register can move, taken or not. A head that
  // is not taken leaves class_valid low, so its fill is never used. Both slot compares are made
  // from flops and only the match bits are selected, so the skid state stays off the compares.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_fill_read
    logic [6:0] table_fill;
    logic [6:0] next_fill;
    logic [3:0] same_slot;
    logic [4:0] head_slot;

    assign head_slot = head_tag[channel][8:4];

    always_comb begin
      table_fill = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        table_fill = table_fill | (fill[slot] & {7{head_slot_onehot[channel][slot]}});
      end
      for (int earlier = 0; earlier < CHANNELS; earlier++) begin
        if (update_fill[earlier] && update_fill_slot[earlier] == head_slot) begin
          table_fill = update_fill_value[earlier];
        end
      end
    end

    always_comb begin
      for (int earlier = 0; earlier < CHANNELS; earlier++) begin
        same_slot[earlier] = class_move[channel] ? (class_slot[earlier] == head_slot)
                                                 : (class_slot[earlier] == class_slot[channel]);
      end
    end

    // The fill after this cycle's allocations in that slot is decoded from the compares as the
    // set of its channels that fitted, rather than taken from the fit decisions.
    logic [3:0]  group;
    logic [15:0] fitted;
    logic [6:0]  allocated_fill;

    always_comb begin
      for (int earlier = 0; earlier < CHANNELS; earlier++) begin
        group[earlier] = allocate[earlier] && same_slot[earlier];
      end
      fitted = '0;
      allocated_fill = '0;
      for (int subset = 1; subset < 16; subset++) begin
        int last;
        last = 0;
        fitted[subset] = 1'b1;
        for (int earlier = 0; earlier < CHANNELS; earlier++) begin
          if (subset[earlier]) begin
            last = earlier;
            fitted[subset] = fitted[subset] && group[earlier]
                          && candidate_fits[earlier][subset & ((1 << earlier) - 1)];
          end else begin
            fitted[subset] = fitted[subset]
                          && !(group[earlier] && candidate_fits[earlier][subset & ((1 << earlier) - 1)]);
          end
        end
        allocated_fill = allocated_fill | (7'(candidate_end[last][subset & ~(1 << last)]) & {7{fitted[subset]}});
      end
      if (fitted != 16'd0) begin
        next_fill = allocated_fill;
      end else begin
        next_fill = class_move[channel] ? table_fill : class_fill[channel];
      end
    end

    always_ff @(posedge clk) begin
      class_fill[channel] <= next_fill;
    end
  end

  // beats held between the allocate stage and their bank write
  // Bank writes are taken off from registers a cycle late, to keep the release's bank read
  // decision off the counters.
  logic [7:0] written_valid;
  logic [4:0] written_slot [8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_valid <= '0;
    end else begin
      written_valid <= wr_done;
    end
  end

  always_ff @(posedge clk) begin
    written_slot <= wr_slot;
  end

  // head_written refers to the head slot of the next cycle
  logic [7:0] head_match;
  logic [7:0] next_match;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_head_match
    assign head_match[bank] = (wr_slot[bank] == head_ptr);
    assign next_match[bank] = (wr_slot[bank] == head_ptr + 5'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_written <= 1'b0;
    end else begin
      head_written <= |(wr_done & (free_valid ? next_match : head_match));
    end
  end

  logic [5:0] held_next [SLOTS];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [2:0] added;
      logic [3:0] written;
      added = '0;
      written = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        written = written + 4'(written_valid[bank] && written_slot[bank] == 5'(slot));
      end
      for (int channel = 0; channel < CHANNELS; channel++) begin
        added = added + 3'(update_write[channel] && update_write_slot[channel] == 5'(slot));
      end
      held_next[slot] = held[slot] + 6'(added) - 6'(written);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!rst_n) begin
        held[slot] <= '0;
      end else begin
        held[slot] <= held_next[slot];
      end
    end
  end

  // done pairs
  // Pair 0 holds the AND of the slot's done bits on channels 0 and 1, and pair 1 on channels 2
  // and 3, with their pending updates applied. Both are loaded a cycle ahead, from the next done
  // state and the classify registers that the updates are loaded from, so the slot decode and
  // most of the AND over sixteen done bits end here rather than at keys_complete.
  logic [1:0][31:0] pair_done;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_pair
    logic [3:0][3:0] closing;

    always_comb begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        for (int key = 0; key < 4; key++) begin
          closing[channel][key] = key_done[channel] && class_slot[channel] == 5'(slot) && class_key[channel][3:2] == 2'(key);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int pair = 0; pair < 2; pair++) begin
        pair_done[pair][slot] <= (&(done_next[2 * pair][4 * slot +: 4] | closing[2 * pair]))
                              && (&(done_next[2 * pair + 1][4 * slot +: 4] | closing[2 * pair + 1]));
      end
    end
  end

  // completion flags
  // A slot allocated in this cycle starts with only its unused keys done, so it has every key
  // done only for a key count of zero. The allocation and the free are therefore applied after
  // the AND, which keeps their slot decode off the done bits.
  logic alloc_empty;

  assign alloc_empty = (alloc_keys == 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keys_complete <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        logic every_done;
        logic keys_done;
        every_done = (pair_done[0][slot] && pair_done[1][slot]) || (expiry_state == EXPIRY_FINISH && expiry_any && expiry_slot == 5'(slot));
        if (alloc_valid && alloc_ptr == 5'(slot)) begin
          keys_done = alloc_empty;
        end else begin
          keys_done = allocated[slot] && every_done;
        end
        keys_done = keys_done && !(free_valid && free_slot == 5'(slot));
        keys_complete[slot] <= keys_done;
      end
    end
  end

  // head slot time-out
  // The sequence stops the classify stage and drains the allocate stage first, so that no entry
  // of the slot can be written after its time-out entries.
  // The head slot's wait is registered before the count, to keep the slot table's OR trees off
  // it, so the sequence starts a cycle later. The missing-key check is registered in the last
  // write step, which is safe because no done bit of the slot can change once the stage is drained.
  logic head_waiting;
  logic head_waited;
  logic class_empty;

  assign head_waiting = allocated[head_ptr] && !slot_complete[head_ptr] && !timed_out[head_ptr];
  assign class_empty = (class_valid == 4'd0) && (update_done == 4'd0);
  assign freeze = (expiry_state != EXPIRY_IDLE);

  // The missing keys are registered, so the write steps see them a cycle late. That is exact
  // because the last drain cycle already has an empty stage, after which no done bit of the slot
  // changes, and a slot freed meanwhile had every key done.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_missing
    always_ff @(posedge clk) begin
      expiry_missing[channel] <= (allocated[expiry_slot] && generation[expiry_slot] == expiry_gen)
                               ? ~done[channel][4 * expiry_slot +: 4] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_waited <= 1'b0;
      expiry_any <= 1'b0;
    end else begin
      head_waited <= head_waiting && !free_valid && (expiry_state == EXPIRY_IDLE);
      if (expiry_state == EXPIRY_WRITE) begin
        expiry_any <= (expiry_missing[0] != 4'd0) || (expiry_missing[1] != 4'd0)
                   || (expiry_missing[2] != 4'd0) || (expiry_missing[3] != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expiry_state <= EXPIRY_IDLE;
      expiry_count <= 20'd1;
      expiry_step <= '0;
      ev_timeout <= 1'b0;
    end else begin
      ev_timeout <= (expiry_state == EXPIRY_FINISH) && expiry_any;
      case (expiry_state)
        EXPIRY_IDLE: begin
          if (free_valid || !head_waited || cfg_timeout == 20'd0) begin
            expiry_count <= 20'd1;
          end else if (expiry_count >= cfg_timeout) begin
            expiry_count <= 20'd1;
            expiry_state <= EXPIRY_DRAIN;
          end else begin
            expiry_count <= expiry_count + 20'd1;
          end
        end
        EXPIRY_DRAIN: begin
          expiry_step <= '0;
          if (class_empty) begin
            expiry_state <= EXPIRY_WRITE;
          end
        end
        EXPIRY_WRITE: begin
          expiry_step <= expiry_step + 2'd1;
          if (expiry_step == 2'd3) begin
            expiry_state <= EXPIRY_FINISH;
          end
        end
        default: begin
          expiry_state <= EXPIRY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (expiry_state == EXPIRY_IDLE) begin
      expiry_slot <= head_ptr;
      expiry_gen <= generation[head_ptr];
    end
  end

  // quarantine of timed-out slots
  logic [19:0] quarantine_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarantined <= '0;
      quarantine_count <= '0;
    end else begin
      if (quarantined != 32'd0) begin
        if (quarantine_count + 20'd1 >= cfg_quarantine) begin
          quarantined <= '0;
        end
        quarantine_count <= quarantine_count + 20'd1;
      end
      if (free_valid && timed_out[free_slot]) begin
        quarantined[free_slot] <= 1'b1;
        quarantine_count <= '0;
      end
    end
  end

endmodule
