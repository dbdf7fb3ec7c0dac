# Before the clock tree
source [file join [file dirname [info script]] flow_util.tcl]

# Clock wires as routed on M5. The platform's estimate (51 ohm/um) is
# nearly three times M5's and overbuilds the tree.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put every SRAM on one macro tree of its own, far
# from the registers that talk to it. Their clock pins are taken off here
# and hung on the register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/clk is not connected"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clocks]"
