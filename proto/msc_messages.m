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

type
  sub_t: 0..SUBARRAYS-1;
  block_t: 0..BLOCKS-1;
  entry_id_t: 0..ENTRIES-1;
  req_id_t: 0..REQUESTS-1;
  req_count_t: 0..REQUESTS;
  size_t: 0..1;                           -- log2 of the sectors in a group
  value_t: 0..REQUESTS+1;                 -- 0 DRAM data, 1 dirty start data, 2+k data of write k
  op_t: enum {READ, WRITE};
  request_state_t: enum {AT_D, LISTED, MISSED, ANSWERED};
  entry_state_t: enum {IDLE, SORT, ACTIVE};
  sector_state_t: enum {OUTSIDE, KEEP, VICTIM, FILL, STORE, FILLED, WRITTEN};
  read_state_t: enum {NO_READ, READ_WAIT, READ_ISSUED};

  request_t: record
    state: request_state_t;
    op: op_t;
    block: block_t;
    sub: sub_t;
    size: size_t;
    expect: value_t;                      -- reads only, from port order
  end;

  line_t: record
    valid: boolean;
    dirty: boolean;
    block: block_t;
    data: value_t;
  end;

  entry_t: record
    state: entry_state_t;
    req: req_id_t;
    op: op_t;
    block: block_t;
    sub: sub_t;
    base: sub_t;
    size: size_t;
    data: value_t;                        -- write data, or the caught beat
    sector: array [sub_t] of sector_state_t;
    read: read_state_t;
    beats_left: 0..SUBARRAYS;
    list: array [0..LIST_SIZE-1] of req_id_t;
    listed: 0..LIST_SIZE;
  end;

  command_t: record
    write: boolean;
    entry: entry_id_t;
    block: block_t;
    sub: sub_t;                           -- victim sector, or the first sector of a read
    size: size_t;
  end;

  wb_beat_t: record
    block: block_t;                       -- ghost: whose victim this is
    sub: sub_t;
    data: value_t;
  end;

  fill_beat_t: record
    entry: entry_id_t;
    sub: sub_t;
    data: value_t;
  end;

var
  request: array [req_id_t] of request_t;
  arrived: req_count_t;
  spec: array [block_t] of array [sub_t] of value_t;
  line: array [sub_t] of line_t;
  entry: array [entry_id_t] of entry_t;
  dram: array [block_t] of array [sub_t] of value_t;
  command: array [0..COMMANDS-1] of command_t;
  commands: 0..COMMANDS;
  wb: array [0..WB_BEATS-1] of wb_beat_t;
  wbs: 0..WB_BEATS;
  fill: array [0..BEATS-1] of fill_beat_t;
  fills: 0..BEATS;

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

function sector_done(state: sector_state_t): boolean;
begin
  return state = KEEP | state = FILLED | state = WRITTEN;
end;

function entry_owns(e: entry_id_t; block: block_t; sub: sub_t): boolean;
begin
  return entry[e].state != IDLE & entry[e].block = block & in_group(sub, entry[e].base, entry[e].size);
end;

function group_owned(base: sub_t; size: size_t): boolean;
begin
  return exists e: entry_id_t do
    entry[e].state != IDLE & overlaps(base, size, entry[e].base, entry[e].size)
  end;
end;

function free_entry(): boolean;
begin
  return exists e: entry_id_t do entry[e].state = IDLE end;
end;

function head(): req_id_t;
begin
  return arrived - 1;
end;

function head_at_d(): boolean;
begin
  return arrived > 0 & request[arrived - 1].state = AT_D;
end;

-- RESPONSES

procedure answer(r: req_id_t; data: value_t);
begin
  assert request[r].state != ANSWERED "second response to one request";
  if request[r].op = READ then
    assert data = request[r].expect "read returned stale or foreign data";
  end;
  undefine request[r];
  request[r].state := ANSWERED;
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

