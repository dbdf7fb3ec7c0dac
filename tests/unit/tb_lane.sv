// Lane directed test: one block, three rows at D = 64, two drains
module tb_lane;

  localparam int COLS = 4;
  localparam int DIMS = 64;
  localparam int LOCAL = DIMS / 4;
  localparam int ROWS = 3;
  localparam int PART_LATENCY = 16;
  localparam int RG_LATENCY = 12;
  localparam int WATCHDOG = 4000;

  // Ports
  logic               clk;
  logic               rst_n;
  logic               row_valid;
  logic               row_first;
  logic               row_last;
  logic               row_phase_a;
  logic               row_phase_b;
  logic               row_swap;
  logic               row_drain;
  logic [3:0]         row_width;
  logic [15:0]        row_elem;
  logic               blk_valid;
  logic [7:0]         blk_addr;
  logic [63:0]        blk_data;
  logic               coef_valid;
  logic [16*COLS-1:0] coef_data;
  logic               part_valid;
  logic [31:0]        part_data;
  logic               rg_valid;
  logic [31:0]        rg_data;
  logic               cg_valid;
  logic [31:0]        cg_data;
  logic [3:0]         scan_out;

  sge_lane #(.COLS(COLS)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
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
    .rg_valid    (rg_valid),
    .rg_data     (rg_data),
    .cg_valid    (cg_valid),
    .cg_data     (cg_data)
  );

  // Data and expected results
  logic [63:0] block [LOCAL];
  logic [15:0] elements [ROWS * LOCAL];
  logic [63:0] coefficients [ROWS];
  logic [31:0] partials [ROWS * COLS];
  logic [31:0] row_gradient [ROWS * LOCAL];
  logic [31:0] drain_sums [LOCAL * COLS];

  // Clock and cycle count
  // Cycle n is the interval after rising edge n. Stimulus and checks both
  // happen at the falling edge inside the cycle.
  int cycle = 0;
  int errors = 0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic tick();
    @(negedge clk);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  // Internal invariants
  // A bank never takes a read and a write in one cycle, and the coefficient
  // queue never overflows or pops empty. They are checked here rather than in
  // the RTL because a random power-up state may break them before the first
  // reset has acted.
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    if (checks_on) begin
      if ((dut.u_cgrad.read & dut.u_cgrad.write) != '0) begin
        fail("accumulator bank read and written in one cycle");
      end
      if (dut.u_ctrl.push && !dut.u_ctrl.pop && dut.u_ctrl.queue_count == 2'd2) begin
        fail("coefficient queue overflow");
      end
      if (dut.u_ctrl.pop && dut.u_ctrl.queue_count == 2'd0) begin
        fail("coefficient queue popped empty");
      end
    end
  end

  // Output monitor and coefficient return
  int part_count;
  int rg_count;
  int cg_count;
  int last_a_cycle [ROWS];
  int coef_due [ROWS];
  int coef_sent [ROWS];
  int coef_next;
  int rg_due [$];
  int drain_cycle;
  int drain_number;

  // Outputs are judged from cycle 4, once the reset has reached every unit.
  always @(negedge clk) begin
    if (cycle >= 4 && part_valid) begin
      if (part_count >= ROWS * COLS) begin
        fail("extra partial");
      end else begin
        if (cycle != last_a_cycle[part_count / COLS] + PART_LATENCY + part_count % COLS) begin
          fail($sformatf("partial %0d at the wrong cycle", part_count));
        end
        if (part_data !== partials[part_count]) begin
          fail($sformatf("partial %0d is %h, expected %h", part_count, part_data, partials[part_count]));
        end
        if (part_count % COLS == COLS - 1) begin
          coef_due[part_count / COLS] = cycle + 3;
        end
      end
      part_count++;
    end

    if (cycle >= 4 && rg_valid) begin
      if (rg_due.size() == 0 || rg_count >= ROWS * LOCAL) begin
        fail("extra row gradient");
      end else begin
        if (cycle != rg_due.pop_front()) begin
          fail($sformatf("row gradient %0d at the wrong cycle", rg_count));
        end
        if (rg_data !== row_gradient[rg_count]) begin
          fail($sformatf("row gradient %0d is %h, expected %h", rg_count, rg_data, row_gradient[rg_count]));
        end
      end
      rg_count++;
    end

    if (drain_cycle >= 0 && cycle >= drain_cycle + 5 && cycle <= drain_cycle + 4 + DIMS) begin
      if (cg_valid !== 1'b1) begin
        fail("drain word missing");
      end else if (drain_number == 0 && cg_data !== drain_sums[cycle - drain_cycle - 5]) begin
        fail($sformatf("drain word %0d is %h, expected %h", cycle - drain_cycle - 5, cg_data,
                       drain_sums[cycle - drain_cycle - 5]));
      end else if (drain_number == 1 && cg_data !== 32'd0) begin
        fail($sformatf("second drain word %0d is %h, expected +0", cycle - drain_cycle - 5, cg_data));
      end
      cg_count++;
    end else if (cycle >= 4 && cg_valid !== 1'b0) begin
      fail("drain word outside the drain");
    end

    coef_valid = 1'b0;
    if (coef_next < ROWS && coef_due[coef_next] == cycle) begin
      coef_valid = 1'b1;
      coef_data  = coefficients[coef_next];
      coef_sent[coef_next] = cycle;
      coef_next++;
    end
  end

  // One pass of LOCAL cycles, with a stall of two cycles after dimension
  // stall_after when it is odd
  task automatic run_pass(input bit phase_a, input bit phase_b, input int row_a, input int row_b,
                          input bit swap, input int stall_after);
    if (phase_b) begin
      while (coef_sent[row_b] < 0 || cycle < coef_sent[row_b] + 2) begin
        tick();
      end
    end
    if (cycle % 2 != 0) begin
      tick();
    end
    row_phase_a = phase_a;
    row_phase_b = phase_b;
    for (int m = 0; m < LOCAL; m++) begin
      row_valid = 1'b1;
      row_first = (m == 0);
      row_last  = (m == LOCAL - 1);
      row_swap  = swap && (m == 0);
      row_elem  = phase_a ? elements[row_a * LOCAL + m] : 16'hDEAD;
      if (phase_b) begin
        rg_due.push_back(cycle + RG_LATENCY);
      end
      if (phase_a && m == LOCAL - 1) begin
        last_a_cycle[row_a] = cycle;
      end
      tick();
      if (m == stall_after) begin
        row_valid = 1'b0;
        row_elem  = 16'hBEEF;
        tick();
        tick();
      end
    end
    row_valid = 1'b0;
    row_first = 1'b0;
    row_last  = 1'b0;
    row_swap  = 1'b0;
  endtask

  task automatic run_drain();
    row_drain = 1'b1;
    drain_cycle = cycle;
    tick();
    row_drain = 1'b0;
    repeat (DIMS + 8) begin
      tick();
    end
    drain_number++;
  endtask

  // Sequence
  string prefix;
  int    reset_release;

  initial begin
    if (!$value$plusargs("vectors=%s", prefix)) begin
      prefix = "build/lane/unit/lane";
    end
    $readmemh({prefix, "/block.hex"}, block);
    $readmemh({prefix, "/elements.hex"}, elements);
    $readmemh({prefix, "/coefficients.hex"}, coefficients);
    $readmemh({prefix, "/partials.hex"}, partials);
    $readmemh({prefix, "/row_gradient.hex"}, row_gradient);
    $readmemh({prefix, "/drain.hex"}, drain_sums);

    part_count  = 0;
    rg_count    = 0;
    cg_count    = 0;
    coef_next   = 0;
    drain_cycle = -1;
    drain_number = 0;
    for (int r = 0; r < ROWS; r++) begin
      coef_due[r]  = -1;
      coef_sent[r] = -1;
    end

    rst_n       = 1'b0;
    row_valid   = 1'b0;
    row_first   = 1'b0;
    row_last    = 1'b0;
    row_phase_a = 1'b0;
    row_phase_b = 1'b0;
    row_swap    = 1'b0;
    row_drain   = 1'b0;
    row_width   = 4'(LOCAL / 16 - 1);
    row_elem    = '0;
    blk_valid   = 1'b0;
    blk_addr    = '0;
    blk_data    = '0;

    // Reset at the minimum length, then wait out the accumulator clear
    repeat (8) begin
      tick();
    end
    checks_on = 1'b1;
    rst_n = 1'b1;
    reset_release = cycle + 1;
    while (cycle < reset_release + 140) begin
      tick();
    end

    // Block load into the idle buffer
    for (int m = 0; m < LOCAL; m++) begin
      blk_valid = 1'b1;
      blk_addr  = 8'(m);
      blk_data  = block[m];
      tick();
    end
    blk_valid = 1'b0;
    repeat (3) begin
      tick();
    end

    // Rows: two phase-A passes back to back, a combined pass with a stall,
    // then two flush passes
    run_pass(1'b1, 1'b0, 0, 0, 1'b1, -1);
    run_pass(1'b1, 1'b0, 1, 0, 1'b0, -1);
    run_pass(1'b1, 1'b1, 2, 0, 1'b0, 7);
    while (coef_sent[2] < 0) begin
      tick();
    end
    run_pass(1'b0, 1'b1, 0, 1, 1'b0, 9);
    run_pass(1'b0, 1'b1, 0, 2, 1'b0, -1);

    // Drains at the earliest cycles the ingress allows
    repeat (7) begin
      tick();
    end
    run_drain();
    run_drain();
    repeat (20) begin
      tick();
    end

    if (part_count != ROWS * COLS) begin
      fail($sformatf("%0d partials, expected %0d", part_count, ROWS * COLS));
    end
    if (rg_count != ROWS * LOCAL) begin
      fail($sformatf("%0d row gradients, expected %0d", rg_count, ROWS * LOCAL));
    end
    if (cg_count != 2 * DIMS) begin
      fail($sformatf("%0d drain words, expected %0d", cg_count, 2 * DIMS));
    end
    if (scan_out !== 4'b0000) begin
      fail("scan outputs not tied low");
    end
    $display("%0d passed, %0d failed", (part_count + rg_count + cg_count) - errors, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * WATCHDOG);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
