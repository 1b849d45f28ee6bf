// The level that reads the block: a register launches din through two
// buffers, the block's clock passes a buffer, and db and dout are the
// top's ports
module top (clk, db, dout);
  input clk;
  input [1:0] db;
  output dout;
  wire q, d1, d2, bclk;
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(dout), .QN(q));
  BUFx2_ASAP7_75t_R t1 (.A(q), .Y(d1));
  BUFx2_ASAP7_75t_R t2 (.A(d1), .Y(d2));
  BUFx2_ASAP7_75t_R tc (.A(clk), .Y(bclk));
  blk u_blk (.clk(bclk), .din(d2), .db(db), .dout(dout));
endmodule
