// Deliberate test fault: a small netlist with 4 of its 9 logic cells in SLVT (44%), which the SLVT share check must refuse
module slvt_share_case (a, b, c, clk, y);
  input a;
  input b;
  input c;
  input clk;
  output y;
  wire sum;
  wire carry;
  wire mixed;
  wire buffered;
  wire inverted;
  wire selected;
  wire registered;
  wire driven;

  XOR2xp5_ASAP7_75t_SL u_sum (.A(a), .B(b), .Y(sum));
  AND2x2_ASAP7_75t_SL u_carry (.A(a), .B(b), .Y(carry));
  NAND2xp5_ASAP7_75t_SL u_mixed (.A(sum), .B(c), .Y(mixed));
  BUFx2_ASAP7_75t_SL u_buffer (.A(mixed), .Y(buffered));
  INVx1_ASAP7_75t_L u_invert (.A(carry), .Y(inverted));
  OR2x2_ASAP7_75t_L u_select (.A(buffered), .B(inverted), .Y(selected));
  DFFHQNx1_ASAP7_75t_L u_register (.CLK(clk), .D(selected), .QN(registered));
  INVx2_ASAP7_75t_L u_drive (.A(registered), .Y(driven));
  BUFx2_ASAP7_75t_R u_output (.A(driven), .Y(y));
endmodule
