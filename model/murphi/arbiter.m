-- The ingress scheduler and one egress arbiter, cycle by cycle. Each cycle the scheduler reads at
-- most one Req and one RwD header, sends data as aligned pairs of one line and fills four lanes, with
-- at most two slots for a port and only against that port's egress credits. The arbiter at port 0
-- fills the two positions of each flit beat from its queues and data buffer against downstream
-- credits, by the RTL's rules: an RwD may be granted in the header slot while earlier data are owed,
-- up to its bound. Port 1 is a sink that frees its entries at any time.
-- The model is cut down to finish in minutes. It has one ingress entry per class, two egress Req
-- entries (three in the order and starvation runs, enough for a Req every cycle), one egress RwD
-- entry, and one register stage for the lane register, crossbar station and egress input register.
-- Data are always complete at the ingress, and drops, resets and limit writes are left to the credit
-- model. Order marks and traffic to port 1 are checked in separate runs, because together they take
-- too long. The wait runs take the egress alone, fed at any time with headers and data pairs up to
-- three entries a class, so that data of earlier RwDs can stand owed at their bound.
-- An RwD's data count as ready as soon as its slots are in the egress. The data window's SRAM reads
-- and their two cycles of latency are left out, and so are the registered Req and credit flags.

const
  QUEUE_DEPTH: 1;
  REQ_DEPTH: 2;
  RWD_DEPTH: 1;
  PAIRS: 4;
  LANES: 4;

  -- The architecture's single grant a cycle against the interface's one header of each class.
  ONE_HEADER_A_CYCLE: false;

  -- Flits in which a ready RwD may be passed over since the last RwD grant; 0 leaves it unchecked.
  WAIT_BOUND: 0;

  -- The late change: after 16 such flits the RwD takes the next header position ahead of Req.
  LATE_CHANGE: false;
  WAIT_LIMIT: 16;

  -- Egress flit mode, downstream limits, and the egress alone with its inputs free
  FLIT_256: false;
  REQ_LIMIT: 2;
  RWD_LIMIT: 1;
  EGRESS_ALONE: false;

  -- Data slots that may stand owed to earlier RwDs when an RwD is granted
  OWED_LIMIT: 8;
  OWED_MAX: 12;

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
  beat: 0..7;
  owed: 0..OWED_MAX;
  data_ready: boolean;
  arrival_half: 0..1;
  limit: array [ClassType] of 1..REQ_LIMIT + RWD_LIMIT;
  outstanding: array [ClassType] of 0..REQ_LIMIT + RWD_LIMIT;

  -- Sink at port 1
  held: array [ClassType] of 0..REQ_DEPTH;
  sink_pairs_due: 0..2 * REQ_DEPTH;

  -- Ghost checks: order marks, data after header downstream, RwD waiting time
  marked_out: boolean;
  ahead: 0..REQ_DEPTH + 2;
  marked_class: ClassType;
  downstream_lines: array [0..2] of Line;
  downstream_left: array [0..2] of 0..4;
  downstream_count: 0..3;
  wait_flits: 0..WAIT_LIMIT + 1;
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

-- Egress alone: a header of each class against the ingress's egress credits, and a data pair for
-- an RwD already queued or granted, at any cycle

procedure egress_alone_input(req: boolean; rwd: boolean; pair: boolean);
begin
  if pair & 2 * pairs.count - owed % 2 + 2 <= owed + 4 * egress_queue[RWD].count then
    if pairs.count = PAIRS then
      error "egress data buffer overflow";
    end;
    pairs.entry[pairs.count].mark := PLAIN;
    pairs.entry[pairs.count].first := 2 * arrival_half;
    pairs.count := pairs.count + 1;
    arrival_half := 1 - arrival_half;
  end;
  if req & egress_credit[0][REQ] > 0 then
    egress_credit[0][REQ] := egress_credit[0][REQ] - 1;
    push_egress(REQ, PLAIN);
  end;
  if rwd & egress_credit[0][RWD] > 0 then
    egress_credit[0][RWD] := egress_credit[0][RWD] - 1;
    push_egress(RWD, PLAIN);
  end;
end;

-- Egress arbiter: one flit beat of two positions

