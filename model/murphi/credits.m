-- Messages and credits of the M2S path, one message at a time. The host sends link beats against beat
-- credits and Req or RwD messages against class credits. The ingress unpacks and queues them by class,
-- decodes each to one of two ports or to a miss, and moves them to the egress queues against egress
-- credits. Each egress sends them downstream against credits counted below a limit that software can
-- change at any time, and a core reset may come in any state.
-- The model is cut down to finish in minutes. It has one Req credit, two RwD and two data-line
-- credits, a link FIFO of one beat, one egress entry per class, and limits of 0 or 1 with one limit
-- per class for both ports. An RwD's data travel as one beat. Two Req therefore never meet (the
-- arbiter model checks Req order), while two RwD meet in every queue and on the link with their data
-- behind both headers. Arbitration priority and cycle timing are left to the arbiter model.

const
  LINK_DEPTH: 1;
  POOL_REQ: 1;
  POOL_RWD: 2;
  POOL_DATA: 2;
  EGRESS_DEPTH: 1;
  LIMIT_MAX: 1;
  PORTS: 2;

type
  ClassType: enum { REQ, RWD };
  BeatKind: enum { BEAT_REQ, BEAT_RWD, BEAT_DATA };
  Port: scalarset(PORTS);

  -- Ghost order mark: a run may mark one message and count the messages of its class and
  -- destination still on their way ahead of it; exactly those must arrive before it.
  Mark: enum { PLAIN, MARKED };

  Beat: record
    kind: BeatKind;
    miss: boolean;
    port: Port;
    mark: Mark;
  end;

  LinkFifo: record
    entry: array [0..LINK_DEPTH - 1] of Beat;
    count: 0..LINK_DEPTH;
  end;

  Header: record
    miss: boolean;
    port: Port;
    mark: Mark;
  end;

  ReqQueue: record
    entry: array [0..POOL_REQ - 1] of Header;
    count: 0..POOL_REQ;
  end;

  -- Every RwD header owns a data line from its arrival, and its data beat fills the oldest
  -- line that has no data yet.
  RwdEntry: record
    miss: boolean;
    port: Port;
    mark: Mark;
    full: boolean;
    data_mark: Mark;
  end;

  RwdQueue: record
    entry: array [0..POOL_RWD - 1] of RwdEntry;
    count: 0..POOL_RWD;
  end;

  OwedData: record
    entry: array [0..POOL_RWD - 1] of Mark;
    count: 0..POOL_RWD;
  end;

  DropRecord: record
    class: ClassType;
    mark: Mark;
  end;

  DropFifo: record
    entry: array [0..POOL_REQ + POOL_RWD - 1] of DropRecord;
    count: 0..POOL_REQ + POOL_RWD;
  end;

  EgressQueue: record
    entry: array [0..EGRESS_DEPTH - 1] of Mark;
    count: 0..EGRESS_DEPTH;
  end;

  Egress: record
    queue: array [ClassType] of EgressQueue;
    outstanding: array [ClassType] of 0..LIMIT_MAX;
  end;

var
  enabled: boolean;

  -- Host side (link layer and packer)
  host_beat: 0..LINK_DEPTH;
  host_req: 0..POOL_REQ;
  host_rwd: 0..POOL_RWD;
  host_data: 0..POOL_DATA;
  owed: OwedData;

  -- Ingress
  link: LinkFifo;
  req_queue: ReqQueue;
  rwd_queue: RwdQueue;
  egress_credit: array [Port] of array [ClassType] of 0..EGRESS_DEPTH;

  -- Credit merge and packer
  return_req: 0..POOL_REQ;
  return_rwd: 0..POOL_RWD;
  return_data: 0..POOL_DATA;
  drops: DropFifo;

  egress: array [Port] of Egress;

  -- One limit per class stands for the limits of both ports, which never interact.
  limit: array [ClassType] of 0..LIMIT_MAX;

  -- Ghost order tracking
  marked_out: boolean;
  ahead: 0..POOL_REQ + POOL_RWD;
  marked_class: ClassType;
  marked_miss: boolean;
  marked_port: Port;

