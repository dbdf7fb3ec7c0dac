# Lane settings as the flow sets them
export CORE_AREA = 0 0 264.384 54.0
export MACRO_ROWS_HALO_X = 3
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 4
