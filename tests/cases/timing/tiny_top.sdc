# Two-level test design: the project's periods, uncertainties and chip budgets
if {![info exists ::sdc_revision]} {
  set ::sdc_revision 875
}
set fast [expr {$::sdc_revision == 910}]
set shift [expr {$::sdc_mode eq "shift"}]
set period [expr {$shift ? 10000.0 : $fast ? 1098.9 : 1142.8}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup [expr {$fast ? 33 : 35}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk -max [expr {$shift ? 5000 : $fast ? 550 : 570}] [get_ports d]
set_input_delay -clock clk -min 0 [get_ports d]
set_output_delay -clock clk -max [expr {$shift ? 5000 : $fast ? 495 : 515}] [get_ports q]
set_output_delay -clock clk -min 0 [get_ports q]
