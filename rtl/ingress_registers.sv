// Register bus slave of the ingress: link mode, drop and format-error status, and the eight address windows. Reads are
// decoded straight from the bus, so that the data are registered at the edge that ends csr_sel. Writes are registered at
// the port and take effect one edge later. A WIN_CTRL write goes through one more stage, which forms the window's limit
// and translation offset, and holds both decoders for one cycle so that no header is compared against the old window and
// translated with the new one.
module ingress_registers
  import m2s_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_local_n,
  input  logic                        scan_en,
  input  logic                        port_enable,

  input  logic                        csr_sel,
  input  logic                        csr_write,
  input  logic [8:2]                  csr_addr,
  input  logic [31:0]                 csr_wdata,
  input  logic [3:0]                  csr_wstrb,
  output logic [31:0]                 csr_rdata,

  output logic                        link_mode,
  input  logic [2:0]                  format_errors,
  input  logic                        req_miss,
  input  logic [ADDR_BITS-1:0]        req_miss_address,
  input  logic                        rwd_miss,
  input  logic [ADDR_BITS-1:0]        rwd_miss_address,

  output logic                        decode_hold,
  output logic [NUM_WINDOWS-1:0]      window_valid,
  output logic [NUM_WINDOWS*24-1:0]   window_base,
  output logic [NUM_WINDOWS*25-1:0]   window_limit,
  output logic [NUM_WINDOWS*24-1:0]   window_offset,
  output logic [NUM_WINDOWS*2-1:0]    window_ways,
  output logic [NUM_WINDOWS*3-1:0]    window_granule,
  output logic [NUM_WINDOWS*8-1:0]    window_targets
);

  localparam logic [8:2] WORD_LINK_MODE = REG_LINK_MODE[8:2];
  localparam logic [8:2] WORD_DROP_COUNT = REG_DROP_COUNT[8:2];
  localparam logic [8:2] WORD_DROP_ADDR_LO = REG_DROP_ADDR_LO[8:2];
  localparam logic [8:2] WORD_DROP_ADDR_HI = REG_DROP_ADDR_HI[8:2];
  localparam logic [8:2] WORD_FORMAT_ERRORS = REG_FORMAT_ERRORS[8:2];

  logic                  request_write;
  logic                  request_clk;
  logic [8:2]            request_address;
  logic [23:0]           request_data;
  logic [2:0]            request_strobe;
  logic                  window_write;
  logic [2:0]            request_window;
  logic [1:0]            request_register;

  logic [2:0]            shadow_write [NUM_WINDOWS];
  logic [23:0]           shadow_base [NUM_WINDOWS];
  logic [23:0]           shadow_size [NUM_WINDOWS];
  logic [23:0]           shadow_device_base [NUM_WINDOWS];
  logic [13:0]           control [NUM_WINDOWS];

  logic [13:0]           merged_control;
  logic                  commit_valid;
  logic                  commit_clk;
  logic [2:0]            commit_window;
  logic [13:0]           commit_control;
  logic [23:0]           commit_base;
  logic [23:0]           commit_size;
  logic [23:0]           commit_device_base;
  logic [23:0]           shifted_base;
  logic [24:0]           commit_limit;
  logic [23:0]           commit_offset;

  logic [15:0]           drop_count;
  logic [1:0]            drop_increment;
  logic [16:0]           drop_sum;
  logic                  drop_class;
  logic [ADDR_BITS-1:0]  drop_address;
  logic [15:0]           format_error_count;
  logic [16:0]           format_error_sum;

  logic [31:0]           window_word [NUM_WINDOWS];
  logic [31:0]           read_data;

  // Write request register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      request_write <= 1'b0;
    end else begin
      request_write <= csr_sel & csr_write;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (csr_sel & csr_write),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= csr_addr;
    request_data <= csr_wdata[23:0];
    request_strobe <= csr_wstrb[2:0];
  end

  assign window_write = request_write & request_address[8];
  assign request_window = request_address[6:4];
  assign request_register = request_address[3:2];

  // Link mode
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      link_mode <= 1'b0;
    end else if (request_write && request_address == WORD_LINK_MODE && request_strobe[0] && !port_enable) begin
      link_mode <= request_data[0];
    end
  end

  // Windows
  for (genvar n = 0; n < NUM_WINDOWS; n++) begin : g_window
    always_comb begin
      for (int r = 0; r < 3; r++) begin
        shadow_write[n][r] = window_write && request_window == 3'(n) && request_register == 2'(r);
      end
    end

    ingress_window u_window (
      .clk                (clk),
      .rst_local_n        (rst_local_n),
      .scan_en            (scan_en),
      .shadow_write       (shadow_write[n]),
      .write_strobe       (request_strobe),
      .write_data         (request_data),
      .shadow_base        (shadow_base[n]),
      .shadow_size        (shadow_size[n]),
      .shadow_device_base (shadow_device_base[n]),
      .commit             (commit_valid && commit_window == 3'(n)),
      .commit_control     (commit_control),
      .commit_base        (commit_base),
      .commit_limit       (commit_limit),
      .commit_offset      (commit_offset),
      .control            (control[n]),
      .valid              (window_valid[n]),
      .base               (window_base[24*n +: 24]),
      .limit              (window_limit[25*n +: 25]),
      .offset             (window_offset[24*n +: 24])
    );

    assign window_ways[2*n +: 2] = control[n][2:1];
    assign window_granule[3*n +: 3] = control[n][5:3];
    assign window_targets[8*n +: 8] = control[n][13:6];
  end

  // Control word merged by byte strobes
  always_comb begin
    merged_control = control[request_window];
    if (request_strobe[0]) begin
      merged_control[5:0] = {request_data[6:4], request_data[2:0]};
    end
    if (request_strobe[1]) begin
      merged_control[13:6] = request_data[15:8];
    end
  end

  // Commit stage
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= window_write && request_register == 2'd3;
    end
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (window_write && request_register == 2'd3),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_window <= request_window;
    commit_control <= merged_control;
  end

  // The commit reads the shadows one cycle after the request. A shadow write of the next request lands no earlier
  // than the commit edge, so the commit still sees the values that were there when WIN_CTRL was written.
  assign commit_base = shadow_base[commit_window];
  assign commit_size = shadow_size[commit_window];
  assign commit_device_base = shadow_device_base[commit_window];

  // The decoders stall while the active window is being replaced
  assign decode_hold = commit_valid;

  // Limit and translation offset
  always_comb begin
    case (commit_control[2:1])
      2'd1: shifted_base = {1'b0, commit_base[23:1]};
      2'd2: shifted_base = {2'b0, commit_base[23:2]};
      default: shifted_base = commit_base;
    endcase
  end

  assign commit_limit = {1'b0, commit_base} + {1'b0, commit_size};
  assign commit_offset = commit_device_base + ~shifted_base;

  // Drop status
  assign drop_increment = {1'b0, req_miss} + {1'b0, rwd_miss};
  assign drop_sum = {1'b0, drop_count} + {15'd0, drop_increment};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // When both classes drop in one cycle, the RwD is taken as the latest
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      drop_class <= 1'b0;
      drop_address <= '0;
    end else if (rwd_miss) begin
      drop_class <= 1'b1;
      drop_address <= rwd_miss_address;
    end else if (req_miss) begin
      drop_class <= 1'b0;
      drop_address <= req_miss_address;
    end
  end

  // Format errors
  assign format_error_sum = {1'b0, format_error_count} + {14'd0, format_errors};

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      format_error_count <= '0;
    end else begin
      format_error_count <= format_error_sum[16] ? 16'hFFFF : format_error_sum[15:0];
    end
  end

  // Read multiplexer
  for (genvar n = 0; n < NUM_WINDOWS; n++) begin : g_window_read
    always_comb begin
      case (csr_addr[3:2])
        2'd0: window_word[n] = {8'd0, shadow_base[n]};
        2'd1: window_word[n] = {8'd0, shadow_size[n]};
        2'd2: window_word[n] = {8'd0, shadow_device_base[n]};
        default: window_word[n] = {16'd0, control[n][13:6], 1'b0, control[n][5:3], 1'b0, control[n][2:0]};
      endcase
    end
  end

  always_comb begin
    if (csr_addr[8]) begin
      read_data = window_word[csr_addr[6:4]];
    end else begin
      case (csr_addr)
        WORD_LINK_MODE: read_data = {31'd0, link_mode};
        WORD_DROP_COUNT: read_data = {16'd0, drop_count};
        WORD_DROP_ADDR_LO: read_data = drop_address[31:0];
        WORD_DROP_ADDR_HI: read_data = {15'd0, drop_class, 2'd0, drop_address[45:32]};
        WORD_FORMAT_ERRORS: read_data = {16'd0, format_error_count};
        default: read_data = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (csr_sel && !csr_write) begin
      csr_rdata <= read_data;
    end
  end

endmodule
