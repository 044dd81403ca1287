const
  CELLS: 2;
  READERS: 3;

type
  cell_t: scalarset(CELLS);
  reader_t: scalarset(READERS);
  readers_t: 0..READERS;
  op_t: enum { link_write, link_peek, link_pass, link_walk, link_free };

  entry_t: record
    next: cell_t;
    frame_end: boolean;
    readers: readers_t;
  end;

  request_t: record
    op: op_t;
    cell: cell_t;
    entry: entry_t;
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

  -- a walker requests in every cycle in which it is walking
  walker_t: record
    phase: enum { walker_idle, walking, waiting };
    cell: cell_t;
    last: cell_t;
  end;

  -- info is the answered peek, done means every word of the cell has been read
  reader_state_t: record
    phase: enum { reader_idle, ready, busy };
    cell: cell_t;
    info: boolean;
    done: boolean;
    requesting: boolean;
    request: request_t;
  end;

var
  sram: array [cell_t] of entry_t;
  table: array [cell_t] of entry_t;
  free: array [cell_t] of boolean;
  closed: array [cell_t] of boolean;
  issue: stage_t;
  macro: stage_t;
  data: stage_t;
  last: write_t;
  walker_turn: boolean;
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
  case link_pass:
    assert !isundefined(table[r.cell].readers) "pass of an entry not yet written";
    assert table[r.cell].readers > 0 "reader count below zero";
    if table[r.cell].readers = 1 then
      undefine table[r.cell];
    else
      table[r.cell].readers := table[r.cell].readers - 1;
    end;
  case link_walk:
    assert !isundefined(table[r.cell].readers) "walk over an entry not yet written";
    assert !table[r.cell].frame_end "walk past the frame end";
  case link_free:
  end;
end;

function reads(op: op_t): boolean;
begin
  return op = link_peek | op = link_pass | op = link_walk;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.frame_end != b.frame_end | a.readers != b.readers then
    return false;
  end;
  return a.frame_end | a.next = b.next;
end;

startstate
begin
  for c: cell_t do
    undefine sram[c];
    undefine table[c];
    free[c] := true;
    closed[c] := false;
  end;
  clear_stage(issue);
  clear_stage(macro);
  clear_stage(data);
  undefine last;
  last.valid := false;
  walker_turn := false;
  undefine ingress;
  ingress.phase := ingress_idle;
  ingress.requesting := false;
  undefine walker;
  walker.phase := walker_idle;
  for e: reader_t do
    undefine reader[e];
    reader[e].phase := reader_idle;
    reader[e].requesting := false;
  end;
end;

function idle_readers(): readers_t;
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
    ingress.phase = ingress_idle & (drop | idle_readers() >= readers) & free[first]
    & (two -> (free[second] & second != first))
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
    ingress.request.entry.readers := readers;
    if two then
      ingress.request.entry.next := second;
      ingress.request.entry.frame_end := false;
    else
      ingress.request.entry.frame_end := true;
    end;
  end;
end;

-- ingress after a granted link write: the cell is closed and its readers start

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
        reader[e].info := false;
        reader[e].done := false;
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

-- readers: the words of a frame's end cell are read only after its peek, while a full cell may be read whole
-- before it is closed and then passed without a peek

function end_cell(c: cell_t): boolean;
begin
  return !closed[c] | table[c].frame_end;
end;

ruleset e: reader_t do
  rule "reader reads the cell"
    reader[e].phase = ready & !reader[e].done & (reader[e].info | !end_cell(reader[e].cell))
  ==>
  begin
    reader[e].done := true;
  end;
end;

ruleset e: reader_t; pass: boolean do
  rule "reader request"
    reader[e].phase = ready & !reader[e].requesting & closed[reader[e].cell]
    & (pass -> reader[e].done)
    & (!pass -> (!reader[e].done & !reader[e].info))
  ==>
  begin
    alias r: reader[e] do
      undefine r.request;
      if pass then
        r.request.op := link_pass;
      else
        r.request.op := link_peek;
      end;
      r.request.cell := r.cell;
      r.request.reader := e;
      r.requesting := true;
    end;
  end;
end;

-- one clock cycle
-- arbitration: the link write of an ingress port first, then walkers and readers in turn

