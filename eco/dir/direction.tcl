# Netlist patch of the loss direction on the routed ingress (revision dir)
#
# The cells below implement direction.patch. Every register drives only QN,
# the complement of its value, which q returns. The new logic taps register
# outputs, and the pin register's inputs for the key, and meets the existing
# logic at two points: the valid that the header decode sees, and the item
# select of the LSE mux in front of the exponent's argument adder.

# Registers by RTL name
set registers [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ {}} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] [$inst getName]
  }
}

proc q {register} {
  global registers
  if {![dict exists $registers $register]} {
    error "patch: no register $register"
  }
  return [patch_pin_net [dict get $registers $register] QN]
}

set cell 0
proc gate {master pins {flavour R}} {
  global cell
  incr cell
  return [patch_cell ${master}_ASAP7_75t_$flavour dir_patch_$cell $pins]
}

# Register of the patch, clocked and stitched below
proc patch_flop {register d {master SDFHx1_ASAP7_75t_R}} {
  set flop [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $register]
  lappend ::patch_cells $register
  set output [patch_net ${register}_QN]
  [$flop findITerm QN] connect $output
  [$flop findITerm D] connect $d
  return $flop
}

proc flop_q {flop} {
  return [[$flop findITerm QN] getNet]
}

# Key, compared on the inputs of the pin register: type 5 in bits 3:0 and
# 0x0D1EC7ED in bits 63:32. The inputs reach the pin register through hold
# buffers and leave it little time at SS, so the compare is built of
# inverting SLVT gates, and each bit is tapped as far ahead of the buffers
# as its hold at FF allows (retap_for_hold below).
proc pin_input {bit} {
  return [patch_pin_net [dict get $::registers "u_parse.data_q\[$bit\]"] D]
}

set key_taps [dict create]
proc group_gate {master bits} {
  global cell key_taps
  set pins [dict create]
  foreach pin {A B C} bit $bits {
    if {$bit ne ""} {
      dict set pins $pin [pin_input $bit]
    }
  }
  set output [gate $master $pins SL]
  foreach pin {A B C} bit $bits {
    if {$bit ne ""} {
      dict set key_taps $bit [[[ord::get_db_block] findInst dir_patch_$cell] findITerm $pin]
    }
  }
  return $output
}

# Ones in groups, low where all match; zeros in groups, high where all match
set ones_n {}
foreach group {{0 2 32} {34 35 37} {38 39 40} {41 42 46} {47 49 50} {51 52 56}} {
  lappend ones_n [group_gate NAND3x1 $group]
}
set ones_last_n [group_gate NAND2x1 {58 59}]
set zeros {}
foreach group {{1 3 33} {36 43 44} {45 48 53} {54 55 57}} {
  lappend zeros [group_gate NOR3x1 $group]
}
foreach group {{60 61} {62 63}} {
  lappend zeros [group_gate NOR2x1 $group]
}
set ones_a [gate NOR3x1 [dict create A [lindex $ones_n 0] B [lindex $ones_n 1] C [lindex $ones_n 2]] SL]
set ones_b [gate NOR3x1 [dict create A [lindex $ones_n 3] B [lindex $ones_n 4] C [lindex $ones_n 5]] SL]
set zeros_a_n [gate NAND3x1 [dict create A [lindex $zeros 0] B [lindex $zeros 1] C [lindex $zeros 2]] SL]
set zeros_b_n [gate NAND3x1 [dict create A [lindex $zeros 3] B [lindex $zeros 4] C [lindex $zeros 5]] SL]
set ones_ab_n [gate NAND2x1 [dict create A $ones_a B $ones_b] SL]
set ones_match [gate NOR2x1 [dict create A $ones_ab_n B $ones_last_n] SL]
set zeros_match [gate NOR2x1 [dict create A $zeros_a_n B $zeros_b_n] SL]
set unkeyed [gate NAND2x1 [dict create A $ones_match B $zeros_match] SL]
set unkeyed_flop [patch_flop u_parse.header_unkeyed_q\$_DFF_P_ $unkeyed SDFHx4_ASAP7_75t_R]
set keyed [flop_q $unkeyed_flop]

# Config barrier, from the scheduler's registers, a cycle late
set receiving_n [gate OR2x2 [dict create A [q u_parse.in_body] B [q u_parse.body_is_row]]]
set idle_a [gate AND5x1 [dict create A [q u_sched.staged\[0\]] B [q u_sched.staged\[1\]] C [q u_sched.staged\[2\]] \
  D [q u_sched.pending\[0\]] E [q u_sched.pending\[1\]]]]
set idle_b [gate AND5x1 [dict create A [q u_sched.pass_valid] B [q u_sched.next_valid] C [q u_sched.occupancy\[0\]] \
  D [q u_sched.occupancy\[1\]] E [q u_sched.occupancy\[2\]]]]
set drain_a [gate AND5x1 [dict create A [q u_sched.drain_count\[0\]] B [q u_sched.drain_count\[1\]] \
  C [q u_sched.drain_count\[2\]] D [q u_sched.drain_count\[3\]] E [q u_sched.drain_count\[4\]]]]
set drain_b [gate AND5x1 [dict create A [q u_sched.drain_count\[5\]] B [q u_sched.drain_count\[6\]] \
  C [q u_sched.drain_count\[7\]] D [q u_sched.drain_count\[8\]] E [q u_sched.drain_count\[9\]]]]
