// Revision key's loss-direction packet at the packet decode. A type-5
// packet with one key half, or neither, is taken as soon as an ignored
// packet would be and leaves the direction alone, even with the barrier
// closed. With both halves it waits and is taken one cycle after a config
// packet would be, and a row body beat carrying both halves never loads.
`timescale 1ns/1ps

module key_take;

  localparam logic [31:0] KEY = 32'h0D1EC7ED;
  localparam logic [31:0] KEY_HIGH = 32'h64C0DE64;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         w_rst_n = 1'b0;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [255:0] w_data = '0;
  logic         toggle = 1'b0;
  logic         toggle_held = 1'b0;
  logic         pass_busy = 1'b0;
  logic         config_clear = 1'b0;
  logic         direction_rows;
  logic         direction_columns;
  int           cycle = 0;
  int           errors = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    toggle <= toggle_held ? 1'b0 : ~toggle;
  end

  ing_parse u_parse (
    .clk               (clk),
    .rst_n             (rst_n),
    .w_rst_n           (w_rst_n),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .init_done         (1'b1),
    .toggle            (toggle),
    .pass_busy         (pass_busy),
    .slot_free         (1'b1),
    .block_hold        (1'b0),
    .config_clear      (config_clear),
    .drain_go          (1'b0),
    .beat_data         (),
    .row_header        (),
    .row_lse           (),
    .row_index         (),
    .row_waiting       (),
    .row_receiving     (),
    .row_beat          (),
    .row_beat_last     (),
    .row_beat_index    (),
    .block_header      (),
    .block_beat        (),
    .block_beat_index  (),
    .drain_accept      (),
    .row_dims          (),
    .scale             (),
    .coefficient_scale (),
    .column_base       (),
    .direction_rows    (direction_rows),
    .direction_columns (direction_columns)
  );

  // Presents one beat and returns the cycles in which it was offered and taken
  task automatic send(input logic [255:0] beat, output int offered, output int taken);
    @(negedge clk);
    w_valid = 1'b1;
    w_data = beat;
    offered = cycle;
    do @(posedge clk); while (!w_ready);
    taken = cycle;
    @(negedge clk);
    w_valid = 1'b0;
    w_data = '0;
  endtask

  // Sends a beat that must be taken within 12 cycles and returns how long it waited
  task automatic send_once(input logic [255:0] beat, input string name, output int latency);
    int offered;
    int taken;
    offered = 0;
    taken = 0;
    fork
      send(beat, offered, taken);
      begin
        repeat (12) @(posedge clk);
      end
    join_any
    disable fork;
    w_valid = 1'b0;
    w_data = '0;
    latency = taken - offered;
    if (taken == 0) begin
      $error("%s was not taken with the barrier closed", name);
      errors++;
      latency = -1;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [255:0] direction_beat(input logic [31:0] low, input logic [31:0] high,
                                                  input logic [1:0] code);
    return {160'd0, high, low, 22'd0, code, 4'd0, 4'd5};
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Each half alone and the halves swapped, with codes 1 and 2, against
  // an ignored type-0 packet under the same closed barrier
  task automatic halves(input bit rows, input bit columns);
    int ignored;
    send_once({160'd0, KEY_HIGH, KEY, 22'd0, 2'd2, 8'd0}, "an ignored packet", ignored);
    for (int code = 1; code <= 2; code++) begin
      expect_ignored(direction_beat(KEY, KEY_HIGH ^ 32'h0000_0100, code[1:0]), "the low half alone", ignored);
      expect_ignored(direction_beat(KEY, 32'h0, code[1:0]), "the low half with a zero high word", ignored);
      expect_ignored(direction_beat(KEY ^ 32'h8000_0000, KEY_HIGH, code[1:0]), "the high half alone", ignored);
      expect_ignored(direction_beat(KEY_HIGH, KEY, code[1:0]), "the halves swapped", ignored);
      check(direction_rows == rows && direction_columns == columns, "a half key changed the direction");
    end
  endtask

  task automatic expect_ignored(input logic [255:0] beat, input string name, input int ignored);
    int latency;
    send_once(beat, name, latency);
    if (latency >= 0) begin
      check(latency == ignored, $sformatf("%s was taken after %0d cycles, an ignored packet after %0d", name, latency, ignored));
    end
  endtask

  int opened;
  int offered;
  int taken;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    w_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Half keys with the barrier closed, from both ways
    halves(1'b0, 1'b0);

    // Full key, code 1: waits, then is taken one cycle later than a config
    // packet under the same barrier
    taken = 0;
    fork
      send(direction_beat(KEY, KEY_HIGH, 2'd1), offered, taken);
      begin
        repeat (10) @(posedge clk);
        @(negedge clk);
        config_clear = 1'b1;
        @(posedge clk);
        opened = cycle;
      end
    join
    check(taken == opened + 2, $sformatf("full key taken in cycle %0d, barrier open from cycle %0d", taken, opened));
    @(posedge clk);
    check(direction_rows && !direction_columns, "code 1 with the full key did not set rows only");

    // Half keys again, now from rows only
    @(negedge clk);
    config_clear = 1'b0;
    repeat (2) @(posedge clk);
    halves(1'b1, 1'b0);

    // A row whose first body beat carries both halves and code 2, held at
    // the pin register by a busy pass on a held toggle
    @(negedge clk);
    pass_busy = 1'b1;
    toggle_held = 1'b1;
    send({192'd0, 32'h3F800000, 28'd0, 4'd3}, offered, taken);
    fork
      send(direction_beat(KEY, KEY_HIGH, 2'd2), offered, taken);
      begin
        repeat (6) @(posedge clk);
        check(direction_rows && !direction_columns, "a fully keyed row body beat changed the direction");
        @(negedge clk);
        pass_busy = 1'b0;
        toggle_held = 1'b0;
      end
    join
    for (int beat = 1; beat < 64; beat++) begin
      send('0, offered, taken);
    end
    repeat (4) @(posedge clk);
    check(direction_rows && !direction_columns, "a row changed the direction");

    // Full key, code 2, with the barrier open
    @(negedge clk);
    config_clear = 1'b1;
    send(direction_beat(KEY, KEY_HIGH, 2'd2), offered, taken);
    repeat (2) @(posedge clk);
    check(!direction_rows && direction_columns, "code 2 with the full key did not set columns only");

    // A config packet under the same barrier
    @(negedge clk);
    config_clear = 1'b0;
    repeat (2) @(posedge clk);
    fork
      send({192'd0, 32'd1, 20'd0, 4'd15, 4'd0, 4'd1}, offered, taken);
      begin
        repeat (10) @(posedge clk);
        @(negedge clk);
        config_clear = 1'b1;
        @(posedge clk);
        opened = cycle;
      end
    join
    check(taken == opened + 1, $sformatf("config packet taken in cycle %0d, barrier open from cycle %0d", taken, opened));

    if (errors == 0) begin
      $display("UNIT PASS key_take");
    end else begin
      $display("UNIT FAIL key_take: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3000;
    $error("time-out");
    $finish;
  end

endmodule
