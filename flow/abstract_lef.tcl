# Abstract LEF of a level
# Each signal pin gets a window through the blocks here. Buried in a block,
# the west and east M4 pins were reached by vias from M5, whose stubs broke
# end-of-line spacing between neighbouring pins.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Top routing layer
if {![info exists ::env(VIEW_MAX_LAYER)] || $::env(VIEW_MAX_LAYER) eq ""} {
  error "$design: VIEW_MAX_LAYER is not set, give the level's MAX_ROUTING_LAYER"
}
set top_layer [$tech findLayer $::env(VIEW_MAX_LAYER)]
if {$top_layer eq "NULL" || [$top_layer getType] ne "ROUTING"} {
  error "$design: VIEW_MAX_LAYER $::env(VIEW_MAX_LAYER) is not a routing layer"
}
set top_level [$top_layer getRoutingLevel]

set raw_lef $::env(VIEW_DIR)/$design.merged.lef
write_abstract_lef $raw_lef

set scale 4000
set pin_depth 0.048
set die [$block getDieArea]
set width [expr {[$die xMax] * $scale / [$block getDbUnitsPerMicron]}]
set height [expr {[$die yMax] * $scale / [$block getDbUnitsPerMicron]}]

proc lef_units {value} {
  return [expr {round($value * $::scale)}]
}

proc lef_microns {value} {
  return [string trimright [string trimright [format %.4f [expr {double($value) / $::scale}]] 0] .]
}

# Read the stock abstract: pins by layer and use, obstructions by layer
set file [open $raw_lef]
set lines [split [read $file] \n]
close $file
set kept {}
set section {}
set use SIGNAL
set layer {}
set pin_shapes [dict create]
set obstructions [dict create]
foreach line $lines {
  set words [string map {; {}} [string trim $line]]
  switch -regexp -- $line {
    {^  PIN } {set section pin; set use SIGNAL}
    {^  OBS} {set section obs}
    {^  END } {set section {}}
    {^  END$} {
      if {$section eq "obs"} {
        set section {}
        continue
      }
    }
    {^ +USE } {set use [lindex $words 1]}
    {^ +LAYER } {set layer [lindex $words 1]}
    {^ +RECT } {
      set box [lmap value [lrange $words 1 4] {lef_units $value}]
      if {$section eq "pin"} {
        dict lappend pin_shapes $layer [list $use $box]
      } elseif {$section eq "obs"} {
        dict lappend obstructions $layer $box
      }
    }
  }
  if {$section ne "obs" && ![regexp {^  OBS} $line]} {
    lappend kept $line
  }
}

# Blocked area minus windows, as rectangles from a sweep over y
proc cover {outer holes} {
  lassign $outer left bottom right top
  set edges [list $bottom $top]
  foreach hole $holes {
    lappend edges [expr {max($bottom, min($top, [lindex $hole 1]))}] \
      [expr {max($bottom, min($top, [lindex $hole 3]))}]
  }
  set edges [lsort -integer -unique $edges]
  set open [dict create]
  set rects {}
  foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
    set cuts {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high && $x1 > $left && $x0 < $right} {
        lappend cuts [list [expr {max($x0, $left)}] [expr {min($x1, $right)}]]
      }
    }
    set free {}
    set x $left
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} {
        lappend free "$x $x0"
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend free "$x $right"
    }
    foreach span [dict keys $open] {
      if {$span ni $free} {
        lappend rects [list [lindex $span 0] [dict get $open $span] [lindex $span 1] $low]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $low
      }
    }
  }
  dict for {span start} $open {
    lappend rects [list [lindex $span 0] $start [lindex $span 1] $top]
  }
  return $rects
}

# Routing layers up to the top one are blocked over the whole outline, so
# that the top's wires cross a partition on M7 alone and the chip's wires
# cross the top on none. The stock abstract left gaps between merged shapes,
# which the router above used, and a level rerouted later would not see
# those wires.
set outline [list 0 0 $width $height]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    dict set obstructions [$layer getName] [list $outline]
  }
}

# Power grid above the top routing layer
# These layers are blocked too, but for the level's own supply pin shapes,
# where the chip's power lands (bumps on the top's M9 straps).
set grid_layers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        dict set grid_layers [[$sbox getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $grid_layers $name]} {
    continue
  }
  set supplies {}
  if {[dict exists $pin_shapes $name]} {
    foreach shape [dict get $pin_shapes $name] {
      lassign $shape use box
      if {$use in {POWER GROUND}} {
        lappend supplies $box
      }
    }
  }
  dict set obstructions $name [cover $outline $supplies]
  puts "Abstract $name: power grid, [llength $supplies] supply pin shapes left open"
}

set depth [lef_units $pin_depth]
set zone_reach [lef_units 0.3]
set tech_units [$tech getDbUnitsPerMicron]

