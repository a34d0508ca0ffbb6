-- Reassembly protocol between two parser ports and one burst-buffer group
--
-- Two ports (one in each partition of a group) draw pages from one free set,
-- write, link, hold, close and abort frames through in-order message queues,
-- and the streamer reads closed frames and returns their pages. Partition
-- reset and rx reset can strike at any point. A message that the top's state
-- does not expect is an error, as is a page returned twice or read while free.

const
  NPORT: 2;
  NPAGE: 4;
  MAXCHAIN: 2;       -- pages a frame may span
  QDEPTH: 2;         -- message queue of a partition at the top
  SPARE: 2;          -- spare pages a port keeps (spare + outstanding)
  QUOTA: 3;          -- pages a port may own
  NTAG: 2;           -- frame tags, modulo
  FIX_STREAM_EXCLUDE: true;   -- false shows the reset-during-stream case

type
  port_t: 0..NPORT-1;
  page_t: scalarset(NPAGE);
  count_t: 0..NPAGE;
  tag_t: 0..NTAG-1;
  op_t: enum { WRITE, LINK, CLOSE, ABORT };
  ctx_t: enum { IDLE, OPEN, HELD };
  owner_t: enum { NOBODY, PORT0, PORT1 };

  msg_t: record
    op: op_t;
    page: page_t;
    arg: page_t;           -- LINK: next page; ABORT: last page
    tag: tag_t;            -- WRITE, CLOSE
    pages: count_t;        -- CLOSE: pages in the chain
  end;

  queue_t: record
    n: 0..QDEPTH;
    m: array [0..QDEPTH-1] of msg_t;
  end;

  desc_t: record
    port: port_t;
    first: page_t;
    pages: count_t;
    tag: tag_t;
  end;

  port_state_t: record
    ctx: ctx_t;
    first: page_t;
    last: page_t;
    pages: count_t;
    tag: tag_t;
    nspare: 0..SPARE;
    spare: array [0..SPARE-1] of page_t;
    outstanding: 0..SPARE;
  end;

var
  ps: array [port_t] of port_state_t;
  q: array [port_t] of queue_t;
  requests: array [port_t] of 0..SPARE;              -- page requests waiting at the top
  grant_n: array [port_t] of 0..SPARE;               -- page grants in flight to the port
  grant_page: array [port_t] of array [0..SPARE-1] of page_t;

  free: array [page_t] of boolean;
  owner: array [page_t] of owner_t;
  next: array [page_t] of page_t;
  content: array [page_t] of tag_t;
  written: array [page_t] of boolean;

  oq_n: 0..NPAGE;
  oq: array [0..NPAGE-1] of desc_t;

  streaming: boolean;
  st_port: port_t;
  st_page: page_t;
  st_left: count_t;
  st_tag: tag_t;

function owner_of(p: port_t): owner_t;
begin
  if p = 0 then return PORT0; else return PORT1; endif;
end;

function owned_count(p: port_t): count_t;
var n: count_t;
begin
  n := 0;
  for g: page_t do
    if owner[g] = owner_of(p) then n := n + 1; endif;
  endfor;
  return n;
end;

function free_count(): count_t;
var n: count_t;
begin
  n := 0;
  for g: page_t do
    if free[g] then n := n + 1; endif;
  endfor;
  return n;
end;

procedure push(p: port_t; op: op_t; page: page_t; arg: page_t; tag: tag_t; pages: count_t);
begin
  assert q[p].n < QDEPTH "message queue overflow";
  q[p].m[q[p].n].op := op;
  q[p].m[q[p].n].page := page;
  q[p].m[q[p].n].arg := arg;
  q[p].m[q[p].n].tag := tag;
  q[p].m[q[p].n].pages := pages;
  q[p].n := q[p].n + 1;
end;

procedure pop(p: port_t);
begin
  for i: 0..QDEPTH-2 do
    if i + 1 < q[p].n then q[p].m[i] := q[p].m[i+1]; else undefine q[p].m[i]; endif;
  endfor;
  undefine q[p].m[QDEPTH-1];
  q[p].n := q[p].n - 1;
end;

procedure return_page(g: page_t);
begin
  if free[g] then error "page returned twice"; endif;
  free[g] := true;
  owner[g] := NOBODY;
  written[g] := false;
  undefine next[g];
  undefine content[g];
end;

procedure take_spare(p: port_t; var g: page_t);
begin
  g := ps[p].spare[0];
  for i: 0..SPARE-2 do
    if i + 1 < ps[p].nspare then ps[p].spare[i] := ps[p].spare[i+1]; else undefine ps[p].spare[i]; endif;
  endfor;
  undefine ps[p].spare[SPARE-1];
  ps[p].nspare := ps[p].nspare - 1;
