# Output budgets of one level at one corner, with what the strict reading needs

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# OpenROAD's with_output_to_variable comes back empty, so it gets its own
# string redirection.
proc report_text {command} {
  if {[info commands ::sta::redirect_string_begin] ne ""} {
    sta::redirect_string_begin
    {*}$command
    return [sta::redirect_string_end]
  }
  with_output_to_variable text $command
  return $text
}

set side $::env(BUDGET_SIDE)

# Design
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
foreach lef [env_or BUDGET_LEFS ""] {
  read_lef $lef
}
if {[env_or BUDGET_DEF ""] ne ""} {
  read_def $::env(BUDGET_DEF)
} else {
  foreach netlist $::env(BUDGET_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(BUDGET_TOP)
}

proc read_parasitics {} {
  if {[env_or BUDGET_SPEF ""] ne ""} {
    read_spef $::env(BUDGET_SPEF)
  }
}
read_parasitics

# Port delays and uncertainty as the SDC sets them
# The three commands are wrapped so that each call is recorded with its
# ports, clock and reference pin, as written. With BUDGET_REFERENCE set, every
# reference pin is replaced by that one, so that two timers are compared on
# the same register.
namespace eval ::budget {
  variable delays {}
  variable uncertainty {}
  variable chosen {}
  variable override [env_or BUDGET_REFERENCE ""]
}

# Timer objects are handles such as _0000000000000026_p_Pin; anything else
# is a name or a pattern.
proc ::budget::handle {word} {
  regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $word
}

proc ::budget::name {object} {
  if {[handle $object]} {
    return [get_full_name $object]
  }
  return $object
}

proc ::budget::ports {objects} {
  set names {}
  foreach object $objects {
    if {[handle $object]} {
      lappend names [get_full_name $object]
    } else {
      foreach port [get_ports $object] {
        lappend names [get_full_name $port]
      }
    }
  }
  return $names
}

proc ::budget::delay {kind arguments} {
  variable delays
  variable chosen
  set sides {max min}
  set clock ""
  set reference ""
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [name [lindex $arguments [incr index]]] }
      -reference_pin { set reference [name [lindex $arguments [incr index]]] }
      -max { set sides max }
      -min { set sides min }
      -add_delay { }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$reference ne ""} {
    dict set chosen $reference 1
  }
  lassign $positional value objects
  foreach port [ports $objects] {
    foreach one $sides {
      set key [list $kind $port $one]
      if {[dict exists $delays $key] && [lindex [dict get $delays $key] 1] ne $clock} {
        lappend flags several_clocks
      }
      dict set delays $key [list $value $clock $reference $flags]
    }
  }
}

proc ::budget::clock_uncertainty {arguments} {
  variable uncertainty
  set sides {setup hold}
  set positional {}
  foreach word $arguments {
    switch -- $word {
      -setup { set sides setup }
      -hold { set sides hold }
      default { lappend positional $word }
    }
  }
  if {[llength $positional] != 2} {
    error "set_clock_uncertainty $arguments: only the one-clock form is read"
  }
  lassign $positional value objects
  foreach clock $objects {
    foreach one $sides {
      dict set uncertainty [list [name $clock] $one] $value
    }
  }
}

proc ::budget::substitute {arguments} {
  variable override
  set at [lsearch -exact $arguments -reference_pin]
  if {$override ne "" && $at >= 0} {
    lset arguments [expr {$at + 1}] [get_pins $override]
  }
  return $arguments
}

foreach command {set_output_delay set_input_delay} {
  rename ::$command ::budget::real_$command
  proc ::$command {args} [string map [list KIND $command] {
    ::budget::delay KIND $args
    uplevel 1 [list ::budget::real_KIND {*}[::budget::substitute $args]]
  }]
}
rename ::set_clock_uncertainty ::budget::real_set_clock_uncertainty
proc ::set_clock_uncertainty {args} {
  ::budget::clock_uncertainty $args
  uplevel 1 [list ::budget::real_set_clock_uncertainty {*}$args]
}

# Constraints, as sign-off sets them
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Sign-off reads the parasitics again after the SDC, because the port
# budgets already asked for arrivals, which keep the first net models.
read_parasitics

# Recorded constraints
foreach clock [all_clocks] {
  puts "PERIOD [get_name $clock] [get_property $clock period]"
}
dict for {key value} $::budget::uncertainty {
  puts "UNCERTAINTY $key $value"
}
foreach reference [dict keys $::budget::chosen] {
  puts "CHOSEN [list $reference]"
}
set outputs {}
set inputs {}
dict for {key value} $::budget::delays {
  lassign $key kind port one
  if {$one ne $side} {
    continue
  }
  lassign $value delay clock reference flags
  if {$::budget::override ne "" && $reference ne ""} {
    set reference $::budget::override
  }
  if {$kind eq "set_output_delay"} {
    puts "BUDGET [list $port $delay $clock $reference $flags]"
    lappend outputs $port
  } else {
    dict set inputs $port $reference
  }
}

