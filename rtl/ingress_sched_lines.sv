// Data lines of one port in the order of their RwD headers, from the header's grant until the line's last slot has been
// read. The first three entries are shown, because a line whose last slot was read leaves only at the next edge. A line is
// ready once its last slot is written, which may happen before or after it joins the list.
module ingress_sched_lines
  import m2s_pkg::*;
(
  input  logic       clk,
  input  logic       rst_local_n,
  input  logic       scan_en,

  input  logic       push,
  input  logic [5:0] push_line,
  input  logic       push_ready,
  input  logic       pop,

  input  logic       line_write,
  input  logic [5:0] line_written,

  output logic       first_ready,
  output logic [5:0] first_line,
  output logic       second_ready,
  output logic [5:0] second_line,
  output logic       third_ready,
  output logic [5:0] third_line
);

  // A port holds at most one line per RwD credit.
  localparam int DEPTH = EGRESS_HDR_DEPTH;

  logic [3:0]            fill;
  logic [DEPTH-1:0][5:0] entry_line;
  logic [DEPTH-1:0]      entry_ready;
  logic [DEPTH-1:0]      entry_complete;
  logic [DEPTH-1:0][5:0] kept_line;
  logic [DEPTH-1:0]      kept_ready;
  logic [DEPTH-1:0][5:0] moved_line;
  logic [DEPTH-1:0]      moved_ready;
  logic [DEPTH-1:0][5:0] next_line;
  logic [DEPTH-1:0]      next_ready;
  logic                  entries_clk;

  assign first_line = entry_line[0];
  assign second_line = entry_line[1];
  assign first_ready = (fill != 4'd0) & entry_ready[0];
  assign second_ready = (fill > 4'd1) & entry_ready[1];
  assign third_line = entry_line[2];
  assign third_ready = (fill > 4'd2) & entry_ready[2];

  // Ready marks, including this cycle's write
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_complete
    assign entry_complete[entry] = entry_ready[entry] | (line_write & (entry_line[entry] == line_written));
  end

  // Move up on a pop, push behind the last kept entry
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (push && fill == 4'(entry)) begin
        kept_line[entry] = push_line;
        kept_ready[entry] = push_ready;
      end else begin
        kept_line[entry] = entry_line[entry];
        kept_ready[entry] = entry_complete[entry];
      end
      if (push && fill == 4'(entry + 1)) begin
        moved_line[entry] = push_line;
        moved_ready[entry] = push_ready;
      end else if (entry < DEPTH - 1) begin
        moved_line[entry] = entry_line[entry+1];
        moved_ready[entry] = entry_complete[entry+1];
      end else begin
        moved_line[entry] = entry_line[entry];
        moved_ready[entry] = entry_complete[entry];
      end
    end
  end

  assign next_line = pop ? moved_line : kept_line;
  assign next_ready = pop ? moved_ready : kept_ready;

  clock_gate u_entries_gate (
    .clk         (clk),
    .enable      (push | pop | line_write),
    .test_enable (scan_en),
    .gated_clk   (entries_clk)
  );

  always_ff @(posedge entries_clk) begin
    entry_line <= next_line;
    entry_ready <= next_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fill <= '0;
    end else begin
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

endmodule
