# Netlist of a placed layout for the equivalence check, without the scan outputs

foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# The RTL ties the scan outputs low and the layout drives them from the
# chains, so they are left out of the comparison.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog $::env(NETLIST_OUT)