procedure send_downstream(position: 0..15; slot_type: SlotType; mark: Mark; index: DataIndex);
begin
  switch slot_type
  case REQ_HEADER:
    receive(REQ, mark);
  case RWD_HEADER:
    if downstream_count = 3 then
      error "RwD header sent with the data of three RwDs owed";
    end;
    receive(RWD, mark);
    downstream_lines[downstream_count].mark := mark;
    downstream_lines[downstream_count].next_pair := 0;
    downstream_left[downstream_count] := 4;
    downstream_count := downstream_count + 1;
  case DATA:
    if !FLIT_256 & position = 0 then
      error "data slot in the header slot";
    end;
    if downstream_count = 0 then
      error "data slot with no RwD header before it";
    end;
    if mark != downstream_lines[0].mark | index != 4 - downstream_left[0] then
      error "data slot out of order or with another header";
    end;
    downstream_left[0] := downstream_left[0] - 1;
    if downstream_left[0] = 0 then
      for i: 0..1 do
        downstream_lines[i] := downstream_lines[i + 1];
        downstream_left[i] := downstream_left[i + 1];
      end;
      downstream_count := downstream_count - 1;
      undefine downstream_lines[2];
      downstream_left[2] := 0;
    end;
  end;
end;

procedure send_data(position: 0..15);
begin
  -- An even count owed starts a pair
  send_downstream(position, DATA, pairs.entry[0].mark, pairs.entry[0].first + (owed % 2 = 0 ? 0 : 1));
  if owed % 2 = 1 then
    pop_pair();
  end;
  owed := owed - 1;
end;

procedure grant_header(class: ClassType; position: 0..15);
begin
  send_downstream(position, (class = REQ ? REQ_HEADER : RWD_HEADER), egress_queue[class].entry[0], 0);
  pop_egress(class);
  outstanding[class] := outstanding[class] + 1;
end;

-- One beat of two positions, as the RTL's arbiter fills it. A flit also starts for data still owed,
-- or the last data slots of an RwD whose data run into the next flit would wait for the next header.
procedure egress_arbiter(var granted: array [ClassType] of boolean);
var
  req_ready: boolean;
  rwd_ready: boolean;
  rwd_first: boolean;
  header_slot: boolean;
  last_empty: boolean;
  early_open: boolean;
  early_data: boolean;
  data_left: boolean;
  late_open: boolean;
  early_req: boolean;
  early_rwd: boolean;
  late_req: boolean;
  late_rwd: boolean;
  late_data: boolean;
  flit_end: boolean;
  owed_before: 0..OWED_MAX;
begin
  granted[REQ] := false;
  granted[RWD] := false;

  req_ready := egress_queue[REQ].count > 0 & outstanding[REQ] < limit[REQ];
  rwd_ready := egress_queue[RWD].count > 0 & outstanding[RWD] < limit[RWD] & data_ready;
  if !(beat != 0 | owed != 0 | req_ready | rwd_ready) then
    data_ready := true;
    if WAIT_BOUND = 0 then
      passed_over := false;
    end;
    return;
  end;

  -- Positions of this beat
  header_slot := !FLIT_256 & beat = 0;
  last_empty := FLIT_256 & beat = 7;
  early_open := header_slot | owed = 0;
  early_data := !header_slot & owed != 0;
  data_left := (header_slot ? owed != 0 : owed > 1);
  late_open := !last_empty & !data_left;

  -- Req first, unless the RwD has waited its limit
  rwd_first := LATE_CHANGE & rwd_ready & wait_flits >= WAIT_LIMIT;
  early_req := early_open & req_ready & !rwd_first;
  early_rwd := early_open & rwd_ready & (!req_ready | rwd_first);
  late_req := late_open & req_ready & !early_req & !rwd_first
              & !(ONE_HEADER_A_CYCLE & early_rwd);
  late_rwd := late_open & rwd_ready & !early_rwd & !late_req
              & !(ONE_HEADER_A_CYCLE & early_req);
  late_data := !last_empty & (data_left | early_rwd);

  -- Early position
  owed_before := owed;
  if early_req then
    grant_header(REQ, 2 * beat);
  elsif early_rwd then
    grant_header(RWD, 2 * beat);
  elsif early_data then
    send_data(2 * beat);
  end;
  if early_rwd then
    owed := owed + 4;
  end;

  -- Late position
  if late_req then
    grant_header(REQ, 2 * beat + 1);
  elsif late_rwd then
    grant_header(RWD, 2 * beat + 1);
    owed := owed + 4;
  elsif late_data then
    send_data(2 * beat + 1);
  end;

  granted[REQ] := early_req | late_req;
  granted[RWD] := early_rwd | late_rwd;

  -- Readiness of the next RwD's data, from the owed count before this beat
  data_ready := (granted[RWD] ? owed_before <= OWED_LIMIT - 4 : owed_before <= OWED_LIMIT);

  -- Wait, counted as the late change counts it
  flit_end := beat = (FLIT_256 ? 7 : 1);
  if granted[RWD] then
    wait_flits := 0;
    passed_over := false;
  elsif flit_end then
    if (passed_over | rwd_ready) & wait_flits <= WAIT_LIMIT then
      wait_flits := wait_flits + 1;
    end;
    passed_over := false;
  elsif rwd_ready then
    passed_over := true;
  end;

  beat := (flit_end ? 0 : beat + 1);
  if WAIT_BOUND = 0 then
    wait_flits := 0;
    passed_over := false;
  end;
