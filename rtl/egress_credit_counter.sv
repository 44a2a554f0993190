// Downstream credits outstanding for one class, and the registered permission to grant one more in the next cycle. Both
// limit comparisons are made before the grant is known, so the grant only selects between them. The limit input is the
// value that holds from the next edge on.
module egress_credit_counter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       port_enable,
  input  logic       grant,
  input  logic       credit_return,
  input  logic [5:0] limit,
  output logic [5:0] outstanding,
  output logic       credit_ok
);

  logic return_taken;
  logic [5:0] after_return;
  logic [6:0] after_grant;
  logic ok_if_granted;
  logic ok_if_kept;

  // A return while nothing is outstanding is ignored
  assign return_taken = credit_return && outstanding != '0;
  assign after_return = outstanding - 6'(return_taken);
  assign after_grant = {1'b0, after_return} + 7'd1;

  // Limit comparisons
  assign ok_if_granted = after_grant < {1'b0, limit};
  assign ok_if_kept = after_return < limit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      credit_ok <= 1'b0;
    end else begin
      outstanding <= grant ? after_grant[5:0] : after_return;
      credit_ok <= port_enable && (grant ? ok_if_granted : ok_if_kept);
    end
  end

endmodule
