# Top pins, derivative tall
source [file join [file dirname [info script]] .. flow_util.tcl]

set die [[ord::get_db_block] getDieArea]
set height [um [$die yMax]]
set margin 2.16

# Portrait stack (doc/floorplan.rst, Derivative tall): the ingress column
# 36.72 x 354.24 um after 3.456 um of port rows, lanes of 82.08 um with
# 6.48 um channels, and a channel under lane 3
set ingress_x [expr {$margin + 3.456}]
set ingress_width 36.72
set ingress_height 354.24
set lane_height 82.08
set channel 6.48
set lane_pitch [expr {$lane_height + $channel}]
set lane_bottoms {}
foreach lane {0 1 2 3} {
  dict set lane_bottoms $lane [expr {$margin + $channel + (3 - $lane) * $lane_pitch}]
}

# West edge, level with the ingress's stream pins on either side of its
# staging macros
set macro_bottom [expr {$margin + ($ingress_height - 168.0) / 2}]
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
place_edge_pins $south west M4 [expr {$margin + 1.0}] [expr {$macro_bottom - 4.0}]
place_edge_pins $north west M4 [expr {$macro_top + 4.0}] [expr {$height - $margin - 1.0}]

# East edge
# Lane k fills bits 32k+31 to 32k of both east words, so each slice leaves
# level with its lane. Valids and the credit sit in the middle channel,
# between lanes 1 and 2.
foreach lane {0 1 2 3} {
  set names {}
  foreach word {e_rg_data e_cg_data} {
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
      lappend names "$word\[$bit\]"
    }
  }
  set lane_bottom [dict get $lane_bottoms $lane]
  place_edge_pins $names east M4 [expr {$lane_bottom + 2.0}] [expr {$lane_bottom + $lane_height - 2.0}]
}
set middle [expr {[dict get $lane_bottoms 1] - $channel / 2}]
place_edge_pins {e_rg_valid e_rg_credit e_cg_valid} east M4 [expr {$middle - 1.0}] [expr {$middle + 1.0}]

# South edge, at the channel between the ingress and the lanes, where the
# clock trunk starts, over 15 um as released
set channel_x [expr {$ingress_x + $ingress_width}]
set clock_side [concat [ports_in_order {scan_in[*]}] {scan_en rst_n clk} [ports_in_order {scan_out[*]}]]
place_edge_pins $clock_side south M5 [expr {$channel_x - 0.024}] [expr {$channel_x + 14.976}]