procedure push_wb(block: block_t; sub: sub_t; data: value_t);
begin
  assert wbs < WB_BEATS "writeback buffer overflow";
  wb[wbs].block := block;
  wb[wbs].sub := sub;
  wb[wbs].data := data;
  wbs := wbs + 1;
end;

procedure pop_wb();
begin
  for i: 0..WB_BEATS-2 do
    wb[i] := wb[i + 1];
  end;
  wbs := wbs - 1;
  undefine wb[WB_BEATS - 1];
end;

procedure pop_fill();
begin
  for i: 0..BEATS-2 do
    fill[i] := fill[i + 1];
  end;
  fills := fills - 1;
  undefine fill[BEATS - 1];
end;

-- START STATE

procedure start_line(s: sub_t; start: 0..4);
begin
  line[s].valid := start != 0;
  line[s].dirty := start >= 3;
  if start != 0 then
    line[s].block := (start - 1) % 2;
    line[s].data := (start >= 3 ? 1 : 0);
    spec[line[s].block][s] := line[s].data;
  end;
end;

-- Each sector starts invalid, clean or dirty with either block. A dirty
-- sector holds data 1, newer than the DRAM data 0 of its address.
ruleset start0: 0..4; start1: 0..4 do
startstate "cache contents"
  undefine request;
  arrived := 0;
  undefine line;
  undefine entry;
  undefine command;
  undefine wb;
  undefine fill;
  commands := 0;
  wbs := 0;
  fills := 0;

  for b: block_t do
    for s: sub_t do
      dram[b][s] := 0;
      spec[b][s] := 0;
    end;
  end;

  start_line(0, start0);
  start_line(1, start1);

  for e: entry_id_t do
    entry[e].state := IDLE;
  end;
end;
end;

-- REQUEST PORT

ruleset op: op_t; block: block_t; sub: sub_t; size: size_t do
rule "request arrives"
  arrived < REQUESTS & !head_at_d()
==>
begin
  alias r: request[arrived] do
    r.state := AT_D;
    r.op := op;
    r.block := block;
    r.sub := sub;
    r.size := size;
    if op = READ then
      r.expect := spec[block][sub];
    else
      spec[block][sub] := arrived + 2;
    end;
  end;
  arrived := arrived + 1;
end;
end;

-- DECODE

-- A read of an entry's own block inside its group waits in that entry.
ruleset e: entry_id_t do
rule "read joins list"
  head_at_d() & request[head()].op = READ &
  entry_owns(e, request[head()].block, request[head()].sub) &
  entry[e].listed < LIST_SIZE
==>
begin
  entry[e].list[entry[e].listed] := head();
  entry[e].listed := entry[e].listed + 1;
  request[head()].state := LISTED;
end;
end;

-- Once the group victims are read, a write to the entry's own block writes
-- its sector at once and the sector drops its fill beat. The entry's own
-- sector waits until it holds the write miss's data or the read miss's beat.
ruleset e: entry_id_t do
rule "write into owned group"
  head_at_d() & request[head()].op = WRITE &
  entry_owns(e, request[head()].block, request[head()].sub) &
  entry[e].state = ACTIVE &
  !(exists s: sub_t do entry[e].sector[s] = VICTIM end) &
  (request[head()].sub != entry[e].sub | sector_done(entry[e].sector[entry[e].sub])) &
  !(exists i: 0..LIST_SIZE-1 do
      i < entry[e].listed & request[entry[e].list[i]].sub = request[head()].sub
    end)
==>
begin
  alias r: request[head()]; s: request[head()].sub do
    line[s].valid := true;
    line[s].dirty := true;
    line[s].block := r.block;
    line[s].data := head() + 2;
    if entry[e].sector[s] = FILL then
      entry[e].sector[s] := WRITTEN;
    end;
    answer(head(), 0);
  end;
end;
end;

-- Every lookup needs a free entry, even one that hits.
rule "lookup"
  head_at_d() &
  !group_owned(group_base(request[head()].sub, request[head()].size), request[head()].size) &
  free_entry()
