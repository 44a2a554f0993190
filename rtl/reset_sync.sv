// Reset synchronisers and the registered reset of the top's own logic
module reset_sync (
  input  logic clk,
  input  logic aclk,
  input  logic rst_n,
  input  logic aresetn,
  input  logic test_mode,

  output logic partition_reset_n,
  output logic top_reset_n,
  output logic bus_reset_n,
  output logic axi_reset_n
);

  logic core_sync_n;
  logic axi_sync_n;
  logic core_release;

  // Synchronisers
  sync_2ff u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  sync_2ff u_axi_reset_sync (
    .clk (aclk),
    .d   (aresetn),
    .q   (axi_sync_n)
  );

  assign core_release = core_sync_n | test_mode;

  // Core reset
  // The partitions take the synchroniser's output and register it once inside. The top's own logic takes the same one
  // register here, so that every unit leaves reset on the same edge, and a port register is quiet from the fourth edge
  // that samples rst_n low.
  assign partition_reset_n = core_release;

  always_ff @(posedge clk) begin
    top_reset_n <= core_release;
  end

  // Register bus view of the core reset
  // Both clk stages are combined so that a core reset of one clk cycle still spans an aclk edge.
  always_ff @(posedge aclk) begin
    bus_reset_n <= core_release & top_reset_n;
    axi_reset_n <= axi_sync_n | test_mode;
  end

endmodule
