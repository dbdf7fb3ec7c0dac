rtl/top/sge.sv
rtl/top/sge_egress.sv
rtl/ingress/sge_ingress.sv
rtl/lane/sge_lane.sv
tb/sge_tb.sv
