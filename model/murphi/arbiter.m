-- The ingress scheduler and one egress arbiter, cycle by cycle. Each cycle the scheduler reads at
-- most one Req and one RwD header, sends data as aligned pairs of one line and fills four lanes, with
-- at most two slots for a port and only against that port's egress credits. The arbiter at port 0
-- fills the two positions of each 68-byte flit beat from its queues and data buffer against
-- downstream credits. Port 1 is a sink that frees its entries at any time.
-- The model is cut down to finish in minutes. It has one ingress entry per class, two egress Req
-- entries (three in the order and starvation runs, enough for a Req every cycle), one egress RwD
-- entry with its two data pairs, limits of two Req and one RwD, and one register stage for the lane
-- register, crossbar station and egress input register. Data are always complete at the ingress, there is no 256-byte mode, and drops, resets and
-- limit writes are left to the credit model. Order marks and traffic to port 1 are checked in
-- separate runs, because together they take too long.

const
  QUEUE_DEPTH: 1;
  REQ_DEPTH: 2;
  RWD_DEPTH: 1;
  PAIRS: 2;
  LANES: 4;

  -- The architecture's single grant a cycle against the interface's one header of each class.
  ONE_HEADER_A_CYCLE: false;

  -- Flits that a ready RwD may be passed over before it counts as starved; 0 leaves it unchecked.
  WAIT_BOUND: 0;

  -- Traffic to port 1 and order marks at port 0
  PORT1_TRAFFIC: true;
  ORDER_MARKS: false;

type
  Port: 0..1;
  ClassType: enum { REQ, RWD };
  SlotType: enum { EMPTY, REQ_HEADER, RWD_HEADER, DATA };
  Mark: enum { PLAIN, MARKED };
  DataIndex: 0..3;

  Header: record
    port: Port;
    mark: Mark;
  end;

  HeaderQueue: record
    entry: array [0..QUEUE_DEPTH - 1] of Header;
    count: 0..QUEUE_DEPTH;
  end;

  -- A line whose header has gone and whose pairs are still to be sent
  Line: record
    mark: Mark;
    next_pair: 0..1;
  end;

  LineQueue: record
    entry: array [0..RWD_DEPTH - 1] of Line;
    count: 0..RWD_DEPTH;
  end;

  Slot: record
    slot_type: SlotType;
    port: Port;
    mark: Mark;
    index: DataIndex;
  end;

  MarkQueue: record
    entry: array [0..REQ_DEPTH - 1] of Mark;
    count: 0..REQ_DEPTH;
  end;

  Pair: record
    mark: Mark;
    first: DataIndex;
  end;

  PairQueue: record
    entry: array [0..PAIRS - 1] of Pair;
    count: 0..PAIRS;
  end;

var
  -- Ingress
  ingress_queue: array [ClassType] of HeaderQueue;
  egress_credit: array [Port] of array [ClassType] of 0..REQ_DEPTH;
  lines: array [Port] of LineQueue;

  -- Lane register and credit return station
  lane: array [0..LANES - 1] of Slot;
  credit_return: array [Port] of array [ClassType] of boolean;

  -- Egress at port 0
  egress_queue: array [ClassType] of MarkQueue;
  pairs: PairQueue;
  in_flit: boolean;
  second_beat: boolean;
  owed: 0..4;
  limit: array [ClassType] of 1..2;
  outstanding: array [ClassType] of 0..2;

  -- Sink at port 1
  held: array [ClassType] of 0..REQ_DEPTH;
  sink_pairs_due: 0..2 * REQ_DEPTH;

  -- Ghost checks: order marks, data after header downstream, RwD waiting time
  marked_out: boolean;
  ahead: 0..REQ_DEPTH + 2;
  marked_class: ClassType;
  downstream_mark: Mark;
  downstream_due: 0..4;
  wait_flits: 0..16;
  passed_over: boolean;

-- Order marks

procedure receive(class: ClassType; mark: Mark);
begin
  if mark = MARKED then
    if ahead > 0 then
      error "message overtook an earlier one of its class at port 0";
    end;
    marked_out := false;
    undefine marked_class;
  elsif marked_out then
    if marked_class = class then
      if ahead = 0 then
        error "message overtook a later one of its class at port 0";
      end;
      ahead := ahead - 1;
    end;
  end;
end;

function depth(class: ClassType): 0..REQ_DEPTH;
begin
  return (class = REQ ? REQ_DEPTH : RWD_DEPTH);
end;

