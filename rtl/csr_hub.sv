// Register hub on clk. It takes a request from the AXI4-Lite slave when the request's tag differs from the last one
// served, decodes the whole register map and selects the ingress or one egress for one cycle, or serves ID and CTRL
// itself. Two cycles later it writes the response with the request's tag, and holds it until the next request.
module csr_hub
  import m2s_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       bus_reset_n,
  input  logic                       scan_en,

  input  logic                       request_valid,
  input  logic [3:0]                 request_tag,
  input  logic                       request_write,
  input  logic [11:0]                request_address,
  input  logic [31:0]                request_wdata,
  input  logic [3:0]                 request_wstrb,
  output logic [3:0]                 response_tag,
  output logic [1:0]                 response_code,
  output logic [31:0]                response_data,

  output logic                       ingress_sel,
  output logic [NUM_EGRESS-1:0]      egress_sel,
  output logic                       csr_write,
  output logic [8:2]                 csr_addr,
  output logic [31:0]                csr_wdata,
  output logic [3:0]                 csr_wstrb,
  input  logic [31:0]                ingress_rdata,
  input  logic [NUM_EGRESS-1:0][31:0] egress_rdata,

  output logic                       port_enable
);

  logic [3:0]            served_tag;
  logic                  take;
  logic [9:0]            word;
  logic                  hit_id;
  logic                  hit_ctrl;
  logic                  hit_ingress;
  logic                  hit_egress;
  logic                  hit_any;
  logic                  decoded;
  logic                  waiting;
  logic [3:0]            held_tag;
  logic                  held_error;
  logic                  read_id;
  logic                  read_ctrl;
  logic                  read_ingress;
  logic [NUM_EGRESS-1:0] read_egress;
  logic [31:0]           read_data;
  logic                  request_clk;
  logic                  response_clk;

  // Address decode
  assign word = request_address[11:2];
  assign hit_id = word == REG_ID[11:2];
  assign hit_ctrl = word == REG_CTRL[11:2];
  assign hit_ingress = (word == REG_LINK_MODE[11:2])
                     | (word[9:2] == REG_DROP_COUNT[11:4])
                     | (word[9:5] == REG_WINDOW_BASE[11:7]);
  assign hit_egress = (word[9:5] == REG_EGRESS_BASE[11:7]) & (word[2:0] <= 3'd4);
  assign hit_any = hit_id | hit_ctrl | hit_ingress | hit_egress;

  // Request taken
  // The request and response registers are on aclk, whose rising edges are clk edges, so they are read here without a
  // synchroniser and timed as single-cycle paths between the related clocks.
  assign take = request_valid & (request_tag != served_tag) & reset_n & bus_reset_n;

  always_ff @(posedge clk) begin
    if (!bus_reset_n) begin
      served_tag <= 4'd0;
    end else if (take) begin
      served_tag <= request_tag;
    end
  end

  // Partition selects and pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ingress_sel <= 1'b0;
      egress_sel <= '0;
      decoded <= 1'b0;
      waiting <= 1'b0;
    end else begin
      ingress_sel <= take & hit_ingress;
      for (int k = 0; k < NUM_EGRESS; k++) begin
        egress_sel[k] <= take & hit_egress & (word[4:3] == k[1:0]);
      end
      decoded <= take;
      waiting <= decoded;
    end
  end

  // Port enable
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= port_enable | (take & request_write & hit_ctrl & request_wstrb[0] & request_wdata[0]);
    end
  end

  // Register bus fields
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    csr_write <= request_write;
    csr_addr <= request_address[8:2];
    csr_wdata <= request_wdata;
    csr_wstrb <= request_wstrb;
    held_tag <= request_tag;
    held_error <= ~hit_any;
    read_id <= ~request_write & hit_id;
    read_ctrl <= ~request_write & hit_ctrl;
    read_ingress <= ~request_write & hit_ingress;
    for (int k = 0; k < NUM_EGRESS; k++) begin
      read_egress[k] <= ~request_write & hit_egress & (word[4:3] == k[1:0]);
    end
  end

  // Read data
  always_comb begin
    read_data = read_ingress ? ingress_rdata : 32'd0;
    for (int k = 0; k < NUM_EGRESS; k++) begin
      read_data = read_data | (read_egress[k] ? egress_rdata[k] : 32'd0);
    end
    read_data = read_data | (read_id ? ID_VALUE : 32'd0);
    read_data = read_data | (read_ctrl ? {31'd0, port_enable} : 32'd0);
  end

  // Response
  always_ff @(posedge clk) begin
    if (!bus_reset_n) begin
      response_tag <= 4'd0;
      response_code <= RESP_OKAY;
    end else if (waiting) begin
      response_tag <= held_tag;
      response_code <= held_error ? RESP_DECERR : RESP_OKAY;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (waiting),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= read_data;
  end

endmodule
