# Timing ECO round on a routed layout: sizes, threshold swaps and buffers only
source [file join [file dirname [info script]] eco_util.tcl]

set started [clock seconds]
set design $::env(ECO_DESIGN)
set round $::env(ECO_ROUND)
set out $::env(ECO_OUT)
file mkdir $out

# Layout
# The SLVT cells are not in the routed database until a round has used
# them. Their LEF goes in before the Liberty, which marks every cell
# without a master as dont_use.
define_corners slow fast
read_db $::env(ECO_DB)
set block [ord::get_db_block]
foreach lef $::env(ECO_LEFS) {
  set file [open $lef]
  regexp -line {^MACRO\s+(\S+)} [read $file] -> first_macro
  close $file
  if {[[ord::get_db] findMaster $first_macro] eq "NULL"} {
    read_lef $lef
  }
}

# Libraries, one corner each
foreach library $::env(ECO_LIBS_SLOW) {
  read_liberty -corner slow $library
}
foreach library $::env(ECO_LIBS_FAST) {
  read_liberty -corner fast $library
}

# Constraints and parasitics
# The round starts from extracted parasitics of the whole layout. Nets that
# the repair changes are estimated from their placement until the round's
# own extraction.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
set_dont_use $::env(ECO_DONT_USE)

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER)
set_routing_layers -clock $::env(ECO_MIN_CLOCK_LAYER)-$::env(ECO_MAX_LAYER)
set_global_routing_layer_adjustment $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) 0.25

# Start of the revision
# The first round records the layout that the revision starts from (the routed
# 875 MHz layout, or the 910 MHz result for the 1 GHz revision). Moves, added
# buffers and the clock tree are judged against it in every round.
if {$round == 1} {
  write_cell_record [cell_record] $::env(ECO_BASE)
}
set base [read_cell_record $::env(ECO_BASE)]
set base_cells [dict size $base]
set buffer_cap [expr {int($::env(ECO_BUFFER_PCT) * $base_cells / 100.0)}]

# Clock network
lassign [clock_network] clock_nets clock_cells
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 1
}
puts "ECO: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock cells set dont_touch"

set before [timing_figures]
set start [cell_record]
set start_terms [net_terms]

# Repair
remove_fillers
set stray 0
foreach inst [$block getInsts] {
  if {[fill_cell [$inst getMaster]]} {
    odb::dbInst_destroy $inst
    incr stray
  }
}
puts "ECO: $stray fill cells left by remove_fillers destroyed"

global_route -start_incremental

# Buffers already added in earlier rounds count against the cap, which hold
# repair takes as a share of the cells it sees.
set added_before 0
foreach name [dict keys $start] {
  if {![dict exists $base $name]} {
    incr added_before
  }
}
set buffers_left [expr {max(0, $buffer_cap - $added_before)}]
set buffer_percent [format %.3f [expr {100.0 * $buffers_left / [dict size $start]}]]

# Room for the repair over the utilization of the round's start
set max_utilization [format %.1f [expr {[utilization] + $::env(ECO_UTILIZATION_ROOM)}]]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence size,vt_swap,buffer \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_cell_moves \
  -max_utilization $max_utilization
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -max_buffer_percent $buffer_percent \
  -skip_pin_swap -skip_gate_cloning -skip_cell_moves -max_utilization $max_utilization

# Legalize
# Only new cells and cells that changed their footprint may move, so every
# other cell is locked for the legalizer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $start $name]} {
    continue
  }
  lassign [dict get $start $name] master x y
  if {[footprint $master] eq [footprint [[$inst getMaster] getName]] && [$inst getLocation] eq [list $x $y]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $::env(ECO_MAX_MOVE)
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
# A net loses its wire where its pins changed or one of its cells moved or
# changed footprint. A threshold swap keeps the pin shapes and the wire.
set moved [dict create]
set resized 0
set swapped 0
dict for {name entry} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  lassign $entry master x y
  set now [[$inst getMaster] getName]
  if {$now ne $master} {
    if {[footprint $now] eq [footprint $master]} {
      incr swapped
    } else {
      incr resized
    }
  }
  if {[footprint $now] ne [footprint $master] || [$inst getLocation] ne [list $x $y]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $start_terms $name]}]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $moved $inst_name]} {
      set changed 1
    }
  }
  if {!$changed && [lsort $pins] ne [dict get $start_terms $name]} {
    set changed 1
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $resized cells resized, $swapped threshold swaps, $rerouted nets to route again"

# Route
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set violations [drc_count $out/drc.rpt]

# Fill and supplies
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Extraction, as the flow's final stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
write_spef $out/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out/6_final.spef
}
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

