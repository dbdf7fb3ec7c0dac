# Top grid off the partitions
# The core grid's M5 and M6 straps would run on over a partition, and where
# one ended under an M7 strap, the core and partition grids both dropped vias
# there, which broke the V6 cut spacing. The straps are cut back to 0.3 um
# outside every partition, and the vias below M7 left inside one or, for M6
# to M7 vias, within 0.1 um of it are removed, except those of the
# partition grid on its M6 pins.
source [file join [file dirname [info script]] flow_util.tcl]

set block [ord::get_db_block]
set halo [dbu 0.3]
set reach [dbu 0.1]
set fences {}
set edges {}
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend fences [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  lappend edges [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "M6"} {
        lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}

proc inside {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
      return 1
    }
  }
  return 0
}

proc overlaps {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

set cut 0
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      if {![overlaps $x0 $y0 $x1 $y1 $fences]} {
        continue
      }

      # Vias inside a partition, and M6 to M7 vias within 0.1 um of one, but
      # for the partition grid's. Such a via, where its M6 strap was cut
      # back, keeps its M6 enclosure within spacing of the partition's
      # blocked M6.
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set lower [expr {$bottom in {M1 M2 M3 M4 M5} && [inside $x0 $y0 $x1 $y1 $fences]}]
        set upper [expr {$bottom eq "M6" && [overlaps $x0 $y0 $x1 $y1 $edges] && ![overlaps $x0 $y0 $x1 $y1 $pins]}]
        if {$lower || $upper} {
          odb::dbSBox_destroy $sbox
          incr removed
        }
        continue
      }

      # M5 and M6 straps, cut at each partition's fence
      set layer [$sbox getTechLayer]
      if {[$layer getName] ni {M5 M6}} {
        continue
      }
      set vertical [expr {$y1 - $y0 > $x1 - $x0}]
      set spans [list [expr {$vertical ? [list $y0 $y1] : [list $x0 $x1]}]]
      foreach fence $fences {
        lassign $fence left bottom right top
        if {$vertical ? ($x0 >= $right || $x1 <= $left) : ($y0 >= $top || $y1 <= $bottom)} {
          continue
        }
        lassign [expr {$vertical ? [list $bottom $top] : [list $left $right]}] low high
        set kept {}
        foreach span $spans {
          lassign $span from to
          if {$to <= $low || $from >= $high} {
            lappend kept $span
            continue
          }
          if {$from < $low} {
            lappend kept [list $from $low]
          }
          if {$to > $high} {
            lappend kept [list $high $to]
          }
        }
        set spans $kept
      }
      set shape [$sbox getWireShapeType]
      odb::dbSBox_destroy $sbox
      incr cut
      foreach span $spans {
        lassign $span from to
        if {$to - $from < $halo} {
          continue
        }
        if {$vertical} {
          odb::dbSBox_create $swire $layer $x0 $from $x1 $to $shape
        } else {
          odb::dbSBox_create $swire $layer $from $y0 $to $y1 $shape
        }
      }
    }
  }
}
puts "Top grid: [llength $pins] partition M6 pin shapes, first [lindex $pins 0]"
puts "Top grid: $cut straps cut back from the partitions, $removed vias removed in and around them"

source [file join [file dirname [info script]] pdn_check.tcl]