set drain_c [gate AND4x1 [dict create A [q u_sched.drain_count\[10\]] B [q u_sched.row_drain] \
  C [q u_sched.drain_start] D $receiving_n]]
set quiet [gate INVx1 [dict create A [q u_sched.quiet\[4\]]]]
set idle [gate AND3x1 [dict create A $idle_a B $idle_b C $drain_a]]
set clear [gate AND4x1 [dict create A $idle B $drain_b C $drain_c D $quiet]]
set barrier_flop [patch_flop u_parse.barrier_clear_q\$_DFF_P_ $clear SDFHx4_ASAP7_75t_R]
set blocked [flop_q $barrier_flop]
set cleared [gate INVx1 [dict create A $blocked]]

# Hold a keyed header until the barrier has cleared: the decode's valid
# becomes valid_q && !(keyed && !in_body && !barrier), one AO31 on QN nets.
# The AO31 takes the place of the buffer that drove the decode from valid_q,
# which is the cone that the patch replaces. A scan input behind that
# buffer stays on valid_q, so the chain keeps shifting valid_q itself.
set valid_q [q u_parse.valid_q]
set loads {}
set scan_loads {}
set replaced {}
foreach iterm [$valid_q getITerms] {
  if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^BUF} [[$inst getMaster] getName]]} {
    lappend replaced $inst
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        lappend scan_loads $load
      } else {
        lappend loads $load
      }
    }
  } else {
    lappend loads $iterm
  }
}
set seen_n [patch_cell AO31x2_ASAP7_75t_L dir_patch_hold [dict create A1 $keyed A2 [q u_parse.in_body] A3 $blocked B $valid_q]]
foreach iterm $loads {
  patch_move $iterm $seen_n
}
foreach iterm $scan_loads {
  patch_move $iterm $valid_q
}
foreach inst $replaced {
  patch_remove $inst
}

# Direction registers, loaded when a keyed header shows
set valid [gate INVx1 [dict create A $valid_q]]
set shown [gate AND4x1 [dict create A $valid B [q u_parse.in_body] C [q u_parse.ready_q] D [q u_parse.w_ready]]]
set load [gate AND3x1 [dict create A $keyed B $cleared C $shown]]
set hold [gate INVx1 [dict create A $load]]
set reset [gate INVx1 [dict create A [q rst_local_n]]]
set code_low [gate INVx1 [dict create A [q u_parse.data_q\[8\]]]]
set code_high [gate INVx1 [dict create A [q u_parse.data_q\[9\]]]]
set rows_code [gate AND2x2 [dict create A $code_low B [q u_parse.data_q\[9\]]]]
set columns_code [gate AND2x2 [dict create A $code_high B [q u_parse.data_q\[8\]]]]

set flops {}
foreach {register code} [list u_parse.direction_rows\$_DFFE_PP_ $rows_code u_parse.direction_columns\$_DFFE_PP_ $columns_code] {
  set d [patch_net ${register}_D]
  set flop [patch_flop $register $d]
  set value [gate INVx1 [dict create A [flop_q $flop]]]
  set next [gate AO22x1 [dict create A1 $load A2 $code B1 $hold B2 $value]]
  gate AND2x2 [dict create A $next B $reset Y $d]
  lappend flops $flop $value
}
lassign $flops rows_flop rows columns_flop columns

# Item select: columns || (item_kind && !rows), complemented as the QN of
# the item kind's register
set step_q [q u_prob.sequence_step\[0\]]
set select_n [gate OA21x2 [dict create A1 $step_q A2 $rows B [[$columns_flop findITerm QN] getNet]]]
lassign [split_loads $step_q {*u_prob.term_lse*/D}] inside outside
foreach iterm $inside {
  patch_move $iterm $select_n
}
set select [gate INVx4 [dict create A $select_n]]
foreach entry $outside {
  if {[lindex $entry 0] eq "mixed"} {
    set iterm [lindex $entry 1]
    set inst [$iterm getInst]
    if {![regexp {^INV} [[$inst getMaster] getName]]} {
      error "patch: [$inst getName] feeds the LSE select and other logic"
    }
    # An inverter that feeds both keeps the other loads, and the LSE select
    # loads move to the new inverter.
    set output [[$inst findITerm Y] getNet]
    lassign [split_loads $output {*u_prob.term_lse*/D}] moved kept
    foreach load $moved {
      patch_move $load $select
    }
    foreach load $kept {
      if {[lindex $load 0] eq "mixed"} {
        error "patch: [[[lindex $load 1] getInst] getName] feeds the LSE select and other logic"
      }
    }
  }
}

# Places, then scan and clock
patch_seed_places
foreach flop [list $unkeyed_flop $barrier_flop $rows_flop $columns_flop] {
  patch_stitch [$flop getName] [dict get $registers u_parse.valid_q]
}

# Each key bit moves ahead of the buffers before the pin register, one at a
# time, while the hold of the key register through that bit stays at least
# 15 ps at FF. Setup gains the skipped buffers' delay at SS.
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
  puts [format "ECO: key bit %d taps %d buffers ahead of the pin register, hold estimate %.1f ps" $bit $skipped $hold]
}
