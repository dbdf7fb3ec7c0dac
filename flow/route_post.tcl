# Routed and filled
source [file join [file dirname [info script]] flow_util.tcl]

write_stage_def 5_route
