name,figure,value
sge,bench_block_change_cycles,1048
sge,bench_drain_latency,8
sge,bench_row_cycles,256
sge,cell_area_um2,671.919
sge,core_area_um2,70434.2
sge,die_area_um2,86175.5
sge,excepted_endpoints,0
sge,exceptions,1
sge,hold_slack_ns,0.009828
sge,period_ns,1.1428
sge,power_mw,161.454
sge,setup_slack_ns,0.084962
sge,synth_cells,1077
sge,timed_endpoints,5394
sge,wire_length_um,108639
sge_ingress,bench_block_change_cycles,1048
sge_ingress,bench_drain_latency,8
sge_ingress,bench_row_cycles,256
sge_ingress,cell_area_um2,3905.18
sge_ingress,core_area_um2,12917.2
sge_ingress,die_area_um2,12917.2
sge_ingress,excepted_endpoints,0
sge_ingress,exceptions,1
sge_ingress,hold_slack_ns,0.012685
sge_ingress,period_ns,1.1428
sge_ingress,power_mw,19.4751
sge_ingress,setup_slack_ns,0.088778
sge_ingress,synth_cells,22578
sge_ingress,timed_endpoints,24375
sge_ingress,wire_length_um,149020
sge_lane,bench_block_change_cycles,1048
sge_lane,bench_drain_latency,8
sge_lane,bench_row_cycles,256
sge_lane,cell_area_um2,3879.84
sge_lane,core_area_um2,13880.2
sge_lane,die_area_um2,13880.2
sge_lane,excepted_endpoints,0
sge_lane,exceptions,1
sge_lane,hold_slack_ns,0.001438
sge_lane,period_ns,1.1428
sge_lane,power_mw,34.3764
sge_lane,setup_slack_ns,0.083967
sge_lane,synth_cells,24165
sge_lane,timed_endpoints,22810
sge_lane,wire_length_um,173793
