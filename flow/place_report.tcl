# Placement checks and the timing judged at placement
source [file join [file dirname [info script]] flow_util.tcl]

check_macros
check_placement -verbose

# Logic depth counts the cells after the launching register or port,
# buffers included.
proc path_line {path} {
  set depth 0
  foreach point [lrange [get_property $path points] 1 end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return [format "%9.1f %6d  %-56s %s" [get_property $path slack] $depth \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Worst paths at SS
# Paths from scan_en are listed apart, since the functional mode holds it low.
set functional {}
set scan {}
set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
foreach path $paths {
  if {[get_full_name [get_property $path startpoint]] eq "scan_en"} {
    lappend scan $path
  } else {
    lappend functional $path
  }
}

set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
sta::with_output_to_variable tns_line { report_tns -digits 1 }
set worst [expr {[llength $paths] ? min(0.0, [get_property [lindex $paths 0] slack]) : 0.0}]
puts $report [format "placed wns %.1f ps, %s ps, setup at the slow corner" $worst [string trim $tns_line]]
puts $report [format "%9s %6s  %-56s %s" slack depth startpoint endpoint]
foreach path [lrange $functional 0 19] {
  puts $report [path_line $path]
}
puts $report "from scan_en"
foreach path [lrange $scan 0 2] {
  puts $report [path_line $path]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_paths.rpt]
report_design_area

write_stage_def 3_5_place_dp
