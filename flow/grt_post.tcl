# After global route
source [file join [file dirname [info script]] stage_report.tcl]

stage_report 5_1_grt
write_stage_def 5_1_grt
