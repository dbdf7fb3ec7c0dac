// Knownness of the control outputs once a reset has acted, beside sge_tb
module reset_monitor;

  localparam int RESET_CYCLES = 8;

  wire clk = sge_tb.dut.clk;
  wire rst_n = sge_tb.dut.rst_n;

  // Chip ports, then the valids of every partition
  wire [17:0] controls = {
    sge_tb.dut.w_ready, sge_tb.dut.e_rg_valid, sge_tb.dut.e_cg_valid,
    sge_tb.dut.u_ingress.row_valid, sge_tb.dut.u_ingress.blk_valid, sge_tb.dut.u_ingress.coef_valid,
    sge_tb.dut.u_lane0.part_valid, sge_tb.dut.u_lane0.rg_valid, sge_tb.dut.u_lane0.cg_valid,
    sge_tb.dut.u_lane1.part_valid, sge_tb.dut.u_lane1.rg_valid, sge_tb.dut.u_lane1.cg_valid,
    sge_tb.dut.u_lane2.part_valid, sge_tb.dut.u_lane2.rg_valid, sge_tb.dut.u_lane2.cg_valid,
    sge_tb.dut.u_lane3.part_valid, sge_tb.dut.u_lane3.rg_valid, sge_tb.dut.u_lane3.cg_valid};

  string names[18] = '{
    "w_ready", "e_rg_valid", "e_cg_valid",
    "u_ingress.row_valid", "u_ingress.blk_valid", "u_ingress.coef_valid",
    "u_lane0.part_valid", "u_lane0.rg_valid", "u_lane0.cg_valid",
    "u_lane1.part_valid", "u_lane1.rg_valid", "u_lane1.cg_valid",
    "u_lane2.part_valid", "u_lane2.rg_valid", "u_lane2.cg_valid",
    "u_lane3.part_valid", "u_lane3.rg_valid", "u_lane3.cg_valid"};

  int cycle = 0;
  int low_cycles = 0;
  int armed_at = -1;
  int checked = 0;
  int unknown = 0;

  always @(posedge clk) begin
    logic [17:0] sampled;
    int found;
    cycle <= cycle + 1;
    low_cycles <= (rst_n === 1'b0) ? low_cycles + 1 : 0;
    if (armed_at < 0 && rst_n === 1'b0 && low_cycles + 1 == RESET_CYCLES) begin
      armed_at <= cycle;
      $display("RESET_MONITOR armed at cycle %0d", cycle);
    end
    if (armed_at >= 0) begin
      sampled = controls;
      checked <= checked + 1;
      found = 0;
      for (int bit_index = 0; bit_index < 18; bit_index++) begin
        if (sampled[17 - bit_index] !== 1'b0 && sampled[17 - bit_index] !== 1'b1) begin
          found++;
          if (unknown + found <= 20) begin
            $error("RESET_MONITOR %s is %b at cycle %0d", names[bit_index], sampled[17 - bit_index], cycle);
          end
        end
      end
      unknown <= unknown + found;
    end
  end

  final begin
    $display("RESET_MONITOR armed %0d, checked %0d cycles, %0d unknown samples", armed_at, checked, unknown);
  end

endmodule
