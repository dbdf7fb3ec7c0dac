# Synthesis of one level with gatesyn, driven by the variables that tools.mk exports

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
file mkdir $out/reports
set_thread_count $env(SYNTH_THREADS)

# Libraries
# The standard cells come first, so their ps and fF set the units.
read_liberty {*}$env(SYNTH_CELL_LIBS)
if {$env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$env(SYNTH_MACRO_LIBS)
}
read_lef {*}$env(SYNTH_LEFS)

# Cells left out
# Every flop needs a scan twin for the swap after the floorplan (DFFHQN to
# SDFH), so the Q-output, falling-edge and asynchronous flops are barred with
# the latches. Scan flops come with the swap and clock gates from the RTL.
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers
# Registers stay as the RTL writes them, also constant and equal ones, and
# store the true value, so the sign-off RTL check and the equivalence check
# can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set blackboxes {}
foreach module $env(SYNTH_BLACKBOXES) {
  lappend blackboxes -blackbox $module
}
read_rtl -top $top {*}$blackboxes {*}$env(SYNTH_FILES)

# Constraints
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Clock gates from the RTL stay, also one that is always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# Paths between registers are built 5% longer than the SDC's derate makes
# them, as room for what placement and repair lose, and to 95% of the period,
# which keeps about 57 ps of setup for the 910 MHz revision's ECO.
set_layout_estimate -figures {derate 0.05 aim 0.95}

synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/reports/results.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

write_netlist $out/$top.v
