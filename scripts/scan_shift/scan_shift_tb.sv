// Shift of a random pattern through every scan chain of a stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 64;
  localparam int MAX_CYCLES = 4096;
  localparam int MARGIN = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  logic scan_clock;
  logic scan_en;
  logic test_mode;
  logic [MAX_CHAINS-1:0] scan_in;
  wire [MAX_CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .scan_clock (scan_clock),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Shift clock, 100 MHz
  initial begin
    scan_clock = 1'b0;
    forever begin
      #HALF_PERIOD_NS;
      scan_clock = ~scan_clock;
    end
  end

  // Chains as the stitching report gives them
  int chains;
  int length [MAX_CHAINS];
  int inverted [MAX_CHAINS];
  int longest;
  int cycles;

  // Bits sent and seen; seen[k][t] is scan_out after edge t
  logic sent [MAX_CHAINS][MAX_CYCLES];
  logic seen [MAX_CHAINS][MAX_CYCLES];
  logic [63:0] generator [MAX_CHAINS];

  function automatic logic next_bit(int chain);
    logic [63:0] state;
    state = generator[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    generator[chain] = state;
    return state[32];
  endfunction

  // Every bit seen from edge delay on is the bit sent delay - 1 edges before, inverted or not
  function automatic bit shifted_by(int chain, int delay, int inversion);
    for (int t = delay; t <= cycles; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay + 1] ^ 1'(inversion))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  string name;
  int value;
  int failures;
  int found_delay;
  int found_inversion;

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    if (!$value$plusargs("chains=%d", chains) || chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN_SHIFT FAIL: no +chains=N between 1 and %0d", MAX_CHAINS);
      $finish;
    end
    longest = 0;
    for (int k = 0; k < chains; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("SCAN_SHIFT FAIL: no +length%0d=N", k);
        $finish;
      end
      length[k] = value;
      name = $sformatf("inverted%0d=%%d", k);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN_SHIFT FAIL: no +inverted%0d=0|1", k);
        $finish;
      end
      inverted[k] = value;
      if (length[k] > longest) begin
        longest = length[k];
      end
      generator[k] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(k + 1) * 64'h0000_0100_0000_01B3);
    end
    cycles = 2 * longest + MARGIN;
    if (cycles + 1 >= MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Shift
    // Inputs change and outputs are sampled at the falling edge, half a period from every shift edge.
    for (int t = 0; t <= cycles; t++) begin
      @(negedge scan_clock);
      for (int k = 0; k < chains; k++) begin
        seen[k][t] = scan_out[k];
        sent[k][t + 1] = next_bit(k);
        scan_in[k] = sent[k][t + 1];
      end
    end

    // Compare
    // A chain passes when the pattern comes out after exactly the reported length and with the reported inversion.
    // For one that fails, the delay that does match, if any, is searched to help find the fault.
    failures = 0;
    for (int k = 0; k < chains; k++) begin
      if (shifted_by(k, length[k], inverted[k])) begin
        $display("SCAN chain %0d: %0d flops, %0s, flushed", k, length[k], inverted[k] ? "inverted" : "not inverted");
        continue;
      end
      failures++;
      found_delay = 0;
      for (int delay = 1; delay <= cycles - MARGIN && found_delay == 0; delay++) begin
        for (int inversion = 0; inversion < 2 && found_delay == 0; inversion++) begin
          if (shifted_by(k, delay, inversion)) begin
            found_delay = delay;
            found_inversion = inversion;
          end
        end
      end
      if (found_delay > 0) begin
        $display("SCAN chain %0d: FAIL, reported %0d flops %0s, but the pattern comes out after %0d %0s", k, length[k],
                 inverted[k] ? "inverted" : "not inverted", found_delay, found_inversion ? "inverted" : "not inverted");
      end else begin
        $display("SCAN chain %0d: FAIL, reported %0d flops %0s, and the pattern does not come out within %0d edges", k,
                 length[k], inverted[k] ? "inverted" : "not inverted", cycles - MARGIN);
      end
    end
    $display("SCAN_SHIFT %0d chains, %0d shift edges, %0d failed", chains, cycles, failures);
    if (failures == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL");
    end
    $finish;
  end

endmodule
