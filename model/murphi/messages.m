const
  SLOTS: 2;
  KEYS: 2;
  CHANNELS: 2;
  LINES: 2;
  MAX_LINES: 2;
  CREDITS: 1;
  GENERATIONS: 2;
  TIMEOUTS: 2;

type
  slot_t: 0..SLOTS-1;
  key_t: 0..KEYS-1;
  key_field_t: 0..3;
  key_count_t: 0..KEYS+1;
  channel_t: 0..CHANNELS-1;
  line_t: 0..LINES-1;
  fill_t: 0..LINES;
  global_line_t: 0..SLOTS*LINES-1;
  write_target_t: -1..SLOTS*LINES-1;
  length_t: 0..MAX_LINES;
  beat_index_t: 0..MAX_LINES;
  generation_t: 0..GENERATIONS-1;
  credit_t: 0..CREDITS;
  buffer_count_t: 0..CREDITS;
  buffer_index_t: 0..CREDITS-1;

  key_status_t: enum { ST_HIT, ST_MISS, ST_REDIRECT, ST_TIMEOUT };
  wire_status_t: enum { RSP_HIT, RSP_MISS };
  request_kind_t: enum { REQ_LEGAL, REQ_ZERO_KEYS, REQ_TOO_MANY, REQ_TLAST_ON_HEADER,
                         REQ_EARLY_TLAST, REQ_MISSING_TLAST };
  ingress_state_t: enum { IN_HEADER, IN_KEYS, IN_DISCARD };
  burst_mode_t: enum { BURST_WRITE, BURST_REDIRECT, BURST_STRAY };

  tag_t: record
    slot: slot_t;
    generation: generation_t;
    key: key_field_t;
  end;

  -- ghost fields (stale, beat, forged) ride along for the checks only
  beat_t: record
    tag: tag_t;
    first: boolean;
    last: boolean;
    status: wire_status_t;
    length: length_t;
    stale: boolean;
    beat: beat_index_t;
    forged: boolean;
  end;

  lookup_t: record
    pending: boolean;
    generation: generation_t;
    stale: boolean;
  end;

  responder_burst_t: record
    active: boolean;
    tag: tag_t;
    status: wire_status_t;
    length: length_t;
    stale: boolean;
    beat: beat_index_t;
    forged: boolean;
  end;

  tracker_burst_t: record
    active: boolean;
    mode: burst_mode_t;
    tag: tag_t;
    base: fill_t;
    count: length_t;
    length: length_t;
    status: key_status_t;
    beat: beat_index_t;
  end;

  key_entry_t: record
    done: boolean;
    status: key_status_t;
    base: fill_t;
    count: length_t;
  end;

  slot_state_t: record
    allocated: boolean;
    quarantined: boolean;
    generation: generation_t;
    keys: key_count_t;
    fill: fill_t;
    timed_out: boolean;
    entry: array [key_t] of key_entry_t;
  end;

var
  parser_kind: request_kind_t;
  parser_keys: key_count_t;
  parser_beat: 0..KEYS+2;
  parser_active: boolean;

  ingress_state: ingress_state_t;
  ingress_keys: key_count_t;
  ingress_beats: 0..KEYS+1;

  slot: array [slot_t] of slot_state_t;
  alloc_pointer: slot_t;
  head_pointer: slot_t;
  arrival: array [slot_t] of slot_t;
  arrivals: 0..SLOTS;

  lookup: array [slot_t] of array [key_t] of lookup_t;

  responder: array [channel_t] of responder_burst_t;
  credit: array [channel_t] of credit_t;
  buffer: array [channel_t] of record
    count: buffer_count_t;
    beat: array [buffer_index_t] of beat_t;
  end;
  tracker: array [channel_t] of tracker_burst_t;

  written: array [global_line_t] of boolean;

  forged_accept: boolean;
  stray_sent: boolean;
  framing_done: boolean;
  timeouts_left: 0..TIMEOUTS;

-- functions

function channel_of(s: slot_t; k: key_field_t): channel_t;
begin
  return (k + s) % CHANNELS;
end;

function beats_of(status: wire_status_t; length: length_t): beat_index_t;
begin
  if status = RSP_HIT & length > 0 then
    return length;
  end;
  return 1;
end;

function live_key(s: slot_t; g: generation_t; k: key_field_t): boolean;
begin
  if !slot[s].allocated then return false; end;
  if slot[s].generation != g then return false; end;
  if k >= slot[s].keys then return false; end;
  return !slot[s].entry[k].done;