-- Queue steps

procedure push_beat(kind: BeatKind; miss: boolean; port: Port; mark: Mark);
begin
  if link.count = LINK_DEPTH then
    error "link FIFO overflow";
  end;
  link.entry[link.count].kind := kind;
  if kind != BEAT_DATA then
    link.entry[link.count].miss := miss;
    if !miss then
      link.entry[link.count].port := port;
    end;
  end;
  link.entry[link.count].mark := mark;
  link.count := link.count + 1;
end;

procedure pop_beat();
begin
  for i: 0..LINK_DEPTH - 1 do
    if i + 1 < link.count then
      link.entry[i] := link.entry[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.entry[link.count];
end;

procedure pop_req();
begin
  for i: 0..POOL_REQ - 1 do
    if i + 1 < req_queue.count then
      req_queue.entry[i] := req_queue.entry[i + 1];
    end;
  end;
  req_queue.count := req_queue.count - 1;
  undefine req_queue.entry[req_queue.count];
end;

procedure pop_rwd();
begin
  for i: 0..POOL_RWD - 1 do
    if i + 1 < rwd_queue.count then
      rwd_queue.entry[i] := rwd_queue.entry[i + 1];
    end;
  end;
  rwd_queue.count := rwd_queue.count - 1;
  undefine rwd_queue.entry[rwd_queue.count];
end;

procedure push_drop(class: ClassType; mark: Mark);
begin
  if drops.count = POOL_REQ + POOL_RWD then
    error "drop record overflow at the packer";
  end;
  drops.entry[drops.count].class := class;
  drops.entry[drops.count].mark := mark;
  drops.count := drops.count + 1;
end;

-- Ghost order check

procedure receive_in_order(in_stream: boolean; mark: Mark);
begin
  if mark = MARKED then
    if ahead > 0 then
      error "message overtook an earlier one of its class and destination";
    end;
    marked_out := false;
    undefine marked_class;
    undefine marked_miss;
    undefine marked_port;
  elsif in_stream then
    if ahead = 0 then
      error "message overtook a later one of its class and destination";
    end;
    ahead := ahead - 1;
  end;
end;

procedure receive(class: ClassType; port: Port; mark: Mark);
begin
  if marked_out then
    receive_in_order(marked_class = class & !marked_miss & marked_port = port, mark);
  end;
end;

procedure receive_miss(class: ClassType; mark: Mark);
begin
  if marked_out then
    receive_in_order(marked_class = class & marked_miss, mark);
  end;
end;

function on_their_way(class: ClassType; miss: boolean; port: Port): 0..POOL_REQ + POOL_RWD;
var
  n: 0..POOL_REQ + POOL_RWD;
begin
  n := 0;
  for i: 0..LINK_DEPTH - 1 do
    if i < link.count then
      if link.entry[i].kind = (class = REQ ? BEAT_REQ : BEAT_RWD) & link.entry[i].miss = miss then
        if miss | link.entry[i].port = port then
          n := n + 1;
        end;
      end;
    end;
  end;
  if class = REQ then
    for i: 0..POOL_REQ - 1 do
      if i < req_queue.count then
        if req_queue.entry[i].miss = miss then
          if miss | req_queue.entry[i].port = port then
            n := n + 1;
          end;
        end;
      end;
    end;
  else
    for i: 0..POOL_RWD - 1 do
      if i < rwd_queue.count then
        if rwd_queue.entry[i].miss = miss then
          if miss | rwd_queue.entry[i].port = port then
            n := n + 1;
          end;
        end;
      end;
    end;
  end;
  if miss then
    for i: 0..POOL_REQ + POOL_RWD - 1 do
      if i < drops.count then
        if drops.entry[i].class = class then
          n := n + 1;
        end;
      end;
    end;
  else
    n := n + egress[port].queue[class].count;
  end;
  return n;
end;

function take_mark(class: ClassType; miss: boolean; port: Port; choice: Mark): Mark;
begin
  if choice = MARKED & !marked_out then
    marked_out := true;
    ahead := on_their_way(class, miss, port);
    marked_class := class;
    marked_miss := miss;
    if !miss then
      marked_port := port;
    end;
    return MARKED;
  end;
  return PLAIN;
end;

-- Reset state

procedure reset_all();
begin
  enabled := false;
  host_beat := 0;
  host_req := 0;
  host_rwd := 0;
  host_data := 0;
  undefine owed;
  owed.count := 0;
  undefine link;
  link.count := 0;
  undefine req_queue;
  req_queue.count := 0;
  undefine rwd_queue;
  rwd_queue.count := 0;
  return_req := 0;
  return_rwd := 0;
  return_data := 0;
  undefine drops;
  drops.count := 0;
  for c: ClassType do
    limit[c] := 0;
  end;
  for p: Port do
    for c: ClassType do
      egress_credit[p][c] := EGRESS_DEPTH;
      egress[p].outstanding[c] := 0;
      undefine egress[p].queue[c];
      egress[p].queue[c].count := 0;
    end;
  end;
  marked_out := false;
  ahead := 0;
  undefine marked_class;
  undefine marked_miss;
  undefine marked_port;
end;

startstate "core reset"
begin
  reset_all();
end;

-- Core reset at any time

rule "core reset"
  true
==>
begin
  reset_all();
end;

-- Software

rule "software sets the port enable"
  !enabled
==>
begin
  enabled := true;
  host_beat := LINK_DEPTH;
  return_req := POOL_REQ;
  return_rwd := POOL_RWD;
  return_data := POOL_DATA;
end;

ruleset c: ClassType; value: 0..LIMIT_MAX do
  rule "software writes a credit limit"
    limit[c] != value
  ==>
  begin
    limit[c] := value;
  end;
endruleset;

-- Host sends

-- A miss ignores the port; the duplicate firings reach the same states.
ruleset port: Port; miss: boolean; choice: Mark do
  rule "host sends a Req"
    host_beat > 0 & host_req > 0
  ==>
  var
    mark: Mark;
  begin
    mark := take_mark(REQ, miss, port, choice);
    host_beat := host_beat - 1;
    host_req := host_req - 1;
    push_beat(BEAT_REQ, miss, port, mark);
  end;

  rule "host sends an RwD header"
    host_beat > 0 & host_rwd > 0 & host_data > 0
  ==>
  var
    mark: Mark;
  begin
    mark := take_mark(RWD, miss, port, choice);
    host_beat := host_beat - 1;
    host_rwd := host_rwd - 1;
    host_data := host_data - 1;
    push_beat(BEAT_RWD, miss, port, mark);
    owed.entry[owed.count] := mark;
    owed.count := owed.count + 1;
  end;
endruleset;

rule "host sends an RwD data beat"
  host_beat > 0 & owed.count > 0
==>
begin
  host_beat := host_beat - 1;
  if link.count = LINK_DEPTH then
    error "link FIFO overflow";
  end;
  link.entry[link.count].kind := BEAT_DATA;
  link.entry[link.count].mark := owed.entry[0];
  link.count := link.count + 1;
  for i: 0..POOL_RWD - 1 do
    if i + 1 < owed.count then
      owed.entry[i] := owed.entry[i + 1];
    end;
  end;
  owed.count := owed.count - 1;
  undefine owed.entry[owed.count];
end;

-- Ingress unpacker

rule "ingress takes a beat"
  link.count > 0
==>
var
  beat: Beat;
  filled: boolean;
begin
  beat := link.entry[0];
  switch beat.kind
  case BEAT_REQ:
    if req_queue.count = POOL_REQ then
      error "Req header queue overflow";
    end;
    req_queue.entry[req_queue.count].miss := beat.miss;
    if !beat.miss then
      req_queue.entry[req_queue.count].port := beat.port;
    end;
    req_queue.entry[req_queue.count].mark := beat.mark;
    req_queue.count := req_queue.count + 1;
  case BEAT_RWD:
    if rwd_queue.count = POOL_RWD then
      error "RwD header queue or data line overflow";
    end;
    rwd_queue.entry[rwd_queue.count].miss := beat.miss;
    if !beat.miss then
      rwd_queue.entry[rwd_queue.count].port := beat.port;
    end;
    rwd_queue.entry[rwd_queue.count].mark := beat.mark;
    rwd_queue.entry[rwd_queue.count].full := false;
    undefine rwd_queue.entry[rwd_queue.count].data_mark;
    rwd_queue.count := rwd_queue.count + 1;
  case BEAT_DATA:
    filled := false;
    for i: 0..POOL_RWD - 1 do
      if !filled & i < rwd_queue.count then
        if !rwd_queue.entry[i].full then
          rwd_queue.entry[i].full := true;
          rwd_queue.entry[i].data_mark := beat.mark;
          filled := true;
        end;
      end;
    end;
    if !filled then
      error "data beat with no RwD line waiting for it";
    end;
  end;
  pop_beat();
  if host_beat = LINK_DEPTH then
    error "beat credit returned beyond the link FIFO depth";
  end;
  host_beat := host_beat + 1;
end;

-- Ingress scheduler, one class at a time

procedure push_egress(p: Port; c: ClassType; mark: Mark);
begin
  egress_credit[p][c] := egress_credit[p][c] - 1;
  if egress[p].queue[c].count = EGRESS_DEPTH then
    error "egress header queue overflow";
  end;
  egress[p].queue[c].entry[egress[p].queue[c].count] := mark;
  egress[p].queue[c].count := egress[p].queue[c].count + 1;
end;

rule "ingress moves the head Req"
  req_queue.count > 0
==>
var
  header: Header;
begin
  header := req_queue.entry[0];
  if header.miss then
    push_drop(REQ, header.mark);
    pop_req();
  elsif egress_credit[header.port][REQ] > 0 then
    push_egress(header.port, REQ, header.mark);
    return_req := return_req + 1;
    pop_req();
  end;
end;

-- An RwD leaves only with its data line full, dropped or not, so that a later data beat can
-- never land in a line that has been freed.
rule "ingress moves the head RwD"
  rwd_queue.count > 0
==>
var
  head: RwdEntry;
begin
  head := rwd_queue.entry[0];
  if head.full then
    if head.data_mark != head.mark then
      error "RwD data line filled from another RwD";
    end;
    if head.miss then
      push_drop(RWD, head.mark);
      pop_rwd();
    elsif egress_credit[head.port][RWD] > 0 then
      push_egress(head.port, RWD, head.mark);
      return_rwd := return_rwd + 1;
      return_data := return_data + 1;
      pop_rwd();
    end;
  end;
end;

-- Credit merge to the host

rule "credit merge returns a Req credit"
  return_req > 0
==>
begin
  if host_req = POOL_REQ then
    error "host Req credits beyond the pool";
  end;
  return_req := return_req - 1;
  host_req := host_req + 1;
end;

rule "credit merge returns an RwD credit"
  return_rwd > 0
==>
begin
  if host_rwd = POOL_RWD then
    error "host RwD credits beyond the pool";
  end;
  return_rwd := return_rwd - 1;
  host_rwd := host_rwd + 1;
end;

rule "credit merge returns a data-line credit"
  return_data > 0
==>
begin
  if host_data = POOL_DATA then
    error "host data-line credits beyond the pool";
  end;
  return_data := return_data - 1;
  host_data := host_data + 1;
end;

-- Packer: error completion for a dropped request, with its credits

rule "packer completes a dropped request"
  drops.count > 0
==>
var
  drop_record: DropRecord;
begin
  drop_record := drops.entry[0];
  receive_miss(drop_record.class, drop_record.mark);
  if drop_record.class = REQ then
    if host_req = POOL_REQ then
      error "host Req credits beyond the pool";
    end;
    host_req := host_req + 1;
  else
    if host_rwd = POOL_RWD | host_data = POOL_DATA then
      error "host RwD or data-line credits beyond the pool";
    end;
    host_rwd := host_rwd + 1;
    host_data := host_data + 1;
  end;
  for i: 0..POOL_REQ + POOL_RWD - 1 do
    if i + 1 < drops.count then
      drops.entry[i] := drops.entry[i + 1];
    end;
  end;
  drops.count := drops.count - 1;
  undefine drops.entry[drops.count];
end;

-- Egress sends downstream below its limit. The device is modelled by the credits outstanding
-- at the port: it frees an entry and returns its credit in one step.

ruleset p: Port; c: ClassType do
  rule "egress sends a header downstream"
    enabled
    & egress[p].queue[c].count > 0
    & egress[p].outstanding[c] < limit[c]
  ==>
  begin
    receive(c, p, egress[p].queue[c].entry[0]);
    egress[p].outstanding[c] := egress[p].outstanding[c] + 1;
    for i: 0..EGRESS_DEPTH - 1 do
      if i + 1 < egress[p].queue[c].count then
        egress[p].queue[c].entry[i] := egress[p].queue[c].entry[i + 1];
      end;
    end;
    egress[p].queue[c].count := egress[p].queue[c].count - 1;
    undefine egress[p].queue[c].entry[egress[p].queue[c].count];
    egress_credit[p][c] := egress_credit[p][c] + 1;
  end;

  rule "downstream device frees an entry and returns its credit"
    egress[p].outstanding[c] > 0
  ==>
  begin
    egress[p].outstanding[c] := egress[p].outstanding[c] - 1;
  end;
endruleset;

-- Counts for the invariants

function link_beats(kind: BeatKind): 0..LINK_DEPTH;
var
  n: 0..LINK_DEPTH;
begin
  n := 0;
  for i: 0..LINK_DEPTH - 1 do
    if i < link.count then
      if link.entry[i].kind = kind then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function dropped(class: ClassType): 0..POOL_REQ + POOL_RWD;
var
  n: 0..POOL_REQ + POOL_RWD;
begin
  n := 0;
  for i: 0..POOL_REQ + POOL_RWD - 1 do
    if i < drops.count then
      if drops.entry[i].class = class then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pool(size: 0..POOL_DATA + POOL_REQ): 0..POOL_DATA + POOL_REQ;
begin
  if enabled then
    return size;
  end;
  return 0;
end;

-- Invariants

invariant "beat credits: host + link FIFO = depth"
  host_beat + link.count = pool(LINK_DEPTH);

invariant "Req credits: host + in flight + queued + returning + dropped = pool"
  host_req + link_beats(BEAT_REQ) + req_queue.count + return_req + dropped(REQ) = pool(POOL_REQ);

invariant "RwD credits: host + in flight + queued + returning + dropped = pool"
  host_rwd + link_beats(BEAT_RWD) + rwd_queue.count + return_rwd + dropped(RWD) = pool(POOL_RWD);

invariant "data-line credits: host + in flight + lines + returning + dropped = pool"
  host_data + link_beats(BEAT_RWD) + rwd_queue.count + return_data + dropped(RWD) = pool(POOL_DATA);

function lines_waiting(): 0..POOL_RWD;
var
  n: 0..POOL_RWD;
begin
  n := 0;
  for i: 0..POOL_RWD - 1 do
    if i < rwd_queue.count then
      if !rwd_queue.entry[i].full then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

invariant "data beats owed or in flight match lines without data"
  owed.count + link_beats(BEAT_DATA) = link_beats(BEAT_RWD) + lines_waiting();

invariant "egress credits: ingress + egress queue = depth"
  forall p: Port do
    forall c: ClassType do
      egress_credit[p][c] + egress[p].queue[c].count = EGRESS_DEPTH
    end
  end;

-- Deadlock freedom: from any state, with downstream credits returned and software behaving,
-- every message can leave.
liveness "every message can leave"
  link.count = 0 & req_queue.count = 0 & rwd_queue.count = 0 & drops.count = 0 & owed.count = 0
  & (forall p: Port do forall c: ClassType do egress[p].queue[c].count = 0 end end);
