-- SIZES

const
  SUBARRAYS: 2;
  BLOCKS: 2;
  ENTRIES: 2;
  LIST_SIZE: 1;
  REQUESTS: 3;
  COMMANDS: 4;
  WB_BEATS: 2;
  BEATS: 4;
  TBUF_SIZE: 2;
  FILL_WAIT_LIMIT: 4;                     -- cycles from the fill register to the write bus

type
  sub_t: 0..SUBARRAYS-1;
  inject_t: 0..SUBARRAYS;                 -- SUBARRAYS means nothing armed
  block_t: 0..BLOCKS-1;
  entry_id_t: 0..ENTRIES-1;
  req_id_t: 0..REQUESTS-1;
  req_count_t: 0..REQUESTS;
  size_t: 0..1;
  value_t: 0..REQUESTS+1;                 -- 0 DRAM data, 1 dirty start data, 2+k data of write k
  op_t: enum {READ, WRITE};
  kind_t: enum {LOOKUP, REPLAY, OWNED_WRITE};
  entry_state_t: enum {IDLE, TAGREAD, ACTIVE};
  sector_state_t: enum {OUTSIDE, KEEP, VICTIM, FILL, STORE, FILLED, WRITTEN};
  read_state_t: enum {NO_READ, READ_WAIT, READ_ISSUED};

  request_t: record
    answered: boolean;
    op: op_t;
    block: block_t;
    sub: sub_t;
    size: size_t;
    expect: value_t;
    may_err: boolean;                     -- its own sector was seen with bad parity
    captured: boolean;                    -- read data already taken
    replays: 0..1;
    cancels: 0..1;
  end;

  line_t: record
    valid: boolean;
    dirty: boolean;
    bad: boolean;                         -- stored parity inverted
    block: block_t;
    data: value_t;
  end;

  lookup_t: record
    req: req_id_t;
    kind: kind_t;
    entry: entry_id_t;                    -- reserved, or the owner for a replay
    tag: line_t;                          -- SRAM read result
  end;

  write_t: record
    sub: sub_t;
    block: block_t;
    data: value_t;
  end;

  response_t: record
    req: req_id_t;
    data: value_t;
    err: boolean;
  end;

  entry_t: record
    state: entry_state_t;
    reserved: boolean;
    req: req_id_t;
    op: op_t;
    block: block_t;
    sub: sub_t;
    base: sub_t;
    size: size_t;
    data: value_t;
    err: boolean;
    responding: boolean;                  -- own response waits for the arbiter
    answered: boolean;
    sector: array [sub_t] of sector_state_t;
    read: read_state_t;
    beats_left: 0..SUBARRAYS;
    list: array [0..LIST_SIZE-1] of req_id_t;
    listed: 0..LIST_SIZE;
    replaying: boolean;
  end;

  command_t: record
    write: boolean;
    entry: entry_id_t;
    block: block_t;
    sub: sub_t;
    size: size_t;
  end;

  wb_beat_t: record
    block: block_t;
    sub: sub_t;
    data: value_t;
  end;

  fill_beat_t: record
    entry: entry_id_t;
    sub: sub_t;
    data: value_t;
  end;

  stage_t: record
    sector: boolean;                      -- a write miss's own sector, else a fill beat
    entry: entry_id_t;
    sub: sub_t;
    data: value_t;                        -- fill beats only
  end;

var
  request: array [req_id_t] of request_t;
  arrived: req_count_t;
  spec: array [block_t] of array [sub_t] of value_t;
  line: array [sub_t] of line_t;
  inject: inject_t;

  q_valid: boolean;
  q: req_id_t;
  retry_valid: boolean;
  retry: req_id_t;
  t_valid: boolean;
  t: lookup_t;
  fresh_valid: boolean;                   -- entry allocated at the last edge
  fresh: entry_id_t;
  w_valid: boolean;
  w: write_t;
  tbuf: array [0..TBUF_SIZE-1] of response_t;
  tbufs: 0..TBUF_SIZE;
  out_valid: boolean;
  out: response_t;
  entry_turn: boolean;

  entry: array [entry_id_t] of entry_t;
  command: array [0..COMMANDS-1] of command_t;
  commands: 0..COMMANDS;
  wb: array [0..WB_BEATS-1] of wb_beat_t;
  wbs: 0..WB_BEATS;
  dram: array [block_t] of array [sub_t] of value_t;
  beat: array [0..BEATS-1] of fill_beat_t;
  beats: 0..BEATS;
  fill_valid: boolean;
  fill: fill_beat_t;
  fill_age: 0..FILL_WAIT_LIMIT;
  stage_valid: boolean;                   -- pending bus write
  stage: stage_t;
  stage_age: 0..FILL_WAIT_LIMIT;
  favor_sector: boolean;
  parked: boolean;

