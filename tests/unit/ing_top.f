../../rtl/common/sge_fp32_add.sv
../../rtl/common/sge_fp32_mul.sv
../../rtl/common/sge_exp2_table.sv
../../rtl/common/sge_fp32_exp.sv
../../rtl/common/sge_fp32_div.sv
../../rtl/common/sge_ram_256x128.sv
../../rtl/macros/fakeram_256x128.v
../../rtl/ingress/ing_parse.sv
../../rtl/ingress/ing_block.sv
../../rtl/ingress/ing_stage.sv
../../rtl/ingress/ing_sched.sv
../../rtl/ingress/ing_reduce.sv
../../rtl/ingress/ing_prob.sv
../../rtl/ingress/sge_ingress.sv
ing_top_tb.sv
