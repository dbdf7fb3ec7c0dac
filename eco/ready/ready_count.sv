// Body beat count of the packet decode against the beats still owed, every input free
module ready_count (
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
    .column_base       (column_base),
    .direction_rows    (direction_rows),
    .direction_columns (direction_columns)
  );

  // Tracked since a full reset
  // The first reset stage closes the port three cycles ahead of the
  // decode's reset. A beat that moves in the edge at which w_rst_n clears
  // ready_body_q is never counted, so nothing is checked from such an edge
  // until rst_n has been low at one.
  logic clean;

  initial clean = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clean <= 1'b1;
    end else if (!w_rst_n) begin
      clean <= 1'b0;
    end
  end

  // Body length, D / 16 row beats and D / 4 block beats at D = 64 (code + 1)
  logic       body_header;
  logic [8:0] width;
  logic [8:0] length;

  assign body_header = u_parse.header_take && (u_parse.header_type == 4'd3 || u_parse.header_type == 4'd2);
  assign width = {5'd0, u_parse.width_code} + 9'd1;
  assign length = (u_parse.header_type == 4'd3) ? width << 2 : width << 4;

  // Beats owed
  // The header beat moves in the cycle after its take, on the w_ready that
  // header_take raises, and is not a body beat.
  logic       header_moving;
  logic       moving;
  logic [8:0] owed;
  logic [8:0] owed_after;

  assign moving = w_valid && w_ready && !header_moving;
  assign owed_after = owed - {8'd0, moving};

  always_ff @(posedge clk) begin
    if (!rst_n || !w_rst_n) begin
      header_moving <= 1'b0;
      owed          <= 9'd0;
    end else begin
      header_moving <= u_parse.header_take;
      owed          <= body_header ? length : owed_after;
    end
  end

  // Expected ready
  logic ready_expected;

  always_ff @(posedge clk) begin
    if (!rst_n || !w_rst_n) begin
      ready_expected <= 1'b0;
    end else begin
      ready_expected <= u_parse.header_take || (u_parse.body_open && owed_after != 9'd0);
    end
  end

  // Decode's count, as the owed beats after this cycle
  logic [9:0] count;

  assign count = {1'b0, u_parse.outstanding} - {9'd0, u_parse.body_fire} - {9'd0, u_parse.ready_body && w_valid};

  // Properties
  always_comb begin
    if (clean) begin
      owed_moving: assert (!moving || owed != 9'd0);
      count_exact: assert (count == {1'b0, owed_after});
      ready_rule: assert (w_ready == ready_expected);
      ready_body_port: assert (u_parse.ready_body == (w_ready && !header_moving));
      ready_in_body: assert (!u_parse.ready_body || u_parse.in_body);
      ready_owed: assert (!u_parse.ready_body || u_parse.outstanding > {8'd0, u_parse.body_fire});
      owed_in_body: assert (owed_after == 9'd0 || u_parse.in_body);
    end
  end

endmodule