# Changes against the revision's start
set now [cell_record]
set added {}
set missing {}
set clock_changes {}
dict for {name entry} $now {
  if {![dict exists $base $name]} {
    lappend added $name
  }
}
dict for {name entry} $base {
  if {![dict exists $now $name]} {
    lappend missing $name
  } elseif {[dict exists $clock_cells $name] && [dict get $now $name] ne $entry} {
    lappend clock_changes $name
  }
}
set total_resized 0
dict for {name entry} $base {
  if {[dict exists $now $name] && [footprint [lindex [dict get $now $name] 0]] ne [footprint [lindex $entry 0]]} {
    incr total_resized
  }
}
set not_buffers [lmap name $added {
  expr {[regexp {^(BUF|HB)} [lindex [dict get $now $name] 0]] ? [continue] : $name}
}]
lassign [largest_move $base] move mover
set slvt [slvt_share]
set supply_opens [open_supply_pins]

# Round report
set rows [list \
  [list "setup WNS, SS (ps)" [dict get $before setup_wns_slow] [dict get $after setup_wns_slow]] \
  [list "setup TNS, SS (ps)" [dict get $before setup_tns_slow] [dict get $after setup_tns_slow]] \
  [list "setup WNS, FF (ps)" [dict get $before setup_wns_fast] [dict get $after setup_wns_fast]] \
  [list "hold WNS, SS (ps)" [dict get $before hold_wns_slow] [dict get $after hold_wns_slow]] \
  [list "hold WNS, FF (ps)" [dict get $before hold_wns_fast] [dict get $after hold_wns_fast]] \
  [list "hold TNS, SS + FF (ps)" [expr {[dict get $before hold_tns_slow] + [dict get $before hold_tns_fast]}] \
    [expr {[dict get $after hold_tns_slow] + [dict get $after hold_tns_fast]}]]]
set report [open $out/round.rpt w]
puts $report "$design, round $round"
puts $report "before: parasitics of $::env(ECO_SPEF_SLOW) (SS), $::env(ECO_SPEF_FAST) (FF)"
puts $report "after: the round's own extraction"
puts $report [format "%-26s %10s %10s" "" "before" "after"]
foreach row $rows {
  lassign $row label first second
  puts $report [format "%-26s %10.1f %10.1f" $label $first $second]
}
puts $report ""
puts $report [format "%-26s %s" "SLVT share" [format "%.1f%% (cap %s%%)" $slvt $::env(ECO_SLVT_CAP)]]
puts $report [format "%-26s %s" "cells resized" "$resized this round, $total_resized in all"]
puts $report [format "%-26s %s" "threshold swaps" "$swapped this round"]
puts $report [format "%-26s %s" "buffers added" "[expr {[llength $added] - $added_before}] this round, [llength $added] in all (cap $buffer_cap, $::env(ECO_BUFFER_PCT)% of $base_cells)"]
puts $report [format "%-26s %s" "largest move" [format "%.3f um %s (limit %s um)" $move $mover $::env(ECO_MAX_MOVE)]]
puts $report [format "%-26s %s" "nets routed again" $rerouted]
puts $report [format "%-26s %s" "router violations" $violations]
puts $report [format "%-26s %s" "run time" "[expr {[clock seconds] - $started}] s"]

# Limits of the revision
set faults {}
if {$slvt > $::env(ECO_SLVT_CAP)} {
  lappend faults [format "SLVT share %.1f%% over %s%%" $slvt $::env(ECO_SLVT_CAP)]
}
if {[llength $added] > $buffer_cap} {
  lappend faults "[llength $added] buffers added, over the cap of $buffer_cap"
}
if {[llength $not_buffers]} {
  lappend faults "added cells that are no buffers: [lrange $not_buffers 0 9]"
}
if {[llength $missing]} {
  lappend faults "cells removed: [lrange $missing 0 9]"
}
if {[llength $clock_changes]} {
  lappend faults "clock cells changed: [lrange $clock_changes 0 9]"
}
if {$move > $::env(ECO_MAX_MOVE)} {
  lappend faults [format "%s moved %.3f um" $mover $move]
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
  puts $report "PASS every limit of the round"
}
close $report
puts [exec cat $out/round.rpt]

# Netlist for the equivalence check, without the scan outputs, which the RTL
# ties low. The design is not written again after this.
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells $physical $out/equiv.v

if {[llength $faults]} {
  error "$design round $round breaks [llength $faults] limits"
}
