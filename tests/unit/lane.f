rtl/common/sge_fp32_add.sv
rtl/common/sge_bf16_mul.sv
rtl/common/sge_clock_gate.sv
rtl/common/sge_ram_256x64.sv
rtl/common/sge_ram_128x64.sv
rtl/macros/fakeram_256x64.v
rtl/macros/fakeram7_128x64.v
rtl/lane/lane_ctrl.sv
rtl/lane/lane_stat.sv
rtl/lane/lane_hist.sv
rtl/lane/lane_sim.sv
rtl/lane/lane_rgrad.sv
rtl/lane/lane_cgrad.sv
rtl/lane/sge_lane.sv