end;

procedure clear_frame(p: port_t);
begin
  ps[p].ctx := IDLE;
  undefine ps[p].first;
  undefine ps[p].last;
  ps[p].pages := 0;
  ps[p].tag := (ps[p].tag + 1) % NTAG;
end;

-- is page g in the chain of a queued frame or of the frame being streamed
function held_for_output(g: page_t): boolean;
var h: page_t;
begin
  for i: 0..NPAGE-1 do
    if i < oq_n then
      h := oq[i].first;
      for k: 1..MAXCHAIN do
        if k <= oq[i].pages then
          if h = g then return true; endif;
          if k < oq[i].pages then h := next[h]; endif;
        endif;
      endfor;
    endif;
  endfor;
  if streaming & FIX_STREAM_EXCLUDE then
    h := st_page;
    for k: 1..MAXCHAIN do
      if k <= st_left then
        if h = g then return true; endif;
        if k < st_left then h := next[h]; endif;
      endif;
    endfor;
  endif;
  return false;
end;

startstate
begin
  for p: port_t do
    ps[p].ctx := IDLE;
    undefine ps[p].first;
    undefine ps[p].last;
    ps[p].pages := 0;
    ps[p].tag := 0;
    ps[p].nspare := 0;
    undefine ps[p].spare;
    ps[p].outstanding := 0;
    q[p].n := 0;
    undefine q[p].m;
    requests[p] := 0;
    grant_n[p] := 0;
    undefine grant_page[p];
  endfor;
  for g: page_t do
    free[g] := true;
    owner[g] := NOBODY;
    undefine next[g];
    undefine content[g];
    written[g] := false;
  endfor;
  oq_n := 0;
  undefine oq;
  streaming := false;
  undefine st_port;
  undefine st_page;
  st_left := 0;
  undefine st_tag;
end;

-- partition side

