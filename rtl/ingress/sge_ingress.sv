// Ingress partition: west packet stream, row staging, pass scheduling and
// the coefficients of each row.
module sge_ingress #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         w_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,

  output logic         row_valid,
  output logic         row_first,
  output logic         row_last,
  output logic         row_phase_a,
  output logic         row_phase_b,
  output logic         row_swap,
  output logic         row_drain,
  output logic [3:0]   row_width,
  output logic [63:0]  row_elem,

  output logic         blk_valid,
  output logic [7:0]   blk_addr,
  output logic [255:0] blk_data,

  output logic         coef_valid,
  output logic [16*COLS-1:0] coef_data,

  input  logic [3:0]   part_valid,
  input  logic [127:0] part_data,

  input  logic         crd_valid
);
  // Local reset stage
  logic rst_local_n;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // West port and configuration
  logic         init_done;
  logic         toggle;
  logic         pass_busy;
  logic         slot_free;
  logic         block_hold;
  logic         block_pending;
  logic         config_clear;
  logic         drain_go;
  logic [255:0] beat_data;
  logic [7:0]   row_dims;
  logic         row_header;
  logic [31:0]  row_lse;
  logic [31:0]  row_index;
  logic         row_waiting;
  logic         row_receiving;
  logic         row_beat;
  logic         row_beat_last;
  logic [5:0]   row_beat_index;
  logic         block_header;
  logic         block_beat;
  logic [7:0]   block_beat_index;
  logic         drain_accept;
  logic [31:0]  scale;
  logic [31:0]  coefficient_scale;
  logic [31:0]  column_base;

  ing_parse u_parse (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .w_rst_n           (w_rst_n),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .init_done         (init_done),
    .toggle            (toggle),
    .pass_busy         (pass_busy),
    .slot_free         (slot_free),
    .block_hold        (block_hold),
    .config_clear      (config_clear),
    .drain_go          (drain_go),
    .beat_data         (beat_data),
    .row_header        (row_header),
    .row_lse           (row_lse),
    .row_index         (row_index),
    .row_waiting       (row_waiting),
    .row_receiving     (row_receiving),
    .row_beat          (row_beat),
    .row_beat_last     (row_beat_last),
    .row_beat_index    (row_beat_index),
    .block_header      (block_header),
    .block_beat        (block_beat),
    .block_beat_index  (block_beat_index),
    .drain_accept      (drain_accept),
    .row_dims          (row_dims),
    .scale             (scale),
    .coefficient_scale (coefficient_scale),
    .column_base       (column_base)
  );

  // Stationary buffers and block load
  logic         swap_done;
  logic         active;
  logic [127:0] lse_column_0;
  logic [127:0] lse_column_1;
  logic [31:0]  base_column_0;
  logic [31:0]  base_column_1;

  ing_block u_block (
    .clk              (clk),
    .rst_n            (rst_local_n),
    .beat_data        (beat_data),
    .block_header     (block_header),
    .block_beat       (block_beat),
    .block_beat_index (block_beat_index),
    .column_base      (column_base),
    .row_header       (row_header),
    .swap_done        (swap_done),
    .blk_valid        (blk_valid),
    .blk_addr         (blk_addr),
    .blk_data         (blk_data),
    .block_hold       (block_hold),
    .block_pending    (block_pending),
    .active           (active),
    .lse_column_0     (lse_column_0),
    .lse_column_1     (lse_column_1),
    .base_column_0    (base_column_0),
    .base_column_1    (base_column_1)
  );

  // Pass scheduler
  logic [1:0]  receive_slot;
  logic        issue_valid;
  logic        issue_phase_a;
  logic [7:0]  issue_dim;
  logic [1:0]  issue_slot;
  logic        context_push;
  logic [31:0] context_lse;
  logic [31:0] context_index;
  logic        context_buffer;

  ing_sched u_sched (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .row_header     (row_header),
    .row_lse        (row_lse),
    .row_index      (row_index),
    .row_waiting    (row_waiting),
    .row_receiving  (row_receiving),
    .row_beat_last  (row_beat_last),
    .drain_accept   (drain_accept),
    .block_pending  (block_pending),
    .active         (active),
    .row_dims       (row_dims),
    .coef_valid     (coef_valid),
    .crd_valid      (crd_valid),
    .init_done      (init_done),
    .toggle         (toggle),
    .pass_busy      (pass_busy),
    .slot_free      (slot_free),
    .config_clear   (config_clear),
    .drain_go       (drain_go),
    .receive_slot   (receive_slot),
    .issue_valid    (issue_valid),
    .issue_phase_a  (issue_phase_a),
    .issue_dim      (issue_dim),
    .issue_slot     (issue_slot),
    .context_push   (context_push),
    .context_lse    (context_lse),
    .context_index  (context_index),
    .context_buffer (context_buffer),
    .swap_done      (swap_done),
    .row_valid      (row_valid),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_phase_a    (row_phase_a),
    .row_phase_b    (row_phase_b),
    .row_swap       (row_swap),
    .row_drain      (row_drain)
  );

  // Row staging
  ing_stage u_stage (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .beat_data      (beat_data),
    .row_beat       (row_beat),
    .row_beat_index (row_beat_index),
    .receive_slot   (receive_slot),
    .issue_valid    (issue_valid),
    .issue_phase_a  (issue_phase_a),
    .issue_dim      (issue_dim),
    .issue_slot     (issue_slot),
    .row_elem       (row_elem)
  );

  // Similarity and coefficients
  logic        sum_valid;
  logic [1:0]  sum_column;
  logic [31:0] sum;

  ing_reduce u_reduce (
    .clk        (clk),
    .rst_n      (rst_local_n),
    .part_valid (part_valid),
    .part_data  (part_data),
    .sum_valid  (sum_valid),
    .sum_column (sum_column),
    .sum        (sum)
  );

  ing_prob u_prob (
    .clk               (clk),
    .rst_n             (rst_local_n),
    .sum_valid         (sum_valid),
    .sum_column        (sum_column),
    .sum               (sum),
    .scale             (scale),
    .coefficient_scale (coefficient_scale),
    .context_push      (context_push),
    .context_lse       (context_lse),
    .context_index     (context_index),
    .context_buffer    (context_buffer),
    .lse_column_0      (lse_column_0),
    .lse_column_1      (lse_column_1),
    .base_column_0     (base_column_0),
    .base_column_1     (base_column_1),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data)
  );

  // Scan chains are stitched in the layout.
  logic unused_scan;

  assign unused_scan = scan_en ^ (^scan_in);
  assign scan_out = 4'b0000;

  // Width code to the lanes
  // The lanes rebuild D/4 - 1 from the code, whose low four bits are always set.
  assign row_width = row_dims[7:4];

endmodule
