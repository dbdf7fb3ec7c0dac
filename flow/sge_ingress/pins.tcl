# Ingress pins
source [file join [file dirname [info script]] .. flow_util.tcl]

set die [[ord::get_db_block] getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# Lane strips beside the column, 54 um high with 6.48 um channels, lane 0 at
# the north
set lane_height 54.0
set lane_pitch 60.48

# West edge
# The staging macros stand flush with the west edge in the middle of the
# height, so the stream enters above and below them. The words for lanes 0
# and 1 enter at the north, those for lanes 2 and 3 at the south.
set macro_bottom [expr {($height - 168.0) / 2}]
set macro_top [expr {$macro_bottom + 168.0}]
set south {w_valid w_ready}
set north {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit < 128} {
    lappend north "w_data\[$bit\]"
  } else {
    lappend south "w_data\[$bit\]"
  }
}
place_edge_pins $south west M4 1.0 [expr {$macro_bottom - 4.0}]
place_edge_pins $north west M4 [expr {$macro_top + 4.0}] [expr {$height - 1.0}]

# East edge
# Each lane's row element and block word leave opposite that lane. The
# broadcast controls, the coefficients, the partials and the credit input
# sit at the middle, where the probability unit is placed.
foreach lane {0 1 2 3} {
  set low [expr {16 * $lane}]
  set names {}
  for {set bit $low} {$bit < $low + 16} {incr bit} {
    lappend names "row_elem\[$bit\]"
  }
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "blk_data\[$bit\]"
  }
  set bottom [expr {(3 - $lane) * $lane_pitch}]
  switch $lane {
    0 {set span [list [expr {$bottom + 1.0}] [expr {$bottom + $lane_height - 1.0}]]}
    1 {set span [list [expr {$bottom + 22.0}] [expr {$bottom + $lane_height - 1.0}]]}
    2 {set span [list [expr {$bottom + 1.0}] [expr {$bottom + 32.0}]]}
    3 {set span [list [expr {$bottom + 1.0}] [expr {$bottom + $lane_height - 1.0}]]}
  }
  place_edge_pins $names east M4 {*}$span
}
set middle [concat \
  [ports_in_order {part_valid[*] part_data[*]}] \
  [ports_in_order {crd_valid}] \
  [ports_in_order {coef_valid coef_data[*]}] \
  [ports_in_order {row_valid row_first row_last row_phase_a row_phase_b row_swap row_drain row_width[*]}] \
  [ports_in_order {blk_valid blk_addr[*]}]]
place_edge_pins $middle east M4 [expr {$lane_pitch + 34.0}] [expr {2 * $lane_pitch + 20.0}]

# South edge near the east end, beside the clock trunk in the channel,
# between the pairs of M5 straps
set clock_side [concat {scan_en rst_n w_rst_n} [ports_in_order {scan_in[*]}] {clk} [ports_in_order {scan_out[*]}]]
place_edge_pins_in_spans $clock_side south M5 [spans_between_straps [expr {$width - 8.6}] [expr {$width - 0.6}]]
