// Deliberate test fault for the four-state check: credit_merge with the reset of req_pending removed
// Host credit return. Dequeue events from the ingress are registered and added to a pending count per class, and up to
// four credits of each class leave on the crd_ outputs every cycle. When the port enable rises the full pool of each
// class is added to its count. Records of dropped requests pass through one register.
module credit_merge
  import m2s_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        port_enable,

  input  logic        deq_req,
  input  logic        deq_rwd,
  input  logic        deq_data,
  input  logic        drop_valid,
  input  logic        drop_class,
  input  logic [3:0]  drop_opcode,
  input  logic [15:0] drop_tag,
  input  logic [3:0]  drop_ldid,

  output logic [2:0]  crd_req_count,
  output logic [2:0]  crd_rwd_count,
  output logic [2:0]  crd_data_count,
  output logic        crd_drop_valid,
  output logic        crd_drop_class,
  output logic [3:0]  crd_drop_opcode,
  output logic [15:0] crd_drop_tag,
  output logic [3:0]  crd_drop_ldid
);

  localparam int COUNT_BITS = $clog2(POOL_DATA + 2);

  logic                  enable_seen;
  logic                  pool_start;
  logic                  deq_req_seen;
  logic                  deq_rwd_seen;
  logic                  deq_data_seen;
  logic [COUNT_BITS-1:0] req_pending;
  logic [COUNT_BITS-1:0] rwd_pending;
  logic [COUNT_BITS-1:0] data_pending;
  logic [COUNT_BITS-1:0] req_total;
  logic [COUNT_BITS-1:0] rwd_total;
  logic [COUNT_BITS-1:0] data_total;
  logic [2:0]            req_send;
  logic [2:0]            rwd_send;
  logic [2:0]            data_send;
  logic                  drop_clk;

  // Input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_seen <= 1'b0;
      deq_req_seen <= 1'b0;
      deq_rwd_seen <= 1'b0;
      deq_data_seen <= 1'b0;
    end else begin
      enable_seen <= port_enable;
      deq_req_seen <= deq_req;
      deq_rwd_seen <= deq_rwd;
      deq_data_seen <= deq_data;
    end
  end

  assign pool_start = port_enable & ~enable_seen;

  // Credits sent this cycle
  assign req_total = req_pending + COUNT_BITS'(deq_req_seen);
  assign rwd_total = rwd_pending + COUNT_BITS'(deq_rwd_seen);
  assign data_total = data_pending + COUNT_BITS'(deq_data_seen);
  assign req_send = (req_total > COUNT_BITS'(4)) ? 3'd4 : req_total[2:0];
  assign rwd_send = (rwd_total > COUNT_BITS'(4)) ? 3'd4 : rwd_total[2:0];
  assign data_send = (data_total > COUNT_BITS'(4)) ? 3'd4 : data_total[2:0];

  // Pending counts and outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rwd_pending <= '0;
      data_pending <= '0;
      crd_req_count <= 3'd0;
      crd_rwd_count <= 3'd0;
      crd_data_count <= 3'd0;
    end else begin
      req_pending <= req_total - COUNT_BITS'(req_send) + (pool_start ? COUNT_BITS'(POOL_REQ) : '0);
      rwd_pending <= rwd_total - COUNT_BITS'(rwd_send) + (pool_start ? COUNT_BITS'(POOL_RWD) : '0);
      data_pending <= data_total - COUNT_BITS'(data_send) + (pool_start ? COUNT_BITS'(POOL_DATA) : '0);
      crd_req_count <= req_send;
      crd_rwd_count <= rwd_send;
      crd_data_count <= data_send;
    end
  end

  // Dropped requests
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      crd_drop_valid <= 1'b0;
    end else begin
      crd_drop_valid <= drop_valid;
    end
  end

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_valid),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    crd_drop_class <= drop_class;
    crd_drop_opcode <= drop_opcode;
    crd_drop_tag <= drop_tag;
    crd_drop_ldid <= drop_ldid;
  end

endmodule
