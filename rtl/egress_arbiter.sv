// Slot-packing arbiter of one downstream port. Each cycle it fills the two slot positions of a beat with the next owed data
// slots, the Req head or the RwD head, debits the class credit and loads the output register, all from registered
// readiness flags, so the grant reaches the slot mux after a few gates. An RwD is ready only once its four data slots are
// in the data window or on their way into it, and its data then take the next four generic positions, across flits if
// needed.
module egress_arbiter
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic                   flit_mode_256,
  input  logic                   req_occupied,
  input  logic                   rwd_occupied,
  input  logic                   req_credit_ok,
  input  logic                   rwd_credit_ok,
  input  logic [HDR_BITS-1:0]    req_header,
  input  logic [HDR_BITS-1:0]    rwd_header,
  input  logic [SLOT_BITS-1:0]   data_head,
  input  logic [SLOT_BITS-1:0]   data_next,
  input  logic [1:0]             data_reading,
  output logic                   grant_req,
  output logic                   grant_rwd,
  output logic [1:0]             data_taken,
  output logic                   dn_valid,
  output logic [2*SLOT_BITS-1:0] dn_data,
  output logic [3:0]             dn_slot_type,
  output logic                   dn_flit_start,
  output logic                   crd_req,
  output logic                   crd_rwd
);

  localparam int PAD_BITS = SLOT_BITS - HDR_BITS;

  logic [2:0] beat;
  logic [4:0] pending_data;
  logic [4:0] unclaimed_data;
  logic data_ready;

  logic req_ready;
  logic rwd_ready;
  logic header_slot;
  logic last_empty;
  logic beat_valid;
  logic early_open;
  logic early_data;
  logic data_left;
  logic late_open;
  logic early_req;
  logic early_rwd;
  logic late_req;
  logic late_rwd;
  logic late_data;
  logic [SLOT_BITS-1:0] late_data_source;
  logic [SLOT_BITS-1:0] early_slot;
  logic [SLOT_BITS-1:0] late_slot;
  logic [1:0] early_type;
  logic [1:0] late_type;
  logic [2:0] last_beat;
  logic [4:0] claimed_data;
  logic [4:0] unclaimed_after_read;
  logic output_clock;

  // Readiness
  assign req_ready = req_occupied && req_credit_ok;
  assign rwd_ready = rwd_occupied && rwd_credit_ok && data_ready;

  // Positions of this beat. A flit also starts for data still owed from the previous flit, which would otherwise wait
  // for the next header.
  assign header_slot = !flit_mode_256 && beat == 3'd0;
  assign last_empty = flit_mode_256 && beat == 3'd7;
  assign beat_valid = beat != 3'd0 || pending_data != 5'd0 || req_ready || rwd_ready;
  assign early_open = header_slot || pending_data == 5'd0;
  assign early_data = !header_slot && pending_data != 5'd0;
  assign data_left = header_slot ? pending_data != 5'd0 : pending_data > 5'd1;
  assign late_open = !last_empty && !data_left;

  // Class priority: Req wins every position that both classes can take
  assign early_req = early_open && req_ready;
  assign early_rwd = early_open && rwd_ready && !req_ready;
  assign late_req = late_open && req_ready && !early_req;
  assign late_rwd = late_open && rwd_ready && !early_rwd && !late_req;

  // Owed data after the first position
  assign late_data = !last_empty && (data_left || early_rwd);

  assign grant_req = early_req || late_req;
  assign grant_rwd = early_rwd || late_rwd;
  assign data_taken = {1'b0, early_data} + {1'b0, late_data};

  // Slot mux
  assign late_data_source = early_data ? data_next : data_head;
  assign early_slot = ({{PAD_BITS{1'b0}}, req_header} & {SLOT_BITS{early_req}})
                    | ({{PAD_BITS{1'b0}}, rwd_header} & {SLOT_BITS{early_rwd}})
                    | (data_head & {SLOT_BITS{early_data}});
  assign late_slot = ({{PAD_BITS{1'b0}}, req_header} & {SLOT_BITS{late_req}})
                   | ({{PAD_BITS{1'b0}}, rwd_header} & {SLOT_BITS{late_rwd}})
                   | (late_data_source & {SLOT_BITS{late_data}});

  always_comb begin
    early_type = SLOT_EMPTY;
    if (early_req) begin
      early_type = SLOT_REQ;
    end else if (early_rwd) begin
      early_type = SLOT_RWD;
    end else if (early_data) begin
      early_type = SLOT_DATA;
    end
  end

  always_comb begin
    late_type = SLOT_EMPTY;
    if (late_req) begin
      late_type = SLOT_REQ;
    end else if (late_rwd) begin
      late_type = SLOT_RWD;
    end else if (late_data) begin
      late_type = SLOT_DATA;
    end
  end

  // Flit, data and readiness state. Unclaimed slots include those in flight from the SRAM. At most two are in flight, so
  // with four unclaimed the first two are already in the window, and an RwD granted now can need no more before the
  // others land.
  assign last_beat = flit_mode_256 ? 3'd7 : 3'd1;
  assign claimed_data = grant_rwd ? 5'd4 : 5'd0;
  assign unclaimed_after_read = unclaimed_data + 5'(data_reading);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
      pending_data <= '0;
      unclaimed_data <= '0;
      data_ready <= 1'b0;
    end else begin
      if (beat_valid) begin
        beat <= (beat == last_beat) ? 3'd0 : beat + 3'd1;
      end
      pending_data <= pending_data - 5'(data_taken) + claimed_data;
      unclaimed_data <= unclaimed_after_read - claimed_data;
      data_ready <= grant_rwd ? unclaimed_after_read > 5'd7 : unclaimed_after_read > 5'd3;
    end
  end

  // Output beat and credit returns
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dn_valid <= 1'b0;
      dn_flit_start <= 1'b0;
      dn_slot_type <= '0;
      crd_req <= 1'b0;
      crd_rwd <= 1'b0;
    end else begin
      dn_valid <= beat_valid;
      dn_flit_start <= beat_valid && beat == 3'd0;
      dn_slot_type <= {late_type, early_type};
      crd_req <= grant_req;
      crd_rwd <= grant_rwd;
    end
  end

  // The data register also loads during reset and in the cycle after the last beat, so that it reads zero when idle.
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_valid || dn_valid || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    dn_data <= {late_slot, early_slot};
  end

endmodule
