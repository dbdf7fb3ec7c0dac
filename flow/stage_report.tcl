# Stage summary: slack by corner, clock tree, cells and thresholds
source [file join [file dirname [info script]] flow_util.tcl]

proc worst_path_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 0.0
  }
  return [get_property [lindex $paths 0] slack]
}

proc total_negative_slack {delay corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc stage_report {stage} {
  set block [ord::get_db_block]
  set report [open $::env(REPORTS_DIR)/${stage}_summary.rpt w]

  foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %8.1f tns %10.1f   hold wns %8.1f tns %10.1f" $corner \
      [worst_path_slack max $corner] [total_negative_slack max $corner] \
      [worst_path_slack min $corner] [total_negative_slack min $corner]]
  }

  # Worst hold endpoints
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 3 -endpoint_path_count 1 -sort_by_slack] {
      puts $report [format "%-5s hold %7.1f  %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    }
  }

  # Insertion delay and skew
  foreach corner {slow fast} {
    sta::with_output_to_variable latency { report_clock_latency -scenes $corner -digits 1 }
    puts $report "$corner clock latency\n[string trim $latency]"
  }
  sta::with_output_to_variable skew { report_clock_skew -digits 1 }
  puts $report [string trim $skew]

  # Cells by threshold
  set cells 0
  set counts [dict create R 0 L 0 SL 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr cells
      continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  puts $report [format "cells %d, RVT %d, LVT %d, SLVT %d (%.1f%% of standard cells)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]]
  sta::with_output_to_variable area_line { report_design_area }
  puts $report [string trim $area_line]
  close $report
  puts [exec cat $::env(REPORTS_DIR)/${stage}_summary.rpt]
}
