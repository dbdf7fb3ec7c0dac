# Functional ECO on a routed layout: the netlist patch of a revision, new
# cells in free sites, and routing of the touched nets only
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
set start [cell_record]
set start_terms [net_terms]
write_cell_record $start $out/start_cells.tsv
lassign [clock_network] clock_nets clock_cells

# Netlist edits
# The patch file calls these. Every cell and net that it makes, and every
# pin that it moves, is recorded for the report and the routing below.
set ::patch_cells {}
set ::patch_nets {}
set ::patch_moves {}
set ::patch_removed {}
set ::patch_chain_after [dict create]

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc patch_pin_net {inst_name pin} {
  set iterm [[patch_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: no net on $inst_name/$pin"
  }
  return [$iterm getNet]
}

proc patch_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "patch: net $name exists"
  }
  $net setSigType SIGNAL
  lappend ::patch_nets $name
  return $net
}

# Makes a cell with its pins on the given nets, and returns its output net,
# which is made here when the pin list names none for the output
proc patch_cell {master_name name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name exists"
  }
  lappend ::patch_cells $name
  set output NULL
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$mterm getName]
    set iterm [$inst findITerm $pin]
    if {[dict exists $pins $pin]} {
      $iterm connect [dict get $pins $pin]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set net [patch_net ${name}_$pin]
      $iterm connect $net
    } else {
      error "patch: $name/$pin left open"
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$iterm getNet]
    }
  }
  return $output
}

proc patch_move {iterm net} {
  set inst_name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  lappend ::patch_moves [list $inst_name/$pin [[$iterm getNet] getName] [$net getName]]
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $net setDoNotTouch $touch
}

# Removes a cell of a cone that the patch replaces, with its output net
# once nothing else is on it
proc patch_remove {inst} {
  lappend ::patch_removed [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# Register pins that a net reaches through logic, as INSTANCE/PIN
proc reached_registers {net} {
  set reached [dict create]
  set seen [dict create [$net getName] 1]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $reached]
}

# Loads of a net whose logic reaches only register pins that match the
# pattern, and loads that reach others
proc split_loads {net pattern} {
  set inside {}
  set outside {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[sequential $inst]} {
      set targets [list "[$inst getName]/[[$iterm getMTerm] getName]"]
    } else {
      set targets {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend targets {*}[reached_registers [$output getNet]]
        }
      }
    }
    set matching [llength [lsearch -all -glob $targets $pattern]]
    if {$matching == [llength $targets] && $matching > 0} {
      lappend inside $iterm
    } elseif {$matching == 0} {
      lappend outside $iterm
    } else {
      lappend outside [list mixed $iterm]
    }
  }
  return [list $inside $outside]
}

# Scan flop into the nearest chain of the same clock: after the nearest
# flop on a leaf of that clock's tree, taking its clock leaf and scan enable
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    set net [$input getNet]
  }
}

proc patch_stitch {flop_name same_clock_as} {
  set block [ord::get_db_block]
  set flop [patch_inst $flop_name]
  set root [clock_root [patch_pin_net $same_clock_as CLK]]
  lassign [$flop getLocation] x y
  set best NULL
  set best_distance 0
  foreach inst [$block getInsts] {
    if {[$inst getName] in $::patch_cells || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    set next NULL
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      }
    }
    if {$next eq "NULL" || [clock_root [[$inst findITerm CLK] getNet]] ne $root} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_next $next
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "patch: no chain for $flop_name"
  }
  # The rounds before left the clock nets dont_touch, which also bars a new
  # sink, so the leaf is released for the connection alone.
  foreach pin {SI SE CLK} from {QN SE CLK} {
    set net [[$best findITerm $from] getNet]
    set touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$flop findITerm $pin] connect $net
    $net setDoNotTouch $touch
  }
  patch_move $best_next [[$flop findITerm QN] getNet]
  dict set ::patch_chain_after [$best getName] $flop_name
  puts "ECO: $flop_name after [$best getName] on [[[$best findITerm CLK] getNet] getName], before [[$best_next getInst] getName]"
  return [$best getName]
}

# New cells start at the middle of the placed cells that share their nets,
# and the legalizer then takes them to the nearest free sites. Cells that
# share nets only with other new cells wait for those to be placed.
proc patch_seed_places {} {
  set block [ord::get_db_block]
  set waiting $::patch_cells
  while {[llength $waiting]} {
    set left {}
    foreach name $waiting {
      set inst [$block findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
            continue
          }
          lassign [$other_inst getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} {
        lappend left $name
        continue
      }
      set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
      set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    if {[llength $left] == [llength $waiting]} {
      error "patch: [lindex $left 0] shares no net with a placed cell"
    }
    set waiting $left
  }
}

# Free the sites, then edit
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
source $::env(ECO_NETLIST_PATCH)
foreach name $::patch_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "patch: $name not placed by the patch file"
  }
}

# Legalize the new cells, every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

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
puts "ECO: [llength $::patch_cells] cells added, [llength $::patch_moves] pins moved, [llength $rerouted] nets to route"

global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
set violations [drc_count $out/drc.rpt]

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# Extraction and timing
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

# The later timing rounds count buffers and moves against the start with
# the patch's cells in their legal places.
set now [cell_record]
write_cell_record $now $::env(ECO_BASE)

