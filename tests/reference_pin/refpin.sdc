# One clock behind a built tree, with output budgets against the clock
# arrival at the reference register

if {![info exists ::far_budget]} {
  set ::far_budget 600
}

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Clock tree wires
# Without parasitics the tree buffers are fast, so each tree net gets a
# load that spreads early and late by several picoseconds a stage.
set_load 20 [get_nets {clk_root clk_far clk_mid clk_near}]

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports data_in]
set_load 10 [all_outputs]
set_input_delay -clock clk 100 [get_ports data_in]
set_output_delay -clock clk -reference_pin [get_pins reference/CLK] -max $::far_budget [get_ports out_far]
set_output_delay -clock clk -reference_pin [get_pins reference/CLK] -max 600 [get_ports out_near]
set_output_delay -clock clk -reference_pin [get_pins reference/CLK] -min 0 [all_outputs]
