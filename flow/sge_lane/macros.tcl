# Lane macro row
source [file join [file dirname [info script]] .. flow_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set top [um [$core yMax]]

# Macros by master and role
# The history buffer and the two stationary buffers are 256x64; the four
# accumulator banks are the 128x64 macros.
set history {}
set stationary {}
foreach inst [macros_of fakeram_256x64] {
  if {[string match *hist* [$inst getName]]} {
    lappend history $inst
  } else {
    lappend stationary $inst
  }
}
set banks [macros_of fakeram7_128x64]
if {[llength $stationary] != 2 || [llength $history] != 1 || [llength $banks] != 4} {
  error "expected 2 stationary, 1 history and 4 bank macros, found [llength $stationary], [llength $history] and [llength $banks]"
}

# Row width
# Five columns of 16.72 um (the banks stack in pairs) and three pin channels
# of 5.616 um, each in front of one macro's pin edge. The tap rows stop 3 um
# short of every macro, so no row is left in a channel.
set macro_width 16.72
set channel 5.616
set row_width [expr {5 * $macro_width + 3 * $channel}]

# Row position
# Similarity and control logic lie west of the row, row gradient and
# accumulator logic east of it. The row starts where the west units' share
# of the cell area ends, counted from the instance names.
set west_area 0.0
set east_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set unit [lindex [split [$inst getName] "./"] 0]
  if {[regexp {^u_(sim|ctrl)} $unit]} {
    set west_area [expr {$west_area + $area}]
  } elseif {[regexp {^u_(rgrad|cgrad)} $unit]} {
    set east_area [expr {$east_area + $area}]
  }
}
set west_share 0.4
if {$west_area + $east_area > 0} {
  set west_share [expr {$west_area / ($west_area + $east_area)}]
}
set row_x [snap [expr {$west_share * ($core_width - $row_width)}] 0.432]
puts [format "Macro row at x = %.3f um (west units %.0f um2, east units %.0f um2)" $row_x $west_area $east_area]

# Placement, west to east
# Each macro's M4 pins face the logic or a pin channel: the first stationary
# buffer faces the similarity units, the second one, the history buffer and
# the bank pairs face east towards the gradient logic.
set x $row_x
place_fixed_macro [lindex $stationary 0] $x [expr {$top - 42.0}] R0
set x [expr {$x + $macro_width}]
place_fixed_macro [lindex $stationary 1] $x [expr {$top - 42.0}] MY
set x [expr {$x + $macro_width + $channel}]
place_fixed_macro [lindex $history 0] $x [expr {$top - 42.0}] MY
set x [expr {$x + $macro_width + $channel}]
# The banks of a pair stand 0.432 um apart (nine M4 tracks): the upper
# bank's lowest pin lies 0.048 um above its edge, and its wire broke the
# spacing to the lower bank's obstruction where the two abutted.
set bank_gap 0.432
foreach {upper lower} $banks {
  place_fixed_macro $upper $x [expr {$top - 21.6}] MY
  place_fixed_macro $lower $x [expr {$top - 43.2 - $bank_gap}] MY
  set x [expr {$x + $macro_width + $channel}]
}

# Pin channels
# Blocked for placement down to the rows' keep-out under the macros, so the
# channels stay free for the pins' wires.
set channel_bottom [expr {$top - 42.0 - 3.0}]
set x [expr {$row_x + 2 * $macro_width}]
for {set index 0} {$index < 3} {incr index} {
  create_blockage -region [list $x $channel_bottom [expr {$x + $channel}] $top]
  set x [expr {$x + $macro_width + $channel}]
}
