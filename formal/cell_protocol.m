const
  CELLS: 2;
  WORDS: 2;
  PORTS: 2;
  READERS: 2;
  MAX_WORDS: 3;
  RESERVE: 0;
  QUEUE_DEPTH: 1;
  LINK_DEPTH: 2;
  XBAR_DEPTH: 1;

type
  cell_t: scalarset(CELLS);
  word_t: 0..WORDS-1;
  fill_t: 0..WORDS;
  port_t: scalarset(PORTS);
  reader_t: scalarset(READERS);
  readers_t: 0..READERS;
  index_t: 0..MAX_WORDS;
  class_t: enum { priority, bulk };

  tag_t: record
    port: port_t;
    index: index_t;
    last: boolean;
  end;

  -- next is kept when frame_end is false, valid when it is true
  entry_t: record
    next: cell_t;
    valid: fill_t;
    frame_end: boolean;
    readers: readers_t;
    errored: boolean;
  end;

  owner_t: record
    state: enum { free_cell, framed };
    port: port_t;
  end;

  position_t: record
    cell: cell_t;
    count: fill_t;
  end;

  descriptor_t: record
    port: port_t;
    head: cell_t;
  end;

  queue_t: record
    count: 0..QUEUE_DEPTH;
    slot: array [0..QUEUE_DEPTH-1] of descriptor_t;
  end;

  link_request_t: record
    op: enum { link_write, link_peek, link_decrement, link_release };
    cell: cell_t;
    entry: entry_t;
    reader: reader_t;
    port: port_t;
    final: boolean;
  end;

  -- a held word is published only with its cell's end entry
  bank_write_t: record
    cell: cell_t;
    word: word_t;
    tag: tag_t;
    hold: boolean;
  end;

  ingress_t: record
    phase: enum { idle, writing, completing };
    class: class_t;
    accepted: array [reader_t] of boolean;
    readers: readers_t;
    head: cell_t;
    current: cell_t;
    next: cell_t;
    written: fill_t;
    index: index_t;
    enqueued: boolean;
    entry: entry_t;
    entry_due: boolean;
    ends: boolean;
    linked: boolean;
    drop: boolean;
  end;

  walker_t: record
    busy: boolean;
    waiting: boolean;
    cell: cell_t;
    last: cell_t;
  end;

  reader_state_t: record
    phase: enum { waiting, reading, peeking };
    class: class_t;
    port: port_t;
    cell: cell_t;
    word: fill_t;
    limit: fill_t;
    index: index_t;
    last_seen: boolean;
    next: cell_t;
    frame_end: boolean;
    errored: boolean;
    read_pending: boolean;
    read_cell: cell_t;
    read_word: word_t;
  end;

var
  owner: array [cell_t] of owner_t;
  free: array [cell_t] of boolean;
  bank: array [cell_t] of array [word_t] of tag_t;
  link: array [cell_t] of entry_t;
  published: array [port_t] of position_t;
  ingress: array [port_t] of ingress_t;
  walker: array [port_t] of walker_t;
  xbar: array [port_t] of record
    count: 0..XBAR_DEPTH;
    slot: array [0..XBAR_DEPTH-1] of bank_write_t;
  end;
  link_queue: record
    count: 0..LINK_DEPTH;
    slot: array [0..LINK_DEPTH-1] of link_request_t;
  end;
  queue: array [reader_t] of array [class_t] of queue_t;
  taken: array [reader_t] of array [class_t] of 0..QUEUE_DEPTH;
  reader: array [reader_t] of reader_state_t;

-- free list

function free_count(): 0..CELLS;
var n: 0..CELLS;
begin
  n := 0;
  for c: cell_t do
    if free[c] then n := n + 1; end;
  end;
  return n;
end;

function may_allocate(class: class_t): boolean;
begin
  if class = priority then
    return free_count() > 0;
  end;
  -- a bulk cell leaves at least the reserve free
  return free_count() > RESERVE;
end;

procedure release_cell(c: cell_t);
begin
  assert owner[c].state = framed "cell released that is in no frame";
  assert !free[c] "cell freed twice";
  free[c] := true;
  undefine owner[c];
  owner[c].state := free_cell;
  undefine bank[c];
  undefine link[c];
end;

