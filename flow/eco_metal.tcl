# Metal-only change on a routed layout: new logic from the spare cells
# alone, by rewiring, and routing of the touched nets only. Every cell, fill
# included, keeps its master, place and orientation.
source [file join [file dirname [info script]] eco_util.tcl]

set started [clock seconds]
set design $::env(ECO_DESIGN)
set round $::env(ECO_ROUND)
set out $::env(ECO_OUT)
file mkdir $out

# Layout, libraries, constraints and parasitics, as in a timing round
define_corners slow fast
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach lef $::env(ECO_LEFS) {
  set file [open $lef]
  regexp -line {^MACRO\s+(\S+)} [read $file] -> first_macro
  close $file
  if {[[ord::get_db] findMaster $first_macro] eq "NULL"} {
    read_lef $lef
  }
}
foreach library $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $library
}
# The extraction goes in ahead of the SDC, which takes the input budgets'
# reference register from the clock arrivals it finds, as sign-off does.
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25

set before [timing_figures]
set start_terms [net_terms]

# Every instance, fill and taps too, with master, place and orientation
proc base_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set base [base_record]

# Rewiring
# The change file calls these. A spare is taken by function, nearest to the
# pins that it will join, and its inputs leave the tie net one by one; the
# inputs that the change does not name stay tied.
set ::patch_nets {}
set ::patch_moves {}
set ::metal_used {}

proc patch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal: net $name exists"
  }
  $net setSigType SIGNAL
  lappend ::patch_nets $name
  return $net
}

proc patch_move {iterm net} {
  set inst_name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  lappend ::patch_moves [list $inst_name/$pin [expr {$old eq "NULL" ? "-" : [$old getName]}] [$net getName]]
  set inst [$iterm getInst]
  set inst_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      dict set touch [$held getName] [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      $held setDoNotTouch [dict get $touch [$held getName]]
    }
  }
  $inst setDoNotTouch $inst_touch
}

proc net_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend places [list $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend places [list [$box xMin] [$box yMin]]
  }
  return $places
}

proc spare_function {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

proc spare_take {function places flavour} {
  set xs {}
  set ys {}
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best NULL
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || [dict exists $::metal_used $name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[spare_function $master] ne $function || ($flavour ne "" && ![string match *_$flavour $master])} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "metal: no unused spare $function"
  }
  return $best
}

# Takes the nearest unused spare of a function, and of a threshold class if
# one is given, for a gate whose inputs are the given nets, joins them, and
# returns the output net, which is made here unless the pins name it. Extra
# places pull the choice towards a load.
proc metal_gate {function pins {toward {}} {flavour ""}} {
  set places $toward
  dict for {pin net} $pins {
    lappend places {*}[net_places $net]
  }
  set inst [spare_take $function $places $flavour]
  set name [$inst getName]
  dict set ::metal_used $name $function
  set output NULL
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {[dict exists $pins $pin]} {
        set output [dict get $pins $pin]
      } else {
        set output [patch_net ${name}_$pin]
      }
      patch_move $iterm $output
    } elseif {[dict exists $pins $pin]} {
      patch_move $iterm [dict get $pins $pin]
    }
  }
  return $output
}

global_route -start_incremental
source $::env(ECO_NETLIST_PATCH)

# Wires of the touched nets
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![dict exists $start_terms $name] || [lsort $pins] ne [dict get $start_terms $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "METAL: [dict size $::metal_used] spares used, [llength $::patch_moves] pins moved, [llength $rerouted] nets to route"

global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set violations [drc_count $out/drc.rpt]

# Extraction and timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set after [timing_figures]

# Results
write_db $out/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/6_final.def
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
write_cell_record [cell_record] $::env(ECO_BASE)

# Base layers: the same instances with the same masters, places and
# orientations as at the start
set changed {}
set now [base_record]
dict for {name entry} $base {
  if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
    lappend changed $name
  }
}
dict for {name entry} $now {
  if {![dict exists $base $name]} {
    lappend changed $name
  }
}
set supply_opens [open_supply_pins]

# Spares used, with the distance from each to the pins that it drives and
# is driven by
set file [open $out/spares_used.tsv w]
set used_types [dict create]
dict for {name function} $::metal_used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set far 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach place [net_places $net] {
      set far [expr {max($far, abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y))}]
    }
  }
  dict incr used_types $function
  puts $file [join [list $name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [format %.1f [um $far]]] \t]
}
close $file
set file [open $out/patch_cells.tsv w]
dict for {name function} $::metal_used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [join [list $name [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]]] \t]
}
close $file
set file [open $out/patch_pins.tsv w]
foreach move $::patch_moves {
  puts $file [join $move \t]
}
close $file
set file [open $out/patch_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file
file copy -force $::env(ECO_SCAN_CHAINS) $out/scan_chains.txt
close [open $out/patch_removed.txt w]

set rows [list \
  [list "setup WNS, SS (ps)" [dict get $before setup_wns_slow] [dict get $after setup_wns_slow]] \
  [list "setup TNS, SS (ps)" [dict get $before setup_tns_slow] [dict get $after setup_tns_slow]] \
  [list "setup WNS, FF (ps)" [dict get $before setup_wns_fast] [dict get $after setup_wns_fast]] \
  [list "hold WNS, SS (ps)" [dict get $before hold_wns_slow] [dict get $after hold_wns_slow]] \
  [list "hold WNS, FF (ps)" [dict get $before hold_wns_fast] [dict get $after hold_wns_fast]] \
  [list "hold TNS, SS + FF (ps)" [expr {[dict get $before hold_tns_slow] + [dict get $before hold_tns_fast]}] \
    [expr {[dict get $after hold_tns_slow] + [dict get $after hold_tns_fast]}]]]
set report [open $out/round.rpt w]
puts $report "$design, round $round: metal-only change [file tail $::env(ECO_NETLIST_PATCH)]"
puts $report "before: parasitics of $::env(ECO_SPEF_SLOW) (SS), $::env(ECO_SPEF_FAST) (FF)"
puts $report "after: the change's own extraction"
puts $report [format "%-26s %10s %10s" "" "before" "after"]
foreach row $rows {
  lassign $row label first second
  puts $report [format "%-26s %10.1f %10.1f" $label $first $second]
}
puts $report ""
set types {}
dict for {function count} $used_types {
  lappend types "$count $function"
}
puts $report [format "%-26s %s" "spares used" "[dict size $::metal_used] ([join $types {, }])"]
puts $report [format "%-26s %s" "pins moved" [llength $::patch_moves]]
puts $report [format "%-26s %s" "cells changed" "[llength $changed] of [dict size $base] (fill and taps included)"]
puts $report [format "%-26s %s" "nets routed again" [llength $rerouted]]
puts $report [format "%-26s %s" "router violations" $violations]
puts $report [format "%-26s %s" "run time" "[expr {[clock seconds] - $started}] s"]

set faults {}
if {[llength $changed]} {
  lappend faults "cells added, removed, moved or changed: [lrange $changed 0 9]"
}
if {$violations != 0} {
  lappend faults "$violations router violations"
}
if {$supply_opens} {
  lappend faults "$supply_opens supply pins unconnected"
}
foreach fault $faults {
  puts $report "FAIL $fault"
}
if {![llength $faults]} {
  puts $report "PASS every limit of the metal-only change"
}
close $report
puts [exec cat $out/round.rpt]

foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $out/equiv.v

if {[llength $faults]} {
  error "$design round $round breaks [llength $faults] limits"
}
