// Lane rules at the four doors of m2s_ingress under random traffic, one run for each +seed=N
module ingress_lanes_tb;

  localparam int PORTS = 4;
  localparam int LANES = 4;
  localparam logic [1:0] TYPE_EMPTY = 2'd0;
  localparam logic [1:0] TYPE_REQ = 2'd1;
  localparam logic [1:0] TYPE_RWD = 2'd2;
  localparam logic [1:0] TYPE_DATA = 2'd3;
  localparam int CLASS_REQ = 0;
  localparam int CLASS_RWD = 1;
  localparam int POOL_REQ = 32;
  localparam int POOL_RWD = 32;
  localparam int POOL_DATA = 64;
  localparam int LINK_CREDITS = 6;
  localparam int TRAFFIC_CYCLES = 1500;

  // Ports of the design
  logic clk;
  logic rst_sync_n;
  logic port_enable;
  logic lnk_valid;
  logic [511:0] lnk_data;
  logic [7:0] lnk_slot_type;
  logic lnk_flit_start;
  wire lnk_credit;
  wire [7:0] door_type [PORTS];
  wire [3:0] door_hit [PORTS];
  wire [511:0] door_data [PORTS];
  logic [3:0] egr_crd_req;
  logic [3:0] egr_crd_rwd;
  wire deq_req;
  wire deq_rwd;
  wire deq_data;
  wire drop_valid;
  wire drop_class;
  wire [3:0] drop_opcode;
  wire [15:0] drop_tag;
  wire [3:0] drop_ldid;
  logic csr_sel;
  logic csr_write;
  logic [8:2] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0] csr_wstrb;
  wire [31:0] csr_rdata;
  logic [11:0] scan_in;
  wire [11:0] scan_out;
  logic scan_en;
  logic test_mode;

  m2s_ingress dut (
    .clk(clk),
    .rst_sync_n(rst_sync_n),
    .port_enable(port_enable),
    .lnk_valid(lnk_valid),
    .lnk_data(lnk_data),
    .lnk_slot_type(lnk_slot_type),
    .lnk_flit_start(lnk_flit_start),
    .lnk_credit(lnk_credit),
    .door0_lane_type(door_type[0]),
    .door0_lane_hit(door_hit[0]),
    .door0_lane_data(door_data[0]),
    .door1_lane_type(door_type[1]),
    .door1_lane_hit(door_hit[1]),
    .door1_lane_data(door_data[1]),
    .door2_lane_type(door_type[2]),
    .door2_lane_hit(door_hit[2]),
    .door2_lane_data(door_data[2]),
    .door3_lane_type(door_type[3]),
    .door3_lane_hit(door_hit[3]),
    .door3_lane_data(door_data[3]),
    .egr_crd_req(egr_crd_req),
    .egr_crd_rwd(egr_crd_rwd),
    .deq_req(deq_req),
    .deq_rwd(deq_rwd),
    .deq_data(deq_data),
    .drop_valid(drop_valid),
    .drop_class(drop_class),
    .drop_opcode(drop_opcode),
    .drop_tag(drop_tag),
    .drop_ldid(drop_ldid),
    .csr_sel(csr_sel),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_wstrb(csr_wstrb),
    .csr_rdata(csr_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  real period_ns;
  longint seed;
  longint edge_number;
  int errors;
  bit checking;
  bit traffic_on;

  // Deterministic generator (xorshift64)
  logic [63:0] prng_state;

  function automatic logic [63:0] random64();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("edge %0d: %s", edge_number, message);
  endfunction

  // Link layer and host credits
  int link_credits;
  int link_credits_next;
  int host_req_credits;
  int host_rwd_credits;
  int host_data_credits;
  logic [15:0] next_tag;
  int data_owed_port[$];
  longint headers_sent[2];
  longint data_sent;

  // Expected lanes, per port and class (index 2*port+class), and returns of the egress
  logic [15:0] expected_tag[2 * PORTS][$];
  logic [127:0] expected_data[PORTS][$];
  longint return_edge[2 * PORTS][$];
  longint headers_seen[2];
  longint data_seen[PORTS];
  longint dequeued[3];

  // Clock
  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  // Window 0 over host addresses 0x010 to 0x01F in bits 51:28, four ways at 256 B over ports 0 to 3
  localparam logic [23:0] WINDOW_BASE = 24'h010;
  localparam logic [23:0] WINDOW_SIZE = 24'd16;
  localparam logic [31:0] WINDOW_CTRL = 32'h0000_E405;

  function automatic logic [127:0] new_header(int message_class, int port);
    logic [51:0] address;
    logic [63:0] fields;
    logic [127:0] slot;
    fields = random64();
    address = {WINDOW_BASE + 24'(random_below(int'(WINDOW_SIZE))), 18'(random64()), 2'(port), 2'(random64()), 6'h00};
    slot = '0;
    slot[10:0] = fields[10:0];
    slot[26:11] = next_tag;
    slot[72:27] = address[51:6];
    slot[79:73] = fields[17:11];
    expected_tag[2 * port + message_class].push_back(next_tag);
    next_tag++;
    headers_sent[message_class]++;
    return slot;
  endfunction

  // One 68-byte beat: a header or nothing in slot 0, owed data or headers in slots 1 to 3. Owed data are still sent
  // once new headers stop.
  function automatic void drive_link();
    lnk_valid = 0;
    lnk_data = '0;
    lnk_slot_type = '0;
    lnk_flit_start = 0;
    if ((!traffic_on && data_owed_port.size() == 0) || link_credits == 0 || !chance(85)) begin
      return;
    end
    link_credits--;
    lnk_valid = 1;
    for (int s = 0; s < 4; s++) begin
      int port;
      port = random_below(PORTS);
      if (s > 0 && data_owed_port.size() > 0 && chance(70)) begin
        logic [127:0] payload;
        int owner;
        payload = {random64(), random64()};
        owner = data_owed_port.pop_front();
        expected_data[owner].push_back(payload);
        data_sent++;
        lnk_slot_type[2*s+:2] = TYPE_DATA;
        lnk_data[128*s+:128] = payload;
      end else if (traffic_on && chance(40) && host_req_credits > 0) begin
        host_req_credits--;
        lnk_slot_type[2*s+:2] = TYPE_REQ;
        lnk_data[128*s+:128] = new_header(CLASS_REQ, port);
      end else if (traffic_on && chance(40) && host_rwd_credits > 0 && host_data_credits > 0) begin
        host_rwd_credits--;
        host_data_credits--;
        lnk_slot_type[2*s+:2] = TYPE_RWD;
        lnk_data[128*s+:128] = new_header(CLASS_RWD, port);
        for (int i = 0; i < 4; i++) begin
          data_owed_port.push_back(port);
        end
      end
    end
  endfunction

  // Egress header entries freed in order, one per class and port a cycle
  function automatic void drive_returns();
    egr_crd_req = '0;
    egr_crd_rwd = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (return_edge[2 * k].size() > 0 && return_edge[2 * k][0] <= edge_number) begin
        void'(return_edge[2 * k].pop_front());
        egr_crd_req[k] = 1;
      end
      if (return_edge[2 * k + 1].size() > 0 && return_edge[2 * k + 1][0] <= edge_number) begin
        void'(return_edge[2 * k + 1].pop_front());
        egr_crd_rwd[k] = 1;
      end
    end
  endfunction

  // Data of each lane at the last sample, which an empty lane keeps
  logic [127:0] lane_last[LANES];
  bit lane_last_seen;

  // Lanes: identical copies at the four doors, a slot on a lane for exactly one port, at most two lanes and one header
  // of each class a port, the headers and data of each port in their order, and an empty lane's data unchanged
  function automatic void check_lanes();
    int lanes_used[PORTS];
    int headers[PORTS][2];
    for (int k = 1; k < PORTS; k++) begin
      if (door_type[k] != door_type[0] || door_data[k] != door_data[0]) begin
        fail($sformatf("door %0d lanes differ from door 0", k));
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      lanes_used[k] = 0;
      headers[k][CLASS_REQ] = 0;
      headers[k][CLASS_RWD] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] slot_type;
      logic [3:0] hits;
      logic [127:0] slot;
      int port;
      slot_type = door_type[0][2*lane+:2];
      slot = door_data[0][128*lane+:128];
      for (int k = 0; k < PORTS; k++) begin
        hits[k] = door_hit[k][lane];
      end
      if (slot_type == TYPE_EMPTY) begin
        if (hits != 0) begin
          fail($sformatf("lane %0d empty with hit bits %b", lane, hits));
        end
        if (lane_last_seen && slot != lane_last[lane]) begin
          fail($sformatf("lane %0d empty with data changed from %032h to %032h", lane, lane_last[lane], slot));
        end
        continue;
      end
      if (!$onehot(hits)) begin
        fail($sformatf("lane %0d of type %0d with hit bits %b", lane, slot_type, hits));
        continue;
      end
      port = $clog2(int'(hits));
      lanes_used[port]++;
      if (slot_type == TYPE_DATA) begin
        if (expected_data[port].size() == 0) begin
          fail($sformatf("lane %0d: data slot for port %0d that the link never sent", lane, port));
        end else if (slot != expected_data[port].pop_front()) begin
          fail($sformatf("lane %0d: data slot %0d for port %0d out of order", lane, data_seen[port], port));
        end
        data_seen[port]++;
      end else begin
        int message_class;
        int index;
        message_class = slot_type == TYPE_REQ ? CLASS_REQ : CLASS_RWD;
        index = 2 * port + message_class;
        headers[port][message_class]++;
        headers_seen[message_class]++;
        if (expected_tag[index].size() == 0) begin
          fail($sformatf("lane %0d: header tag 0x%04h for port %0d that the link never sent", lane, slot[26:11], port));
        end else if (slot[26:11] != expected_tag[index].pop_front()) begin
          fail($sformatf("lane %0d: header tag 0x%04h for port %0d out of order", lane, slot[26:11], port));
        end
        return_edge[index].push_back(edge_number + 1 + longint'(random_below(8)));
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_last[lane] = door_data[0][128*lane+:128];
    end
    lane_last_seen = 1;
    for (int k = 0; k < PORTS; k++) begin
      if (lanes_used[k] > 2 || headers[k][CLASS_REQ] > 1 || headers[k][CLASS_RWD] > 1) begin
        fail($sformatf("port %0d: %0d lanes, %0d Req and %0d RwD headers in one cycle", k, lanes_used[k],
                       headers[k][CLASS_REQ], headers[k][CLASS_RWD]));
      end
    end
  endfunction

  function automatic void sample();
    link_credits += link_credits_next;
    link_credits_next = 0;
    if (!checking) begin
      return;
    end
    check_lanes();
    if (lnk_credit) begin
      link_credits_next = 1;
      if (link_credits + 1 > LINK_CREDITS) begin
        fail("link credit beyond the six beats that the ingress holds");
      end
    end
    if (drop_valid) begin
      fail($sformatf("drop record for tag 0x%04h, but every request hits window 0", drop_tag));
    end
    if (deq_req) begin
      host_req_credits++;
      dequeued[0]++;
    end
    if (deq_rwd) begin
      host_rwd_credits++;
      dequeued[1]++;
    end
    if (deq_data) begin
      host_data_credits++;
      dequeued[2]++;
    end
  endfunction

  // Cycle loop: sample just after the falling edge, then drive for the next rising edge
  initial begin
    forever begin
      @(negedge clk);
      edge_number++;
      sample();
      drive_link();
      drive_returns();
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic csr_write_word(logic [11:0] address, logic [31:0] data);
    @(negedge clk);
    csr_sel = 1;
    csr_write = 1;
    csr_addr = address[8:2];
    csr_wdata = data;
    csr_wstrb = 4'hF;
    @(negedge clk);
    csr_sel = 0;
    csr_write = 0;
  endtask

  function automatic bit drained();
    for (int i = 0; i < 2 * PORTS; i++) begin
      if (expected_tag[i].size() > 0) begin
        return 0;
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      if (expected_data[k].size() > 0) begin
        return 0;
      end
    end
    return data_owed_port.size() == 0;
  endfunction

  // Watchdog
  initial begin
    wait (edge_number >= 20000);
    $error("watchdog: run still going at edge %0d", edge_number);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int waited;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    edge_number = 0;
    errors = 0;
    checking = 0;
    lane_last_seen = 0;
    traffic_on = 0;
    link_credits = 0;
    link_credits_next = 0;
    host_req_credits = 0;
    host_rwd_credits = 0;
    host_data_credits = 0;
    next_tag = 16'(random64());
    data_sent = 0;
    for (int c = 0; c < 2; c++) begin
      headers_sent[c] = 0;
      headers_seen[c] = 0;
    end
    for (int k = 0; k < PORTS; k++) begin
      data_seen[k] = 0;
    end
    for (int i = 0; i < 3; i++) begin
      dequeued[i] = 0;
    end

    // Inputs at reset
    rst_sync_n = 0;
    port_enable = 0;
    lnk_valid = 0;
    lnk_data = '0;
    lnk_slot_type = '0;
    lnk_flit_start = 0;
    egr_crd_req = '0;
    egr_crd_rwd = '0;
    csr_sel = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
    csr_wstrb = '0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    wait_cycles(8);
    rst_sync_n = 1;
    wait_cycles(1);
    checking = 1;

    // Window 0, then enable with the host's whole pool
    csr_write_word(12'h100, 32'(WINDOW_BASE));
    csr_write_word(12'h104, 32'(WINDOW_SIZE));
    csr_write_word(12'h108, 32'h0000_0001);
    csr_write_word(12'h10C, WINDOW_CTRL);
    wait_cycles(4);
    host_req_credits = POOL_REQ;
    host_rwd_credits = POOL_RWD;
    host_data_credits = POOL_DATA;
    port_enable = 1;
    traffic_on = 1;
    wait_cycles(TRAFFIC_CYCLES);

    // Drain
    traffic_on = 0;
    waited = 0;
    while (!drained() && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(20);
    if (!drained()) begin
      fail("lanes still owe headers or data after the drain");
    end
    if (host_req_credits != POOL_REQ || host_rwd_credits != POOL_RWD || host_data_credits != POOL_DATA) begin
      fail($sformatf("host credits %0d Req, %0d RwD, %0d data lines after the drain", host_req_credits, host_rwd_credits,
                     host_data_credits));
    end
    if (headers_sent[CLASS_REQ] < 100 || headers_sent[CLASS_RWD] < 100) begin
      fail("too little traffic to judge the lanes");
    end
    $display("seed %0d: %0d Req and %0d RwD headers, %0d data slots sent; %0d and %0d headers seen on the lanes", seed,
             headers_sent[CLASS_REQ], headers_sent[CLASS_RWD], data_sent, headers_seen[CLASS_REQ],
             headers_seen[CLASS_RWD]);
    $display("dequeues %0d Req, %0d RwD, %0d data lines; %0d errors", dequeued[0], dequeued[1], dequeued[2], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
