name,figure,value
sge,bench_block_change_cycles,1048
sge,bench_drain_latency,8
sge,bench_row_cycles,256
sge,cell_area_um2,593.202
sge,core_area_um2,83605.7
sge,die_area_um2,86175.5
sge,excepted_endpoints,0
sge,exceptions,1
sge,hold_slack_ns,0.007764
sge,period_ns,1.1428
sge,power_mw,158.928
sge,setup_slack_ns,0.063965
sge,synth_cells,1077
sge,timed_endpoints,5394
sge,wire_length_um,65263.8
sge_1000,bench_block_change_cycles,1048
sge_1000,bench_drain_latency,8
sge_1000,bench_row_cycles,256
sge_1000,cell_area_um2,594.543
sge_1000,core_area_um2,83605.7
sge_1000,die_area_um2,86175.5
sge_1000,excepted_endpoints,0
sge_1000,exceptions,1
sge_1000,hold_slack_ns,0.007642
sge_1000,period_ns,1
sge_1000,power_mw,173.939
sge_1000,setup_slack_ns,0.037807
sge_1000,synth_cells,1077
sge_1000,timed_endpoints,5394
sge_1000,wire_length_um,65270.6
sge_910,bench_block_change_cycles,1048
sge_910,bench_drain_latency,8
sge_910,bench_row_cycles,256
sge_910,cell_area_um2,593.231
sge_910,core_area_um2,83605.7
sge_910,die_area_um2,86175.5
sge_910,excepted_endpoints,0
sge_910,exceptions,1
sge_910,hold_slack_ns,0.007765
sge_910,period_ns,1.0989
sge_910,power_mw,163.129
sge_910,setup_slack_ns,0.049158
sge_910,synth_cells,1077
sge_910,timed_endpoints,5394
sge_910,wire_length_um,65263.8
sge_dir,bench_block_change_cycles,1048
sge_dir,bench_drain_latency,8
sge_dir,bench_row_cycles,256
sge_dir,cell_area_um2,594.543
sge_dir,core_area_um2,83605.7
sge_dir,die_area_um2,86175.5
sge_dir,excepted_endpoints,0
sge_dir,exceptions,1
sge_dir,hold_slack_ns,0.007322
sge_dir,period_ns,1
sge_dir,power_mw,173.95
sge_dir,setup_slack_ns,0.037807
sge_dir,synth_cells,1077
sge_dir,timed_endpoints,5394
sge_dir,wire_length_um,65270.6
sge_ingress,bench_block_change_cycles,1048
sge_ingress,bench_drain_latency,8
sge_ingress,bench_row_cycles,256
sge_ingress,cell_area_um2,3929.37
sge_ingress,core_area_um2,12917.2
sge_ingress,die_area_um2,12917.2
sge_ingress,excepted_endpoints,0
sge_ingress,exceptions,1
sge_ingress,hold_slack_ns,0.01179
sge_ingress,period_ns,1.1428
sge_ingress,power_mw,19.5551
sge_ingress,setup_slack_ns,0.08732
sge_ingress,synth_cells,22446
sge_ingress,timed_endpoints,24375
sge_ingress,wire_length_um,150659
sge_ingress_1000,bench_block_change_cycles,1048
sge_ingress_1000,bench_drain_latency,8
sge_ingress_1000,bench_row_cycles,256
sge_ingress_1000,cell_area_um2,3928.9
sge_ingress_1000,core_area_um2,12917.2
sge_ingress_1000,die_area_um2,12917.2
sge_ingress_1000,excepted_endpoints,0
sge_ingress_1000,exceptions,1
sge_ingress_1000,hold_slack_ns,0.01179
sge_ingress_1000,period_ns,1
sge_ingress_1000,power_mw,21.3041
sge_ingress_1000,setup_slack_ns,0.016327
sge_ingress_1000,synth_cells,22446
sge_ingress_1000,timed_endpoints,24375
sge_ingress_1000,wire_length_um,150680
sge_ingress_910,bench_block_change_cycles,1048
sge_ingress_910,bench_drain_latency,8
sge_ingress_910,bench_row_cycles,256
sge_ingress_910,cell_area_um2,3929.37
sge_ingress_910,core_area_um2,12917.2
sge_ingress_910,die_area_um2,12917.2
sge_ingress_910,excepted_endpoints,0
sge_ingress_910,exceptions,1
sge_ingress_910,hold_slack_ns,0.01179
sge_ingress_910,period_ns,1.0989
sge_ingress_910,power_mw,20.0475
sge_ingress_910,setup_slack_ns,0.04542
sge_ingress_910,synth_cells,22446
sge_ingress_910,timed_endpoints,24375
sge_ingress_910,wire_length_um,150659
sge_ingress_dir,bench_block_change_cycles,1048
sge_ingress_dir,bench_drain_latency,8
sge_ingress_dir,bench_row_cycles,256
sge_ingress_dir,cell_area_um2,3935.78
sge_ingress_dir,core_area_um2,12917.2
sge_ingress_dir,die_area_um2,12917.2
sge_ingress_dir,excepted_endpoints,0
sge_ingress_dir,exceptions,1
sge_ingress_dir,hold_slack_ns,0.011785
sge_ingress_dir,period_ns,1
sge_ingress_dir,power_mw,21.3156
sge_ingress_dir,setup_slack_ns,0.016353
sge_ingress_dir,synth_cells,22453
sge_ingress_dir,timed_endpoints,24395
sge_ingress_dir,wire_length_um,152187
sge_ingress_key,bench_block_change_cycles,1048
sge_ingress_key,bench_drain_latency,8
sge_ingress_key,bench_row_cycles,256
sge_ingress_key,cell_area_um2,4006.77
sge_ingress_key,core_area_um2,12917.2
sge_ingress_key,die_area_um2,12917.2
sge_ingress_key,excepted_endpoints,0
sge_ingress_key,exceptions,1
sge_ingress_key,hold_slack_ns,0.011785
sge_ingress_key,period_ns,1
sge_ingress_key,power_mw,21.3709
sge_ingress_key,setup_slack_ns,0.016424
sge_ingress_key,synth_cells,22416
sge_ingress_key,timed_endpoints,24395
sge_ingress_key,wire_length_um,152774
sge_ingress_ready,bench_block_change_cycles,1048
sge_ingress_ready,bench_drain_latency,8
sge_ingress_ready,bench_row_cycles,256
sge_ingress_ready,cell_area_um2,4006.77
sge_ingress_ready,core_area_um2,12917.2
sge_ingress_ready,die_area_um2,12917.2
sge_ingress_ready,excepted_endpoints,0
sge_ingress_ready,exceptions,1
sge_ingress_ready,hold_slack_ns,0.011785
sge_ingress_ready,period_ns,1
sge_ingress_ready,power_mw,21.3717
sge_ingress_ready,setup_slack_ns,0.016424
sge_ingress_ready,synth_cells,22705
sge_ingress_ready,timed_endpoints,24395
sge_ingress_ready,wire_length_um,152861
sge_ingress_spare,bench_block_change_cycles,1048
sge_ingress_spare,bench_drain_latency,8
sge_ingress_spare,bench_row_cycles,256
sge_ingress_spare,cell_area_um2,4006.77
sge_ingress_spare,core_area_um2,12917.2
sge_ingress_spare,die_area_um2,12917.2
sge_ingress_spare,excepted_endpoints,0
sge_ingress_spare,exceptions,1
sge_ingress_spare,hold_slack_ns,0.011785
sge_ingress_spare,period_ns,1
sge_ingress_spare,power_mw,21.3693
sge_ingress_spare,setup_slack_ns,0.016353
sge_ingress_spare,synth_cells,22453
sge_ingress_spare,timed_endpoints,24395
sge_ingress_spare,wire_length_um,152560
sge_ingress_tall,bench_block_change_cycles,1048
sge_ingress_tall,bench_drain_latency,8
sge_ingress_tall,bench_row_cycles,256
sge_ingress_tall,cell_area_um2,4025.83
sge_ingress_tall,core_area_um2,13007.7
sge_ingress_tall,die_area_um2,13007.7
sge_ingress_tall,excepted_endpoints,0
sge_ingress_tall,exceptions,1
sge_ingress_tall,hold_slack_ns,0.014083
sge_ingress_tall,period_ns,1.1428
sge_ingress_tall,power_mw,19.6246
sge_ingress_tall,setup_slack_ns,0.066761
sge_ingress_tall,synth_cells,22705
sge_ingress_tall,timed_endpoints,24395
sge_ingress_tall,wire_length_um,170742
sge_key,bench_block_change_cycles,1048
sge_key,bench_drain_latency,8
sge_key,bench_row_cycles,256
sge_key,cell_area_um2,609.254
sge_key,core_area_um2,83605.7
sge_key,die_area_um2,86175.5
sge_key,excepted_endpoints,0
sge_key,exceptions,1
sge_key,hold_slack_ns,0.007691
sge_key,period_ns,1
sge_key,power_mw,174.18
sge_key,setup_slack_ns,0.037322
sge_key,synth_cells,1077
sge_key,timed_endpoints,5394
sge_key,wire_length_um,65381.3
sge_lane,bench_block_change_cycles,1048
sge_lane,bench_drain_latency,8
sge_lane,bench_row_cycles,256
sge_lane,cell_area_um2,3903.61
sge_lane,core_area_um2,13880.2
sge_lane,die_area_um2,13880.2
sge_lane,excepted_endpoints,0
sge_lane,exceptions,1
sge_lane,hold_slack_ns,0.014076
sge_lane,period_ns,1.1428
sge_lane,power_mw,34.384
sge_lane,setup_slack_ns,0.068604
sge_lane,synth_cells,24165
sge_lane,timed_endpoints,22810
sge_lane,wire_length_um,176110
sge_lane_1000,bench_block_change_cycles,1048
sge_lane_1000,bench_drain_latency,8
sge_lane_1000,bench_row_cycles,256
sge_lane_1000,cell_area_um2,3902.16
sge_lane_1000,core_area_um2,13880.2
sge_lane_1000,die_area_um2,13880.2
sge_lane_1000,excepted_endpoints,0
sge_lane_1000,exceptions,1
sge_lane_1000,hold_slack_ns,0.014076
sge_lane_1000,period_ns,1
sge_lane_1000,power_mw,37.634
sge_lane_1000,setup_slack_ns,0.012502
sge_lane_1000,synth_cells,24165
sge_lane_1000,timed_endpoints,22810
sge_lane_1000,wire_length_um,176157
sge_lane_910,bench_block_change_cycles,1048
sge_lane_910,bench_drain_latency,8
sge_lane_910,bench_row_cycles,256
sge_lane_910,cell_area_um2,3903.61
sge_lane_910,core_area_um2,13880.2
sge_lane_910,die_area_um2,13880.2
sge_lane_910,excepted_endpoints,0
sge_lane_910,exceptions,1
sge_lane_910,hold_slack_ns,0.014076
sge_lane_910,period_ns,1.0989
sge_lane_910,power_mw,35.2927
sge_lane_910,setup_slack_ns,0.026704
sge_lane_910,synth_cells,24165
sge_lane_910,timed_endpoints,22810
sge_lane_910,wire_length_um,176110
sge_lane_dir,bench_block_change_cycles,1048
sge_lane_dir,bench_drain_latency,8
sge_lane_dir,bench_row_cycles,256
sge_lane_dir,cell_area_um2,3902.16
sge_lane_dir,core_area_um2,13880.2
sge_lane_dir,die_area_um2,13880.2
sge_lane_dir,excepted_endpoints,0
sge_lane_dir,exceptions,1
sge_lane_dir,hold_slack_ns,0.014076
sge_lane_dir,period_ns,1
sge_lane_dir,power_mw,37.634
sge_lane_dir,setup_slack_ns,0.012502
sge_lane_dir,synth_cells,24165
sge_lane_dir,timed_endpoints,22810
sge_lane_dir,wire_length_um,176157
sge_lane_key,bench_block_change_cycles,1048
sge_lane_key,bench_drain_latency,8
sge_lane_key,bench_row_cycles,256
sge_lane_key,cell_area_um2,3969.77
sge_lane_key,core_area_um2,13880.2
sge_lane_key,die_area_um2,13880.2
sge_lane_key,excepted_endpoints,0
sge_lane_key,exceptions,1
sge_lane_key,hold_slack_ns,0.014076
sge_lane_key,period_ns,1
sge_lane_key,power_mw,37.6735
sge_lane_key,setup_slack_ns,0.013035
sge_lane_key,synth_cells,24165
sge_lane_key,timed_endpoints,22810
sge_lane_key,wire_length_um,176614
sge_lane_ready,bench_block_change_cycles,1048
sge_lane_ready,bench_drain_latency,8
sge_lane_ready,bench_row_cycles,256
sge_lane_ready,cell_area_um2,3969.77
sge_lane_ready,core_area_um2,13880.2
sge_lane_ready,die_area_um2,13880.2
sge_lane_ready,excepted_endpoints,0
sge_lane_ready,exceptions,1
sge_lane_ready,hold_slack_ns,0.014076
sge_lane_ready,period_ns,1
sge_lane_ready,power_mw,37.6735
sge_lane_ready,setup_slack_ns,0.013035
sge_lane_ready,synth_cells,24165
sge_lane_ready,timed_endpoints,22810
sge_lane_ready,wire_length_um,176614
sge_lane_spare,bench_block_change_cycles,1048
sge_lane_spare,bench_drain_latency,8
sge_lane_spare,bench_row_cycles,256
sge_lane_spare,cell_area_um2,3969.77
sge_lane_spare,core_area_um2,13880.2
sge_lane_spare,die_area_um2,13880.2
sge_lane_spare,excepted_endpoints,0
sge_lane_spare,exceptions,1
sge_lane_spare,hold_slack_ns,0.014076
sge_lane_spare,period_ns,1
sge_lane_spare,power_mw,37.6735
sge_lane_spare,setup_slack_ns,0.013035
sge_lane_spare,synth_cells,24165
sge_lane_spare,timed_endpoints,22810
sge_lane_spare,wire_length_um,176614
sge_lane_tall,bench_block_change_cycles,1048
sge_lane_tall,bench_drain_latency,8
sge_lane_tall,bench_row_cycles,256
sge_lane_tall,cell_area_um2,3963.02
sge_lane_tall,core_area_um2,13864.3
sge_lane_tall,die_area_um2,13864.3
sge_lane_tall,excepted_endpoints,0
sge_lane_tall,exceptions,1
sge_lane_tall,hold_slack_ns,0.014723
sge_lane_tall,period_ns,1.1428
sge_lane_tall,power_mw,34.1888
sge_lane_tall,setup_slack_ns,0.07533
sge_lane_tall,synth_cells,24165
sge_lane_tall,timed_endpoints,22850
sge_lane_tall,wire_length_um,155127
sge_ready,bench_block_change_cycles,1048
sge_ready,bench_drain_latency,8
sge_ready,bench_row_cycles,256
sge_ready,cell_area_um2,609.254
sge_ready,core_area_um2,83605.7
sge_ready,die_area_um2,86175.5
sge_ready,excepted_endpoints,0
sge_ready,exceptions,1
sge_ready,hold_slack_ns,0.007112
sge_ready,period_ns,1
sge_ready,power_mw,174.181
sge_ready,setup_slack_ns,0.037322
sge_ready,synth_cells,1077
sge_ready,timed_endpoints,5394
sge_ready,wire_length_um,65381.3
sge_spare,bench_block_change_cycles,1048
sge_spare,bench_drain_latency,8
sge_spare,bench_row_cycles,256
sge_spare,cell_area_um2,609.254
sge_spare,core_area_um2,83605.7
sge_spare,die_area_um2,86175.5
sge_spare,excepted_endpoints,0
sge_spare,exceptions,1
sge_spare,hold_slack_ns,0.007691
sge_spare,period_ns,1
sge_spare,power_mw,174.178
sge_spare,setup_slack_ns,0.037322
sge_spare,synth_cells,1077
sge_spare,timed_endpoints,5394
sge_spare,wire_length_um,65381.3
sge_tall,bench_block_change_cycles,1048
sge_tall,bench_drain_latency,8
sge_tall,bench_row_cycles,256
sge_tall,cell_area_um2,631.314
sge_tall,core_area_um2,83402.3
sge_tall,die_area_um2,85968.3
sge_tall,excepted_endpoints,0
sge_tall,exceptions,1
sge_tall,hold_slack_ns,0.015622
sge_tall,period_ns,1.1428
sge_tall,power_mw,158.205
sge_tall,setup_slack_ns,0.073333
sge_tall,synth_cells,1077
sge_tall,timed_endpoints,5394
sge_tall,wire_length_um,82072.8