function lane_headers(port: Port; class: ClassType): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for i: 0..LANES - 1 do
    if !isundefined(lane[i].slot_type) then
      if lane[i].port = port & lane[i].slot_type = (class = REQ ? REQ_HEADER : RWD_HEADER) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure take_mark(class: ClassType; var mark: Mark);
begin
  mark := PLAIN;
  if !marked_out then
    marked_out := true;
    marked_class := class;
    ahead := lane_headers(0, class) + egress_queue[class].count;
    for i: 0..QUEUE_DEPTH - 1 do
      if i < ingress_queue[class].count then
        if ingress_queue[class].entry[i].port = 0 then
          ahead := ahead + 1;
        end;
      end;
    end;
    mark := MARKED;
  end;
end;

-- Queue steps

procedure pop_header(class: ClassType);
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i + 1 < ingress_queue[class].count then
      ingress_queue[class].entry[i] := ingress_queue[class].entry[i + 1];
    end;
  end;
  ingress_queue[class].count := ingress_queue[class].count - 1;
  undefine ingress_queue[class].entry[ingress_queue[class].count];
end;

procedure pop_line(port: Port);
begin
  for i: 0..REQ_DEPTH - 1 do
    if i + 1 < lines[port].count then
      lines[port].entry[i] := lines[port].entry[i + 1];
    end;
  end;
  lines[port].count := lines[port].count - 1;
  undefine lines[port].entry[lines[port].count];
end;

procedure pop_egress(class: ClassType);
begin
  for i: 0..REQ_DEPTH - 1 do
    if i + 1 < egress_queue[class].count then
      egress_queue[class].entry[i] := egress_queue[class].entry[i + 1];
    end;
  end;
  egress_queue[class].count := egress_queue[class].count - 1;
  undefine egress_queue[class].entry[egress_queue[class].count];
end;

procedure pop_pair();
begin
  for i: 0..PAIRS - 1 do
    if i + 1 < pairs.count then
      pairs.entry[i] := pairs.entry[i + 1];
    end;
  end;
  pairs.count := pairs.count - 1;
  undefine pairs.entry[pairs.count];
end;

procedure push_egress(class: ClassType; mark: Mark);
begin
  if egress_queue[class].count = depth(class) then
    error "egress header queue overflow";
  end;
  egress_queue[class].entry[egress_queue[class].count] := mark;
  egress_queue[class].count := egress_queue[class].count + 1;
end;

-- Egress input: the lanes for each port, in lane order

procedure egress_input();
var
  data_slots: 0..LANES;
  earlier: Slot;
begin
  data_slots := 0;
  for i: 0..LANES - 1 do
    if !isundefined(lane[i].slot_type) then
      if lane[i].port = 0 then
        switch lane[i].slot_type
        case REQ_HEADER:
          push_egress(REQ, lane[i].mark);
        case RWD_HEADER:
          push_egress(RWD, lane[i].mark);
        case DATA:
          if data_slots = 0 then
            earlier := lane[i];
            data_slots := 1;
          else
            if lane[i].mark != earlier.mark | lane[i].index != earlier.index + 1 | earlier.index % 2 != 0 then
              error "data lanes for one port are not an aligned pair of one line";
            end;
            if pairs.count = PAIRS then
              error "egress data buffer overflow";
            end;
            pairs.entry[pairs.count].mark := earlier.mark;
            pairs.entry[pairs.count].first := earlier.index;
            pairs.count := pairs.count + 1;
            data_slots := 0;
          end;
        else
          error "empty lane marked valid";
        end;
      else
        switch lane[i].slot_type
        case REQ_HEADER:
          if held[REQ] = REQ_DEPTH then
            error "sink Req queue overflow";
          end;
          held[REQ] := held[REQ] + 1;
        case RWD_HEADER:
          if held[RWD] = RWD_DEPTH then
            error "sink RwD queue overflow";
          end;
          held[RWD] := held[RWD] + 1;
          sink_pairs_due := sink_pairs_due + 2;
        case DATA:
          if lane[i].index % 2 = 0 then
            if sink_pairs_due = 0 then
              error "data pair at a port with no RwD header waiting for it";
            end;
            sink_pairs_due := sink_pairs_due - 1;
          end;
        else
          error "empty lane marked valid";
        end;
      end;
    end;
  end;
  if data_slots != 0 then
    error "a single data slot for a port in one cycle";
  end;
end;

-- Egress arbiter: one flit beat of two positions

