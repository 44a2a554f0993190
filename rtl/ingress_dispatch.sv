// Back end of the ingress with the header queues, the data buffer, the lane scheduler and the lane register. A header
// pushed at one edge is granted in the next cycle and reaches the lane register four edges after its grant, together
// with the data slots handed out one cycle after the grant. The lane register drives four identical copies of the lanes,
// one towards each egress door.
module ingress_dispatch
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_local_n,
  input  logic                   scan_en,

  input  logic                   hdr_req_valid,
  input  logic [ENTRY_BITS-1:0]  hdr_req_entry,
  input  logic                   hdr_rwd_valid,
  input  logic [ENTRY_BITS-1:0]  hdr_rwd_entry,

  input  logic [3:0]             data_write,
  input  logic [23:0]            data_line,
  input  logic [4*SLOT_BITS-1:0] data_slot,

  output logic [7:0]             door0_lane_type,
  output logic [3:0]             door0_lane_hit,
  output logic [4*SLOT_BITS-1:0] door0_lane_data,
  output logic [7:0]             door1_lane_type,
  output logic [3:0]             door1_lane_hit,
  output logic [4*SLOT_BITS-1:0] door1_lane_data,
  output logic [7:0]             door2_lane_type,
  output logic [3:0]             door2_lane_hit,
  output logic [4*SLOT_BITS-1:0] door2_lane_data,
  output logic [7:0]             door3_lane_type,
  output logic [3:0]             door3_lane_hit,
  output logic [4*SLOT_BITS-1:0] door3_lane_data,

  input  logic [NUM_EGRESS-1:0]  egr_crd_req,
  input  logic [NUM_EGRESS-1:0]  egr_crd_rwd,

  output logic                   deq_req,
  output logic                   deq_rwd,
  output logic                   deq_data,
  output logic                   drop_valid,
  output logic                   drop_class,
  output logic [3:0]             drop_opcode,
  output logic [15:0]            drop_tag,
  output logic [3:0]             drop_ldid
);

  logic                          req_pop;
  logic                          req_head_valid;
  logic [1:0]                    req_head_port;
  logic                          req_head_drop;
  logic [HDR_BITS-1:0]           req_header;
  logic                          rwd_pop;
  logic                          rwd_head_valid;
  logic [1:0]                    rwd_head_port;
  logic                          rwd_head_drop;
  logic [HDR_BITS-1:0]           rwd_header;

  logic [3:0]                    read_enable;
  logic [23:0]                   read_line;
  logic [3:0]                    read_target;
  logic [8*SLOT_BITS-1:0]        staged_slot;

  logic [NUM_EGRESS-1:0]         credit_req_return;
  logic [NUM_EGRESS-1:0]         credit_rwd_return;

  logic [3:0][9:0]               lane_select;
  logic [7:0]                    lane_type_next;
  logic [4*NUM_EGRESS-1:0]       lane_hit_next;
  logic                          plan_req;
  logic                          plan_rwd;
  logic [1:0]                    plan_lines;
  logic                          plan_drop;
  logic                          plan_drop_class;

  logic [3:0][SLOT_BITS-1:0]     lane_data_next;
  logic [7:0]                    lane_type;
  logic [3:0][NUM_EGRESS-1:0]    lane_hit;
  logic [4*SLOT_BITS-1:0]        lane_data;
  logic [2:0]                    line_backlog;
  logic                          line_event;
  logic [HDR_BITS-1:0]           dropped_header;

  // Header queues
  ingress_header_queue u_req_queue (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .scan_en     (scan_en),
    .push        (hdr_req_valid),
    .push_entry  (hdr_req_entry),
    .pop         (req_pop),
    .head_valid  (req_head_valid),
    .head_port   (req_head_port),
    .head_drop   (req_head_drop),
    .read_header (req_header)
  );

  ingress_header_queue u_rwd_queue (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .scan_en     (scan_en),
    .push        (hdr_rwd_valid),
    .push_entry  (hdr_rwd_entry),
    .pop         (rwd_pop),
    .head_valid  (rwd_head_valid),
    .head_port   (rwd_head_port),
    .head_drop   (rwd_head_drop),
    .read_header (rwd_header)
  );

  // Data buffer
  ingress_data_buffer u_data_buffer (
    .clk         (clk),
    .rst_local_n (rst_local_n),
    .scan_en     (scan_en),
    .data_write  (data_write),
    .data_line   (data_line),
    .data_slot   (data_slot),
    .read_enable (read_enable),
    .read_line   (read_line),
    .read_target (read_target),
    .staged_slot (staged_slot)
  );

  // Egress credit returns
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credit_req_return <= '0;
      credit_rwd_return <= '0;
    end else begin
      credit_req_return <= egr_crd_req;
      credit_rwd_return <= egr_crd_rwd;
    end
  end

  // Scheduler
  ingress_scheduler u_scheduler (
    .clk               (clk),
    .rst_local_n       (rst_local_n),
    .scan_en           (scan_en),
    .req_head_valid    (req_head_valid),
    .req_head_port     (req_head_port),
    .req_head_drop     (req_head_drop),
    .req_pop           (req_pop),
    .rwd_head_valid    (rwd_head_valid),
    .rwd_head_port     (rwd_head_port),
    .rwd_head_drop     (rwd_head_drop),
    .rwd_pop           (rwd_pop),
    .line_write        (data_write[3]),
    .line_written      (data_line[23:18]),
    .credit_req_return (credit_req_return),
    .credit_rwd_return (credit_rwd_return),
    .read_enable       (read_enable),
    .read_line         (read_line),
    .read_target       (read_target),
    .lane_select       (lane_select),
    .lane_type         (lane_type_next),
    .lane_hit          (lane_hit_next),
    .plan_req          (plan_req),
    .plan_rwd          (plan_rwd),
    .plan_lines        (plan_lines),
    .plan_drop         (plan_drop),
    .plan_drop_class   (plan_drop_class)
  );

  // Lane sources
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    logic [9:0][SLOT_BITS-1:0] source_term;

    assign source_term[0] = {{(SLOT_BITS-HDR_BITS){1'b0}}, req_header & {HDR_BITS{lane_select[lane][0]}}};
    assign source_term[1] = {{(SLOT_BITS-HDR_BITS){1'b0}}, rwd_header & {HDR_BITS{lane_select[lane][1]}}};

    for (genvar place = 0; place < 8; place++) begin : g_place
      assign source_term[2+place] = staged_slot[SLOT_BITS*place +: SLOT_BITS] & {SLOT_BITS{lane_select[lane][2+place]}};
    end

    always_comb begin
      lane_data_next[lane] = '0;
      for (int source = 0; source < 10; source++) begin
        lane_data_next[lane] = lane_data_next[lane] | source_term[source];
      end
    end
  end

  // Lane register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      lane_type <= '0;
      lane_hit <= '0;
    end else begin
      lane_type <= lane_type_next;
      lane_hit <= lane_hit_next;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic                 lane_clk;
    logic                 lane_load;
    logic [SLOT_BITS-1:0] held;

    assign lane_load = lane_type_next[2*lane +: 2] != SLOT_EMPTY;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_load),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      held <= lane_data_next[lane];
    end

    assign lane_data[SLOT_BITS*lane +: SLOT_BITS] = held;
  end

  // Door copies
  assign door0_lane_type = lane_type;
  assign door1_lane_type = lane_type;
  assign door2_lane_type = lane_type;
  assign door3_lane_type = lane_type;
  assign door0_lane_data = lane_data;
  assign door1_lane_data = lane_data;
  assign door2_lane_data = lane_data;
  assign door3_lane_data = lane_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hit
    assign door0_lane_hit[lane] = lane_hit[lane][0];
    assign door1_lane_hit[lane] = lane_hit[lane][1];
    assign door2_lane_hit[lane] = lane_hit[lane][2];
    assign door3_lane_hit[lane] = lane_hit[lane][3];
  end

  // Dequeue events
  // When two lines finish in one lane load, the second line's event waits one cycle in the backlog.
  assign line_event = (plan_lines != 2'd0) | (line_backlog != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      deq_req <= 1'b0;
      deq_rwd <= 1'b0;
      deq_data <= 1'b0;
      line_backlog <= '0;
    end else begin
      deq_req <= plan_req;
      deq_rwd <= plan_rwd;
      deq_data <= line_event;
      line_backlog <= line_backlog + {1'b0, plan_lines} - {2'd0, line_event};
    end
  end

  // Drop record
  assign dropped_header = plan_drop_class ? rwd_header : req_header;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= plan_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_drop) begin
      drop_class <= plan_drop_class;
      drop_opcode <= dropped_header[HDR_OPCODE_LSB +: 4];
      drop_tag <= dropped_header[HDR_TAG_LSB +: 16];
      drop_ldid <= dropped_header[HDR_LDID_LSB +: 4];
    end
  end

endmodule
