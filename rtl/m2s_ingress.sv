// Ingress partition of the M2S path. Link beats pass through a credited FIFO into the slot unpacker, which sends header
// slots through one window decoder per class and data slots straight to the data buffer. The dispatch stage queues the
// translated headers and the data lines, and schedules them onto the four lanes towards the egress doors.
module m2s_ingress
  import m2s_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_sync_n,
  input  logic                           port_enable,

  input  logic                           lnk_valid,
  input  logic [4*SLOT_BITS-1:0]         lnk_data,
  input  logic [7:0]                     lnk_slot_type,
  input  logic                           lnk_flit_start,
  output logic                           lnk_credit,

  output logic [7:0]                     door0_lane_type,
  output logic [3:0]                     door0_lane_hit,
  output logic [4*SLOT_BITS-1:0]         door0_lane_data,
  output logic [7:0]                     door1_lane_type,
  output logic [3:0]                     door1_lane_hit,
  output logic [4*SLOT_BITS-1:0]         door1_lane_data,
  output logic [7:0]                     door2_lane_type,
  output logic [3:0]                     door2_lane_hit,
  output logic [4*SLOT_BITS-1:0]         door2_lane_data,
  output logic [7:0]                     door3_lane_type,
  output logic [3:0]                     door3_lane_hit,
  output logic [4*SLOT_BITS-1:0]         door3_lane_data,

  input  logic [NUM_EGRESS-1:0]          egr_crd_req,
  input  logic [NUM_EGRESS-1:0]          egr_crd_rwd,

  output logic                           deq_req,
  output logic                           deq_rwd,
  output logic                           deq_data,
  output logic                           drop_valid,
  output logic                           drop_class,
  output logic [3:0]                     drop_opcode,
  output logic [15:0]                    drop_tag,
  output logic [3:0]                     drop_ldid,

  input  logic                           csr_sel,
  input  logic                           csr_write,
  input  logic [8:2]                     csr_addr,
  input  logic [31:0]                    csr_wdata,
  input  logic [3:0]                     csr_wstrb,
  output logic [31:0]                    csr_rdata,

  input  logic [SCAN_CHAINS_INGRESS-1:0] scan_in,
  output logic [SCAN_CHAINS_INGRESS-1:0] scan_out,
  input  logic                           scan_en,
  input  logic                           test_mode
);

  logic                         rst_local_n;
  logic                         enable;
  logic                         link_mode;

  logic                         head_valid;
  logic [4*SLOT_BITS-1:0]       head_data;
  logic [3:0]                   head_req_slots;
  logic [3:0]                   head_rwd_slots;
  logic [3:0]                   head_data_slots;
  logic [2:0]                   head_req_count;
  logic [2:0]                   head_rwd_count;
  logic                         head_format_error;
  logic                         head_take;

  logic                         decode_hold;
  logic                         req_valid;
  logic [HDR_BITS-1:0]          req_header;
  logic                         rwd_valid;
  logic [HDR_BITS-1:0]          rwd_header;
  logic [2:0]                   format_errors;

  logic [NUM_WINDOWS-1:0]       window_valid;
  logic [NUM_WINDOWS*24-1:0]    window_base;
  logic [NUM_WINDOWS*25-1:0]    window_limit;
  logic [NUM_WINDOWS*24-1:0]    window_offset;
  logic [NUM_WINDOWS*2-1:0]     window_ways;
  logic [NUM_WINDOWS*3-1:0]     window_granule;
  logic [NUM_WINDOWS*8-1:0]     window_targets;

  logic                         req_miss;
  logic [ADDR_BITS-1:0]         req_miss_address;
  logic                         rwd_miss;
  logic [ADDR_BITS-1:0]         rwd_miss_address;

  logic                         hdr_req_valid;
  logic [ENTRY_BITS-1:0]        hdr_req_entry;
  logic                         hdr_rwd_valid;
  logic [ENTRY_BITS-1:0]        hdr_rwd_entry;
  logic [3:0]                   data_write;
  logic [23:0]                  data_line;
  logic [4*SLOT_BITS-1:0]       data_slot;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Local reset, released by test mode so that scan controls every register
  always_ff @(posedge clk) begin
    rst_local_n <= rst_sync_n | test_mode;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      enable <= 1'b0;
    end else begin
      enable <= port_enable;
    end
  end

  // Link side
  ingress_link_fifo u_link_fifo (
    .clk               (clk),
    .rst_local_n       (rst_local_n),
    .scan_en           (scan_en),
    .port_enable       (enable),
    .link_mode         (link_mode),
    .lnk_valid         (lnk_valid),
    .lnk_data          (lnk_data),
    .lnk_slot_type     (lnk_slot_type),
    .lnk_flit_start    (lnk_flit_start),
    .lnk_credit        (lnk_credit),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_req_slots    (head_req_slots),
    .head_rwd_slots    (head_rwd_slots),
    .head_data_slots   (head_data_slots),
    .head_req_count    (head_req_count),
    .head_rwd_count    (head_rwd_count),
    .head_format_error (head_format_error),
    .head_take         (head_take)
  );

  ingress_unpacker u_unpacker (
    .clk               (clk),
    .rst_local_n       (rst_local_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_data         (head_data),
    .head_req_slots    (head_req_slots),
    .head_rwd_slots    (head_rwd_slots),
    .head_data_slots   (head_data_slots),
    .head_req_count    (head_req_count),
    .head_rwd_count    (head_rwd_count),
    .head_format_error (head_format_error),
    .head_take         (head_take),
    .decode_hold       (decode_hold),
    .req_valid         (req_valid),
    .req_header        (req_header),
    .rwd_valid         (rwd_valid),
    .rwd_header        (rwd_header),
    .data_write        (data_write),
    .data_line         (data_line),
    .data_slot         (data_slot),
    .format_errors     (format_errors)
  );

  // Decoders
  ingress_decoder u_req_decoder (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .header_valid   (req_valid),
    .header         (req_header),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_limit   (window_limit),
    .window_offset  (window_offset),
    .window_ways    (window_ways),
    .window_granule (window_granule),
    .window_targets (window_targets),
    .miss           (req_miss),
    .miss_address   (req_miss_address),
    .entry_valid    (hdr_req_valid),
    .entry          (hdr_req_entry)
  );

  ingress_decoder u_rwd_decoder (
    .clk            (clk),
    .rst_local_n    (rst_local_n),
    .scan_en        (scan_en),
    .header_valid   (rwd_valid),
    .header         (rwd_header),
    .window_valid   (window_valid),
    .window_base    (window_base),
    .window_limit   (window_limit),
    .window_offset  (window_offset),
    .window_ways    (window_ways),
    .window_granule (window_granule),
    .window_targets (window_targets),
    .miss           (rwd_miss),
    .miss_address   (rwd_miss_address),
    .entry_valid    (hdr_rwd_valid),
    .entry          (hdr_rwd_entry)
  );

  // Registers
  ingress_registers u_registers (
    .clk              (clk),
    .rst_local_n      (rst_local_n),
    .scan_en          (scan_en),
    .port_enable      (enable),
    .csr_sel          (csr_sel),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_rdata        (csr_rdata),
    .link_mode        (link_mode),
    .format_errors    (format_errors),
    .req_miss         (req_miss),
    .req_miss_address (req_miss_address),
    .rwd_miss         (rwd_miss),
    .rwd_miss_address (rwd_miss_address),
    .decode_hold      (decode_hold),
    .window_valid     (window_valid),
    .window_base      (window_base),
    .window_limit     (window_limit),
    .window_offset    (window_offset),
    .window_ways      (window_ways),
    .window_granule   (window_granule),
    .window_targets   (window_targets)
  );

  // Queues, data buffer and lanes
  ingress_dispatch u_dispatch (
    .clk             (clk),
    .rst_local_n     (rst_local_n),
    .scan_en         (scan_en),
    .hdr_req_valid   (hdr_req_valid),
    .hdr_req_entry   (hdr_req_entry),
    .hdr_rwd_valid   (hdr_rwd_valid),
    .hdr_rwd_entry   (hdr_rwd_entry),
    .data_write      (data_write),
    .data_line       (data_line),
    .data_slot       (data_slot),
    .door0_lane_type (door0_lane_type),
    .door0_lane_hit  (door0_lane_hit),
    .door0_lane_data (door0_lane_data),
    .door1_lane_type (door1_lane_type),
    .door1_lane_hit  (door1_lane_hit),
    .door1_lane_data (door1_lane_data),
    .door2_lane_type (door2_lane_type),
    .door2_lane_hit  (door2_lane_hit),
    .door2_lane_data (door2_lane_data),
    .door3_lane_type (door3_lane_type),
    .door3_lane_hit  (door3_lane_hit),
    .door3_lane_data (door3_lane_data),
    .egr_crd_req     (egr_crd_req),
    .egr_crd_rwd     (egr_crd_rwd),
    .deq_req         (deq_req),
    .deq_rwd         (deq_rwd),
    .deq_data        (deq_data),
    .drop_valid      (drop_valid),
    .drop_class      (drop_class),
    .drop_opcode     (drop_opcode),
    .drop_tag        (drop_tag),
    .drop_ldid       (drop_ldid)
  );

endmodule