set missing {}
set clock_changes {}
dict for {name entry} $start {
  if {![dict exists $now $name]} {
    lappend missing $name
  } elseif {[dict exists $clock_cells $name] && [dict get $now $name] ne $entry} {
    lappend clock_changes $name
  }
}
set moved_existing 0.0
dict for {name entry} $start {
  if {[dict exists $now $name]} {
    lassign $entry master x y
    lassign [dict get $now $name] master_now x_now y_now
    set distance [expr {(abs($x_now - $x) + abs($y_now - $y)) / double([$block getDbUnitsPerMicron])}]
    set moved_existing [expr {max($moved_existing, $distance)}]
  }
}
set supply_opens [open_supply_pins]

# Patch record
set file [open $out/patch_cells.tsv w]
foreach name $::patch_cells {
  lassign [dict get $now $name] master x y
  set units [$block getDbUnitsPerMicron]
  puts $file [join [list $name $master [format %.3f [expr {$x / double($units)}]] [format %.3f [expr {$y / double($units)}]]] \t]
}
close $file
# Scan chains of the result: the start's list with each new flop after the
# flop that it follows
set file [open $::env(ECO_SCAN_CHAINS)]
set chains [split [string trimright [read $file]] \n]
close $file
set lines {}
set counts {}
foreach line $chains {
  if {[regexp {^chain } $line]} {
    lappend lines $line
    lappend counts [expr {[llength $lines] - 1}]
    continue
  }
  set name [string trim $line]
  lappend lines $line
  while {[dict exists $::patch_chain_after $name]} {
    set name [dict get $::patch_chain_after $name]
    lappend lines "  $name"
  }
}
set file [open $out/scan_chains.txt w]
set index -1
foreach line $lines {
  if {[regexp {^chain (\S+) (\S+) (\S+) \d+$} $line -> chain input output]} {
    set length 0
    for {set next [expr {[lsearch -exact $lines $line] + 1}]} {$next < [llength $lines] && ![regexp {^chain } [lindex $lines $next]]} {incr next} {
      incr length
    }
    set line "chain $chain $input $output $length"
  }
  puts $file $line
}
close $file
set inserted [expr {[llength $lines] - [llength $chains]}]
if {$inserted != [dict size $::patch_chain_after]} {
  error "patch: [dict size $::patch_chain_after] flops stitched, $inserted placed in the chain list"
}

set file [open $out/patch_removed.txt w]
puts $file [join $::patch_removed \n]
close $file
set file [open $out/patch_pins.tsv w]
foreach move $::patch_moves {
  puts $file [join $move \t]
}
close $file
set file [open $out/patch_nets.txt w]
puts $file [join [lsort $rerouted] \n]
close $file

set rows [list \
  [list "setup WNS, SS (ps)" [dict get $before setup_wns_slow] [dict get $after setup_wns_slow]] \
  [list "setup TNS, SS (ps)" [dict get $before setup_tns_slow] [dict get $after setup_tns_slow]] \
  [list "setup WNS, FF (ps)" [dict get $before setup_wns_fast] [dict get $after setup_wns_fast]] \
  [list "hold WNS, SS (ps)" [dict get $before hold_wns_slow] [dict get $after hold_wns_slow]] \
  [list "hold WNS, FF (ps)" [dict get $before hold_wns_fast] [dict get $after hold_wns_fast]] \
  [list "hold TNS, SS + FF (ps)" [expr {[dict get $before hold_tns_slow] + [dict get $before hold_tns_fast]}] \
    [expr {[dict get $after hold_tns_slow] + [dict get $after hold_tns_fast]}]]]
set report [open $out/round.rpt w]
puts $report "$design, round $round: netlist patch [file tail $::env(ECO_NETLIST_PATCH)]"
puts $report "before: parasitics of $::env(ECO_SPEF_SLOW) (SS), $::env(ECO_SPEF_FAST) (FF)"
puts $report "after: the patch's own extraction"
puts $report [format "%-26s %10s %10s" "" "before" "after"]
foreach row $rows {
  lassign $row label first second
  puts $report [format "%-26s %10.1f %10.1f" $label $first $second]
}
puts $report ""
puts $report [format "%-26s %s" "cells added" [format "%d (%.2f%% of %d)" [llength $::patch_cells] \
  [expr {100.0 * [llength $::patch_cells] / [dict size $start]}] [dict size $start]]]
puts $report [format "%-26s %s" "cells removed" [llength $::patch_removed]]
puts $report [format "%-26s %s" "pins moved" [llength $::patch_moves]]
puts $report [format "%-26s %s" "SLVT share" [format "%.1f%% (cap %s%%)" [slvt_share] $::env(ECO_SLVT_CAP)]]
puts $report [format "%-26s %s" "largest move" [format "%.3f um of an existing cell (limit %s um)" $moved_existing $::env(ECO_MAX_MOVE)]]
puts $report [format "%-26s %s" "nets routed again" [llength $rerouted]]
puts $report [format "%-26s %s" "router violations" $violations]
puts $report [format "%-26s %s" "run time" "[expr {[clock seconds] - $started}] s"]

set faults {}
if {[llength $missing] != [llength $::patch_removed]} {
  lappend faults "cells removed outside the patch: [lrange $missing 0 9]"
}
if {[llength $clock_changes]} {
  lappend faults "clock cells changed: [lrange $clock_changes 0 9]"
}
if {$moved_existing > $::env(ECO_MAX_MOVE)} {
  lappend faults [format "an existing cell moved %.3f um" $moved_existing]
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
  puts $report "PASS every limit of the patch"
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
