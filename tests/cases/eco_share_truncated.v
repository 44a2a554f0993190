// Deliberate test fault: eco_share_frozen.v cut off inside a cell, which the changed-share check must refuse to read
module eco_share_case (clk, load, hold, d, q);
  input clk;
  input load;
  input hold;
  input [7:0] d;
  output [7:0] q;
  wire load_n;
  wire keep;
  wire take;
  wire next_0;
  wire next_1;
  wire next_2;
  wire next_3;
  wire next_4;
  wire next_5;
  wire next_6;
  wire next_7;

  INVx1_ASAP7_75t_L u_load_n (.A(load), .Y(load_n));
  AND2x2_ASAP7_75t_L u_keep (.A(load_n), .B(hold), .Y(keep));
  NOR2x1_ASAP7_75t_L u_take (.A(load_n), .B(hold), .Y(take));
  AO22x1_ASAP7_75t_L u_next_0 (.A1(d[0]), .A2(take), .B1(q[0]), .B2(keep), .Y(next_0));
  AO22x1_ASAP7_75t_L u_next_1 (.A1(d[1]), .A2(take), .B1(q[1]), .B2(keep), .Y(next_1));
  AO22x1_ASAP7_75t_L u_next_2 (.A1(d[2]), .A2(take), .B1(q[2]), .B2(keep), .Y(next_2));
  AO22x1_ASAP7_75t_L u_next_3 (.A1(d[3]), .A2(take), .B1(q[3]), .B2(keep), .Y(next_3));
  AO22x1_ASAP7_75t_L u_next_4 (.A1(d[4]), .A2(take), .B1(q[4]), .B2(keep), .Y(next_4));
  AO22x1_ASAP7_75t_L u_next_5 (.A1(d[5]),
