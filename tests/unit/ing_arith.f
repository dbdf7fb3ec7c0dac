../../rtl/common/sge_fp32_mul.sv
../../rtl/common/sge_exp2_table.sv
../../rtl/common/sge_fp32_exp.sv
../../rtl/common/sge_fp32_div.sv
ing_fp32_mul_tb.sv
ing_fp32_exp_tb.sv
ing_fp32_div_tb.sv
