// Egress partition of one downstream port. Two lanes a cycle are registered at the west edge, headers go to one queue per
// class and data slots to the data buffer, and the slot-packing arbiter repacks them into the port's flit format against
// the downstream credits. Every output is driven from a register.
module m2s_egress
  import m2s_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_sync_n,
  input  logic                          port_enable,
  input  logic [3:0]                    in_type,
  input  logic [2*SLOT_BITS-1:0]        in_data,
  output logic                          crd_req,
  output logic                          crd_rwd,
  output logic                          dn_valid,
  output logic [2*SLOT_BITS-1:0]        dn_data,
  output logic [3:0]                    dn_slot_type,
  output logic                          dn_flit_start,
  input  logic                          dn_crd_req,
  input  logic                          dn_crd_rwd,
  input  logic                          csr_sel,
  input  logic                          csr_write,
  input  logic [4:2]                    csr_addr,
  input  logic [31:0]                   csr_wdata,
  input  logic [3:0]                    csr_wstrb,
  output logic [31:0]                   csr_rdata,
  input  logic [SCAN_CHAINS_EGRESS-1:0] scan_in,
  output logic [SCAN_CHAINS_EGRESS-1:0] scan_out,
  input  logic                          scan_en,
  input  logic                          test_mode
);

  logic reset_n;
  logic port_enable_reg;
  logic dn_crd_req_reg;
  logic dn_crd_rwd_reg;
  logic [3:0] lane_type;
  logic [2*SLOT_BITS-1:0] lane_data;
  logic lane_clock;

  logic lane0_req;
  logic lane1_req;
  logic lane0_rwd;
  logic lane1_rwd;
  logic req_write;
  logic rwd_write;
  logic [HDR_BITS-1:0] req_write_data;
  logic [HDR_BITS-1:0] rwd_write_data;

  logic req_occupied;
  logic rwd_occupied;
  logic [HDR_BITS-1:0] req_header;
  logic [HDR_BITS-1:0] rwd_header;
  logic req_credit_ok;
  logic rwd_credit_ok;
  logic [5:0] req_outstanding;
  logic [5:0] rwd_outstanding;
  logic [5:0] req_limit_next;
  logic [5:0] rwd_limit_next;
  logic flit_mode_256;
  logic grant_req;
  logic grant_rwd;
  logic [1:0] data_taken;
  logic [1:0] data_writing;
  logic [1:0] data_reading;
  logic [4:0] data_present;
  logic [SLOT_BITS-1:0] data_head;
  logic [SLOT_BITS-1:0] data_next;

  assign scan_out = '0;

  // Local reset, released by test_mode so that scan controls it
  always_ff @(posedge clk) begin
    reset_n <= rst_sync_n || test_mode;
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable_reg <= 1'b0;
      dn_crd_req_reg <= 1'b0;
      dn_crd_rwd_reg <= 1'b0;
      lane_type <= '0;
    end else begin
      port_enable_reg <= port_enable;
      dn_crd_req_reg <= dn_crd_req;
      dn_crd_rwd_reg <= dn_crd_rwd;
      lane_type <= in_type;
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (in_type != 4'd0),
    .test_enable (scan_en),
    .gated_clk   (lane_clock)
  );

  always_ff @(posedge lane_clock) begin
    lane_data <= in_data;
  end

  // Headers by class
  assign lane0_req = lane_type[1:0] == SLOT_REQ;
  assign lane1_req = lane_type[3:2] == SLOT_REQ;
  assign lane0_rwd = lane_type[1:0] == SLOT_RWD;
  assign lane1_rwd = lane_type[3:2] == SLOT_RWD;
  assign req_write = lane0_req || lane1_req;
  assign rwd_write = lane0_rwd || lane1_rwd;
  assign req_write_data = lane0_req ? lane_data[HDR_BITS-1:0] : lane_data[SLOT_BITS+HDR_BITS-1:SLOT_BITS];
  assign rwd_write_data = lane0_rwd ? lane_data[HDR_BITS-1:0] : lane_data[SLOT_BITS+HDR_BITS-1:SLOT_BITS];

  egress_header_queue u_req_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (req_write),
    .write_data (req_write_data),
    .grant      (grant_req),
    .occupied   (req_occupied),
    .head       (req_header)
  );

  egress_header_queue u_rwd_queue (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (rwd_write),
    .write_data (rwd_write_data),
    .grant      (grant_rwd),
    .occupied   (rwd_occupied),
    .head       (rwd_header)
  );

  // Data slots
  egress_data_buffer u_data_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .lane_type    (lane_type),
    .lane_data    (lane_data),
    .data_taken   (data_taken),
    .data_writing (data_writing),
    .data_reading (data_reading),
    .data_present (data_present),
    .data_head    (data_head),
    .data_next    (data_next)
  );

  // Downstream credits
  egress_credit_counter u_req_credits (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable_reg),
    .grant         (grant_req),
    .credit_return (dn_crd_req_reg),
    .limit         (req_limit_next),
    .outstanding   (req_outstanding),
    .credit_ok     (req_credit_ok)
  );

  egress_credit_counter u_rwd_credits (
    .clk           (clk),
    .reset_n       (reset_n),
    .port_enable   (port_enable_reg),
    .grant         (grant_rwd),
    .credit_return (dn_crd_rwd_reg),
    .limit         (rwd_limit_next),
    .outstanding   (rwd_outstanding),
    .credit_ok     (rwd_credit_ok)
  );

  // Arbiter and output register
  egress_arbiter u_arbiter (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .flit_mode_256  (flit_mode_256),
    .req_occupied   (req_occupied),
    .rwd_occupied   (rwd_occupied),
    .req_credit_ok  (req_credit_ok),
    .rwd_credit_ok  (rwd_credit_ok),
    .req_header     (req_header),
    .rwd_header     (rwd_header),
    .data_head      (data_head),
    .data_next      (data_next),
    .data_writing   (data_writing),
    .data_reading   (data_reading),
    .data_present   (data_present),
    .grant_req      (grant_req),
    .grant_rwd      (grant_rwd),
    .data_taken     (data_taken),
    .dn_valid       (dn_valid),
    .dn_data        (dn_data),
    .dn_slot_type   (dn_slot_type),
    .dn_flit_start  (dn_flit_start),
    .crd_req        (crd_req),
    .crd_rwd        (crd_rwd)
  );

  // Registers
  egress_registers u_registers (
    .clk             (clk),
    .reset_n         (reset_n),
    .port_enable     (port_enable_reg),
    .csr_sel         (csr_sel),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_rdata       (csr_rdata),
    .req_outstanding (req_outstanding),
    .rwd_outstanding (rwd_outstanding),
    .flit_mode_256   (flit_mode_256),
    .req_limit_next  (req_limit_next),
    .rwd_limit_next  (rwd_limit_next)
  );

endmodule
