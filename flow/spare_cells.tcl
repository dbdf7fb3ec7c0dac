# Spare cells on a routed layout (revision spare), sourced by the patch stage
#
# Clusters stand on a grid over the standard-cell area and at the control
# registers that the level's settings name. Each cluster has one tie cell
# that holds every spare input low. Spare outputs stay open, and the spare
# flops hang on the clock leaf of the nearest flop, since a flop with its
# clock tied is an unclocked register.

# The level's clusters, or those that ECO_SPARES names for another outline
if {[info exists ::env(ECO_SPARES)]} {
  source $::env(ECO_SPARES)
} else {
  source [file join [file dirname [info script]] $::env(ECO_DESIGN) spares.tcl]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster contents
# Masters without their threshold suffix; flops keep the layout's RVT.
set spare_kinds [dict create \
  channel {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 AO22x1 SDFHx1} \
  general {INVx2 BUFx2 NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1 AOI21x1 OAI21x1 NAND3x1 NOR3x1 AO22x1 SDFHx1} \
  control {INVx2 INVx2 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AND2x2 OR2x2 XOR2x1 XNOR2x1
    AOI21x1 OAI21x1 AOI22x1 OAI22x1 NAND3x1 NAND3x1 NOR3x1 NOR3x1 AO22x1 SDFHx1} \
  decode {INVx2 INVx2 INVx2 INVx2 BUFx4 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 NAND3x1 NAND3x1 NAND3x1
    NAND3x1 NAND3x1 NOR3x1 NOR3x1 NOR3x1 NOR3x1 NOR3x1 NOR3x1 NOR3x1 OR3x1 OR4x1 AND2x2 XNOR2x1 AO22x1
    SDFHx1 SDFHx1}]

proc spare_master {base flavour} {
  if {[string match SDFH* $base]} {
    set flavour R
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${base}_ASAP7_75t_$flavour"
  }
  return $master
}

# Areas that hold no standard cells: macros with their halo
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {int($spare_macro_halo * $units)}]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Flops of the start layout, for anchors and clock leaves
set start_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
    lappend start_flops $inst
  }
}

proc nearest_clock_leaf {x y} {
  set best NULL
  set best_distance 0
  foreach inst $::start_flops {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# Centres
# Grid points on blocked ground are dropped. An anchored cluster stands at
# the middle of the registers that its pattern names.
set clusters {}
lassign $spare_grid columns rows
if {[info exists spare_region]} {
  lassign [lmap value $spare_region {expr {int($value * $units)}}] x0 y0 x1 y1
} else {
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$x0 + int(($column + 0.5) * ($x1 - $x0) / $columns)}]
    set y [expr {$y0 + int(($row + 0.5) * ($y1 - $y0) / $rows)}]
    if {![spare_blocked $x $y]} {
      lappend clusters [list grid_${row}_$column $x $y general $spare_flavour]
    }
  }
}
foreach anchor $spare_anchors {
  lassign $anchor name patterns kind flavour
  set xs {}
  set ys {}
  foreach inst $start_flops {
    foreach pattern $patterns {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        break
      }
    }
  }
  if {![llength $xs]} {
    error "spares: anchor $name matches no register"
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  lappend clusters [list $name $x $y $kind $flavour]
}

# Cells
# Each starts at its cluster's centre; the legalizer takes them to the
# nearest free sites with every existing cell locked.
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set ::spare_clusters {}
foreach cluster $clusters {
  lassign $cluster name x y kind flavour
  set prefix spare_$name
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  lappend ::patch_cells ${prefix}_tie
  set low [patch_net ${prefix}_low]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set index 0
  foreach base [dict get $spare_kinds $kind] {
    set master [spare_master $base $flavour]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    incr index
    lappend ::patch_cells [$inst getName]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set iterm [$inst findITerm [$mterm getName]]
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        set leaf [nearest_clock_leaf $x $y]
        set touch [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        $iterm connect $leaf
        $leaf setDoNotTouch $touch
      } else {
        $iterm connect $low
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  lappend ::spare_clusters [list $name $kind $flavour [um $x] [um $y] $index]
  puts [format "spares: %-24s %-8s %-2s at %7.2f %7.2f, %d cells" $name $kind $flavour [um $x] [um $y] $index]
}
puts "spares: [llength $clusters] clusters, [llength $::patch_cells] cells with the tie cells"