-- GROUPS

function group_base(sub: sub_t; size: size_t): sub_t;
begin
  if size = 0 then
    return sub;
  end;
  return 0;
end;

function group_sectors(size: size_t): 1..SUBARRAYS;
begin
  if size = 0 then
    return 1;
  end;
  return 2;
end;

function in_group(sub: sub_t; base: sub_t; size: size_t): boolean;
begin
  return sub >= base & sub < base + group_sectors(size);
end;

function overlaps(base_a: sub_t; size_a: size_t; base_b: sub_t; size_b: size_t): boolean;
begin
  return base_a < base_b + group_sectors(size_b) & base_b < base_a + group_sectors(size_a);
end;

function request_overlaps(r: req_id_t; e: entry_t): boolean;
begin
  return e.state != IDLE &
    overlaps(group_base(request[r].sub, request[r].size), request[r].size, e.base, e.size);
end;

function sector_done(state: sector_state_t): boolean;
begin
  return state = KEEP | state = FILLED | state = WRITTEN;
end;

-- A write miss's own sector is ready for the write bus once the group's
-- victims are read.
function sector_waiting(x: entry_t): boolean;
begin
  return x.state = ACTIVE & x.sector[x.sub] = STORE &
    (forall j: sub_t do x.sector[j] != VICTIM end);
end;

function tag_hit(tag: line_t; block: block_t): boolean;
begin
  return tag.valid & !tag.bad & tag.block = block;
end;

-- DATA CHECKS

procedure answer(r: req_id_t; data: value_t; err: boolean);
begin
  assert !request[r].answered "second response to one request";
  if request[r].op = READ then
    assert data = request[r].expect "read returned stale or foreign data";
  else
    assert data = 0 "write response with data";
  end;
  assert !err | request[r].may_err "error response without a parity error";
  undefine request[r];
  request[r].answered := true;
end;

-- Data that DRAM will hold for an address once the queued writebacks are done.
function dram_future(block: block_t; sub: sub_t): value_t;
var
  data: value_t;
begin
  data := dram[block][sub];
  for i: 0..WB_BEATS-1 do
    if i < wbs then
      if wb[i].block = block & wb[i].sub = sub then
        data := wb[i].data;
      end;
    end;
  end;
  return data;
end;

-- A dirty sector with bad parity loses its data. Reads that expected it
-- now expect what DRAM holds.
procedure discard_bad(s: sub_t);
var
  lost: value_t;
  kept: value_t;
begin
  if line[s].valid & line[s].dirty then
    lost := line[s].data;
    kept := dram_future(line[s].block, s);
    for r: req_id_t do
      if !isundefined(request[r].op) then
        if request[r].op = READ & !request[r].captured & request[r].block = line[s].block & request[r].sub = s &
           request[r].expect = lost then
          request[r].expect := kept;
        end;
      end;
    end;
    if spec[line[s].block][s] = lost then
      spec[line[s].block][s] := kept;
    end;
  end;
end;

procedure write_line(s: sub_t; block: block_t; dirty: boolean; data: value_t);
begin
  line[s].valid := true;
  line[s].dirty := dirty;
  line[s].block := block;
  line[s].data := data;
  line[s].bad := inject = s;
  if inject = s then
    inject := SUBARRAYS;
  end;
end;

-- QUEUES

procedure push_command(write: boolean; e: entry_id_t; block: block_t; sub: sub_t; size: size_t);
begin
  assert commands < COMMANDS "command queue overflow";
  command[commands].write := write;
  command[commands].entry := e;
  command[commands].block := block;
  command[commands].sub := sub;
  command[commands].size := size;
  commands := commands + 1;
end;

procedure pop_command();
begin
  for i: 0..COMMANDS-2 do
    command[i] := command[i + 1];
  end;
  commands := commands - 1;
  undefine command[COMMANDS - 1];
end;

procedure pop_wb();
begin
  for i: 0..WB_BEATS-2 do
    wb[i] := wb[i + 1];
  end;
  wbs := wbs - 1;
  undefine wb[WB_BEATS - 1];
