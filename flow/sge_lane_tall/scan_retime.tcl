# Scan stage of the tall lane
# The chains are stitched as released, then each chain gets a retiming flop
# beside the lane's scan pins at both ends. Lanes 0 and 1 sit up to 266 um
# from the top's scan ports, and the port budgets of the func mode leave no
# room for the wire from a chain end deep in the lane as well. The flops
# are on the shift path alone: D and SI both take the chain, so they shift
# in either mode, and their outputs feed only SI pins and scan_out.
source [file join [file dirname [info script]] .. scan_stitch.tcl]

set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set clock_net [[$block findBTerm clk] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
if {$master eq "NULL" || $clock_net eq "NULL" || $enable_net eq "NULL"} {
  error "scan retiming: no SDFHx1 master, clk net or scan_en net"
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One flop between a net and the loads it hands over
proc retime_flop {name input location master clock_net enable_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {D SI} {
    [$inst findITerm $pin] connect $input
  }
  [$inst findITerm SE] connect $enable_net
  [$inst findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$inst findITerm QN] connect $output
  lassign $location x y
  $inst setLocation $x [expr {$y + [dbu 0.27]}]
  $inst setPlacementStatus PLACED
  return [list $inst $output]
}

# Chain list as the stitch wrote it
set order [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains {}
foreach line [split [string trimright [read $order] \n] \n] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain port_in port_out length]} {
    lappend chains [list $chain $port_in $port_out {}]
  } else {
    lset chains end 3 [concat [lindex $chains end 3] [list [string trim $line]]]
  }
}
close $order

# Retiming flops at both ends of every chain
set order [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach entry $chains {
  lassign $entry chain port_in port_out members
  set scan_in [$block findBTerm $port_in]
  set scan_out [$block findBTerm $port_out]

  # Input end: the port's net now feeds the flop alone
  set first_net [$scan_in getNet]
  lassign [retime_flop scan_retime_in_$chain $first_net [pin_centre $scan_in] $master $clock_net $enable_net] in_flop in_net
  foreach iterm [$first_net getITerms] {
    if {[$iterm getInst] ne $in_flop} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }

  # Output end: the chain's last QN feeds the flop, which drives the port
  set last_net [$scan_out getNet]
  $scan_out disconnect
  lassign [retime_flop scan_retime_out_$chain $last_net [pin_centre $scan_out] $master $clock_net $enable_net] out_flop out_net
  $scan_out connect $out_net

  set members [concat [list [$in_flop getName]] $members [list [$out_flop getName]]]
  puts $order "chain $chain $port_in $port_out [llength $members]"
  foreach member $members {
    puts $order "  $member"
  }
  puts "Scan chain $chain: retiming flops beside $port_in and $port_out, [llength $members] flops"
}
close $order

check_setup
write_stage_def 3_3_place_gp
