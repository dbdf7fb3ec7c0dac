# Power grid check
source [file join [file dirname [info script]] flow_util.tcl]

check_supplies
write_stage_def 2_4_floorplan_pdn
