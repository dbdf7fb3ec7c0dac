# Minimum period of a written timing view
# The timing model's writer states a minimum period for clk that the
# block's paths do not bear out. On the routed lane at 875 MHz it wrote
# 1,135.5 ps, set at the leading-zero registers of one accumulator, where
# the worst register path needs 1,082.9 ps, and at 910 MHz it wrote the
# period less 4 fs. The view gets the block's own figure instead, the period
# less the worst register-to-register setup slack, or the largest minimum
# period of its cells if that is more. Port paths stay out, because the
# chip times them through the view's arcs.

proc set_view_min_period {lib_file} {
  with_output_to_variable report {report_clock_min_period -clocks clk}
  if {![regexp {clk period_min = ([0-9.]+)} $report -> path_period] || $path_period <= 0} {
    error "no minimum period for clk in: $report"
  }

  # Cells' own minimum periods
  # At the top these are the partitions' views, whose figure no register
  # path of the top shows (1,075.2 ps in the lane against 853.1 ps for the
  # top's own paths at 875 MHz).
  with_output_to_variable checks {report_check_types -min_period -verbose}
  set cell_period 0
  foreach {match value} [regexp -all -inline {(-?[0-9.]+)\s+min period} $checks] {
    set cell_period [expr {max($cell_period, abs($value))}]
  }
  if {[string trim $checks] ne "" && $cell_period == 0} {
    error "no minimum period read from: $checks"
  }
  set own_period [expr {max($path_period, $cell_period)}]

  set file [open $lib_file]
  set text [read $file]
  close $file
  set pattern {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([0-9.]+)("\);)}
  set found [regexp -all $pattern $text]
  if {$found != 1} {
    error "$lib_file: $found minimum_period groups, where exactly one was expected"
  }
  regexp $pattern $text -> head written middle written_fall tail
  set value [format %.5f $own_period]
  regsub $pattern $text "\\1$value\\3$value\\5" text

  set file [open $lib_file w]
  puts -nonewline $file $text
  close $file
  puts [format "View minimum period: %.3f ps from the writer, %.3f ps from the block's register paths, %.3f ps from its cells, %.3f ps stated" \
    $written $path_period $cell_period $own_period]
}
