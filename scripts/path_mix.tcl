# Worst setup paths of one level at SS, written out for scripts/path_mix.py

foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(PATH_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(PATH_TOP)
read_spef $::env(PATH_SPEF)

set ::clock_tree_built 1
set ::sdc_mode func
source $::env(PATH_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format full_clock_expanded -fields {input_pin} -digits 1 \
  -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 > $::env(PATH_OUT)
puts "PATHS written"
