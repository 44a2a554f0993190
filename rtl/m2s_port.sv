// M2S path of one CXL.mem upstream switch port. The ingress partition unpacks link flits, decodes and buffers the
// requests, and brings four lanes out at each egress door. At every door a crossbar station takes the lanes meant for
// that port into its egress partition, which repacks them for its downstream link. The top also returns host credits,
// runs the AXI4-Lite register interface and synchronises the resets.
module m2s_port
  import m2s_pkg::*;
(
  input  logic                       clk,
  input  logic                       aclk,
  input  logic                       rst_n,
  input  logic                       aresetn,

  input  logic                       lnk_valid,
  input  logic [511:0]               lnk_data,
  input  logic [7:0]                 lnk_slot_type,
  input  logic                       lnk_flit_start,
  output logic                       lnk_credit,

  output logic [2:0]                 crd_req_count,
  output logic [2:0]                 crd_rwd_count,
  output logic [2:0]                 crd_data_count,
  output logic                       crd_drop_valid,
  output logic                       crd_drop_class,
  output logic [3:0]                 crd_drop_opcode,
  output logic [15:0]                crd_drop_tag,
  output logic [3:0]                 crd_drop_ldid,

  output logic                       dn0_valid,
  output logic [255:0]               dn0_data,
  output logic [3:0]                 dn0_slot_type,
  output logic                       dn0_flit_start,
  input  logic                       dn0_crd_req,
  input  logic                       dn0_crd_rwd,
  output logic                       dn1_valid,
  output logic [255:0]               dn1_data,
  output logic [3:0]                 dn1_slot_type,
  output logic                       dn1_flit_start,
  input  logic                       dn1_crd_req,
  input  logic                       dn1_crd_rwd,
  output logic                       dn2_valid,
  output logic [255:0]               dn2_data,
  output logic [3:0]                 dn2_slot_type,
  output logic                       dn2_flit_start,
  input  logic                       dn2_crd_req,
  input  logic                       dn2_crd_rwd,
  output logic                       dn3_valid,
  output logic [255:0]               dn3_data,
  output logic [3:0]                 dn3_slot_type,
  output logic                       dn3_flit_start,
  input  logic                       dn3_crd_req,
  input  logic                       dn3_crd_rwd,

  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [11:0]                axi_awaddr,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  output logic [1:0]                 axi_bresp,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  input  logic [11:0]                axi_araddr,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,

  input  logic [SCAN_CHAINS_ALL-1:0] scan_in,
  output logic [SCAN_CHAINS_ALL-1:0] scan_out,
  input  logic                       scan_en,
  input  logic                       test_mode
);

  localparam int INGRESS_SCAN_LSB = SCAN_CHAINS_TOP;
  localparam int EGRESS_SCAN_LSB = SCAN_CHAINS_TOP + SCAN_CHAINS_INGRESS;

  logic                                   partition_reset_n;
  logic                                   top_reset_n;
  logic                                   bus_reset_n;
  logic                                   axi_reset_n;

  logic                                   port_enable;

  logic [NUM_EGRESS-1:0][7:0]             door_lane_type;
  logic [NUM_EGRESS-1:0][3:0]             door_lane_hit;
  logic [NUM_EGRESS-1:0][4*SLOT_BITS-1:0] door_lane_data;
  logic [NUM_EGRESS-1:0][3:0]             egress_in_type;
  logic [NUM_EGRESS-1:0][2*SLOT_BITS-1:0] egress_in_data;
  logic [NUM_EGRESS-1:0]                  egress_crd_req;
  logic [NUM_EGRESS-1:0]                  egress_crd_rwd;
  logic [NUM_EGRESS-1:0]                  ingress_crd_req;
  logic [NUM_EGRESS-1:0]                  ingress_crd_rwd;

  logic [NUM_EGRESS-1:0]                  dn_valid;
  logic [NUM_EGRESS-1:0][2*SLOT_BITS-1:0] dn_data;
  logic [NUM_EGRESS-1:0][3:0]             dn_slot_type;
  logic [NUM_EGRESS-1:0]                  dn_flit_start;
  logic [NUM_EGRESS-1:0]                  dn_crd_req;
  logic [NUM_EGRESS-1:0]                  dn_crd_rwd;

  logic                                   deq_req;
  logic                                   deq_rwd;
  logic                                   deq_data;
  logic                                   drop_valid;
  logic                                   drop_class;
  logic [3:0]                             drop_opcode;
  logic [15:0]                            drop_tag;
  logic [3:0]                             drop_ldid;

  logic                                   request_valid;
  logic [3:0]                             request_tag;
  logic                                   request_write;
  logic [11:0]                            request_address;
  logic [31:0]                            request_wdata;
  logic [3:0]                             request_wstrb;
  logic [3:0]                             response_tag;
  logic [1:0]                             response_code;
  logic [31:0]                            response_data;

  logic                                   ingress_sel;
  logic [NUM_EGRESS-1:0]                  egress_sel;
  logic                                   csr_write;
  logic [8:2]                             csr_addr;
  logic [31:0]                            csr_wdata;
  logic [3:0]                             csr_wstrb;
  logic [31:0]                            ingress_rdata;
  logic [NUM_EGRESS-1:0][31:0]            egress_rdata;

  // Resets
  reset_sync u_reset_sync (
    .clk               (clk),
    .aclk              (aclk),
    .rst_n             (rst_n),
    .aresetn           (aresetn),
    .test_mode         (test_mode),
    .partition_reset_n (partition_reset_n),
    .top_reset_n       (top_reset_n),
    .bus_reset_n       (bus_reset_n),
    .axi_reset_n       (axi_reset_n)
  );

  // Ingress partition
  m2s_ingress u_ingress (
    .clk             (clk),
    .rst_sync_n      (partition_reset_n),
    .port_enable     (port_enable),
    .lnk_valid       (lnk_valid),
    .lnk_data        (lnk_data),
    .lnk_slot_type   (lnk_slot_type),
    .lnk_flit_start  (lnk_flit_start),
    .lnk_credit      (lnk_credit),
    .door0_lane_type (door_lane_type[0]),
    .door0_lane_hit  (door_lane_hit[0]),
    .door0_lane_data (door_lane_data[0]),
    .door1_lane_type (door_lane_type[1]),
    .door1_lane_hit  (door_lane_hit[1]),
    .door1_lane_data (door_lane_data[1]),
    .door2_lane_type (door_lane_type[2]),
    .door2_lane_hit  (door_lane_hit[2]),
    .door2_lane_data (door_lane_data[2]),
    .door3_lane_type (door_lane_type[3]),
    .door3_lane_hit  (door_lane_hit[3]),
    .door3_lane_data (door_lane_data[3]),
    .egr_crd_req     (ingress_crd_req),
    .egr_crd_rwd     (ingress_crd_rwd),
    .deq_req         (deq_req),
    .deq_rwd         (deq_rwd),
    .deq_data        (deq_data),
    .drop_valid      (drop_valid),
    .drop_class      (drop_class),
    .drop_opcode     (drop_opcode),
    .drop_tag        (drop_tag),
    .drop_ldid       (drop_ldid),
    .csr_sel         (ingress_sel),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_rdata       (ingress_rdata),
    .scan_in         (scan_in[INGRESS_SCAN_LSB +: SCAN_CHAINS_INGRESS]),
    .scan_out        (scan_out[INGRESS_SCAN_LSB +: SCAN_CHAINS_INGRESS]),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // Downstream ports
  assign dn0_valid = dn_valid[0];
  assign dn0_data = dn_data[0];
  assign dn0_slot_type = dn_slot_type[0];
  assign dn0_flit_start = dn_flit_start[0];
  assign dn1_valid = dn_valid[1];
  assign dn1_data = dn_data[1];
  assign dn1_slot_type = dn_slot_type[1];
  assign dn1_flit_start = dn_flit_start[1];
  assign dn2_valid = dn_valid[2];
  assign dn2_data = dn_data[2];
  assign dn2_slot_type = dn_slot_type[2];
  assign dn2_flit_start = dn_flit_start[2];
  assign dn3_valid = dn_valid[3];
  assign dn3_data = dn_data[3];
  assign dn3_slot_type = dn_slot_type[3];
  assign dn3_flit_start = dn_flit_start[3];
  assign dn_crd_req = {dn3_crd_req, dn2_crd_req, dn1_crd_req, dn0_crd_req};
  assign dn_crd_rwd = {dn3_crd_rwd, dn2_crd_rwd, dn1_crd_rwd, dn0_crd_rwd};

  // Crossbar stations and egress partitions
  for (genvar k = 0; k < NUM_EGRESS; k++) begin : g_door
    xbar_station u_station (
      .clk             (clk),
      .reset_n         (top_reset_n),
      .scan_en         (scan_en),
      .lane_type       (door_lane_type[k]),
      .lane_hit        (door_lane_hit[k]),
      .lane_data       (door_lane_data[k]),
      .egress_type     (egress_in_type[k]),
      .egress_data     (egress_in_data[k]),
      .egress_crd_req  (egress_crd_req[k]),
      .egress_crd_rwd  (egress_crd_rwd[k]),
      .ingress_crd_req (ingress_crd_req[k]),
      .ingress_crd_rwd (ingress_crd_rwd[k])
    );
  end

  m2s_egress u_egress0 (
    .clk           (clk),
    .rst_sync_n    (partition_reset_n),
    .port_enable   (port_enable),
    .in_type       (egress_in_type[0]),
    .in_data       (egress_in_data[0]),
    .crd_req       (egress_crd_req[0]),
    .crd_rwd       (egress_crd_rwd[0]),
    .dn_valid      (dn_valid[0]),
    .dn_data       (dn_data[0]),
    .dn_slot_type  (dn_slot_type[0]),
    .dn_flit_start (dn_flit_start[0]),
    .dn_crd_req    (dn_crd_req[0]),
    .dn_crd_rwd    (dn_crd_rwd[0]),
    .csr_sel       (egress_sel[0]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[4:2]),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_rdata     (egress_rdata[0]),
    .scan_in       (scan_in[EGRESS_SCAN_LSB +: SCAN_CHAINS_EGRESS]),
    .scan_out      (scan_out[EGRESS_SCAN_LSB +: SCAN_CHAINS_EGRESS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  m2s_egress u_egress1 (
    .clk           (clk),
    .rst_sync_n    (partition_reset_n),
    .port_enable   (port_enable),
    .in_type       (egress_in_type[1]),
    .in_data       (egress_in_data[1]),
    .crd_req       (egress_crd_req[1]),
    .crd_rwd       (egress_crd_rwd[1]),
    .dn_valid      (dn_valid[1]),
    .dn_data       (dn_data[1]),
    .dn_slot_type  (dn_slot_type[1]),
    .dn_flit_start (dn_flit_start[1]),
    .dn_crd_req    (dn_crd_req[1]),
    .dn_crd_rwd    (dn_crd_rwd[1]),
    .csr_sel       (egress_sel[1]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[4:2]),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_rdata     (egress_rdata[1]),
    .scan_in       (scan_in[EGRESS_SCAN_LSB + SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_out      (scan_out[EGRESS_SCAN_LSB + SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  m2s_egress u_egress2 (
    .clk           (clk),
    .rst_sync_n    (partition_reset_n),
    .port_enable   (port_enable),
    .in_type       (egress_in_type[2]),
    .in_data       (egress_in_data[2]),
    .crd_req       (egress_crd_req[2]),
    .crd_rwd       (egress_crd_rwd[2]),
    .dn_valid      (dn_valid[2]),
    .dn_data       (dn_data[2]),
    .dn_slot_type  (dn_slot_type[2]),
    .dn_flit_start (dn_flit_start[2]),
    .dn_crd_req    (dn_crd_req[2]),
    .dn_crd_rwd    (dn_crd_rwd[2]),
    .csr_sel       (egress_sel[2]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[4:2]),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_rdata     (egress_rdata[2]),
    .scan_in       (scan_in[EGRESS_SCAN_LSB + 2*SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_out      (scan_out[EGRESS_SCAN_LSB + 2*SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  m2s_egress u_egress3 (
    .clk           (clk),
    .rst_sync_n    (partition_reset_n),
    .port_enable   (port_enable),
    .in_type       (egress_in_type[3]),
    .in_data       (egress_in_data[3]),
    .crd_req       (egress_crd_req[3]),
    .crd_rwd       (egress_crd_rwd[3]),
    .dn_valid      (dn_valid[3]),
    .dn_data       (dn_data[3]),
    .dn_slot_type  (dn_slot_type[3]),
    .dn_flit_start (dn_flit_start[3]),
    .dn_crd_req    (dn_crd_req[3]),
    .dn_crd_rwd    (dn_crd_rwd[3]),
    .csr_sel       (egress_sel[3]),
    .csr_write     (csr_write),
    .csr_addr      (csr_addr[4:2]),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_rdata     (egress_rdata[3]),
    .scan_in       (scan_in[EGRESS_SCAN_LSB + 3*SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_out      (scan_out[EGRESS_SCAN_LSB + 3*SCAN_CHAINS_EGRESS +: SCAN_CHAINS_EGRESS]),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // Top scan chains are stitched after placement
  assign scan_out[SCAN_CHAINS_TOP-1:0] = '0;

  // Host credit return
  credit_merge u_credit_merge (
    .clk             (clk),
    .reset_n         (top_reset_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .deq_req         (deq_req),
    .deq_rwd         (deq_rwd),
    .deq_data        (deq_data),
    .drop_valid      (drop_valid),
    .drop_class      (drop_class),
    .drop_opcode     (drop_opcode),
    .drop_tag        (drop_tag),
    .drop_ldid       (drop_ldid),
    .crd_req_count   (crd_req_count),
    .crd_rwd_count   (crd_rwd_count),
    .crd_data_count  (crd_data_count),
    .crd_drop_valid  (crd_drop_valid),
    .crd_drop_class  (crd_drop_class),
    .crd_drop_opcode (crd_drop_opcode),
    .crd_drop_tag    (crd_drop_tag),
    .crd_drop_ldid   (crd_drop_ldid)
  );

  // Register interface
  axi_lite_slave u_axi_lite_slave (
    .aclk            (aclk),
    .axi_reset_n     (axi_reset_n),
    .bus_reset_n     (bus_reset_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_valid   (request_valid),
    .request_tag     (request_tag),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_tag    (response_tag),
    .response_code   (response_code),
    .response_data   (response_data)
  );

  csr_hub u_csr_hub (
    .clk                 (clk),
    .reset_n             (top_reset_n),
    .bus_reset_n         (bus_reset_n),
    .scan_en             (scan_en),
    .request_valid       (request_valid),
    .request_tag         (request_tag),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_wdata       (request_wdata),
    .request_wstrb       (request_wstrb),
    .response_tag        (response_tag),
    .response_code       (response_code),
    .response_data       (response_data),
    .ingress_sel         (ingress_sel),
    .egress_sel          (egress_sel),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_wstrb           (csr_wstrb),
    .ingress_rdata       (ingress_rdata),
    .egress_rdata        (egress_rdata),
    .port_enable         (port_enable)
  );

endmodule
