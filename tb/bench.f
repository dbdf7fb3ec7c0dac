rtl/common/sge_bf16_mul.sv
rtl/common/sge_clock_gate.sv
rtl/common/sge_exp2_table.sv
rtl/common/sge_fp32_add.sv
rtl/common/sge_fp32_div.sv
rtl/common/sge_fp32_exp.sv
rtl/common/sge_fp32_mul.sv
rtl/common/sge_ram_128x64.sv
rtl/common/sge_ram_256x128.sv
rtl/common/sge_ram_256x64.sv
rtl/ingress/ing_block.sv
rtl/ingress/ing_parse.sv
rtl/ingress/ing_prob.sv
rtl/ingress/ing_reduce.sv
rtl/ingress/ing_sched.sv
rtl/ingress/ing_stage.sv
rtl/ingress/sge_ingress.sv
rtl/lane/lane_cgrad.sv
rtl/lane/lane_ctrl.sv
rtl/lane/lane_hist.sv
rtl/lane/lane_rgrad.sv
rtl/lane/lane_sim.sv
rtl/lane/lane_stat.sv
rtl/lane/sge_lane.sv
rtl/macros/fakeram7_128x64.v
rtl/macros/fakeram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/top/sge.sv
rtl/top/sge_egress.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/sge_tb.sv