function closed(p: port_t; c: cell_t): boolean;
begin
  if isundefined(published[p].cell) then
    return true;
  end;
  return published[p].cell != c;
end;

-- link request queue, in arbitration order

function link_space(): boolean;
begin
  return link_queue.count < LINK_DEPTH;
end;

procedure link_push(r: link_request_t);
begin
  assert link_queue.count < LINK_DEPTH "link queue overflow";
  link_queue.slot[link_queue.count] := r;
  link_queue.count := link_queue.count + 1;
end;

procedure link_pop();
begin
  for i := 0 to LINK_DEPTH-1 do
    if i < LINK_DEPTH-1 then
      link_queue.slot[i] := link_queue.slot[i+1];
    end;
  end;
  undefine link_queue.slot[LINK_DEPTH-1];
  link_queue.count := link_queue.count - 1;
end;

-- descriptor queues

procedure enqueue(p: port_t);
var d: descriptor_t;
begin
  alias i: ingress[p] do
    d.port := p;
    d.head := i.head;
    for e: reader_t do
      if i.accepted[e] then
        alias q: queue[e][i.class] do
          assert q.count < QUEUE_DEPTH "descriptor without a reserved slot";
          q.slot[q.count] := d;
          q.count := q.count + 1;
        end;
      end;
    end;
    i.enqueued := true;
  end;
end;

procedure unreserve(p: port_t);
begin
  alias i: ingress[p] do
    for e: reader_t do
      if i.accepted[e] then
        taken[e][i.class] := taken[e][i.class] - 1;
      end;
    end;
  end;
end;

procedure end_frame(p: port_t);
begin
  alias i: ingress[p] do
    i.phase := idle;
    undefine i.current;
    undefine i.next;
    undefine i.class;
    undefine i.accepted;
    undefine i.readers;
    undefine i.head;
    undefine i.written;
    undefine i.index;
    undefine i.enqueued;
    undefine i.entry;
    undefine i.entry_due;
    undefine i.ends;
    undefine i.linked;
    undefine i.drop;
  end;
end;

procedure idle_reader(e: reader_t);
begin
  undefine reader[e];
  reader[e].phase := waiting;
  reader[e].read_pending := false;
end;

startstate
begin
  for c: cell_t do
    undefine owner[c];
    owner[c].state := free_cell;
    free[c] := true;
    undefine bank[c];
    undefine link[c];
  end;
  for p: port_t do
    undefine published[p];
    undefine ingress[p];
    ingress[p].phase := idle;
    undefine walker[p];
    walker[p].busy := false;
    undefine xbar[p];
    xbar[p].count := 0;
  end;
  undefine link_queue;
  link_queue.count := 0;
  for e: reader_t do
    for k: class_t do
      undefine queue[e][k];
      queue[e][k].count := 0;
      taken[e][k] := 0;
    end;
    idle_reader(e);
  end;
end;

-- ingress: first cell with the first word, then classification and slot reservation

ruleset p: port_t; class: class_t; first: reader_t; both: boolean; c: cell_t do
  rule "frame start"
    ingress[p].phase = idle & free[c]
  ==>
  var n: readers_t;
  var low: boolean;
  begin
    alias i: ingress[p] do
      -- the class is known only after the first word, so a bulk frame takes its first cell within the reserve
      -- and is dropped at its end
      low := class = bulk & free_count() <= RESERVE;
      free[c] := false;
      owner[c].state := framed;
      owner[c].port := p;

      i.class := class;
      n := 0;
      for e: reader_t do
        i.accepted[e] := false;
        if !low & (both | e = first) & taken[e][class] < QUEUE_DEPTH then
          i.accepted[e] := true;
          taken[e][class] := taken[e][class] + 1;
          n := n + 1;
        end;
      end;

      i.phase := writing;
      i.readers := n;
      i.head := c;
      i.current := c;
      i.written := 0;
      i.index := 0;
      i.enqueued := false;
      i.drop := low | n = 0;
      published[p].cell := c;
      published[p].count := 0;
    end;
  end;
end;

-- ingress: one word into the crossbar, the last word marked