end;

function live(t: tag_t): boolean;
begin
  return live_key(t.slot, t.generation, t.key);
end;

function complete(s: slot_t): boolean;
begin
  if !slot[s].allocated then return false; end;
  for k: key_t do
    if k < slot[s].keys then
      if !slot[s].entry[k].done then return false; end;
    end;
  end;
  return true;
end;

function header_ready(): boolean;
begin
  return !slot[alloc_pointer].allocated & !slot[alloc_pointer].quarantined;
end;

-- line that the head beat of channel c is written to, or -1 when it is dropped
function write_target(c: channel_t): write_target_t;
var
  h: beat_t;
  s: slot_t;
begin
  h := buffer[c].beat[0];
  s := h.tag.slot;
  if h.first then
    if !live(h.tag) then return -1; end;
    if h.status != RSP_HIT then return -1; end;
    if h.length > LINES - slot[s].fill then return -1; end;
    if h.length = 0 then return -1; end;
    return s * LINES + slot[s].fill;
  end;
  if !tracker[c].active then return -1; end;
  if tracker[c].mode != BURST_WRITE then return -1; end;
  if !live(h.tag) then return -1; end;
  if tracker[c].beat >= tracker[c].count then return -1; end;
  return s * LINES + tracker[c].base + tracker[c].beat;
end;

procedure pop_buffer(c: channel_t);
begin
  for i: buffer_index_t do
    if i + 1 < buffer[c].count then
      buffer[c].beat[i] := buffer[c].beat[i + 1];
    end;
  end;
  buffer[c].count := buffer[c].count - 1;
  undefine buffer[c].beat[buffer[c].count];
end;

procedure finish_key(s: slot_t; k: key_t; status: key_status_t; base: fill_t; count: length_t);
begin
  slot[s].entry[k].done := true;
  slot[s].entry[k].status := status;
  slot[s].entry[k].base := base;
  slot[s].entry[k].count := count;
end;

-- beats still owed to a freed slot are late from now on
procedure mark_stale(s: slot_t);
begin
  for k: key_t do
    if lookup[s][k].pending then
      lookup[s][k].stale := true;
    end;
  end;
  for c: channel_t do
    if responder[c].active then
      if !responder[c].forged & responder[c].tag.slot = s then
        responder[c].stale := true;
      end;
    end;
    for i: buffer_index_t do
      if i < buffer[c].count then
        if !buffer[c].beat[i].forged & buffer[c].beat[i].tag.slot = s then
          buffer[c].beat[i].stale := true;
        end;
      end;
    end;
  end;
end;

-- start

startstate "reset"
begin
  undefine parser_kind;
  undefine parser_keys;
  undefine parser_beat;
  parser_active := false;

  ingress_state := IN_HEADER;
  undefine ingress_keys;
  undefine ingress_beats;

  for s: slot_t do
    undefine slot[s];
    slot[s].allocated := false;
    slot[s].quarantined := false;
    slot[s].generation := 0;
    for k: key_t do
      undefine lookup[s][k];
      lookup[s][k].pending := false;
    end;
  end;
  alloc_pointer := 0;
  head_pointer := 0;
  undefine arrival;
  arrivals := 0;

  for c: channel_t do
    undefine responder[c];
    responder[c].active := false;
    credit[c] := CREDITS;
    undefine buffer[c];
    buffer[c].count := 0;
    undefine tracker[c];
    tracker[c].active := false;
  end;

  for l: global_line_t do
    written[l] := false;
  end;

  forged_accept := false;
  stray_sent := false;
  framing_done := false;
  timeouts_left := TIMEOUTS;
end;

-- packet parser

ruleset kind: request_kind_t; n: 1..KEYS do
  rule "parser starts a request"
    !parser_active
    & (kind = REQ_LEGAL | n = 1) & !framing_done
  ==>
  begin
    framing_done := true;
    parser_active := true;
    parser_kind := kind;
    parser_keys := n;
    switch kind
      case REQ_ZERO_KEYS: parser_keys := 0;
      case REQ_TOO_MANY: parser_keys := KEYS + 1;
      case REQ_EARLY_TLAST: parser_keys := KEYS;
    end;
    parser_beat := 0;
  end;
end;

