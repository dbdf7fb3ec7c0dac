# Partition placement, derivative tall
source [file join [file dirname [info script]] .. flow_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set left [um [$core xMin]]
set bottom [um [$core yMin]]

set ingress [macros_of sge_ingress]
set lanes [macros_of sge_lane]
if {[llength $ingress] != 1 || [llength $lanes] != 4} {
  error "expected 1 ingress and 4 lanes, found [llength $ingress] and [llength $lanes]"
}

# Ingress column near the west edge of the core, its full height
# A column of rows 3.456 um wide stays west of it for the port buffers of
# the west stream, as released.
set west_rows 3.456
place_fixed_macro [lindex $ingress 0] [expr {$left + $west_rows}] $bottom R0

# Lane stack
# Lane 0 at the north, flush with the ingress's north end, 6.48 um channels
# between the strips and between the stack and the ingress, and one more
# under lane 3 along the south edge, where the clock, reset and scan ports
# enter. The credit pipeline runs in the channel between lanes 1 and 2,
# level with the ingress's credit pin.
set ingress_width [um [[[lindex $ingress 0] getMaster] getWidth]]
set lane_height [um [[[lindex $lanes 0] getMaster] getHeight]]
set channel 6.48
set lane_x [expr {$left + $west_rows + $ingress_width + $channel}]
foreach lane $lanes {
  regexp {([0-9]+)$} [$lane getName] -> index
  place_fixed_macro $lane $lane_x [expr {$bottom + $channel + (3 - $index) * ($lane_height + $channel)}] R0
}
