package mgc_ref_pkg;

  localparam int SLOTS = 32;
  localparam int KEYS = 16;
  localparam int CHANNELS = 4;
  localparam int LINES = 64;
  localparam int CREDITS = 6;

  // key table status
  localparam bit [2:0] KEY_HIT = 3'd1;
  localparam bit [2:0] KEY_MISS = 3'd2;
  localparam bit [2:0] KEY_ERROR = 3'd3;
  localparam bit [2:0] KEY_REDIRECT = 3'd4;
  localparam bit [2:0] KEY_TIMEOUT = 3'd5;

  // response channel status
  localparam bit [1:0] CHANNEL_HIT = 2'd0;
  localparam bit [1:0] CHANNEL_MISS = 2'd1;
  localparam bit [1:0] CHANNEL_ERROR = 2'd2;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_TIMEOUT = 12'h008;
  localparam bit [11:0] REG_QUARANTINE = 12'h00C;
  localparam bit [11:0] REG_STATUS = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] REG_REQUEST_COUNT = 12'h020;
  localparam bit [11:0] REG_RESPONSE_COUNT = 12'h024;
  localparam bit [11:0] REG_MALFORMED_COUNT = 12'h028;
  localparam bit [11:0] REG_STRAY_COUNT = 12'h02C;
  localparam bit [11:0] REG_TIMEOUT_COUNT = 12'h030;
  localparam bit [11:0] REG_REDIRECT_COUNT = 12'h034;

  localparam bit [31:0] ID_VALUE = 32'h4D47_4301;
  localparam bit [31:0] IDCODE_VALUE = 32'h14D4_7001;
  localparam bit [31:0] TIMEOUT_RESET = 32'h0000_4000;
  localparam bit [31:0] QUARANTINE_RESET = 32'h0000_4000;

  // tap instructions
  localparam bit [3:0] IR_IDCODE = 4'b0001;
  localparam bit [3:0] IR_SCAN = 4'b0010;
  localparam bit [3:0] IR_MBIST = 4'b0011;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam bit [3:0] IR_BYPASS = 4'b1111;

  // the bench's hash table acts on these descriptor fields. All of them lie in bits [84:0],
  // which the lookup carries, so a wrong lookup also gives a wrong value.
  function automatic int unsigned descriptor_length(bit [127:0] descriptor);
    return int'(descriptor[15:0]);
  endfunction

  function automatic bit [1:0] descriptor_status(bit [127:0] descriptor);
    return descriptor[17:16];
  endfunction

  function automatic int unsigned descriptor_group(bit [127:0] descriptor);
    return int'(descriptor[20:18]);
  endfunction

  function automatic bit [31:0] descriptor_seed(bit [127:0] descriptor);
    return descriptor[52:21];
  endfunction

  function automatic bit [127:0] make_descriptor(int unsigned length, bit [1:0] status, int unsigned group,
                                                 bit [31:0] seed, bit [127:0] filler);
    bit [127:0] descriptor;
    descriptor = filler;
    descriptor[15:0] = 16'(length);
    descriptor[17:16] = status;
    descriptor[20:18] = 3'(group);
    descriptor[52:21] = seed;
    return descriptor;
  endfunction

  // value bytes follow from the seed, so every byte can be checked at egress
  function automatic bit [7:0] value_byte(bit [31:0] seed, int unsigned index);
    bit [31:0] mix;
    mix = seed ^ (index * 32'h9E37_79B1);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B_3C6D;
    mix = mix ^ (mix >> 13);
    return mix[7:0];
  endfunction

  function automatic int unsigned line_count(int unsigned length);
    return (length + 15) / 16;
  endfunction

  // beats of one response burst
  function automatic int unsigned burst_beats(bit [1:0] status, int unsigned length);
    if (status != CHANNEL_HIT || length <= 16)
      return 1;
    return (length + 15) / 16;
  endfunction

  class ref_key;
    int unsigned index;
    int unsigned channel;
    bit [10:0] tag;
    bit [127:0] descriptor;

    // filled in by the bench's hash table
    bit sent;
    int unsigned send_order;
    longint unsigned first_cycle;
    longint unsigned last_cycle;
    bit timed_out;

    // a burst cut short sends this many beats and holds the rest while its group is closed
    int unsigned cut;
    int unsigned beats_sent;

    // a fixed answer delay counts cycles from the lookup handshake to the first beat
    longint unsigned lookup_cycle;
    int unsigned answer_delay;

    function new(int unsigned index, int unsigned channel, bit [10:0] tag, bit [127:0] descriptor);
      this.index = index;
      this.channel = channel;
      this.tag = tag;
      this.descriptor = descriptor;
      sent = 0;
      send_order = 0;
      first_cycle = 0;
      last_cycle = 0;
      timed_out = 0;
      cut = 0;
      beats_sent = 0;
      lookup_cycle = 0;
      answer_delay = 0;
    endfunction

    function bit [1:0] status();
      return descriptor_status(descriptor);
    endfunction

    function int unsigned length();
      return descriptor_length(descriptor);
    endfunction

    function bit is_hit();
      return status() == CHANNEL_HIT;
    endfunction
  endclass

  class ref_batch;
    int unsigned serial;
    int unsigned slot;
    int unsigned generation;
    int unsigned keys;
    bit [511:0] header;
    ref_key key [KEYS];
    longint unsigned accept_cycle;

    function new(int unsigned serial, int unsigned slot, int unsigned generation, bit [511:0] header,
                 bit [127:0] descriptor [KEYS]);
      this.serial = serial;
      this.slot = slot;
      this.generation = generation;
      this.header = header;
      keys = int'(header[7:0]);
      accept_cycle = 0;
      for (int k = 0; k < KEYS; k++) begin
        bit [10:0] tag;
        tag = {2'(generation), 5'(slot), 4'(k)};
        if (k < keys)
          key[k] = new(k, (k + slot) % CHANNELS, tag, descriptor[k]);
        else
          key[k] = null;
      end
    endfunction

    // the cycle of the last response beat, for the latency figure
    function longint unsigned last_beat_cycle();
      longint unsigned latest;
      latest = 0;
      for (int k = 0; k < keys; k++) begin
        if (key[k].sent && !key[k].timed_out && key[k].last_cycle > latest)
          latest = key[k].last_cycle;
      end
      return latest;
    endfunction
  endclass

  class ref_model;
    string issues [$];

    // request parser
    bit in_packet;
    bit broken;
    int unsigned beat_index;
    bit [511:0] header;
    bit [127:0] descriptor [KEYS];

    // slot allocation
    int unsigned next_slot;
    int unsigned slot_uses [SLOTS];
    longint unsigned slot_alloc_cycle [SLOTS];
    int unsigned serial;
    ref_batch live [SLOTS * 4];

    // expected traffic
    ref_key lookups [CHANNELS][$];
    ref_batch responses [$];

    // expected counter values
    longint unsigned requests;
    longint unsigned completed;
    longint unsigned malformed;
    longint unsigned strays;
    longint unsigned timeouts;
    longint unsigned redirects;

    // events since the interrupt status was last cleared
    bit [3:0] irq_events;

    function new();
      core_reset();
    endfunction

    function void note(string text);
      issues.push_back(text);
    endfunction

    // a core reset frees every slot and restarts the generations, so the model forgets all traffic.
    function void core_reset();
      in_packet = 0;
      broken = 0;
      beat_index = 0;
      header = '0;
      for (int k = 0; k < KEYS; k++)
        descriptor[k] = '0;
      next_slot = 0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_uses[s] = 0;
        slot_alloc_cycle[s] = 0;
      end
      for (int i = 0; i < SLOTS * 4; i++)
        live[i] = null;
      for (int c = 0; c < CHANNELS; c++)
        lookups[c].delete();
      responses.delete();
      requests = 0;
      completed = 0;
      malformed = 0;
      strays = 0;
      timeouts = 0;
      redirects = 0;
      irq_events = '0;
    endfunction

    // request framing

    function ref_batch request_beat(bit [511:0] data, bit last, longint unsigned cycle);
      int unsigned keys;
      int unsigned key_beats;

      if (!in_packet) begin
        in_packet = 1;
        header = data;
        beat_index = 0;
        keys = int'(data[7:0]);
        broken = keys < 1 || keys > KEYS;
        if (last) begin
          in_packet = 0;
          count_malformed();
        end
        return null;
      end

      keys = int'(header[7:0]);
      key_beats = (keys + 3) / 4;
      if (!broken) begin
        for (int i = 0; i < 4; i++) begin
          if (4 * beat_index + i < keys)
            descriptor[4 * beat_index + i] = data[128 * i +: 128];
        end
        if (last && beat_index + 1 < key_beats)
          broken = 1;
        if (!last && beat_index + 1 == key_beats)
          broken = 1;
      end
      beat_index++;

      if (!last)
        return null;
      in_packet = 0;
      if (broken) begin
        count_malformed();
        return null;
      end
      return allocate(cycle);
    endfunction

    function void count_malformed();
      malformed++;
      irq_events[0] = 1;
    endfunction

    function ref_batch allocate(longint unsigned cycle);
      ref_batch batch;
      int unsigned generation;

      generation = slot_uses[next_slot] % 4;
      batch = new(serial, next_slot, generation, header, descriptor);
      batch.accept_cycle = cycle;
      serial++;
      slot_uses[next_slot]++;
      slot_alloc_cycle[next_slot] = cycle;
      live[generation * SLOTS + next_slot] = batch;
      next_slot = (next_slot + 1) % SLOTS;
      requests++;
      for (int k = 0; k < batch.keys; k++)
        lookups[batch.key[k].channel].push_back(batch.key[k]);
      responses.push_back(batch);
      return batch;
    endfunction

    function int unsigned allocated();
      return responses.size();
    endfunction

    // lookups

    function ref_key lookup(int unsigned channel, bit [95:0] data);
      ref_key expected;
      if (lookups[channel].size() == 0) begin
        note($sformatf("lookup channel %0d: unexpected lookup, tag %03h", channel, data[10:0]));
        return null;
      end
      expected = lookups[channel].pop_front();
      if (data[10:0] != expected.tag)
        note($sformatf("lookup channel %0d: tag %03h, expected %03h", channel, data[10:0], expected.tag));
      if (data[95:11] != expected.descriptor[84:0])
        note($sformatf("lookup channel %0d tag %03h: descriptor %022h, expected %022h", channel,
                       expected.tag, data[95:11], expected.descriptor[84:0]));
      return expected;
    endfunction

    function int unsigned lookups_pending();
      int unsigned total;
      total = 0;
      for (int c = 0; c < CHANNELS; c++)
        total += lookups[c].size();
      return total;
    endfunction

    // the batch that a tag names now, if any
    function ref_batch batch_of(bit [10:0] tag);
      return live[int'(tag[10:9]) * SLOTS + int'(tag[8:4])];
    endfunction

    function void count_stray(int unsigned beats);
      strays += beats;
      if (beats > 0)
        irq_events[1] = 1;
    endfunction

    // egress response

    function ref_batch response(bit [511:0] beat [$], bit [63:0] keep [$]);
      ref_batch batch;
      string where;
      bit [2:0] status [KEYS];
      int unsigned offset [KEYS];
      int unsigned length [KEYS];
      bit placed [KEYS];
      int unsigned order [$];
      int unsigned payload;
      int unsigned lines;
      int unsigned position;
      int unsigned payload_beats;
      int unsigned errors;
      bit timed_out;

      if (responses.size() == 0) begin
        note($sformatf("egress: response of %0d beats with no request outstanding", beat.size()));
        return null;
      end
      batch = responses.pop_front();
      live[batch.generation * SLOTS + batch.slot] = null;
      where = $sformatf("egress slot %0d gen %0d (request %0d)", batch.slot, batch.generation, batch.serial);
      completed++;

      if (beat.size() < 2) begin
        note($sformatf("%s: %0d beats, at least 2 expected", where, beat.size()));
        return batch;
      end

      // header and key table beats
      if (beat[0] != batch.header)
        note($sformatf("%s: beat 0 is not the request header", where));
      if (keep[0] != '1 || keep[1] != '1)
        note($sformatf("%s: tkeep of beat 0 or 1 not all ones", where));

      timed_out = 0;
      for (int k = 0; k < KEYS; k++) begin
        bit [31:0] record;
        record = beat[1][32 * k +: 32];
        status[k] = record[2:0];
        offset[k] = int'(record[14:4]);
        length[k] = int'(record[31:16]);
        placed[k] = 0;
        if (record[3] || record[15])
          note($sformatf("%s key %0d: reserved record bits set (%08h)", where, k, record));
        if (k >= batch.keys) begin
          if (record != '0)
            note($sformatf("%s key %0d: record %08h beyond n = %0d, expected 0", where, k, record, batch.keys));
          continue;
        end
        check_record(batch, batch.key[k], status[k], offset[k], length[k], where);
        if (status[k] == KEY_TIMEOUT && batch.key[k].timed_out)
          timed_out = 1;
        if (status[k] == KEY_REDIRECT && batch.key[k].is_hit()) begin
          redirects++;
          irq_events[3] = 1;
        end
        if (status[k] == KEY_HIT && batch.key[k].is_hit() && length[k] == batch.key[k].length())
          placed[k] = 1;
      end
      if (timed_out) begin
        timeouts++;
        irq_events[2] = 1;
      end

      // placed values in offset order
      payload = 0;
      lines = 0;
      for (int k = 0; k < batch.keys; k++) begin
        if (placed[k] && length[k] > 0) begin
          int unsigned slot_in_order;
          slot_in_order = order.size();
          for (int i = 0; i < order.size(); i++) begin
            if (offset[order[i]] > offset[k]) begin
              slot_in_order = i;
              break;
            end
          end
          order.insert(slot_in_order, k);
          payload += length[k];
          lines += line_count(length[k]);
        end
      end
      if (lines > LINES)
        note($sformatf("%s: placed values use %0d lines of %0d", where, lines, LINES));

      // values must tile the payload exactly
      position = 0;
      foreach (order[i]) begin
        if (offset[order[i]] != position)
          note($sformatf("%s key %0d: offset %0d, values before it end at byte %0d", where, order[i],
                         offset[order[i]], position));
        position += length[order[i]];
      end

      // zero-length values sit on a value boundary
      for (int k = 0; k < batch.keys; k++) begin
        if (placed[k] && length[k] == 0) begin
          bit boundary;
          boundary = offset[k] == 0 || offset[k] == payload;
          foreach (order[i])
            if (offset[order[i]] == offset[k])
              boundary = 1;
          if (!boundary)
            note($sformatf("%s key %0d: zero-length value at offset %0d, not on a value boundary", where,
                           k, offset[k]));
        end
      end

      check_channel_order(batch, placed, offset, length, where);
      check_redirects(batch, status, placed, where);

      // payload beats
      payload_beats = (payload + 63) / 64;
      if (beat.size() != 2 + payload_beats) begin
        note($sformatf("%s: %0d beats, expected %0d for %0d payload bytes", where, beat.size(),
                       2 + payload_beats, payload));
        return batch;
      end
      for (int b = 2; b < beat.size(); b++) begin
        bit [63:0] expected_keep;
        expected_keep = '1;
        if (b == beat.size() - 1 && payload % 64 != 0)
          expected_keep = (64'd1 << (payload % 64)) - 64'd1;
        if (keep[b] != expected_keep)
          note($sformatf("%s beat %0d: tkeep %016h, expected %016h", where, b, keep[b], expected_keep));
      end
      foreach (order[i]) begin
        ref_key key;
        key = batch.key[order[i]];
        errors = 0;
        for (int unsigned byte_index = 0; byte_index < length[order[i]]; byte_index++) begin
          int unsigned at;
          bit [7:0] seen;
          bit [7:0] expected;
          at = offset[order[i]] + byte_index;
          seen = beat[2 + at / 64][8 * (at % 64) +: 8];
          expected = value_byte(descriptor_seed(key.descriptor), byte_index);
          if (seen != expected) begin
            if (errors < 4)
              note($sformatf("%s key %0d byte %0d (payload byte %0d): %02h, expected %02h", where,
                             order[i], byte_index, at, seen, expected));
            errors++;
          end
        end
        if (errors >= 4)
          note($sformatf("%s key %0d: %0d wrong bytes in all", where, order[i], errors));
      end
      return batch;
    endfunction

    function void check_record(ref_batch batch, ref_key key, bit [2:0] status, int unsigned offset,
                               int unsigned length, string where);
      string seen;
      seen = $sformatf("status %0d offset %0d length %0d", status, offset, length);
      if (key.timed_out) begin
        if (status != KEY_TIMEOUT || offset != 0 || length != 0)
          note($sformatf("%s key %0d: %s, expected time-out", where, key.index, seen));
        return;
      end
      if (!key.sent) begin
        note($sformatf("%s key %0d: %s, but no value was sent", where, key.index, seen));
        return;
      end
      case (key.status())
        CHANNEL_HIT: begin
          if (status == KEY_HIT) begin
            if (length != key.length())
              note($sformatf("%s key %0d: %s, expected length %0d", where, key.index, seen, key.length()));
          end else if (status == KEY_REDIRECT) begin
            if (offset != 0 || length != key.length())
              note($sformatf("%s key %0d: %s, expected redirect of length %0d at offset 0", where,
                             key.index, seen, key.length()));
          end else begin
            note($sformatf("%s key %0d: %s, expected a hit of length %0d", where, key.index, seen,
                           key.length()));
          end
        end
        CHANNEL_MISS: begin
          if (status != KEY_MISS || offset != 0 || length != 0)
            note($sformatf("%s key %0d: %s, expected miss", where, key.index, seen));
        end
        default: begin
          if (status != KEY_ERROR || offset != 0 || length != 0)
            note($sformatf("%s key %0d: %s, expected error", where, key.index, seen));
        end
      endcase
    endfunction

    // values on one channel are stored in the order they were sent, and across channels in any order
    function void check_channel_order(ref_batch batch, bit placed [KEYS], int unsigned offset [KEYS],
                                      int unsigned length [KEYS], string where);
      for (int a = 0; a < batch.keys; a++) begin
        for (int b = 0; b < batch.keys; b++) begin
          ref_key early;
          ref_key late;
          bit wrong;
          if (a == b || !placed[a] || !placed[b])
            continue;
          early = batch.key[a];
          late = batch.key[b];
          if (early.channel != late.channel || early.send_order >= late.send_order)
            continue;
          if (length[a] > 0)
            wrong = offset[b] < offset[a] + length[a];
          else
            wrong = offset[b] < offset[a];
          if (wrong)
            note($sformatf("%s: key %0d (offset %0d) sent after key %0d (offset %0d, length %0d) on channel %0d but placed before it",
                           where, b, offset[b], a, offset[a], length[a], early.channel));
        end
      end
    endfunction

    // a redirect is right only if the placed values could have left too few lines for the value.
    // Values sent later on the redirected key's own channel were placed after it, so they do not count.
    function void check_redirects(ref_batch batch, bit [2:0] status [KEYS], bit placed [KEYS], string where);
      for (int r = 0; r < batch.keys; r++) begin
        int unsigned most_filled;
        ref_key redirected;
        if (status[r] != KEY_REDIRECT || !batch.key[r].is_hit())
          continue;
        redirected = batch.key[r];
        most_filled = 0;
        for (int k = 0; k < batch.keys; k++) begin
          if (!placed[k])
            continue;
          if (batch.key[k].channel == redirected.channel && batch.key[k].send_order > redirected.send_order)
            continue;
          most_filled += line_count(batch.key[k].length());
        end
        if (most_filled + line_count(redirected.length()) <= LINES)
          note($sformatf("%s key %0d: redirected with %0d lines, but at most %0d of %0d lines were in use",
                         where, r, line_count(redirected.length()), most_filled, LINES));
      end
    endfunction

  endclass

endpackage
