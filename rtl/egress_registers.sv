// Flit mode, credit limits and the outstanding-credit read-back of one downstream port
module egress_registers (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_enable,
  input  logic        csr_sel,
  input  logic        csr_write,
  input  logic [4:2]  csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic [31:0] csr_rdata,
  input  logic [5:0]  req_outstanding,
  input  logic [5:0]  rwd_outstanding,
  output logic        flit_mode_256,
  output logic [5:0]  req_limit_next,
  output logic [5:0]  rwd_limit_next
);

  localparam logic [4:2] ADDR_FLIT_MODE = 3'd0;
  localparam logic [4:2] ADDR_REQ_LIMIT = 3'd1;
  localparam logic [4:2] ADDR_RWD_LIMIT = 3'd2;
  localparam logic [4:2] ADDR_REQ_OUT = 3'd3;
  localparam logic [4:2] ADDR_RWD_OUT = 3'd4;

  logic write_low_byte;
  logic flit_mode_write;
  logic req_limit_write;
  logic rwd_limit_write;
  logic [5:0] write_value;
  logic [5:0] req_limit;
  logic [5:0] rwd_limit;
  logic [5:0] read_value;
  logic [5:0] read_data;

  // Write requests, registered at the partition edge
  assign write_low_byte = csr_sel && csr_write && csr_wstrb[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_mode_write <= 1'b0;
      req_limit_write <= 1'b0;
      rwd_limit_write <= 1'b0;
    end else begin
      flit_mode_write <= write_low_byte && csr_addr == ADDR_FLIT_MODE;
      req_limit_write <= write_low_byte && csr_addr == ADDR_REQ_LIMIT;
      rwd_limit_write <= write_low_byte && csr_addr == ADDR_RWD_LIMIT;
    end
  end

  always_ff @(posedge clk) begin
    write_value <= csr_wdata[5:0];
  end

  // The credit counters compare against the limit that holds from the next edge, so a new limit governs the first
  // grant after it is written.
  assign req_limit_next = req_limit_write ? write_value : req_limit;
  assign rwd_limit_next = rwd_limit_write ? write_value : rwd_limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flit_mode_256 <= 1'b0;
      req_limit <= '0;
      rwd_limit <= '0;
    end else begin
      if (flit_mode_write && !port_enable) begin
        flit_mode_256 <= write_value[0];
      end
      req_limit <= req_limit_next;
      rwd_limit <= rwd_limit_next;
    end
  end

  // Read data
  always_comb begin
    case (csr_addr)
      ADDR_FLIT_MODE: read_value = {5'd0, flit_mode_256};
      ADDR_REQ_LIMIT: read_value = req_limit;
      ADDR_RWD_LIMIT: read_value = rwd_limit;
      ADDR_REQ_OUT: read_value = req_outstanding;
      ADDR_RWD_OUT: read_value = rwd_outstanding;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (csr_sel && !csr_write) begin
      read_data <= read_value;
    end
  end

  assign csr_rdata = {26'd0, read_data};

endmodule
