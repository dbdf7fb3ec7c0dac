# Procedures shared by the layout hooks

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Ports of a bus in bit order, from a list of name patterns
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spread ports evenly along one edge between two coordinates, in list order
proc place_edge_pins {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  if {$count == 0} {
    error "no ports to place on the $edge edge"
  }
  set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  {set location [list [um [$die xMin]] $along]}
      east  {set location [list [um [$die xMax]] $along]}
      south {set location [list $along [um [$die yMin]]]}
      north {set location [list $along [um [$die yMax]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Pins spread over spans of an edge, in order, by the spans' lengths. Used
# where an edge's pins must keep clear of the supply straps that reach it.
proc place_edge_pins_in_spans {names edge layer spans} {
  set total 0.0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $names]
  set first 0
  set left 0.0
  foreach span $spans {
    lassign $span from to
    set left [expr {$left + ($to - $from) / $total * $count}]
    set last [expr {min($count, int(round($left))) - 1}]
    if {$last >= $first} {
      place_edge_pins [lrange $names $first $last] $edge $layer $from $to
    }
    set first [expr {$last + 1}]
  }
}

# Free spans between the pairs of a partition's M5 straps (the first pair
# spans 0.24 to 0.552 um), each kept 0.15 um clear of the pair
proc spans_between_straps {from to} {
  set first_edge 0.24
  set pitch 2.7
  set pair 0.312
  set clear 0.15
  set spans {}
  for {set x [expr {$first_edge + $pair + $clear}]} {$x < $to} {set x [expr {$x + $pitch}]} {
    set low [expr {max($x, $from)}]
    set high [expr {min($x + $pitch - $pair - 2 * $clear, $to)}]
    if {$high - $low > 0.5} {
      lappend spans [list $low $high]
    }
  }
  return $spans
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Place a macro with its lower left corner at x y, in microns, and fix it
proc place_fixed_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc write_stage_def {name} {
  write_def $::env(RESULTS_DIR)/$name.def
}

# Macros must be placed and fixed, inside the core, on R0 or MY, and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name stands [$inst getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] macro faults"
  }
  puts "Macros checked: [llength $macros] placed, fixed, R0 or MY, inside the core"
}

# Every supply pin joined, and each supply net a connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "Open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Supplies checked: every supply pin connected, VDD and VSS grids whole"
}
