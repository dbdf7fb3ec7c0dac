# Spare cells of the ingress, derivative tall
# About 18 by 24 um apart over the narrower, taller column, the released count
set spare_grid {2 15}
set spare_flavour L
set spare_macro_halo 2.0

# Control clusters: name, registers, kind, threshold
set spare_anchors {
  {decode_key {u_parse.header_unkeyed_q*} decode SL}
  {decode_high {{u_parse.data_q\[6[4-9]\]*} {u_parse.data_q\[[78]?\]*} {u_parse.data_q\[9[0-5]\]*}} decode SL}
  {decode_control {u_parse.valid_q* u_parse.ready_q* u_parse.in_body* u_parse.ready_body*} control SL}
  {parse_count {u_parse.outstanding* u_parse.beat_count* u_parse.width_code* u_parse.body_is_row*} control SL}
  {sched_issue {u_sched.issue_* u_sched.next_* u_sched.pass_*} control SL}
  {sched_rows {u_sched.row_* u_sched.drain_* u_sched.credits* u_sched.crd_q*} control SL}
  {prob_select {u_prob.term_* u_prob.sequence_* u_prob.queue_read* u_prob.queue_write*} control SL}
  {block_control {u_block.active* u_block.idle_state* u_block.blk_valid*} control SL}
  {reduce_control {u_reduce.valid_* u_reduce.column*} control SL}
}