procedure send_downstream(position: 0..3; slot_type: SlotType; mark: Mark; index: DataIndex);
begin
  switch slot_type
  case REQ_HEADER:
    receive(REQ, mark);
  case RWD_HEADER:
    if downstream_due != 0 then
      error "RwD header sent before the previous RwD's data";
    end;
    receive(RWD, mark);
    downstream_mark := mark;
    downstream_due := 4;
  case DATA:
    if position = 0 then
      error "data slot in the header slot";
    end;
    if downstream_due = 0 then
      error "data slot with no RwD header before it";
    end;
    if mark != downstream_mark | index != 4 - downstream_due then
      error "data slot out of order or with another header";
    end;
    downstream_due := downstream_due - 1;
    if downstream_due = 0 then
      undefine downstream_mark;
    end;
  end;
end;

procedure egress_arbiter(var granted: array [ClassType] of boolean);
var
  position: 0..3;
  headers: 0..2;
  req_ok: boolean;
  rwd_ok: boolean;
  index: DataIndex;
begin
  granted[REQ] := false;
  granted[RWD] := false;
  headers := 0;

  -- A flit also starts for data still owed. Otherwise the last data slots of an RwD whose data
  -- run into the next flit would wait for the next header to arrive.
  if !in_flit then
    req_ok := egress_queue[REQ].count > 0 & outstanding[REQ] < limit[REQ];
    rwd_ok := egress_queue[RWD].count > 0 & pairs.count >= 2 & outstanding[RWD] < limit[RWD] & owed = 0;
    if req_ok | rwd_ok | owed > 0 then
      in_flit := true;
      second_beat := false;
    end;
  end;

  if in_flit then
    for step: 0..1 do
      position := (second_beat ? 2 : 0) + step;
      -- An RwD is granted only with no data owed, so its data take the next four generic positions.
      if position != 0 & owed > 0 then

        -- Data of the granted RwD
        index := 4 - owed;
        send_downstream(position, DATA, pairs.entry[0].mark, pairs.entry[0].first + index % 2);
        owed := owed - 1;
        if index % 2 = 1 then
          pop_pair();
        end;

      else

        -- Header grant, Req first
        req_ok := egress_queue[REQ].count > 0 & !granted[REQ]
                  & outstanding[REQ] < limit[REQ]
                  & !(ONE_HEADER_A_CYCLE & headers > 0);
        rwd_ok := egress_queue[RWD].count > 0 & !granted[RWD] & pairs.count >= 2 & owed = 0
                  & outstanding[RWD] < limit[RWD]
                  & !(ONE_HEADER_A_CYCLE & headers > 0);
        if req_ok then
          send_downstream(position, REQ_HEADER, egress_queue[REQ].entry[0], 0);
          pop_egress(REQ);
          outstanding[REQ] := outstanding[REQ] + 1;
          granted[REQ] := true;
          headers := headers + 1;
          if rwd_ok then
            passed_over := true;
          end;
        elsif rwd_ok then
          send_downstream(position, RWD_HEADER, egress_queue[RWD].entry[0], 0);
          pop_egress(RWD);
          outstanding[RWD] := outstanding[RWD] + 1;
          granted[RWD] := true;
          headers := headers + 1;
          owed := 4;
          wait_flits := 0;
          passed_over := false;
        end;

      end;
    end;

    -- Flit end
    if second_beat then
      in_flit := false;
      if WAIT_BOUND > 0 then
        if passed_over & !granted[RWD] then
          if wait_flits < 16 then
            wait_flits := wait_flits + 1;
          end;
        elsif !granted[RWD] then
          wait_flits := 0;
        end;
      end;
      passed_over := false;
    end;
    second_beat := !second_beat;
  end;

  if WAIT_BOUND = 0 then
    passed_over := false;
  end;
end;

-- Ingress scheduler: data pairs first, then the RwD head, then the Req head. Pairs go first because
-- a pair needs both slots of its port, and a Req to that port every cycle would otherwise hold
-- off the data of an RwD whose header has already gone.

procedure schedule(var next_lane: array [0..LANES - 1] of Slot);
var
  used: array [Port] of 0..2;
  lanes_used: 0..LANES;
  header: Header;
