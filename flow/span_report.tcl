# Spans of a placed top or ingress: both ends, their distance and the worst setup slack at SS
foreach library $::env(SPAN_LIBS) {
  read_liberty $library
}
read_db $::env(SPAN_ODB)
set block [ord::get_db_block]
set mode $::env(SPAN_MODE)

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The top's clock port drives the partitions and registers directly until
# the tree is built, and tree buffers after it.
set tree 0
set clock_port [$block findBTerm clk]
if {$clock_port ne "NULL" && [$clock_port getNet] ne "NULL"} {
  foreach iterm [[$clock_port getNet] getITerms] {
    if {[regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree 1
    }
  }
}

# Constraints and placement parasitics
# After the tree the SDC is read again once the wires are estimated, so the
# port budgets count from the registers' mean arrival, as in the layout.
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(SPAN_SDC)
if {$tree} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$tree} {
  read_sdc $::env(SPAN_SDC)
  set_propagated_clock [all_clocks]
}

# Ends are named as a port or as instance/pin, with instance names as the
# database holds them.
proc end_point {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "no port $name"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    return [list [sta::db_to_sta_pin $bterm] [um $x] [um $y] port]
  }
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [sta::db_to_sta_pin $iterm] [um $x] [um $y] pin]
}

proc readable {name} {
  return [string map {\\ {}} $name]
}

# Registers by their RTL names, as synthesis left them (name$_DFF_P_ and
# the like)
set registers {}
foreach inst [$block getInsts] {
  set rtl_name [lindex [split [readable [$inst getName]] \$] 0]
  dict lappend registers $rtl_name $inst
}

