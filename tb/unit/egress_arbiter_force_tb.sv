// Forced RwD grant of the late change, on egress_arbiter alone. The wait count never reaches its limit in this arbiter,
// so each case writes the count from the bench, at its limit or just below, and then makes an RwD ready.
module egress_arbiter_force_tb;
  import m2s_pkg::*;

  timeunit 1ns;
  timeprecision 100ps;

  localparam int REQ_LIMIT = 63;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic flit_mode_256 = 1'b0;
  logic req_occupied;
  logic rwd_occupied;
  logic req_credit_ok;
  logic rwd_credit_ok;
  logic [HDR_BITS-1:0] req_header;
  logic [HDR_BITS-1:0] rwd_header;
  logic [SLOT_BITS-1:0] data_head;
  logic [SLOT_BITS-1:0] data_next;
  logic [1:0] data_writing = 2'd0;
  logic [4:0] data_present;
  logic grant_req;
  logic grant_rwd;
  logic [1:0] data_taken;
  logic dn_valid;
  logic [2*SLOT_BITS-1:0] dn_data;
  logic [3:0] dn_slot_type;
  logic dn_flit_start;
  logic crd_req;
  logic crd_rwd;

  egress_arbiter dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .flit_mode_256 (flit_mode_256),
    .req_occupied  (req_occupied),
    .rwd_occupied  (rwd_occupied),
    .req_credit_ok (req_credit_ok),
    .rwd_credit_ok (rwd_credit_ok),
    .req_header    (req_header),
    .rwd_header    (rwd_header),
    .data_head     (data_head),
    .data_next     (data_next),
    .data_writing  (data_writing),
    .data_reading  (2'd0),
    .data_present  (data_present),
    .grant_req     (grant_req),
    .grant_rwd     (grant_rwd),
    .data_taken    (data_taken),
    .dn_valid      (dn_valid),
    .dn_data       (dn_data),
    .dn_slot_type  (dn_slot_type),
    .dn_flit_start (dn_flit_start),
    .crd_req       (crd_req),
    .crd_rwd       (crd_rwd)
  );

  always #1 clk = !clk;

  // Header queues, data window and credits
  // A data slot written in one cycle stands in the window from the next. The window has no size limit here, and
  // data_reading stays 0, so the arbiter sees fewer slots on their way than there are and its readiness is late, never
  // early.
  logic [15:0] req_queue[$];
  logic [15:0] rwd_queue[$];
  logic [SLOT_BITS-1:0] window[$];
  logic [SLOT_BITS-1:0] writing[$];
  int req_outstanding;
  int rwd_outstanding;
  int rwd_limit;
  int req_sent;

  function automatic logic [HDR_BITS-1:0] header_of(logic [1:0] kind, logic [15:0] id);
    return {kind, 62'd0, id};
  endfunction

  function automatic logic [SLOT_BITS-1:0] data_of(logic [15:0] id, int index);
    return {8'hda, 102'd0, 2'(index), id};
  endfunction

  assign req_occupied = req_queue.size() != 0;
  assign rwd_occupied = rwd_queue.size() != 0;
  assign req_header = header_of(SLOT_REQ, req_occupied ? req_queue[0] : 16'd0);
  assign rwd_header = header_of(SLOT_RWD, rwd_occupied ? rwd_queue[0] : 16'd0);
  assign req_credit_ok = req_outstanding < REQ_LIMIT;
  assign rwd_credit_ok = rwd_outstanding < rwd_limit;
  assign data_head = window.size() > 0 ? window[0] : '0;
  assign data_next = window.size() > 1 ? window[1] : '0;
  assign data_present = window.size() > 31 ? 5'd31 : 5'(window.size());

  int errors;
  int case_errors;

  // Only a case's first errors are printed, since a lost data slot puts every later one out of step
  function automatic void fail(input string message);
    if (case_errors < 8) begin
      $display("ERROR %s", message);
    end
    errors++;
    case_errors++;
  endfunction

  // The queues change just after the edge, so that the arbiter's registers load from the values before it.
  always @(posedge clk) begin
    logic granted_req;
    logic granted_rwd;
    logic [1:0] taken;
    logic [1:0] written;

    granted_req = grant_req;
    granted_rwd = grant_rwd;
    taken = data_taken;
    written = data_writing;
    if (!reset_n) begin
      req_outstanding <= 0;
      rwd_outstanding <= 0;
    end else begin
      if (grant_req && !req_credit_ok) begin
        fail($sformatf("%0t: Req granted without a credit", $time));
      end
      if (grant_rwd && !rwd_credit_ok) begin
        fail($sformatf("%0t: RwD granted without a credit", $time));
      end
      req_outstanding <= req_outstanding + int'(grant_req);
      rwd_outstanding <= rwd_outstanding + int'(grant_rwd);
      if (int'(data_taken) > window.size()) begin
        fail($sformatf("%0t: %0d data slots taken, %0d in the window", $time, data_taken, window.size()));
      end
    end
    #0.5;
    if (reset_n) begin
      if (granted_req) begin
        void'(req_queue.pop_front());
      end
      if (granted_rwd) begin
        void'(rwd_queue.pop_front());
      end
      for (int slot = 0; slot < int'(taken) && window.size() > 0; slot++) begin
        void'(window.pop_front());
      end
      for (int slot = 0; slot < int'(written); slot++) begin
        window.push_back(writing.pop_front());
      end
    end
  end

  // Output check
  // Every RwD header on the link owes its four data slots, which must take the next generic positions in order. Each
  // beat's credit returns must match its headers, one a class at most.
  logic [SLOT_BITS-1:0] owed[$];
  int flit;
  int position;
  int rwd_flit[logic [15:0]];
  int rwd_position[logic [15:0]];
  int rwd_place[logic [15:0]];
  int req_place[$];
  int data_slots_sent;

  // Position counted from the first flit after reset
  function automatic int place_of(int flit_number, int position_number);
    return (flit_mode_256 ? 16 : 4) * flit_number + position_number;
  endfunction

  always @(posedge clk) begin
    logic [1:0] slot_type;
    logic [SLOT_BITS-1:0] slot;
    int req_headers;
    int rwd_headers;

    if (reset_n && dn_valid) begin
      if (dn_flit_start) begin
        flit = flit + 1;
        position = 0;
      end
      req_headers = 0;
      rwd_headers = 0;
      for (int lane = 0; lane < 2; lane++) begin
        slot_type = dn_slot_type[2*lane +: 2];
        slot = dn_data[SLOT_BITS*lane +: SLOT_BITS];
        if (slot_type == SLOT_REQ || slot_type == SLOT_RWD) begin
          if (owed.size() != 0 && (flit_mode_256 || position != 0)) begin
            fail($sformatf("%0t: header at flit %0d position %0d while %0d data slots are owed", $time, flit, position,
                     owed.size()));
          end
        end
        if (slot_type == SLOT_REQ) begin
          req_headers++;
          req_place.push_back(place_of(flit, position));
        end
        if (slot_type == SLOT_RWD) begin
          rwd_headers++;
          rwd_flit[slot[15:0]] = flit;
          rwd_position[slot[15:0]] = position;
          rwd_place[slot[15:0]] = place_of(flit, position);
          for (int index = 0; index < 4; index++) begin
            owed.push_back(data_of(slot[15:0], index));
          end
        end
        if (slot_type == SLOT_DATA) begin
          data_slots_sent++;
          if (owed.size() == 0) begin
            fail($sformatf("%0t: data slot at flit %0d position %0d with none owed", $time, flit, position));
          end else if (slot != owed[0]) begin
            fail($sformatf("%0t: data slot %h at flit %0d position %0d, expected %h", $time, slot, flit, position,
                     owed[0]));
            void'(owed.pop_front());
          end else begin
            void'(owed.pop_front());
          end
        end
        if (slot_type == SLOT_EMPTY && owed.size() != 0 && (flit_mode_256 ? position != 15 : position != 0)) begin
          fail($sformatf("%0t: empty slot at flit %0d position %0d while data are owed", $time, flit, position));
        end
        if (flit_mode_256 && position == 15 && slot_type != SLOT_EMPTY) begin
          fail($sformatf("%0t: position 15 of a 256-byte flit is not empty", $time));
        end
        position++;
      end
      if (req_headers > 1 || rwd_headers > 1 || int'(crd_req) != req_headers || int'(crd_rwd) != rwd_headers) begin
        fail($sformatf("%0t: beat with %0d Req and %0d RwD headers returns credits %b %b", $time, req_headers,
                 rwd_headers, crd_req, crd_rwd));
      end
    end
  end

  // Stimulus
  task automatic start(input logic mode_256, input int limit);
    reset_n = 1'b0;
    case_errors = 0;
    flit_mode_256 = mode_256;
    rwd_limit = limit;
    data_writing = 2'd0;
    writing.delete();
    owed.delete();
    rwd_flit.delete();
    rwd_position.delete();
    rwd_place.delete();
    req_place.delete();
    req_queue.delete();
    rwd_queue.delete();
    window.delete();
    flit = 0;
    position = 0;
    data_slots_sent = 0;
    req_sent = 0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic write_data(input logic [15:0] id);
    for (int index = 0; index < 4; index += 2) begin
      writing.push_back(data_of(id, index));
      writing.push_back(data_of(id, index + 1));
      data_writing = 2'd2;
      @(negedge clk);
    end
    data_writing = 2'd0;
  endtask

  // Keeps a Req waiting in every cycle
  task automatic offer_req();
    while (req_queue.size() < 2) begin
      req_queue.push_back(16'h1000 + 16'(req_sent));
      req_sent++;
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) begin
      offer_req();
      @(negedge clk);
    end
  endtask

  // The state in which the next cycle is the given beat with the given data owed
  task automatic wait_for(input int beat, input int pending);
    int waited = 0;
    while (!(dut.beat == 3'(beat) && dut.pending_data == 5'(pending) && dut.beat_valid)) begin
      offer_req();
      @(negedge clk);
      waited++;
      if (waited > 64) begin
        fail($sformatf("%0t: beat %0d with %0d owed not reached", $time, beat, pending));
        return;
      end
    end
  endtask

  task automatic deposit_count(input logic [3:0] count);
    dut.wait_flits = count;
    dut.rwd_at_limit = count == 4'd15;
  endtask

  // Grant, debit and clear of the forced RwD, then drain. The forced RwD must go where a Req would have gone, and the
  // next Req must follow it at the given distance in positions.
  task automatic finish_case(input string name, input logic [15:0] id, input int flit_expected,
                             input int position_expected, input int req_distance_expected, input int data_left_expected);
    int req_distance;

    for (int cycle = 0; cycle < 40; cycle++) begin
      offer_req();
      @(negedge clk);
    end
    req_queue.delete();
    repeat (40) @(negedge clk);

    if (!rwd_flit.exists(id)) begin
      fail($sformatf("%s: RwD %h not sent", name, id));
      return;
    end
    if (rwd_flit[id] != flit_expected || rwd_position[id] != position_expected) begin
      fail($sformatf("%s: RwD %h at flit %0d position %0d, expected flit %0d position %0d", name, id, rwd_flit[id],
               rwd_position[id], flit_expected, position_expected));
    end
    if (owed.size() != 0 || window.size() != data_left_expected) begin
      fail($sformatf("%s: %0d data slots still owed, %0d left in the window", name, owed.size(), window.size()));
    end
    if (rwd_outstanding != rwd_flit.num()) begin
      fail($sformatf("%s: %0d RwD credits debited for %0d RwD headers", name, rwd_outstanding, rwd_flit.num()));
    end
    if (req_outstanding != req_place.size()) begin
      fail($sformatf("%s: %0d Req credits debited for %0d Req headers", name, req_outstanding, req_place.size()));
    end
    if (dut.wait_flits != 4'd0 || dut.rwd_at_limit) begin
      fail($sformatf("%s: wait count %0d, at limit %b after the grant", name, dut.wait_flits, dut.rwd_at_limit));
    end

    // Next Req after the forced RwD
    req_distance = -1;
    foreach (req_place[index]) begin
      if (req_distance < 0 && req_place[index] > rwd_place[id]) begin
        req_distance = req_place[index] - rwd_place[id];
      end
    end
    if (req_distance != req_distance_expected) begin
      fail($sformatf("%s: next Req %0d positions after the forced RwD, expected %0d", name, req_distance,
               req_distance_expected));
    end
    $display("%s: RwD %h at flit %0d position %0d, next Req %0d positions later, %0d data slots sent, %0d errors",
             name, id, rwd_flit[id], rwd_position[id], req_distance, data_slots_sent, case_errors);
  endtask

  initial begin
    errors = 0;
    rwd_limit = 63;
    req_outstanding = 0;
    rwd_outstanding = 0;
    #20000;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $fatal(1);
  end

  initial begin
    int first_flit;
    int req_before;

    // 68-byte, beat 0, nothing owed, Req ready
    // Without the limit the RwD takes position 1. At the limit it takes the header slot, and position 1 carries its
    // first data slot, not the Req.
    start(1'b0, 63);
    write_data(16'h00b1);
    cycles(6);
    wait_for(0, 0);
    deposit_count(4'd15);
    first_flit = flit + 1;
    rwd_queue.push_back(16'h00b1);
    finish_case("68-byte, nothing owed", 16'h00b1, first_flit, 0, 4, 0);

    // 68-byte, data owed
    // A is granted at position 1 and B is ready behind it. At the limit B takes the header slot of the next flit while
    // A's data still fill the generic positions, and B's data follow A's.
    start(1'b0, 63);
    write_data(16'h00a2);
    write_data(16'h00b2);
    cycles(4);
    wait_for(0, 0);
    first_flit = flit + 1;
    rwd_queue.push_back(16'h00a2);
    @(negedge clk);
    rwd_queue.push_back(16'h00b2);
    offer_req();
    wait_for(0, 2);
    deposit_count(4'd15);
    finish_case("68-byte, data owed", 16'h00b2, first_flit + 1, 0, 4, 0);

    // 68-byte, count reaching the limit
    // A is granted at position 1, the count is then set to 14, and B is ready behind it. The flit of A's grant does not
    // count and the next one, in which B is passed over, does. So B goes ahead of Req at the header slot of the flit
    // after that. From a count of 13 B is not forced and takes position 1 of that flit.
    for (int count = 13; count <= 14; count++) begin
      start(1'b0, 63);
      write_data(16'h00a7);
      write_data(16'h00b7);
      cycles(4);
      wait_for(0, 0);
      first_flit = flit + 1;
      rwd_queue.push_back(16'h00a7);
      @(negedge clk);
      deposit_count(4'(count));
      rwd_queue.push_back(16'h00b7);
      finish_case($sformatf("68-byte, count from %0d", count), 16'h00b7, first_flit + 2, count == 14 ? 0 : 1,
                  count == 14 ? 4 : 3, 0);
    end

    // 256-byte, nothing owed, mid-flit
    // At the limit the RwD takes the early position of the beat, ahead of the Req, and its data the next four.
    start(1'b1, 63);
    write_data(16'h00b3);
    cycles(6);
    wait_for(3, 0);
    deposit_count(4'd15);
    first_flit = flit + (dut.beat == 3'd0 ? 1 : 0);
    rwd_queue.push_back(16'h00b3);
    finish_case("256-byte, nothing owed", 16'h00b3, first_flit, 6, 5, 0);

    // 256-byte, last beat
    // Position 14 carries the RwD and position 15 stays empty, and its data go on in the next flit.
    start(1'b1, 63);
    write_data(16'h00b4);
    cycles(6);
    wait_for(7, 0);
    deposit_count(4'd15);
    first_flit = flit;
    rwd_queue.push_back(16'h00b4);
    finish_case("256-byte, last beat", 16'h00b4, first_flit, 14, 6, 0);

    // 256-byte, data owed
    // A is granted at position 11 of beat 5, so one of its slots is still owed at the next flit's first beat. There the
    // Req would win position 1. At the limit B takes it.
    start(1'b1, 63);
    write_data(16'h00a5);
    write_data(16'h00b5);
    cycles(4);
    wait_for(5, 0);
    first_flit = flit + (dut.beat == 3'd0 ? 1 : 0);
    offer_req();
    rwd_queue.push_back(16'h00a5);
    @(negedge clk);
    rwd_queue.push_back(16'h00b5);
    offer_req();
    wait_for(0, 1);
    deposit_count(4'd15);
    finish_case("256-byte, data owed", 16'h00b5, first_flit + 1, 1, 5, 0);

    // 68-byte, RwD limit 1
    // The forced RwD takes the only RwD credit, and the RwD behind it waits for its return.
    start(1'b0, 1);
    write_data(16'h00b6);
    write_data(16'h00c6);
    cycles(6);
    wait_for(0, 0);
    deposit_count(4'd15);
    first_flit = flit + 1;
    rwd_queue.push_back(16'h00b6);
    rwd_queue.push_back(16'h00c6);
    finish_case("68-byte, RwD limit 1", 16'h00b6, first_flit, 0, 4, 4);
    if (rwd_flit.exists(16'h00c6)) begin
      fail("second RwD sent with no RwD credit left");
    end
    if (rwd_queue.size() != 1) begin
      fail($sformatf("%0d RwD headers waiting, expected 1", rwd_queue.size()));
    end

    // 68-byte, at the limit with no RwD credit
    // The RwD is not ready, so it is not forced, the count holds and Req goes on at every beat.
    start(1'b0, 0);
    write_data(16'h00c8);
    cycles(6);
    wait_for(0, 0);
    deposit_count(4'd15);
    rwd_queue.push_back(16'h00c8);
    req_before = req_place.size();
    cycles(20);
    if (rwd_flit.num() != 0 || rwd_outstanding != 0) begin
      fail("RwD sent with no RwD credit");
    end
    if (req_place.size() - req_before < 18) begin
      fail($sformatf("%0d Req sent in 20 cycles at the limit, expected at least 18", req_place.size() - req_before));
    end
    if (dut.wait_flits != 4'd15 || !dut.rwd_at_limit) begin
      fail($sformatf("wait count %0d, at limit %b, expected to hold at the limit", dut.wait_flits, dut.rwd_at_limit));
    end
    $display("68-byte, no RwD credit: %0d Req sent in 20 cycles, wait count %0d, %0d errors", req_place.size() - req_before,
             dut.wait_flits, case_errors);
    req_queue.delete();
    repeat (10) @(negedge clk);

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
