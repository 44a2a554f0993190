// Input register and beat FIFO on the link, with the beat credits that keep it from overflowing. Six credits go out
// in the six cycles after the port is enabled, then one for every beat that leaves. Slot types are sorted as beats are
// written, so that the unpacker starts from ready-made slot masks and header counts. The unused sixteenth position of
// a 256-byte flit is dropped there, and so is a data slot in the header slot of a 68-byte flit, which is flagged as a
// format error.
module ingress_link_fifo
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_local_n,
  input  logic                   scan_en,
  input  logic                   port_enable,
  input  logic                   link_mode,

  input  logic                   lnk_valid,
  input  logic [4*SLOT_BITS-1:0] lnk_data,
  input  logic [7:0]             lnk_slot_type,
  input  logic                   lnk_flit_start,
  output logic                   lnk_credit,

  output logic                   head_valid,
  output logic [4*SLOT_BITS-1:0] head_data,
  output logic [3:0]             head_req_slots,
  output logic [3:0]             head_rwd_slots,
  output logic [3:0]             head_data_slots,
  output logic [2:0]             head_req_count,
  output logic [2:0]             head_rwd_count,
  output logic                   head_format_error,
  input  logic                   head_take
);

  localparam int DEPTH = LINK_FIFO_DEPTH;

  // Slot data, three slot masks, two header counts and the format-error flag
  localparam int BEAT_BITS = 4*SLOT_BITS + 3*4 + 2*3 + 1;

  logic                   input_valid;
  logic                   input_clk;
  logic [4*SLOT_BITS-1:0] input_data;
  logic [7:0]             input_type;
  logic                   input_flit_start;

  logic [2:0]             next_beat;
  logic [2:0]             beat;
  logic [7:0]             clean_type;
  logic                   format_error;
  logic [3:0]             req_slots;
  logic [3:0]             rwd_slots;
  logic [3:0]             data_slots;

  logic [DEPTH-1:0]       write_pointer;
  logic [DEPTH-1:0]       read_pointer;
  logic [2:0]             fill;
  logic [BEAT_BITS-1:0]   beat_word;
  logic [DEPTH-1:0][BEAT_BITS-1:0] selected_word;
  logic [BEAT_BITS-1:0]   head_word;

  logic                   enable_seen;
  logic                   enable_rise;
  logic [2:0]             credits_owed;
  logic                   grant;

  // Input register
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= lnk_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lnk_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= lnk_data;
    input_type <= lnk_slot_type;
    input_flit_start <= lnk_flit_start;
  end

  // Beat within a 256-byte flit, held at 4 when a flit runs long so that only a fourth beat loses its last slot
  assign beat = input_flit_start ? 3'd0 : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      next_beat <= 3'd0;
    end else if (input_valid) begin
      next_beat <= (beat == 3'd4) ? 3'd4 : beat + 3'd1;
    end
  end

  // Slot type cleanup
  always_comb begin
    clean_type = input_type;
    format_error = 1'b0;
    if (link_mode) begin
      if (beat == 3'd3) begin
        clean_type[7:6] = SLOT_EMPTY;
      end
    end else if (input_type[1:0] == SLOT_DATA) begin
      clean_type[1:0] = SLOT_EMPTY;
      format_error = 1'b1;
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      req_slots[s] = clean_type[2*s +: 2] == SLOT_REQ;
      rwd_slots[s] = clean_type[2*s +: 2] == SLOT_RWD;
      data_slots[s] = clean_type[2*s +: 2] == SLOT_DATA;
    end
  end

  // Beat storage
  assign beat_word = {
    format_error,
    3'(rwd_slots[0]) + 3'(rwd_slots[1]) + 3'(rwd_slots[2]) + 3'(rwd_slots[3]),
    3'(req_slots[0]) + 3'(req_slots[1]) + 3'(req_slots[2]) + 3'(req_slots[3]),
    data_slots,
    rwd_slots,
    req_slots,
    input_data
  };

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] entry_word;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid & write_pointer[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= beat_word;
    end

    assign selected_word[k] = entry_word & {BEAT_BITS{read_pointer[k]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
      fill <= 3'd0;
    end else begin
      if (input_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (head_take) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
      fill <= fill + {2'd0, input_valid} - {2'd0, head_take};
    end
  end

  // Head of the queue
  always_comb begin
    head_word = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_word = head_word | selected_word[k];
    end
  end

  assign {head_format_error, head_rwd_count, head_req_count, head_data_slots, head_rwd_slots, head_req_slots, head_data}
    = head_word;

  assign head_valid = fill != 3'd0;

  // Beat credits. A credit leaves at the edge that takes its beat from the queue. With a link layer that answers two
  // edges later, the beat is back in the queue five edges after that, so six credits keep one beat a cycle.
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= port_enable;
    end
  end

  assign enable_rise = port_enable & ~enable_seen;
  assign grant = enable_rise | head_take | (credits_owed != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      credits_owed <= 3'd0;
      lnk_credit <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (enable_rise ? 3'(LINK_FIFO_DEPTH) : 3'd0) + {2'd0, head_take} - {2'd0, grant};
      lnk_credit <= grant;
    end
  end

endmodule
