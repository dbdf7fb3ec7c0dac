# Flat paths and the same paths in the hierarchy, one side and one corner a session

# OpenROAD's with_output_to_variable comes back empty, so it gets its own
# string redirection.
proc report_path {label side arguments} {
  set command [list report_checks -path_delay $side {*}$arguments -format full_clock_expanded -fields {input_pins} -digits 3]
  if {[info commands ::sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    {*}$command
    set text [sta::redirect_string_end]
  } else {
    with_output_to_variable text $command
  }
  puts "REPORT $label"
  puts $text
  puts "END REPORT"
}

# Partition instance of a pin, or nothing at the top
proc partition_of {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return ""
}

# The partition pin that the net of an inner pin reaches. Routed netlists
# name a port's inner net after the port, and the top net is tried after it.
proc crossing {inner outer instance} {
  set local [get_full_name [get_nets -of_objects [get_pins $inner]]]
  set pin [get_pins -quiet $instance/[string range $local [string length $instance/] end]]
  if {[llength $pin] && [get_property $pin is_hierarchical]} {
    return [get_full_name $pin]
  }
  if {$outer ne "" && [partition_of $outer] eq ""} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $outer]]] {
      set name [get_full_name $pin]
      if {[string match $instance/* $name] && [string first / [string range $name [string length $instance/] end]] < 0} {
        return $name
      }
    }
  }
  error "no pin of $instance found between $inner and $outer"
}

set side $::env(HIER_SIDE)
set check $::env(HIER_CHECK)
set delay_side [expr {$check eq "setup" ? "max" : "min"}]
set ::partitions $::env(HIER_PARTITIONS)

# Design
foreach lib $::env(HIER_LIBS) {
  read_liberty $lib
}
# The hierarchy is read from the top's DEF, as sign-off reads its database,
# so that the views' masters are blocks there.
if {$side eq "hier"} {
  foreach lef $::env(HIER_LEFS) {
    read_lef $lef
  }
  read_def $::env(HIER_DEF)
} else {
  foreach netlist $::env(HIER_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(HIER_TOP)
}

# Parasitics
proc read_parasitics {} {
  foreach item $::env(HIER_SPEF) {
    lassign [split $item =] path file
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }
}
read_parasitics

# Constraints, as sign-off sets them
set ::clock_tree_built 1
source $::env(HIER_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sign-off reads the top's parasitics again after the SDC, because the port
# budgets already asked for arrivals, which keep the first net models.
if {$side eq "hier"} {
  read_parasitics
}

# In the hierarchy the partitions' SRAM derates are inside the views. The flat
# session gives the SRAMs the partitions' own derates.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
if {$side eq "flat" && [llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# Worst flat paths and their partition pins
set requests {}
if {$side eq "flat"} {
  set index 0
  foreach path [find_timing_paths -path_delay $delay_side -group_path_count $::env(HIER_COUNT)] {
    incr index
    set start [get_property $path startpoint]
    set end [get_full_name [get_property $path endpoint]]
    if {[llength [get_ports -quiet [get_full_name $start]]]} {
      set from [get_full_name $start]
    } else {
      set from [get_full_name [get_cells -of_objects $start]]
    }
    set boundary {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_full_name [get_property $point pin]]
      if {$previous ne "" && [partition_of $previous] ne [partition_of $pin]} {
        if {[partition_of $previous] ne ""} {
          lappend boundary [crossing $previous $pin [partition_of $previous]]
        }
        if {[partition_of $pin] ne ""} {
          lappend boundary [crossing $pin $previous [partition_of $pin]]
        }
      }
      set previous $pin
    }
    puts "PATH $index [list [format %.2f [get_property $path slack]] $from $end $boundary]"
    lappend requests [list $index $from $boundary $end]
  }
} else {
  set requests $::env(HIER_PATHS)
}

# Each path with the derates, then without
foreach derate {derated underated} {
  if {$derate eq "underated"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }
  foreach request $requests {
    lassign $request index from throughs to
    set arguments [list -from $from]
    foreach pin $throughs {
      lappend arguments -through $pin
    }
    lappend arguments -to $to
    report_path "$index $derate" $delay_side $arguments
  }
}
