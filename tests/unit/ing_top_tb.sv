// Ingress testbench with a behavioural stand-in for the lanes
module ing_top_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_ROWS = 256;
  localparam int MAX_ELEMENTS = 65536;

  logic         clk = 1'b0;
  logic         chip_rst_n = 1'b0;
  logic         stage1_n;
  logic         stage2_n;
  logic         stage3_n;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [255:0] w_data = '0;
  logic         row_valid;
  logic         row_first;
  logic         row_last;
  logic         row_phase_a;
  logic         row_phase_b;
  logic         row_swap;
  logic         row_drain;
  logic [3:0]   row_width;
  logic [7:0]   row_dims;

  assign row_dims = {row_width, 4'hF};
  logic [63:0]  row_elem;
  logic         blk_valid;
  logic [7:0]   blk_addr;
  logic [255:0] blk_data;
  logic         coef_valid;
  logic [63:0]  coef_data;
  logic [3:0]   part_valid = 4'd0;
  logic [127:0] part_data = '0;
  logic         crd_valid = 1'b0;
  logic [3:0]   scan_out;

  sge_ingress #(.COLS(4)) dut (
    .clk         (clk),
    .rst_n       (stage3_n),
    .w_rst_n     (stage1_n),
    .scan_en     (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .crd_valid   (crd_valid)
  );

  always #5 clk = ~clk;

  // Top-level reset stages
  always_ff @(posedge clk) begin
    stage1_n <= chip_rst_n;
    stage2_n <= stage1_n;
    stage3_n <= stage2_n;
  end

  // Vectors
  logic [3:0]   beat_kind [MAX_BEATS];
  logic [255:0] beat_word [MAX_BEATS];
  int           beat_total;
  int           row_offset [MAX_ROWS];
  int           row_dims_expected [MAX_ROWS];
  int           row_swap_expected [MAX_ROWS];
  logic [63:0]  row_coef [MAX_ROWS];
  logic [127:0] row_part [MAX_ROWS][4];
  int           row_total;
  logic [63:0]  element [MAX_ELEMENTS];

  // Settings
  int credits_granted;
  int gap_percent;
  int part_latency;
  int rg_latency;
  int max_cycles;
  int seed;
  int reset_at;

  // Run state
  int cycle = 0;
  int errors = 0;
  int checks = 0;
  int reset_edge = 1;
  int reset_release = 11;
  int resets = 0;
  int ready_first_rise = -1;
  int source_index = 0;
  int header_hold = 0;
  int beat_in_packet = 0;
  int packet_kind = 0;
  int current_width = 1024;
  int rows_sent = 0;
  int swaps_sent = 0;
  int swaps_seen = 0;
  int block_index = -1;
  int block_beat_expected [$];
  logic [255:0] block_word_expected [$];
  int drain_pending_cycle = -1;
  int drain_last = -100000;
  int drain_width = 0;
  int drains = 0;
  int last_phase_b = -100000;
  bit in_pass = 1'b0;
  int pass_dim = 0;
  int pass_row_a = -1;
  bit pass_phase_a = 1'b0;
  bit pass_phase_b = 1'b0;
  int pass_dims = 0;
  int last_pass_cycle = -1;
  int parity_reference = -1;
  int count_a = 0;
  int count_b = 0;
  int count_coef = 0;
  int coef_cycle [MAX_ROWS];
  int last_a_cycle [MAX_ROWS];
  int first_a_cycle [MAX_ROWS];
  int coef_latency_max = 0;
  int part_start [$];
  int part_row [$];
  int part_step = -1;
  int part_current = 0;
  int credit_due [$];
  int credits_valid_total = 0;
  int credits_history [int];
  int phase_b_total = 0;
  int stall_cycles = 0;
  int round_trip = -1;
  int first_phase_b_port = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  initial begin
    string folder;
    int file;
    int kind;
    logic [255:0] word;
    int offset;
    int dims;
    int swap;
    logic [63:0] coef;
    logic [127:0] part0;
    logic [127:0] part1;
    logic [127:0] part2;
    logic [127:0] part3;
    int count;

    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("credits=%d", credits_granted)) begin
      credits_granted = 5;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("part_latency=%d", part_latency)) begin
      part_latency = 16;
    end
    if (!$value$plusargs("rg_latency=%d", rg_latency)) begin
      rg_latency = 12;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 200000;
    end
    if (!$value$plusargs("reset_at=%d", reset_at)) begin
      reset_at = -1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    file = $fopen({folder, "/stream.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/stream.hex", folder);
    end
    beat_total = 0;
    while ($fscanf(file, "%h %h", kind, word) == 2) begin
      beat_kind[beat_total] = 4'(kind);
      beat_word[beat_total] = word;
      beat_total++;
    end
    $fclose(file);

    file = $fopen({folder, "/rows.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/rows.hex", folder);
    end
    row_total = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h", offset, dims, swap, coef,
                   part0, part1, part2, part3) == 8) begin
      row_offset[row_total] = offset;
      row_dims_expected[row_total] = dims;
      row_swap_expected[row_total] = swap;
      row_coef[row_total] = coef;
      row_part[row_total][0] = part0;
      row_part[row_total][1] = part1;
      row_part[row_total][2] = part2;
      row_part[row_total][3] = part3;
      row_total++;
    end
    $fclose(file);

    file = $fopen({folder, "/elements.hex"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/elements.hex", folder);
    end
    count = 0;
    while ($fscanf(file, "%h", element[count]) == 1) begin
      count++;
    end
    $fclose(file);
    $display("vectors: %0d beats, %0d rows, %0d credits, %0d%% source gaps",
             beat_total, row_total, credits_granted, gap_percent);
  end

  // One process per clock edge: sample the outputs of the cycle that ends,
  // then drive the inputs of the next one.
  always @(posedge clk) begin
    bit transfer;

    // Reset at the chip pin for cycles 0 to 9, so edge e is 1 and edge R is
    // 11. A second reset of the minimum length may be given in mid-traffic.
    if (cycle == 9) begin
      chip_rst_n <= 1'b1;
    end
    if (reset_at > 0 && cycle == reset_at) begin
      chip_rst_n <= 1'b0;
      reset_edge = cycle + 2;
      reset_release = cycle + 10;
      ready_first_rise = -1;
      resets++;
      $display("reset at the chip pin, edge e = %0d, edge R = %0d", reset_edge, reset_release);
    end
    if (reset_at > 0 && cycle == reset_at + 8) begin
      chip_rst_n <= 1'b1;
    end
    if (cycle == reset_release - 1) begin
      restart_scoreboard();
    end

    // Port closed from the cycle after the first low sample
    if (cycle >= reset_edge + 1 && cycle < reset_release + 140) begin
      check(w_ready === 1'b0, "w_ready high during reset or accumulator clear");
    end
    if (cycle > reset_edge && w_ready === 1'b1 && ready_first_rise < 0) begin
      ready_first_rise = cycle;
      $display("w_ready first rises in cycle R + %0d", cycle - reset_release);
      check(cycle - reset_release >= 140 && cycle - reset_release <= 160, "first w_ready outside R + 140 to R + 160");
    end

    // West transfer
    transfer = (w_valid === 1'b1) && (w_ready === 1'b1);
    if (w_valid === 1'b1 && w_ready !== 1'b1 && beat_kind[source_index] != 4'd0) begin
      header_hold++;
    end
    if (transfer) begin
      int kind;
      kind = int'(beat_kind[source_index]);
      if (kind != 0) begin
        check(header_hold >= 2, $sformatf("packet header held %0d cycles", header_hold));
        header_hold = 0;
        beat_in_packet = 0;
        packet_kind = kind;
      end
      case (kind)
        1: begin
          check(count_b == rows_sent && !in_pass, "config taken with rows in flight");
          check(cycle + 1 >= drain_last + drain_width + 8, "config taken during a drain");
          current_width = 64 * (int'(beat_word[source_index][11:8]) + 1);
        end
        2: begin
          check(swaps_seen == swaps_sent, "block taken before the claimed block swapped in");
          block_index = 0;
        end
        3: begin
          rows_sent++;
          if (row_swap_expected[rows_sent - 1] != 0) begin
            swaps_sent++;
          end
        end
        4: begin
          check(count_b == rows_sent, "drain taken before every row started phase B");
          check(cycle + 1 >= last_phase_b + 8, "drain within 8 cycles of phase B");
          check(cycle + 1 >= drain_last + drain_width + 8, "drain while an earlier drain runs");
          drain_pending_cycle = cycle + 1;
        end
        0: begin
          if (packet_kind == 2) begin
            block_beat_expected.push_back(block_index);
            block_word_expected.push_back(beat_word[source_index]);
            block_index++;
          end
        end
        default: begin
        end
      endcase
      beat_in_packet++;
      source_index++;
    end

    // Source: hold a waiting beat, otherwise maybe pause, never before reset ends
    if (cycle + 1 >= reset_edge && cycle + 1 < reset_release + 10) begin
      w_valid <= 1'b0;
    end else if (w_valid === 1'b1 && !transfer) begin
      w_valid <= 1'b1;
    end else if (source_index < beat_total && ($urandom % 100) >= gap_percent) begin
      w_valid <= 1'b1;
      w_data  <= beat_word[source_index];
    end else begin
      w_valid <= 1'b0;
      w_data  <= {8{$urandom}};
    end

    // Drain start
    if (!in_reset(cycle)) begin
      if (row_drain === 1'b1) begin
        check(cycle == drain_pending_cycle, "row_drain not in the cycle after the drain beat moved");
        drain_last = cycle;
        drain_width = current_width;
        drains++;
        drain_pending_cycle = -1;
      end else begin
        check(row_drain === 1'b0, "row_drain unknown");
        check(cycle != drain_pending_cycle, "row_drain missing after the drain beat");
      end
    end

    // Block words
    if (!in_reset(cycle) && blk_valid === 1'b1) begin
      if (block_beat_expected.size() == 0) begin
        fail("unexpected blk_valid");
      end else begin
        check(blk_addr == 8'(block_beat_expected[0]), "blk_addr");
        check(blk_data == block_word_expected[0], "blk_data");
        void'(block_beat_expected.pop_front());
        void'(block_word_expected.pop_front());
      end
    end

    // Passes at the lane port
    // Internal invariants: a staging read and a row write never meet, the
    // row context queue never overflows, and all lanes send partials together
    if (!in_reset(cycle)) begin
      check(!(dut.u_stage.row_beat && dut.u_stage.read_any), "staging read and write in one cycle");
      check(!(dut.u_prob.context_push && !dut.u_prob.queue_pop && dut.u_prob.queue_count == 2'd2),
            "row context queue overflow");
      check(!(dut.u_prob.queue_pop && !dut.u_prob.context_push && dut.u_prob.queue_count == 2'd0),
            "row context queue underflow");
      check(dut.part_valid == 4'h0 || dut.part_valid == 4'hF, "lane partials apart");
    end

    // Control outputs known once the partition reset has been seen
    if (cycle > 14) begin
      check(!$isunknown({w_ready, row_valid, row_first, row_last, row_phase_a, row_phase_b, row_swap,
                         row_drain, row_dims, blk_valid, coef_valid, scan_out}), "control output unknown");
    end
    if (!in_reset(cycle) && row_valid === 1'b1) begin
      if (row_first) begin
        check(!in_pass, "row_first inside a pass");
        in_pass = 1'b1;
        pass_dim = 0;
        pass_phase_a = row_phase_a;
        pass_phase_b = row_phase_b;
        pass_dims = int'(row_dims);
        check(row_phase_a || row_phase_b, "pass with neither phase");
        if (parity_reference < 0) begin
          parity_reference = cycle % 2;
        end
        if (row_phase_a) begin
          pass_row_a = count_a;
          count_a++;
          check(pass_row_a < rows_sent, "phase A for a row not yet taken");
          first_a_cycle[pass_row_a] = cycle;
          check(int'(row_swap) == row_swap_expected[pass_row_a], "row_swap does not match the first row after a block");
          check(row_dims == 8'(row_dims_expected[pass_row_a]), "row_dims differs from the row's width");
          if (row_swap) begin
            check(!row_phase_b, "swap pass carries phase B");
            check(count_b == pass_row_a, "swap before every earlier row started phase B");
            swaps_seen++;
          end
        end else begin
          check(!row_swap, "row_swap without phase A");
        end
        if (row_phase_b) begin
          check(count_b < count_coef, "phase B before its coefficients were sent");
          if (count_b < count_coef) begin
            check(coef_cycle[count_b] + 2 <= cycle, "phase B within two cycles of its coefficients");
          end
          count_b++;
        end
      end else begin
        check(in_pass, "pass cycle outside a pass");
        pass_dim++;
        if (cycle != last_pass_cycle + 1) begin
          check(pass_dim % 2 == 0, "stall inside a pair");
          check((cycle - last_pass_cycle - 1) % 2 == 0, "odd stall");
          stall_cycles += cycle - last_pass_cycle - 1;
        end
        check(row_phase_a == pass_phase_a && row_phase_b == pass_phase_b, "phase changed in a pass");
        check(!row_swap, "row_swap after the first cycle");
      end
      check((cycle - pass_dim) % 2 == parity_reference, "pass cycle off the pair grid");
      check(row_last == (pass_dim == pass_dims), "row_last");
      if (pass_phase_a) begin
        check(row_elem == element[row_offset[pass_row_a] + pass_dim],
              $sformatf("row_elem row %0d dim %0d: %h", pass_row_a, pass_dim, row_elem));
      end
      if (pass_phase_b) begin
        check(drain_last < 0 || cycle >= drain_last + drain_width + 8, "phase B while a drain runs");
        last_phase_b = cycle;
        phase_b_total++;
        if (first_phase_b_port < 0) begin
          first_phase_b_port = cycle;
        end
        credit_due.push_back(cycle + rg_latency + 8);
        check(credits_history.exists(cycle - 7) && credits_history[cycle - 7] >= phase_b_total,
              "phase B without a credit");
      end
      if (row_last) begin
        in_pass = 1'b0;
        if (pass_phase_a) begin
          last_a_cycle[pass_row_a] = cycle;
          part_start.push_back(cycle + part_latency);
          part_row.push_back(pass_row_a);
        end
      end
      last_pass_cycle = cycle;
    end else if (in_pass && !in_reset(cycle)) begin
      check(pass_dim % 2 == 1, "stall after the first cycle of a pair");
    end

    // Coefficients
    if (!in_reset(cycle) && coef_valid === 1'b1) begin
      check(count_coef < count_a, "coefficients for a row without phase A");
      check(coef_data == row_coef[count_coef],
            $sformatf("row %0d coefficients %h, expected %h", count_coef, coef_data, row_coef[count_coef]));
      coef_cycle[count_coef] = cycle;
      if (cycle - last_a_cycle[count_coef] > coef_latency_max) begin
        coef_latency_max = cycle - last_a_cycle[count_coef];
      end
      count_coef++;
    end

    // Lane partials, four columns
    if (part_step < 0 && part_start.size() != 0 && part_start[0] == cycle + 1) begin
      part_step = 0;
      part_current = part_row[0];
      void'(part_start.pop_front());
      void'(part_row.pop_front());
    end
    if (part_step >= 0) begin
      part_valid <= 4'hF;
      part_data  <= row_part[part_current][part_step];
      part_step  = (part_step == 3) ? -1 : part_step + 1;
    end else begin
      part_valid <= 4'h0;
      part_data  <= {4{$urandom}};
    end

    // Credits at the crd_valid port, five cycles after the chip pin. The
    // pulses sent before chip cycle R + 16 must not count.
    begin
      bit pulse;
      bit counted;
      pulse = 1'b0;
      counted = 1'b0;
      if (cycle + 1 >= reset_release + 11 && cycle + 1 < reset_release + 21) begin
        pulse = 1'b1;
      end else if (cycle + 1 >= reset_release + 21 && cycle + 1 < reset_release + 21 + credits_granted) begin
        pulse = 1'b1;
        counted = 1'b1;
      end else if (credit_due.size() != 0 && credit_due[0] <= cycle + 1) begin
        if (round_trip < 0) begin
          round_trip = credit_due[0] - first_phase_b_port;
        end
        void'(credit_due.pop_front());
        pulse = 1'b1;
        counted = 1'b1;
      end
      crd_valid <= pulse;
      if (counted) begin
        credits_valid_total++;
      end
      credits_history[cycle + 1] = credits_valid_total;
    end

    cycle++;
    if (cycle > reset_release + 200 && source_index == beat_total && count_coef == row_total && count_b == row_total
        && !in_pass && drain_pending_cycle < 0 && cycle > drain_last + drain_width + 40) begin
      finish_run();
    end
    if (cycle >= max_cycles) begin
      fail("timeout");
      finish_run();
    end
  end

  // Outputs from the first low sample until the partition reset has been
  // released are not compared, since a pass in flight is cut off.
  function automatic bit in_reset(input int at);
    return at < 15 || (at >= reset_edge && at < reset_release + 4);
  endfunction

  task automatic restart_scoreboard();
    source_index = 0;
    header_hold = 0;
    beat_in_packet = 0;
    packet_kind = 0;
    current_width = 1024;
    rows_sent = 0;
    swaps_sent = 0;
    swaps_seen = 0;
    block_beat_expected.delete();
    block_word_expected.delete();
    drain_pending_cycle = -1;
    drain_last = -100000;
    drain_width = 0;
    last_phase_b = -100000;
    in_pass = 1'b0;
    count_a = 0;
    count_b = 0;
    count_coef = 0;
    part_start.delete();
    part_row.delete();
    part_step = -1;
    credit_due.delete();
    credits_valid_total = 0;
    phase_b_total = 0;
    credits_history.delete();
    parity_reference = -1;
  endtask

  task automatic finish_run();
    int interval_min;
    int interval_max;
    check(count_a == row_total, "phase-A passes");
    check(count_b == row_total, "phase-B passes");
    check(block_beat_expected.size() == 0, "block words missing");
    interval_min = 1 << 30;
    interval_max = 0;
    for (int row = 3; row < row_total - 1; row++) begin
      if (row_swap_expected[row] == 0 && row_swap_expected[row - 1] == 0
          && row_dims_expected[row] == row_dims_expected[row - 1]) begin
        int interval;
        interval = first_a_cycle[row] - first_a_cycle[row - 1];
        interval_min = (interval < interval_min) ? interval : interval_min;
        interval_max = (interval > interval_max) ? interval : interval_max;
      end
    end
    $display("bench_row_cycles %0d (shortest %0d)", interval_max, interval_min);
    $display("coefficient latency %0d cycles, last phase-A cycle to coef_valid", coef_latency_max);
    $display("credit round trip %0d cycles, phase-B cycle at the lane port to its credit at crd_valid",
             round_trip);
    $display("credit stall cycles %0d, drains %0d, rows %0d", stall_cycles, drains, row_total);
    $display("ing_top_tb: %0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $error("ing_top_tb failed");
    end
    $finish;
  endtask

endmodule
