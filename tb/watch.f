-f tb/bench.f
tb/sge_watch.sv
