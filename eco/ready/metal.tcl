# Metal-only change of revision ready on the routed ingress of revision key
#
# A raised ready with no beat offered keeps the last owed body beat at full
# rate. The owed term is formed from registers by three spares beside the
# body counter, and w_valid joins it at a spare OAI21 that now drives the
# ready_body register. The w_ready register's AO21 takes that gate's output
# in place of the old ready_body term, so both registers see w_valid at one
# gate and w_ready at two. The old ready_body inverter drives nothing.
#
# The start layout's nets below were matched to the RTL's terms by simulating
# their cones from the registers. The stage's own proof against the RTL is
# what holds them to it.

set block [ord::get_db_block]

# Registers by RTL name
set registers [dict create]
foreach inst [$block getInsts] {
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

proc start_net {name master} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match $master [[$driver getMaster] getName]]} {
    error "metal: net $name is not driven by $master"
  }
  return $net
}

# The two registers and their present inputs
set ready_body_flop [register u_parse.ready_body]
set w_ready_flop [register u_parse.w_ready]
set ready_body_d [$ready_body_flop findITerm D]
set ready_body_old [net_driver [$ready_body_d getNet]]
if {$ready_body_old eq "NULL" || [spare_function [[$ready_body_old getMaster] getName]] ne "INVx1"} {
  error "metal: the ready_body register's input is not an inverter"
}
set ready_body_low [[$ready_body_old findITerm A] getNet]
set w_ready_gate [net_driver [[$w_ready_flop findITerm D] getNet]]
if {$w_ready_gate eq "NULL" || [spare_function [[$w_ready_gate getMaster] getName]] ne "AO21x1"
    || [[$w_ready_gate findITerm B] getNet] ne [$ready_body_d getNet]} {
  error "metal: the w_ready register's input is not an AO21 on the ready_body term"
}

# Terms of the start layout
set reset_high [start_net _23250_ INVx1_*]
set above_next [start_net _23264_ AND3x1_*]
set body_closed [start_net _23265_ OA211x2_*]
set count_zero [start_net _21888_ AND2x2_*]
set firing_last [start_net _23233_ AND5x1_*]
set in_body_low [[[register u_parse.in_body] findITerm QN] getNet]
set ready_body_low_q [[$ready_body_flop findITerm QN] getNet]

# Owed term, low where a beat is owed beyond the one firing
set body_place [list [$ready_body_flop getLocation]]
set count_above [metal_gate NOR3x1 [dict create A $count_zero B $firing_last C $reset_high] $body_place SL]
set body_held [metal_gate NOR3x1 [dict create A $in_body_low B $body_closed C $ready_body_low_q] $body_place SL]
set owed_low [metal_gate NAND3x1 [dict create A $count_above B $body_held C $above_next] $body_place SL]

# The last gate, beside the two registers. Its w_valid pin is joined below,
# once the tap is chosen.
set ready_body_new [metal_gate OAI21x1 [dict create A1 $owed_low B $ready_body_low] \
  [list {*}$body_place [$w_ready_flop getLocation]] SL]
set last_gate [net_driver $ready_body_new]
patch_move $ready_body_d $ready_body_new
patch_move [$w_ready_gate findITerm B] $ready_body_new

# w_valid tap
# The tap starts on the pin register's input and moves ahead of the hold
# buffers, one at a time, while the hold into ready_body stays at least
# 15 ps at FF. The layout's constraints give the west inputs 25 ps more hold
# than sign-off, so sign-off reads about 40 ps.
proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

set valid_tap [$last_gate findITerm A2]
patch_move $valid_tap [[[register u_parse.valid_q] findITerm D] getNet]
set ready_body_pin [get_pins [$ready_body_flop getName]/D]
set path [lindex [find_timing_paths -from [get_ports w_valid] -to $ready_body_pin -path_delay min -corner fast] 0]
set hold [get_property $path slack]
set skipped 0
while {1} {
  set driver [net_driver [$valid_tap getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] || [string match input* [$driver getName]]} {
    break
  }
  set delay [expr {[min_arrival [get_pins [$driver getName]/Y]] - [min_arrival [get_pins [$driver getName]/A]]}]
  if {$hold - $delay < 15.0} {
    break
  }
  patch_move $valid_tap [[$driver findITerm A] getNet]
  set hold [expr {$hold - $delay}]
  incr skipped
}
puts [format "METAL: w_valid taps %d buffers ahead of the pin register, hold estimate %.1f ps" $skipped $hold]
