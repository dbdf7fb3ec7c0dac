// Revision dir's loss-direction packet at the packet decode. A keyed packet
// waits while the config barrier is closed and is taken one cycle after a
// config packet would be, an unkeyed type-5 packet is taken at once, and a
// row body beat that looks like a keyed header never loads the direction,
// even while the decode holds it at the pin register.
`timescale 1ns/1ps

module direction_take;

  localparam logic [31:0] KEY = 32'h0D1EC7ED;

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

  // Presents one beat and returns the cycle in which it was taken
  task automatic send(input logic [255:0] beat, output int taken);
    @(negedge clk);
    w_valid = 1'b1;
    w_data = beat;
    do @(posedge clk); while (!w_ready);
    taken = cycle;
    @(negedge clk);
    w_valid = 1'b0;
    w_data = '0;
  endtask

  function automatic logic [255:0] direction_beat(input logic [31:0] key, input logic [1:0] code);
    return {192'd0, key, 22'd0, code, 4'd0, 4'd5};
  endfunction

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  int opened;
  int taken;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    w_rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // Unkeyed type 5 with the barrier closed: taken at once
    taken = 0;
    fork
      send(direction_beat(KEY ^ 32'h1, 2'd2), taken);
      begin
        repeat (12) @(posedge clk);
      end
    join_any
    disable fork;
    check(taken != 0, "an unkeyed type-5 packet was not taken with the barrier closed");
    check(!direction_rows && !direction_columns, "an unkeyed type-5 packet changed the direction");
    w_valid = 1'b0;
    repeat (4) @(posedge clk);

    // Keyed, code 1: waits, then is taken one cycle later than a config
    // packet under the same barrier
    taken = 0;
    fork
      send(direction_beat(KEY, 2'd1), taken);
      begin
        repeat (10) @(posedge clk);
        @(negedge clk);
        config_clear = 1'b1;
        @(posedge clk);
        opened = cycle;
      end
    join
    check(taken == opened + 2, $sformatf("keyed packet taken in cycle %0d, barrier open from cycle %0d", taken, opened));
    @(posedge clk);
    check(direction_rows && !direction_columns, "code 1 did not set rows only");

    // A row whose first body beat looks like a keyed header with code 2,
    // held at the pin register by a busy pass on a held toggle
    @(negedge clk);
    pass_busy = 1'b1;
    toggle_held = 1'b1;
    send({192'd0, 32'h3F800000, 28'd0, 4'd3}, taken);
    fork
      send(direction_beat(KEY, 2'd2), taken);
      begin
        repeat (6) @(posedge clk);
        check(direction_rows && !direction_columns, "a row body beat changed the direction");
        @(negedge clk);
        pass_busy = 1'b0;
        toggle_held = 1'b0;
      end
    join
    for (int beat = 1; beat < 64; beat++) begin
      send('0, taken);
    end
    repeat (4) @(posedge clk);
    check(direction_rows && !direction_columns, "a row changed the direction");

    // A config packet under the same barrier
    @(negedge clk);
    config_clear = 1'b0;
    repeat (2) @(posedge clk);
    fork
      send({192'd0, 32'd1, 20'd0, 4'd15, 4'd0, 4'd1}, taken);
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
      $display("UNIT PASS direction_take");
    end else begin
      $display("UNIT FAIL direction_take: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $error("time-out");
    $finish;
  end

endmodule