==>
var
  e: entry_id_t;
begin
  alias r: request[head()]; l: line[request[head()].sub] do
    if l.valid & l.block = r.block then
      if r.op = READ then
        answer(head(), l.data);
      else
        l.dirty := true;
        l.data := head() + 2;
        answer(head(), 0);
      end;
    else
      e := 0;
      while entry[e].state != IDLE do
        e := e + 1;
      end;
      entry[e].state := SORT;
      entry[e].req := head();
      entry[e].op := r.op;
      entry[e].block := r.block;
      entry[e].sub := r.sub;
      entry[e].base := group_base(r.sub, r.size);
      entry[e].size := r.size;
      entry[e].listed := 0;
      if r.op = WRITE then
        entry[e].data := head() + 2;
      end;
      r.state := MISSED;
    end;
  end;
end;

-- MISS ENTRIES

ruleset e: entry_id_t do
rule "group tag sort"
  entry[e].state = SORT
==>
var
  needs_read: boolean;
begin
  needs_read := false;
  for s: sub_t do
    if !in_group(s, entry[e].base, entry[e].size) then
      entry[e].sector[s] := OUTSIDE;
    elsif line[s].valid & line[s].block = entry[e].block then
      assert s != entry[e].sub "requested sector hits at the group sort";
      entry[e].sector[s] := KEEP;
    elsif line[s].valid & line[s].dirty then
      entry[e].sector[s] := VICTIM;
    elsif entry[e].op = WRITE & s = entry[e].sub then
      entry[e].sector[s] := STORE;
    else
      entry[e].sector[s] := FILL;
    end;
    if entry[e].sector[s] = VICTIM | entry[e].sector[s] = FILL then
      if !(entry[e].op = WRITE & s = entry[e].sub) then
        needs_read := true;
      end;
    end;
  end;
  entry[e].read := (needs_read ? READ_WAIT : NO_READ);
  entry[e].state := ACTIVE;
end;
end;

-- The write command enters the queue together with its beat, so the
-- controller pairs every command with its own victim.
ruleset e: entry_id_t; s: sub_t do
rule "victim read"
  entry[e].state = ACTIVE & entry[e].sector[s] = VICTIM &
  wbs < WB_BEATS & commands < COMMANDS
==>
begin
  push_wb(line[s].block, s, line[s].data);
  push_command(true, e, line[s].block, s, 0);
  if entry[e].op = WRITE & s = entry[e].sub then
    entry[e].sector[s] := STORE;
  else
    entry[e].sector[s] := FILL;
  end;
end;
end;

ruleset e: entry_id_t do
rule "read command"
  entry[e].state = ACTIVE & entry[e].read = READ_WAIT &
  !(exists s: sub_t do entry[e].sector[s] = VICTIM end) &
  commands < COMMANDS
==>
begin
  push_command(false, e, entry[e].block, entry[e].base, entry[e].size);
  entry[e].read := READ_ISSUED;
  entry[e].beats_left := group_sectors(entry[e].size);
end;
end;

ruleset e: entry_id_t do
rule "write miss sector write"
  entry[e].state = ACTIVE & entry[e].sector[entry[e].sub] = STORE &
  !(exists s: sub_t do entry[e].sector[s] = VICTIM end)
==>
begin
  alias s: entry[e].sub do
    line[s].valid := true;
    line[s].dirty := true;
    line[s].block := entry[e].block;
    line[s].data := entry[e].data;
    entry[e].sector[s] := WRITTEN;
    answer(entry[e].req, 0);
  end;
end;
end;

-- A replayed read goes through decode again and must hit.
ruleset e: entry_id_t do
rule "replay"
  entry[e].state = ACTIVE & entry[e].listed > 0 &
  sector_done(entry[e].sector[request[entry[e].list[0]].sub])
