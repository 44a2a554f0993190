// One address window: shadow registers written by software, and the active copy that the decoders read
module ingress_window (
  input  logic        clk,
  input  logic        rst_local_n,
  input  logic        scan_en,

  input  logic [2:0]  shadow_write,
  input  logic [2:0]  write_strobe,
  input  logic [23:0] write_data,
  output logic [23:0] shadow_base,
  output logic [23:0] shadow_size,
  output logic [23:0] shadow_device_base,

  input  logic        commit,
  input  logic [13:0] commit_control,
  input  logic [23:0] commit_base,
  input  logic [24:0] commit_limit,
  input  logic [23:0] commit_offset,

  output logic [13:0] control,
  output logic        valid,
  output logic [23:0] base,
  output logic [24:0] limit,
  output logic [23:0] offset
);

  logic        shadow_clk;
  logic        active_clk;
  logic [23:0] strobe_mask;

  assign strobe_mask = {{8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Shadow registers
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      ((|shadow_write) | ~rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_local_n) begin
      shadow_base <= '0;
      shadow_size <= '0;
      shadow_device_base <= '0;
    end else begin
      if (shadow_write[0]) begin
        shadow_base <= (write_data & strobe_mask) | (shadow_base & ~strobe_mask);
      end
      if (shadow_write[1]) begin
        shadow_size <= (write_data & strobe_mask) | (shadow_size & ~strobe_mask);
      end
      if (shadow_write[2]) begin
        shadow_device_base <= (write_data & strobe_mask) | (shadow_device_base & ~strobe_mask);
      end
    end
  end

  // Active window
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (commit | ~rst_local_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_local_n) begin
      control <= '0;
      base <= '0;
      limit <= '0;
      offset <= '0;
    end else begin
      control <= commit_control;
      base <= commit_base;
      limit <= commit_limit;
      offset <= commit_offset;
    end
  end

  // Ways 3 and granularity 7 never hit
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      valid <= 1'b0;
    end else if (commit) begin
      valid <= commit_control[0] & (commit_control[2:1] != 2'd3) & (commit_control[5:3] != 3'd7);
    end
  end

endmodule