procedure put_word(p: port_t; last: boolean; hold: boolean);
var w: bank_write_t;
begin
  alias i: ingress[p] do
    w.cell := i.current;
    w.word := i.written;
    w.tag.port := p;
    w.tag.index := i.index;
    w.tag.last := last;
    w.hold := hold;
    xbar[p].slot[xbar[p].count] := w;
    xbar[p].count := xbar[p].count + 1;
    i.written := i.written + 1;
    i.index := i.index + 1;
  end;
end;

procedure complete_cell(p: port_t);
begin
  alias i: ingress[p] do
    i.phase := completing;
    i.linked := false;
    i.entry_due := true;
    i.entry.readers := i.readers;
    i.entry.errored := false;
  end;
end;

function cell_ends(p: port_t): boolean;
begin
  return ingress[p].written = WORDS-1;
end;

ruleset p: port_t do
  rule "word"
    ingress[p].phase = writing & xbar[p].count < XBAR_DEPTH
    & ingress[p].index < MAX_WORDS-1 & !cell_ends(p)
  ==>
  begin
    put_word(p, false, false);
  end;
end;

-- the frame's last word fixes the end entry
ruleset p: port_t; bad: boolean do
  rule "last word"
    ingress[p].phase = writing & xbar[p].count < XBAR_DEPTH
  ==>
  begin
    alias i: ingress[p] do
      put_word(p, true, true);
      complete_cell(p);
      i.ends := true;
      i.entry.frame_end := true;
      i.entry.valid := i.written;
      if bad then
        if i.class = bulk | !i.enqueued then
          i.drop := true;
        else
          i.entry.errored := true;
        end;
      end;
    end;
  end;
end;

-- the last word of a full cell allocates the next cell, once
ruleset p: port_t; c: cell_t do
  rule "cell end, next cell allocated"
    ingress[p].phase = writing & xbar[p].count < XBAR_DEPTH
    & ingress[p].index < MAX_WORDS-1 & cell_ends(p)
    & free[c] & may_allocate(ingress[p].class)
  ==>
  begin
    alias i: ingress[p] do
      put_word(p, false, false);
      free[c] := false;
      owner[c].state := framed;
      owner[c].port := p;
      i.next := c;
      complete_cell(p);
      i.ends := false;
      i.entry.frame_end := false;
      i.entry.next := c;
    end;
  end;
end;

-- refused: a bulk frame stops and is dropped, a priority frame is cut short with the error flag
ruleset p: port_t do
  rule "cell end, next cell refused"
    ingress[p].phase = writing & xbar[p].count < XBAR_DEPTH
    & ingress[p].index < MAX_WORDS-1 & cell_ends(p)
    & !may_allocate(ingress[p].class)
  ==>
  begin
    alias i: ingress[p] do
      complete_cell(p);
      i.ends := true;
      if i.class = bulk then
        put_word(p, false, false);
        i.drop := true;
        i.entry_due := false;
        undefine i.entry;
      else
        put_word(p, false, true);
        i.entry.frame_end := true;
        i.entry.valid := WORDS;
        i.entry.errored := true;
      end;
    end;
  end;
end;

-- crossbar: the bank write is performed, then the position is published

ruleset p: port_t do
  rule "bank write"
    xbar[p].count > 0
  ==>
  begin
    alias w: xbar[p].slot[0] do
      assert !closed(p, w.cell) "bank write to a cell that is not the current one";
      assert published[p].count = w.word "bank write out of order";
      assert owner[w.cell].state = framed & owner[w.cell].port = p "bank write to a cell of another frame";
      bank[w.cell][w.word] := w.tag;
      if !w.hold then
        published[p].count := published[p].count + 1;
      end;
    end;
    for i := 0 to XBAR_DEPTH-1 do
      if i < XBAR_DEPTH-1 then
        xbar[p].slot[i] := xbar[p].slot[i+1];
      end;
    end;
    undefine xbar[p].slot[XBAR_DEPTH-1];
    xbar[p].count := xbar[p].count - 1;
  end;
end;

-- ingress: link write of a complete cell, also for a frame to be dropped

ruleset p: port_t do
  rule "link write"
    ingress[p].phase = completing & ingress[p].entry_due & !ingress[p].linked & link_space()
  ==>
  var r: link_request_t;
  begin
    undefine r;
    r.op := link_write;
    r.cell := ingress[p].current;
    r.entry := ingress[p].entry;
    link_push(r);
    ingress[p].linked := true;
  end;
