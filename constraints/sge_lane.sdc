# Lane partition: layout constraints, and the body of both revisions' sign-off modes

# The layout reads this file as it is (sdc_mode unset): the functional clock
# with scan_en left free, so shift paths get hold repair as well.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set shift [expr {$::sdc_mode eq "shift"}]

# Revision
# The 910 MHz and 1 GHz revisions' files set sdc_revision before they read
# this body. Only the functional period and the setup uncertainty differ.
if {![info exists ::sdc_revision]} {
  set ::sdc_revision 875
}
switch -- $::sdc_revision {
  875 {
    set functional_period 1142.8
    set setup_uncertainty 35
  }
  910 {
    set functional_period 1098.9
    set setup_uncertainty 33
  }
  1000 {
    set functional_period 1000.0
    set setup_uncertainty 35
  }
  default {
    error "no constraints for revision $::sdc_revision"
  }
}

# Clock
set period [expr {$shift ? 10000.0 : $functional_period}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM Liberty is typical only, so the macros take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

# Scan enable
if {$::sdc_mode eq "func"} {
  # Functional mode holds scan_en low, so the scan muxes and the clock gates'
  # test enables are timed in shift mode only.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# Partition views are written with sdc_views set: the timing model would
# count the clock port's driver into every arc.
if {![info exists ::sdc_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers. A
# pin-to-flop or flop-to-pin segment inside a partition gets at most 40% of
# the period and the channel, skew and OCV 20%, so every port has 60% of the
# period outside it (685.7 ps in func at 875 MHz, 659.3 ps at 910 MHz, 600 ps at
# 1 GHz, and 6 ns in shift).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set external [expr {0.6 * $period}]

# Reset
set_input_delay {*}$outside -max $external [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Ingress to lane
set from_ingress [get_ports {row_* blk_* coef_*}]
set_input_delay {*}$outside -max $external $from_ingress
set_input_delay {*}$outside -min 0 $from_ingress

# Lane to ingress
set to_ingress [get_ports {part_valid part_data[*]}]
set_output_delay {*}$outside -max $external $to_ingress
set_output_delay {*}$outside -min 0 $to_ingress

# Lane to egress
set to_egress [get_ports {rg_valid rg_data[*] cg_valid cg_data[*]}]
set_output_delay {*}$outside -max $external $to_egress
set_output_delay {*}$outside -min 0 $to_egress

# Scan
# The stitched chains run in func mode too, so their ports keep budgets there.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $external $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $external [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {$::sdc_mode eq "flow"} {
  # Layout only. scan_en is left free here, so it is timed at the functional
  # period, but it moves only in shift mode, at the 10 ns shift clock, and it
  # also reaches the clock gates, which sit a branch early on the tree. Its
  # paths get eight functional periods of setup (9.1 ns, 8.8 ns at 910 MHz or 8.0 ns at 1 GHz,
  # inside the shift period) and hold stays on the launching edge, so shift
  # hold is still repaired. Proof: sign-off's func mode holds scan_en at 0,
  # and its shift mode (constraints/sge_lane_shift.sdc,
  # constraints/sge_lane_910_shift.sdc) times the same paths at 10 ns. scan_in
  # and scan_out keep the functional period, as in sign-off's func mode.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
