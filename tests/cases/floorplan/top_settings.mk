# Top settings of the first floorplan, 1.47:1
export CORE_AREA = 2.16 2.16 351.216 237.6
export MACRO_ROWS_HALO_X = 1.08
export MAX_ROUTING_LAYER = M7
export SCAN_CHAINS = 2