end;

-- ingress: the cell is closed once its words are written and its link write is granted

ruleset p: port_t do
  rule "close cell"
    ingress[p].phase = completing & ingress[p].linked & xbar[p].count = 0
    & !(ingress[p].ends & ingress[p].drop)
  ==>
  begin
    alias i: ingress[p] do
      if i.ends then
        undefine published[p];
        if !i.enqueued then
          enqueue(p);
        end;
        end_frame(p);
      else
        if i.class = priority & !i.drop & !i.enqueued then
          enqueue(p);
        end;
        i.current := i.next;
        undefine i.next;
        published[p].cell := i.current;
        published[p].count := 0;
        i.written := 0;
        i.phase := writing;
        undefine i.entry;
        undefine i.entry_due;
        undefine i.ends;
        i.linked := false;
      end;
    end;
  end;
end;

-- ingress: a dropped frame is walked back once its bank and link writes are performed

ruleset p: port_t do
  rule "drop frame"
    ingress[p].phase = completing & ingress[p].ends & ingress[p].drop
    & (ingress[p].linked | !ingress[p].entry_due)
    & xbar[p].count = 0 & !walker[p].busy
  ==>
  begin
    alias i: ingress[p] do
      assert !i.enqueued "frame dropped after it was enqueued";
      unreserve(p);
      walker[p].busy := true;
      walker[p].waiting := false;
      walker[p].cell := i.head;
      walker[p].last := i.current;
      undefine published[p];
      end_frame(p);
    end;
  end;
end;

-- drop walker: every cell is released through the link RAM

ruleset p: port_t do
  rule "walk release"
    walker[p].busy & !walker[p].waiting & link_space()
  ==>
  var r: link_request_t;
  begin
    undefine r;
    r.op := link_release;
    r.cell := walker[p].cell;
    r.port := p;
    r.final := walker[p].cell = walker[p].last;
    link_push(r);
    if r.final then
      undefine walker[p];
      walker[p].busy := false;
    else
      walker[p].waiting := true;
    end;
  end;
end;

procedure walk_response(p: port_t; next: cell_t);
begin
  assert walker[p].busy & walker[p].waiting "release response not expected";
  walker[p].cell := next;
  walker[p].waiting := false;
end;

-- the peek gives the reader the next cell, the end flag and the valid count
procedure peek_response(e: reader_t; d: entry_t);
begin
  alias r: reader[e] do
    assert r.phase = peeking "peek data not expected";
    r.frame_end := d.frame_end;
    r.errored := d.errored;
    if d.frame_end then
      r.limit := d.valid;
    else
      r.limit := WORDS;
      r.next := d.next;
    end;
    r.phase := reading;
  end;
end;

-- link RAM: requests performed one at a time in arbitration order

rule "link operation"
  link_queue.count > 0
==>
var e: entry_t;
begin
  alias r: link_queue.slot[0] do
    switch r.op
    case link_write:
      assert owner[r.cell].state = framed "link write to a cell in no frame";
      assert isundefined(link[r.cell].frame_end) "link entry written twice";
      link[r.cell] := r.entry;

    case link_peek:
      assert !isundefined(link[r.cell].frame_end) "peek of an entry not yet written";
      peek_response(r.reader, link[r.cell]);

    case link_decrement:
      assert !isundefined(link[r.cell].frame_end) "decrement of an entry not yet written";
      e := link[r.cell];
      assert e.readers > 0 "reader count below zero";
      if e.readers = 1 then
        release_cell(r.cell);
      else
        link[r.cell].readers := e.readers - 1;
      end;

    case link_release:
      if !r.final then
        assert !isundefined(link[r.cell].frame_end) "release walk over an entry not yet written";
        assert !link[r.cell].frame_end "release walk past the frame end";
        walk_response(r.port, link[r.cell].next);
      end;
      release_cell(r.cell);
    end;
  end;
  link_pop();
end;

-- egress reader: priority first, at frame boundaries only