# OpenROAD gives no net of a port (NULL), so a port's net is found by its
# name.
proc net_loads {pin} {
  if {[catch {get_nets -of_objects $pin} net] || ![llength $net] || "NULL" in $net} {
    set net [get_nets [get_full_name $pin]]
  }
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

# Clock tree
# The walk goes from each clock source through every cell with an output on
# the clock network. A pin with no such output beyond it is a sink (register,
# SRAM or partition clock pin).
set parent {}
set objects {}
set sinks {}
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set source_name [get_full_name $source]
    dict set sources $source_name 1
    dict set parent $source_name ""
    set frontier [list $source]
    while {[llength $frontier]} {
      set frontier [lassign $frontier driver]
      set driver_name [get_full_name $driver]
      foreach load [net_loads $driver] {
        set load_name [get_full_name $load]
        if {[dict exists $parent $load_name]} {
          continue
        }
        dict set parent $load_name $driver_name
        dict set objects $load_name $load
        set onward {}
        foreach out [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          if {[sta::is_clock $out]} {
            lappend onward $out
          }
        }
        if {![llength $onward]} {
          lappend sinks $load_name
          continue
        }
        foreach out $onward {
          set out_name [get_full_name $out]
          if {![dict exists $parent $out_name]} {
            dict set parent $out_name $load_name
            lappend frontier $out
          }
        }
      }
    }
  }
}
puts "SINKS [llength $sinks]"

# Reference clock path
set references {}
foreach port $outputs {
  lassign [dict get $::budget::delays [list set_output_delay $port $side]] delay clock reference
  if {$::budget::override ne "" && $reference ne ""} {
    set reference $::budget::override
  }
  if {$reference ne ""} {
    dict set references $reference 1
  }
}
if {[dict size $references] != 1} {
  error "the output budgets name [dict size $references] reference pins ([dict keys $references]), not one"
}
set reference [lindex [dict keys $references] 0]
if {![dict exists $parent $reference]} {
  error "the reference pin $reference is not on the clock tree"
}
set chain {}
for {set pin $reference} {$pin ne ""} {set pin [dict get $parent $pin]} {
  dict set chain $pin 1
}

# Last pin that a clock sink shares with the reference's clock path
proc common_pin {pin} {
  while {$pin ne "" && ![dict exists $::chain $pin]} {
    set pin [dict get $::parent $pin]
  }
  return $pin
}

# Groups of startpoints by that pin
set groups {}
foreach sink $sinks {
  dict lappend groups [common_pin $sink] [dict get $objects $sink]
}
set input_groups {}
dict for {port launch} $inputs {
  if {![dict exists $sources $port]} {
    if {$launch ne "" && ![dict exists $parent $launch]} {
      error "the input reference pin $launch of $port is not on the clock tree"
    }
    dict lappend input_groups [expr {$launch eq "" ? "" : [common_pin $launch]}] [get_ports $port]
  }
}

# Clock arrival, early and late, at the reference and each common pin
proc arrival {object clock} {
  set text [report_text [list report_arrival -digits 4 $object]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival of $clock read at [get_full_name $object]: $text"
  }
  set rise [expr {$rise_early ne "---"}]
  set fall [expr {$fall_early ne "---"}]
  if {$rise == $fall} {
    error "the arrival of $clock at [get_full_name $object] is not one transition: $text"
  }
  return [expr {$rise ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
}

proc tree_object {name} {
  if {[dict exists $::sources $name]} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

set clock_name [lindex [dict get $::budget::delays [list set_output_delay [lindex $outputs 0] $side]] 1]
puts "REFERENCE [list $reference] [arrival [tree_object $reference] $clock_name]"

# The register that the SDC's at_mean_arrival chose in this session, before
# any override, so that both timers' picks can be compared
foreach pin [dict keys $::budget::chosen] {
  puts "PICK [list $pin] [arrival [tree_object $pin] $clock_name]"
}
foreach pin [lsort -unique [concat [dict keys $groups] [dict keys $input_groups]]] {
  if {$pin ne ""} {
    puts "COMMON [list $pin] [arrival [tree_object $pin] $clock_name]"
  }
}

# Worst path to each output from each group
set count [expr {2 * [llength $outputs] + 10}]
set output_ports [get_ports $outputs]
set index 0
foreach {kind table} [list register $groups input $input_groups] {
  dict for {pin starts} $table {
    incr index
    puts "GROUP $index $kind [list $pin] [llength $starts]"
    foreach path [find_timing_paths -from $starts -to $output_ports -path_delay $side \
                    -group_path_count $count -endpoint_path_count 1] {
      set last [lindex [get_property $path points] end]
      puts "PATH $index [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
        [get_property $last arrival] [get_full_name [get_property $path startpoint]]]"
    }
  }
}

# Each output's own slack, to show that the groups cover every startpoint
foreach port $outputs {
  puts "PORT [list $port [get_property [get_ports $port] slack_$side]]"
}

# Worst output path, for the log
report_checks -path_delay $side -to $output_ports -format full_clock_expanded -digits 3
puts "DONE"
