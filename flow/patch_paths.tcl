# Worst paths through a netlist patch's cells, on sign-off's extraction:
# setup at SS and hold at FF, with the stage split of each
define_corners slow fast
read_db $::env(PATCH_DB)
foreach library $::env(PATCH_LIBS_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(PATCH_LIBS_FAST) {
  read_liberty -corner fast $library
}
# The SDC takes the input budgets' reference register from the clock
# arrivals it finds, so the extraction is read first, as sign-off does.
# Read before the SDC alone, it picked a register 1.1 ps early and read
# every input path 1.1 ps better than sign-off. The second read keeps it.
read_spef -corner slow $::env(PATCH_SPEF_SLOW)
read_spef -corner fast $::env(PATCH_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATCH_SPEF_SLOW)
read_spef -corner fast $::env(PATCH_SPEF_FAST)

set cells {}
set file [open $::env(PATCH_CELLS)]
foreach line [split [string trim [read $file]] \n] {
  lappend cells [lindex [split $line \t] 0]
}
close $file

# Paths through each new cell's output, the worst of each endpoint over
# every cell. An endpoint that several cells reach keeps its worst path,
# not the first one found.
foreach {delay corner} {max slow min fast} {
  set worst_of [dict create]
  foreach cell $cells {
    set pins [get_pins -quiet $cell/QN]
    if {![llength $pins]} {
      set pins [get_pins -quiet $cell/Y]
    }
    if {![llength $pins]} {
      continue
    }
    foreach path [find_timing_paths -through $pins -path_delay $delay -corner $corner -group_path_count 1000 -endpoint_path_count 1] {
      set key [get_full_name [get_property $path endpoint]]
      set slack [expr {[get_property $path slack] * 1.0}]
      if {![dict exists $worst_of $key] || $slack < [lindex [dict get $worst_of $key] 0]} {
        dict set worst_of $key [list $slack [get_full_name [get_property $path startpoint]] $key $cell]
      }
    }
  }
  set rows [dict values $worst_of]
  puts "[expr {$delay eq "max" ? "setup, SS" : "hold, FF"}]: the worst paths through the patch"
  foreach row [lrange [lsort -real -index 0 $rows] 0 5] {
    lassign $row slack from to cell
    puts [format "  %8.1f ps  %s -> %s (through %s)" $slack $from $to $cell]
  }
  set worst [lindex [lsort -real -index 0 $rows] 0]
  report_checks -path_delay $delay -corner $corner -from [lindex $worst 1] -to [lindex $worst 2] -format full -digits 1
}
