// Self-checking top-level testbench of sge, driven by the files of one case.
module sge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WEST_DEPTH   = 16384;
  localparam int RG_DEPTH     = 16384;
  localparam int CG_DEPTH     = 8192;
  localparam int META_DEPTH   = 1024;
  localparam int DELAY_DEPTH  = 1024;
  localparam int DRAIN_QUEUE  = 8;
  localparam int RELEASE_RING = 4096;
  localparam int STALL_LIMIT  = 8000;
  localparam int MAX_ERRORS   = 10;
  localparam int PACE_DEPTH   = 64;
  localparam int ROW_QUEUE    = 16;

  localparam logic [3:0] KIND_BEAT        = 4'd0;
  localparam logic [3:0] KIND_DRAIN       = 4'd1;
  localparam logic [3:0] KIND_WAIT_ROWS   = 4'd2;
  localparam logic [3:0] KIND_SEGMENT_END = 4'd3;
  localparam logic [3:0] KIND_STREAM_END  = 4'd4;
  localparam logic [3:0] KIND_FIRST       = 4'd5;

  localparam int AFTER_BEATS    = 0;
  localparam int AFTER_RG_BEATS = 1;
  localparam int AFTER_CG_BEATS = 2;
  localparam int WHEN_IDLE      = 3;

  // Reset timing of the interface, in cycles from edges e and R
  localparam int READY_CLOSED   = 1;
  localparam int OUTPUTS_QUIET  = 8;
  localparam int READY_EARLIEST = 140;
  localparam int READY_LATEST   = 160;
  localparam int CREDIT_START   = 16;
  localparam int DRAIN_LATENCY  = 8;
  localparam int FIRST_HOLD     = 2;

  // A row sent into an idle engine, with no row after it, leaves its first
  // gradient beat D / 4 + 87 cycles after its last beat was taken, or one
  // cycle later when that beat was taken an odd number of cycles after R
  localparam int ROW_LATENCY    = 87;

  // Packet types, in bits 3:0 of a first beat
  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK  = 4'd2;
  localparam logic [3:0] TYPE_ROW    = 4'd3;
  localparam logic [3:0] TYPE_DRAIN  = 4'd4;

  // Clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.1428;
    end
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Design under test
  logic         rst_n = 1'b0;
  logic         w_valid = 1'b0;
  logic         w_ready;
  logic [255:0] w_data = '0;
  logic         e_rg_valid;
  logic [127:0] e_rg_data;
  logic         e_rg_credit = 1'b0;
  logic         e_cg_valid;
  logic [127:0] e_cg_data;
  logic [21:0]  scan_out;

  sge dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (22'd0),
    .scan_out    (scan_out),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .e_rg_valid  (e_rg_valid),
    .e_rg_data   (e_rg_data),
    .e_rg_credit (e_rg_credit),
    .e_cg_valid  (e_cg_valid),
    .e_cg_data   (e_cg_data)
  );

  // Case files
  logic [287:0] west_mem  [WEST_DEPTH];
  logic [127:0] rg_mem    [RG_DEPTH];
  logic [127:0] cg_mem    [CG_DEPTH];
  logic [31:0]  meta_mem  [META_DEPTH];
  logic [15:0]  delay_mem [DELAY_DEPTH];

  string test_name;
  int    meta_pointer;

  int segments;
  int credits;
  int delay_count;
  int cycle_limit;
  int measure_first;
  int measure_last;
  int measure_rows;
  int change_count;
  int change_before [8];
  int change_after  [8];
  int pace_count;
  int pace_before [PACE_DEPTH];
  int pace_after  [PACE_DEPTH];
  int pace_cycles [PACE_DEPTH];
  int segment_rg_count  [16];
  int segment_cg_count  [16];
  int segment_rg_base   [16];
  int segment_cg_base   [16];
  int segment_drains    [16];
  int segment_drain_at  [16];
  int segment_start     [16];
  int drain_length  [256];
  int reset_trigger [16];
  int reset_count   [16];
  int reset_delay   [16];
  int reset_length  [16];

  // Bench state
  int now = 0;
  int errors = 0;
  int last_progress = 0;
  bit finishing = 1'b0;
  int finish_at = 0;

  // Reset control, edges e and R of the latest reset
  int  reset_index = 0;
  bit  reset_armed = 1'b0;
  int  reset_fire = 0;
  int  edge_e = 1;
  int  edge_r = 1 + 8;
  bit  ready_risen = 1'b0;
  int  out_next = 0;

  // Source
  int  source_segment = 0;
  int  source_index = 0;
  int  source_gap = 0;
  bit  source_held = 1'b1;
  int  source_beats = 0;
  int  offer_since = 0;

  // Output attribution and checks
  int  out_segment = 0;
  int  rg_seen = 0;
  int  cg_seen = 0;
  int  rg_cycle [RG_DEPTH];
  int  drain_start  [DRAIN_QUEUE];
  int  drain_size    [DRAIN_QUEUE];
  int  drain_head = 0;
  int  drain_tail = 0;
  int  drains_sent = 0;
  int  drain_beat = 0;
  bit  drain_started = 1'b0;
  int  latency_max = -1;

  // Receiver
  int  ungranted = 0;
  int  granted = 0;
  int  received = 0;
  int  grant_from = 0;
  int  release_ring [RELEASE_RING];

  // Work in flight, from the packets taken at west
  int  quarter = 256;
  int  body_left = 0;
  bit  body_row = 1'b0;
  int  rg_owed = 0;
  int  cg_owed = 0;
  int  last_activity = 0;
  int  row_length [ROW_QUEUE];
  int  row_head = 0;
  int  row_tail = 0;
  int  row_beat = 0;

  // Row sent into an idle engine
  bit  idle_row = 1'b0;
  bit  idle_row_sent = 1'b0;
  int  idle_row_last = 0;
  bit  idle_row_timed = 1'b0;
  int  idle_rows_timed = 0;

  function automatic int next_meta();
    next_meta = int'(meta_mem[meta_pointer]);
    meta_pointer++;
  endfunction

  initial begin
    int drain_total;
    int west_index;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=<case> given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, "/meta.hex"}, meta_mem);
    $readmemh({"tests/cases/", test_name, "/west.hex"}, west_mem);
    $readmemh({"tests/cases/", test_name, "/rg.hex"}, rg_mem);
    $readmemh({"tests/cases/", test_name, "/cg.hex"}, cg_mem);
    $readmemh({"tests/cases/", test_name, "/credit.hex"}, delay_mem);

    meta_pointer  = 0;
    segments      = next_meta();
    credits       = next_meta();
    delay_count   = next_meta();
    cycle_limit   = next_meta();
    measure_first = next_meta();
    measure_last  = next_meta();
    measure_rows  = next_meta();
    change_count  = next_meta();
    for (int i = 0; i < change_count; i++) begin
      change_before[i] = next_meta();
      change_after[i]  = next_meta();
    end
    pace_count = next_meta();
    for (int i = 0; i < pace_count; i++) begin
      pace_before[i] = next_meta();
      pace_after[i]  = next_meta();
      pace_cycles[i] = next_meta();
    end

    drain_total = 0;
    for (int s = 0; s < segments; s++) begin
      segment_rg_count[s] = next_meta();
      segment_cg_count[s] = next_meta();
      segment_drains[s]   = next_meta();
      segment_rg_base[s]  = (s == 0) ? 0 : segment_rg_base[s-1] + segment_rg_count[s-1];
      segment_cg_base[s]  = (s == 0) ? 0 : segment_cg_base[s-1] + segment_cg_count[s-1];
      segment_drain_at[s] = drain_total;
      for (int d = 0; d < segment_drains[s]; d++) begin
        drain_length[drain_total] = next_meta();
        drain_total++;
      end
    end
    for (int s = 0; s + 1 < segments; s++) begin
      reset_trigger[s] = next_meta();
      reset_count[s]   = next_meta();
      reset_delay[s]   = next_meta();
      reset_length[s]  = next_meta();
    end

    for (int i = 0; i < RELEASE_RING; i++) release_ring[i] = 0;
    for (int i = 0; i < RG_DEPTH; i++) rg_cycle[i] = 0;

    // Segment starts follow each segment end marker
    segment_start[0] = 0;
    west_index = 0;
    for (int s = 1; s < segments; s++) begin
      while (west_mem[west_index][287:284] != KIND_SEGMENT_END) west_index++;
      west_index++;
      segment_start[s] = west_index;
    end

    $display("case %s: %0d segments, %0d credits, %0d row-gradient beats, %0d drain beats",
             test_name, segments, credits, segment_rg_base[segments-1] + segment_rg_count[segments-1],
             segment_cg_base[segments-1] + segment_cg_count[segments-1]);
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d: %s", now - 1, message);
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic bit source_idle();
    logic [3:0] kind;
    kind = west_mem[source_index][287:284];
    return kind == KIND_SEGMENT_END || kind == KIND_STREAM_END;
  endfunction

  function automatic bit segment_done(input int segment);
    return rg_seen == segment_rg_count[segment] && cg_seen == segment_cg_count[segment]
           && drain_head == drain_tail;
  endfunction

  function automatic bit is_beat(input logic [3:0] kind);
    return kind == KIND_BEAT || kind == KIND_DRAIN || kind == KIND_FIRST;
  endfunction

  function automatic void load_gap();
    logic [3:0] kind;
    kind = west_mem[source_index][287:284];
    source_gap = is_beat(kind) ? int'(west_mem[source_index][283:256]) : 0;
  endfunction

  always @(posedge clk) begin
    int cycle;
    logic [3:0] kind;
    bit offer;
    bit cut;
    bit watch;

    now++;
    cycle = now - 1;

    // Unknown values
    if (cycle >= edge_e + READY_CLOSED && $isunknown(w_ready)) begin
      fail("w_ready is unknown");
    end
    if (now > OUTPUTS_QUIET + 1) begin
      if ($isunknown({e_rg_valid, e_cg_valid})) fail("an east valid is unknown");
      if ($isunknown({e_rg_data, e_cg_data})) fail("east data is unknown");
      if (!e_rg_valid && e_rg_data != '0) fail($sformatf("e_rg_data %h with e_rg_valid low", e_rg_data));
      if (!e_cg_valid && e_cg_data != '0) fail($sformatf("e_cg_data %h with e_cg_valid low", e_cg_data));
    end

    // West port around reset
    if (cycle >= edge_e + READY_CLOSED && cycle < edge_r + READY_EARLIEST && w_ready !== 1'b0) begin
      fail($sformatf("w_ready high %0d cycles after edge e, %0d after edge R", cycle - edge_e, cycle - edge_r));
    end
    if (cycle >= edge_r && !ready_risen) begin
      if (w_ready === 1'b1) begin
        ready_risen = 1'b1;
      end else if (cycle >= edge_r + READY_LATEST) begin
        fail("w_ready did not rise by cycle R + 160");
        ready_risen = 1'b1;
      end
    end
    if (cycle >= edge_e + OUTPUTS_QUIET && cycle <= edge_r + READY_EARLIEST) begin
      if (e_rg_valid !== 1'b0 || e_cg_valid !== 1'b0) fail("east valid high after reset before new work");
    end

    // Beats after edge e + 8 belong to the next segment
    cut = cycle >= edge_e && cycle < edge_e + OUTPUTS_QUIET;
    if (out_segment != out_next && cycle == edge_e + OUTPUTS_QUIET) begin
      out_segment = out_next;
      rg_seen = 0;
      cg_seen = 0;
      drain_head = 0;
      drain_tail = 0;
      drain_beat = 0;
      drain_started = 1'b0;
      quarter = 256;
      body_left = 0;
      rg_owed = 0;
      cg_owed = 0;
      row_head = 0;
      row_tail = 0;
      row_beat = 0;
      idle_row = 1'b0;
    end

    // A row into an idle engine is taken at full rate, and a row offered
    // behind it may delay its gradient
    if (idle_row && !idle_row_sent && body_left > 0 && w_valid && w_ready !== 1'b1) begin
      fail("row beat held while the engine is idle");
    end
    if (idle_row && idle_row_sent && w_valid && west_mem[source_index][287:284] == KIND_FIRST
        && west_mem[source_index][3:0] == TYPE_ROW) begin
      idle_row_timed = 1'b0;
    end

    // West transfer
    if (w_valid && w_ready === 1'b1) begin
      kind = west_mem[source_index][287:284];
      if ((kind == KIND_DRAIN || kind == KIND_FIRST) && cycle - offer_since < FIRST_HOLD) begin
        fail($sformatf("first beat of a packet taken %0d cycles after it was offered", cycle - offer_since + 1));
      end
      if (kind == KIND_DRAIN && !source_held) begin
        drain_start[drain_tail % DRAIN_QUEUE] = cycle + DRAIN_LATENCY;
        drain_size[drain_tail % DRAIN_QUEUE] = drain_length[segment_drain_at[source_segment] + drains_sent];
        drain_tail++;
        drains_sent++;
      end
      account_west(cycle, west_mem[source_index][255:0], kind == KIND_DRAIN || kind == KIND_FIRST);
      source_index++;
      source_beats++;
      load_gap();
      last_progress = now;
      last_activity = cycle;
    end

    // Nothing at east is judged before the power-on reset has acted
    watch = cycle >= 1 + OUTPUTS_QUIET;

    // Row-gradient beats
    if (watch && e_rg_valid === 1'b1) begin
      last_progress = now;
      if (rg_seen >= segment_rg_count[out_segment]) begin
        fail($sformatf("unexpected e_rg beat %h, segment %0d", e_rg_data, out_segment));
      end else begin
        if (e_rg_data !== rg_mem[segment_rg_base[out_segment] + rg_seen]) begin
          fail($sformatf("e_rg beat %0d of segment %0d: expected %h, seen %h", rg_seen, out_segment,
                         rg_mem[segment_rg_base[out_segment] + rg_seen], e_rg_data));
        end
        rg_cycle[segment_rg_base[out_segment] + rg_seen] = cycle;
      end
      rg_seen++;
      account_row_gradient(cycle);

      // Receiver in reset drops the beat
      if (cycle >= edge_r) begin
        if (granted == 0) begin
          fail("e_rg beat without a credit");
        end else begin
          granted--;
        end
        release_ring[(cycle + int'(delay_mem[received % delay_count])) % RELEASE_RING]++;
        received++;
      end
    end

    // Drain beats
    if (drain_head != drain_tail && !drain_started && cycle == drain_start[drain_head % DRAIN_QUEUE]
        && e_cg_valid !== 1'b1 && !cut) begin
      fail($sformatf("no drain beat %0d cycles after the drain transfer", DRAIN_LATENCY));
    end
    if (watch && e_cg_valid === 1'b1) begin
      last_progress = now;
      if (drain_head == drain_tail) begin
        fail($sformatf("unexpected e_cg beat %h, segment %0d", e_cg_data, out_segment));
      end else begin
        if (!drain_started) begin
          int latency;
          latency = cycle - (drain_start[drain_head % DRAIN_QUEUE] - DRAIN_LATENCY);
          if (latency > latency_max) latency_max = latency;
          if (latency != DRAIN_LATENCY) begin
            fail($sformatf("drain latency %0d cycles, expected %0d", latency, DRAIN_LATENCY));
          end
          drain_start[drain_head % DRAIN_QUEUE] = cycle;
          drain_started = 1'b1;
          drain_beat = 0;
        end
        if (cycle != drain_start[drain_head % DRAIN_QUEUE] + drain_beat) begin
          fail($sformatf("drain beat %0d after a gap", drain_beat));
        end
        if (cg_seen >= segment_cg_count[out_segment]) begin
          fail($sformatf("unexpected e_cg beat %h", e_cg_data));
        end else if (e_cg_data !== cg_mem[segment_cg_base[out_segment] + cg_seen]) begin
          fail($sformatf("e_cg beat %0d of segment %0d (drain %0d, beat %0d): expected %h, seen %h",
                         cg_seen, out_segment, drain_head, drain_beat,
                         cg_mem[segment_cg_base[out_segment] + cg_seen], e_cg_data));
        end
        cg_seen++;
        drain_beat++;
        cg_owed--;
        last_activity = cycle;
        if (drain_beat == drain_size[drain_head % DRAIN_QUEUE]) begin
          drain_head++;
          drain_started = 1'b0;
        end
      end
    end else if (drain_started && !cut) begin
      fail($sformatf("drain beat %0d missing, drain cut short or gapped", drain_beat));
      drain_head++;
      drain_started = 1'b0;
    end

    // Receiver frees slots and grants credits
    if (cycle >= edge_r) begin
      ungranted += release_ring[now % RELEASE_RING];
    end
    release_ring[now % RELEASE_RING] = 0;
    if (now >= grant_from && ungranted > 0 && now >= edge_r) begin
      e_rg_credit <= 1'b1;
      ungranted--;
      granted++;
    end else begin
      e_rg_credit <= 1'b0;
    end

    // Reset trigger
    if (!reset_armed && reset_index + 1 < segments && source_segment == reset_index && now > edge_r) begin
      case (reset_trigger[reset_index])
        AFTER_BEATS:    reset_armed = source_beats >= reset_count[reset_index];
        AFTER_RG_BEATS: reset_armed = rg_seen >= reset_count[reset_index];
        AFTER_CG_BEATS: reset_armed = cg_seen >= reset_count[reset_index];
        default:        reset_armed = source_idle() && segment_done(out_segment);
      endcase
      if (reset_armed) reset_fire = now + reset_delay[reset_index];
    end
    if (reset_armed && now == reset_fire) begin
      rst_n <= 1'b0;
      edge_e = now + 1;
      edge_r = edge_e + reset_length[reset_index];
      out_next = reset_index + 1;
    end
    if (now == edge_r - 1) begin
      rst_n <= 1'b1;
    end

    // Source and receiver share the reset
    if (reset_armed && now == edge_e) begin
      source_held = 1'b1;
      ungranted = 0;
      granted = 0;
      received = 0;
      for (int i = 0; i < RELEASE_RING; i++) release_ring[i] = 0;
      e_rg_credit <= 1'b0;
    end
    if (now == edge_r) begin
      if (reset_armed) begin
        $display("reset %0d sampled low at edges %0d to %0d", reset_index + 1, edge_e, edge_r - 1);
        reset_armed = 1'b0;
        reset_index++;
        source_segment = reset_index;
        source_index = segment_start[source_segment];
        source_beats = 0;
        drains_sent = 0;
        source_gap = 0;
      end else begin
        source_gap = int'(west_mem[0][283:256]);
      end
      source_held = 1'b0;
      ready_risen = 1'b0;
      ungranted = credits;
      grant_from = edge_r + CREDIT_START;
    end

    // Offer the next beat
    offer = 1'b0;
    if (!source_held) begin
      kind = west_mem[source_index][287:284];
      while (kind == KIND_WAIT_ROWS && rg_seen >= int'(west_mem[source_index][283:256])
             && out_segment == source_segment) begin
        source_index++;
        load_gap();
        kind = west_mem[source_index][287:284];
      end
      if (is_beat(kind)) begin
        if (w_valid && !(w_ready === 1'b1)) begin
          offer = 1'b1;
        end else if (source_gap > 0) begin
          source_gap--;
        end else begin
          offer = 1'b1;
        end
      end
    end
    if (offer && !(w_valid && !(w_ready === 1'b1))) begin
      offer_since = now;
    end
    if (offer) begin
      w_valid <= 1'b1;
      w_data  <= west_mem[source_index][255:0];
    end else begin
      w_valid <= 1'b0;
      w_data  <= ~west_mem[source_index][255:0];
    end

    // Finish and watchdogs
    if (!finishing && source_segment == segments - 1 && out_segment == segments - 1
        && west_mem[source_index][287:284] == KIND_STREAM_END && segment_done(out_segment)) begin
      finishing = 1'b1;
      finish_at = now + 300;
    end
    if (finishing && now == finish_at) begin
      report();
    end
    if (now > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", now));
      report();
    end
    if (now - last_progress > STALL_LIMIT && !finishing) begin
      fail($sformatf("watchdog: no progress for %0d cycles, segment %0d, west entry %0d, %0d of %0d e_rg beats, %0d of %0d e_cg beats",
                     STALL_LIMIT, source_segment, source_index, rg_seen, segment_rg_count[out_segment],
                     cg_seen, segment_cg_count[out_segment]));
      report();
    end
  end

  // Work that each packet owes at east
  task automatic account_west(input int cycle, input logic [255:0] data, input bit first);
    if (!first) begin
      body_left--;
      if (body_left == 0 && body_row && idle_row && !idle_row_sent) begin
        idle_row_sent = 1'b1;
        idle_row_last = cycle;
        idle_row_timed = granted >= 2;
      end
      return;
    end
    case (data[3:0])
      TYPE_CONFIG: quarter = 16 * (int'(data[11:8]) + 1);
      TYPE_BLOCK: begin
        body_left = quarter;
        body_row = 1'b0;
      end
      TYPE_ROW: begin
        if (rg_owed == 0 && cg_owed == 0 && body_left == 0 && !idle_row) begin
          idle_row = 1'b1;
          idle_row_sent = 1'b0;
        end
        body_left = quarter / 4;
        body_row = 1'b1;
        rg_owed += quarter;
        row_length[row_tail % ROW_QUEUE] = quarter;
        row_tail++;
      end
      TYPE_DRAIN: cg_owed += 4 * quarter;
      default: ;
    endcase
  endtask

  task automatic account_row_gradient(input int cycle);
    if (idle_row && row_beat == 0) begin
      if (idle_row_timed) begin
        int expected;
        expected = row_length[row_head % ROW_QUEUE] + ROW_LATENCY + (idle_row_last - edge_r) % 2;
        if (cycle - idle_row_last != expected) begin
          fail($sformatf("first gradient beat %0d cycles after the last beat of a row sent into an idle engine, expected %0d",
                         cycle - idle_row_last, expected));
        end
        idle_rows_timed++;
      end
      idle_row = 1'b0;
    end
    rg_owed--;
    last_activity = cycle;
    row_beat++;
    if (row_beat == row_length[row_head % ROW_QUEUE]) begin
      row_beat = 0;
      row_head++;
    end
  endtask

  task automatic report();
    int row_cycles;
    int change_max;

    row_cycles = 0;
    if (measure_rows > 0) begin
      row_cycles = (rg_cycle[measure_last] - rg_cycle[measure_first] + measure_rows - 1) / measure_rows;
      $display("FIGURE row_cycles %0d", row_cycles);
    end
    if (latency_max >= 0) begin
      $display("FIGURE drain_latency %0d", latency_max);
    end
    if (change_count > 0) begin
      change_max = 0;
      for (int i = 0; i < change_count; i++) begin
        int extra;
        extra = rg_cycle[change_after[i]] - rg_cycle[change_before[i]] - row_cycles;
        if (extra > change_max) change_max = extra;
      end
      $display("FIGURE block_change_cycles %0d", change_max);
    end

    // Row pace in the steady state, first beat to first beat
    for (int i = 0; i < pace_count; i++) begin
      int spacing;
      spacing = rg_cycle[pace_after[i]] - rg_cycle[pace_before[i]];
      if (spacing != pace_cycles[i]) begin
        $display("BENCH FAIL: row gradient beats %0d and %0d are %0d cycles apart, expected %0d",
                 pace_before[i], pace_after[i], spacing, pace_cycles[i]);
        errors++;
      end
    end
    $display("%0d rows sent into an idle engine were timed", idle_rows_timed);
    $display("%0d cycles, %0d errors", now, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
