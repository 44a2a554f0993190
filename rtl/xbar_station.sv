// Crossbar station at one egress door. Of the four lanes that the ingress brings out at the door, the ones whose hit bit
// is set are taken in lane order, the first onto egress lane 0 and the second onto egress lane 1, and registered. The
// ingress never sends more than two slots a cycle to one port. The egress's credit returns pass back through one register.
module xbar_station
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [7:0]             lane_type,
  input  logic [3:0]             lane_hit,
  input  logic [4*SLOT_BITS-1:0] lane_data,
  output logic [3:0]             egress_type,
  output logic [2*SLOT_BITS-1:0] egress_data,

  input  logic                   egress_crd_req,
  input  logic                   egress_crd_rwd,
  output logic                   ingress_crd_req,
  output logic                   ingress_crd_rwd
);

  logic [3:0]           later_hits;
  logic [1:0]           first_lane;
  logic [1:0]           second_lane;
  logic                 first_hit;
  logic                 second_hit;
  logic [1:0]           first_type;
  logic [1:0]           second_type;
  logic [SLOT_BITS-1:0] first_data;
  logic [SLOT_BITS-1:0] second_data;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] second_slot;
  logic                 first_clk;
  logic                 second_clk;

  // Lane selection
  assign later_hits = lane_hit & (lane_hit - 4'd1);
  assign first_hit = |lane_hit;
  assign second_hit = |later_hits;
  assign first_lane = lane_hit[0] ? 2'd0 : (lane_hit[1] ? 2'd1 : (lane_hit[2] ? 2'd2 : 2'd3));
  assign second_lane = later_hits[1] ? 2'd1 : (later_hits[2] ? 2'd2 : 2'd3);

  // Lane multiplexers
  assign first_type = lane_type[2*first_lane +: 2];
  assign second_type = lane_type[2*second_lane +: 2];
  assign first_data = lane_data[SLOT_BITS*first_lane +: SLOT_BITS];
  assign second_data = lane_data[SLOT_BITS*second_lane +: SLOT_BITS];

  // Slot types
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      egress_type <= {2{SLOT_EMPTY}};
    end else begin
      egress_type[1:0] <= first_hit ? first_type : SLOT_EMPTY;
      egress_type[3:2] <= second_hit ? second_type : SLOT_EMPTY;
    end
  end

  // Slot payloads
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_hit),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_hit),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_slot <= first_data;
  end

  always_ff @(posedge second_clk) begin
    second_slot <= second_data;
  end

  assign egress_data = {second_slot, first_slot};

  // Credit return
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_crd_req <= 1'b0;
      ingress_crd_rwd <= 1'b0;
    end else begin
      ingress_crd_req <= egress_crd_req;
      ingress_crd_rwd <= egress_crd_rwd;
    end
  end

endmodule
