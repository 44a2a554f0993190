// Data buffer of 64 lines in four banks of 128 bits, each made of two 64-bit SRAMs with its own write and read line. Slot
// j of every line sits in bank j. Each bank has two output registers, and every read names the one that it fills, so a
// slot read ahead can wait there for its lane while the bank goes on reading.
module ingress_data_buffer
  import m2s_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_local_n,
  input  logic                   scan_en,

  input  logic [3:0]             data_write,
  input  logic [23:0]            data_line,
  input  logic [4*SLOT_BITS-1:0] data_slot,

  input  logic [3:0]             read_enable,
  input  logic [23:0]            read_line,
  input  logic [3:0]             read_target,
  output logic [8*SLOT_BITS-1:0] staged_slot
);

  logic [3:0] read_done;
  logic [3:0] read_done_target;

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      read_done <= '0;
    end else begin
      read_done <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_done_target <= read_target;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [SLOT_BITS-1:0] read_data;

    ram_64x64 u_low (
      .clk           (clk),
      .write_enable  (data_write[bank]),
      .write_address (data_line[6*bank +: 6]),
      .write_data    (data_slot[SLOT_BITS*bank +: 64]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_line[6*bank +: 6]),
      .read_data     (read_data[63:0])
    );

    ram_64x64 u_high (
      .clk           (clk),
      .write_enable  (data_write[bank]),
      .write_address (data_line[6*bank +: 6]),
      .write_data    (data_slot[SLOT_BITS*bank+64 +: 64]),
      .read_enable   (read_enable[bank]),
      .read_address  (read_line[6*bank +: 6]),
      .read_data     (read_data[127:64])
    );

    // Output registers
    for (genvar place = 0; place < 2; place++) begin : g_place
      logic                 place_clk;
      logic [SLOT_BITS-1:0] held;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (read_done[bank] && read_done_target[bank] == 1'(place)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        held <= read_data;
      end

      assign staged_slot[SLOT_BITS*(2*bank+place) +: SLOT_BITS] = held;
    end
  end

endmodule
