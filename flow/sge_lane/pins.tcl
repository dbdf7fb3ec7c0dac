# Lane pins
source [file join [file dirname [info script]] .. flow_util.tcl]

set die [[ord::get_db_block] getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# West edge, facing the ingress
# Block words at the north end, then the row stream, the coefficients and
# the partials, in the order the ingress presents them.
set west [concat \
  [ports_in_order {blk_valid blk_addr[*] blk_data[*]}] \
  [ports_in_order {row_valid row_first row_last row_phase_a row_phase_b row_swap row_drain row_width[*] row_elem[*]}] \
  [ports_in_order {coef_valid coef_data[*]}] \
  [ports_in_order {part_valid part_data[*]}]]
place_edge_pins [lreverse $west] west M4 1.0 [expr {$height - 1.0}]

# East edge, facing the egress column
set east [concat \
  [ports_in_order {rg_valid rg_data[*]}] \
  [ports_in_order {cg_valid cg_data[*]}]]
place_edge_pins [lreverse $east] east M4 4.0 [expr {$height - 4.0}]

# South edge near the west end, where the clock trunk and the scan ports run.
# The pins stay between the pairs of M5 straps of the 2.7 um grid, since
# the top's router finds no way into a pin beside a strap's end.
set south [concat {scan_en rst_n} [ports_in_order {scan_in[*]}] {clk} [ports_in_order {scan_out[*]}]]
place_edge_pins_in_spans $south south M5 [spans_between_straps 0.6 5.8]
