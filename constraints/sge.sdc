# ossett-sge top level: layout constraints, and the body of both revisions' sign-off modes

# The layout reads this file as it is (sdc_mode unset): the functional clock
# with scan_en left free, so shift paths get hold repair as well.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}
set shift [expr {$::sdc_mode eq "shift"}]

# Revision
# The 910 MHz and 1 GHz revisions' files set sdc_revision before they read
# this body. Only the functional period, the setup uncertainty and the chip's
# port budgets differ. At 1 GHz the budgets are the 875 MHz ones scaled with
# the period and rounded up to 5 ps, and the uncertainty is not scaled.
if {![info exists ::sdc_revision]} {
  set ::sdc_revision 875
}
switch -- $::sdc_revision {
  875 {
    set functional_period 1142.8
    set setup_uncertainty 35
    set input_budget 570
    set output_budget 515
    set row_gradient_budget 515
    set drain_budget 455
  }
  910 {
    set functional_period 1098.9
    set setup_uncertainty 33
    set input_budget 550
    set output_budget 495
    set row_gradient_budget 495
    set drain_budget 440
  }
  1000 {
    set functional_period 1000.0
    set setup_uncertainty 35
    set input_budget 500
    set output_budget 455
    set row_gradient_budget 455
    set drain_budget 400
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

# Scan enable
if {$::sdc_mode eq "func"} {
  # Functional mode holds scan_en low, so the scan muxes and the clock gates'
  # test enables are timed in shift mode only.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the port registers.
# Shift mode gives the tester 5 ns each way on every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
set_input_delay {*}$outside -max [expr {$shift ? 5000 : $input_budget}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# West packet stream
set west_inputs [get_ports {w_valid w_data[*]}]
set_input_delay {*}$outside -max [expr {$shift ? 5000 : $input_budget}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {$shift ? 5000 : $output_budget}] [get_ports w_ready]
set_output_delay {*}$outside -min 0 [get_ports w_ready]

# East row-gradient stream and its credits
set row_gradient [get_ports {e_rg_valid e_rg_data[*]}]
set_output_delay {*}$outside -max [expr {$shift ? 5000 : $row_gradient_budget}] $row_gradient
set_output_delay {*}$outside -min 0 $row_gradient
set_input_delay {*}$outside -max [expr {$shift ? 5000 : $row_gradient_budget}] [get_ports e_rg_credit]
set_input_delay {*}$outside -min 0 [get_ports e_rg_credit]

# East drain stream
set drain [get_ports {e_cg_valid e_cg_data[*]}]
set_output_delay {*}$outside -max [expr {$shift ? 5000 : $drain_budget}] $drain
set_output_delay {*}$outside -min 0 $drain

# Scan
# The stitched chains run in func mode too, so their ports keep budgets there.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max [expr {$shift ? 5000 : $input_budget}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {$shift ? 5000 : $output_budget}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

if {$::sdc_mode eq "flow"} {
  # Layout only. scan_en is left free here, so it is timed at the functional
  # period, but it moves only in shift mode, at the 10 ns shift clock. Its paths
  # get eight functional periods of setup (9.1 ns, 8.8 ns at 910 MHz or 8.0 ns at 1 GHz, inside
  # the shift period) and hold stays on the launching edge, so shift hold is
  # still repaired. Proof: sign-off's func mode holds scan_en at 0, and its
  # shift mode (constraints/sge_shift.sdc, constraints/sge_910_shift.sdc) times
  # the same paths at 10 ns. scan_in and scan_out keep the functional period,
  # as in sign-off's func mode.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