end;

-- Data of the RwD at the queue head, after this cycle's writes, beyond those owed
function head_data_present(): boolean;
begin
  return 2 * pairs.count >= owed + 4 + (owed % 2 = 1 ? 1 : 0);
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
  limit[REQ] := REQ_LIMIT;
  limit[RWD] := RWD_LIMIT;
  pairs.count := 0;
  beat := 0;
  owed := 0;
  data_ready := false;
  arrival_half := 0;
  sink_pairs_due := 0;
  marked_out := false;
  ahead := 0;
  undefine marked_class;
  undefine downstream_lines;
  for i: 0..2 do
    downstream_left[i] := 0;
  end;
  downstream_count := 0;
  wait_flits := 0;
  passed_over := false;
end;

-- One clock cycle. Arrivals: 0 for none, else a header for port (arrival - 1). The order mark goes
-- to the new Req (1) or the new RwD (2) for port 0. The sink at port 1 takes its lanes as they
-- come, so only port 0 is checked for order. The downstream device at port 0 and the sink at port 1
-- may each return one credit of each class.

ruleset req_arrival: 0..2; rwd_arrival: 0..2; marked: 0..2; pair_arrival: boolean;
        downstream_req: boolean; downstream_rwd: boolean; sink_frees: boolean do
  rule "clock"
    (marked = 0 | (ORDER_MARKS & ((marked = 1 & req_arrival = 1) | (marked = 2 & rwd_arrival = 1))))
    & (PORT1_TRAFFIC | (req_arrival != 2 & rwd_arrival != 2 & !sink_frees))
    & (EGRESS_ALONE | !pair_arrival)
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
    if EGRESS_ALONE then
      egress_alone_input(req_arrival = 1, rwd_arrival = 1, pair_arrival);
    else
      egress_input();
    end;
    data_ready := data_ready & head_data_present();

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
    if !EGRESS_ALONE then
      schedule(next_lane);
      lane := next_lane;
    end;

    -- Arrivals from the unpacker, held off while the queue is full
    if !EGRESS_ALONE & req_arrival != 0 & ingress_queue[REQ].count < QUEUE_DEPTH then
      new_header.port := req_arrival - 1;
      new_header.mark := PLAIN;
      if marked = 1 then
        take_mark(REQ, new_header.mark);
      end;
      ingress_queue[REQ].entry[ingress_queue[REQ].count] := new_header;
      ingress_queue[REQ].count := ingress_queue[REQ].count + 1;
    end;
    if !EGRESS_ALONE & rwd_arrival != 0 & ingress_queue[RWD].count < QUEUE_DEPTH then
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
  EGRESS_ALONE
  | line_pairs(0) + lane_slots(0, DATA) / 2 + pairs.count
    = 2 * (lane_slots(0, RWD_HEADER) + egress_queue[RWD].count) + (owed + 1) / 2;

invariant "data owed downstream equal the data owed by the arbiter"
  downstream_left[0] + downstream_left[1] + downstream_left[2] = owed;

invariant "at most two lanes a port and one header of each class a cycle"
  lane_slots(0, REQ_HEADER) + lane_slots(0, RWD_HEADER) + lane_slots(0, DATA) <= 2
  & lane_slots(1, REQ_HEADER) + lane_slots(1, RWD_HEADER) + lane_slots(1, DATA) <= 2
  & lane_slots(0, REQ_HEADER) + lane_slots(1, REQ_HEADER) <= 1
  & lane_slots(0, RWD_HEADER) + lane_slots(1, RWD_HEADER) <= 1;

invariant "a ready RwD is granted within the bound"
  WAIT_BOUND = 0 | wait_flits <= WAIT_BOUND;

liveness "every message can leave"
  ingress_queue[REQ].count = 0 & ingress_queue[RWD].count = 0
  & egress_queue[REQ].count = 0 & egress_queue[RWD].count = 0
  & lines[0].count = 0 & lines[1].count = 0
  & pairs.count = 0 & owed = 0 & held[REQ] = 0 & held[RWD] = 0;
