// Self-checking testbench of m2s_port, one run for each +test=NAME
module m2s_tb;

  import m2s_model_pkg::*;
  import m2s_tb_pkg::*;

  // Ports of the design
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  logic lnk_valid;
  logic [511:0] lnk_data;
  logic [7:0] lnk_slot_type;
  logic lnk_flit_start;
  wire lnk_credit;

  wire [2:0] crd_req_count;
  wire [2:0] crd_rwd_count;
  wire [2:0] crd_data_count;
  wire crd_drop_valid;
  wire crd_drop_class;
  wire [3:0] crd_drop_opcode;
  wire [15:0] crd_drop_tag;
  wire [3:0] crd_drop_ldid;

  wire dn_valid [PORTS];
  wire [255:0] dn_data [PORTS];
  wire [3:0] dn_slot_type [PORTS];
  wire dn_flit_start [PORTS];
  logic dn_crd_req [PORTS];
  logic dn_crd_rwd [PORTS];

  logic axi_awvalid;
  wire axi_awready;
  logic [11:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [11:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  logic [39:0] scan_in;
  wire [39:0] scan_out;
  logic scan_en;
  logic test_mode;

  m2s_port dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .lnk_valid(lnk_valid),
    .lnk_data(lnk_data),
    .lnk_slot_type(lnk_slot_type),
    .lnk_flit_start(lnk_flit_start),
    .lnk_credit(lnk_credit),
    .crd_req_count(crd_req_count),
    .crd_rwd_count(crd_rwd_count),
    .crd_data_count(crd_data_count),
    .crd_drop_valid(crd_drop_valid),
    .crd_drop_class(crd_drop_class),
    .crd_drop_opcode(crd_drop_opcode),
    .crd_drop_tag(crd_drop_tag),
    .crd_drop_ldid(crd_drop_ldid),
    .dn0_valid(dn_valid[0]),
    .dn0_data(dn_data[0]),
    .dn0_slot_type(dn_slot_type[0]),
    .dn0_flit_start(dn_flit_start[0]),
    .dn0_crd_req(dn_crd_req[0]),
    .dn0_crd_rwd(dn_crd_rwd[0]),
    .dn1_valid(dn_valid[1]),
    .dn1_data(dn_data[1]),
    .dn1_slot_type(dn_slot_type[1]),
    .dn1_flit_start(dn_flit_start[1]),
    .dn1_crd_req(dn_crd_req[1]),
    .dn1_crd_rwd(dn_crd_rwd[1]),
    .dn2_valid(dn_valid[2]),
    .dn2_data(dn_data[2]),
    .dn2_slot_type(dn_slot_type[2]),
    .dn2_flit_start(dn_flit_start[2]),
    .dn2_crd_req(dn_crd_req[2]),
    .dn2_crd_rwd(dn_crd_rwd[2]),
    .dn3_valid(dn_valid[3]),
    .dn3_data(dn_data[3]),
    .dn3_slot_type(dn_slot_type[3]),
    .dn3_flit_start(dn_flit_start[3]),
    .dn3_crd_req(dn_crd_req[3]),
    .dn3_crd_rwd(dn_crd_rwd[3]),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Run control
  localparam int TRAFFIC_LIST = 0;
  localparam int TRAFFIC_BLOCKS = 1;
  localparam int TRAFFIC_RANDOM = 2;

  localparam int AXI_IDLE = 0;
  localparam int AXI_ADDRESS = 1;
  localparam int AXI_RESPONSE = 2;

  // aclk checks of the AXI4-Lite slave around a reset start 2 * RESET_GRACE edges after it is applied
  localparam int RESET_GRACE = 5;
  // The clk outputs launched from the fourth edge that samples rst_n low (N+3) are quiet. They are sampled in the cycle
  // of the next edge, so the quiet check starts CORE_QUIET_EDGE edges after N (interface specification, Resets).
  localparam int CORE_QUIET_EDGE = 4;

  real period_ns;
  string test_name;
  longint seed;
  longint watchdog_cycles;
  int errors;
  longint edge_number;
  event cycle_done;
  m2s_model model;

  // Deterministic generator (xorshift64)
  logic [63:0] prng_state;

  function automatic logic [63:0] random64();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 7);
    prng_state = prng_state ^ (prng_state << 17);
    return prng_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random64(), random64()};
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("edge %0d: %s", edge_number, message);
  endfunction

  // Link layer and host credits
  bit link_slow;
  bit link_random_latency;
  longint link_credit_ready[$];
  int link_beat_in_flit;
  bit junk;
  int host_req_credits;
  int host_rwd_credits;
  int host_data_credits;
  longint owed_req;
  longint owed_rwd;
  longint owed_data;
  longint returned_req;
  longint returned_rwd;
  longint returned_data;
  bit enable_seen;
  longint packer_ready[$];
  int packer_class[$];
  int packer_delay_min;
  int packer_delay_max;

  // Traffic generator
  bit traffic_on;
  bit hold_headers;
  int traffic_kind;
  int empty_percent;
  int data_first_percent;
  int format_error_percent;
  int error_beats;
  int req_percent;
  int miss_percent;
  int cut_flit_percent;
  int long_flit_percent;
  bit header_spread;
  int data_lag_min;
  int data_lag_max;
  int beat_headers[2];
  int block_window;
  int block_port_a;
  int block_port_b;
  int traffic_windows[$];
  int traffic_ports[$];
  logic [15:0] next_tag;
  longint next_sequence;
  m2s_message pending_source[$];
  m2s_message data_owed[$];
  longint headers_sent;
  longint beats_sent;

  // Reference queues, per port and class (index 2*port+class), and drops per class
  m2s_message expected_queue[2 * PORTS][$];
  m2s_message drop_queue[2][$];

  // Downstream ports
  bit dn_mode[PORTS];
  bit dn_in_flit[PORTS];
  int dn_beat[PORTS];
  m2s_message dn_pending[PORTS][$];
  int dn_req_received[PORTS];
  int dn_rwd_received[PORTS];
  int dn_req_returned[PORTS];
  int dn_rwd_returned[PORTS];
  int dn_req_returned_before[PORTS];
  int dn_rwd_returned_before[PORTS];
  longint dn_req_return_ready[PORTS][$];
  longint dn_rwd_return_ready[PORTS][$];
  bit dn_hold[PORTS];
  int dn_delay_min;
  int dn_delay_max;
  int req_limit_check[PORTS];
  int rwd_limit_check[PORTS];
  longint dn_position[PORTS];
  longint dn_last_req_position[PORTS];
  longint dn_last_rwd_position[PORTS];
  longint dn_flits[PORTS];
  int dn_max_req_outstanding[PORTS];
  int dn_max_rwd_outstanding[PORTS];
  bit reset_credit_noise;
  bit dn_req_always[PORTS];
  bit dn_rwd_always[PORTS];
  int dn_slot_position;
  bit dn_flit_req_first[PORTS];
  bit dn_previous_flit_req_first[PORTS];
  int dn_last_rwd_flit_position[PORTS];
  bit dn_last_rwd_after_req_flit[PORTS];
  int spurious_returns;

  // RwD wait at each port, in flits in which an RwD was ready and none was granted, since the last RwD grant
  m2s_message rwd_dequeue_order[$];
  int rwd_pool_left;
  int rwd_wait_flits[PORTS];
  bit rwd_wait_passed[PORTS];
  int rwd_wait_longest[PORTS];
  int rwd_wait_run_longest;
  bit rwd_owed_ok[PORTS];

  // Measurements
  bit measure_in;
  longint measured_in_slots;
  longint measured_in_cycles;
  longint measured_in_flits;
  longint measured_in_beats;
  bit measure_out[PORTS];
  longint measured_out_slots[PORTS];
  longint measured_out_cycles[PORTS];
  longint measured_out_flits[PORTS];
  longint measured_out_valid[PORTS];
  longint measured_out_empty_header[PORTS];
  longint measured_out_empty_generic[PORTS];
  int last_read_latency;
  longint ambiguous_headers;
  longint crd_req_launch_edges[$];

  // Resets
  bit core_reset_active;
  longint core_reset_edge;
  bit axi_reset_active;
  longint axi_reset_edge;

  // AXI4-Lite master
  int write_state;
  int read_state;
  axi_transaction write_queue[$];
  axi_transaction read_queue[$];
  axi_transaction write_current;
  axi_transaction read_current;
  bit previous_bvalid_waiting;
  bit previous_rvalid_waiting;

  // Clocks
  initial begin
    clk = 0;
    aclk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      aclk = !aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // Cycle loop: drive just after the falling edge, sample a quarter period later
  initial begin
    wait (model != null);
    forever begin
      @(negedge clk);
      edge_number++;
      drive_step();
      #(period_ns / 4.0);
      sample_step();
      ->cycle_done;
    end
  end

  function automatic bit aclk_edge_next();
    return aclk == 1'b0;
  endfunction

  // Address helpers
  function automatic logic [51:0] address_in_window(int n, int port);
    logic [51:0] address;
    logic [23:0] upper;
    logic [31:0] ctrl;
    int ways_bits;
    int low_bits;
    int choices[$];
    upper = model.active_base[n] + 24'(random_below(int'(model.active_size[n])));
    address = {upper, 28'(random64()) & 28'hFFF_FFC0};
    ctrl = model.active_ctrl[n];
    ways_bits = int'(ctrl[2:1]);
    low_bits = 8 + int'(ctrl[6:4]);
    if (port >= 0 && ways_bits < 3) begin
      for (int s = 0; s < (1 << ways_bits); s++) begin
        if (int'(ctrl[8 + 2 * s +: 2]) == port) begin
          choices.push_back(s);
        end
      end
      if (choices.size() > 0) begin
        for (int b = 0; b < ways_bits; b++) begin
          address[low_bits + b] = 1'((choices[random_below(choices.size())] >> b) & 1);
        end
      end
    end
    return address;
  endfunction

  function automatic logic [51:0] address_missing();
    logic [51:0] address;
    int port;
    logic [51:0] device_address;
    for (int attempt = 0; attempt < 64; attempt++) begin
      address = 52'(random64()) & 52'hF_FFFF_FFFF_FFC0;
      model.decode(address, port, device_address);
      if (port < 0) begin
        return address;
      end
    end
    return address;
  endfunction

  function automatic m2s_message new_message(int message_class, logic [51:0] address);
    m2s_message message;
    logic [63:0] fields;
    message = new();
    fields = random64();
    message.message_class = message_class;
    message.host_address = address;
    message.header_in = make_header(fields[3:0], fields[6:4], fields[8:7], fields[10:9], next_tag, address, fields[11],
                                    fields[15:12], fields[17:16]);
    message.port = -1;
    message.dropped = 0;
    message.credit_owed = 0;
    message.ambiguous = 0;
    message.alt_port = -1;
    message.alt_header_out = '0;
    message.send_order = 0;
    message.data_sent = 0;
    message.data_received = 0;
    message.receive_edge = -1;
    message.dequeue_edge = -1;
    message.data_done_edge = 0;
    message.data_ready_edge = 0;
    next_tag++;
    return message;
  endfunction

  function automatic void queue_message(int message_class, logic [51:0] address);
    pending_source.push_back(new_message(message_class, address));
  endfunction

  // Message source
  function automatic void refill_source();
    if (traffic_kind == TRAFFIC_BLOCKS) begin
      int order[4];
      order[0] = 0;
      order[1] = 1;
      order[2] = 2;
      order[3] = 3;
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = 0; i < 4; i++) begin
        int port;
        port = order[i] < 2 ? block_port_a : block_port_b;
        queue_message(order[i] % 2, address_in_window(block_window, port));
      end
    end else if (traffic_kind == TRAFFIC_RANDOM) begin
      int message_class;
      logic [51:0] address;
      message_class = chance(req_percent) ? CLASS_REQ : CLASS_RWD;
      if (chance(miss_percent) || traffic_windows.size() == 0) begin
        address = address_missing();
      end else begin
        int port;
        port = traffic_ports.size() > 0 ? traffic_ports[random_below(traffic_ports.size())] : -1;
        address = address_in_window(traffic_windows[random_below(traffic_windows.size())], port);
      end
      queue_message(message_class, address);
    end
  endfunction

  function automatic bit header_ready();
    m2s_message message;
    if (!traffic_on || hold_headers) begin
      return 0;
    end
    if (pending_source.size() == 0) begin
      refill_source();
    end
    if (pending_source.size() == 0) begin
      return 0;
    end
    message = pending_source[0];
    if (header_spread && beat_headers[message.message_class] > 0) begin
      return 0;
    end
    if (message.message_class == CLASS_REQ) begin
      return host_req_credits > 0;
    end
    return host_rwd_credits > 0 && host_data_credits > 0;
  endfunction

  // Header slot from the head of the source, decoded by the windows of this edge
  function automatic logic [127:0] send_header(output logic [1:0] slot_type);
    m2s_message message;
    int port;
    logic [51:0] device_address;
    logic [63:0] junk_bits;
    message = pending_source.pop_front();
    model.decode(message.host_address, port, device_address);
    message.port = port;
    message.dropped = port < 0;
    message.credit_owed = port >= 0;
    message.send_order = next_sequence;
    next_sequence++;
    message.sample_edge = edge_number;
    message.header_out = replace_address(message.header_in, device_address);
    beat_headers[message.message_class]++;
    if (message.message_class == CLASS_REQ) begin
      host_req_credits--;
      slot_type = TYPE_REQ;
    end else begin
      host_rwd_credits--;
      host_data_credits--;
      slot_type = TYPE_RWD;
      message.data_ready_edge = edge_number + longint'(random_range(data_lag_min, data_lag_max));
      data_owed.push_back(message);
      rwd_dequeue_order.push_back(message);
    end
    if (message.dropped) begin
      drop_queue[message.message_class].push_back(message);
    end else begin
      expected_queue[2 * port + message.message_class].push_back(message);
      if (message.message_class == CLASS_REQ) begin
        owed_req++;
      end else begin
        owed_rwd++;
      end
    end
    headers_sent++;
    junk_bits = random64();
    return {junk ? junk_bits[47:0] : 48'b0, message.header_in};
  endfunction

  function automatic logic [127:0] send_data();
    m2s_message message;
    logic [127:0] payload;
    message = data_owed[0];
    payload = random128();
    message.data[message.data_sent] = payload;
    message.data_sent++;
    message.data_done_edge = edge_number;
    if (message.data_sent == 4) begin
      void'(data_owed.pop_front());
      if (message.credit_owed) begin
        owed_data++;
      end
    end
    return payload;
  endfunction

  function automatic void choose_slot(int slot, output logic [1:0] slot_type, output logic [127:0] payload);
    bit header_only;
    bit can_data;
    bit can_header;
    slot_type = TYPE_EMPTY;
    payload = junk ? random128() : '0;
    if (model.link_mode && link_beat_in_flit == 3 && slot == 3) begin
      if (junk) begin
        slot_type = 2'(random_below(4));
      end
      return;
    end
    header_only = !model.link_mode && slot == 0;
    can_data = data_owed.size() > 0 && !header_only && data_owed[0].data_ready_edge <= edge_number;
    can_header = header_ready();
    if ((error_beats > 0 || (format_error_percent > 0 && chance(format_error_percent))) &&
        (header_only || data_owed.size() == 0)) begin
      slot_type = TYPE_DATA;
      payload = random128();
      model.format_errors++;
      return;
    end
    if (empty_percent > 0 && chance(empty_percent)) begin
      return;
    end
    if (can_data && can_header) begin
      if (chance(data_first_percent)) begin
        can_header = 0;
      end else begin
        can_data = 0;
      end
    end
    if (can_data) begin
      slot_type = TYPE_DATA;
      payload = send_data();
    end else if (can_header) begin
      payload = send_header(slot_type);
    end
  endfunction

  function automatic int usable_link_credit();
    for (int i = 0; i < link_credit_ready.size(); i++) begin
      if (link_credit_ready[i] <= edge_number) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit link_has_slots();
    return error_beats > 0 || (data_owed.size() > 0 && data_owed[0].data_ready_edge <= edge_number) || header_ready();
  endfunction

  // Link layer
  function automatic void drive_link();
    int credit;
    int slots;
    logic [63:0] junk_bits;
    lnk_valid = 0;
    lnk_flit_start = 0;
    lnk_data = junk ? {random128(), random128(), random128(), random128()} : '0;
    junk_bits = random64();
    lnk_slot_type = junk ? junk_bits[7:0] : '0;
    if (core_reset_active) begin
      return;
    end
    credit = usable_link_credit();
    if (credit < 0) begin
      return;
    end
    beat_headers[0] = 0;
    beat_headers[1] = 0;
    if (link_beat_in_flit == 4 && !link_has_slots()) begin
      link_beat_in_flit = 0;
    end
    if (link_beat_in_flit == 0 && !link_has_slots()) begin
      return;
    end
    link_credit_ready.delete(credit);
    if (model.link_mode && link_beat_in_flit > 0 && cut_flit_percent > 0 && chance(cut_flit_percent)) begin
      link_beat_in_flit = 0;
    end
    lnk_valid = 1;
    lnk_flit_start = model.link_mode ? link_beat_in_flit == 0 : junk && junk_bits[8];
    slots = 0;
    for (int s = 0; s < 4; s++) begin
      logic [1:0] slot_type;
      logic [127:0] payload;
      choose_slot(s, slot_type, payload);
      lnk_slot_type[2*s+:2] = slot_type;
      lnk_data[128*s+:128] = payload;
      if (slot_type != TYPE_EMPTY && !(model.link_mode && link_beat_in_flit == 3 && s == 3)) begin
        slots++;
      end
    end
    beats_sent++;
    if (error_beats > 0) begin
      error_beats--;
    end
    if (model.link_mode) begin
      if (link_beat_in_flit == 0 && measure_in) begin
        measured_in_flits++;
      end
      // Beat 4 stands for every beat past the fourth of a flit that runs on
      if (link_beat_in_flit == 4) begin
        if (chance(20)) begin
          link_beat_in_flit = 0;
        end
      end else if (link_beat_in_flit == 3 && long_flit_percent > 0 && chance(long_flit_percent)) begin
        link_beat_in_flit = 4;
      end else begin
        link_beat_in_flit = (link_beat_in_flit + 1) % 4;
      end
    end
    if (measure_in) begin
      measured_in_slots += slots;
      measured_in_beats++;
    end
  endfunction

  // Credits that the sibling's packer returns for dropped requests
  function automatic void drive_packer();
    while (packer_ready.size() > 0 && packer_ready[0] <= edge_number) begin
      void'(packer_ready.pop_front());
      if (packer_class.pop_front() == CLASS_REQ) begin
        host_req_credits++;
      end else begin
        host_rwd_credits++;
        host_data_credits++;
      end
    end
  endfunction

  // Downstream credit returns
  function automatic void drive_downstream();
    logic [63:0] noise;
    for (int k = 0; k < PORTS; k++) begin
      dn_req_returned_before[k] = dn_req_returned[k];
      dn_rwd_returned_before[k] = dn_rwd_returned[k];
      dn_crd_req[k] = 0;
      dn_crd_rwd[k] = 0;
      if (core_reset_active) begin
        if (reset_credit_noise) begin
          noise = random64();
          dn_crd_req[k] = noise[0];
          dn_crd_rwd[k] = noise[1];
        end
        continue;
      end
      if (dn_req_always[k]) begin
        dn_crd_req[k] = 1;
      end
      if (dn_rwd_always[k]) begin
        dn_crd_rwd[k] = 1;
      end
      if (spurious_returns > 0) begin
        dn_crd_req[k] = 1;
        dn_crd_rwd[k] = 1;
        continue;
      end
      if (dn_hold[k]) begin
        continue;
      end
      if (dn_req_return_ready[k].size() > 0 && dn_req_return_ready[k][0] <= edge_number) begin
        void'(dn_req_return_ready[k].pop_front());
        dn_crd_req[k] = 1;
        dn_req_returned[k]++;
      end
      if (dn_rwd_return_ready[k].size() > 0 && dn_rwd_return_ready[k][0] <= edge_number) begin
        void'(dn_rwd_return_ready[k].pop_front());
        dn_crd_rwd[k] = 1;
        dn_rwd_returned[k]++;
      end
    end
  endfunction

  // AXI4-Lite master, acting on rising edges of aclk only
  function automatic void drive_axi();
    if (!aclk_edge_next()) begin
      return;
    end
    if (!aresetn) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      axi_arvalid = 0;
      axi_rready = 0;
      return;
    end
    if (write_state == AXI_IDLE && write_queue.size() > 0 && write_queue[0].start_edge <= edge_number) begin
      write_current = write_queue.pop_front();
      write_current.start_edge = edge_number;
      write_state = AXI_ADDRESS;
    end
    if (read_state == AXI_IDLE && read_queue.size() > 0 && read_queue[0].start_edge <= edge_number) begin
      read_current = read_queue.pop_front();
      read_current.start_edge = edge_number;
      read_state = AXI_ADDRESS;
    end
    axi_awvalid = write_state == AXI_ADDRESS;
    axi_wvalid = write_state == AXI_ADDRESS;
    if (write_state == AXI_ADDRESS) begin
      axi_awaddr = write_current.address;
      axi_wdata = write_current.data;
      axi_wstrb = write_current.strobe;
    end
    axi_bready = write_state == AXI_RESPONSE && edge_number > write_current.accept_edge + 2 * write_current.ready_delay;
    axi_arvalid = read_state == AXI_ADDRESS;
    if (read_state == AXI_ADDRESS) begin
      axi_araddr = read_current.address;
    end
    axi_rready = read_state == AXI_RESPONSE && edge_number > read_current.accept_edge + 2 * read_current.ready_delay;
  endfunction

  function automatic void drive_step();
    drive_packer();
    drive_link();
    drive_downstream();
    if (spurious_returns > 0) begin
      spurious_returns--;
    end
    drive_axi();
  endfunction

  // Headers sampled less than 32 cycles before a WIN_CTRL write is accepted may be decoded by the old or by the new window
  function automatic void mark_ambiguous(axi_transaction transaction);
    m2s_model next_model;
    logic [1:0] response;
    next_model = new();
    next_model.copy_from(model);
    next_model.write(transaction.address, transaction.data, transaction.strobe, response);
    for (int q = 0; q < 2 * PORTS + 2; q++) begin
      int count;
      count = q < 2 * PORTS ? expected_queue[q].size() : drop_queue[q - 2 * PORTS].size();
      for (int i = 0; i < count; i++) begin
        m2s_message message;
        int port;
        logic [51:0] device_address;
        message = q < 2 * PORTS ? expected_queue[q][i] : drop_queue[q - 2 * PORTS][i];
        if (message.sample_edge <= edge_number - 32) begin
          continue;
        end
        next_model.decode(message.host_address, port, device_address);
        if (port == message.port && (port < 0 || replace_address(message.header_in, device_address) == message.header_out)) begin
          continue;
        end
        message.ambiguous = 1;
        message.alt_port = port;
        message.alt_header_out = replace_address(message.header_in, device_address);
        if (port >= 0 && !message.credit_owed) begin
          message.credit_owed = 1;
          if (message.message_class == CLASS_REQ) begin
            owed_req++;
          end else begin
            owed_rwd++;
            if (message.data_sent == 4) begin
              owed_data++;
            end
          end
        end
        ambiguous_headers++;
      end
    end
  endfunction

  // An ambiguous message that a later one has overtaken took its other decode
  function automatic void resolve_to_alternative(int queue, int index);
    m2s_message message;
    int target;
    int position;
    if (queue < 2 * PORTS) begin
      message = expected_queue[queue][index];
      expected_queue[queue].delete(index);
    end else begin
      message = drop_queue[queue - 2 * PORTS][index];
      drop_queue[queue - 2 * PORTS].delete(index);
    end
    message.port = message.alt_port;
    message.header_out = message.alt_header_out;
    message.dropped = message.alt_port < 0;
    message.ambiguous = 0;
    if (message.dropped) begin
      target = message.message_class;
      position = 0;
      while (position < drop_queue[target].size() && drop_queue[target][position].send_order < message.send_order) begin
        position++;
      end
      drop_queue[target].insert(position, message);
    end else begin
      target = 2 * message.port + message.message_class;
      position = 0;
      while (position < expected_queue[target].size() && expected_queue[target][position].send_order < message.send_order) begin
        position++;
      end
      expected_queue[target].insert(position, message);
    end
  endfunction

  // Accepts a header or drop record whose tag is not at the head of its queue when an ambiguous decode allows it
  function automatic m2s_message take_alternative(logic [15:0] tag, int port, logic [79:0] header);
    for (int q = 0; q < 2 * PORTS + 2; q++) begin
      int count;
      count = q < 2 * PORTS ? expected_queue[q].size() : drop_queue[q - 2 * PORTS].size();
      for (int i = 0; i < count; i++) begin
        m2s_message message;
        message = q < 2 * PORTS ? expected_queue[q][i] : drop_queue[q - 2 * PORTS][i];
        if (message.header_in[26:11] != tag || !message.ambiguous) begin
          continue;
        end
        if ((message.alt_port == port && (port < 0 || message.alt_header_out == header)) ||
            (message.port == port && (port < 0 || message.header_out == header))) begin
          if (q < 2 * PORTS) begin
            expected_queue[q].delete(i);
          end else begin
            drop_queue[q - 2 * PORTS].delete(i);
          end
          return message;
        end
        return null;
      end
    end
    return null;
  endfunction

  // Limit writes change the bound at once, somewhere between acceptance and response
  function automatic void note_write_accepted(axi_transaction transaction);
    int k;
    logic [31:0] value;
    if (transaction.address >= ADDR_WINDOW && transaction.address < ADDR_WINDOW + 12'h080 &&
        transaction.address[3:2] == 2'd3) begin
      mark_ambiguous(transaction);
    end
    if (transaction.address == ADDR_CTRL && transaction.strobe[0] && transaction.data[0] && !enable_seen) begin
      enable_seen = 1;
      rwd_pool_left = POOL_RWD;
      owed_req += POOL_REQ;
      owed_rwd += POOL_RWD;
      owed_data += POOL_DATA;
    end
    if (transaction.address >= ADDR_EGRESS && transaction.address < ADDR_EGRESS + 12'h080) begin
      k = int'(transaction.address[6:5]);
      value = merge_bytes(32'(transaction.address[4:2] == 3'd1 ? model.req_limit[k] : model.rwd_limit[k]),
                          transaction.data, transaction.strobe);
      if (transaction.address[4:2] == 3'd1 && int'(value[5:0]) > req_limit_check[k]) begin
        req_limit_check[k] = int'(value[5:0]);
      end
      if (transaction.address[4:2] == 3'd2 && int'(value[5:0]) > rwd_limit_check[k]) begin
        rwd_limit_check[k] = int'(value[5:0]);
      end
    end
  endfunction

  function automatic void finish_write(axi_transaction transaction);
    logic [1:0] expected;
    transaction.done = 1;
    transaction.response_edge = edge_number;
    if (transaction.allow_slverr && transaction.response == RESP_SLVERR) begin
      return;
    end
    if (core_reset_active) begin
      return;
    end
    model.write(transaction.address, transaction.data, transaction.strobe, expected);
    for (int k = 0; k < PORTS; k++) begin
      req_limit_check[k] = int'(model.req_limit[k]);
      rwd_limit_check[k] = int'(model.rwd_limit[k]);
    end
    if (transaction.check && transaction.response != expected) begin
      fail($sformatf("write of 0x%03h: response %0d, expected %0d", transaction.address, transaction.response, expected));
    end
  endfunction

  function automatic void finish_read(axi_transaction transaction);
    logic [1:0] expected;
    logic [31:0] value;
    transaction.done = 1;
    transaction.response_edge = edge_number;
    if (transaction.allow_slverr && transaction.response == RESP_SLVERR) begin
      return;
    end
    model.read(transaction.address, value, expected);
    if (transaction.check && (transaction.response != expected || transaction.read_data != value)) begin
      fail($sformatf("read of 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d", transaction.address,
                     transaction.read_data, transaction.response, value, expected));
    end
  endfunction

  function automatic void sample_axi();
    if (!aclk_edge_next()) begin
      return;
    end
    if (axi_reset_active && edge_number >= axi_reset_edge + 2 * RESET_GRACE) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid) begin
        fail("AXI4-Lite slave not quiet during aresetn");
      end
    end
    if (core_reset_active && edge_number >= core_reset_edge + 2 * RESET_GRACE) begin
      if (axi_awready || axi_wready || axi_arready) begin
        fail("AXI4-Lite slave ready during core reset");
      end
    end
    if (!aresetn) begin
      previous_bvalid_waiting = 0;
      previous_rvalid_waiting = 0;
      return;
    end

    // Write channel
    if (write_state == AXI_ADDRESS) begin
      if (axi_awready != axi_wready) begin
        fail("awready and wready not raised together");
      end
      if (axi_awready && axi_wready) begin
        if (read_state == AXI_RESPONSE) begin
          fail("write accepted while a read is in progress");
        end
        write_current.accepted = 1;
        write_current.accept_edge = edge_number;
        write_state = AXI_RESPONSE;
        note_write_accepted(write_current);
      end
    end else if (write_state == AXI_RESPONSE) begin
      if (previous_bvalid_waiting && !axi_bvalid) begin
        fail("bvalid fell before it was taken");
      end
      if (axi_bvalid && axi_bready) begin
        write_current.response = axi_bresp;
        write_state = AXI_IDLE;
        finish_write(write_current);
      end
    end else if (axi_bvalid && !axi_reset_active) begin
      fail("bvalid with no write in progress");
    end
    previous_bvalid_waiting = write_state == AXI_RESPONSE && axi_bvalid;

    // Read channel
    if (read_state == AXI_ADDRESS) begin
      if (axi_arready) begin
        if (write_state == AXI_RESPONSE && write_current.accept_edge != edge_number) begin
          fail("read accepted while a write is in progress");
        end
        if (write_state != AXI_IDLE && write_current.start_edge <= read_current.start_edge &&
            !(write_state == AXI_RESPONSE && write_current.accept_edge < edge_number)) begin
          fail("read taken before a write that was waiting with it");
        end
        read_current.accepted = 1;
        read_current.accept_edge = edge_number;
        read_state = AXI_RESPONSE;
      end
    end else if (read_state == AXI_RESPONSE) begin
      if (previous_rvalid_waiting && !axi_rvalid) begin
        fail("rvalid fell before it was taken");
      end
      if (axi_rvalid && axi_rready) begin
        read_current.response = axi_rresp;
        read_current.read_data = axi_rdata;
        read_state = AXI_IDLE;
        finish_read(read_current);
      end
    end else if (axi_rvalid && !axi_reset_active) begin
      fail("rvalid with no read in progress");
    end
    previous_rvalid_waiting = read_state == AXI_RESPONSE && axi_rvalid;
  endfunction

  // Link credits, host credits and drop records
  function automatic void sample_credits();
    if (lnk_credit) begin
      longint delay;
      if (!enable_seen) begin
        fail("link credit while the port is disabled");
      end
      delay = link_random_latency ? longint'(random_range(1, 2)) : (link_slow ? 2 : 1);
      link_credit_ready.push_back(edge_number + delay);
      if (link_credit_ready.size() > 6) begin
        fail($sformatf("link layer holds %0d beat credits", link_credit_ready.size()));
      end
    end
    if (crd_req_count > 4 || crd_rwd_count > 4 || crd_data_count > 4) begin
      fail($sformatf("credit count above 4: %0d %0d %0d", crd_req_count, crd_rwd_count, crd_data_count));
    end
    if (crd_req_count != 0 && test_name == "latency") begin
      crd_req_launch_edges.push_back(edge_number - 1);
    end
    host_req_credits += int'(crd_req_count);
    host_rwd_credits += int'(crd_rwd_count);
    host_data_credits += int'(crd_data_count);
    returned_req += longint'(crd_req_count);
    returned_rwd += longint'(crd_rwd_count);
    returned_data += longint'(crd_data_count);
    note_rwd_dequeues(int'(crd_rwd_count), crd_drop_valid && crd_drop_class);
    if (returned_req > owed_req || returned_rwd > owed_rwd || returned_data > owed_data) begin
      fail($sformatf("credits returned beyond those owed: Req %0d/%0d RwD %0d/%0d data %0d/%0d", returned_req, owed_req,
                     returned_rwd, owed_rwd, returned_data, owed_data));
      returned_req = owed_req;
      returned_rwd = owed_rwd;
      returned_data = owed_data;
    end
    if (host_req_credits > POOL_REQ || host_rwd_credits > POOL_RWD || host_data_credits > POOL_DATA) begin
      fail($sformatf("host holds more credits than the pool: %0d %0d %0d", host_req_credits, host_rwd_credits,
                     host_data_credits));
    end
    if (crd_drop_valid) begin
      int message_class;
      m2s_message message;
      message_class = int'(crd_drop_class);
      while (drop_queue[message_class].size() > 0 && drop_queue[message_class][0].header_in[26:11] != crd_drop_tag &&
             drop_queue[message_class][0].ambiguous && drop_queue[message_class][0].alt_port >= 0) begin
        resolve_to_alternative(2 * PORTS + message_class, 0);
      end
      if (drop_queue[message_class].size() == 0 || drop_queue[message_class][0].header_in[26:11] != crd_drop_tag) begin
        message = take_alternative(crd_drop_tag, -1, '0);
        if (message != null) begin
          model.record_drop(message);
          packer_ready.push_back(edge_number + longint'(random_range(packer_delay_min, packer_delay_max)));
          packer_class.push_back(message_class);
          return;
        end
      end
      if (drop_queue[message_class].size() == 0) begin
        fail($sformatf("unexpected drop record: class %0d tag 0x%04h", message_class, crd_drop_tag));
      end else begin
        message = drop_queue[message_class][0];
        if (crd_drop_opcode != message.header_in[3:0] || crd_drop_tag != message.header_in[26:11] ||
            crd_drop_ldid != message.header_in[77:74]) begin
          m2s_message found;
          fail($sformatf("drop record class %0d opcode %0h tag 0x%04h LD-ID %0h (%s), expected opcode %0h tag 0x%04h LD-ID %0h",
                         message_class, crd_drop_opcode, crd_drop_tag, crd_drop_ldid, locate_tag(crd_drop_tag),
                         message.header_in[3:0], message.header_in[26:11], message.header_in[77:74]));
          found = take_by_tag(crd_drop_tag);
          if (found != null) begin
            message = found;
          end else begin
            void'(drop_queue[message_class].pop_front());
          end
        end else begin
          void'(drop_queue[message_class].pop_front());
        end
        model.record_drop(message);
        packer_ready.push_back(edge_number + longint'(random_range(packer_delay_min, packer_delay_max)));
        packer_class.push_back(message_class);
      end
    end
  endfunction

  // RwD headers leave the ingress in arrival order, each with an RwD credit on crd_ or, when dropped, a drop record. The
  // first credits after enable are the pool.
  function automatic void note_rwd_dequeues(int credits, bit dropped);
    int events;
    events = dropped ? 1 : 0;
    if (credits > rwd_pool_left) begin
      events += credits - rwd_pool_left;
      rwd_pool_left = 0;
    end else begin
      rwd_pool_left -= credits;
    end
    repeat (events) begin
      if (rwd_dequeue_order.size() > 0) begin
        rwd_dequeue_order.pop_front().dequeue_edge = edge_number;
      end
    end
  endfunction

  function automatic string locate_tag(logic [15:0] tag);
    for (int q = 0; q < 2 * PORTS; q++) begin
      foreach (expected_queue[q][i]) begin
        if (expected_queue[q][i].header_in[26:11] == tag) begin
          return $sformatf("expected at port %0d class %0d, %0d in its queue", q / 2, q % 2, i);
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      foreach (drop_queue[c][i]) begin
        if (drop_queue[c][i].header_in[26:11] == tag) begin
          return "expected to be dropped";
        end
      end
    end
    return "not expected anywhere";
  endfunction

  // Takes a message out of whichever queue expects it, so that one misrouted header does not shift every later check
  function automatic m2s_message take_by_tag(logic [15:0] tag);
    m2s_message message;
    for (int q = 0; q < 2 * PORTS; q++) begin
      foreach (expected_queue[q][i]) begin
        if (expected_queue[q][i].header_in[26:11] == tag) begin
          message = expected_queue[q][i];
          expected_queue[q].delete(i);
          return message;
        end
      end
    end
    for (int c = 0; c < 2; c++) begin
      foreach (drop_queue[c][i]) begin
        if (drop_queue[c][i].header_in[26:11] == tag) begin
          message = drop_queue[c][i];
          drop_queue[c].delete(i);
          return message;
        end
      end
    end
    return null;
  endfunction

  function automatic void receive_header(int k, int message_class, logic [127:0] slot);
    m2s_message message;
    int index;
    int outstanding;
    index = 2 * k + message_class;
    if (slot[127:80] != 0) begin
      fail($sformatf("port %0d: header bits 127:80 not zero", k));
    end
    if (message_class == CLASS_REQ) begin
      outstanding = dn_req_received[k] - dn_req_returned_before[k];
      if (outstanding >= req_limit_check[k] && !dn_req_always[k]) begin
        fail($sformatf("port %0d: Req sent with %0d credits outstanding, limit %0d", k, outstanding, req_limit_check[k]));
      end
      dn_req_received[k]++;
      if (!dn_req_always[k]) begin
        dn_req_return_ready[k].push_back(edge_number + longint'(random_range(dn_delay_min, dn_delay_max)));
      end
      dn_last_req_position[k] = dn_position[k];
      if (outstanding + 1 > dn_max_req_outstanding[k]) begin
        dn_max_req_outstanding[k] = outstanding + 1;
      end
    end else begin
      outstanding = dn_rwd_received[k] - dn_rwd_returned_before[k];
      if (outstanding >= rwd_limit_check[k] && !dn_rwd_always[k]) begin
        fail($sformatf("port %0d: RwD sent with %0d credits outstanding, limit %0d", k, outstanding, rwd_limit_check[k]));
      end
      dn_rwd_received[k]++;
      if (!dn_rwd_always[k]) begin
        dn_rwd_return_ready[k].push_back(edge_number + longint'(random_range(dn_delay_min, dn_delay_max)));
      end
      dn_last_rwd_position[k] = dn_position[k];
      dn_last_rwd_flit_position[k] = dn_slot_position;
      dn_last_rwd_after_req_flit[k] = dn_previous_flit_req_first[k];
      if (outstanding + 1 > dn_max_rwd_outstanding[k]) begin
        dn_max_rwd_outstanding[k] = outstanding + 1;
      end
    end
    while (expected_queue[index].size() > 0 && expected_queue[index][0].header_in[26:11] != slot[26:11] &&
           expected_queue[index][0].ambiguous && expected_queue[index][0].alt_port != k) begin
      resolve_to_alternative(index, 0);
    end
    if (expected_queue[index].size() == 0 || expected_queue[index][0].header_in[26:11] != slot[26:11]) begin
      message = take_alternative(slot[26:11], k, slot[79:0]);
      if (message != null) begin
        message.receive_edge = edge_number;
        if (message_class == CLASS_RWD) begin
          dn_pending[k].push_back(message);
        end
        return;
      end
    end
    if (expected_queue[index].size() == 0) begin
      fail($sformatf("port %0d: unexpected %s header %020h (tag 0x%04h, %s)", k, message_class == CLASS_REQ ? "Req" : "RwD",
                     slot[79:0], slot[26:11], locate_tag(slot[26:11])));
      message = take_by_tag(slot[26:11]);
      if (message != null) begin
        $display("  tag 0x%04h: host address 0x%013h sampled at edge %0d, expected device address 0x%013h", slot[26:11],
                 message.host_address, message.sample_edge, header_address(message.header_out));
        if (message_class == CLASS_RWD) begin
          dn_pending[k].push_back(message);
        end
      end
      return;
    end
    message = expected_queue[index][0];
    if (message.ambiguous && message.alt_port == k && slot[79:0] == message.alt_header_out) begin
      message.header_out = message.alt_header_out;
    end
    if (slot[79:0] != message.header_out) begin
      m2s_message found;
      fail($sformatf("port %0d: %s header %020h (tag 0x%04h, %s), expected %020h (tag 0x%04h, host address 0x%013h, sampled at edge %0d)",
                     k, message_class == CLASS_REQ ? "Req" : "RwD", slot[79:0], slot[26:11], locate_tag(slot[26:11]),
                     message.header_out, message.header_out[26:11], message.host_address, message.sample_edge));
      found = take_by_tag(slot[26:11]);
      if (found != null) begin
        $display("  tag 0x%04h: host address 0x%013h sampled at edge %0d, expected device address 0x%013h", slot[26:11],
                 found.host_address, found.sample_edge, header_address(found.header_out));
        message = found;
      end else begin
        void'(expected_queue[index].pop_front());
      end
    end else begin
      void'(expected_queue[index].pop_front());
    end
    message.receive_edge = edge_number;
    last_read_latency = int'(edge_number - 1 - message.sample_edge);
    if (message_class == CLASS_RWD) begin
      dn_pending[k].push_back(message);
    end
  endfunction

  // An RwD counts as ready at port k from the earliest edge at which its header and its last data slot can be in the
  // egress, while its class has a credit and the data owed to earlier RwDs are within the arbiter's bound (eight, or
  // four after an RwD grant, counted in the beat before). A header is sent no sooner than four edges after its credit
  // shows on crd_, and an RwD no sooner than 14 edges after its last data slot was on the link (the shortest seen in
  // every run). Both are taken one edge early, and credit returns count as they are driven, so that the count here is
  // never below the arbiter's own.
  localparam int RWD_HEADER_EDGES = 3;
  localparam int RWD_DATA_EDGES = 13;
  // Granted at least once every 16 flits: passed over in at most 15 in a row
  localparam int RWD_WAIT_LIMIT = 15;

  function automatic bit rwd_ready_seen(int k);
    m2s_message message;
    if (expected_queue[2 * k + 1].size() == 0) begin
      return 0;
    end
    message = expected_queue[2 * k + 1][0];
    if (message.dequeue_edge < 0 || message.data_sent < 4) begin
      return 0;
    end
    if (message.dequeue_edge + RWD_HEADER_EDGES > edge_number) begin
      return 0;
    end
    if (message.data_done_edge + RWD_DATA_EDGES > edge_number) begin
      return 0;
    end
    if (!rwd_owed_ok[k]) begin
      return 0;
    end
    return dn_rwd_always[k] || dn_rwd_received[k] - dn_rwd_returned[k] < rwd_limit_check[k];
  endfunction

  function automatic int data_slots_owed(int k);
    int slots;
    slots = 0;
    foreach (dn_pending[k][i]) begin
      slots += 4 - dn_pending[k][i].data_received;
    end
    return slots;
  endfunction

  // Counted as the late change counts: a flit in which an RwD was ready in some beat and none was granted
  function automatic void note_rwd_wait(int k, bit ready, bit granted, bit flit_end);
    if (granted) begin
      rwd_wait_flits[k] = 0;
      rwd_wait_passed[k] = 0;
    end else if (flit_end) begin
      if (rwd_wait_passed[k] || ready) begin
        rwd_wait_flits[k]++;
        if (rwd_wait_flits[k] > rwd_wait_longest[k]) begin
          rwd_wait_longest[k] = rwd_wait_flits[k];
        end
        if (rwd_wait_flits[k] > rwd_wait_run_longest) begin
          rwd_wait_run_longest = rwd_wait_flits[k];
        end
        if (rwd_wait_flits[k] > RWD_WAIT_LIMIT) begin
          fail($sformatf("port %0d: a ready RwD passed over in %0d flits", k, rwd_wait_flits[k]));
        end
      end
      rwd_wait_passed[k] = 0;
    end else if (ready) begin
      rwd_wait_passed[k] = 1;
    end
  endfunction

  function automatic void sample_port(int k);
    int beats;
    int req_headers;
    int rwd_headers;
    bit rwd_ready;
    int owed_before;
    dn_mode[k] = model.flit_mode[k];
    if (measure_out[k]) begin
      measured_out_cycles[k]++;
    end
    if (!dn_valid[k]) begin
      rwd_owed_ok[k] = 1;
      if (dn_in_flit[k]) begin
        fail($sformatf("port %0d: flit broken off after %0d beats", k, dn_beat[k]));
        dn_in_flit[k] = 0;
      end
      return;
    end
    if (measure_out[k]) begin
      measured_out_valid[k]++;
    end
    beats = dn_mode[k] ? 8 : 2;
    if (!dn_in_flit[k]) begin
      if (!dn_flit_start[k]) begin
        fail($sformatf("port %0d: beat outside a flit without flit start", k));
      end
      if (expected_queue[2 * k].size() == 0 && expected_queue[2 * k + 1].size() == 0 && dn_pending[k].size() == 0) begin
        fail($sformatf("port %0d: flit started with nothing to send", k));
      end
      dn_in_flit[k] = 1;
      dn_beat[k] = 0;
      dn_flits[k]++;
      dn_previous_flit_req_first[k] = dn_flit_req_first[k];
      dn_flit_req_first[k] = 0;
      if (measure_out[k]) begin
        measured_out_flits[k]++;
      end
    end else if (dn_flit_start[k]) begin
      fail($sformatf("port %0d: flit start on beat %0d of a flit", k, dn_beat[k]));
    end
    req_headers = 0;
    rwd_headers = 0;
    rwd_ready = rwd_ready_seen(k);
    owed_before = data_slots_owed(k);
    for (int i = 0; i < 2; i++) begin
      int position;
      logic [1:0] slot_type;
      logic [127:0] slot;
      bit header_slot;
      position = 2 * dn_beat[k] + i;
      slot_type = dn_slot_type[k][2*i+:2];
      slot = dn_data[k][128*i+:128];
      header_slot = !dn_mode[k] && position == 0;
      dn_position[k]++;
      if (slot_type == TYPE_EMPTY) begin
        if (measure_out[k]) begin
          if (header_slot) begin
            measured_out_empty_header[k]++;
          end else begin
            measured_out_empty_generic[k]++;
          end
        end
        if (slot != 0) begin
          fail($sformatf("port %0d: empty slot at position %0d with payload", k, position));
        end
        continue;
      end
      if (measure_out[k]) begin
        measured_out_slots[k]++;
      end
      if (dn_mode[k] && position == 15) begin
        fail($sformatf("port %0d: position 15 of a 256-byte flit used", k));
        continue;
      end
      if (slot_type == TYPE_DATA) begin
        m2s_message message;
        if (header_slot) begin
          fail($sformatf("port %0d: data slot in the header slot", k));
          continue;
        end
        if (dn_pending[k].size() == 0) begin
          fail($sformatf("port %0d: data slot with no RwD data owed", k));
          continue;
        end
        message = dn_pending[k][0];
        if (slot != message.data[message.data_received]) begin
          fail($sformatf("port %0d: data slot %0d of RwD tag 0x%04h is %032h, expected %032h", k, message.data_received,
                         message.header_in[26:11], slot, message.data[message.data_received]));
        end
        message.data_received++;
        if (message.data_received == 4) begin
          void'(dn_pending[k].pop_front());
        end
        continue;
      end
      if (!header_slot && dn_pending[k].size() > 0) begin
        fail($sformatf("port %0d: header in a generic position while RwD data are owed", k));
      end
      dn_slot_position = position;
      if (slot_type == TYPE_REQ) begin
        req_headers++;
        if (position == 0) begin
          dn_flit_req_first[k] = 1;
        end
        receive_header(k, CLASS_REQ, slot);
      end else begin
        rwd_headers++;
        receive_header(k, CLASS_RWD, slot);
      end
    end
    if (req_headers > 1 || rwd_headers > 1) begin
      fail($sformatf("port %0d: two headers of one class in one beat", k));
    end
    note_rwd_wait(k, rwd_ready, rwd_headers > 0, dn_beat[k] == beats - 1);
    rwd_owed_ok[k] = owed_before <= (rwd_headers > 0 ? 4 : 8);
    dn_beat[k]++;
    if (dn_beat[k] == beats) begin
      dn_in_flit[k] = 0;
    end
  endfunction

  // The clk outputs that a core reset quiets, by name, as sampled at this edge
  function automatic string active_outputs();
    string text;
    text = "";
    if (lnk_credit) begin
      text = {text, " lnk_credit"};
    end
    if (crd_req_count != 0) begin
      text = {text, $sformatf(" crd_req_count=%0d", crd_req_count)};
    end
    if (crd_rwd_count != 0) begin
      text = {text, $sformatf(" crd_rwd_count=%0d", crd_rwd_count)};
    end
    if (crd_data_count != 0) begin
      text = {text, $sformatf(" crd_data_count=%0d", crd_data_count)};
    end
    if (crd_drop_valid) begin
      text = {text, " crd_drop_valid"};
    end
    for (int k = 0; k < PORTS; k++) begin
      if (dn_valid[k]) begin
        text = {text, $sformatf(" dn%0d_valid", k)};
      end
      if (dn_flit_start[k]) begin
        text = {text, $sformatf(" dn%0d_flit_start", k)};
      end
    end
    return text;
  endfunction

  function automatic void sample_quiet();
    string active;
    active = active_outputs();
    if (active != "") begin
      fail($sformatf("active while the port is in reset or disabled, launched at N+%0d for rst_n first sampled low at N = %0d:%s",
                     edge_number - 1 - core_reset_edge, core_reset_edge, active));
    end
  endfunction

  function automatic void sample_step();
    if (measure_in) begin
      measured_in_cycles++;
    end
    sample_axi();
    if (core_reset_active) begin
      if (edge_number >= core_reset_edge + CORE_QUIET_EDGE) begin
        sample_quiet();
      end
      return;
    end
    if (!enable_seen) begin
      sample_quiet();
      return;
    end
    sample_credits();
    for (int k = 0; k < PORTS; k++) begin
      sample_port(k);
      model.req_outstanding[k] = dn_req_received[k] - dn_req_returned[k];
      model.rwd_outstanding[k] = dn_rwd_received[k] - dn_rwd_returned[k];
    end
  endfunction

  // Waiting
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_transaction(axi_transaction transaction);
    int waited;
    waited = 0;
    while (!transaction.done) begin
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        fail($sformatf("AXI4-Lite %s of 0x%03h got no response", transaction.write ? "write" : "read",
                       transaction.address));
        transaction.done = 1;
      end
    end
  endtask

  function automatic axi_transaction queue_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_transaction transaction;
    transaction = new(1, address, data, strobe);
    transaction.start_edge = edge_number + 1;
    write_queue.push_back(transaction);
    return transaction;
  endfunction

  function automatic axi_transaction queue_read(logic [11:0] address);
    axi_transaction transaction;
    transaction = new(0, address, '0, '0);
    transaction.start_edge = edge_number + 1;
    read_queue.push_back(transaction);
    return transaction;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    axi_transaction transaction;
    transaction = queue_write(address, data, strobe);
    wait_transaction(transaction);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    axi_transaction transaction;
    transaction = queue_read(address);
    wait_transaction(transaction);
    data = transaction.read_data;
  endtask

  task automatic reg_check(logic [11:0] address);
    logic [31:0] data;
    reg_read(address, data);
  endtask

  // A window's control word is written with headers held, so that each header is decoded by a known window
  task automatic set_window(int n, logic [23:0] base, logic [23:0] size, logic [23:0] dev_base, logic [31:0] ctrl);
    reg_write(window_base_addr(n), {8'b0, base});
    reg_write(window_size_addr(n), {8'b0, size});
    reg_write(window_dev_base_addr(n), {8'b0, dev_base});
    hold_headers = 1;
    reg_write(window_ctrl_addr(n), ctrl);
    hold_headers = 0;
  endtask

  task automatic configure_ports(bit link_256, bit [3:0] egress_256, int req_limit, int rwd_limit);
    reg_write(ADDR_LINK_MODE, 32'(link_256));
    for (int k = 0; k < PORTS; k++) begin
      reg_write(flit_mode_addr(k), 32'(egress_256[k]));
      reg_write(req_limit_addr(k), 32'(req_limit));
      reg_write(rwd_limit_addr(k), 32'(rwd_limit));
    end
  endtask

  // Enable, then expect six link credits and the whole host pool
  task automatic enable_port();
    int waited;
    reg_write(ADDR_CTRL, 32'h1);
    waited = 0;
    while (link_credit_ready.size() < 6 || host_req_credits < POOL_REQ || host_rwd_credits < POOL_RWD ||
           host_data_credits < POOL_DATA) begin
      @(cycle_done);
      waited++;
      if (waited > 80) begin
        fail($sformatf("after enable: %0d link credits, host credits %0d %0d %0d", link_credit_ready.size(),
                       host_req_credits, host_rwd_credits, host_data_credits));
        break;
      end
    end
    reg_check(ADDR_CTRL);
  endtask

  function automatic bit traffic_drained();
    if (error_beats > 0 || data_owed.size() > 0 || packer_ready.size() > 0 || link_beat_in_flit != 0) begin
      return 0;
    end
    if (pending_source.size() > 0) begin
      return 0;
    end
    for (int q = 0; q < 2 * PORTS; q++) begin
      if (expected_queue[q].size() > 0) begin
        return 0;
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      if (dn_pending[k].size() > 0) begin
        return 0;
      end
      if (!dn_hold[k] && (dn_req_return_ready[k].size() > 0 || dn_rwd_return_ready[k].size() > 0)) begin
        return 0;
      end
    end
    if (drop_queue[0].size() > 0 || drop_queue[1].size() > 0) begin
      return 0;
    end
    return host_req_credits == POOL_REQ && host_rwd_credits == POOL_RWD && host_data_credits == POOL_DATA &&
           link_credit_ready.size() == 6;
  endfunction

  function automatic string pending_summary();
    string text;
    text = $sformatf("data owed %0d, drops %0d/%0d, host credits %0d %0d %0d, link credits %0d, expected", data_owed.size(),
                     drop_queue[0].size(), drop_queue[1].size(), host_req_credits, host_rwd_credits, host_data_credits,
                     link_credit_ready.size());
    for (int q = 0; q < 2 * PORTS; q++) begin
      text = {text, $sformatf(" %0d", expected_queue[q].size())};
    end
    for (int k = 0; k < PORTS; k++) begin
      text = {text, $sformatf(" | port %0d data %0d", k, dn_pending[k].size())};
    end
    return text;
  endfunction

  // Stops new messages (a planned list is sent to its end) and waits until every message has left and every credit is back
  task automatic drain(int timeout);
    int waited;
    if (traffic_kind != TRAFFIC_LIST) begin
      traffic_on = 0;
      pending_source.delete();
    end
    waited = 0;
    while (!traffic_drained()) begin
      @(cycle_done);
      waited++;
      if (waited > timeout) begin
        fail({"traffic did not drain: ", pending_summary()});
        break;
      end
    end
    traffic_on = 0;
  endtask

  function automatic void clear_traffic_state();
    link_credit_ready.delete();
    link_beat_in_flit = 0;
    host_req_credits = 0;
    host_rwd_credits = 0;
    host_data_credits = 0;
    owed_req = 0;
    owed_rwd = 0;
    owed_data = 0;
    returned_req = 0;
    returned_rwd = 0;
    returned_data = 0;
    packer_ready.delete();
    packer_class.delete();
    pending_source.delete();
    rwd_dequeue_order.delete();
    rwd_pool_left = 0;
    data_owed.delete();
    traffic_on = 0;
    hold_headers = 0;
    for (int q = 0; q < 2 * PORTS; q++) begin
      expected_queue[q].delete();
    end
    drop_queue[0].delete();
    drop_queue[1].delete();
    for (int k = 0; k < PORTS; k++) begin
      dn_in_flit[k] = 0;
      dn_beat[k] = 0;
      dn_pending[k].delete();
      dn_req_received[k] = 0;
      dn_rwd_received[k] = 0;
      dn_req_returned[k] = 0;
      dn_rwd_returned[k] = 0;
      dn_req_returned_before[k] = 0;
      dn_rwd_returned_before[k] = 0;
      dn_req_return_ready[k].delete();
      dn_rwd_return_ready[k].delete();
      req_limit_check[k] = 0;
      rwd_limit_check[k] = 0;
      rwd_wait_flits[k] = 0;
      rwd_wait_passed[k] = 0;
      rwd_owed_ok[k] = 1;
    end
    enable_seen = 0;
  endfunction

  // Core reset, with the link layer, the packer and the downstream receive state
  task automatic core_reset_begin();
    rst_n = 0;
    core_reset_active = 1;
    core_reset_edge = edge_number;
    clear_traffic_state();
    model.reset();
    if (write_state != AXI_IDLE) begin
      write_current.allow_slverr = 1;
    end
    if (read_state != AXI_IDLE) begin
      read_current.allow_slverr = 1;
    end
  endtask

  task automatic core_reset_end();
    rst_n = 1;
    core_reset_active = 0;
  endtask

  // AXI4-Lite reset, with the master abandoning its transactions
  task automatic axi_reset_begin();
    aresetn = 0;
    axi_reset_active = 1;
    axi_reset_edge = edge_number;
    if (write_state != AXI_IDLE) begin
      write_current.abandoned = 1;
      write_current.done = 1;
    end
    if (read_state != AXI_IDLE) begin
      read_current.abandoned = 1;
      read_current.done = 1;
    end
    write_state = AXI_IDLE;
    read_state = AXI_IDLE;
  endtask

  task automatic axi_reset_end();
    aresetn = 1;
    axi_reset_active = 0;
  endtask

  task automatic wait_aclk_edge_next();
    while (!aclk_edge_next()) begin
      @(cycle_done);
    end
  endtask

  function automatic void set_traffic_defaults();
    traffic_on = 0;
    hold_headers = 0;
    traffic_kind = TRAFFIC_RANDOM;
    empty_percent = 0;
    data_first_percent = 50;
    format_error_percent = 0;
    error_beats = 0;
    req_percent = 50;
    miss_percent = 0;
    cut_flit_percent = 0;
    long_flit_percent = 0;
    header_spread = 0;
    data_lag_min = 0;
    data_lag_max = 0;
    traffic_windows.delete();
    traffic_ports.delete();
    junk = 0;
    link_slow = 1;
    link_random_latency = 0;
    dn_delay_min = 1;
    dn_delay_max = 2;
    packer_delay_min = 10;
    packer_delay_max = 30;
    for (int k = 0; k < PORTS; k++) begin
      dn_hold[k] = 0;
      dn_req_always[k] = 0;
      dn_rwd_always[k] = 0;
      dn_flit_req_first[k] = 0;
      dn_previous_flit_req_first[k] = 0;
      dn_last_rwd_flit_position[k] = 0;
      dn_last_rwd_after_req_flit[k] = 0;
    end
  endfunction

  task automatic check_registers_at_rest();
    reg_check(ADDR_ID);
    reg_check(ADDR_CTRL);
    reg_check(ADDR_LINK_MODE);
    reg_check(ADDR_DROP_COUNT);
    reg_check(ADDR_DROP_ADDR_LO);
    reg_check(ADDR_DROP_ADDR_HI);
    reg_check(ADDR_FORMAT_ERRORS);
    for (int n = 0; n < WINDOWS; n++) begin
      reg_check(window_base_addr(n));
      reg_check(window_size_addr(n));
      reg_check(window_dev_base_addr(n));
      reg_check(window_ctrl_addr(n));
    end
    for (int k = 0; k < PORTS; k++) begin
      reg_check(flit_mode_addr(k));
      reg_check(req_limit_addr(k));
      reg_check(rwd_limit_addr(k));
      reg_check(req_out_addr(k));
      reg_check(rwd_out_addr(k));
    end
  endtask

  function automatic real truncated(real value);
    return $floor(value * 10000.0) / 10000.0;
  endfunction

  // Runs

  task automatic run_workload();
    real ingress_rate;
    real egress_rate;
    real port_rate;
    configure_ports(0, 4'b0000, 32, 32);
    set_window(0, 24'h010, 24'd16, 24'h200, window_ctrl(1, 1, 0, 0, 1, 0, 0));
    enable_port();
    traffic_kind = TRAFFIC_BLOCKS;
    block_window = 0;
    link_slow = 1;
    data_first_percent = 100;
    dn_delay_min = 1;
    dn_delay_max = 2;
    for (int phase = 0; phase < 2; phase++) begin
      block_port_a = 2 * phase;
      block_port_b = 2 * phase + 1;
      if (phase == 1) begin
        set_window(0, 24'h010, 24'd16, 24'h200, window_ctrl(1, 1, 0, 2, 3, 0, 0));
      end
      traffic_on = 1;
      wait_cycles(400);
      measure_in = 1;
      measure_out[block_port_a] = 1;
      measure_out[block_port_b] = 1;
      wait_cycles(2000);
      measure_in = 0;
      measure_out[block_port_a] = 0;
      measure_out[block_port_b] = 0;
      drain(400);
    end
    ingress_rate = real'(measured_in_slots) / real'(measured_in_cycles);
    egress_rate = 4.0;
    for (int k = 0; k < PORTS; k++) begin
      if (measured_out_cycles[k] == 0) begin
        fail($sformatf("port %0d was not measured", k));
        continue;
      end
      port_rate = real'(measured_out_slots[k]) / real'(measured_out_cycles[k]);
      $display("port %0d: %0d slots in %0d cycles, %0d flits, empty %0d header and %0d generic positions", k,
               measured_out_slots[k], measured_out_cycles[k], measured_out_flits[k], measured_out_empty_header[k],
               measured_out_empty_generic[k]);
      if (port_rate < egress_rate) begin
        egress_rate = port_rate;
      end
    end
    $display("ingress: %0d slots in %0d beats in %0d cycles", measured_in_slots, measured_in_beats, measured_in_cycles);
    $display("FIGURE ingress_slot_rate %0.4f", truncated(ingress_rate));
    $display("FIGURE egress_slot_rate %0.4f", truncated(egress_rate));
    if (ingress_rate < 4.0 || egress_rate < 2.0) begin
      fail($sformatf("equal mix below 4 slots a cycle in or 2 at each port: %0.4f in, %0.4f out", ingress_rate, egress_rate));
    end
  endtask

  task automatic run_latency();
    int read_worst;
    int credit_worst;
    configure_ports(0, 4'b0000, 32, 32);
    set_window(0, 24'h020, 24'd4, 24'h000, window_ctrl(1, 2, 1, 0, 1, 2, 3));
    enable_port();
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    read_worst = 0;
    credit_worst = -100;
    for (int k = 0; k < 2 * PORTS; k++) begin
      m2s_message message;
      longint credit_edge;
      int credit_latency;
      crd_req_launch_edges.delete();
      queue_message(CLASS_REQ, address_in_window(0, k % PORTS));
      message = pending_source[0];
      wait_cycles(60);
      if (message.receive_edge < 0 || message.port != k % PORTS) begin
        fail("latency probe not decoded as planned");
      end
      credit_edge = -1;
      foreach (crd_req_launch_edges[i]) begin
        if (crd_req_launch_edges[i] >= message.sample_edge && credit_edge < 0) begin
          credit_edge = crd_req_launch_edges[i];
        end
      end
      if (credit_edge < 0) begin
        fail("no Req credit returned for the latency probe");
        continue;
      end
      credit_latency = int'(credit_edge - (message.sample_edge + 9));
      $display("probe to port %0d: read latency %0d, credit latency %0d", k % PORTS, last_read_latency, credit_latency);
      if (last_read_latency > read_worst) begin
        read_worst = last_read_latency;
      end
      if (credit_latency > credit_worst) begin
        credit_worst = credit_latency;
      end
      if (last_read_latency > 18) begin
        fail($sformatf("read latency %0d above 18", last_read_latency));
      end
      if (credit_latency > 4 || credit_latency < 0) begin
        fail($sformatf("credit launched %0d edges after the fixed dequeue edge", credit_latency));
      end
    end
    drain(200);
    $display("FIGURE read_latency_cycles %0d", read_worst);
    $display("FIGURE credit_latency_cycles %0d", credit_worst);
  endtask

  task automatic run_flit256();
    configure_ports(1, 4'b1111, 32, 32);
    reg_check(ADDR_LINK_MODE);
    set_window(0, 24'h040, 24'd8, 24'h100, window_ctrl(1, 2, 1, 0, 1, 2, 3));
    enable_port();

    // Flit mode writes while enabled are ignored
    reg_write(ADDR_LINK_MODE, 32'h0);
    reg_check(ADDR_LINK_MODE);
    for (int k = 0; k < PORTS; k++) begin
      reg_write(flit_mode_addr(k), 32'h0);
      reg_check(flit_mode_addr(k));
    end

    // Ingress at one flit every four cycles, with at most one header of a class in a beat
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.push_back(0);
    header_spread = 1;
    junk = 1;
    traffic_on = 1;
    wait_cycles(200);
    measure_in = 1;
    wait_cycles(800);
    measure_in = 0;
    $display("ingress: %0d flits in %0d cycles", measured_in_flits, measured_in_cycles);
    if (measured_in_flits < measured_in_cycles / 4 - 1) begin
      fail($sformatf("ingress took %0d flits in %0d cycles, below one every four", measured_in_flits,
                     measured_in_cycles));
    end
    drain(600);

    // One port under load at one flit every eight cycles
    set_window(0, 24'h040, 24'd8, 24'h100, window_ctrl(1, 0, 0, 3, 0, 0, 0));
    traffic_on = 1;
    wait_cycles(200);
    measure_out[3] = 1;
    wait_cycles(800);
    measure_out[3] = 0;
    $display("port 3: %0d flits, %0d valid beats in %0d cycles", measured_out_flits[3], measured_out_valid[3],
             measured_out_cycles[3]);
    if (measured_out_flits[3] < measured_out_cycles[3] / 8 - 1) begin
      fail($sformatf("port 3 sent %0d flits in %0d cycles, below one every eight", measured_out_flits[3],
                     measured_out_cycles[3]));
    end
    drain(1500);

    // Link flits that run on past their fourth beat, where only the fourth beat loses its last slot
    set_window(0, 24'h040, 24'd8, 24'h100, window_ctrl(1, 2, 1, 0, 1, 2, 3));
    long_flit_percent = 40;
    traffic_on = 1;
    wait_cycles(300);
    drain(1500);
    long_flit_percent = 0;
    check_registers_at_rest();
  endtask

  task automatic run_windows();
    axi_transaction transaction;
    int port;
    logic [51:0] device_address;
    configure_ports(0, 4'b1010, 32, 32);

    // The specification's example
    set_window(1, 24'h002, 24'd2, 24'h001, window_ctrl(1, 1, 0, 0, 1, 0, 0));
    model.decode(52'h0_0000_2000_0100, port, device_address);
    if (port != 1 || device_address != 52'h0_0000_1000_0000) begin
      fail("model disagrees with the decode example");
    end
    model.decode(52'h0_0000_2000_0200, port, device_address);
    if (port != 0 || device_address != 52'h0_0000_1000_0100) begin
      fail("model disagrees with the decode example");
    end

    set_window(0, 24'h101, 24'd4, 24'h801, window_ctrl(1, 0, 0, 1, 0, 0, 0));
    set_window(2, 24'h203, 24'd8, 24'hABC, window_ctrl(1, 2, 3, 3, 2, 1, 0));
    set_window(3, 24'h307, 24'd16, 24'h0F3, window_ctrl(1, 1, 6, 2, 3, 0, 0));
    set_window(4, 24'h206, 24'd8, 24'hF05, window_ctrl(1, 0, 2, 0, 0, 0, 0));
    set_window(5, 24'h401, 24'd2, 24'h002, window_ctrl(1, 3, 0, 1, 1, 1, 1));
    set_window(6, 24'h502, 24'd2, 24'h003, window_ctrl(1, 0, 7, 1, 1, 1, 1));
    set_window(7, 24'h603, 24'd3, 24'h005, window_ctrl(0, 0, 0, 1, 1, 1, 1));
    check_registers_at_rest();
    enable_port();

    traffic_kind = TRAFFIC_RANDOM;
    for (int n = 0; n < WINDOWS; n++) begin
      traffic_windows.push_back(n);
    end
    miss_percent = 10;
    empty_percent = 10;
    format_error_percent = 2;
    junk = 1;
    data_lag_max = 24;
    link_random_latency = 1;
    dn_delay_min = 1;
    dn_delay_max = 12;
    traffic_on = 1;
    wait_cycles(600);

    // Window 0 moved during traffic, decode by decode. Before half of the moves, a burst of Req to window 0 fills the
    // input FIFO, so that headers sampled before the write wait in it while the new window is committed.
    for (int move = 0; move < 8; move++) begin
      reg_write(window_base_addr(0), {8'b0, 24'h101 + 24'(move * 17)});
      reg_write(window_dev_base_addr(0), {8'b0, 24'h800 + 24'(move)});
      wait_cycles(random_range(0, 40));
      if (move % 2 == 0) begin
        traffic_windows.delete();
        traffic_windows.push_back(0);
        req_percent = 100;
        miss_percent = 0;
        empty_percent = 0;
        pending_source.delete();
        wait_cycles(12);
      end
      hold_headers = 1;
      transaction = queue_write(window_ctrl_addr(0), window_ctrl(1, move % 3, move % 7, move % 4, 3 - move % 4, 1, 2),
                                4'hF);
      wait_transaction(transaction);
      hold_headers = 0;
      $display("window 0 moved: control word accepted at edge %0d, response at edge %0d", transaction.accept_edge,
               transaction.response_edge);
      traffic_windows.delete();
      for (int n = 0; n < WINDOWS; n++) begin
        traffic_windows.push_back(n);
      end
      req_percent = 50;
      miss_percent = 10;
      empty_percent = 10;
      wait_cycles(random_range(40, 160));
    end
    drain(800);

    // Each window in turn made invalid in one of three ways, with traffic into its range
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    for (int n = 0; n < WINDOWS; n++) begin
      logic [31:0] saved;
      saved = model.active_ctrl[n];
      hold_headers = 1;
      reg_write(window_ctrl_addr(n), n % 3 == 0 ? (saved & ~32'h1) : (n % 3 == 1 ? (saved | 32'h6) : (saved | 32'h70)));
      hold_headers = 0;
      for (int i = 0; i < 4; i++) begin
        queue_message(i % 2, address_in_window(n, -1));
      end
      wait_cycles(40);
      hold_headers = 1;
      reg_write(window_ctrl_addr(n), saved | 32'h1);
      hold_headers = 0;
      for (int i = 0; i < 4; i++) begin
        queue_message(i % 2, address_in_window(n, -1));
      end
      wait_cycles(40);
    end
    drain(400);

    // Four ways over a base whose two low bits are not zero, so that the interleave offset borrows
    set_window(3, 24'h30E, 24'd16, 24'h0F3, window_ctrl(1, 2, 1, 0, 1, 2, 3));
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    for (int i = 0; i < 24; i++) begin
      queue_message(i % 3 == 0 ? CLASS_REQ : CLASS_RWD, address_in_window(3, -1));
    end
    drain(600);

    // Window 0 moved while a burst of RwD headers waits in the input FIFO
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.delete();
    traffic_windows.push_back(0);
    data_first_percent = 0;
    traffic_on = 1;
    for (int move = 0; move < 4; move++) begin
      reg_write(window_base_addr(0), {8'b0, 24'h111 + 24'(move * 13)});
      reg_write(window_dev_base_addr(0), {8'b0, 24'h900 + 24'(move)});
      req_percent = 0;
      miss_percent = 0;
      empty_percent = 0;
      pending_source.delete();
      wait_cycles(12);
      hold_headers = 1;
      transaction = queue_write(window_ctrl_addr(0), window_ctrl(1, 2 - move % 3, move, move % 4, 3 - move % 4, 2, 1),
                                4'hF);
      wait_transaction(transaction);
      hold_headers = 0;
      $display("window 0 moved under RwD: control word accepted at edge %0d, response at edge %0d", transaction.accept_edge,
               transaction.response_edge);
      wait_cycles(random_range(40, 100));
    end
    drain(800);
    data_first_percent = 50;
    req_percent = 50;

    // A single miss sets the drop registers
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    queue_message(CLASS_RWD, address_missing());
    queue_message(CLASS_REQ, address_in_window(2, 1));
    drain(300);
    reg_check(ADDR_DROP_COUNT);
    reg_check(ADDR_DROP_ADDR_LO);
    reg_check(ADDR_DROP_ADDR_HI);
    reg_check(ADDR_FORMAT_ERRORS);
    $display("drops %0d, format errors %0d, headers %0d", model.drop_count, model.format_errors, headers_sent);
    if (model.drop_count == 0 || model.format_errors == 0) begin
      fail("run made no drop or no format error");
    end

    // Shadow against active
    reg_write(window_base_addr(7), 32'h0000_0777);
    reg_check(window_base_addr(7));
    reg_check(window_ctrl_addr(7));
    check_registers_at_rest();
    run_windows_rwd_backlog();
  endtask

  task automatic run_credits();
    configure_ports(0, 4'b0100, 32, 32);
    reg_write(req_limit_addr(0), 32'd4);
    reg_write(rwd_limit_addr(0), 32'd2);
    set_window(0, 24'h080, 24'd8, 24'h000, window_ctrl(1, 2, 0, 0, 1, 2, 3));
    set_window(1, 24'h090, 24'd8, 24'h050, window_ctrl(1, 0, 0, 1, 0, 0, 0));
    enable_port();
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.push_back(0);

    // Downstream credits held back until the host runs out
    for (int k = 0; k < PORTS; k++) begin
      dn_hold[k] = 1;
    end
    traffic_on = 1;
    wait_cycles(400);
    $display("with credits held: host %0d %0d %0d, outstanding at port 0 %0d %0d", host_req_credits, host_rwd_credits,
             host_data_credits, dn_req_received[0] - dn_req_returned[0], dn_rwd_received[0] - dn_rwd_returned[0]);
    if (host_req_credits > 1 && host_rwd_credits > 1) begin
      fail("host credits were not exhausted while downstream credits were held");
    end
    if (dn_req_received[0] != 4 || dn_rwd_received[0] != 2) begin
      fail($sformatf("port 0 took %0d Req and %0d RwD against limits 4 and 2", dn_req_received[0], dn_rwd_received[0]));
    end
    for (int k = 0; k < PORTS; k++) begin
      reg_check(req_out_addr(k));
      reg_check(rwd_out_addr(k));
    end
    for (int k = 0; k < PORTS; k++) begin
      dn_hold[k] = 0;
    end
    drain(1500);

    // Returns with nothing outstanding are ignored
    spurious_returns = 3;
    wait_cycles(20);
    for (int k = 0; k < PORTS; k++) begin
      reg_check(req_out_addr(k));
      reg_check(rwd_out_addr(k));
    end

    // The specification's case: 10 outstanding, limit cut from 16 to 4
    reg_write(req_limit_addr(1), 32'd16);
    dn_hold[1] = 1;
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    for (int i = 0; i < 10; i++) begin
      queue_message(CLASS_REQ, address_in_window(1, 1));
    end
    wait_cycles(60);
    if (dn_req_received[1] - dn_req_returned[1] != 10) begin
      fail("port 1 does not hold 10 Req credits");
    end
    reg_write(req_limit_addr(1), 32'd4);
    for (int i = 0; i < 6; i++) begin
      queue_message(CLASS_REQ, address_in_window(1, 1));
    end
    dn_delay_min = 8;
    dn_delay_max = 8;
    wait_cycles(40);
    reg_check(req_out_addr(1));
    dn_hold[1] = 0;
    drain(600);

    // Limits written up and down during traffic
    dn_delay_min = 1;
    dn_delay_max = 20;
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.delete();
    traffic_windows.push_back(0);
    traffic_windows.push_back(1);
    traffic_on = 1;
    for (int i = 0; i < 24; i++) begin
      int k;
      k = random_below(PORTS);
      wait_cycles(random_range(10, 60));
      if (chance(50)) begin
        reg_write(req_limit_addr(k), 32'(random_range(i % 6 == 0 ? 0 : 1, 32)));
      end else begin
        reg_write(rwd_limit_addr(k), 32'(random_range(i % 6 == 0 ? 0 : 1, 32)));
      end
    end
    for (int k = 0; k < PORTS; k++) begin
      reg_write(req_limit_addr(k), 32'd32);
      reg_write(rwd_limit_addr(k), 32'd32);
    end
    drain(1500);

    // Ten RwD headers to port 1 ahead of their data, then nine lines at once and the last one late
    traffic_kind = TRAFFIC_LIST;
    data_lag_min = 1000;
    data_lag_max = 1000;
    traffic_on = 1;
    for (int i = 0; i < 10; i++) begin
      queue_message(CLASS_RWD, address_in_window(1, 1));
    end
    while (pending_source.size() > 0) begin
      @(cycle_done);
    end
    wait_cycles(30);
    foreach (data_owed[i]) begin
      data_owed[i].data_ready_edge = i < 9 ? edge_number : edge_number + 40;
    end
    data_lag_min = 0;
    data_lag_max = 0;
    drain(600);
    check_registers_at_rest();
  endtask

  task automatic run_resets();
    axi_transaction transaction;
    axi_transaction access;
    logic [31:0] value;
    longint release_edge;
    configure_ports(0, 4'b0011, 32, 32);
    set_window(0, 24'h0A0, 24'd8, 24'h123, window_ctrl(1, 2, 2, 3, 2, 1, 0));
    enable_port();

    // Enable written twice returns no second pool
    reg_write(ADDR_CTRL, 32'h1);
    wait_cycles(30);
    if (host_req_credits != POOL_REQ || host_rwd_credits != POOL_RWD || host_data_credits != POOL_DATA) begin
      fail("second enable changed the host credits");
    end
    reg_write(ADDR_CTRL, 32'h0);
    reg_check(ADDR_CTRL);

    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.push_back(0);
    junk = 1;
    empty_percent = 5;
    traffic_on = 1;
    wait_cycles(300);

    // Core reset alone in mid-traffic, with a read in flight
    wait_aclk_edge_next();
    transaction = queue_read(ADDR_ID);
    wait_cycles(3);
    core_reset_begin();
    reset_credit_noise = 1;
    wait_cycles(40);
    access = queue_write(window_base_addr(3), 32'h0000_0555, 4'hF);
    wait_cycles(1);
    reset_credit_noise = 0;
    core_reset_end();
    release_edge = edge_number;
    wait_transaction(transaction);
    if (transaction.response != RESP_SLVERR && !(transaction.response == RESP_OKAY && transaction.read_data == ID_VALUE)) begin
      fail("read in flight at core reset did not end with SLVERR");
    end
    wait_transaction(access);
    $display("core reset released at edge %0d, first access accepted at edge %0d", release_edge, access.accept_edge);
    if (access.response != RESP_OKAY) begin
      fail("first access after core reset failed");
    end
    reg_check(window_base_addr(3));
    wait_cycles(40);
    check_registers_at_rest();
    for (int k = 0; k < PORTS; k++) begin
      if (model.req_outstanding[k] != 0 || model.rwd_outstanding[k] != 0) begin
        fail("downstream credits outstanding after core reset");
      end
    end

    // Back to traffic after the reset
    configure_ports(0, 4'b0101, 16, 8);
    set_window(0, 24'h0A0, 24'd8, 24'h321, window_ctrl(1, 2, 0, 0, 1, 2, 3));
    enable_port();
    traffic_on = 1;
    wait_cycles(300);

    // AXI4-Lite reset alone in mid-read and mid-write, traffic going on
    reg_write(window_base_addr(6), 32'h0000_0666);
    wait_aclk_edge_next();
    transaction = queue_read(window_base_addr(6));
    while (!transaction.accepted) begin
      @(cycle_done);
    end
    wait_cycles(1);
    axi_reset_begin();
    wait_cycles(20);
    access = queue_read(ADDR_ID);
    wait_aclk_edge_next();
    axi_reset_end();
    release_edge = edge_number;
    wait_transaction(access);
    $display("aresetn released at edge %0d, first read accepted at edge %0d", release_edge, access.accept_edge);
    if (access.read_data != ID_VALUE) begin
      fail("first read after aresetn did not return ID");
    end

    wait_aclk_edge_next();
    transaction = queue_write(window_base_addr(6), 32'h0000_0999, 4'hF);
    while (!transaction.accepted) begin
      @(cycle_done);
    end
    axi_reset_begin();
    wait_cycles(12);
    access = queue_read(window_base_addr(6));
    access.check = 0;
    wait_aclk_edge_next();
    axi_reset_end();
    wait_transaction(access);
    if (access.read_data != 32'h0000_0666 && access.read_data != 32'h0000_0999) begin
      fail($sformatf("window base after an abandoned write reads 0x%08h", access.read_data));
    end
    model.shadow_base[6] = access.read_data[23:0];
    reg_check(window_ctrl_addr(0));
    wait_cycles(200);

    // Test mode holds both synchronised resets released, so neither reset input may disturb traffic or registers
    test_mode = 1;
    wait_cycles(4);
    rst_n = 0;
    wait_cycles(20);
    rst_n = 1;
    wait_aclk_edge_next();
    aresetn = 0;
    wait_cycles(20);
    aresetn = 1;
    wait_cycles(4);
    test_mode = 0;
    drain(1500);
    check_registers_at_rest();

    // The first RwD after a core reset, its data late, when the last line written before the reset was line 0
    for (int round = 0; round < 2; round++) begin
      core_reset_begin();
      wait_cycles(10);
      core_reset_end();
      configure_ports(0, 4'b0000, 32, 32);
      set_window(0, 24'h0A0, 24'd8, 24'h123, window_ctrl(1, 0, 0, 2, 0, 0, 0));
      enable_port();
      traffic_kind = TRAFFIC_LIST;
      data_lag_min = 40 * round;
      data_lag_max = 40 * round;
      traffic_on = 1;
      queue_message(CLASS_RWD, address_in_window(0, 2));
      drain(300);
    end
    data_lag_min = 0;
    data_lag_max = 0;
    check_registers_at_rest();

    // Shortest core reset, from a disabled port
    core_reset_begin();
    wait_cycles(8);
    core_reset_end();
    run_short_reset();
  endtask

  // Core reset of exactly four cycles
  function automatic bit every_port_active();
    if (!lnk_credit || (crd_req_count == 0 && crd_rwd_count == 0 && crd_data_count == 0)) begin
      return 0;
    end
    for (int k = 0; k < PORTS; k++) begin
      if (!dn_valid[k]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Called at edge E, rst_n is sampled low by the rising edges of clk N to N+3 that follow edges E to E+3, and high from
  // N+4. Values read at edge E+1 were launched by N. A register write waits on AXI4-Lite from the first aclk edge at
  // which the slave must be in reset.
  task automatic short_core_reset(int round);
    longint first_low;
    longint release_edge;
    longint aclk_first;
    longint bus_assert_edge;
    longint bus_release_edge;
    string active_before;
    axi_transaction access;

    first_low = edge_number;
    release_edge = first_low + 4;
    aclk_first = aclk_edge_next() ? first_low : first_low + 1;
    bus_assert_edge = first_low + 3 + (first_low + 3 - aclk_first) % 2;
    bus_release_edge = release_edge + 3 + (release_edge + 3 - aclk_first) % 2;
    core_reset_begin();
    reset_credit_noise = 1;
    access = queue_write(window_base_addr(7), {8'b0, 24'(random64())}, 4'hF);
    access.start_edge = bus_assert_edge;

    // Fourth edge low, then release
    wait_cycles(3);
    active_before = active_outputs();
    @(posedge clk);
    #(period_ns / 4.0);
    reset_credit_noise = 0;
    core_reset_end();

    // The cycle loop holds every output quiet from the values launched by N+3 until ENABLE
    wait_cycles(24);
    $display("short reset %0d: rst_n low from edge %0d, active at N+2:%s", round, first_low, active_before);

    // Readies low from the slave's reset until release. The slave's own reset may be released as late as the aclk edge
    // at or after N+7, so it may first sample the valids one aclk edge later and raise the readies from there.
    wait_transaction(access);
    if (!access.accepted || access.accept_edge - 2 < release_edge || access.accept_edge - 2 > bus_release_edge + 2) begin
      fail($sformatf("write waiting from edge %0d through a core reset with N = %0d taken with readies launched at %0d",
                     bus_assert_edge, first_low, access.accept_edge - 2));
    end else if (access.response != RESP_OKAY) begin
      fail("write after a core reset failed");
    end

    // Link layer, packer and downstream ports have counted nothing
    if (link_credit_ready.size() != 0 || host_req_credits != 0 || host_rwd_credits != 0 || host_data_credits != 0 ||
        returned_req != 0 || returned_rwd != 0 || returned_data != 0) begin
      fail($sformatf("after a core reset the link layer holds %0d credits and the host %0d %0d %0d",
                     link_credit_ready.size(), host_req_credits, host_rwd_credits, host_data_credits));
    end
    for (int k = 0; k < PORTS; k++) begin
      if (dn_req_received[k] != 0 || dn_rwd_received[k] != 0 || dn_in_flit[k]) begin
        fail($sformatf("port %0d: beats counted after a core reset", k));
      end
    end
    if (round == 0) begin
      check_registers_at_rest();
    end else begin
      reg_check(ADDR_CTRL);
      reg_check(window_base_addr(7));
    end
  endtask

  // Reset at a moment when every port is active, once in each phase of aclk, then traffic again
  task automatic run_short_reset();
    int waited;
    for (int round = 0; round < 5; round++) begin
      configure_ports(1'(random_below(2)), 4'(random_below(16)), random_range(8, 32), random_range(8, 32));
      set_window(0, 24'h0C0, 24'd16, 24'(random64()), window_ctrl(1, 2, random_below(4), 0, 1, 2, 3));
      enable_port();
      if (round == 4) begin
        break;
      end
      traffic_kind = TRAFFIC_RANDOM;
      traffic_windows.delete();
      traffic_windows.push_back(0);
      req_percent = random_range(30, 70);
      data_first_percent = random_range(20, 80);
      junk = 1;
      link_random_latency = 1;
      traffic_on = 1;
      wait_cycles(random_range(60, 200));
      waited = 0;
      while (!every_port_active() || aclk_edge_next() != (round % 2 == 1)) begin
        wait_cycles(1);
        waited++;
        if (waited > 600) begin
          fail("no cycle with the link, the host credits and every downstream port active");
          break;
        end
      end
      short_core_reset(round);
    end
    traffic_on = 1;
    wait_cycles(200);
    drain(2000);
  endtask

  task automatic run_registers();
    axi_transaction write_transaction;
    axi_transaction read_transaction;
    logic [11:0] holes[$];
    int saturation_beats[$] = '{8192, 8191, 1, 2};
    check_registers_at_rest();

    // Holes in the map
    holes = '{12'h00C, 12'h020, 12'h0FC, 12'h180, 12'h1FC, 12'h214, 12'h21C, 12'h280, 12'h300, 12'hFFC};
    foreach (holes[i]) begin
      reg_check(holes[i]);
      reg_write(holes[i], 32'hFFFF_FFFF);
    end

    // Every writable field, undefined bits and strobes
    for (int n = 0; n < WINDOWS; n++) begin
      reg_write(window_base_addr(n), 32'hFFFF_FFFF);
      reg_write(window_size_addr(n), 32'h5A5A_5A5A);
      reg_write(window_dev_base_addr(n), 32'hA5A5_A5A5);
      reg_write(window_ctrl_addr(n), 32'hFFFF_FF00);
      reg_write(window_base_addr(n), 32'h0012_3400, 4'b0010);
    end
    for (int n = 0; n < WINDOWS; n++) begin
      reg_check(window_base_addr(n));
      reg_check(window_size_addr(n));
      reg_check(window_dev_base_addr(n));
      reg_check(window_ctrl_addr(n));
    end
    for (int k = 0; k < PORTS; k++) begin
      reg_write(flit_mode_addr(k), 32'hFFFF_FFFF);
      reg_write(req_limit_addr(k), 32'hFFFF_FFE0 | 32'(k));
      reg_write(rwd_limit_addr(k), 32'h0000_0100 | 32'(7 * k), 4'b0001);
      reg_write(req_out_addr(k), 32'hFFFF_FFFF);
      reg_write(rwd_out_addr(k), 32'hFFFF_FFFF);
    end
    reg_write(ADDR_LINK_MODE, 32'hFFFF_FFFF);
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_DROP_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP_ADDR_LO, 32'hFFFF_FFFF);
    reg_write(ADDR_DROP_ADDR_HI, 32'hFFFF_FFFF);
    reg_write(ADDR_FORMAT_ERRORS, 32'hFFFF_FFFF);
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_registers_at_rest();

    // Read and write waiting together
    wait_aclk_edge_next();
    write_transaction = queue_write(window_size_addr(2), 32'h0000_0042, 4'hF);
    read_transaction = queue_read(window_size_addr(2));
    wait_transaction(write_transaction);
    wait_transaction(read_transaction);
    if (!(write_transaction.accept_edge < read_transaction.accept_edge)) begin
      fail("read taken before the write that waited with it");
    end
    if (read_transaction.read_data != 32'h0000_0042) begin
      fail("read after the simultaneous write did not see it");
    end

    // Responses wait until taken
    write_transaction = queue_write(req_limit_addr(2), 32'd9, 4'hF);
    write_transaction.ready_delay = 6;
    wait_transaction(write_transaction);
    read_transaction = queue_read(req_limit_addr(2));
    read_transaction.ready_delay = 6;
    wait_transaction(read_transaction);

    // Writes back to back, then a strobe per byte
    for (int b = 0; b < 4; b++) begin
      reg_write(window_dev_base_addr(5), 32'h1122_3344 << b, 4'(1 << b));
      reg_check(window_dev_base_addr(5));
    end
    reg_write(window_ctrl_addr(3), 32'h0000_1234, 4'b0010);
    reg_check(window_ctrl_addr(3));

    // Link mode and flit modes written while disabled, then enable
    reg_write(ADDR_LINK_MODE, 32'h0);
    reg_write(flit_mode_addr(1), 32'h0);
    for (int n = 0; n < WINDOWS; n++) begin
      set_window(n, 24'(n), 24'd1, 24'(16 * n), window_ctrl(1, 0, 0, n % 4, 0, 0, 0));
    end
    for (int k = 0; k < PORTS; k++) begin
      reg_write(req_limit_addr(k), 32'd8);
      reg_write(rwd_limit_addr(k), 32'd8);
    end
    enable_port();
    traffic_kind = TRAFFIC_RANDOM;
    for (int n = 0; n < WINDOWS; n++) begin
      traffic_windows.push_back(n);
    end
    traffic_on = 1;
    wait_cycles(300);
    drain(1000);
    check_registers_at_rest();

    // Format error count up to its saturation
    // Every slot of these beats is a format error in 68-byte mode, so the count rises by four a beat. It is read at
    // 0x8000, where its top bit first sets, at 0xFFFC, and at 65,536 and 65,544 slots, where it must hold at 0xFFFF.
    // The 16,386 beats take about 16,400 cycles more than the watchdog's default allows.
    if (model.format_errors != 0 || model.link_mode) begin
      fail($sformatf("format error run starts at %0d errors in link mode %0d", model.format_errors, model.link_mode));
    end
    watchdog_cycles += 20000;
    foreach (saturation_beats[i]) begin
      error_beats = saturation_beats[i];
      drain(2 * saturation_beats[i] + 100);
      reg_check(ADDR_FORMAT_ERRORS);
    end
    $display("format errors %0d", model.format_errors);
  endtask

  task automatic run_arbitration();
    m2s_message rwd_probe;
    configure_ports(0, 4'b0000, 1, 1);
    set_window(0, 24'h0C0, 24'd4, 24'h000, window_ctrl(1, 0, 0, 0, 0, 0, 0));
    enable_port();
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;

    // Both classes at their limit of one, a backlog of each behind
    dn_hold[0] = 1;
    for (int i = 0; i < 6; i++) begin
      queue_message(CLASS_REQ, address_in_window(0, 0));
      queue_message(CLASS_RWD, address_in_window(0, 0));
    end
    wait_cycles(80);
    if (dn_req_received[0] != 1 || dn_rwd_received[0] != 1) begin
      fail("port 0 did not take exactly one header of each class");
    end

    // One credit of each class in one cycle, Req first every time
    for (int round = 0; round < 5; round++) begin
      int req_before;
      int rwd_before;
      req_before = dn_req_received[0];
      rwd_before = dn_rwd_received[0];
      dn_hold[0] = 0;
      wait_cycles(1);
      dn_hold[0] = 1;
      wait_cycles(40);
      if (dn_req_received[0] != req_before + 1 || dn_rwd_received[0] != rwd_before + 1) begin
        fail($sformatf("round %0d: %0d Req and %0d RwD granted for one credit each", round,
                       dn_req_received[0] - req_before, dn_rwd_received[0] - rwd_before));
      end else if (dn_last_rwd_position[0] < dn_last_req_position[0]) begin
        fail($sformatf("round %0d: RwD granted ahead of the Req", round));
      end
      $display("round %0d: Req at position %0d, RwD at position %0d", round, dn_last_req_position[0],
               dn_last_rwd_position[0]);
    end
    dn_hold[0] = 0;
    drain(400);

    // Req returned every cycle and a Req every cycle, with one RwD arriving behind two outstanding Req
    reg_write(req_limit_addr(0), 32'd2);
    reg_write(rwd_limit_addr(0), 32'd4);
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    dn_hold[0] = 1;
    queue_message(CLASS_REQ, address_in_window(0, 0));
    queue_message(CLASS_REQ, address_in_window(0, 0));
    wait_cycles(40);
    if (dn_req_received[0] - dn_req_returned[0] != 2) begin
      fail("port 0 does not hold two Req credits");
    end
    dn_req_return_ready[0].delete();
    req_limit_check[0] = 63;
    dn_req_always[0] = 1;
    dn_hold[0] = 0;
    data_first_percent = 100;
    queue_message(CLASS_RWD, address_in_window(0, 0));
    rwd_probe = pending_source[0];
    for (int i = 0; i < 200; i++) begin
      queue_message(CLASS_REQ, address_in_window(0, 0));
    end
    wait_cycles(120);
    if (rwd_probe.receive_edge < 0) begin
      fail("RwD still waiting behind the Req stream");
    end else begin
      $display("RwD data complete on the link at edge %0d, RwD launched at edge %0d, position %0d of its flit", rwd_probe.data_done_edge,
               rwd_probe.receive_edge - 1, dn_last_rwd_flit_position[0]);
      if (rwd_probe.receive_edge - 1 - rwd_probe.data_done_edge > 40) begin
        fail("RwD waited behind the Req stream");
      end
      if (dn_last_rwd_flit_position[0] == 0 && dn_last_rwd_after_req_flit[0]) begin
        fail("RwD took position 0 while Req were being granted");
      end
    end
    drain(600);
    wait_cycles(20);
    dn_req_always[0] = 0;
    dn_req_returned[0] = dn_req_received[0];
    req_limit_check[0] = int'(model.req_limit[0]);
    reg_check(req_out_addr(0));
    reg_check(rwd_out_addr(0));

    // Both classes to all four ports, data slots ahead of headers on the link, so that an RwD often waits for the last
    // of its data to reach the egress
    for (int k = 0; k < PORTS; k++) begin
      reg_write(req_limit_addr(k), 32'd32);
      reg_write(rwd_limit_addr(k), 32'd32);
    end
    set_window(1, 24'h0D0, 24'd16, 24'h400, window_ctrl(1, 2, 0, 0, 1, 2, 3));
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.push_back(1);
    req_percent = 50;
    data_first_percent = 90;
    traffic_on = 1;
    wait_cycles(3000);
    drain(1000);
    check_registers_at_rest();
    run_arbitration_rwd_behind_owed();
  endtask

  // A backlog of Req at port 0 and an RwD with its data behind a held credit, released with both classes' credits
  // returned every cycle from the same edge. The 200 Req that follow last more than 16 flits in either mode, so an
  // arbiter that grants one header a cycle starves the RwD if Req reach it every cycle. In this design they can't for
  // long, because a port's Req credit loop from the egress to the scheduler and back is 11 edges for 10 queue entries.
  // A port then takes at most 10 Req in any 11 cycles, and we check that the stream keeps close to that rate.
  localparam int STREAM_REQ = 200;

  task automatic run_req_stream(output int stream_beats);
    int req_before;
    int rwd_before;
    int received_before;
    int stream_end;
    int streak;
    int req_beats;
    int window;
    reg_write(req_limit_addr(0), 32'd4);
    reg_write(rwd_limit_addr(0), 32'd1);
    data_lag_min = 0;
    data_lag_max = 0;
    rwd_wait_longest[0] = 0;

    // Both classes at their limits, credits held
    req_before = dn_req_received[0];
    rwd_before = dn_rwd_received[0];
    dn_hold[0] = 1;
    traffic_on = 1;
    for (int i = 0; i < 4; i++) begin
      queue_message(CLASS_REQ, address_in_window(0, 0));
    end
    queue_message(CLASS_RWD, address_in_window(0, 0));
    wait_cycles(60);
    if (dn_req_received[0] - req_before != 4 || dn_rwd_received[0] - rwd_before != 1) begin
      fail("port 0 did not take its four Req and one RwD");
    end

    // Backlog in the egress and ingress queues
    queue_message(CLASS_RWD, address_in_window(0, 0));
    for (int i = 0; i < STREAM_REQ; i++) begin
      queue_message(CLASS_REQ, address_in_window(0, 0));
    end
    wait_cycles(150);

    // Release
    dn_req_return_ready[0].delete();
    dn_rwd_return_ready[0].delete();
    dn_req_always[0] = 1;
    dn_rwd_always[0] = 1;
    dn_hold[0] = 0;
    streak = 0;
    stream_beats = 0;
    req_beats = 0;
    window = 0;
    received_before = dn_req_received[0];
    stream_end = received_before + STREAM_REQ;
    while (dn_req_received[0] < stream_end && window < 2 * STREAM_REQ) begin
      wait_cycles(1);
      window++;
      if (dn_req_received[0] != received_before) begin
        req_beats++;
        streak++;
      end else begin
        streak = 0;
      end
      if (streak > stream_beats) begin
        stream_beats = streak;
      end
      received_before = dn_req_received[0];
    end
    $display("Req stream at port 0: Req in %0d of %0d beats, at most %0d in a row", req_beats, window, stream_beats);
    if (req_beats * 100 < window * 85) begin
      fail($sformatf("port 0: Req in only %0d of %0d beats of the stream", req_beats, window));
    end

    drain(400);
    wait_cycles(10);
    dn_req_always[0] = 0;
    dn_rwd_always[0] = 0;
    dn_req_returned[0] = dn_req_received[0];
    dn_rwd_returned[0] = dn_rwd_received[0];
    reg_check(req_out_addr(0));
    reg_check(rwd_out_addr(0));
  endtask

  // The reported case: Req offered every cycle while Req and RwD credits come back in the same cycles, every cycle or in
  // bursts. Each egress flit mode, both limits at 1 and at 63, and RwD data ahead of their headers at the egress (RwD
  // queued behind each other) or behind them (data late on the link). Six RwD in a row leave data owed near its bound,
  // and the 48 Req behind them take the header slots while those data drain. Each mode ends with the longer Req stream
  // of run_req_stream. +flits=68 or +flits=256 runs one egress flit mode only.
  task automatic run_rwd_wait();
    int longest;
    int longest_case;
    int case_number;
    int stream_beats;
    int flits_only;
    if (!$value$plusargs("flits=%d", flits_only)) begin
      flits_only = 0;
    end
    case_number = 0;
    longest = 0;
    longest_case = -1;
    for (int mode = 0; mode < 2; mode++) begin
      if (flits_only != 0 && flits_only != (mode == 1 ? 256 : 68)) begin
        continue;
      end
      core_reset_begin();
      wait_cycles(10);
      core_reset_end();
      wait_cycles(8);
      configure_ports(0, mode == 1 ? 4'b0001 : 4'b0000, 63, 63);
      set_window(0, 24'h0E0, 24'd4, 24'h000, window_ctrl(1, 0, 0, 0, 0, 0, 0));
      enable_port();
      traffic_kind = TRAFFIC_LIST;
      data_first_percent = 100;
      dn_delay_min = 1;
      dn_delay_max = 1;
      for (int returns = 0; returns < 2; returns++) begin
        for (int data_late = 0; data_late < 2; data_late++) begin
          for (int limits = 0; limits < 4; limits++) begin
            int req_limit;
            int rwd_limit;
            req_limit = limits % 2 == 0 ? 1 : 63;
            rwd_limit = limits < 2 ? 1 : 63;
            reg_write(req_limit_addr(0), 32'(req_limit));
            reg_write(rwd_limit_addr(0), 32'(rwd_limit));
            rwd_wait_longest[0] = 0;
            data_lag_min = data_late ? 24 : 0;
            data_lag_max = data_lag_min;
            dn_req_always[0] = returns == 0;
            dn_rwd_always[0] = returns == 0;
            traffic_on = 1;
            for (int group = 0; group < 2; group++) begin
              for (int i = 0; i < 6; i++) begin
                queue_message(CLASS_RWD, address_in_window(0, 0));
              end
              for (int i = 0; i < 48; i++) begin
                queue_message(CLASS_REQ, address_in_window(0, 0));
              end
            end
            if (returns == 1) begin
              for (int burst = 0; burst < 8; burst++) begin
                dn_hold[0] = 1;
                wait_cycles(12);
                dn_hold[0] = 0;
                wait_cycles(4);
              end
            end
            drain(800);
            wait_cycles(10);
            dn_req_always[0] = 0;
            dn_rwd_always[0] = 0;
            dn_req_returned[0] = dn_req_received[0];
            dn_rwd_returned[0] = dn_rwd_received[0];
            reg_check(req_out_addr(0));
            reg_check(rwd_out_addr(0));
            $display("case %0d: %0d-byte flits, limits Req %0d RwD %0d, credits returned %s, RwD data %s: longest RwD wait %0d flits",
                     case_number, mode == 1 ? 256 : 68, req_limit, rwd_limit, returns == 0 ? "every cycle" : "in bursts",
                     data_late ? "behind the header" : "ahead of the header", rwd_wait_longest[0]);
            if (rwd_wait_longest[0] > longest) begin
              longest = rwd_wait_longest[0];
              longest_case = case_number;
            end
            case_number++;
          end
        end
      end

      run_req_stream(stream_beats);
      $display("case %0d: %0d-byte flits, limits Req 4 RwD 1, a Req backlog released with both credits: at most %0d Req in a row, longest RwD wait %0d flits",
               case_number, mode == 1 ? 256 : 68, stream_beats, rwd_wait_longest[0]);
      if (rwd_wait_longest[0] > longest) begin
        longest = rwd_wait_longest[0];
        longest_case = case_number;
      end
      case_number++;
    end
    $display("longest RwD wait %0d flits, case %0d", longest, longest_case);
    if (longest < 2 && flits_only != 256) begin
      fail("no case left an RwD waiting behind owed data");
    end
    data_lag_min = 0;
    data_lag_max = 0;
    check_registers_at_rest();
    $display("FIGURE rwd_wait_flits %0d", rwd_wait_run_longest);
  endtask

  task automatic run_random();
    axi_transaction transaction;
    configure_ports(1'(random_below(2)), 4'(random_below(16)), random_range(1, 32), random_range(1, 32));
    for (int n = 0; n < WINDOWS; n++) begin
      logic [23:0] base;
      base = 24'(random_below(24'hFF_FF00));
      set_window(n, base, 24'(random_range(n == 0 ? 1 : 0, 48)), 24'(random64()),
                 window_ctrl(random_below(8) != 0, random_below(9) == 0 ? 3 : random_below(3),
                             random_below(9) == 0 ? 7 : random_below(7), random_below(4), random_below(4),
                             random_below(4), random_below(4)));
      traffic_windows.push_back(n);
    end
    check_registers_at_rest();
    enable_port();
    $display("link mode %0d, port modes %0d%0d%0d%0d, limits %0d/%0d", model.link_mode, model.flit_mode[0],
             model.flit_mode[1], model.flit_mode[2], model.flit_mode[3], model.req_limit[0], model.rwd_limit[0]);
    traffic_kind = TRAFFIC_RANDOM;
    req_percent = random_range(20, 80);
    miss_percent = 5;
    empty_percent = random_range(0, 20);
    data_first_percent = random_range(10, 90);
    format_error_percent = 1;
    cut_flit_percent = 2;
    data_lag_max = random_range(0, 30);
    junk = 1;
    link_random_latency = 1;
    dn_delay_min = 1;
    dn_delay_max = random_range(2, 30);
    traffic_on = 1;
    for (int step = 0; step < 8; step++) begin
      wait_cycles(random_range(100, 300));
      case (random_below(4))
        0: begin
          int n;
          n = random_below(WINDOWS);
          hold_headers = 1;
          transaction = queue_write(window_ctrl_addr(n), window_ctrl(1, random_below(3), random_below(7), random_below(4),
                                                                     random_below(4), random_below(4), random_below(4)),
                                    4'hF);
          wait_transaction(transaction);
          hold_headers = 0;
          $display("window %0d rewritten: control word accepted at edge %0d, response at edge %0d", n,
                   transaction.accept_edge, transaction.response_edge);
        end
        1: reg_write(req_limit_addr(random_below(PORTS)), 32'(random_range(1, 32)));
        2: reg_write(rwd_limit_addr(random_below(PORTS)), 32'(random_range(1, 32)));
        default: begin
          int k;
          k = random_below(PORTS);
          dn_hold[k] = !dn_hold[k];
        end
      endcase
    end
    for (int k = 0; k < PORTS; k++) begin
      dn_hold[k] = 0;
    end
    drain(2000);

    // A last miss alone, so that the latest drop is the same in arrival and in queue order
    traffic_kind = TRAFFIC_LIST;
    traffic_on = 1;
    queue_message(random_below(2), address_missing());
    drain(300);
    check_registers_at_rest();
    $display("headers %0d, drops %0d, format errors %0d, beats %0d", headers_sent, model.drop_count, model.format_errors,
             beats_sent);
  endtask

  // Watchdog
  initial begin
    wait (model != null);
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 20000;
    end
    wait (edge_number >= watchdog_cycles);
    $error("watchdog: run still going at edge %0d", edge_number);
    $display("BENCH FAIL");
    $finish;
  end

  // Everything is set before the cycle loop starts, since a gate-level run starts variables at random
  initial begin
    edge_number = 1;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    prng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    for (int i = 0; i < test_name.len(); i++) begin
      prng_state = (prng_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    if (prng_state == 0) begin
      prng_state = 1;
    end
    next_tag = 16'(random64());
    next_sequence = 0;
    ambiguous_headers = 0;
    headers_sent = 0;
    beats_sent = 0;
    measure_in = 0;
    measured_in_slots = 0;
    measured_in_cycles = 0;
    measured_in_flits = 0;
    measured_in_beats = 0;
    for (int k = 0; k < PORTS; k++) begin
      measure_out[k] = 0;
      measured_out_slots[k] = 0;
      measured_out_cycles[k] = 0;
      measured_out_flits[k] = 0;
      measured_out_valid[k] = 0;
      measured_out_empty_header[k] = 0;
      measured_out_empty_generic[k] = 0;
      dn_position[k] = 0;
      dn_last_req_position[k] = 0;
      dn_last_rwd_position[k] = 0;
      dn_flits[k] = 0;
      dn_max_req_outstanding[k] = 0;
      dn_max_rwd_outstanding[k] = 0;
      rwd_wait_longest[k] = 0;
    end
    rwd_wait_run_longest = 0;
    reset_credit_noise = 0;
    spurious_returns = 0;
    write_state = AXI_IDLE;
    read_state = AXI_IDLE;
    previous_bvalid_waiting = 0;
    previous_rvalid_waiting = 0;
    axi_reset_active = 1;
    axi_reset_edge = 1;
    core_reset_active = 1;
    core_reset_edge = 1;
    clear_traffic_state();
    set_traffic_defaults();
    model = new();

    // Inputs at reset
    rst_n = 0;
    aresetn = 0;
    lnk_valid = 0;
    lnk_data = '0;
    lnk_slot_type = '0;
    lnk_flit_start = 0;
    for (int k = 0; k < PORTS; k++) begin
      dn_crd_req[k] = 0;
      dn_crd_rwd[k] = 0;
    end
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;

    wait_cycles(12);
    wait_aclk_edge_next();
    core_reset_end();
    axi_reset_end();
    wait_cycles(8);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "flit256": run_flit256();
      "windows": run_windows();
      "credits": run_credits();
      "resets": run_resets();
      "short_reset": run_short_reset();
      "registers": run_registers();
      "arbitration": run_arbitration();
      "rwd_wait": run_rwd_wait();
      "random": run_random();
      default: fail({"unknown test ", test_name});
    endcase

    wait_cycles(20);
    for (int k = 0; k < PORTS; k++) begin
      $display("port %0d: %0d flits, %0d Req, %0d RwD, most outstanding %0d Req %0d RwD, longest RwD wait %0d flits", k,
               dn_flits[k], dn_req_received[k], dn_rwd_received[k], dn_max_req_outstanding[k], dn_max_rwd_outstanding[k],
               rwd_wait_longest[k]);
    end
    $display("run %s: %0d headers sent, %0d of them open to either window decode, %0d errors", test_name, headers_sent,
             ambiguous_headers, errors);
    $display("FIGURE cycles %0d", edge_number);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Window 0 moved behind a burst of RwD headers. The burst starts from full credits and lasts longer than the control
  // word takes to reach its commit, so RwD headers are still waiting when the new window takes effect.
  task automatic run_windows_rwd_backlog();
    axi_transaction transaction;
    traffic_kind = TRAFFIC_RANDOM;
    traffic_windows.delete();
    traffic_windows.push_back(0);
    req_percent = 0;
    miss_percent = 0;
    empty_percent = 0;
    data_first_percent = 0;
    for (int move = 0; move < 4; move++) begin
      reg_write(window_base_addr(0), {8'b0, 24'h181 + 24'(move * 11)});
      reg_write(window_dev_base_addr(0), {8'b0, 24'hA00 + 24'(move)});
      traffic_on = 1;
      wait_cycles(4);
      hold_headers = 1;
      transaction = queue_write(window_ctrl_addr(0), window_ctrl(1, move % 3, 3 - move, move % 4, 1, 2, 3 - move % 4),
                                4'hF);
      wait_transaction(transaction);
      hold_headers = 0;
      $display("window 0 moved behind an RwD burst: control word accepted at edge %0d, response at edge %0d",
               transaction.accept_edge, transaction.response_edge);
      drain(800);
    end
    data_first_percent = 50;
    req_percent = 50;
  endtask

  // At each port, a Req and two RwD with every data slot long in the egress, released by one credit of each class in one
  // cycle and a second RwD credit in the next. The Req takes the header slot and the first RwD the next position, so its
  // first two data slots fill the second beat. The second RwD then has its credit and its data, with two slots owed, so
  // it must take the header slot of the next flit.
  task automatic run_arbitration_rwd_behind_owed();
    m2s_message request;
    m2s_message first;
    m2s_message second;
    int waited;
    traffic_kind = TRAFFIC_LIST;
    data_first_percent = 50;
    for (int k = 0; k < PORTS; k++) begin
      reg_write(req_limit_addr(k), 32'd1);
      reg_write(rwd_limit_addr(k), 32'd2);

      // One Req and two RwD credits held
      dn_hold[k] = 1;
      traffic_on = 1;
      queue_message(CLASS_REQ, address_in_window(1, k));
      queue_message(CLASS_RWD, address_in_window(1, k));
      queue_message(CLASS_RWD, address_in_window(1, k));
      wait_cycles(60);
      if (dn_req_received[k] - dn_req_returned[k] != 1 || dn_rwd_received[k] - dn_rwd_returned[k] != 2) begin
        fail($sformatf("port %0d does not hold one Req and two RwD credits", k));
      end

      // Waiting behind them
      queue_message(CLASS_REQ, address_in_window(1, k));
      request = pending_source[$];
      queue_message(CLASS_RWD, address_in_window(1, k));
      first = pending_source[$];
      queue_message(CLASS_RWD, address_in_window(1, k));
      second = pending_source[$];
      wait_cycles(80);
      if (request.receive_edge >= 0 || first.receive_edge >= 0 || second.receive_edge >= 0) begin
        fail($sformatf("port %0d sent a header without a credit", k));
      end

      // Release
      dn_hold[k] = 0;
      waited = 0;
      while (second.receive_edge < 0 && waited < 60) begin
        wait_cycles(1);
        waited++;
      end
      if (second.receive_edge < 0) begin
        fail($sformatf("port %0d: second RwD not sent after the release", k));
      end else begin
        $display("port %0d: Req and first RwD launched at edge %0d and %0d, second RwD at edge %0d, position %0d of its flit",
                 k, request.receive_edge - 1, first.receive_edge - 1, second.receive_edge - 1,
                 dn_last_rwd_flit_position[k]);
        if (first.receive_edge != request.receive_edge) begin
          fail($sformatf("port %0d: first RwD not in the beat of the Req", k));
        end else if (second.receive_edge != first.receive_edge + 2 || dn_last_rwd_flit_position[k] != 0) begin
          fail($sformatf("port %0d: second RwD held back by two owed data slots", k));
        end
      end
      drain(400);
      wait_cycles(20);
      reg_check(req_out_addr(k));
      reg_check(rwd_out_addr(k));
    end
  endtask

endmodule