==>
begin
  alias r: entry[e].list[0]; l: line[request[entry[e].list[0]].sub] do
    assert l.valid & l.block = request[r].block "replayed read misses";
    answer(r, l.data);
  end;
  for i: 1..LIST_SIZE do
    if i < entry[e].listed then
      entry[e].list[i - 1] := entry[e].list[i];
    end;
  end;
  undefine entry[e].list[LIST_SIZE - 1];
  entry[e].listed := entry[e].listed - 1;
end;
end;

-- The entry keeps its id until its last fill beat is in, even when every
-- sector was written earlier, because the beats still carry the id.
ruleset e: entry_id_t do
rule "release"
  entry[e].state = ACTIVE & entry[e].listed = 0 &
  (forall s: sub_t do entry[e].sector[s] = OUTSIDE | sector_done(entry[e].sector[s]) end) &
  (entry[e].read = NO_READ | (entry[e].read = READ_ISSUED & entry[e].beats_left = 0))
==>
begin
  undefine entry[e];
  entry[e].state := IDLE;
end;
end;

-- FILL BEATS

rule "fill beat"
  fills > 0
==>
var
  e: entry_id_t;
  s: sub_t;
begin
  e := fill[0].entry;
  s := fill[0].sub;
  if entry[e].state != ACTIVE | entry[e].read != READ_ISSUED | entry[e].beats_left = 0 then
    error "fill beat for an entry that expects none";
  end;
  if s != entry[e].base + group_sectors(entry[e].size) - entry[e].beats_left then
    error "fill beat out of order";
  end;

  switch entry[e].sector[s]
  case FILL:
    line[s].valid := true;
    line[s].dirty := false;
    line[s].block := entry[e].block;
    line[s].data := fill[0].data;
    entry[e].sector[s] := FILLED;
  case KEEP, STORE, WRITTEN:
  else
    error "fill beat for a sector that expects none";
  end;

  if entry[e].op = READ & s = entry[e].sub then
    entry[e].data := fill[0].data;
    answer(entry[e].req, entry[e].data);
  end;

  entry[e].beats_left := entry[e].beats_left - 1;
  pop_fill();
end;

-- DRAM CONTROLLER

rule "controller write"
  commands > 0 & command[0].write & wbs > 0
==>
begin
  assert wb[0].block = command[0].block & wb[0].sub = command[0].sub "write command paired with another victim";
  dram[command[0].block][command[0].sub] := wb[0].data;
  pop_wb();
  pop_command();
end;

rule "controller read"
  commands > 0 & !command[0].write &
  fills + group_sectors(command[0].size) <= BEATS
==>
begin
  for i: 0..SUBARRAYS-1 do
    if i < group_sectors(command[0].size) then
      fill[fills].entry := command[0].entry;
      fill[fills].sub := command[0].sub + i;
      fill[fills].data := dram[command[0].block][command[0].sub + i];
      fills := fills + 1;
    end;
  end;
  pop_command();
end;

-- END OF RUN

function quiet(): boolean;
begin
  return arrived = REQUESTS &
    (forall r: req_id_t do request[r].state = ANSWERED end) &
    (forall e: entry_id_t do entry[e].state = IDLE end) &
    commands = 0 & wbs = 0 & fills = 0;
end;

rule "finished"
  quiet()
==>
begin
end;

-- PROPERTIES

invariant "one owner per sector"
  forall e: entry_id_t do
    forall f: entry_id_t do
      e = f | entry[e].state = IDLE | entry[f].state = IDLE |
      !overlaps(entry[e].base, entry[e].size, entry[f].base, entry[f].size)
    end
  end;

-- After the last response every address holds its last write in port order.
invariant "final contents in port order"
  quiet() ->
  forall b: block_t do
    forall s: sub_t do
      (line[s].valid & line[s].block = b ? line[s].data : dram[b][s]) = spec[b][s]
    end
  end;

invariant "clean sectors match DRAM"
  forall s: sub_t do
    (line[s].valid & !line[s].dirty) -> line[s].data = dram[line[s].block][s]
  end;

liveness "every request answered"
  quiet();
