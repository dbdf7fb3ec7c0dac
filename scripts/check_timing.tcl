# Timing session of the project's checks, one corner and one mode, reporting FIGURE lines

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc reported {command} {
  with_output_to_variable text $command
  if {![regexp {(-?[0-9.]+(?:e-?[0-9]+)?|-?INF)\s*$} [string trim $text] -> value]} {
    error "no figure in '$command': $text"
  }
  return $value
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Design
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
if {[env_or TIMING_DB ""] ne ""} {
  read_db $::env(TIMING_DB)
} else {
  foreach netlist $::env(TIMING_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TIMING_TOP)
}

# Parasitics
# Each item is INSTANCE=FILE, with an empty instance for the top.
set parasitics [env_or TIMING_SPEF ""]
foreach item $parasitics {
  lassign [split $item =] path file
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
if {![llength $parasitics]} {
  if {[env_or TIMING_DB ""] ne ""} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    figure parasitics placement
  } else {
    figure parasitics none
  }
} else {
  figure parasitics spef
}

# Constraints
# Behind a built tree the port budgets follow the mean clock arrival.
set ::clock_tree_built [env_or TIMING_TREE_BUILT 0]
set ::sdc_mode $::env(TIMING_MODE)
source $::env(TIMING_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
figure period [get_property [lindex [all_clocks] 0] period]

# The SRAM views are typical only. The top's SDC holds no macros, so flat
# timing gives the partitions' macros the same 10% as the partitions' SDC.
set macro_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_128x64 */fakeram_256x128}]
set macro_late [env_or TIMING_MACRO_LATE ""]
if {$macro_late ne "" && [llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late $macro_late -cell_delay $macro_cells
  figure macro_late_derate $macro_late
}

# Slack
foreach {side check} {max setup min hold} {
  figure ${check}_wns [reported [list report_worst_slack -$side -digits 1]]
  figure ${check}_tns [reported [list report_tns -$side -digits 1]]
}

# Paths out of and into the SRAMs
set macro_instances [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*" *]
if {[llength $macro_instances]} {
  foreach {name option} {sram_out_setup_wns -from sram_in_setup_wns -to} {
    set paths [find_timing_paths $option $macro_instances -path_delay max -group_path_count 1]
    figure $name [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  }
}

# Endpoints under a setup margin
set margin [env_or TIMING_MARGIN ""]
if {$margin ne ""} {
  set near 0
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $margin} {
      incr near
    }
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "INF" && $slack < $margin} {
      incr near
    }
  }
  figure endpoints_under_$margin $near
}

# Worst path through each partition boundary
foreach instance [env_or TIMING_BOUNDARY ""] {
  foreach direction {input output} {
    set pins [get_pins -quiet -filter "direction == $direction" $instance/*]
    if {![llength $pins]} {
      error "no $direction pins on $instance"
    }
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1]
      if {![llength $paths]} {
        figure boundary/$instance/$direction/$check "none - -"
        continue
      }
      set path [lindex $paths 0]
      figure boundary/$instance/$direction/$check \
        "[format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
  }
}

# Named paths: from a port, through a pin, to a pin
foreach {name from through to} [env_or TIMING_PATHS ""] {
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports $from] -through [get_pins $through] -to [get_pins $to] \
      -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      figure path/$name/$check "none - -"
      continue
    }
    set path [lindex $paths 0]
    figure path/$name/$check \
      "[format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    report_checks -path_delay $side -from [get_ports $from] -through [get_pins $through] -to [get_pins $to] \
      -format full -digits 1
  }
}

# Worst functional endpoint
# The scan_out ports and the SI and SE pins of scan flops keep their budgets
# in func mode, and they hold the worst paths, so the worst path to any other
# endpoint is given apart.
if {[env_or TIMING_FUNCTIONAL 0]} {
  set endpoints {}
  foreach pin [all_registers -data_pins] {
    set scan_flop [string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]
    if {!($scan_flop && [get_property $pin lib_pin_name] in {SI SE})} {
      lappend endpoints $pin
    }
  }
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend endpoints $port
    }
  }
  foreach {side check} {max setup min hold} {
    set worst ""
    foreach endpoint $endpoints {
      set slack [get_property $endpoint slack_$side]
      if {$slack ne "INF" && ($worst eq "" || $slack < $worst_slack)} {
        set worst $endpoint
        set worst_slack $slack
      }
    }
    if {$worst eq ""} {
      figure functional/$check "none - -"
      continue
    }
    set path [lindex [find_timing_paths -to $worst -path_delay $side -group_path_count 1] 0]
    figure functional/$check \
      "[format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  }
}

# Clock arrival at register and SRAM clock pins
# Each pin counts with the midpoint of its early and late rising arrival.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {[env_or TIMING_CLOCKS 0]} {
  if {!$::clock_tree_built} {
    figure clock_tree none
  }
  set kinds {register {} sram {}}
  set counts {register 0 sram 0}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set kind [expr {[string match fakeram* $master] ? "sram" : "register"}]
    dict incr counts $kind
    set arrival [clock_arrival $pin]
    if {[llength $arrival]} {
      dict lappend kinds $kind $arrival
    }
  }
  dict for {kind arrivals} $kinds {
    figure clock_pins/$kind [dict get $counts $kind]
    if {![llength $arrivals]} {
      figure clock/$kind "0 - - - -"
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
    set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]]
    set middles [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2}}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
    figure clock/$kind [format "%d %.1f %.1f %.1f %.1f" [llength $arrivals] $earliest $latest $mean $spread]
  }
}

# Worst paths, for the log
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
