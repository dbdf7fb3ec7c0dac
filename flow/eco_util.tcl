# Procedures of the timing ECO rounds
source [file join [file dirname [info script]] stage_report.tcl]

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]}]
}

proc fill_cell {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [$master isFiller]}]
}

# Cell name without its threshold suffix, so a threshold swap keeps the footprint
proc footprint {master_name} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master_name {} base
  return $base
}

# Every cell but fill: name, master and lower left corner in database units
proc cell_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[fill_cell $master]} {
      continue
    }
    dict set record [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $record
}

proc write_cell_record {record file_name} {
  set file [open $file_name w]
  dict for {name entry} $record {
    puts $file [join [list $name {*}$entry] \t]
  }
  close $file
}

proc read_cell_record {file_name} {
  set record [dict create]
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name master x y
    dict set record $name [list $master $x $y]
  }
  close $file
  return $record
}

# Pins of each signal net, to find the nets whose wires an edit broke
proc net_terms {} {
  set terms [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets of the clock network and the cells that drive them: every net that the
# tree marked as clock, and every net on a register or SRAM clock pin
proc clock_network {} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  foreach pin [all_registers -clock_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  set cells [dict create]
  dict for {name net} $nets {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      dict set cells [$driver getName] $driver
    }
  }
  return [list $nets $cells]
}

# Setup and hold at both corners, in ps
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    dict set figures setup_wns_$corner [worst_path_slack max $corner]
    dict set figures setup_tns_$corner [total_negative_slack max $corner]
    dict set figures hold_wns_$corner [worst_path_slack min $corner]
    dict set figures hold_tns_$corner [total_negative_slack min $corner]
  }
  return $figures
}

# Standard cells by threshold, as the stage reports count them
proc slvt_share {} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && ![fill_cell [$inst getMaster]]} {
      dict incr counts $flavour
    }
  }
  set standard [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  return [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]
}

# Largest distance, in um, between the cells of a record and where they stand now
proc largest_move {record} {
  set block [ord::get_db_block]
  set largest 0
  set mover {}
  dict for {name entry} $record {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
    if {$distance > $largest} {
      set largest $distance
      set mover $name
    }
  }
  return [list [um $largest] $mover]
}

# Cell area over core area, in percent, fill left out
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![fill_cell $master]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc open_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  return $open
}

# Violations in the router's report
proc drc_count {report} {
  if {![file exists $report]} {
    error "no router report $report"
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}
