# Minimum period of a written timing view
# The timing model's writer states a minimum period for clk that the
# block's paths do not bear out. On the routed lane at 875 MHz it wrote
# 1,135.5 ps, set at the leading-zero registers of one accumulator, where
# the worst register path needs 1,082.9 ps, and at 910 MHz it wrote the
# period less 4 fs. The view gets the block's own figure instead, the period
# less the worst register-to-register setup slack. Port paths stay out,
# because the top times them through the view's arcs.

proc set_view_min_period {lib_file} {
  with_output_to_variable report {report_clock_min_period -clocks clk}
  if {![regexp {clk period_min = ([0-9.]+)} $report -> own_period] || $own_period <= 0} {
    error "no minimum period for clk in: $report"
  }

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
  puts [format "View minimum period: %.3f ps from the writer, %.3f ps from the block's register paths" $written $own_period]
}
