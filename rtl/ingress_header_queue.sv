// Header queue of one class with 32 entries of 92 bits in two 46-bit SRAMs, kept in arrival order. The target port and
// drop flag of every entry are also held in flops, so the scheduler sees the head without an SRAM read. The SRAM is read
// only for a popped entry, one edge after the pop, and its data are registered at the next edge in time for the lane
// register.
module ingress_header_queue
  import m2s_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_local_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [ENTRY_BITS-1:0] push_entry,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [1:0]            head_port,
  output logic                  head_drop,

  output logic [HDR_BITS-1:0]   read_header
);

  localparam int DEPTH = 32;

  logic [4:0]            write_pointer;
  logic [4:0]            read_pointer;
  logic [4:0]            second_pointer;
  logic [5:0]            fill;
  logic [5:0]            fill_next;
  logic                  head_valid_next;
  logic [DEPTH-1:0][1:0] entry_port;
  logic [DEPTH-1:0]      entry_drop;
  logic                  shadow_clk;
  logic                  head_from_push;
  logic                  head_from_second;
  logic                  read_request;
  logic [4:0]            read_address;
  logic                  read_done;
  logic                  read_clk;
  logic [ENTRY_BITS-1:0] read_data;

  // Entry storage
  ram_32x46 u_low (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_entry[45:0]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[45:0])
  );

  ram_32x46 u_high (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_entry[91:46]),
    .read_enable   (read_request),
    .read_address  (read_address),
    .read_data     (read_data[91:46])
  );

  // Port and drop flag of each entry
  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    entry_port[write_pointer] <= push_entry[ENTRY_PORT_LSB +: 2];
    entry_drop[write_pointer] <= push_entry[ENTRY_DROP_BIT];
  end

  // Pointers and fill
  // The pop is decided late in the cycle and only selects between two prepared values.
  assign fill_next = pop ? fill + {5'd0, push} - 6'd1 : fill + {5'd0, push};
  assign head_valid_next = pop ? (fill != 6'd1) | push : (fill != 6'd0) | push;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_pointer <= 5'd1;
      fill <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= second_pointer;
        second_pointer <= second_pointer + 5'd1;
      end
      fill <= fill_next;
      head_valid <= head_valid_next;
    end
  end

  // Head port and drop flag
  // The next head is the entry behind the current one, or the entry pushed in this cycle when the queue holds nothing
  // else.
  assign head_from_second = pop & (fill != 6'd1);
  assign head_from_push = push & (pop ? fill == 6'd1 : fill == 6'd0);

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_port <= entry_port[second_pointer];
      head_drop <= entry_drop[second_pointer];
    end else if (head_from_push) begin
      head_port <= push_entry[ENTRY_PORT_LSB +: 2];
      head_drop <= push_entry[ENTRY_DROP_BIT];
    end
  end

  // Read of the popped entry
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_request <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_request <= pop;
      read_done <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      read_address <= read_pointer;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_header <= read_data[HDR_BITS-1:0];
  end

endmodule
