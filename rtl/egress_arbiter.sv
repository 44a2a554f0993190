// Slot-packing arbiter of one downstream port. Each cycle it fills the two slot positions of a beat with the next owed data
// slots, the Req head or the RwD head, debits the class credit and loads the output register, all from registered
// readiness flags, so the grant reaches the slot mux after a few gates. An RwD is ready once its four data slots are in
// the data buffer, at least four slots stand in the data window or on their way into it, and at most eight are still
// owed to earlier RwDs. Its data then take the next four generic positions, across flits if needed.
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
  input  logic [1:0]             data_writing,
  input  logic [1:0]             data_reading,
  input  logic [4:0]             data_present,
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

  // Most data slots still owed to earlier RwDs when an RwD is granted. A granted RwD returns its credit at once, so
  // without this bound the data owed could grow, with only RwD traffic, until the data buffer overflowed. Eight lets the
  // next RwD go while the two before it are still sending.
  localparam logic [4:0] OWED_LIMIT = 5'd8;

  logic [2:0] beat;
  logic [4:0] pending_data;
  logic [7:0] unclaimed_data;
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
  logic [7:0] unclaimed_after_write;
  logic unclaimed_over_3;
  logic unclaimed_over_7;
  logic present_over_3;
  logic present_over_4;
  logic present_over_5;
  logic present_if_idle;
  logic ready_if_granted;
  logic ready_if_idle;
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

  // Flit and data state
  assign last_beat = flit_mode_256 ? 3'd7 : 3'd1;
  assign claimed_data = grant_rwd ? 5'd4 : 5'd0;
  assign unclaimed_after_write = unclaimed_data + 8'(data_writing);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= '0;
      pending_data <= '0;
      unclaimed_data <= '0;
    end else begin
      if (beat_valid) begin
        beat <= (beat == last_beat) ? 3'd0 : beat + 3'd1;
      end
      pending_data <= pending_data - 5'(data_taken) + claimed_data;
      unclaimed_data <= unclaimed_after_write - 8'(claimed_data);
    end
  end

  // RwD readiness for the next cycle, for each outcome of this cycle's grant
  // An RwD may be granted while some of its data slots are still in the SRAM, as long as four slots stand in the window
  // or in flight. We take at most two slots a cycle and a read lands two cycles after it is issued, so the later slots
  // arrive in time, and a window too full to read holds more slots than we can take before the next read lands.
  // The counts after this cycle's writes and reads are compared before the write and read counts are known.
  always_comb begin
    case (data_writing)
      2'd2: begin
        unclaimed_over_3 = unclaimed_data > 8'd1;
        unclaimed_over_7 = unclaimed_data > 8'd5;
      end
      2'd1: begin
        unclaimed_over_3 = unclaimed_data > 8'd2;
        unclaimed_over_7 = unclaimed_data > 8'd6;
      end
      default: begin
        unclaimed_over_3 = unclaimed_data > 8'd3;
        unclaimed_over_7 = unclaimed_data > 8'd7;
      end
    endcase
  end

  always_comb begin
    case (data_reading)
      2'd2: begin
        present_over_3 = data_present > 5'd1;
        present_over_4 = data_present > 5'd2;
        present_over_5 = data_present > 5'd3;
      end
      2'd1: begin
        present_over_3 = data_present > 5'd2;
        present_over_4 = data_present > 5'd3;
        present_over_5 = data_present > 5'd4;
      end
      default: begin
        present_over_3 = data_present > 5'd3;
        present_over_4 = data_present > 5'd4;
        present_over_5 = data_present > 5'd5;
      end
    endcase
  end

  // A granted RwD takes at most one slot this cycle
  assign ready_if_granted = present_over_4 && unclaimed_over_7 && pending_data <= OWED_LIMIT - 5'd4;

  always_comb begin
    if (early_data && !last_empty && data_left) begin
      present_if_idle = present_over_5;
    end else if (early_data || (!last_empty && data_left)) begin
      present_if_idle = present_over_4;
    end else begin
      present_if_idle = present_over_3;
    end
  end

  assign ready_if_idle = present_if_idle && unclaimed_over_3 && pending_data <= OWED_LIMIT;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_ready <= 1'b0;
    end else begin
      data_ready <= grant_rwd ? ready_if_granted : ready_if_idle;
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
