// Window decoder and address translator for one header class. The first stage compares the host address with all
// eight windows and registers the lowest window that hits. The second stage takes that window's parameters, picks the
// target port from the interleave bits and forms the device address with a single adder, then loads the header queue
// entry. The window registers precompute DEV_BASE - (BASE >> ways) - 1 at commit, which is what lets one adder do it.
module ingress_decoder
  import m2s_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_local_n,
  input  logic                        scan_en,

  input  logic                        header_valid,
  input  logic [HDR_BITS-1:0]         header,

  input  logic [NUM_WINDOWS-1:0]      window_valid,
  input  logic [NUM_WINDOWS*24-1:0]   window_base,
  input  logic [NUM_WINDOWS*25-1:0]   window_limit,
  input  logic [NUM_WINDOWS*24-1:0]   window_offset,
  input  logic [NUM_WINDOWS*2-1:0]    window_ways,
  input  logic [NUM_WINDOWS*3-1:0]    window_granule,
  input  logic [NUM_WINDOWS*8-1:0]    window_targets,

  output logic                        miss,
  output logic [ADDR_BITS-1:0]        miss_address,

  output logic                        entry_valid,
  output logic [ENTRY_BITS-1:0]       entry
);

  localparam int HIGH_LSB = HDR_ADDR_LSB + 22;

  logic [23:0]             host_high;
  logic [NUM_WINDOWS-1:0]  hits;
  logic [NUM_WINDOWS-1:0]  select;

  logic                    compare_valid;
  logic                    compare_clk;
  logic [HDR_BITS-1:0]     compare_header;
  logic [NUM_WINDOWS-1:0]  compare_select;

  logic [23:0]             offset;
  logic [1:0]              ways;
  logic [2:0]              granule;
  logic [7:0]              targets;
  logic [1:0]              base_low;

  logic [23:0]             compare_high;
  logic [21:0]             compare_low;
  logic [23:0]             shifted_high;
  logic                    borrow;
  logic [23:0]             device_high;
  logic [1:0]              offset_bits;
  logic [23:0]             offset_low;
  logic [21:0]             device_low;
  logic [1:0]              granule_bits;
  logic [1:0]              interleave;
  logic                    hit;
  logic [1:0]              port;

  logic                    entry_clk;
  logic [ENTRY_DROP_BIT:0] entry_payload;

  // Window compare
  assign host_high = header[HIGH_LSB +: 24];

  always_comb begin
    for (int n = 0; n < NUM_WINDOWS; n++) begin
      hits[n] = window_valid[n] & (host_high >= window_base[24*n +: 24]) & ({1'b0, host_high} < window_limit[25*n +: 25]);
    end
  end

  // Lowest window wins
  always_comb begin
    for (int n = 0; n < NUM_WINDOWS; n++) begin
      select[n] = hits[n] & ((hits & ((NUM_WINDOWS'(1) << n) - NUM_WINDOWS'(1))) == '0);
    end
  end

  // Compare stage register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= header_valid;
    end
  end

  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (header_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_header <= header;
    compare_select <= select;
  end

  // Parameters of the selected window
  always_comb begin
    offset = '0;
    ways = '0;
    granule = '0;
    targets = '0;
    base_low = '0;
    for (int n = 0; n < NUM_WINDOWS; n++) begin
      offset = offset | (window_offset[24*n +: 24] & {24{compare_select[n]}});
      ways = ways | (window_ways[2*n +: 2] & {2{compare_select[n]}});
      granule = granule | (window_granule[3*n +: 3] & {3{compare_select[n]}});
      targets = targets | (window_targets[8*n +: 8] & {8{compare_select[n]}});
      base_low = base_low | (window_base[24*n +: 2] & {2{compare_select[n]}});
    end
  end

  assign compare_high = compare_header[HIGH_LSB +: 24];
  assign compare_low = compare_header[HDR_ADDR_LSB +: 22];

  // Device address bits 51:28. (A - BASE) >> ways equals (A >> ways) - (BASE >> ways), less one when the low bits of A
  // are below those of BASE, so the window's precomputed offset and the borrow finish it in one addition.
  always_comb begin
    case (ways)
      2'd1: begin
        shifted_high = {1'b0, compare_high[23:1]};
        borrow = ~compare_high[0] & base_low[0];
      end
      2'd2: begin
        shifted_high = {2'b0, compare_high[23:2]};
        borrow = compare_high[1:0] < base_low;
      end
      default: begin
        shifted_high = compare_high;
        borrow = 1'b0;
      end
    endcase
  end

  assign device_high = shifted_high + offset + {23'd0, ~borrow};

  // Device address bits 27:6. Removing the interleave bits moves offset bits 29:28 down into this part.
  assign offset_bits = compare_high[1:0] - base_low;
  assign offset_low = {offset_bits, compare_low};

  always_comb begin
    for (int i = 0; i < 22; i++) begin
      if (i < 32'(granule) + 2) begin
        device_low[i] = offset_low[i];
      end else begin
        device_low[i] = offset_low[i + 32'(ways)];
      end
    end
  end

  // Target port
  assign granule_bits = 2'(compare_low[11:2] >> granule);

  always_comb begin
    case (ways)
      2'd1: interleave = {1'b0, granule_bits[0]};
      2'd2: interleave = granule_bits[1:0];
      default: interleave = 2'd0;
    endcase
  end

  assign hit = |compare_select;
  assign port = hit ? targets[2*interleave +: 2] : 2'd0;

  // Dropped requests
  assign miss = compare_valid & ~hit;
  assign miss_address = compare_header[HDR_ADDR_LSB +: ADDR_BITS];

  // Queue entry register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= compare_valid;
    end
  end

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (compare_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_payload[HDR_ADDR_LSB-1:0] <= compare_header[HDR_ADDR_LSB-1:0];
    entry_payload[HDR_ADDR_LSB +: 22] <= device_low;
    entry_payload[HIGH_LSB +: 24] <= device_high;
    entry_payload[HDR_BITS-1:HDR_POISON_LSB] <= compare_header[HDR_BITS-1:HDR_POISON_LSB];
    entry_payload[ENTRY_PORT_LSB +: 2] <= port;
    entry_payload[ENTRY_DROP_BIT] <= ~hit;
  end

  assign entry = {{(ENTRY_BITS-ENTRY_DROP_BIT-1){1'b0}}, entry_payload};

endmodule
