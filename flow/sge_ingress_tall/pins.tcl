# Ingress pins, derivative tall
source [file join [file dirname [info script]] .. flow_util.tcl]

set die [[ord::get_db_block] getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]

# Portrait lane stack beside the column (doc/floorplan.rst, Derivative
# tall): strips of 82.08 um with 6.48 um channels, lane 0 at the north and
# flush with the column's north end, and a channel of 6.48 um under lane 3.
set lane_height 82.08
set channel 6.48
set lane_pitch [expr {$lane_height + $channel}]
set lane_bottoms {}
foreach lane {0 1 2 3} {
  dict set lane_bottoms $lane [expr {$channel + (3 - $lane) * $lane_pitch}]
}

# West edge
# The staging macros stand flush with the west edge in the middle of the
# height, so the stream enters above and below them: w_data[127:0] above,
# w_data[255:128], w_valid and w_ready below.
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

# East edge, middle
# The broadcast controls, the coefficients, the partials and the credit
# input sit at the channel between lanes 1 and 2, where the probability unit
# is placed, over 46 um as released.
set middle_centre [expr {[dict get $lane_bottoms 1] - $channel / 2}]
set middle_low [expr {$middle_centre - 23.0}]
set middle_high [expr {$middle_centre + 23.0}]
set middle [concat \
  [ports_in_order {part_valid[*] part_data[*]}] \
  [ports_in_order {crd_valid}] \
  [ports_in_order {coef_valid coef_data[*]}] \
  [ports_in_order {row_valid row_first row_last row_phase_a row_phase_b row_swap row_drain row_width[*]}] \
  [ports_in_order {blk_valid blk_addr[*]}]]
place_edge_pins $middle east M4 $middle_low $middle_high

# East edge, by lane
# Each lane's row element and block word leave level with that lane, clear
# of the middle span by 2 um.
foreach lane {0 1 2 3} {
  set names {}
  for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
    lappend names "row_elem\[$bit\]"
  }
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "blk_data\[$bit\]"
  }
  set low [expr {[dict get $lane_bottoms $lane] + 1.0}]
  set high [expr {[dict get $lane_bottoms $lane] + $lane_height - 1.0}]
  if {$lane == 1} {
    set low [expr {max($low, $middle_high + 2.0)}]
  }
  if {$lane == 2} {
    set high [expr {min($high, $middle_low - 2.0)}]
  }
  place_edge_pins $names east M4 $low $high
}

# South edge near the east end, beside the clock trunk in the channel,
# between the pairs of M5 straps
set clock_side [concat {scan_en rst_n w_rst_n} [ports_in_order {scan_in[*]}] {clk} [ports_in_order {scan_out[*]}]]
place_edge_pins_in_spans $clock_side south M5 [spans_between_straps [expr {$width - 8.6}] [expr {$width - 0.6}]]
