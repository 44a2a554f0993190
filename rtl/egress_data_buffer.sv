// RwD data slots of one downstream port, in arrival order. Slots alternate between an even and an odd bank of two
// ram_64x64 each, so two consecutive slots are written or read in one cycle in any alignment. A read engine copies the
// oldest slots into a window of flops ahead of the arbiter, up to two a cycle, and the arbiter takes the first one or two
// window slots a cycle without waiting on an SRAM read.
module egress_data_buffer
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  input  logic [3:0]             lane_type,
  input  logic [2*SLOT_BITS-1:0] lane_data,
  input  logic [1:0]             data_taken,
  output logic [1:0]             data_writing,
  output logic [1:0]             data_reading,
  output logic [4:0]             data_present,
  output logic [SLOT_BITS-1:0]   data_head,
  output logic [SLOT_BITS-1:0]   data_next
);

  // Window slots per bank. With three, a window too full to read holds more slots than the arbiter can take in the two
  // cycles that a read needs, so a slot that the arbiter will want is never held back in the SRAM.
  localparam int WINDOW_DEPTH = 3;
  localparam int WINDOW_SLOTS = 2 * WINDOW_DEPTH;
  localparam int WINDOW_POINTER_BITS = (WINDOW_DEPTH > 4) ? 3 : 2;
  localparam logic [WINDOW_POINTER_BITS-1:0] WINDOW_LAST = WINDOW_POINTER_BITS'(WINDOW_DEPTH - 1);

  logic lane0_data;
  logic lane1_data;
  logic [1:0] write_count;
  logic [SLOT_BITS-1:0] first_slot;
  logic [SLOT_BITS-1:0] second_slot;
  logic write_parity;
  logic even_write;
  logic odd_write;
  logic [SLOT_BITS-1:0] even_write_data;
  logic [SLOT_BITS-1:0] odd_write_data;
  logic [5:0] even_write_address;
  logic [5:0] odd_write_address;

  logic [7:0] unread;
  logic [4:0] window_used;
  logic read_one;
  logic read_two;
  logic [1:0] read_count;
  logic read_parity;
  logic even_read;
  logic odd_read;
  logic [5:0] even_read_address;
  logic [5:0] odd_read_address;
  logic even_landing;
  logic odd_landing;
  logic [SLOT_BITS-1:0] even_read_data;
  logic [SLOT_BITS-1:0] odd_read_data;

  logic [WINDOW_POINTER_BITS-1:0] even_window_write;
  logic [WINDOW_POINTER_BITS-1:0] odd_window_write;
  logic [WINDOW_DEPTH-1:0] even_window_read;
  logic [WINDOW_DEPTH-1:0] odd_window_read;
  logic head_parity;
  logic even_taken;
  logic odd_taken;
  logic [SLOT_BITS-1:0] even_window [WINDOW_DEPTH];
  logic [SLOT_BITS-1:0] odd_window [WINDOW_DEPTH];
  logic [WINDOW_DEPTH-1:0] even_window_clock;
  logic [WINDOW_DEPTH-1:0] odd_window_clock;
  logic [SLOT_BITS-1:0] even_head;
  logic [SLOT_BITS-1:0] odd_head;

  // Incoming data slots
  assign lane0_data = lane_type[1:0] == SLOT_DATA;
  assign lane1_data = lane_type[3:2] == SLOT_DATA;
  assign write_count = {1'b0, lane0_data} + {1'b0, lane1_data};
  assign first_slot = lane0_data ? lane_data[SLOT_BITS-1:0] : lane_data[2*SLOT_BITS-1:SLOT_BITS];
  assign second_slot = lane_data[2*SLOT_BITS-1:SLOT_BITS];

  // Bank writes
  assign even_write = write_parity ? write_count == 2'd2 : write_count != 2'd0;
  assign odd_write = write_parity ? write_count != 2'd0 : write_count == 2'd2;
  assign even_write_data = write_parity ? second_slot : first_slot;
  assign odd_write_data = write_parity ? first_slot : second_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_parity <= 1'b0;
      even_write_address <= '0;
      odd_write_address <= '0;
    end else begin
      write_parity <= write_parity ^ write_count[0];
      if (even_write) begin
        even_write_address <= even_write_address + 1'b1;
      end
      if (odd_write) begin
        odd_write_address <= odd_write_address + 1'b1;
      end
    end
  end

  // Bank reads. Window space is counted before this cycle's takes, so the SRAM read enables come from registers alone and
  // never wait for the grant.
  assign read_one = unread != '0 && window_used < 5'(WINDOW_SLOTS);
  assign read_two = unread > 8'd1 && window_used < 5'(WINDOW_SLOTS - 1);
  assign read_count = read_two ? 2'd2 : {1'b0, read_one};
  assign even_read = read_parity ? read_count == 2'd2 : read_count != 2'd0;
  assign odd_read = read_parity ? read_count != 2'd0 : read_count == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unread <= '0;
      read_parity <= 1'b0;
      even_read_address <= '0;
      odd_read_address <= '0;
      even_landing <= 1'b0;
      odd_landing <= 1'b0;
    end else begin
      unread <= unread + 8'(write_count) - 8'(read_count);
      read_parity <= read_parity ^ read_count[0];
      if (even_read) begin
        even_read_address <= even_read_address + 1'b1;
      end
      if (odd_read) begin
        odd_read_address <= odd_read_address + 1'b1;
      end
      even_landing <= even_read;
      odd_landing <= odd_read;
    end
  end

  assign data_writing = write_count;
  assign data_reading = read_count;
  assign data_present = window_used;

  // Even bank
  ram_64x64 u_even_low (
    .clk           (clk),
    .write_enable  (even_write),
    .write_address (even_write_address),
    .write_data    (even_write_data[63:0]),
    .read_enable   (even_read),
    .read_address  (even_read_address),
    .read_data     (even_read_data[63:0])
  );

  ram_64x64 u_even_high (
    .clk           (clk),
    .write_enable  (even_write),
    .write_address (even_write_address),
    .write_data    (even_write_data[127:64]),
    .read_enable   (even_read),
    .read_address  (even_read_address),
    .read_data     (even_read_data[127:64])
  );

  // Odd bank
  ram_64x64 u_odd_low (
    .clk           (clk),
    .write_enable  (odd_write),
    .write_address (odd_write_address),
    .write_data    (odd_write_data[63:0]),
    .read_enable   (odd_read),
    .read_address  (odd_read_address),
    .read_data     (odd_read_data[63:0])
  );

  ram_64x64 u_odd_high (
    .clk           (clk),
    .write_enable  (odd_write),
    .write_address (odd_write_address),
    .write_data    (odd_write_data[127:64]),
    .read_enable   (odd_read),
    .read_address  (odd_read_address),
    .read_data     (odd_read_data[127:64])
  );

  // Window entries
  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_window
    clock_gate u_even_gate (
      .clk         (clk),
      .enable      (even_landing && even_window_write == WINDOW_POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (even_window_clock[entry])
    );

    clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (odd_landing && odd_window_write == WINDOW_POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (odd_window_clock[entry])
    );

    logic [SLOT_BITS-1:0] even_stored;
    logic [SLOT_BITS-1:0] odd_stored;

    always_ff @(posedge even_window_clock[entry]) begin
      even_stored <= even_read_data;
    end

    always_ff @(posedge odd_window_clock[entry]) begin
      odd_stored <= odd_read_data;
    end

    assign even_window[entry] = even_stored;
    assign odd_window[entry] = odd_stored;
  end

  // Window heads
  always_comb begin
    even_head = '0;
    odd_head = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      even_head = even_head | (even_window[entry] & {SLOT_BITS{even_window_read[entry]}});
      odd_head = odd_head | (odd_window[entry] & {SLOT_BITS{odd_window_read[entry]}});
    end
  end

  assign data_head = head_parity ? odd_head : even_head;
  assign data_next = head_parity ? even_head : odd_head;

  // Window pointers
  assign even_taken = head_parity ? data_taken == 2'd2 : data_taken != 2'd0;
  assign odd_taken = head_parity ? data_taken != 2'd0 : data_taken == 2'd2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      even_window_write <= '0;
      odd_window_write <= '0;
      even_window_read <= WINDOW_DEPTH'(1);
      odd_window_read <= WINDOW_DEPTH'(1);
      head_parity <= 1'b0;
      window_used <= '0;
    end else begin
      if (even_landing) begin
        even_window_write <= (even_window_write == WINDOW_LAST) ? '0 : even_window_write + 1'b1;
      end
      if (odd_landing) begin
        odd_window_write <= (odd_window_write == WINDOW_LAST) ? '0 : odd_window_write + 1'b1;
      end
      if (even_taken) begin
        even_window_read <= {even_window_read[WINDOW_DEPTH-2:0], even_window_read[WINDOW_DEPTH-1]};
      end
      if (odd_taken) begin
        odd_window_read <= {odd_window_read[WINDOW_DEPTH-2:0], odd_window_read[WINDOW_DEPTH-1]};
      end
      head_parity <= head_parity ^ data_taken[0];
      window_used <= window_used + 5'(read_count) - 5'(data_taken);
    end
  end

endmodule
