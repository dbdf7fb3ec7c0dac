# Lane settings with the signal layers opened up to M7
export CORE_AREA = 0 0 264.384 54.0
export MACRO_ROWS_HALO_X = 3
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 4
