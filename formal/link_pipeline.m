const
  CELLS: 2;
  READERS: 3;

type
  cell_t: scalarset(CELLS);
  reader_t: scalarset(READERS);
  readers_t: 0..READERS;
  source_t: enum { from_ingress, from_walker, from_reader };
  op_t: enum { link_write, link_peek, link_decrement, link_release };

  entry_t: record
    next: cell_t;
    frame_end: boolean;
    readers: readers_t;
  end;

  request_t: record
    op: op_t;
    cell: cell_t;
    entry: entry_t;
    final: boolean;
    source: source_t;
    reader: reader_t;
  end;

  -- expected is the entry as the link table held it when the request was granted
  stage_t: record
    valid: boolean;
    request: request_t;
    expected: entry_t;
    data: entry_t;
  end;

  write_t: record
    valid: boolean;
    cell: cell_t;
    entry: entry_t;
  end;

  ingress_t: record
    phase: enum { ingress_idle, first_cell, second_cell };
    first: cell_t;
    second: cell_t;
    readers: readers_t;
    drop: boolean;
    requesting: boolean;
    request: request_t;
  end;

  walker_t: record
    phase: enum { walker_idle, walking, releasing };
    cell: cell_t;
    last: cell_t;
    requesting: boolean;
    request: request_t;
  end;

  reader_state_t: record
    phase: enum { reader_idle, ready, busy };
    cell: cell_t;
    peeked: boolean;
    requesting: boolean;
    request: request_t;
  end;

var
  sram: array [cell_t] of entry_t;
  table: array [cell_t] of entry_t;
  free: array [cell_t] of boolean;
  closed: array [cell_t] of boolean;
  request: stage_t;
  read: stage_t;
  modify: stage_t;
  last_write: write_t;
  ingress: ingress_t;
  walker: walker_t;
  reader: array [reader_t] of reader_state_t;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure release_cell(c: cell_t);
begin
  assert !free[c] "cell freed twice";
  free[c] := true;
  closed[c] := false;
  undefine table[c];
end;

-- reference: every request performed whole in grant order

procedure perform(r: request_t);
begin
  switch r.op
  case link_write:
    assert isundefined(table[r.cell].readers) "entry written twice";
    table[r.cell] := r.entry;
    closed[r.cell] := true;
  case link_peek:
    assert !isundefined(table[r.cell].readers) "peek of an entry not yet written";
  case link_decrement:
    assert table[r.cell].readers > 0 "reader count below zero";
    if table[r.cell].readers = 1 then
      undefine table[r.cell];
    else
      table[r.cell].readers := table[r.cell].readers - 1;
    end;
  case link_release:
  end;
end;

-- pipeline results returned to the requesters

procedure respond(r: request_t; d: entry_t);
begin
  switch r.source
  case from_ingress:
    assert false "response to the ingress";
  case from_walker:
    assert walker.phase = releasing "release response not expected";
    if r.final then
      undefine walker;
      walker.phase := walker_idle;
      walker.requesting := false;
    else
      walker.cell := d.next;
      walker.phase := walking;
    end;
  case from_reader:
    alias e: reader[r.reader] do
      assert e.phase = busy "link data not expected";
      if r.op = link_peek then
        e.peeked := true;
        e.phase := ready;
      elsif d.frame_end then
        undefine e;
        e.phase := reader_idle;
        e.requesting := false;
      else
        e.cell := d.next;
        e.peeked := false;
        e.phase := ready;
      end;
    end;
  end;
end;

startstate
begin
  for c: cell_t do
    undefine sram[c];
    undefine table[c];
    free[c] := true;
    closed[c] := false;
  end;
  clear_stage(request);
  clear_stage(read);
  clear_stage(modify);
  undefine last_write;
  last_write.valid := false;
  undefine ingress;
  ingress.phase := ingress_idle;
  ingress.requesting := false;
  undefine walker;
  walker.phase := walker_idle;
  walker.requesting := false;
  for e: reader_t do
    undefine reader[e];
    reader[e].phase := reader_idle;
    reader[e].requesting := false;
  end;
end;

function waiting_readers(): readers_t;
var n: readers_t;
begin
  n := 0;
  for e: reader_t do
    if reader[e].phase = reader_idle then
      n := n + 1;
    end;
  end;
  return n;
end;

-- ingress: a frame of one or two cells, sent to some readers or dropped

ruleset first: cell_t; second: cell_t; two: boolean; readers: 1..READERS; drop: boolean do
  rule "frame start"
    ingress.phase = ingress_idle & (drop | waiting_readers() >= readers) & free[first] & (two -> (free[second] & second != first))
    & (drop -> walker.phase = walker_idle)
    & (two | first = second)
  ==>
  begin
    free[first] := false;
    ingress.first := first;
    ingress.readers := readers;
    ingress.drop := drop;
    if two then
      free[second] := false;
      ingress.second := second;
    end;
    ingress.phase := first_cell;
    ingress.requesting := true;
    undefine ingress.request;
    ingress.request.op := link_write;
    ingress.request.cell := first;
    ingress.request.source := from_ingress;
    ingress.request.entry.readers := readers;
    if two then
      ingress.request.entry.next := second;
      ingress.request.entry.frame_end := false;
    else
      ingress.request.entry.frame_end := true;
    end;
  end;
end;

-- readers: peek a closed cell, or pass it with a decrement