begin
  undefine next_lane;
  used[0] := 0;
  used[1] := 0;
  lanes_used := 0;

  -- Data pairs
  for port: Port do
    if lines[port].count > 0 then
      for half: 0..1 do
        next_lane[lanes_used].slot_type := DATA;
        next_lane[lanes_used].port := port;
        next_lane[lanes_used].mark := lines[port].entry[0].mark;
        next_lane[lanes_used].index := 2 * lines[port].entry[0].next_pair + half;
        lanes_used := lanes_used + 1;
      end;
      used[port] := 2;
      if lines[port].entry[0].next_pair = 1 then
        pop_line(port);
      else
        lines[port].entry[0].next_pair := 1;
      end;
    end;
  end;

  -- RwD header; its data follow from the next cycle
  if ingress_queue[RWD].count > 0 then
    header := ingress_queue[RWD].entry[0];
    if egress_credit[header.port][RWD] > 0 & used[header.port] < 2 & lanes_used < LANES then
      egress_credit[header.port][RWD] := egress_credit[header.port][RWD] - 1;
      next_lane[lanes_used].slot_type := RWD_HEADER;
      next_lane[lanes_used].port := header.port;
      next_lane[lanes_used].mark := header.mark;
      next_lane[lanes_used].index := 0;
      lanes_used := lanes_used + 1;
      used[header.port] := used[header.port] + 1;
      if lines[header.port].count = RWD_DEPTH then
        error "scheduler line table overflow";
      end;
      lines[header.port].entry[lines[header.port].count].mark := header.mark;
      lines[header.port].entry[lines[header.port].count].next_pair := 0;
      lines[header.port].count := lines[header.port].count + 1;
      pop_header(RWD);
    end;
  end;

  -- Req header
  if ingress_queue[REQ].count > 0 then
    header := ingress_queue[REQ].entry[0];
    if egress_credit[header.port][REQ] > 0 & used[header.port] < 2 & lanes_used < LANES then
      egress_credit[header.port][REQ] := egress_credit[header.port][REQ] - 1;
      next_lane[lanes_used].slot_type := REQ_HEADER;
      next_lane[lanes_used].port := header.port;
      next_lane[lanes_used].mark := header.mark;
      next_lane[lanes_used].index := 0;
      lanes_used := lanes_used + 1;
      used[header.port] := used[header.port] + 1;
      pop_header(REQ);
    end;
  end;
end;

startstate "core reset"
begin
  undefine ingress_queue;
  undefine lines;
  undefine lane;
  undefine egress_queue;
  undefine pairs;
  for c: ClassType do
    ingress_queue[c].count := 0;
    egress_queue[c].count := 0;
    outstanding[c] := 0;
    held[c] := 0;
    for p: Port do
      egress_credit[p][c] := depth(c);
      credit_return[p][c] := false;
    end;
  end;
  for p: Port do
    lines[p].count := 0;
  end;
  limit[REQ] := 2;
  limit[RWD] := 1;
  pairs.count := 0;
  in_flit := false;
  second_beat := false;
  owed := 0;
  sink_pairs_due := 0;
  marked_out := false;
  ahead := 0;
  undefine marked_class;
  undefine downstream_mark;
  downstream_due := 0;
  wait_flits := 0;
  passed_over := false;
end;

-- One clock cycle. Arrivals: 0 for none, else a header for port (arrival - 1). The order mark goes
-- to the new Req (1) or the new RwD (2) for port 0. The sink at port 1 takes its lanes as they
-- come, so only port 0 is checked for order. The downstream device at port 0 and the sink at port 1
-- may each return one credit of each class.

