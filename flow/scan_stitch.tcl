# Scan chains, stitched by location after global placement
source [file join [file dirname [info script]] flow_util.tcl]

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

# Scan flops of this level, with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                              [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops for $chain_count chains"
}

# Order
# The flops are cut into vertical slices of equal count, west to east, one
# chain a slice. Within a slice the chain runs north through the even bands
# of 10 rows and back south through the odd ones, so it starts and ends at
# the south edge, where the scan ports are.
set band 2.7
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last [expr {($chain + 1) * $total / $chain_count - 1}]
  set keyed {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop inst x y
    set row [expr {int($y / $band)}]
    if {$row % 2} {
      lappend keyed [list $inst 1 [expr {-$row}] [expr {-$x}]]
    } else {
      lappend keyed [list $inst 0 $row $x]
    }
  }
  lappend chains [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]]
}

# Drivers left on a port net once the port moves off it
proc remove_dangling {net} {
  set block [ord::get_db_block]
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
  odb::dbNet_destroy $net
}

# Stitch
# scan_in[i] feeds the first SI of chain i, each QN the next SI, and the
# last QN drives scan_out[i] in place of the tie that the RTL left there.
set order_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_in\[$chain\] or scan_out\[$chain\] is missing"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set members [lindex $chains $chain]
  puts $order_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach member $members {
    set inst [lindex $member 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order_file "  [$inst getName]"
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL"} {
    remove_dangling $old
  }
  puts "Scan chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $order_file

# Constraints over the stitched netlist
check_setup

write_stage_def 3_3_place_gp