end;

procedure pop_beat();
begin
  for i: 0..BEATS-2 do
    beat[i] := beat[i + 1];
  end;
  beats := beats - 1;
  undefine beat[BEATS - 1];
end;

procedure pop_tbuf();
begin
  for i: 0..TBUF_SIZE-2 do
    tbuf[i] := tbuf[i + 1];
  end;
  tbufs := tbufs - 1;
  undefine tbuf[TBUF_SIZE - 1];
end;

-- The result goes straight to the output register when the buffer is empty.
procedure push_tbuf(r: req_id_t; data: value_t; err: boolean);
begin
  request[r].captured := true;
  if tbufs = 0 & !out_valid then
    out_valid := true;
    out.req := r;
    out.data := data;
    out.err := err;
    return;
  end;
  assert tbufs < TBUF_SIZE "T result lost, result buffer full";
  tbuf[tbufs].req := r;
  tbuf[tbufs].data := data;
  tbuf[tbufs].err := err;
  tbufs := tbufs + 1;
end;

-- START STATE

procedure start_line(s: sub_t; start: 0..4);
begin
  line[s].valid := start != 0;
  line[s].dirty := start >= 3;
  line[s].bad := false;
  if start != 0 then
    line[s].block := (start - 1) % 2;
    line[s].data := (start >= 3 ? 1 : 0);
    spec[line[s].block][s] := line[s].data;
  end;
end;

-- Besides the cache contents, one parity injection may be armed, as after
-- a PARITY_INJECT write. Only sub-array 1 is armed to keep the run short.
ruleset start0: 0..4; start1: 0..4; armed: 1..SUBARRAYS do
startstate "cache contents"
  undefine request;
  arrived := 0;
  undefine line;
  for b: block_t do
    for s: sub_t do
      dram[b][s] := 0;
      spec[b][s] := 0;
    end;
  end;
  start_line(0, start0);
  start_line(1, start1);
  inject := armed;

  q_valid := false;
  undefine q;
  retry_valid := false;
  undefine retry;
  t_valid := false;
  undefine t;
  fresh_valid := false;
  undefine fresh;
  w_valid := false;
  undefine w;
  undefine tbuf;
  tbufs := 0;
  out_valid := false;
  undefine out;
  entry_turn := false;

  undefine entry;
  for e: entry_id_t do
    entry[e].state := IDLE;
    entry[e].reserved := false;
  end;
  undefine command;
  commands := 0;
  undefine wb;
  wbs := 0;
  undefine beat;
  beats := 0;
  fill_valid := false;
  undefine fill;
  fill_age := 0;
  stage_valid := false;
  undefine stage;
  stage_age := 0;
  favor_sector := false;
  parked := false;
end;
end;

-- ONE CLOCK CYCLE

-- Every stage reads the registers as they were at the start of the cycle.
-- The sub-array and write bus claims go in priority order: W, then the
-- pending bus write, then the entries' tag and victim reads, then decode.
procedure cycle(arrive: 0..16; rsp_ready: boolean; dram_go: boolean; fill_go: boolean);
var
  busy: array [sub_t] of boolean;
  bus: boolean;
  before: array [entry_id_t] of entry_t;
  t_before: lookup_t;
  t_before_valid: boolean;
  t_next: lookup_t;
  t_next_valid: boolean;
  stage_before_valid: boolean;
  stage_before: stage_t;
  stage_free: boolean;
  t_write_lookup: boolean;
  write_ok: boolean;
  tbufs_before: 0..TBUF_SIZE;
  popped: boolean;
  credit: boolean;
  pushed: boolean;
  d_req: req_id_t;
  d_from_retry: boolean;
  d_take: boolean;
  d_ok: boolean;
  cancel_now: boolean;
  needs_read: boolean;
  e: entry_id_t;
  s: sub_t;
  found: boolean;
