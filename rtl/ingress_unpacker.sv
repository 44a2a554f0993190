// Slot unpacker. A beat leaves the link FIFO whole, once both header skids have room for its headers. Headers go to
// their class's skid in slot order. Data slots are numbered in arrival order and slot j is written to bank j mod 4 of
// line (j div 4) mod 64. A data slot is taken only while some RwD header still lacks data, otherwise it is a format
// error.
module ingress_unpacker
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_local_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  input  logic [4*SLOT_BITS-1:0] head_data,
  input  logic [3:0]             head_req_slots,
  input  logic [3:0]             head_rwd_slots,
  input  logic [3:0]             head_data_slots,
  input  logic [2:0]             head_req_count,
  input  logic [2:0]             head_rwd_count,
  input  logic                   head_format_error,
  output logic                   head_take,

  input  logic                   decode_hold,
  output logic                   req_valid,
  output logic [HDR_BITS-1:0]    req_header,
  output logic                   rwd_valid,
  output logic [HDR_BITS-1:0]    rwd_header,

  output logic [3:0]             data_write,
  output logic [23:0]            data_line,
  output logic [4*SLOT_BITS-1:0] data_slot,
  output logic [2:0]             format_errors
);

  logic [2:0]  req_space;
  logic [2:0]  rwd_space;

  logic [8:0]  data_owed;
  logic [4:0]  owed_now;
  logic [3:0]  accepted;
  logic [1:0]  data_rank [4];
  logic [2:0]  accepted_count;
  logic [3:0]  rejected;
  logic [2:0]  rejected_count;
  logic [7:0]  data_index;
  logic [3:0]  bank_write;
  logic [1:0]  bank_source [4];
  logic [3:0]  next_line_banks;

  // Take the beat whole
  assign head_take = head_valid && head_req_count <= req_space && head_rwd_count <= rwd_space;

  // Header skids
  ingress_header_skid u_req_skid (
    .clk          (clk),
    .rst_local_n  (rst_local_n),
    .scan_en      (scan_en),
    .beat_data    (head_data),
    .beat_headers (head_req_slots),
    .beat_take    (head_take),
    .space        (req_space),
    .hold         (decode_hold),
    .header_valid (req_valid),
    .header       (req_header)
  );

  ingress_header_skid u_rwd_skid (
    .clk          (clk),
    .rst_local_n  (rst_local_n),
    .scan_en      (scan_en),
    .beat_data    (head_data),
    .beat_headers (head_rwd_slots),
    .beat_take    (head_take),
    .space        (rwd_space),
    .hold         (decode_hold),
    .header_valid (rwd_valid),
    .header       (rwd_header)
  );

  // Data slots owed by RwD headers, walked in slot order. The host's credits bound the count to 256, and a count of
  // four or more takes every data slot of a beat, so the walk starts from at most 4.
  always_comb begin
    owed_now = (data_owed > 9'd4) ? 5'd4 : data_owed[4:0];
    accepted_count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      if (head_rwd_slots[s]) begin
        owed_now = owed_now + 5'd4;
      end
      accepted[s] = head_data_slots[s] && owed_now != 5'd0;
      data_rank[s] = accepted_count[1:0];
      if (accepted[s]) begin
        owed_now = owed_now - 5'd1;
        accepted_count = accepted_count + 3'd1;
      end
    end
  end

  assign rejected = head_data_slots & ~accepted;
  assign rejected_count = 3'(rejected[0]) + 3'(rejected[1]) + 3'(rejected[2]) + 3'(rejected[3]) + 3'(head_format_error);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      data_owed <= '0;
      data_index <= '0;
      format_errors <= '0;
    end else if (head_take) begin
      data_owed <= data_owed + {4'd0, head_rwd_count, 2'd0} - {6'd0, accepted_count};
      data_index <= data_index + {5'd0, accepted_count};
      format_errors <= rejected_count;
    end else begin
      format_errors <= '0;
    end
  end

  // Bank steering
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = 1'b0;
      bank_source[b] = 2'd0;
      for (int s = 0; s < 4; s++) begin
        if (accepted[s] && data_index[1:0] + data_rank[s] == 2'(b)) begin
          bank_write[b] = 1'b1;
          bank_source[b] = 2'(s);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      data_write <= '0;
    end else begin
      data_write <= head_take ? bank_write : 4'd0;
    end
  end

  // Banks below the beat's first index belong to the next line
  assign next_line_banks = (4'd1 << data_index[1:0]) - 4'd1;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic                 bank_clk;
    logic [5:0]           line;
    logic [SLOT_BITS-1:0] slot;

    clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (head_take & bank_write[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      line <= data_index[7:2] + {5'd0, next_line_banks[b]};
      slot <= head_data[SLOT_BITS*bank_source[b] +: SLOT_BITS];
    end

    assign data_line[6*b +: 6] = line;
    assign data_slot[SLOT_BITS*b +: SLOT_BITS] = slot;
  end

endmodule
