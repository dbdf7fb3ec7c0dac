// Packet decode of revision ready behind a west source that leaves no gap while ready_body is high
module ready_hold #(
  parameter bit AGAINST_FROZEN = 1'b0,
  parameter bit VALID_FILTER = 1'b1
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

  // West filters
  logic         steady_valid;
  logic         west_valid;
  logic [255:0] hidden_data;
  logic [255:0] west_data;

  steady_west u_steady (
    .w_valid    (w_valid),
    .ready_body (u_parse.ready_body),
    .west_valid (steady_valid)
  );

  assign west_valid = VALID_FILTER ? steady_valid : w_valid;

  full_key_west u_hide (
    .w_valid   (west_valid),
    .w_data    (w_data),
    .west_data (hidden_data)
  );

  // Against the frozen RTL no valid beat carries the full key either
  assign west_data = AGAINST_FROZEN ? hidden_data : w_data;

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
    .w_valid           (west_valid),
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
    if (loaded && AGAINST_FROZEN) begin
      frozen_valid: assert (u_parse.valid_seen == u_parse.valid_q);
    end
    if (reset_seen) begin
      key_decode: assert (u_parse.body_next_ready == u_parse.body_next);
    end
    if (reset_seen && AGAINST_FROZEN) begin
      reset_loaded: assert (loaded);
      frozen_direction: assert (!direction_rows && !direction_columns);
    end
  end

endmodule
