// AXI4-Lite slave on aclk, one transaction at a time. An accepted transaction is held in the request registers with a
// new tag until the clk side gives a response with that tag, which is then returned on the B or R channel. A core reset
// completes a waiting transaction with SLVERR and resets the tag, and the AXI4-Lite reset clears only the handshake state.
module axi_lite_slave
  import m2s_pkg::*;
(
  input  logic        aclk,
  input  logic        axi_reset_n,
  input  logic        bus_reset_n,
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_valid,
  output logic [3:0]  request_tag,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic [3:0]  response_tag,
  input  logic [1:0]  response_code,
  input  logic [31:0] response_data
);

  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        idle;
  logic        accept_ready;
  logic        write_accepted;
  logic        read_accepted;
  logic        request_done;
  logic        write_done;
  logic        read_done;
  logic [1:0]  axi_resp;
  logic        request_clk;
  logic        read_data_clk;

  // Handshakes
  // Ready and valid are masked by the resets, so that nothing is taken or given in the cycle in which a reset arrives.
  assign accept_ready = axi_reset_n & bus_reset_n;
  assign axi_awready = write_ready & accept_ready;
  assign axi_wready = write_ready & accept_ready;
  assign axi_arready = read_ready & accept_ready;
  assign axi_bvalid = write_response & axi_reset_n;
  assign axi_rvalid = read_response & axi_reset_n;
  assign axi_bresp = axi_resp;
  assign axi_rresp = axi_resp;

  assign idle = ~(write_ready | read_ready | request_valid | write_response | read_response);
  assign write_accepted = axi_awready & axi_awvalid & axi_wvalid;
  assign read_accepted = axi_arready & axi_arvalid;
  assign request_done = request_valid & ((response_tag == request_tag) | ~bus_reset_n);
  assign write_done = request_done & request_write;
  assign read_done = request_done & ~request_write;

  // Transaction state
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      request_valid <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
    end else begin
      write_ready <= idle & bus_reset_n & axi_awvalid & axi_wvalid;
      read_ready <= idle & bus_reset_n & axi_arvalid & ~(axi_awvalid & axi_wvalid);
      request_valid <= (request_valid & ~request_done) | write_accepted | read_accepted;
      write_response <= (write_response & ~axi_bready) | write_done;
      read_response <= (read_response & ~axi_rready) | read_done;
    end
  end

  // Request tag
  always_ff @(posedge aclk) begin
    if (!bus_reset_n) begin
      request_tag <= 4'd0;
    end else if (write_accepted | read_accepted) begin
      request_tag <= request_tag + 4'd1;
    end
  end

  // Request payload
  clock_gate u_request_gate (
    .clk         (aclk),
    .enable      (write_accepted | read_accepted),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= write_accepted;
    request_address <= write_accepted ? axi_awaddr : axi_araddr;
    request_wdata <= axi_wdata;
    request_wstrb <= axi_wstrb;
  end

  // Response
  always_ff @(posedge aclk) begin
    if (!axi_reset_n) begin
      axi_resp <= RESP_OKAY;
    end else if (request_done) begin
      axi_resp <= bus_reset_n ? response_code : RESP_SLVERR;
    end
  end

  clock_gate u_read_data_gate (
    .clk         (aclk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    axi_rdata <= bus_reset_n ? response_data : 32'd0;
  end

endmodule
