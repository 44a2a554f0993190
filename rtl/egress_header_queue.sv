// Header queue of one message class in flops. Entries are written from a shared bus through one clock gate each, and the
// head is read through an AND-OR mux under a one-hot read select, so a header written at one edge can be granted in the
// next cycle. The occupied flag is the registered "queue not empty" that the arbiter reads. It is computed for both
// outcomes of the grant, so the grant only picks one of them.
module egress_header_queue
  import m2s_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic                write,
  input  logic [HDR_BITS-1:0] write_data,
  input  logic                grant,
  output logic                occupied,
  output logic [HDR_BITS-1:0] head
);

  localparam int POINTER_BITS = (EGRESS_HDR_DEPTH > 8) ? 4 : (EGRESS_HDR_DEPTH > 4) ? 3 : 2;
  localparam int COUNT_BITS = (EGRESS_HDR_DEPTH > 7) ? 4 : (EGRESS_HDR_DEPTH > 3) ? 3 : 2;
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(EGRESS_HDR_DEPTH - 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [EGRESS_HDR_DEPTH-1:0] read_select;
  logic [COUNT_BITS-1:0] count;
  logic [HDR_BITS-1:0] entries [EGRESS_HDR_DEPTH];
  logic [EGRESS_HDR_DEPTH-1:0] entry_clock;
  logic occupied_if_granted;
  logic occupied_if_kept;

  // Entries
  for (genvar entry = 0; entry < EGRESS_HDR_DEPTH; entry++) begin : g_entry
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    logic [HDR_BITS-1:0] stored;

    always_ff @(posedge entry_clock[entry]) begin
      stored <= write_data;
    end

    assign entries[entry] = stored;
  end

  // Head
  always_comb begin
    head = '0;
    for (int entry = 0; entry < EGRESS_HDR_DEPTH; entry++) begin
      head = head | (entries[entry] & {HDR_BITS{read_select[entry]}});
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_select <= EGRESS_HDR_DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (grant) begin
        read_select <= {read_select[EGRESS_HDR_DEPTH-2:0], read_select[EGRESS_HDR_DEPTH-1]};
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(grant);
    end
  end

  // Occupied flag
  assign occupied_if_granted = write || count > COUNT_BITS'(1);
  assign occupied_if_kept = write || count != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied <= 1'b0;
    end else begin
      occupied <= grant ? occupied_if_granted : occupied_if_kept;
    end
  end

endmodule
