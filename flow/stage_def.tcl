# Stage DEF after tap insertion
source [file join [file dirname [info script]] flow_util.tcl]

write_stage_def 2_3_floorplan_tapcell
