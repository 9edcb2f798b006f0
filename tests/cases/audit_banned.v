// Gate netlist with one barred cell (INVxp33) among allowed ones
module audit_banned (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_n;
  wire b_n;
  wire sum;
  wire q_n;

  INVxp67_ASAP7_75t_L u_invert_a (
    .A(a),
    .Y(a_n)
  );

  INVxp33_ASAP7_75t_R u_weak_invert (
    .A(b),
    .Y(b_n)
  );

  NAND2xp5_ASAP7_75t_L u_combine (
    .A(a_n),
    .B(b_n),
    .Y(sum)
  );

  DFFHQNx2_ASAP7_75t_L \q_reg[0]  (
    .CLK(clk),
    .D(sum),
    .QN(q_n)
  );

  INVx2_ASAP7_75t_L u_output (
    .A(q_n),
    .Y(y)
  );
endmodule
