// Header skid of one class, deep enough for a whole beat of that class. Headers are appended in slot order and leave one
// a cycle from entry 0, so the decoder reads its input straight from a register.
module ingress_header_skid
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_local_n,
  input  logic                   scan_en,

  input  logic [4*SLOT_BITS-1:0] beat_data,
  input  logic [3:0]             beat_headers,
  input  logic                   beat_take,
  output logic [2:0]             space,

  input  logic                   hold,
  output logic                   header_valid,
  output logic [HDR_BITS-1:0]    header
);

  localparam int DEPTH = 4;

  logic [2:0]          fill;
  logic [2:0]          kept;
  logic [2:0]          added;
  logic [1:0]          rank [4];
  logic [DEPTH-1:0][HDR_BITS-1:0] entry;
  logic [DEPTH-1:0][HDR_BITS-1:0] moved_up;
  logic [DEPTH-1:0]    targeted;
  logic [DEPTH-1:0]    entry_shift;
  logic [HDR_BITS-1:0] incoming [DEPTH];

  assign header_valid = (fill != 3'd0) & ~hold;
  assign header = entry[0];

  // Free entries once this cycle's header has left
  assign kept = fill - {2'd0, header_valid};
  assign space = 3'(DEPTH) - kept;

  // Rank of each header within the beat
  always_comb begin
    added = 3'd0;
    for (int s = 0; s < 4; s++) begin
      rank[s] = added[1:0];
      added = added + {2'd0, beat_headers[s]};
    end
  end

  // Entry i takes the header of rank i - kept, or else its neighbour's when the queue moves up. The two never meet in
  // one entry, so the choice between them is made without waiting for the beat to be taken.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      incoming[i] = '0;
      targeted[i] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (beat_headers[s] && 3'(i) == kept + {1'b0, rank[s]}) begin
          incoming[i] = incoming[i] | beat_data[SLOT_BITS*s +: HDR_BITS];
          targeted[i] = 1'b1;
        end
      end
      entry_shift[i] = header_valid && 3'(i + 1) < fill;
    end
  end

  assign moved_up = {HDR_BITS'(0), entry[DEPTH-1:1]};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                entry_clk;
    logic [HDR_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((beat_take & targeted[i]) | entry_shift[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= targeted[i] ? incoming[i] : moved_up[i];
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      fill <= 3'd0;
    end else begin
      fill <= kept + (beat_take ? added : 3'd0);
    end
  end

endmodule
