# Spare cells of the top level, derivative tall
# The top's own logic is the egress column east of the lanes and the reset
# and credit registers in the channels, so the grid covers the egress column
# alone and the channels get clusters at their registers.
# The egress column of the portrait die, its clusters about 59 um apart as
# released
set spare_grid {1 6}
set spare_region {224.208 2.16 237.6 356.4}
set spare_flavour L
set spare_macro_halo 0.5

# Control clusters: name, registers, kind, threshold
set spare_anchors {
  {egress_control {u_egress.crd_valid* u_egress.credit_q* u_egress.rg_valid_q* u_egress.cg_valid_q*} control SL}
  {credit_channel {{credit_pipe\[0\]*} {credit_pipe\[1\]*} {rst_stage2_n\[5\]*} {rst_stage3_n\[5\]*}} channel SL}
  {credit_west {{credit_pipe\[2\]*} {rst_stage2_n\[2\]*} {rst_stage3_n\[2\]*}} channel SL}
  {reset_south {rst_stage1_n* {rst_stage2_n\[0\]*} {rst_stage2_n\[4\]*} {rst_stage3_n\[0\]*} {rst_stage3_n\[4\]*}} channel SL}
  {reset_north {{rst_stage2_n\[1\]*} {rst_stage3_n\[1\]*}} channel SL}
}
