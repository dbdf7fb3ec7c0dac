// Two scan chains of three and two flops, the second ending on a buffer
module tiny (clk, rst_n, scan_en, scan_in, scan_out, d);
  input clk;
  input rst_n;
  input scan_en;
  input d;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(d), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(d), .SE(scan_en), .SI(a1), .QN(a2));
  assign scan_out[0] = a2;
  SDFHx1_ASAP7_75t_SL g0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R g1 (.CLK(clk), .D(d), .SE(scan_en), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R out1 (.A(b1), .Y(scan_out[1]));
endmodule
