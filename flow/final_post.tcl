# Final timing on the extracted wires
# The flow reads the SPEF once, for the first corner alone, so it is read
# again for each.
source [file join [file dirname [info script]] stage_report.tcl]

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_report 6_final