function parser_tlast(): boolean;
begin
  switch parser_kind
    case REQ_LEGAL: return parser_beat = parser_keys;
    case REQ_ZERO_KEYS, REQ_TOO_MANY: return parser_beat = 1;
    case REQ_TLAST_ON_HEADER: return true;
    case REQ_EARLY_TLAST: return parser_beat = 1;
    case REQ_MISSING_TLAST: return parser_beat = parser_keys + 1;
  end;
  return false;
end;

-- request ingress

procedure request_done(legal: boolean);
var
  s: slot_t;
begin
  assert parser_tlast() "request boundary lost";
  if legal then
    assert parser_kind = REQ_LEGAL "malformed request accepted";
    s := alloc_pointer;
    assert !slot[s].allocated & !slot[s].quarantined "slot reused before release";
    slot[s].allocated := true;
    slot[s].keys := ingress_keys;
    slot[s].fill := 0;
    slot[s].timed_out := false;
    for k: key_t do
      undefine slot[s].entry[k];
      if k < ingress_keys then
        slot[s].entry[k].done := false;
        assert !lookup[s][k].pending "lookup of a freed slot still outstanding";
        lookup[s][k].pending := true;
        lookup[s][k].generation := slot[s].generation;
        lookup[s][k].stale := false;
      end;
    end;
    arrival[arrivals] := s;
    arrivals := arrivals + 1;
    alloc_pointer := (alloc_pointer + 1) % SLOTS;
  else
    cover "a malformed request is dropped" true;
    assert parser_kind != REQ_LEGAL "legal request dropped";
  end;
  ingress_state := IN_HEADER;
  undefine ingress_keys;
  undefine ingress_beats;
  parser_active := false;
  undefine parser_kind;
  undefine parser_keys;
  undefine parser_beat;
end;

-- The first request of a run is stepped beat by beat, legal or malformed. Later ones
-- are legal and take one step, because their beats carry nothing that another rule reads.
ruleset n: 1..KEYS do
  rule "legal request"
    framing_done & !parser_active & ingress_state = IN_HEADER & header_ready()
  ==>
  begin
    parser_active := true;
    parser_kind := REQ_LEGAL;
    parser_keys := n;
    parser_beat := n;
    ingress_keys := n;
    request_done(true);
  end;
end;

rule "request beat"
  parser_active & (ingress_state != IN_HEADER | header_ready())
==>
var
  tlast: boolean;
begin
  tlast := parser_tlast();
  switch ingress_state
    case IN_HEADER:
      assert parser_beat = 0 "header expected at a request boundary";
      if tlast then
        request_done(false);
      elsif parser_keys < 1 | parser_keys > KEYS then
        ingress_state := IN_DISCARD;
      else
        ingress_state := IN_KEYS;
        ingress_keys := parser_keys;
        ingress_beats := 0;
      end;
    case IN_KEYS:
      ingress_beats := ingress_beats + 1;
      if tlast then
        request_done(ingress_beats = ingress_keys);
      elsif ingress_beats = ingress_keys then
        ingress_state := IN_DISCARD;
      end;
    case IN_DISCARD:
      if tlast then
        request_done(false);
      end;
  end;
  if parser_active then
    parser_beat := parser_beat + 1;
  end;
end;

-- hash-table responder

ruleset s: slot_t; k: key_t; status: wire_status_t; length: length_t do
  rule "responder answers a lookup"
    lookup[s][k].pending
    & !responder[channel_of(s, k)].active
    & (status = RSP_HIT | length = 0)
  ==>
  var
    c: channel_t;
  begin
    c := channel_of(s, k);
    responder[c].active := true;
    responder[c].tag.slot := s;
    responder[c].tag.generation := lookup[s][k].generation;
    responder[c].tag.key := k;
    responder[c].status := status;
    responder[c].length := length;
    responder[c].stale := lookup[s][k].stale;
    responder[c].beat := 0;
    responder[c].forged := false;
    undefine lookup[s][k];
    lookup[s][k].pending := false;
  end;
end;

-- a tag that names no live key: free slot, old generation, key beyond n or a done key
ruleset c: channel_t; s: slot_t; g: generation_t; k: key_field_t do
  rule "responder sends a stray beat"
    !stray_sent
    & !responder[c].active
    & !live_key(s, g, k)
    & channel_of(s, k) = c
  ==>
  begin
    responder[c].active := true;
    responder[c].tag.slot := s;
    responder[c].tag.generation := g;
    responder[c].tag.key := k;
    responder[c].status := RSP_MISS;
    responder[c].length := 0;
    responder[c].stale := false;
    responder[c].beat := 0;
    responder[c].forged := true;
    stray_sent := true;
  end;