proc register_inst {rtl_name} {
  set found {}
  if {[dict exists $::registers $rtl_name]} {
    set found [dict get $::registers $rtl_name]
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc register_output {rtl_name} {
  set inst [register_inst $rtl_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  error "$rtl_name drives nothing"
}

proc register_data {rtl_name} {
  return "[[register_inst $rtl_name] getName]/D"
}

# One driver and load: places, Manhattan length and the worst setup slack
# through both. A driver that is a pin is passed through, since its path
# starts at the register or clock pin behind it.
set missing {}
proc measure {driver load} {
  lassign [end_point $driver] driver_pin driver_x driver_y driver_kind
  lassign [end_point $load] load_pin load_x load_y
  set from [expr {$driver_kind eq "port" ? "-from" : "-through"}]
  set paths [find_timing_paths $from $driver_pin -to $load_pin -path_delay max]
  if {[llength $paths]} {
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
  } else {
    set slack ""
    lappend ::missing "[readable $driver] -> [readable $load]"
  }
  set length [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]
  return [list $driver_x $driver_y $load_x $load_y $length $slack]
}

# Table rows
set lines {}
set row_format "%-40s %-16s %-15s %-15s %7s %8s %9s"
proc span_heading {title} {
  lappend ::lines "" $title
  lappend ::lines [format $::row_format span "worst bit" "driver at" "load at" \
    length longest "setup SS"]
}

proc coordinates {x y} {
  return [format "(%.1f, %.1f)" $x $y]
}

proc slack_text {slack} {
  if {$slack eq ""} {
    return "no path"
  }
  return [format %+.1f $slack]
}

proc span_row {label driver load} {
  lassign [measure $driver $load] driver_x driver_y load_x load_y length slack
  lappend ::lines [format $::row_format $label "" [coordinates $driver_x $driver_y] \
    [coordinates $load_x $load_y] [format %.1f $length] [format %.1f $length] [slack_text $slack]]
}

# A bus is given by the worst slack of its bits, with that bit's ends and
# length, and the longest span of any bit.
proc bus_row {label pairs} {
  set worst {}
  set longest 0.0
  foreach {bit driver load} $pairs {
    set measured [measure $driver $load]
    set length [lindex $measured 4]
    set slack [lindex $measured 5]
    set longest [expr {max($longest, $length)}]
    set worst_slack [lindex $worst 6]
    if {![llength $worst] || ($slack ne "" && ($worst_slack eq "" || $slack < $worst_slack))} {
      set worst [concat [list $bit] $measured]
    }
  }
  lassign $worst bit driver_x driver_y load_x load_y length slack
  lappend ::lines [format $::row_format $label $bit [coordinates $driver_x $driver_y] \
    [coordinates $load_x $load_y] [format %.1f $length] [format %.1f $longest] [slack_text $slack]]
}

# Bits of a pin or bus on an instance, in index order
proc pin_bits {inst_name bus} {
  set bits {}
  foreach iterm [[[ord::get_db_block] findInst $inst_name] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq $bus || [string match "$bus\\\[*\\\]" $pin]} {
      lappend bits $pin
    }
  }
  return [lsort -dictionary $bits]
}

set stage [expr {$tree ? "clock tree propagated" : "ideal clock"}]
lappend lines "Spans of $::env(SPAN_ODB)"
lappend lines "Setup at SS on placement parasitics, $stage, constraints $::env(SPAN_SDC)."
lappend lines "Places in um, slack in ps."

if {$mode eq "top"} {
  # Scan ports of the lanes
  # The top's scan_in[6 + 4k + j] and scan_out[6 + 4k + j] serve chain j of
  # lane k. The ports stand on the south edge, and the lanes' scan pins at
  # their south-west corners.
  span_heading "Scan ports of the lanes"
  foreach lane {0 1 2 3} {
    foreach chain {0 1 2 3} {
      set port [expr {6 + 4 * $lane + $chain}]
      set pin "u_lane$lane/scan_in\[$chain\]"
      span_row "scan_in\[$port\] -> $pin" "scan_in\[$port\]" $pin
    }
    foreach chain {0 1 2 3} {
      set port [expr {6 + 4 * $lane + $chain}]
      set pin "u_lane$lane/scan_out\[$chain\]"
      span_row "$pin -> scan_out\[$port\]" $pin "scan_out\[$port\]"
    }
  }

  # Coefficients and shared controls
  # Broadcast from the middle of the ingress's east side to every lane,
  # here to the nearest and the farthest in y, and the partials back.
  span_heading "Coefficients and shared controls, ingress east middle to lanes 0 and 3"
  foreach lane {0 3} {
    foreach bus {coef_valid coef_data row_valid row_first row_last row_phase_a row_phase_b
                 row_swap row_drain row_width blk_valid blk_addr} {
      set pairs {}
      foreach pin [pin_bits u_lane$lane $bus] {
        lappend pairs $pin u_ingress/$pin u_lane$lane/$pin
      }
      bus_row "u_ingress/$bus -> u_lane$lane" $pairs
    }
    span_row "u_lane$lane/part_valid -> u_ingress" u_lane$lane/part_valid "u_ingress/part_valid\[$lane\]"
    set pairs {}
    foreach pin [pin_bits u_lane$lane part_data] {
      regexp {\[(\d+)\]} $pin -> bit
      set ingress_pin "part_data\[[expr {32 * $lane + $bit}]\]"
      lappend pairs $ingress_pin u_lane$lane/$pin u_ingress/$ingress_pin
    }
    bus_row "u_lane$lane/part_data -> u_ingress" $pairs
  }

  # Egress valid gather and credits
  span_heading "Egress valid gather and credits"
  foreach lane {0 1 2 3} {
    foreach side {rg cg} {
      set register u_egress.${side}_valid_q
      span_row "u_lane$lane/${side}_valid -> $register" u_lane$lane/${side}_valid [register_data $register]
    }
  }
  span_row "e_rg_credit -> u_egress.credit_q" e_rg_credit [register_data u_egress.credit_q]
  span_row "u_egress.crd_valid -> credit_pipe\[0\]" [register_output u_egress.crd_valid] \
    [register_data "credit_pipe\[0\]"]
  foreach step {0 1} {
    set next [expr {$step + 1}]
    span_row "credit_pipe\[$step\] -> credit_pipe\[$next\]" [register_output "credit_pipe\[$step\]"] \
      [register_data "credit_pipe\[$next\]"]
  }
  span_row "credit_pipe\[2\] -> u_ingress/crd_valid" [register_output "credit_pipe\[2\]"] u_ingress/crd_valid

  # Clock
  # Before the tree only the distance from the port means anything.
  lappend lines "" "Clock from the clk port"
  lappend lines [format "%-40s %-15s %-15s %7s %11s" sink "port at" "pin at" length "arrival SS"]
  lassign [end_point clk] clock_pin clock_x clock_y
  foreach partition {u_ingress u_lane0 u_lane1 u_lane2 u_lane3} {
    lassign [end_point $partition/clk] pin pin_x pin_y
    set length [expr {abs($pin_x - $clock_x) + abs($pin_y - $clock_y)}]
    set arrival "before CTS"
    if {$tree} {
      sta::with_output_to_variable text { report_arrival -digits 1 $pin }
      if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no clock arrival at $partition/clk"
      }
      set arrival [format %.1f $late]
    }
    lappend lines [format "%-40s %-15s %-15s %7.1f %11s" $partition/clk [coordinates $clock_x $clock_y] \
      [coordinates $pin_x $pin_y] $length $arrival]
  }
} elseif {$mode eq "ingress"} {
  # Row elements and block words by lane
  # Each leaves from its pin register (u_stage.row_elem, u_block.blk_data)
  # to the east pins level with its lane.
  span_heading "Row element and block word of each lane, pin registers to east pins"
  foreach lane {0 1 2 3} {
    set pairs {}
    for {set bit [expr {16 * $lane}]} {$bit < 16 * ($lane + 1)} {incr bit} {
      set port "row_elem\[$bit\]"
      lappend pairs $port [register_output u_stage.$port] $port
    }
    bus_row "lane $lane row_elem\[[expr {16 * $lane + 15}]:[expr {16 * $lane}]\]" $pairs
    set pairs {}
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
      set port "blk_data\[$bit\]"
      lappend pairs $port [register_output u_block.$port] $port
    }
    bus_row "lane $lane blk_data\[[expr {64 * $lane + 63}]:[expr {64 * $lane}]\]" $pairs
  }
} else {
  error "SPAN_MODE is top or ingress, not $mode"
}

# Report
# A span without a timing path is listed and fails the run, since its
# names or constraints are wrong.
set report [open $::env(SPAN_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $missing]} {
  error "no setup path for [llength $missing] spans: [join [lrange $missing 0 4] {, }]"
}
