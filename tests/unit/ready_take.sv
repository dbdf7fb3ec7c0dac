// Body beats at the packet decode after source gaps, on an idle engine and during a busy pass
`timescale 1ns/1ps

module ready_take;

  localparam int ROW_BEATS = 4;
  localparam int BLOCK_BEATS = 16;
  localparam int WAIT_LIMIT = 12;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         w_rst_n = 1'b0;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [255:0] w_data = '0;
  logic         toggle = 1'b0;
  logic         pass_busy = 1'b0;
  logic         row_beat;
  logic         row_beat_last;
  logic         block_beat;
  int           cycle = 0;
  int           errors = 0;
  int           row_beats = 0;
  int           row_lasts = 0;
  int           block_beats = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    toggle <= rst_n ? ~toggle : 1'b0;
    row_beats <= row_beats + row_beat;
    row_lasts <= row_lasts + row_beat_last;
    block_beats <= block_beats + block_beat;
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
    .config_clear      (1'b1),
    .drain_go          (1'b0),
    .beat_data         (),
    .row_header        (),
    .row_lse           (),
    .row_index         (),
    .row_waiting       (),
    .row_receiving     (),
    .row_beat          (row_beat),
    .row_beat_last     (row_beat_last),
    .row_beat_index    (),
    .block_header      (),
    .block_beat        (block_beat),
    .block_beat_index  (),
    .drain_accept      (),
    .row_dims          (),
    .scale             (),
    .coefficient_scale (),
    .column_base       (),
    .direction_rows    (),
    .direction_columns ()
  );

  task automatic finish_bench();
    if (errors == 0) begin
      $display("UNIT PASS ready_take");
    end else begin
      $display("UNIT FAIL ready_take: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  // Offers one beat after idle cycles, called and left at a falling edge,
  // and returns how many cycles it waited and the toggle it was offered on
  task automatic offer(input logic [255:0] beat, input int idle, input string name,
                       output int latency, output logic phase);
    int offered;
    int waited;
    if (idle > 0) begin
      w_valid = 1'b0;
      w_data = '0;
      repeat (idle) @(negedge clk);
    end
    w_valid = 1'b1;
    w_data = beat;
    offered = cycle;
    phase = toggle;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        $error("%s was not taken within %0d cycles", name, WAIT_LIMIT);
        errors++;
        finish_bench();
      end
    end while (!w_ready);
    latency = cycle - offered;
    @(negedge clk);
  endtask

  // Ends a packet: no ready may follow the last beat while nothing is offered
  task automatic close(input string name);
    w_valid = 1'b0;
    w_data = '0;
    repeat (3) begin
      @(posedge clk);
      check(!w_ready, $sformatf("%s: w_ready raised after the last beat, with no beat owed", name));
    end
    @(negedge clk);
  endtask

  // A row with idle cycles before each body beat. On an idle engine every
  // body beat moves in the cycle it is offered. During a busy pass a row
  // beat moves only with toggle low, so one offered with toggle high waits
  // exactly one cycle.
  task automatic row(input int idle[ROW_BEATS], input int lead, input string name);
    int latency;
    logic phase;
    int beats_before;
    int lasts_before;
    beats_before = row_beats;
    lasts_before = row_lasts;
    offer({192'd0, 32'h3F800000, 28'd0, 4'd3}, lead, {name, " header"}, latency, phase);
    for (int beat = 0; beat < ROW_BEATS; beat++) begin
      offer({8{beat[7:0], 24'hB0D1E5}}, idle[beat], $sformatf("%s beat %0d", name, beat + 1), latency, phase);
      if (pass_busy) begin
        check(latency == int'(phase), $sformatf("%s: body beat %0d offered with toggle %0d waited %0d cycles",
                                                name, beat + 1, phase, latency));
      end else begin
        check(latency == 0, $sformatf("%s: body beat %0d held %0d cycles on an idle engine", name, beat + 1, latency));
      end
    end
    close(name);
    check(row_beats - beats_before == ROW_BEATS,
          $sformatf("%s: %0d row beats counted, %0d sent", name, row_beats - beats_before, ROW_BEATS));
    check(row_lasts - lasts_before == 1, $sformatf("%s: %0d last beats counted", name, row_lasts - lasts_before));
  endtask

  // A block's beats move in the cycle they are offered, pass or not
  task automatic block(input int gap_at, input int idle, input string name);
    int latency;
    logic phase;
    int beats_before;
    beats_before = block_beats;
    offer({252'd0, 4'd2}, 1, {name, " header"}, latency, phase);
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      offer({8{beat[7:0], 24'hB10C4D}}, beat == gap_at ? idle : 0, $sformatf("%s beat %0d", name, beat + 1),
            latency, phase);
      check(latency == 0, $sformatf("%s: block beat %0d held %0d cycles", name, beat + 1, latency));
    end
    close(name);
    check(block_beats - beats_before == BLOCK_BEATS,
          $sformatf("%s: %0d block beats counted, %0d sent", name, block_beats - beats_before, BLOCK_BEATS));
  endtask

  // Idle cycles before body beats 1 to 4
  int patterns[9][ROW_BEATS] = '{
    '{0, 0, 0, 0}, '{0, 0, 0, 1}, '{0, 0, 0, 2}, '{0, 0, 0, 3}, '{1, 0, 0, 1},
    '{1, 1, 1, 1}, '{2, 1, 3, 1}, '{3, 0, 0, 0}, '{0, 2, 0, 0}
  };
  int latency;
  logic phase;

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    w_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Config at D = 64, four beats a row
    offer({160'd0, 32'h3F800000, 32'd64, 20'd0, 4'd0, 4'd0, 4'd1}, 0, "config", latency, phase);
    close("config");

    // The scale division holds the next header for up to 70 cycles
    repeat (70) @(negedge clk);

    // Idle engine
    foreach (patterns[index]) begin
      row(patterns[index], 2, $sformatf("idle row %0d", index));
    end

    // Busy pass, each pattern on both toggle phases
    pass_busy = 1'b1;
    for (int lead = 1; lead <= 2; lead++) begin
      foreach (patterns[index]) begin
        row(patterns[index], lead, $sformatf("busy row %0d, lead %0d", index, lead));
      end
    end

    // Blocks during a busy pass
    block(BLOCK_BEATS - 1, 1, "block with a gap before its last beat");
    block(BLOCK_BEATS - 1, 2, "block with two idle cycles before its last beat");
    block(7, 3, "block with a gap inside");
    pass_busy = 1'b0;

    finish_bench();
  end

  initial begin
    #5000;
    $error("time-out");
    errors++;
    finish_bench();
  end

endmodule
