// A block for the view OCV check: din reaches a register clocked through
// six buffers, db through an XOR to a register three buffers down, and
// dout leaves a register
module blk (clk, din, db, dout);
  input clk;
  input din;
  input [1:0] db;
  output dout;
  wire c1, c2, c3, c4, c5, c6, qn, x;
  BUFx2_ASAP7_75t_R b1 (.A(clk), .Y(c1));
  BUFx2_ASAP7_75t_R b2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R b3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R b4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R b5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R b6 (.A(c5), .Y(c6));
  XOR2xp5_ASAP7_75t_R xo (.A(db[0]), .B(db[1]), .Y(x));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(c6), .D(din), .QN(qn));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(c3), .D(x), .QN());
  INVx2_ASAP7_75t_R o1 (.A(qn), .Y(dout));
endmodule