begin
  for i: sub_t do
    busy[i] := false;
  end;
  bus := false;
  before := entry;
  t_before := t;
  t_before_valid := t_valid;
  stage_before_valid := stage_valid;
  undefine stage_before;
  if stage_valid then
    stage_before := stage;
    busy[stage.sub] := true;
  end;
  t_write_lookup := t_valid & t.kind = LOOKUP & request[t.req].op = WRITE;
  tbufs_before := tbufs;
  popped := false;
  t_next_valid := false;
  undefine t_next;

  -- RESPONSE OUTPUT
  if out_valid & rsp_ready then
    answer(out.req, out.data, out.err);
    out_valid := false;
    undefine out;
  end;

  -- RESPONSE ARBITER
  if !out_valid then
    found := false;
    for i: entry_id_t do
      if !found & entry[i].state != IDLE & entry[i].responding then
        found := true;
        e := i;
      end;
    end;
    if found & (entry_turn | tbufs = 0) then
      out_valid := true;
      out.req := entry[e].req;
      out.data := (entry[e].op = READ ? entry[e].data : 0);
      out.err := entry[e].err;
      entry[e].responding := false;
      entry[e].answered := true;
      entry_turn := false;
    elsif tbufs > 0 then
      out_valid := true;
      out := tbuf[0];
      pop_tbuf();
      popped := true;
      entry_turn := found;
    end;
  end;

  -- DRAM CONTROLLER
  if dram_go & commands > 0 then
    if command[0].write then
      if wbs > 0 then
        assert wb[0].block = command[0].block & wb[0].sub = command[0].sub "write command paired with another victim";
        dram[command[0].block][command[0].sub] := wb[0].data;
        pop_wb();
        pop_command();
      end;
    elsif beats + group_sectors(command[0].size) <= BEATS then
      for i: 0..SUBARRAYS-1 do
        if i < group_sectors(command[0].size) then
          beat[beats].entry := command[0].entry;
          beat[beats].sub := command[0].sub + i;
          beat[beats].data := dram[command[0].block][command[0].sub + i];
          beats := beats + 1;
        end;
      end;
      pop_command();
    end;
  end;

  -- W WRITE
  if w_valid then
    write_line(w.sub, w.block, true, w.data);
    busy[w.sub] := true;
    bus := true;
    w_valid := false;
    undefine w;
  end;

  -- PENDING BUS WRITE
  -- A staged beat is checked against its entry again, because a write into
  -- the owned group may have marked the sector since. A beat that the entry
  -- catches waits while T holds a write lookup, which loads an entry buffer.
  stage_free := !stage_valid;
  if stage_valid then
    e := stage.entry;
    s := stage.sub;
    if stage.sector then
      if !bus then
        write_line(s, entry[e].block, true, entry[e].data);
        entry[e].sector[s] := WRITTEN;
        entry[e].responding := true;
        bus := true;
        stage_free := true;
      end;
    elsif entry[e].sector[s] != FILL then
      assert !(entry[e].op = READ & s = entry[e].sub) "read miss's own beat dropped";
      stage_free := true;
    elsif !bus & !(entry[e].op = READ & s = entry[e].sub & t_write_lookup) then
      write_line(s, entry[e].block, false, stage.data);
      entry[e].sector[s] := FILLED;
      if entry[e].op = READ & s = entry[e].sub then
        request[entry[e].req].captured := true;
        entry[e].data := stage.data;
        entry[e].responding := true;
      end;
      bus := true;
      stage_free := true;
    end;
    if stage_free then
      stage_valid := false;
      undefine stage;
      stage_age := 0;
    elsif !stage.sector then
      assert stage_age < FILL_WAIT_LIMIT "fill beat starved";
      stage_age := stage_age + 1;
    end;
  end;

  -- STAGE LOAD
  -- Fill beats and sector writes take the stage in turn.
  found := false;
  for i: entry_id_t do
    if !found & sector_waiting(before[i]) &
       !(stage_before_valid & stage_before.sector & stage_before.entry = i) then
      found := true;
      e := i;
    end;
  end;
  if stage_free & fill_valid & (!found | !favor_sector) then
    e := fill.entry;
    s := fill.sub;
    if entry[e].state != ACTIVE | entry[e].read != READ_ISSUED | entry[e].beats_left = 0 then
      error "fill beat for an entry that expects none";
    end;
    if s != entry[e].base + group_sectors(entry[e].size) - entry[e].beats_left then
      error "fill beat out of order";
    end;
    if !(entry[e].sector[s] = FILL | entry[e].sector[s] = KEEP | entry[e].sector[s] = STORE |
         entry[e].sector[s] = WRITTEN) then
      error "fill beat for a sector that expects none";
    end;
    entry[e].beats_left := entry[e].beats_left - 1;
    assert fill_age < FILL_WAIT_LIMIT "fill beat starved";
    stage_valid := true;
    stage.sector := false;
    stage.entry := e;
    stage.sub := s;
    stage.data := fill.data;
    stage_age := fill_age + 1;
    fill_valid := false;
    undefine fill;
    fill_age := 0;
    favor_sector := true;
  elsif stage_free & found then
    stage_valid := true;
    stage.sector := true;
    stage.entry := e;
    stage.sub := before[e].sub;
    favor_sector := false;
  end;
  if fill_valid then
    assert fill_age < FILL_WAIT_LIMIT "fill beat starved";
    fill_age := fill_age + 1;
  end;

  -- GROUP TAG READ AND SORT
  for i: entry_id_t do
    if before[i].state = TAGREAD &
       (forall j: sub_t do !in_group(j, entry[i].base, entry[i].size) | !busy[j] end) then
      needs_read := false;
      for j: sub_t do
        if !in_group(j, entry[i].base, entry[i].size) then
          entry[i].sector[j] := OUTSIDE;
        else
          busy[j] := true;
          if line[j].bad then
            if j = entry[i].sub then
              entry[i].err := true;
              request[entry[i].req].may_err := true;
            end;
            discard_bad(j);
            undefine line[j];
            line[j].valid := false;
            line[j].bad := false;
          end;
          if tag_hit(line[j], entry[i].block) then
            assert j != entry[i].sub "requested sector hits at the group sort";
            entry[i].sector[j] := KEEP;
          elsif line[j].valid & line[j].dirty then
            entry[i].sector[j] := VICTIM;
          elsif entry[i].op = WRITE & j = entry[i].sub then
            entry[i].sector[j] := STORE;
          else
            entry[i].sector[j] := FILL;
          end;
          if (entry[i].sector[j] = VICTIM | entry[i].sector[j] = FILL) &
             !(entry[i].op = WRITE & j = entry[i].sub) then
            needs_read := true;
          end;
        end;
      end;
      entry[i].read := (needs_read ? READ_WAIT : NO_READ);
      entry[i].state := ACTIVE;
    end;
  end;

  -- VICTIM READ
  -- One victim read a cycle. Its write command enters the queue with the
  -- beat, so commands and beats keep one order.
  pushed := false;
  for i: entry_id_t do
    for j: sub_t do
      if !pushed & before[i].state = ACTIVE & entry[i].sector[j] = VICTIM & !busy[j] &
         wbs < WB_BEATS & commands < COMMANDS then
        wb[wbs].block := line[j].block;
        wb[wbs].sub := j;
        wb[wbs].data := line[j].data;
        wbs := wbs + 1;
        push_command(true, i, line[j].block, j, 0);
        entry[i].sector[j] := (entry[i].op = WRITE & j = entry[i].sub ? STORE : FILL);
        busy[j] := true;
        pushed := true;
      end;
    end;
  end;

  -- READ COMMAND
  for i: entry_id_t do
    if !pushed & before[i].state = ACTIVE & entry[i].read = READ_WAIT & commands < COMMANDS &
       (forall j: sub_t do entry[i].sector[j] != VICTIM end) then
      push_command(false, i, entry[i].block, entry[i].base, entry[i].size);
      entry[i].read := READ_ISSUED;
      entry[i].beats_left := group_sectors(entry[i].size);
      pushed := true;
    end;
  end;

  -- DECODE
  -- D sees the entries and T as registered at the start of the cycle. It
  -- issues nothing in a cycle in which T cancels, not even a replay. A
  -- credit is also given when the head of the T result buffer leaves in
  -- this cycle.
  cancel_now := t_before_valid & t_before.kind = LOOKUP & fresh_valid &
    request_overlaps(t_before.req, before[fresh]);

  credit := tbufs_before + (t_before_valid ? 1 : 0) < TBUF_SIZE | popped;

  -- no write lookups while the bus has work queued, so W drains
  write_ok := !stage_before_valid &
    !(exists i: entry_id_t do before[i].state = TAGREAD | sector_waiting(before[i]) end);

  -- replay of a waiting read, ahead of everything else
  found := false;
  for i: entry_id_t do
    if !found & before[i].state = ACTIVE & before[i].listed > 0 & !before[i].replaying then
      if sector_done(before[i].sector[request[before[i].list[0]].sub]) then
        found := true;
        e := i;
      end;
    end;
  end;
  d_take := false;
  if found & !cancel_now then
    d_req := before[e].list[0];
    s := request[d_req].sub;
    if credit & !busy[s] &
       !(t_before_valid & t_before.kind != REPLAY & request[t_before.req].op = WRITE & request[t_before.req].sub = s) then
      t_next_valid := true;
      t_next.req := d_req;
      t_next.kind := REPLAY;
      t_next.entry := e;
      t_next.tag := line[s];
      busy[s] := true;
      entry[e].replaying := true;
    end;
  elsif !found & !cancel_now & (retry_valid | q_valid) then
    d_from_retry := retry_valid;
    d_req := (retry_valid ? retry : q);
    s := request[d_req].sub;

    -- owner of the sector, if the request is for an owned block
    found := false;
    for i: entry_id_t do
      if before[i].state != IDLE & before[i].block = request[d_req].block &
         in_group(s, before[i].base, before[i].size) then
        found := true;
        e := i;
      end;
    end;

    if found & request[d_req].op = READ then
      -- read joins the owner's list; held only when that list is full
      if before[e].listed < LIST_SIZE then
        entry[e].list[entry[e].listed] := d_req;
        entry[e].listed := entry[e].listed + 1;
        d_take := true;
      end;

    elsif found & request[d_req].op = WRITE &
          before[e].state = ACTIVE &
          (forall j: sub_t do before[e].sector[j] != VICTIM end) &
          (s != before[e].sub | sector_done(before[e].sector[s])) &
          !(exists i: 0..LIST_SIZE-1 do
              i < before[e].listed & request[before[e].list[i]].sub = s
            end) then
      -- Write into the owned group once its victims are read. The entry's
      -- own sector waits for the write miss's data or the read miss's beat.
      d_ok := credit & !busy[s] & write_ok &
        !(t_before_valid & t_before.kind != REPLAY & request[t_before.req].op = WRITE & request[t_before.req].sub = s);
      if d_ok then
        t_next_valid := true;
        t_next.req := d_req;
        t_next.kind := OWNED_WRITE;
        t_next.entry := e;
        t_next.tag := line[s];
        busy[s] := true;
        if entry[e].sector[s] = FILL then
          entry[e].sector[s] := WRITTEN;
        end;
        d_take := true;
      end;

    elsif !found &
          !(exists i: entry_id_t do request_overlaps(d_req, before[i]) end) &
          (exists i: entry_id_t do before[i].state = IDLE & !before[i].reserved end) then
      -- new lookup, with an entry reserved in case it misses
      d_ok := credit & !busy[s] & (request[d_req].op = READ | write_ok) &
        !(t_before_valid & t_before.kind != REPLAY & request[t_before.req].op = WRITE & request[t_before.req].sub = s);
      if d_ok then
        e := 0;
        while !(before[e].state = IDLE & !before[e].reserved) do
          e := e + 1;
        end;
        entry[e].reserved := true;
        t_next_valid := true;
        t_next.req := d_req;
        t_next.kind := LOOKUP;
        t_next.entry := e;
        t_next.tag := line[s];
        busy[s] := true;
        d_take := true;
      end;
    end;

    if d_take then
      if d_from_retry then
        retry_valid := false;
        undefine retry;
      else
        q_valid := false;
        undefine q;
      end;
    end;
  end;

  -- T: TAG COMPARE AND HIT DECISION
  fresh_valid := false;
  undefine fresh;
  if t_before_valid then
    alias r: t_before.req; s_t: request[t_before.req].sub do
    switch t_before.kind
    case LOOKUP:
      if cancel_now then
        -- a younger lookup that overlaps the new owner decodes again
        entry[t_before.entry].reserved := false;
        assert !retry_valid "retry register overflow";
        assert request[r].cancels = 0 "lookup cancelled twice";
        request[r].cancels := 1;
        retry_valid := true;
        retry := r;
      elsif tag_hit(t_before.tag, request[r].block) then
        entry[t_before.entry].reserved := false;
        if request[r].op = READ then
          push_tbuf(r, t_before.tag.data, false);
        else
          w_valid := true;
          w.sub := s_t;
          w.block := request[r].block;
          w.data := r + 2;
          push_tbuf(r, 0, false);
        end;
      else
        -- miss: the reserved entry takes the group
        e := t_before.entry;
        assert entry[e].state = IDLE & entry[e].reserved "miss without a free entry";
        entry[e].state := TAGREAD;
        entry[e].reserved := false;
        entry[e].req := r;
        entry[e].op := request[r].op;
        entry[e].block := request[r].block;
        entry[e].sub := s_t;
        entry[e].base := group_base(s_t, request[r].size);
        entry[e].size := request[r].size;
        entry[e].data := (request[r].op = WRITE ? r + 2 : 0);
        entry[e].err := false;
        entry[e].responding := false;
        entry[e].answered := false;
        entry[e].listed := 0;
        entry[e].replaying := false;
        fresh_valid := true;
        fresh := e;
      end;

    case OWNED_WRITE:
      w_valid := true;
      w.sub := s_t;
      w.block := request[r].block;
      w.data := r + 2;
      push_tbuf(r, 0, false);

    case REPLAY:
      e := t_before.entry;
      assert request[r].replays = 0 "read replayed twice";
      request[r].replays := 1;
      if tag_hit(t_before.tag, request[r].block) then
        push_tbuf(r, t_before.tag.data, false);
      elsif t_before.tag.bad then
        -- answered at once with the data read in T, so it cannot loop
        request[r].may_err := true;
        push_tbuf(r, t_before.tag.data, true);
      else
        error "replayed read misses";
      end;
      for i: 1..LIST_SIZE do
        if i < entry[e].listed then
          entry[e].list[i - 1] := entry[e].list[i];
        end;
      end;
      entry[e].listed := entry[e].listed - 1;
      undefine entry[e].list[entry[e].listed];
      entry[e].replaying := false;
    end;
    end;
  end;
  t_valid := t_next_valid;
  t := t_next;

  -- ENTRY RELEASE
  for i: entry_id_t do
    if entry[i].state = ACTIVE & entry[i].answered & entry[i].listed = 0 &
       (forall j: sub_t do entry[i].sector[j] = OUTSIDE | sector_done(entry[i].sector[j]) end) &
       (entry[i].read = NO_READ | (entry[i].read = READ_ISSUED & entry[i].beats_left = 0)) &
       !(stage_valid & stage.entry = i) then
      undefine entry[i];
      entry[i].state := IDLE;
      entry[i].reserved := false;
    end;
  end;

  -- FILL INPUT REGISTER
  if !fill_valid & fill_go & beats > 0 then
    fill_valid := true;
    fill := beat[0];
    pop_beat();
  end;

  -- REQUEST PORT
  if !q_valid & arrive > 0 then
    alias r: request[arrived]; code: arrive - 1 do
      r.answered := false;
      r.op := (code / 8 = 0 ? READ : WRITE);
      r.block := (code / 4) % 2;
      r.sub := (code / 2) % 2;
      r.size := code % 2;
      r.may_err := false;
      r.captured := false;
      r.replays := 0;
      r.cancels := 0;
      if r.op = READ then
        r.expect := spec[r.block][r.sub];
      else
        spec[r.block][r.sub] := arrived + 2;
      end;
    end;
    q_valid := true;
    q := arrived;
    arrived := arrived + 1;
  end;
