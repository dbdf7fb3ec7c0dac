# Scan enable tree, after repair
source [file join [file dirname [info script]] flow_util.tcl]

# Walk the buffers below the scan_en port and report the widest net. The
# port itself may only drive the first stage of a tree.
proc fanout_tree {net depth} {
  set widest [list 0 $depth 0]
  set loads 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [fanout_tree [$output getNet] [expr {$depth + 1}]] below deepest count
        if {$below > [lindex $widest 0]} {
          lset widest 0 $below
        }
        if {$deepest > [lindex $widest 1]} {
          lset widest 1 $deepest
        }
        incr buffers [expr {$count + 1}]
      }
    }
  }
  if {$loads > [lindex $widest 0]} {
    lset widest 0 $loads
  }
  lset widest 2 [expr {[lindex $widest 2] + $buffers}]
  return $widest
}

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
lassign [fanout_tree $scan_enable 0] widest depth buffers
puts "Scan enable tree: $buffers buffers, $depth levels, widest net $widest loads"
if {$buffers == 0 || $widest > 64} {
  error "scan_en has no buffer tree (widest net $widest loads)"
}

write_stage_def 3_4_place_resized
