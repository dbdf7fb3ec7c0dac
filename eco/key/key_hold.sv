// Packet decode of revision key behind a west filter, with every other
// input free. Against the frozen RTL (AGAINST_DIR = 0) no valid beat
// carries the full key, and the decode must see valid_q itself and keep
// the direction at 0 after a reset. Against revision dir (AGAINST_DIR = 1)
// the low half never comes alone on a valid beat, and the readers of
// header_unkeyed_q must act as they would on dir's 32-bit compare.
// KEY_FILTER = 0 takes the filter out, which must fail.
module key_hold #(
  parameter bit AGAINST_DIR = 1'b0,
  parameter bit KEY_FILTER = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         w_rst_n,
  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic         init_done,
  input  logic         toggle,
  input  logic         pass_busy,
  input  logic         slot_free,
  input  logic         block_hold,
  input  logic         config_clear,
  input  logic         drain_go
);

  // West filter
  logic [255:0] hidden_data;
  logic [255:0] completed_data;
  logic [255:0] west_data;

  full_key_west u_hide (
    .w_valid   (w_valid),
    .w_data    (w_data),
    .west_data (hidden_data)
  );

  half_key_west u_complete (
    .w_valid   (w_valid),
    .w_data    (w_data),
    .west_data (completed_data)
  );

  assign west_data = !KEY_FILTER ? w_data : AGAINST_DIR ? completed_data : hidden_data;

  // Decode
  logic         w_ready;
  logic [255:0] beat_data;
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
  logic [7:0]   row_dims;
  logic [31:0]  scale;
  logic [31:0]  coefficient_scale;
  logic [31:0]  column_base;
  logic         direction_rows;
  logic         direction_columns;

  ing_parse u_parse (
    .clk               (clk),
    .rst_n             (rst_n),
    .w_rst_n           (w_rst_n),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (west_data),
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
    .column_base       (column_base),
    .direction_rows    (direction_rows),
    .direction_columns (direction_columns)
  );

  // Revision dir's compare on the same beats
  logic dir_unkeyed_q;
  logic dir_seen;
  logic dir_load;

  always_ff @(posedge clk) begin
    dir_unkeyed_q <= !((west_data[3:0] == 4'd5) && (west_data[63:32] == 32'h0D1EC7ED));
  end

  assign dir_seen = u_parse.valid_q && !(!dir_unkeyed_q && !u_parse.in_body && !u_parse.barrier_clear_q);
  assign dir_load = !dir_unkeyed_q && dir_seen && !u_parse.in_body && !u_parse.ready_q && !w_ready;

  // Properties
  logic loaded;
  logic reset_seen;

  initial begin
    loaded = 1'b0;
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (loaded && !AGAINST_DIR) begin
      assert (u_parse.valid_seen == u_parse.valid_q);
    end
    if (reset_seen && !AGAINST_DIR) begin
      assert (loaded);
      assert (!direction_rows && !direction_columns);
    end
    if (loaded && AGAINST_DIR) begin
      assert (u_parse.valid_seen == dir_seen);
      assert (u_parse.direction_load == dir_load);
    end
  end

endmodule