end;

ruleset c: channel_t do
  rule "responder sends a beat"
    responder[c].active & credit[c] > 0
  ==>
  var
    b: beat_t;
    beats: beat_index_t;
  begin
    assert buffer[c].count < CREDITS "beat sent without buffer space";
    beats := beats_of(responder[c].status, responder[c].length);
    b.tag := responder[c].tag;
    b.first := responder[c].beat = 0;
    b.last := responder[c].beat + 1 = beats;
    b.status := responder[c].status;
    b.length := responder[c].length;
    b.stale := responder[c].stale;
    b.beat := responder[c].beat;
    b.forged := responder[c].forged;
    buffer[c].beat[buffer[c].count] := b;
    buffer[c].count := buffer[c].count + 1;
    credit[c] := credit[c] - 1;
    if b.last then
      undefine responder[c];
      responder[c].active := false;
    else
      responder[c].beat := responder[c].beat + 1;
    end;
  end;
end;

-- tracker classification, one beat a channel

ruleset c: channel_t do
  rule "tracker classifies a beat"
    buffer[c].count > 0
  ==>
  var
    h: beat_t;
    s: slot_t;
    k: key_t;
    target: write_target_t;
    accepted: boolean;
  begin
    h := buffer[c].beat[0];
    target := write_target(c);
    s := h.tag.slot;
    accepted := live(h.tag);

    if h.first then
      if tracker[c].active then
        error "first beat inside a burst";
      end;
      tracker[c].active := true;
      tracker[c].tag := h.tag;
      tracker[c].beat := 0;
      tracker[c].length := h.length;
      if !accepted then
        cover "a stray first beat is dropped" h.forged;
        cover "a late first beat is dropped" h.stale;
        tracker[c].mode := BURST_STRAY;
      elsif h.status = RSP_MISS then
        tracker[c].mode := BURST_WRITE;
        tracker[c].status := ST_MISS;
        tracker[c].base := slot[s].fill;
        tracker[c].count := 0;
      elsif h.length > LINES - slot[s].fill then
        cover "a value is redirected" true;
        tracker[c].mode := BURST_REDIRECT;
        tracker[c].status := ST_REDIRECT;
        tracker[c].base := slot[s].fill;
        tracker[c].count := 0;
      else
        cover "a zero-length hit arrives at a full slot" h.length = 0 & slot[s].fill = LINES;
        tracker[c].mode := BURST_WRITE;
        tracker[c].status := ST_HIT;
        tracker[c].base := slot[s].fill;
        tracker[c].count := h.length;
        slot[s].entry[h.tag.key].base := slot[s].fill;
        slot[s].entry[h.tag.key].count := h.length;
        slot[s].fill := slot[s].fill + h.length;
      end;
    else
      if !tracker[c].active then
        error "continuation beat outside a burst";
      end;
      if tracker[c].tag != h.tag then
        error "beats of two bursts interleaved on one channel";
      end;
      if tracker[c].mode = BURST_STRAY then
        accepted := false;
      end;
      cover "a late continuation beat is dropped" h.stale & !accepted;
    end;

    if h.forged then
      if accepted then
        forged_accept := true;
      else
        assert target = -1 "stray beat written";
      end;
    elsif accepted then
      assert !h.stale "late response taken for a reused slot";
    end;
    if accepted then
      k := h.tag.key;
    end;

    if target != -1 then
      assert accepted "dropped beat written";
      assert target >= s * LINES + tracker[c].base
           & target < s * LINES + tracker[c].base + tracker[c].count
        "beat written outside its key's lines";
      assert target = s * LINES + slot[s].entry[k].base + h.beat "beat written to another key's line";
      assert !written[target] "line written twice";
      written[target] := true;
    end;

    if h.last then
      if accepted & tracker[c].mode != BURST_STRAY then
        if tracker[c].status = ST_HIT then
          finish_key(s, k, ST_HIT, tracker[c].base, tracker[c].count);
        else
          finish_key(s, k, tracker[c].status, 0, 0);
        end;
      end;
      undefine tracker[c];
      tracker[c].active := false;
    else
      tracker[c].beat := tracker[c].beat + 1;
    end;

    pop_buffer(c);
    credit[c] := credit[c] + 1;
  end;
end;

-- head slot time-out

