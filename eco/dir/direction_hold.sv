// Packet decode of revision dir behind the unkeyed west filter, with every
// other input free. Once the pin registers have been loaded the decode sees
// valid_q itself, and once rst_n has been low at a clock edge both direction
// registers stay 0. KEY_FILTER = 0 takes the filter out, which must fail.
module direction_hold #(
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
  logic [255:0] filtered_data;
  logic [255:0] west_data;

  unkeyed_west u_filter (
    .w_valid   (w_valid),
    .w_data    (w_data),
    .west_data (filtered_data)
  );

  assign west_data = KEY_FILTER ? filtered_data : w_data;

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
    if (loaded) begin
      assert (u_parse.valid_seen == u_parse.valid_q);
    end
    if (reset_seen) begin
      assert (loaded);
      assert (!direction_rows && !direction_columns);
    end
  end

endmodule
