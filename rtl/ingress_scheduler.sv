// Scheduler of the four ingress lanes. The head of each header queue is granted as soon as its port has an egress credit
// of its class. Data slots are read ahead into the two output registers of their bank, and a slot goes to a lane only
// from there, in the lanes that the headers leave. Each port reads at its own position around the four banks, two slots
// when no other port waits at the second bank, and ports at one position go by fewer staged slots and then by a rotating
// priority, which keeps the ports spread over the banks.
module ingress_scheduler
  import m2s_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_local_n,
  input  logic                    scan_en,

  input  logic                    req_head_valid,
  input  logic [1:0]              req_head_port,
  input  logic                    req_head_drop,
  output logic                    req_pop,
  input  logic                    rwd_head_valid,
  input  logic [1:0]              rwd_head_port,
  input  logic                    rwd_head_drop,
  output logic                    rwd_pop,

  input  logic                    line_write,
  input  logic [5:0]              line_written,

  input  logic [NUM_EGRESS-1:0]   credit_req_return,
  input  logic [NUM_EGRESS-1:0]   credit_rwd_return,

  output logic [3:0]              read_enable,
  output logic [23:0]             read_line,
  output logic [3:0]              read_target,

  output logic [3:0][9:0]         lane_select,
  output logic [7:0]              lane_type,
  output logic [4*NUM_EGRESS-1:0] lane_hit,
  output logic                    plan_req,
  output logic                    plan_rwd,
  output logic [1:0]              plan_lines,
  output logic                    plan_drop,
  output logic                    plan_drop_class
);

  localparam int PORTS = NUM_EGRESS;
  localparam logic [3:0] CREDITS = 4'(EGRESS_HDR_DEPTH);

  logic [1:0]                  priority_port;
  logic [PORTS-1:0][1:0]       rank;

  logic [PORTS-1:0]            req_credit_ok;
  logic [PORTS-1:0]            rwd_credit_ok;
  logic                        req_grant;
  logic                        req_discard;
  logic                        rwd_grant;
  logic                        rwd_discard;
  logic [5:0]                  rwd_line;
  logic [5:0]                  rwd_line_following;
  logic                        rwd_line_done;
  logic                        rwd_line_done_kept;
  logic                        rwd_line_done_moved;
  logic [63:0]                 line_complete;

  logic [PORTS-1:0]            line_done;
  logic [PORTS-1:0]            current_ready;
  logic [PORTS-1:0][5:0]       current_line;
  logic [PORTS-1:0]            coming_ready;
  logic [PORTS-1:0][5:0]       coming_line;

  logic [3:0][1:0]             staged_valid;
  logic [3:0][1:0][1:0]        staged_owner;
  logic [3:0]                  bank_full;
  logic [PORTS-1:0][3:0]       owned;
  logic [PORTS-1:0][3:0]       upper_place;
  logic [PORTS-1:0][2:0]       staged_at_least;

  logic [PORTS-1:0][3:0]       fetch_at;
  logic [PORTS-1:0][3:0]       fetch_after;
  logic [PORTS-1:0]            fetch_want_one;
  logic [PORTS-1:0]            fetch_want_two;
  logic [PORTS-1:0]            fetch_one;
  logic [PORTS-1:0]            fetch_two;
  logic [PORTS-1:0][3:0]       fetch_set;
  logic [3:0][PORTS-1:0]       bank_first_read;
  logic [3:0][PORTS-1:0]       bank_second_read;
  logic [3:0]                  fetch_enable;
  logic [3:0][5:0]             fetch_line;
  logic [3:0][1:0]             fetch_owner;
  logic [3:0]                  fetch_target;

  logic                        header_req_1;
  logic                        header_rwd_1;
  logic [1:0]                  port_req_1;
  logic [1:0]                  port_rwd_1;
  logic                        drop_1;
  logic                        drop_class_1;
  logic [2:0]                  lanes_free;
  logic [PORTS-1:0][1:0]       send_bank;
  logic [PORTS-1:0][1:0]       send_next_bank;
  logic [PORTS-1:0][1:0]       send_want;
  logic [PORTS-1:0]            send_one;
  logic [PORTS-1:0]            send_two;
  logic [PORTS-1:0][3:0]       send_clear;
  logic [3:0][1:0]             place_clear;

  logic                        header_req_2;
  logic                        header_rwd_2;
  logic [1:0]                  port_req_2;
  logic [1:0]                  port_rwd_2;
  logic                        drop_2;
  logic                        drop_class_2;
  logic [PORTS-1:0][1:0]       send_count_2;
  logic [PORTS-1:0][1:0]       send_bank_2;
  logic [PORTS-1:0][1:0]       send_place_2;

  logic [2:0]                  data_base;
  logic [PORTS-1:0][1:0][2:0]  slot_lane;
  logic [PORTS-1:0][1:0][3:0]  slot_source;
  logic [PORTS-1:0][1:0]       slot_valid;
  logic [2*PORTS-1:0]          slot_last;
  logic [3:0][9:0]             plan_select;
  logic [3:0][1:0]             plan_type;
  logic [3:0][PORTS-1:0]       plan_hit;
  logic [1:0]                  plan_line_count;

  // Rotating priority
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      priority_port <= '0;
    end else begin
      priority_port <= priority_port + 2'd1;
    end
  end

  // Header grants
  // A dropped RwD waits until its line is complete. Otherwise a late data slot would mark the line for its next user.
  assign req_grant = req_head_valid & ~req_head_drop & req_credit_ok[req_head_port];
  assign req_discard = req_head_valid & req_head_drop;
  assign rwd_grant = rwd_head_valid & ~rwd_head_drop & rwd_credit_ok[rwd_head_port];
  assign rwd_discard = rwd_head_valid & rwd_head_drop & ~req_discard & rwd_line_done;
  assign req_pop = req_grant | req_discard;
  assign rwd_pop = rwd_grant | rwd_discard;

  // Line of the head RwD
  // The k-th RwD in the queue owns line k. Its complete flag is registered for both outcomes of the pop, which comes late
  // in the cycle.
  assign rwd_line_done_kept = line_complete[rwd_line] | (line_write & (line_written == rwd_line));
  assign rwd_line_done_moved = line_complete[rwd_line_following] | (line_write & (line_written == rwd_line_following));

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rwd_line <= '0;
      rwd_line_following <= 6'd1;
      rwd_line_done <= 1'b0;
    end else begin
      if (rwd_pop) begin
        rwd_line <= rwd_line_following;
        rwd_line_following <= rwd_line_following + 6'd1;
      end
      rwd_line_done <= rwd_pop ? rwd_line_done_moved : rwd_line_done_kept;
    end
  end

  // Complete lines
  // A line is marked by the write of its last slot and cleared by the read of that slot or by the drop of its RwD. The
  // read clears it one cycle late, from the read register. Nothing looks at the line in between, because its next RwD
  // can only come after the host has its credit back.
  for (genvar line = 0; line < 64; line++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        line_complete[line] <= 1'b0;
      end else if (line_write && line_written == 6'(line)) begin
        line_complete[line] <= 1'b1;
      end else if ((read_enable[3] && read_line[23:18] == 6'(line)) || (rwd_discard && rwd_line == 6'(line))) begin
        line_complete[line] <= 1'b0;
      end
    end
  end

  // Output register places of the data buffer
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_full[bank] = &staged_valid[bank];

    for (genvar place = 0; place < 2; place++) begin : g_place
      always_ff @(posedge clk) begin
        if (!rst_local_n) begin
          staged_valid[bank][place] <= 1'b0;
        end else if (fetch_enable[bank] && fetch_target[bank] == 1'(place)) begin
          staged_valid[bank][place] <= 1'b1;
        end else if (place_clear[bank][place]) begin
          staged_valid[bank][place] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (fetch_enable[bank] && fetch_target[bank] == 1'(place)) begin
          staged_owner[bank][place] <= fetch_owner[bank];
        end
      end
    end
  end

  // Each port
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [PORTS-1:0] fewer_staged;
    logic [PORTS-1:0] more_staged;
    logic [PORTS-1:0] lose_to;
    logic [PORTS-1:0] crowded_by;
    logic [PORTS-1:0][1:0] wanted_before;
    logic [2:0]       send_before;
    logic [3:0]       credit_req;
    logic [3:0]       credit_rwd;
    logic             first_ready;
    logic [5:0]       first_line;
    logic             second_ready;
    logic [5:0]       second_line;
    logic             third_ready;
    logic [5:0]       third_line;

    assign rank[port] = 2'(port) - priority_port;

    // Egress credits
    assign req_credit_ok[port] = credit_req != 4'd0;
    assign rwd_credit_ok[port] = credit_rwd != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        credit_req <= CREDITS;
        credit_rwd <= CREDITS;
      end else begin
        credit_req <= credit_req - {3'd0, req_grant && req_head_port == 2'(port)} + {3'd0, credit_req_return[port]};
        credit_rwd <= credit_rwd - {3'd0, rwd_grant && rwd_head_port == 2'(port)} + {3'd0, credit_rwd_return[port]};
      end
    end

    // Lines of the port
    ingress_sched_lines u_lines (
      .clk          (clk),
      .rst_local_n  (rst_local_n),
      .scan_en      (scan_en),
      .push         (rwd_grant && rwd_head_port == 2'(port)),
      .push_line    (rwd_line),
      .push_ready   (rwd_line_done_kept),
      .pop          (line_done[port]),
      .line_write   (line_write),
      .line_written (line_written),
      .first_ready  (first_ready),
      .first_line   (first_line),
      .second_ready (second_ready),
      .second_line  (second_line),
      .third_ready  (third_ready),
      .third_line   (third_line)
    );

    // A line whose last slot was read leaves the list one edge later. Until then the port reads from the entry behind it.
    assign current_ready[port] = line_done[port] ? second_ready : first_ready;
    assign current_line[port] = line_done[port] ? second_line : first_line;
    assign coming_ready[port] = line_done[port] ? third_ready : second_ready;
    assign coming_line[port] = line_done[port] ? third_line : second_line;

    // Staged slots
    // A port has at most one staged slot in a bank, and its staged slots fill the banks just below its fetch position.
    // Their number is read off the bits below that position.
    assign fetch_after[port] = {fetch_at[port][2:0], fetch_at[port][3]};
    assign staged_at_least[port][0] = |(owned[port] & {fetch_at[port][0], fetch_at[port][3:1]});
    assign staged_at_least[port][1] = |(owned[port] & {fetch_at[port][1:0], fetch_at[port][3:2]});
    assign staged_at_least[port][2] = |(owned[port] & fetch_after[port]);

    for (genvar bank = 0; bank < 4; bank++) begin : g_upper
      assign upper_place[port][bank] = staged_valid[bank][1] & (staged_owner[bank][1] == 2'(port));
    end

    // Reads wanted
    assign fetch_want_one[port] = current_ready[port] & ~|(owned[port] & fetch_at[port]) & ~|(bank_full & fetch_at[port]);
    assign fetch_want_two[port] = fetch_want_one[port] & ~staged_at_least[port][2] & (~fetch_at[port][3] | coming_ready[port]);

    // Order at one bank and room behind the port
    for (genvar other = 0; other < PORTS; other++) begin : g_other
      if (other == port) begin : g_self
        assign fewer_staged[other] = 1'b0;
        assign more_staged[other] = 1'b0;
        assign lose_to[other] = 1'b0;
        assign crowded_by[other] = 1'b0;
        assign wanted_before[other] = 2'd0;
      end else begin : g_pair
        assign fewer_staged[other] = |(~staged_at_least[other] & staged_at_least[port]);
        assign more_staged[other] = |(staged_at_least[other] & ~staged_at_least[port]);
        assign lose_to[other] = fetch_want_one[other] & |(fetch_at[other] & fetch_at[port])
                                & (fewer_staged[other] | (~more_staged[other] & (rank[other] < rank[port])));
        assign crowded_by[other] = fetch_want_one[other] & |(fetch_at[other] & fetch_after[port]);
        assign wanted_before[other] = (rank[other] < rank[port]) ? {send_want[other][1], send_want[other][0] & ~send_want[other][1]} : 2'd0;
      end
    end

    assign fetch_one[port] = fetch_want_one[port] & ~|lose_to;
    assign fetch_two[port] = fetch_one[port] & fetch_want_two[port] & ~|crowded_by & ~|(bank_full & fetch_after[port]);
    assign fetch_set[port] = ({4{fetch_one[port]}} & fetch_at[port]) | ({4{fetch_two[port]}} & fetch_after[port]);

    for (genvar bank = 0; bank < 4; bank++) begin : g_read
      assign bank_first_read[bank][port] = fetch_one[port] & fetch_at[port][bank];
      assign bank_second_read[bank][port] = fetch_two[port] & fetch_after[port][bank];
    end

    // Fetch position
    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        fetch_at[port] <= 4'b0001;
        line_done[port] <= 1'b0;
      end else begin
        if (fetch_two[port]) begin
          fetch_at[port] <= {fetch_after[port][2:0], fetch_after[port][3]};
        end else if (fetch_one[port]) begin
          fetch_at[port] <= fetch_after[port];
        end
        line_done[port] <= (fetch_one[port] & fetch_at[port][3]) | (fetch_two[port] & fetch_at[port][2]);
      end
    end

    // Slots wanted, and lanes taken by the ports ahead
    assign send_next_bank[port] = send_bank[port] + 2'd1;
    assign send_want[port][0] = owned[port][send_bank[port]]
                                & ~(header_req_1 & header_rwd_1 & port_req_1 == 2'(port) & port_rwd_1 == 2'(port));
    assign send_want[port][1] = send_want[port][0] & owned[port][send_next_bank[port]]
                                & ~(header_req_1 & port_req_1 == 2'(port)) & ~(header_rwd_1 & port_rwd_1 == 2'(port));

    always_comb begin
      send_before = '0;
      for (int other = 0; other < PORTS; other++) begin
        send_before = send_before + {1'b0, wanted_before[other]};
      end
    end

    assign send_one[port] = send_want[port][0] & (send_before < lanes_free);
    assign send_two[port] = send_want[port][1] & (send_before + 3'd2 <= lanes_free);

    for (genvar bank = 0; bank < 4; bank++) begin : g_clear
      assign send_clear[port][bank] = (send_one[port] & send_bank[port] == 2'(bank))
                                      | (send_two[port] & send_next_bank[port] == 2'(bank));
    end

    always_ff @(posedge clk) begin
      if (!rst_local_n) begin
        send_bank[port] <= '0;
      end else begin
        send_bank[port] <= send_bank[port] + {1'b0, send_one[port]} + {1'b0, send_two[port]};
      end
    end

    // Staged slots of the port, by bank
    for (genvar bank = 0; bank < 4; bank++) begin : g_owned
      always_ff @(posedge clk) begin
        if (!rst_local_n) begin
          owned[port][bank] <= 1'b0;
        end else if (fetch_set[port][bank]) begin
          owned[port][bank] <= 1'b1;
        end else if (send_clear[port][bank]) begin
          owned[port][bank] <= 1'b0;
        end
      end
    end
  end

  // Bank reads
  for (genvar bank = 0; bank < 4; bank++) begin : g_fetch
    logic [PORTS-1:0][5:0] line_term;
    logic [PORTS-1:0][1:0] owner_term;

    for (genvar port = 0; port < PORTS; port++) begin : g_term
      assign line_term[port] = ({6{bank_first_read[bank][port]}} & current_line[port])
                               | ({6{bank_second_read[bank][port]}} & (fetch_at[port][3] ? coming_line[port] : current_line[port]));
      assign owner_term[port] = {2{bank_first_read[bank][port] | bank_second_read[bank][port]}} & 2'(port);
    end

    always_comb begin
      fetch_line[bank] = '0;
      fetch_owner[bank] = '0;
      for (int port = 0; port < PORTS; port++) begin
        fetch_line[bank] = fetch_line[bank] | line_term[port];
        fetch_owner[bank] = fetch_owner[bank] | owner_term[port];
      end
    end

    assign fetch_enable[bank] = |(bank_first_read[bank] | bank_second_read[bank]);
    assign fetch_target[bank] = staged_valid[bank][0];
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_enable <= '0;
    end else begin
      read_enable <= fetch_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_line <= fetch_line;
    read_target <= fetch_target;
  end

  // Lane decision, one cycle after the header grants
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      header_req_1 <= 1'b0;
      header_rwd_1 <= 1'b0;
      drop_1 <= 1'b0;
    end else begin
      header_req_1 <= req_grant;
      header_rwd_1 <= rwd_grant;
      drop_1 <= req_discard | rwd_discard;
    end
  end

  always_ff @(posedge clk) begin
    port_req_1 <= req_head_port;
    port_rwd_1 <= rwd_head_port;
    drop_class_1 <= ~req_discard;
  end

  assign lanes_free = 3'd4 - {2'd0, header_req_1} - {2'd0, header_rwd_1};

  // Places freed by the slots sent
  for (genvar bank = 0; bank < 4; bank++) begin : g_place_clear
    logic [PORTS-1:0] upper_term;
    logic [PORTS-1:0] lower_term;

    for (genvar port = 0; port < PORTS; port++) begin : g_term
      assign upper_term[port] = send_clear[port][bank] & upper_place[port][bank];
      assign lower_term[port] = send_clear[port][bank] & ~upper_place[port][bank];
    end

    assign place_clear[bank][1] = |upper_term;
    assign place_clear[bank][0] = |lower_term;
  end

  // Lane plan, headers first
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      header_req_2 <= 1'b0;
      header_rwd_2 <= 1'b0;
      drop_2 <= 1'b0;
      send_count_2 <= '0;
    end else begin
      header_req_2 <= header_req_1;
      header_rwd_2 <= header_rwd_1;
      drop_2 <= drop_1;
      for (int port = 0; port < PORTS; port++) begin
        send_count_2[port] <= {1'b0, send_one[port]} + {1'b0, send_two[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    port_req_2 <= port_req_1;
    port_rwd_2 <= port_rwd_1;
    drop_class_2 <= drop_class_1;
    send_bank_2 <= send_bank;
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_place_2
    always_ff @(posedge clk) begin
      send_place_2[port][0] <= upper_place[port][send_bank[port]];
      send_place_2[port][1] <= upper_place[port][send_next_bank[port]];
    end
  end

  // Lane and source of every slot sent
  assign data_base = {2'd0, header_req_2} + {2'd0, header_rwd_2};

  for (genvar port = 0; port < PORTS; port++) begin : g_slot
    logic [2:0] port_base;
    logic [1:0] second_bank;

    always_comb begin
      port_base = data_base;
      for (int other = 0; other < port; other++) begin
        port_base = port_base + {1'b0, send_count_2[other]};
      end
    end

    assign second_bank = send_bank_2[port] + 2'd1;
    assign slot_valid[port][0] = send_count_2[port] != 2'd0;
    assign slot_valid[port][1] = send_count_2[port] == 2'd2;
    assign slot_lane[port][0] = port_base;
    assign slot_lane[port][1] = port_base + 3'd1;
    assign slot_source[port][0] = 4'd2 + {1'b0, send_bank_2[port], send_place_2[port][0]};
    assign slot_source[port][1] = 4'd2 + {1'b0, second_bank, send_place_2[port][1]};
    assign slot_last[2*port] = slot_valid[port][0] & (send_bank_2[port] == 2'd3);
    assign slot_last[2*port+1] = slot_valid[port][1] & (second_bank == 2'd3);
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_plan
    logic [PORTS-1:0][1:0] slot_here;
    logic [PORTS-1:0]      port_here;
    logic                  req_here;
    logic                  rwd_here;

    assign req_here = header_req_2 & (lane == 0);
    assign rwd_here = header_rwd_2 & (2'(lane) == {1'b0, header_req_2});

    for (genvar port = 0; port < PORTS; port++) begin : g_port_here
      assign slot_here[port][0] = slot_valid[port][0] & (slot_lane[port][0] == 3'(lane));
      assign slot_here[port][1] = slot_valid[port][1] & (slot_lane[port][1] == 3'(lane));
      assign port_here[port] = |slot_here[port]
                               | (req_here & port_req_2 == 2'(port))
                               | (rwd_here & port_rwd_2 == 2'(port));
    end

    assign plan_select[lane][0] = req_here;
    assign plan_select[lane][1] = rwd_here;

    for (genvar source = 2; source < 10; source++) begin : g_source
      logic [PORTS-1:0][1:0] source_term;

      for (genvar port = 0; port < PORTS; port++) begin : g_term
        assign source_term[port][0] = slot_here[port][0] & (slot_source[port][0] == 4'(source));
        assign source_term[port][1] = slot_here[port][1] & (slot_source[port][1] == 4'(source));
      end

      assign plan_select[lane][source] = |source_term;
    end

    assign plan_hit[lane] = port_here;
    assign plan_type[lane] = req_here ? SLOT_REQ : rwd_here ? SLOT_RWD : (|slot_here) ? SLOT_DATA : SLOT_EMPTY;
  end

  always_comb begin
    plan_line_count = '0;
    for (int slot = 0; slot < 2 * PORTS; slot++) begin
      plan_line_count = plan_line_count + {1'b0, slot_last[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lane_select <= '0;
      lane_type <= '0;
      lane_hit <= '0;
      plan_req <= 1'b0;
      plan_rwd <= 1'b0;
      plan_lines <= '0;
      plan_drop <= 1'b0;
    end else begin
      lane_select <= plan_select;
      lane_type <= plan_type;
      lane_hit <= plan_hit;
      plan_req <= header_req_2;
      plan_rwd <= header_rwd_2;
      plan_lines <= plan_line_count;
      plan_drop <= drop_2;
    end
  end

  always_ff @(posedge clk) begin
    plan_drop_class <= drop_class_2;
  end

endmodule
