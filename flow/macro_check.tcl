# Macro placement check
source [file join [file dirname [info script]] flow_util.tcl]

check_macros
write_stage_def 2_2_floorplan_macro
