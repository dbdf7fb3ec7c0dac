// Three registers behind a clock tree of four buffers. launch_far leaves
// the reference's clock path at the root buffer, launch_near at the last one.
module refpin (clk, data_in, out_far, out_near);
  input clk;
  input data_in;
  output out_far;
  output out_near;

  wire clk_root;
  wire clk_far;
  wire clk_mid;
  wire clk_near;
  wire far_qn;
  wire near_qn;
  wire reference_qn;

  // Clock tree
  BUFx2_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R clkbuf_far (.A(clk_root), .Y(clk_far));
  BUFx2_ASAP7_75t_R clkbuf_mid (.A(clk_root), .Y(clk_mid));
  BUFx2_ASAP7_75t_R clkbuf_near (.A(clk_mid), .Y(clk_near));

  // Registers
  DFFHQNx1_ASAP7_75t_R launch_far (.CLK(clk_far), .D(data_in), .QN(far_qn));
  DFFHQNx1_ASAP7_75t_R launch_near (.CLK(clk_near), .D(data_in), .QN(near_qn));
  DFFHQNx1_ASAP7_75t_R reference (.CLK(clk_near), .D(data_in), .QN(reference_qn));

  // Outputs
  INVx1_ASAP7_75t_R out_far_driver (.A(far_qn), .Y(out_far));
  INVx1_ASAP7_75t_R out_near_driver (.A(near_qn), .Y(out_near));
endmodule
