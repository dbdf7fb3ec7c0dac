# After detailed routing: hold against the extracted wires
# Hold is repaired on global-route estimates, which put more capacitance on
# short nets than extraction finds, so port paths of the lane lost 13 ps of
# their 15 ps margin once routed. The routed wires are extracted here, hold
# is repaired again, and the new buffers are placed and routed in place.
source [file join [file dirname [info script]] flow_util.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
set margin $::env(LAYOUT_ROUTED_HOLD_MARGIN)

define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc worst_hold {} {
  set worst 1e9
  foreach corner {slow fast} {
    set worst [expr {min($worst, [worst_path_slack min $corner])}]
  }
  return $worst
}

extract_routed $spef
set before [worst_hold]
puts [format "Routed hold: worst %.1f ps before repair, margin %s ps" $before $margin]

if {$before < $margin} {
  # Cells and their masters before the repair
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -max_buffer_percent 2

  # Nets of the new and resized cells lose their wires
  set touched [dict create]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      continue
    }
    if {![dict exists $masters $name]} {
      incr added
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Only the new cells move: the rest are locked while the rows are legalised
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "Routed hold: $added buffers added, [dict size $touched] nets rerouted"

  extract_routed $spef
  puts [format "Routed hold: worst %.1f ps after repair" [worst_hold]]
}
file delete $spef