end;

function quiet(): boolean;
begin
  return arrived = REQUESTS &
    (forall r: req_id_t do request[r].answered end) &
    (forall e: entry_id_t do entry[e].state = IDLE end) &
    commands = 0 & wbs = 0 & beats = 0 & !fill_valid & !stage_valid;
end;

-- Only choices that change something are offered: a ready that is not
-- looked at is taken as high.
ruleset arrive: 0..16; rsp_ready: boolean; dram_go: boolean; fill_go: boolean do
rule "clock"
  (arrive = 0 | arrived < REQUESTS) &
  (rsp_ready | out_valid) &
  (dram_go | commands > 0) &
  (fill_go | beats > 0) &
  !quiet()
==>
begin
  cycle(arrive, rsp_ready, dram_go, fill_go);
end;
end;

-- The run ends in a two-state loop, so that a stuck state anywhere else
-- is reported as a deadlock.
rule "finished"
  quiet()
==>
begin
  parked := !parked;
end;

-- PROPERTIES

invariant "one owner per sector"
  forall e: entry_id_t do
    forall f: entry_id_t do
      e = f | entry[e].state = IDLE | entry[f].state = IDLE |
      !overlaps(entry[e].base, entry[e].size, entry[f].base, entry[f].size)
    end
  end;

invariant "final contents in port order"
  quiet() ->
  forall b: block_t do
    forall s: sub_t do
      (line[s].valid & line[s].block = b ? line[s].data : dram[b][s]) = spec[b][s]
    end
  end;