ruleset req_arrival: 0..2; rwd_arrival: 0..2; marked: 0..2;
        downstream_req: boolean; downstream_rwd: boolean; sink_frees: boolean do
  rule "clock"
    (marked = 0 | (ORDER_MARKS & ((marked = 1 & req_arrival = 1) | (marked = 2 & rwd_arrival = 1))))
    & (PORT1_TRAFFIC | (req_arrival != 2 & rwd_arrival != 2 & !sink_frees))
    & (!downstream_req | outstanding[REQ] > 0)
    & (!downstream_rwd | outstanding[RWD] > 0)
    & (!sink_frees | held[REQ] > 0 | held[RWD] > 0)
  ==>
  var
    granted: array [ClassType] of boolean;
    next_lane: array [0..LANES - 1] of Slot;
    new_header: Header;
  begin
    -- Credits back at the ingress through the station
    for p: Port do
      for c: ClassType do
        if credit_return[p][c] then
          egress_credit[p][c] := egress_credit[p][c] + 1;
          credit_return[p][c] := false;
        end;
      end;
    end;

    -- Egress 0 arbitrates on last cycle's queues, then takes this cycle's lanes
    egress_arbiter(granted);
    for c: ClassType do
      credit_return[0][c] := granted[c];
    end;
    egress_input();

    -- Downstream credit returns at port 0
    if downstream_req then
      outstanding[REQ] := outstanding[REQ] - 1;
    end;
    if downstream_rwd then
      outstanding[RWD] := outstanding[RWD] - 1;
    end;

    -- Sink at port 1 frees one entry of each class, an RwD only with its data in
    if sink_frees then
      if held[REQ] > 0 then
        held[REQ] := held[REQ] - 1;
        credit_return[1][REQ] := true;
      end;
      if held[RWD] > 0 & sink_pairs_due <= 2 * (held[RWD] - 1) then
        held[RWD] := held[RWD] - 1;
        credit_return[1][RWD] := true;
      end;
    end;

    -- Scheduler fills the lane register
    schedule(next_lane);
    lane := next_lane;

    -- Arrivals from the unpacker, held off while the queue is full
    if req_arrival != 0 & ingress_queue[REQ].count < QUEUE_DEPTH then
      new_header.port := req_arrival - 1;
      new_header.mark := PLAIN;
      if marked = 1 then
        take_mark(REQ, new_header.mark);
      end;
      ingress_queue[REQ].entry[ingress_queue[REQ].count] := new_header;
      ingress_queue[REQ].count := ingress_queue[REQ].count + 1;
    end;
    if rwd_arrival != 0 & ingress_queue[RWD].count < QUEUE_DEPTH then
      new_header.port := rwd_arrival - 1;
      new_header.mark := PLAIN;
      if marked = 2 then
        take_mark(RWD, new_header.mark);
      end;
      ingress_queue[RWD].entry[ingress_queue[RWD].count] := new_header;
      ingress_queue[RWD].count := ingress_queue[RWD].count + 1;
    end;
  end;
endruleset;

-- Counts for the invariants

function lane_slots(port: Port; slot_type: SlotType): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for i: 0..LANES - 1 do
    if !isundefined(lane[i].slot_type) then
      if lane[i].port = port & lane[i].slot_type = slot_type then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function line_pairs(port: Port): 0..2 * RWD_DEPTH;
var
  n: 0..2 * RWD_DEPTH;
begin
  n := 0;
  for i: 0..RWD_DEPTH - 1 do
    if i < lines[port].count then
      n := n + 2 - lines[port].entry[i].next_pair;
    end;
  end;
  return n;
end;

function returning(port: Port; class: ClassType): 0..1;
begin
  return (credit_return[port][class] ? 1 : 0);
end;

-- Invariants

invariant "egress Req credits at port 0: ingress + lanes + queue + returning = depth"
  egress_credit[0][REQ] + lane_slots(0, REQ_HEADER) + egress_queue[REQ].count + returning(0, REQ) = REQ_DEPTH;

invariant "egress RwD credits at port 0: ingress + lanes + queue + returning = depth"
  egress_credit[0][RWD] + lane_slots(0, RWD_HEADER) + egress_queue[RWD].count + returning(0, RWD) = RWD_DEPTH;

invariant "egress credits at port 1: ingress + lanes + sink + returning = depth"
  forall c: ClassType do
    egress_credit[1][c]
    + lane_slots(1, (c = REQ ? REQ_HEADER : RWD_HEADER))
    + held[c] + returning(1, c) = depth(c)
  end;

invariant "data pairs for port 0 match the RwD headers that own them"
  line_pairs(0) + lane_slots(0, DATA) / 2 + pairs.count
  = 2 * (lane_slots(0, RWD_HEADER) + egress_queue[RWD].count) + (owed + 1) / 2;

invariant "at most two lanes a port and one header of each class a cycle"
  lane_slots(0, REQ_HEADER) + lane_slots(0, RWD_HEADER) + lane_slots(0, DATA) <= 2
  & lane_slots(1, REQ_HEADER) + lane_slots(1, RWD_HEADER) + lane_slots(1, DATA) <= 2
  & lane_slots(0, REQ_HEADER) + lane_slots(1, REQ_HEADER) <= 1
  & lane_slots(0, RWD_HEADER) + lane_slots(1, RWD_HEADER) <= 1;

invariant "a ready RwD is granted within the bound"
  WAIT_BOUND = 0 | wait_flits < WAIT_BOUND;

liveness "every message can leave"
  ingress_queue[REQ].count = 0 & ingress_queue[RWD].count = 0
  & egress_queue[REQ].count = 0 & egress_queue[RWD].count = 0
  & lines[0].count = 0 & lines[1].count = 0
  & pairs.count = 0 & owed = 0 & held[REQ] = 0 & held[RWD] = 0;
