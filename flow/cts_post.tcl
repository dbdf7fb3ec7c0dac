# After the clock tree: SRAM clocks, constraints again, repair
source [file join [file dirname [info script]] flow_util.tcl]
source [file join [file dirname [info script]] stage_report.tcl]

set block [ord::get_db_block]

# Tree cells below a net, by name, so clock gates and registers end a branch
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Height of each net of the tree above the register leaves, and whether it
# carries the clock inverted, from the net the SRAM sat on
proc tree_heights {net inverted heights_name} {
  upvar $heights_name heights
  set height 0
  foreach cell [tree_cells $net] {
    set below [output_net $cell]
    if {$below eq "NULL"} {
      continue
    }
    set flip [expr {$inverted ^ [string match *INV* [[$cell getMaster] getName]]}]
    set height [expr {max($height, [tree_heights $below $flip heights] + 1)}]
  }
  lappend heights [list $net $height $inverted]
  return $height
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# SRAM clocks
# Each SRAM gets a buffer of its own, fed from the nearest upright net two
# stages above the register leaves of its branch, so the SRAM is clocked
# about a stage ahead of the registers that feed it. That pays part of its
# 50 ps hold requirement, where the same clock would take about five delay
# buffers on every input. Only nets driven by tree buffers qualify: a clock
# gate or the port would drive the long wire to the SRAM too slowly. The
# buffer stands halfway between that driver and the SRAM's pin, whose pin
# channel has no rows.
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
foreach entry $::sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set heights {}
  tree_heights $root 0 heights
  set pin_box [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  foreach wanted {2 1 0} {
    foreach candidate $heights {
      lassign $candidate net height inverted
      set driver [net_driver $net]
      if {$height != $wanted || $inverted || $driver eq "NULL" ||
          ![regexp {^BUF} [[$driver getMaster] getName]]} {
        continue
      }
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {![llength $best] || $distance < [lindex $best 1]} {
        set best [list $net $distance $x $y]
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    error "no tree net to clock $inst_name from"
  }
  lassign $best chosen distance driver_x driver_y

  set name "[string map {. _ \\ {} [ _ ] _} $inst_name]_clkbuf"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $chosen
  [$buffer findITerm Y] connect $clock_net
  [$inst findITerm clk] connect $clock_net
  puts "SRAM clock: $inst_name through $name from [$chosen getName] (branch [$root getName])"
}
detailed_placement

# Scan output buffers
# The stitch hangs the last flop of a chain straight on its scan_out port,
# after the flow has buffered the ports, and sign-off wants a buffer at
# every port that switches.
foreach port [get_ports -quiet {scan_out[*]}] {
  set net [[$block findBTerm [get_name $port]] getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && ![regexp {^BUF} [[$driver getMaster] getName]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_name [get_nets -of_objects $port]] \
      -buffer_name scan_out_buffer -net_name scan_out_net
  }
}
detailed_placement

# Constraints again
# Port delays count from the registers' mean clock arrival, which exists
# only now. The clocks are created anew, so they are propagated again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

stage_report 4_cts_before_repair

# Repair with the margins of the settings, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

stage_report 4_cts
write_stage_def 4_cts
