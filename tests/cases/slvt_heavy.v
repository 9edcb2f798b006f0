// Gate netlist in which two of four cells are SLVT
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire a_n;
  wire sum;
  wire q_n;

  INVxp67_ASAP7_75t_SL u_invert_a (
    .A(a),
    .Y(a_n)
  );

  NAND2xp5_ASAP7_75t_SL u_combine (
    .A(a_n),
    .B(b),
    .Y(sum)
  );

  DFFHQNx2_ASAP7_75t_R \q_reg[0]  (
    .CLK(clk),
    .D(sum),
    .QN(q_n)
  );

  INVx2_ASAP7_75t_R u_output (
    .A(q_n),
    .Y(y)
  );
endmodule