ruleset e: reader_t; k: class_t do
  rule "take descriptor"
    reader[e].phase = waiting & queue[e][k].count > 0
    & (k = priority | queue[e][priority].count = 0)
  ==>
  begin
    alias q: queue[e][k] do
      reader[e].phase := reading;
      reader[e].class := k;
      reader[e].port := q.slot[0].port;
      reader[e].cell := q.slot[0].head;
      reader[e].word := 0;
      reader[e].index := 0;
      reader[e].last_seen := false;
      reader[e].read_pending := false;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < QUEUE_DEPTH-1 then
          q.slot[i] := q.slot[i+1];
        end;
      end;
      undefine q.slot[QUEUE_DEPTH-1];
      q.count := q.count - 1;
    end;
    taken[e][k] := taken[e][k] - 1;
  end;
end;

-- egress reader: word gate on the published position

function may_read(e: reader_t): boolean;
begin
  alias r: reader[e] do
    if r.phase != reading | r.read_pending | r.word = WORDS then
      return false;
    end;
    if !isundefined(r.limit) then
      return r.word < r.limit;
    end;
    if closed(r.port, r.cell) then
      return false;
    end;
    return r.word < published[r.port].count;
  end;
end;

ruleset e: reader_t do
  rule "read word"
    may_read(e)
  ==>
  begin
    alias r: reader[e] do
      r.read_pending := true;
      r.read_cell := r.cell;
      r.read_word := r.word;
      r.word := r.word + 1;
    end;
  end;
end;

ruleset e: reader_t do
  rule "bank read"
    reader[e].read_pending
  ==>
  begin
    alias r: reader[e] do
      alias t: bank[r.read_cell][r.read_word] do
        assert !isundefined(t.port) "read of a word not written";
        assert t.port = r.port "read of a word of another frame";
        assert t.index = r.index "words read out of order";
        assert !r.last_seen "read past the last word";
        r.last_seen := t.last;
      end;
      r.index := r.index + 1;
      r.read_pending := false;
      undefine r.read_cell;
      undefine r.read_word;
    end;
  end;
end;

-- egress reader: every cell is peeked once it is closed

ruleset e: reader_t do
  rule "peek"
    reader[e].phase = reading & isundefined(reader[e].limit)
    & closed(reader[e].port, reader[e].cell) & link_space()
  ==>
  var q: link_request_t;
  begin
    undefine q;
    q.op := link_peek;
    q.cell := reader[e].cell;
    q.reader := e;
    link_push(q);
    reader[e].phase := peeking;
  end;
end;

-- egress reader: the cell is passed once its reads are performed, and the reader moves on without waiting

ruleset e: reader_t do
  rule "step"
    reader[e].phase = reading & !reader[e].read_pending
    & !isundefined(reader[e].limit) & reader[e].word = reader[e].limit & link_space()
  ==>
  var q: link_request_t;
  begin
    undefine q;
    q.op := link_decrement;
    q.cell := reader[e].cell;
    q.reader := e;
    link_push(q);
    alias r: reader[e] do
      if r.frame_end then
        assert r.errored | r.last_seen "good frame ended before its last word";
        assert !r.errored | r.class = priority "errored bulk frame sent";
        idle_reader(e);
      else
        assert !r.last_seen "frame continues after its last word";
        r.cell := r.next;
        r.word := 0;
        undefine r.limit;
        undefine r.next;
        undefine r.frame_end;
        undefine r.errored;
      end;
    end;
  end;
end;

-- properties

function drained(): boolean;
begin
  for p: port_t do
    if ingress[p].phase != idle | walker[p].busy | xbar[p].count > 0 then
      return false;
    end;
  end;
  for e: reader_t do
    if reader[e].phase != waiting then
      return false;
    end;
    for k: class_t do
      if queue[e][k].count > 0 then
        return false;
      end;
    end;
  end;
  return link_queue.count = 0;
end;

invariant "no leak once drained"
  drained() ->
    forall c: cell_t do
      free[c]
    end;

invariant "free list matches ownership"
  forall c: cell_t do
    free[c] = (owner[c].state = free_cell)
  end;

invariant "one holder per cell"
  forall p: port_t do
    forall q: port_t do
      (isundefined(ingress[p].current) | isundefined(ingress[q].next)
       | ingress[p].current != ingress[q].next)
    end
  end;

invariant "reserved slots cover the queues"
  forall e: reader_t do
    forall k: class_t do
      queue[e][k].count <= taken[e][k]
    end
  end;

liveness "always drains"
  drained();
