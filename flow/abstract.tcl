# Partition views from the routed layout, one corner a session
# With several corners loaded, the fast view would take the slow corner's
# clock-to-output, so each corner is written by a session of its own. The
# SDC is read with sdc_views set, which leaves out the port drivers that the
# timing model would count into every arc.

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)

set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
source [file join [file dirname [info script]] view_period.tcl]
set_view_min_period $::env(VIEW_DIR)/${design}_$corner.lib

if {$corner eq "slow"} {
  source [file join [file dirname [info script]] abstract_lef.tcl]
}
