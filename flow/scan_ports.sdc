# Scan ports in the layout
# The partitions' flow SDC times scan_en and scan_in at the functional
# period, since scan_en is free there, and scan_en also reaches the clock
# gates, which sit a branch early on the tree. These ports only move at the
# 10 ns shift clock, so setup gets eight functional periods (9.1 ns, inside
# the shift period) as at the top, and hold stays on the launching edge, so
# shift hold is still repaired.
set_multicycle_path -setup 8 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -hold 7 -from [get_ports {scan_en scan_in[*]}]
set_multicycle_path -setup 8 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 7 -to [get_ports {scan_out[*]}]