ruleset p: port_t do

  rule "request a page"
    ps[p].nspare + ps[p].outstanding < SPARE
  ==>
    ps[p].outstanding := ps[p].outstanding + 1;
    requests[p] := requests[p] + 1;
  endrule;

  rule "page arrives"
    grant_n[p] > 0
  ==>
    assert ps[p].nspare < SPARE "more spares than wanted";
    ps[p].spare[ps[p].nspare] := grant_page[p][0];
    ps[p].nspare := ps[p].nspare + 1;
    ps[p].outstanding := ps[p].outstanding - 1;
    for i: 0..SPARE-2 do
      if i + 1 < grant_n[p] then grant_page[p][i] := grant_page[p][i+1]; else undefine grant_page[p][i]; endif;
    endfor;
    undefine grant_page[p][SPARE-1];
    grant_n[p] := grant_n[p] - 1;
  endrule;

  rule "start a frame"
    ps[p].ctx = IDLE & ps[p].nspare > 0 & q[p].n < QDEPTH
  ==>
  var g: page_t;
  begin
    take_spare(p, g);
    ps[p].first := g;
    ps[p].last := g;
    ps[p].pages := 1;
    ps[p].ctx := OPEN;
    push(p, WRITE, g, g, ps[p].tag, 0);
  end;

  rule "frame crosses a page"
    ps[p].ctx = OPEN & ps[p].pages < MAXCHAIN & ps[p].nspare > 0 & q[p].n + 2 <= QDEPTH
  ==>
  var g: page_t;
  begin
    take_spare(p, g);
    push(p, LINK, ps[p].last, g, ps[p].tag, 0);
    push(p, WRITE, g, g, ps[p].tag, 0);
    ps[p].last := g;
    ps[p].pages := ps[p].pages + 1;
  end;

  rule "fragment held"
    ps[p].ctx = OPEN
  ==>
    ps[p].ctx := HELD;
  endrule;

  rule "continuation merges into the last page"
    ps[p].ctx = HELD & q[p].n < QDEPTH
  ==>
    push(p, WRITE, ps[p].last, ps[p].last, ps[p].tag, 0);
    ps[p].ctx := OPEN;
  endrule;

  rule "close"
    ps[p].ctx = OPEN & q[p].n < QDEPTH
  ==>
    push(p, CLOSE, ps[p].first, ps[p].first, ps[p].tag, ps[p].pages);
    clear_frame(p);
  endrule;

  -- uncorrectable codeword, oversize, time-out, no page or rx reset
  rule "abort"
    ps[p].ctx != IDLE & q[p].n < QDEPTH
  ==>
    push(p, ABORT, ps[p].first, ps[p].last, ps[p].tag, 0);
    clear_frame(p);
  endrule;

  -- top side

  ruleset g: page_t do
    rule "grant a page"
      requests[p] > 0 & free[g] & owned_count(p) < QUOTA & grant_n[p] < SPARE
    ==>
      free[g] := false;
      owner[g] := owner_of(p);
      requests[p] := requests[p] - 1;
      grant_page[p][grant_n[p]] := g;
      grant_n[p] := grant_n[p] + 1;
    endrule;
  endruleset;

  rule "top takes a message"
    q[p].n > 0
  ==>
  var m: msg_t;
  var h: page_t;
  var nh: page_t;
  var done: boolean;
  var last: boolean;
  begin
    m := q[p].m[0];
    switch m.op
    case WRITE:
      if free[m.page] | owner[m.page] != owner_of(p) then error "write to a page the port does not own"; endif;
      if written[m.page] & content[m.page] != m.tag then error "write mixes two frames in one page"; endif;
      content[m.page] := m.tag;
      written[m.page] := true;
    case LINK:
      if free[m.page] | owner[m.page] != owner_of(p) then error "link from a page the port does not own"; endif;
      if free[m.arg] | owner[m.arg] != owner_of(p) then error "link to a page the port does not own"; endif;
      next[m.page] := m.arg;
    case CLOSE:
      if free[m.page] | owner[m.page] != owner_of(p) then error "close of a chain the port does not own"; endif;
      assert oq_n < NPAGE "output queue overflow";
      oq[oq_n].port := p;
      oq[oq_n].first := m.page;
      oq[oq_n].pages := m.pages;
      oq[oq_n].tag := m.tag;
      oq_n := oq_n + 1;
    case ABORT:
      h := m.page;
      done := false;
      for k: 1..MAXCHAIN do
        if !done then
          if free[h] | owner[h] != owner_of(p) then error "abort returns a page the port does not own"; endif;
          last := (h = m.arg);
          if !last then nh := next[h]; endif;
          return_page(h);
          if last then done := true; else h := nh; endif;
        endif;
      endfor;
      if !done then error "abort chain longer than a frame"; endif;
    endswitch;
    pop(p);
  end;

  -- soft reset of the port's partition: the top masks it, drops its queue,
  -- and returns every page it owns that is not held for output
  rule "partition reset"
    true
  ==>
    q[p].n := 0;
    undefine q[p].m;
    requests[p] := 0;
    grant_n[p] := 0;
    undefine grant_page[p];
    ps[p].ctx := IDLE;
    undefine ps[p].first;
    undefine ps[p].last;
    ps[p].pages := 0;
    ps[p].nspare := 0;
    undefine ps[p].spare;
    ps[p].outstanding := 0;
    for g: page_t do
      if owner[g] = owner_of(p) & !held_for_output(g) then
        return_page(g);
      endif;
    endfor;
  endrule;

endruleset;

-- streamer

rule "streamer takes a frame"
  !streaming & oq_n > 0
==>
  streaming := true;
  st_port := oq[0].port;
  st_page := oq[0].first;
  st_left := oq[0].pages;
  st_tag := oq[0].tag;
  for i: 0..NPAGE-2 do
    if i + 1 < oq_n then oq[i] := oq[i+1]; else undefine oq[i]; endif;
  endfor;
  undefine oq[NPAGE-1];
  oq_n := oq_n - 1;
endrule;

rule "streamer reads a page"
  streaming
==>
var h: page_t;
begin
  if free[st_page] then error "streamer reads a free page"; endif;
  if owner[st_page] != owner_of(st_port) then error "streamer reads another port's page"; endif;
  if !written[st_page] | content[st_page] != st_tag then error "streamer reads another frame's data"; endif;
  h := st_page;
  st_left := st_left - 1;
  if st_left = 0 then
    streaming := false;
    undefine st_port;
    undefine st_page;
    undefine st_tag;
  else
    st_page := next[h];
  endif;
  return_page(h);
end;

-- every page is free, spare, in flight, or in a live chain: with everything
-- quiet, the free pages and the spares add up to all pages
invariant "no page leaks"
  (forall p: port_t do ps[p].ctx = IDLE & q[p].n = 0 & grant_n[p] = 0 endforall
   & oq_n = 0 & !streaming)
  ->
  (free_count() + ps[0].nspare + ps[1].nspare = NPAGE);

invariant "quota holds"
  forall p: port_t do owned_count(p) <= QUOTA endforall;