ruleset e: reader_t; peek: boolean do
  rule "reader request"
    reader[e].phase = ready & !reader[e].requesting & closed[reader[e].cell]
    & (peek -> !reader[e].peeked)
  ==>
  begin
    alias r: reader[e] do
      undefine r.request;
      if peek then
        r.request.op := link_peek;
      else
        r.request.op := link_decrement;
      end;
      r.request.cell := r.cell;
      r.request.source := from_reader;
      r.request.reader := e;
      r.requesting := true;
    end;
  end;
end;

rule "walker request"
  walker.phase = walking & !walker.requesting
==>
begin
  undefine walker.request;
  walker.request.op := link_release;
  walker.request.cell := walker.cell;
  walker.request.final := walker.cell = walker.last;
  walker.request.source := from_walker;
  walker.requesting := true;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.frame_end != b.frame_end | a.readers != b.readers then
    return false;
  end;
  return a.frame_end | a.next = b.next;
end;

-- one clock cycle: the arbiter grants one requester, or none

procedure grant(r: request_t);
begin
  request.valid := true;
  request.request := r;
  request.expected := table[r.cell];
  perform(r);
end;

procedure cycle(choice: 0..3; e: reader_t);
var captured: entry_t;
var sram_data: entry_t;
var writes: boolean;
var result: entry_t;
var m: stage_t;
begin
  -- modify stage input: the read stage captures SRAM data, with bypass
  m := read;
  if read.valid then
    if modify.valid & modify.request.cell = read.request.cell
       & (modify.request.op = link_write | modify.request.op = link_decrement) then
      if modify.request.op = link_write then
        m.data := modify.request.entry;
      else
        m.data := modify.data;
        m.data.readers := modify.data.readers - 1;
      end;
    elsif last_write.valid & last_write.cell = read.request.cell then
      m.data := last_write.entry;
    end;
  end;

  -- read stage input: port A samples at the end of the request stage
  undefine sram_data;
  if request.valid then
    if modify.valid & modify.request.cell = request.request.cell
       & (modify.request.op = link_write | modify.request.op = link_decrement) then
      -- same-address read and write in one cycle: read data is not defined
      undefine sram_data;
    else
      sram_data := sram[request.request.cell];
    end;
  end;

  -- modify stage: write through port B, answer, release
  undefine last_write;
  last_write.valid := false;
  if modify.valid then
    alias r: modify.request do
      if r.op != link_write & !(r.op = link_release & r.final) then
        assert !isundefined(modify.data.readers) "stale or undefined link data";
        assert same(modify.data, modify.expected) "link data differs from the entry at grant";
      end;
      switch r.op
      case link_write:
        sram[r.cell] := r.entry;
        last_write.valid := true;
        last_write.cell := r.cell;
        last_write.entry := r.entry;
      case link_peek:
        respond(r, modify.data);
      case link_decrement:
        result := modify.data;
        result.readers := modify.data.readers - 1;
        sram[r.cell] := result;
        last_write.valid := true;
        last_write.cell := r.cell;
        last_write.entry := result;
        if result.readers = 0 then
          release_cell(r.cell);
        end;
        respond(r, modify.data);
      case link_release:
        release_cell(r.cell);
        respond(r, modify.data);
      end;
    end;
  end;

  modify := m;
  read := request;
  if request.valid then
    read.data := sram_data;
  end;
  clear_stage(request);

  -- arbitration into the request register
  if choice = 1 & ingress.requesting then
    grant(ingress.request);
    ingress.requesting := false;
  elsif choice = 2 & walker.requesting then
    grant(walker.request);
    walker.requesting := false;
    walker.phase := releasing;
  elsif choice = 3 & reader[e].requesting then
    grant(reader[e].request);
    reader[e].requesting := false;
    reader[e].phase := busy;
  end;
end;

ruleset choice: 0..3; e: reader_t do
  rule "cycle"
    choice = 0
    | (choice = 1 & ingress.requesting)
    | (choice = 2 & walker.requesting)
    | (choice = 3 & reader[e].requesting)
  ==>
  begin
    cycle(choice, e);
  end;
end;

-- ingress after a granted write: the cell is closed and its readers start

rule "ingress progress"
  ingress.phase != ingress_idle & !ingress.requesting
==>
var n: readers_t;
begin
  if ingress.phase = first_cell & !ingress.drop then
    n := 0;
    for e: reader_t do
      if n < ingress.readers & reader[e].phase = reader_idle then
        reader[e].phase := ready;
        reader[e].cell := ingress.first;
        reader[e].peeked := false;
        n := n + 1;
      end;
    end;
  end;
  if ingress.phase = first_cell & !isundefined(ingress.second) then
    ingress.phase := second_cell;
    ingress.requesting := true;
    undefine ingress.request;
    ingress.request.op := link_write;
    ingress.request.cell := ingress.second;
    ingress.request.source := from_ingress;
    ingress.request.entry.readers := ingress.readers;
    ingress.request.entry.frame_end := true;
  else
    if ingress.drop then
      walker.phase := walking;
      walker.cell := ingress.first;
      if isundefined(ingress.second) then
        walker.last := ingress.first;
      else
        walker.last := ingress.second;
      end;
    end;
    undefine ingress;
    ingress.phase := ingress_idle;
    ingress.requesting := false;
  end;
end;

-- properties

function drained(): boolean;
begin
  return ingress.phase = ingress_idle & walker.phase = walker_idle
    & !request.valid & !read.valid & !modify.valid
    & forall e: reader_t do reader[e].phase = reader_idle end;
end;

invariant "no leak once drained"
  drained() -> forall c: cell_t do free[c] end;

liveness "always drains"
  drained();
