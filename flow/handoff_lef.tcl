# Hand-off LEF abstract, with the pin windows of the partition views

set design $::env(HANDOFF_DESIGN)
read_db $::env(HANDOFF_ODB)

set ::env(VIEW_DIR) $::env(HANDOFF_WORK)
source [file join [file dirname [info script]] abstract_lef.tcl]
file copy -force $::env(HANDOFF_WORK)/$design.lef $::env(HANDOFF_OUT)
