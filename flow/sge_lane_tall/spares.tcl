# Spare cells of the lane, derivative tall
# About 19 um apart over the shorter, taller strip, the released count
set spare_grid {9 4}
set spare_flavour L
set spare_macro_halo 2.0

# Control clusters: name, registers, kind, threshold
set spare_anchors {
  {lane_pins {pass_* block_valid* coefficient_valid* drain* width* rst_port_n*} control SL}
  {lane_control {u_ctrl.stage* u_ctrl.queue_count* u_ctrl.slot_* u_ctrl.linger*} control SL}
  {similarity_control {u_sim.valid* u_sim.first5* u_sim.last5* u_sim.step* u_sim.part_valid*} control SL}
  {accumulate_control {u_cgrad.clear* u_cgrad.drain_* u_cgrad.line_* u_cgrad.cg_valid*} control SL}
  {row_gradient_control {u_rgrad.valid_pipe* u_rgrad.rg_valid* u_rgrad.linger*} control SL}
  {statistics_control {u_stat.active* u_stat.select_pipe* u_hist.u_ram.enable_q*} control SL}
}
