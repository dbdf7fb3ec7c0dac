# Hand-off LEF abstract, with the pin windows of the partition views

set design $::env(HANDOFF_DESIGN)
read_db $::env(HANDOFF_ODB)

set ::env(VIEW_DIR) $::env(HANDOFF_WORK)
if {![info exists ::env(HANDOFF_MAX_LAYER)]} {
  error "$design: HANDOFF_MAX_LAYER is not set, give the level's MAX_ROUTING_LAYER"
}
set ::env(VIEW_MAX_LAYER) $::env(HANDOFF_MAX_LAYER)
source [file join [file dirname [info script]] abstract_lef.tcl]
file copy -force $::env(HANDOFF_WORK)/$design.lef $::env(HANDOFF_OUT)