rule "head slot times out"
  slot[head_pointer].allocated & !complete(head_pointer) & !slot[head_pointer].timed_out
  & timeouts_left > 0
==>
var
  s: slot_t;
begin
  s := head_pointer;
  for k: key_t do
    if k < slot[s].keys then
      if !slot[s].entry[k].done then
        slot[s].entry[k].done := true;
        slot[s].entry[k].status := ST_TIMEOUT;
      end;
    end;
  end;
  slot[s].timed_out := true;
  timeouts_left := timeouts_left - 1;
end;

-- release

rule "release frees the head slot"
  complete(head_pointer)
==>
var
  s: slot_t;
  e: key_entry_t;
  line: global_line_t;
begin
  s := head_pointer;
  assert arrivals > 0 & arrival[0] = s "batch released out of arrival order";
  for i: slot_t do
    if i + 1 < arrivals then
      arrival[i] := arrival[i + 1];
    end;
  end;
  arrivals := arrivals - 1;
  undefine arrival[arrivals];

  for k: key_t do
    if k < slot[s].keys then
      e := slot[s].entry[k];
      if e.status = ST_HIT then
        assert e.base + e.count <= LINES "key lines beyond its slot";
        for b: beat_index_t do
          if b < e.count then
            line := s * LINES + e.base + b;
            assert written[line] "released line never written";
          end;
        end;
      end;
    end;
  end;

  for l: line_t do
    written[s * LINES + l] := false;
  end;
  if slot[s].timed_out then
    slot[s].quarantined := true;
  end;
  slot[s].allocated := false;
  slot[s].generation := (slot[s].generation + 1) % GENERATIONS;
  undefine slot[s].keys;
  undefine slot[s].fill;
  undefine slot[s].timed_out;
  mark_stale(s);
  undefine slot[s].entry;
  head_pointer := (head_pointer + 1) % SLOTS;
end;

-- quarantine timer
-- Expiry waits for late beats still held in a response buffer, because the model has no
-- clock. The block drains its buffers within a few dozen cycles, long before a slot's
-- generation comes round again.

function answer_outstanding(c: channel_t): boolean;
begin
  if responder[c].active then
    if !responder[c].forged & slot[responder[c].tag.slot].quarantined then return true; end;
  end;
  for i: buffer_index_t do
    if i < buffer[c].count then
      if !buffer[c].beat[i].forged & slot[buffer[c].beat[i].tag.slot].quarantined then return true; end;
    end;
  end;
  return false;
end;

rule "quarantine expires"
  exists s: slot_t do slot[s].quarantined end
  & forall c: channel_t do !answer_outstanding(c) end
==>
begin
  cover "one expiry lifts two quarantined slots" forall s: slot_t do slot[s].quarantined end;
  for s: slot_t do
    if slot[s].quarantined then
      slot[s].quarantined := false;
      for k: key_t do
        undefine lookup[s][k];
        lookup[s][k].pending := false;
      end;
    end;
  end;
end;

-- properties

assume "the responder forges no live tag" !forged_accept;

invariant "credits are conserved"
  forall c: channel_t do credit[c] + buffer[c].count = CREDITS end;

invariant "allocated slots lie between head and tail"
  forall s: slot_t do
    slot[s].allocated ->
      (head_pointer != alloc_pointer | (forall t: slot_t do slot[t].allocated end))
  end;

invariant "a quarantined slot is free"
  forall s: slot_t do slot[s].quarantined -> !slot[s].allocated end;

-- progress
-- A key that is neither done nor on its way would hold its slot until the time-out, so
-- it counts as a deadlock.
function in_flight(s: slot_t; k: key_t): boolean;
begin
  if lookup[s][k].pending then return true; end;
  for c: channel_t do
    if responder[c].active then
      if !responder[c].forged & !responder[c].stale
         & responder[c].tag.slot = s & responder[c].tag.key = k then return true; end;
    end;
    for i: buffer_index_t do
      if i < buffer[c].count then
        if !buffer[c].beat[i].forged & !buffer[c].beat[i].stale
           & buffer[c].beat[i].tag.slot = s & buffer[c].beat[i].tag.key = k then return true; end;
      end;
    end;
  end;
  return false;
end;

invariant "every key still owed is on its way"
  forall s: slot_t do
    forall k: key_t do
      (slot[s].allocated & k < slot[s].keys) ->
        (slot[s].entry[k].done | in_flight(s, k))
    end
  end;
