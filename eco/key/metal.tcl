# Metal-only change of revision key on the routed ingress of revision spare
#
# The high half of the direction key, 0x64C0DE64 in bits 95:64, is compared
# on the inputs of the pin register by spare gates, as revision dir compares
# the low half, and joins the key register's input through a spare NAND3 in
# place of dir's final NAND2. That gate keeps its wires to the low half's
# match terms and drives nothing.

set key_high 0x64C0DE64

# Registers by RTL name
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "metal: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_input {bit} {
  return [[[register "u_parse.data_q\[$bit\]"] findITerm D] getNet]
}

# Low half's match terms, at the inputs of dir's final gate
set unkeyed_flop [register u_parse.header_unkeyed_q]
set unkeyed_d [$unkeyed_flop findITerm D]
set low_final [net_driver [$unkeyed_d getNet]]
if {$low_final eq "NULL" || [spare_function [[$low_final getMaster] getName]] ne "NAND2x1"} {
  error "metal: the key register's input is not driven by dir's NAND2"
}
set ones_match [[$low_final findITerm A] getNet]
set zeros_match [[$low_final findITerm B] getNet]

# Bits of the high half by value, in pin order
set ones {}
set zeros {}
for {set bit 0} {$bit < 32} {incr bit} {
  if {($key_high >> $bit) & 1} {
    lappend ones [expr {64 + $bit}]
  } else {
    lappend zeros [expr {64 + $bit}]
  }
}

# First level: ones in groups, low where all match; zeros in groups, high
# where all match
set key_taps [dict create]
proc group_gate {function bits} {
  set pins [dict create]
  foreach pin {A B C} bit $bits {
    if {$bit ne ""} {
      dict set pins $pin [pin_input $bit]
    }
  }
  set output [metal_gate $function $pins {} SL]
  set gate [net_driver $output]
  foreach pin {A B C} bit $bits {
    if {$bit ne ""} {
      dict set ::key_taps $bit [$gate findITerm $pin]
    }
  }
  return $output
}

set ones_n {}
foreach {first second third} [lrange $ones 0 11] {
  lappend ones_n [group_gate NAND3x1 [list $first $second $third]]
}
set ones_last_n [group_gate NAND2x1 [lrange $ones 12 13]]
set zeros_high {}
foreach {first second third} $zeros {
  lappend zeros_high [group_gate NOR3x1 [list $first $second $third]]
}

# Second and third levels, all terms low where the half matches
set ones_a [metal_gate NOR3x1 [dict create A [lindex $ones_n 0] B [lindex $ones_n 1] C [lindex $ones_n 2]] {} SL]
set ones_b [metal_gate NOR2x1 [dict create A [lindex $ones_n 3] B $ones_last_n]]
set ones_ab_n [metal_gate NAND2x1 [dict create A $ones_a B $ones_b]]
set zeros_a_n [metal_gate NAND3x1 [dict create A [lindex $zeros_high 0] B [lindex $zeros_high 1] C [lindex $zeros_high 2]] {} SL]
set zeros_b_n [metal_gate NAND3x1 [dict create A [lindex $zeros_high 3] B [lindex $zeros_high 4] C [lindex $zeros_high 5]] {} SL]

# High half's match, and the key register's new input
set key_place [list [$unkeyed_flop getLocation]]
set high_match [metal_gate NOR3x1 [dict create A $ones_ab_n B $zeros_a_n C $zeros_b_n] $key_place SL]
set unkeyed [metal_gate NAND3x1 [dict create A $ones_match B $zeros_match C $high_match] $key_place SL]
patch_move $unkeyed_d $unkeyed

# The low half's taps are revision dir's first-level gates on each bit's
# buffer chain from the port to the pin register.
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit > 3 && $bit < 32} {
    continue
  }
  set net [[ord::get_db_block] findNet "w_data\[$bit\]"]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match dir_patch_* [$inst getName]]} {
        dict set key_taps $bit $iterm
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  if {![dict exists $key_taps $bit]} {
    error "metal: no tap of revision dir's key compare on w_data\[$bit\]"
  }
}

# Each tap moves ahead of the hold buffers before the pin register, one
# buffer at a time, while the hold of the key register through that bit
# stays at least 15 ps at FF. Setup gains the skipped buffers' delay at SS.
proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

set key_d [get_pins [$unkeyed_flop getName]/D]
dict for {bit iterm} $key_taps {
  set path [lindex [find_timing_paths -from [get_ports w_data\[$bit\]] -to $key_d -path_delay min -corner fast] 0]
  set hold [get_property $path slack]
  set skipped 0
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set delay [expr {[min_arrival [get_pins [$driver getName]/Y]] - [min_arrival [get_pins [$driver getName]/A]]}]
    if {$hold - $delay < 15.0} {
      break
    }
    patch_move $iterm [[$driver findITerm A] getNet]
    set hold [expr {$hold - $delay}]
    incr skipped
  }
  puts [format "METAL: key bit %d taps %d buffers ahead of the pin register, hold estimate %.1f ps" $bit $skipped $hold]
}