function reader_any(): boolean;
begin
  return exists f: reader_t do reader[f].requesting end;
end;

procedure grant(r: request_t);
begin
  issue.valid := true;
  issue.request := r;
  issue.expected := table[r.cell];
  perform(r);
end;

procedure answer_reader(r: request_t; d: entry_t);
begin
  alias e: reader[r.reader] do
    assert e.phase = busy "link data not expected";
    if r.op = link_peek then
      e.info := true;
      e.phase := ready;
    elsif d.frame_end then
      undefine e;
      e.phase := reader_idle;
      e.requesting := false;
    else
      e.cell := d.next;
      e.info := false;
      e.done := false;
      e.phase := ready;
    end;
  end;
end;

procedure cycle(e: reader_t);
var use_ingress: boolean;
var walker_any: boolean;
var use_walker: boolean;
var use_reader: boolean;
var written: write_t;
var captured: stage_t;
var sampled: stage_t;
var w: request_t;
begin
  -- requests as they stand before the clock edge
  use_ingress := ingress.requesting;
  walker_any := walker.phase = walking;
  use_walker := !use_ingress & walker_any & (!reader_any() | walker_turn);
  use_reader := !use_ingress & reader[e].requesting & (!walker_any | !walker_turn);

  -- data stage: the modify write on port B, answers and releases
  -- the last reader of a cell releases it and writes nothing back
  undefine written;
  written.valid := false;
  if data.valid then
    alias r: data.request do
      if reads(r.op) then
        assert !isundefined(data.data.readers) "stale or undefined link data";
        assert same(data.data, data.expected) "link data differs from the entry at grant";
      end;
      switch r.op
      case link_write:
        written.valid := true;
        written.cell := r.cell;
        written.entry := r.entry;
      case link_peek:
        answer_reader(r, data.data);
      case link_pass:
        if data.data.readers = 1 then
          release_cell(r.cell);
        else
          written.valid := true;
          written.cell := r.cell;
          written.entry := data.data;
          written.entry.readers := data.data.readers - 1;
        end;
        answer_reader(r, data.data);
      case link_walk:
        assert walker.phase = waiting "walk answer not expected";
        release_cell(r.cell);
        walker.cell := data.data.next;
        walker.phase := walking;
      case link_free:
        release_cell(r.cell);
      end;
    end;
  end;

  -- read data register: the data stage's write first, then the last write, else port A
  captured := macro;
  if macro.valid then
    if written.valid & written.cell = macro.request.cell then
      captured.data := written.entry;
    elsif last.valid & last.cell = macro.request.cell then
      captured.data := last.entry;
    end;
  end;

  -- port A samples the issue register; a read of the entry that port B writes at the same edge is undefined
  sampled := issue;
  undefine sampled.data;
  if issue.valid & reads(issue.request.op) & !(written.valid & written.cell = issue.request.cell) then
    sampled.data := sram[issue.request.cell];
  end;

  -- clock edge
  if written.valid then
    sram[written.cell] := written.entry;
  end;
  last := written;
  data := captured;
  macro := sampled;
  clear_stage(issue);

  if use_ingress then
    grant(ingress.request);
    ingress.requesting := false;
  elsif use_walker then
    walker_turn := false;
    undefine w;
    w.cell := walker.cell;
    if walker.cell = walker.last then
      w.op := link_free;
      grant(w);
      undefine walker;
      walker.phase := walker_idle;
    else
      w.op := link_walk;
      grant(w);
      walker.phase := waiting;
    end;
  elsif use_reader then
    walker_turn := walker_any;
    grant(reader[e].request);
    reader[e].requesting := false;
    reader[e].phase := busy;
  end;
end;

-- the reader parameter names the reader that the round-robin arbiter picks, if any reader requests
ruleset e: reader_t do
  rule "cycle"
    reader[e].requesting | !reader_any()
  ==>
  begin
    cycle(e);
  end;
end;

-- properties

function drained(): boolean;
begin
  return ingress.phase = ingress_idle & walker.phase = walker_idle
    & !issue.valid & !macro.valid & !data.valid
    & forall e: reader_t do reader[e].phase = reader_idle end;
end;

invariant "no leak once drained"
  drained() -> forall c: cell_t do free[c] end;

liveness "always drains"
  drained();
