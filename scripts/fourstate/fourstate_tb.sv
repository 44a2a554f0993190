// Four-state check of m2s_port: no control output is unknown after both resets
`timescale 1ns / 1ps

module fourstate_tb;

  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 4;
  localparam int MINIMUM_CYCLES = 600;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int REPORT_LIMIT = 20;

  // Test window: 256 MB at host address 0, four ways at 256 B over ports 0 to 3
  localparam logic [31:0] WINDOW_CONTROL = 32'h0000_E405;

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

  wire [PORTS-1:0] dn_valid;
  wire [PORTS-1:0][255:0] dn_data;
  wire [PORTS-1:0][3:0] dn_slot_type;
  wire [PORTS-1:0] dn_flit_start;
  logic [PORTS-1:0] dn_crd_req;
  logic [PORTS-1:0] dn_crd_rwd;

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
    .clk            (clk),
    .aclk           (aclk),
    .rst_n          (rst_n),
    .aresetn        (aresetn),
    .lnk_valid      (lnk_valid),
    .lnk_data       (lnk_data),
    .lnk_slot_type  (lnk_slot_type),
    .lnk_flit_start (lnk_flit_start),
    .lnk_credit     (lnk_credit),
    .crd_req_count  (crd_req_count),
    .crd_rwd_count  (crd_rwd_count),
    .crd_data_count (crd_data_count),
    .crd_drop_valid (crd_drop_valid),
    .crd_drop_class (crd_drop_class),
    .crd_drop_opcode(crd_drop_opcode),
    .crd_drop_tag   (crd_drop_tag),
    .crd_drop_ldid  (crd_drop_ldid),
    .dn0_valid      (dn_valid[0]),
    .dn0_data       (dn_data[0]),
    .dn0_slot_type  (dn_slot_type[0]),
    .dn0_flit_start (dn_flit_start[0]),
    .dn0_crd_req    (dn_crd_req[0]),
    .dn0_crd_rwd    (dn_crd_rwd[0]),
    .dn1_valid      (dn_valid[1]),
    .dn1_data       (dn_data[1]),
    .dn1_slot_type  (dn_slot_type[1]),
    .dn1_flit_start (dn_flit_start[1]),
    .dn1_crd_req    (dn_crd_req[1]),
    .dn1_crd_rwd    (dn_crd_rwd[1]),
    .dn2_valid      (dn_valid[2]),
    .dn2_data       (dn_data[2]),
    .dn2_slot_type  (dn_slot_type[2]),
    .dn2_flit_start (dn_flit_start[2]),
    .dn2_crd_req    (dn_crd_req[2]),
    .dn2_crd_rwd    (dn_crd_rwd[2]),
    .dn3_valid      (dn_valid[3]),
    .dn3_data       (dn_data[3]),
    .dn3_slot_type  (dn_slot_type[3]),
    .dn3_flit_start (dn_flit_start[3]),
    .dn3_crd_req    (dn_crd_req[3]),
    .dn3_crd_rwd    (dn_crd_rwd[3]),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_en        (scan_en),
    .test_mode      (test_mode)
  );

  // Clocks
  // Both clocks are made by blocking assignments in one process, so that their rising edges fall in one time step
  // ahead of every register update.
  initial begin
    clk = 1'b0;
    aclk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // Unknown values
  int unknown_count;
  int cycle;
  bit checking;
  bit sequence_done;

  function automatic bit unknown(logic [255:0] value);
    // Icarus 13 returns 1 from $isunknown on some known concatenations, so the reduction is used instead.
    return (^value) === 1'bx;
  endfunction

  function automatic void check_known(string name, logic [255:0] value);
    if (unknown(value)) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("FOURSTATE UNKNOWN cycle %0d: %s = %h", cycle, name, value);
      end
    end
  endfunction

  // Every output that a receiver reads in every cycle, and the fields behind each valid that is high
  function automatic void check_outputs();
    check_known("lnk_credit", 256'(lnk_credit));
    check_known("crd_req_count", 256'(crd_req_count));
    check_known("crd_rwd_count", 256'(crd_rwd_count));
    check_known("crd_data_count", 256'(crd_data_count));
    check_known("crd_drop_valid", 256'(crd_drop_valid));
    if (crd_drop_valid === 1'b1) begin
      check_known("crd_drop_class", 256'(crd_drop_class));
      check_known("crd_drop_opcode", 256'(crd_drop_opcode));
      check_known("crd_drop_tag", 256'(crd_drop_tag));
      check_known("crd_drop_ldid", 256'(crd_drop_ldid));
    end
    for (int k = 0; k < PORTS; k++) begin
      check_known($sformatf("dn%0d_valid", k), 256'(dn_valid[k]));
      check_known($sformatf("dn%0d_flit_start", k), 256'(dn_flit_start[k]));
      check_known($sformatf("dn%0d_slot_type", k), 256'(dn_slot_type[k]));
      if (dn_valid[k] === 1'b1) begin
        check_known($sformatf("dn%0d_data", k), dn_data[k]);
      end
    end
    check_known("axi_awready", 256'(axi_awready));
    check_known("axi_wready", 256'(axi_wready));
    check_known("axi_arready", 256'(axi_arready));
    check_known("axi_bvalid", 256'(axi_bvalid));
    check_known("axi_rvalid", 256'(axi_rvalid));
    if (axi_bvalid === 1'b1) begin
      check_known("axi_bresp", 256'(axi_bresp));
    end
    if (axi_rvalid === 1'b1) begin
      check_known("axi_rresp", 256'(axi_rresp));
      check_known("axi_rdata", 256'(axi_rdata));
    end
    check_known("scan_out", 256'(scan_out));
  endfunction

  // Link beats, prepared before the run
  logic [511:0] beat_data [$];
  logic [7:0] beat_type [$];
  int expected_req;
  int expected_rwd;
  int expected_drops;

  function automatic logic [127:0] header(logic [3:0] opcode, logic [15:0] tag, logic [51:0] address);
    logic [127:0] slot;
    slot = '0;
    slot[3:0] = opcode;
    slot[26:11] = tag;
    slot[72:27] = address[51:6];
    slot[77:74] = tag[3:0];
    return slot;
  endfunction

  // Host address that the test window sends to a port
  function automatic logic [51:0] address_for(int port, int line);
    return (52'(line) << 10) | (52'(port) << 8);
  endfunction

  function automatic logic [127:0] data_slot(int tag, int index);
    return {32'(tag), 32'(index), 64'hA5A5_0000_0000_5A5A ^ 64'(tag * 4 + index)};
  endfunction

  function automatic void add_beat(logic [1:0] type0, logic [127:0] slot0, logic [1:0] type1, logic [127:0] slot1,
                                   logic [1:0] type2, logic [127:0] slot2, logic [1:0] type3, logic [127:0] slot3);
    beat_type.push_back({type3, type2, type1, type0});
    beat_data.push_back({slot3, slot2, slot1, slot0});
  endfunction

  function automatic void prepare_traffic();
    logic [51:0] missing;
    missing = 52'h1_0000_0000;

    // Req to each port, two in one beat
    for (int port = 0; port < PORTS; port += 2) begin
      add_beat(2'd1, header(4'h0, 16'(16 + port), address_for(port, port)),
               2'd1, header(4'h1, 16'(17 + port), address_for(port + 1, port)),
               2'd0, '0, 2'd0, '0);
      expected_req += 2;
    end

    // RwD to each port, its data in the same beat and the next
    for (int port = 0; port < PORTS; port++) begin
      add_beat(2'd2, header(4'h1, 16'(32 + port), address_for(port, 7)),
               2'd3, data_slot(32 + port, 0), 2'd3, data_slot(32 + port, 1), 2'd3, data_slot(32 + port, 2));
      add_beat(2'd1, header(4'h0, 16'(40 + port), address_for(PORTS - 1 - port, 9)),
               2'd3, data_slot(32 + port, 3), 2'd0, '0, 2'd0, '0);
      expected_req++;
      expected_rwd++;
    end

    // A Req and an RwD that hit no window
    add_beat(2'd1, header(4'h0, 16'd60, missing), 2'd0, '0, 2'd0, '0, 2'd0, '0);
    add_beat(2'd2, header(4'h1, 16'd61, missing), 2'd3, data_slot(61, 0), 2'd3, data_slot(61, 1),
             2'd3, data_slot(61, 2));
    add_beat(2'd0, '0, 2'd3, data_slot(61, 3), 2'd0, '0, 2'd0, '0);
    expected_drops = 2;

    // Two headers of each class in one beat
    add_beat(2'd1, header(4'h0, 16'd70, address_for(2, 20)), 2'd2, header(4'h1, 16'd71, address_for(1, 20)),
             2'd1, header(4'h0, 16'd72, address_for(3, 20)), 2'd2, header(4'h1, 16'd73, address_for(1, 21)));
    add_beat(2'd0, '0, 2'd3, data_slot(71, 0), 2'd3, data_slot(71, 1), 2'd3, data_slot(71, 2));
    add_beat(2'd0, '0, 2'd3, data_slot(71, 3), 2'd3, data_slot(73, 0), 2'd3, data_slot(73, 1));
    add_beat(2'd0, '0, 2'd3, data_slot(73, 2), 2'd3, data_slot(73, 3), 2'd0, '0);
    expected_req += 2;
    expected_rwd += 2;
  endfunction

  // Link layer
  // A credit seen before an edge is spent on a beat sampled at the following edge.
  bit traffic_on;
  int link_credits;
  bit credit_seen;

  always @(negedge clk) begin
    if (credit_seen) begin
      link_credits++;
    end
    credit_seen = (lnk_credit === 1'b1) && checking;
    if (traffic_on && link_credits > 0 && beat_data.size() > 0) begin
      lnk_valid <= 1'b1;
      lnk_data <= beat_data.pop_front();
      lnk_slot_type <= beat_type.pop_front();
      link_credits--;
    end else begin
      lnk_valid <= 1'b0;
      lnk_data <= '0;
      lnk_slot_type <= '0;
    end
  end

  // Downstream ports: count what leaves and return one credit a cycle for each header
  int owed_req [PORTS];
  int owed_rwd [PORTS];
  int seen_req;
  int seen_rwd;
  int seen_drops;
  logic [3:0] types;

  always @(negedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      dn_crd_req[k] <= owed_req[k] > 0;
      dn_crd_rwd[k] <= owed_rwd[k] > 0;
      if (owed_req[k] > 0) begin
        owed_req[k]--;
      end
      if (owed_rwd[k] > 0) begin
        owed_rwd[k]--;
      end
      types = dn_slot_type[k];
      if (checking && dn_valid[k] === 1'b1) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (types[2*slot +: 2] === 2'd1) begin
            owed_req[k]++;
            seen_req++;
          end
          if (types[2*slot +: 2] === 2'd2) begin
            owed_rwd[k]++;
            seen_rwd++;
          end
        end
      end
    end
    if (checking && crd_drop_valid === 1'b1) begin
      seen_drops++;
    end
  end

  // Register access, driven and sampled at the falling edge of aclk
  logic [31:0] read_value;
  logic [1:0] response;

  task automatic register_write(logic [11:0] address, logic [31:0] data);
    @(negedge aclk);
    axi_awvalid <= 1'b1;
    axi_wvalid <= 1'b1;
    axi_awaddr <= address;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    do begin
      @(negedge aclk);
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    @(negedge aclk);
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    while (axi_bvalid !== 1'b1) begin
      @(negedge aclk);
    end
    response = axi_bresp;
    @(negedge aclk);
  endtask

  task automatic register_read(logic [11:0] address);
    @(negedge aclk);
    axi_arvalid <= 1'b1;
    axi_araddr <= address;
    do begin
      @(negedge aclk);
    end while (axi_arready !== 1'b1);
    @(negedge aclk);
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1) begin
      @(negedge aclk);
    end
    response = axi_rresp;
    read_value = axi_rdata;
    @(negedge aclk);
  endtask

  // Run
  int errors;

  initial begin
    rst_n = 1'b0;
    aresetn = 1'b0;
    lnk_valid = 1'b0;
    lnk_data = '0;
    lnk_slot_type = '0;
    lnk_flit_start = 1'b0;
    dn_crd_req = '0;
    dn_crd_rwd = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    prepare_traffic();

    // Each reset for exactly its stated minimum
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
      end
    join
    checking = 1'b1;

    // Registers: the ID, the window, the egress limits, then the enable
    register_read(12'h000);
    if (read_value !== 32'h4D32_5301 || response !== 2'b00) begin
      $display("FOURSTATE ERROR ID read %h with response %b", read_value, response);
      errors++;
    end
    register_write(12'h104, 32'd1);
    register_write(12'h10C, WINDOW_CONTROL);
    for (int k = 0; k < PORTS; k++) begin
      register_write(12'h204 + 12'(32 * k), 32'd8);
      register_write(12'h208 + 12'(32 * k), 32'd8);
    end
    register_write(12'h004, 32'd1);
    if (response !== 2'b00) begin
      $display("FOURSTATE ERROR enable write response %b", response);
      errors++;
    end
    traffic_on = 1'b1;
    register_read(12'h800);
    if (response !== 2'b11) begin
      $display("FOURSTATE ERROR unmapped read response %b", response);
      errors++;
    end
    while (beat_data.size() > 0) begin
      @(negedge clk);
    end
    repeat (100) @(negedge clk);
    register_read(12'h010);
    if (read_value !== 32'(expected_drops)) begin
      $display("FOURSTATE ERROR DROP_COUNT read %h", read_value);
      errors++;
    end
    while (cycle < MINIMUM_CYCLES) begin
      @(negedge clk);
    end
    sequence_done = 1'b1;
  end

  // Checker
  initial begin
    wait (checking);
    cycle = 0;
    while (!sequence_done && cycle < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycle++;
      check_outputs();
    end
    if (!sequence_done) begin
      $display("FOURSTATE ERROR time-out after %0d cycles", cycle);
      errors++;
    end
    if (beat_data.size() != 0 || seen_req != expected_req || seen_rwd != expected_rwd || seen_drops != expected_drops) begin
      $display("FOURSTATE ERROR traffic incomplete: %0d beats unsent, Req %0d of %0d, RwD %0d of %0d, drops %0d of %0d",
               beat_data.size(), seen_req, expected_req, seen_rwd, expected_rwd, seen_drops, expected_drops);
      errors++;
    end
    $display("FOURSTATE %0d cycles checked after reset, %0d unknown values, Req %0d, RwD %0d, drops %0d", cycle,
             unknown_count, seen_req, seen_rwd, seen_drops);
    if (unknown_count == 0 && errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
