# Ingress staging macros
source [file join [file dirname [info script]] .. flow_util.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set height [um [$core dy]]

set staging [macros_of fakeram_256x128]
if {[llength $staging] != 2} {
  error "expected 2 staging macros, found [llength $staging]"
}
set low [lsearch -all -inline -regexp [lmap inst $staging {list $inst [$inst getName]}] {low}]
set low [expr {[llength $low] ? [lindex $low 0 0] : [lindex $staging 0]}]
set high [lindex [lsearch -all -inline -not -exact $staging $low] 0]

# Stack
# Both macros stand flush with the west edge, in the middle of the height,
# with their pins facing east to the staging logic (MY). The low half takes
# w_data[127:0], which enters at the north, so it stands on top. The two
# stand 0.432 um apart (nine M4 tracks): the upper macro's lowest pin lies
# 0.048 um above its edge, and its wire broke the spacing to the lower
# macro's obstruction where the two abutted.
set bottom [snap [expr {($height - 168.0) / 2}] 0.048]
set gap 0.432
place_fixed_macro $high 0 $bottom MY
place_fixed_macro $low 0 [expr {$bottom + 84.0 + $gap}] MY