proc overlapping {box boxes} {
  lassign $box left bottom right top
  set found {}
  foreach other $boxes {
    lassign $other x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      lappend found $other
    }
  }
  return $found
}

proc clip {box frame} {
  lassign $box x0 y0 x1 y1
  lassign $frame left bottom right top
  return [list [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
}

# Pin windows and their zones, by layer
# A signal pin's window is one spacing wider than the pin on either side and
# reaches one pitch past it, on the outer side too, where the partition's
# shapes stand past its edge. Its zone reaches 0.3 um further along the edge
# and into the partition, and is blocked at the layer's minimum width, so
# that the router keeps the narrow spacing of the partition's own pin wires
# there and not that of wide metal.
set windows [dict create]
set zones [dict create]
dict for {layer shapes} $pin_shapes {
  set tech_layer [$tech findLayer $layer]
  set spacing [expr {[$tech_layer getSpacing] * $scale / $tech_units}]
  foreach shape $shapes {
    lassign $shape use box
    if {$use ne "SIGNAL"} {
      continue
    }
    lassign $box x0 y0 x1 y1
    if {$x0 <= 0} {
      set window [list [expr {$x0 - $depth}] [expr {$y0 - $spacing}] [expr {$x1 + $depth}] [expr {$y1 + $spacing}]]
      set zone [list [expr {$x0 - $depth}] [expr {$y0 - $zone_reach}] [expr {$x1 + $zone_reach}] [expr {$y1 + $zone_reach}]]
    } elseif {$x1 >= $width} {
      set window [list [expr {$x0 - $depth}] [expr {$y0 - $spacing}] [expr {$x1 + $depth}] [expr {$y1 + $spacing}]]
      set zone [list [expr {$x0 - $zone_reach}] [expr {$y0 - $zone_reach}] [expr {$x1 + $depth}] [expr {$y1 + $zone_reach}]]
    } elseif {$y0 <= 0} {
      set window [list [expr {$x0 - $spacing}] [expr {$y0 - $depth}] [expr {$x1 + $spacing}] [expr {$y1 + $depth}]]
      set zone [list [expr {$x0 - $zone_reach}] [expr {$y0 - $depth}] [expr {$x1 + $zone_reach}] [expr {$y1 + $zone_reach}]]
    } elseif {$y1 >= $height} {
      set window [list [expr {$x0 - $spacing}] [expr {$y0 - $depth}] [expr {$x1 + $spacing}] [expr {$y1 + $depth}]]
      set zone [list [expr {$x0 - $zone_reach}] [expr {$y0 - $zone_reach}] [expr {$x1 + $zone_reach}] [expr {$y1 + $depth}]]
    } else {
      error "$design: a pin on $layer lies off the edge at [join [lmap value $box {lef_microns $value}]]"
    }
    dict lappend windows $layer $window
    dict lappend zones $layer $zone
  }
}

# Merged shapes, less the windows
set obs_lines [list "  OBS"]
dict for {layer boxes} $obstructions {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
    lappend obs_lines "    LAYER $layer ;"
    foreach box $boxes {
      lappend obs_lines "      RECT  [join [lmap value $box {lef_microns $value}]] ;"
    }
    continue
  }
  set layer_windows [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set layer_zones [expr {[dict exists $zones $layer] ? [dict get $zones $layer] : {}}]
  set normal {}
  set narrow {}
  foreach box $boxes {
    set near [overlapping $box $layer_zones]
    if {![llength $near]} {
      lappend normal $box
      continue
    }
    lappend normal {*}[cover $box [concat [overlapping $box $layer_windows] $near]]
    foreach zone $near {
      set part [clip $zone $box]
      lappend narrow {*}[cover $part [overlapping $part $layer_windows]]
    }
  }
  lappend obs_lines "    LAYER $layer ;"
  foreach box $normal {
    lappend obs_lines "      RECT  [join [lmap value $box {lef_microns $value}]] ;"
  }
  if {[llength $narrow]} {
    set min_width [expr {[$tech_layer getWidth] * $scale / $tech_units}]
    lappend obs_lines "    LAYER $layer DESIGNRULEWIDTH [lef_microns $min_width] ;"
    foreach box $narrow {
      lappend obs_lines "      RECT  [join [lmap value $box {lef_microns $value}]] ;"
    }
  }
  puts "Abstract $layer: [llength $layer_windows] pin windows, [llength $normal] blocking rectangles,\
    [llength $narrow] of minimum width"
}
lappend obs_lines "  END"

# Obstructions go where the stock abstract had them, before the macro's end
set end [lsearch -regexp $kept "^END $design"]
set file [open $::env(VIEW_DIR)/$design.lef w]
puts $file [join [concat [lrange $kept 0 [expr {$end - 1}]] $obs_lines [lrange $kept $end end]] \n]
close $file
