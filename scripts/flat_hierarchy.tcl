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

# Start, end and partition pins of a flat path, printed, and a request for
# its report. The request passes through the first cell pin past each
# crossing, not the partition pins. Where one partition's pin is wired
# straight to another's, the layout tool takes both for one flat pin and
# finds no path through the two in a row.
proc describe {label path} {
  set start [get_property $path startpoint]
  set end [get_full_name [get_property $path endpoint]]
  if {[llength [get_ports -quiet [get_full_name $start]]]} {
    set from [get_full_name $start]
  } else {
    set from [get_full_name [get_cells -of_objects $start]]
  }
  set boundary {}
  set throughs {}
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
      if {$pin ne $end} {
        lappend throughs $pin
      }
    }
    set previous $pin
  }
  puts "PATH $label [list [format %.2f [get_property $path slack]] $from $end $boundary]"
  return [list $label $from $throughs $end]
}

# Partition type of a pin, or the top's name
proc group_of {pin} {
  set instance [partition_of $pin]
  if {$instance eq ""} {
    return $::env(HIER_TOP)
  }
  return [dict get $::partition_types $instance]
}

# Pins of one kind of path, by partition type
proc kind_pins {owner pattern} {
  set pins {}
  switch -- $owner {
    macro {
      set cells {}
      foreach macro $::env(HIER_MACROS) {
        lappend cells {*}[get_cells -quiet -hierarchical -filter "ref_name == $macro"]
      }
      set pins [get_pins -quiet -of_objects $cells -filter "name =~ $pattern"]
    }
    gate {
      set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $::env(HIER_GATES)"]
      set pins [get_pins -quiet -of_objects $cells -filter "name =~ $pattern"]
    }
    partition {
      foreach instance $::partitions {
        lappend pins {*}[get_pins -quiet $instance/* -filter "direction == $pattern"]
      }
    }
    default {
      error "no pins of owner $owner"
    }
  }
  set groups {}
  foreach pin $pins {
    dict lappend groups [group_of [get_full_name $pin]] $pin
  }
  return $groups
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
# so that the views' masters are blocks there. A partition is linked from its
# netlist, for which OpenROAD needs the LEFs too.
if {[info exists ::env(HIER_LEFS)]} {
  foreach lef $::env(HIER_LEFS) {
    read_lef $lef
  }
}
if {$side eq "hier"} {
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

# Sign-off reads a level's parasitics again after the SDC, because the port
# budgets already asked for arrivals, which keep the first net models.
if {$side ne "flat"} {
  read_parasitics
}

# In the hierarchy the partitions' SRAM derates are inside the views, and a
# partition's own SDC sets them. The flat session gives the SRAMs the
# partitions' own derates.
set macro_cells [get_lib_cells -quiet [lmap macro $::env(HIER_MACROS) {string cat */ $macro}]]
if {$side eq "flat" && [llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# Worst flat paths and their partition pins
set requests {}
if {$side eq "flat"} {
  set ::partition_types {}
  foreach instance $::partitions {
    set type [get_property [get_cells $instance] ref_name]
    dict set ::partition_types $instance $type
    puts "PARTITION $instance $type"
  }

  set index 0
  foreach path [find_timing_paths -path_delay $delay_side -group_path_count $::env(HIER_COUNT)] {
    incr index
    lappend requests [describe $index $path]
  }

  # Worst path of each kind in each partition type
  # Every group of pins is printed, so that the script fails one whose search
  # finds no path.
  foreach kind $::env(HIER_KINDS) {
    lassign $kind name role owner pattern
    dict for {group pins} [kind_pins $owner $pattern] {
      puts "GROUP $name $group [llength $pins]"
      set worst ""
      foreach path [find_timing_paths -path_delay $delay_side -$role $pins -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst ne ""} {
        lappend requests [describe $name.$group $worst]
      }
    }
  }
} else {
  set requests $::env(HIER_PATHS)
}

# Timing is brought up to date ahead of the reports, so that the timer's
# deferred warnings go to the log and not into the first report.
report_worst_slack -$delay_side -digits 3

# Each path with the derates, then without
# A partition's own reading needs no stage split, so it is reported once.
set derates [expr {$side eq "part" ? {derated} : {derated underated}}]
foreach derate $derates {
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
