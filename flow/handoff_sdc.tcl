# Hand-off SDC of one mode, resolved on the routed layout to plain commands

set design $::env(HANDOFF_DESIGN)
set corners {SS TT FF}

# Libraries, layout and parasitics at every corner
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Constraints
# With the tree built, the port budgets count from the clock pin of one
# register. With all three corners loaded, that is the register whose
# arrival lies nearest the mean at every corner at once.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Plain SDC
# The driving cell is written without its library, which names the slow
# corner, so that the file reads at every corner.
set raw $::env(HANDOFF_OUT).raw
write_sdc -no_timestamp $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw
regsub -all -line {^(set_driving_cell .*)-library \S+ } $text {\1} text
set file [open $::env(HANDOFF_OUT) w]
puts -nonewline $file $text
close $file

# Copy for the timing views
# The timing model would count a port's driving cell into every arc, so the
# views read the constraints without them.
if {[info exists ::env(HANDOFF_VIEW_OUT)]} {
  regsub -all -line {^set_driving_cell .*\n} $text {} text
  set file [open $::env(HANDOFF_VIEW_OUT) w]
  puts -nonewline $file $text
  close $file
}

# Clock arrival
# The mean over the level's own registers, which the port budgets stand for,
# then the register that the SDC names in their place and the clock pin of
# each partition, each midway between early and late.
proc clock_arrival {pin corner} {
  with_output_to_variable report {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at $pin at $corner"
  }
  return [expr {($early + $late) / 2}]
}

if {[info exists ::env(HANDOFF_CLOCK_OUT)]} {
  set pins {}
  if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
    lappend pins $reference
  }
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] in $::env(HANDOFF_PARTITIONS)} {
      lappend pins [$instance getName]/clk
    }
  }
  set file [open $::env(HANDOFF_CLOCK_OUT) w]
  foreach corner $corners {
    puts $file [format "%s registers %.1f" $corner [mean_clock_arrival clk $corner]]
    foreach pin $pins {
      puts $file [format "%s %s %.1f" $corner $pin [clock_arrival $pin $corner]]
    }
  }
  close $file
}
