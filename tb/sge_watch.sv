// Low-power and internal checks, bound into the design from outside. Only
// RTL runs compile this file, through tb/watch.f, because the sign-off bench
// may not reach inside the design.

package sge_watch_pkg;
  int unsigned gated_edges;
  string       gate_name;
  int unsigned stage_reads [2];
  int unsigned stat_reads [4];
  int unsigned hist_reads [4];
  int unsigned bank_reads [4];
  int unsigned stray_reads;
  string       stray_name;
endpackage

// Rising edges of every clock-gate output
module sge_watch_gate (
  input logic GCLK
);

  always @(posedge GCLK) begin
    sge_watch_pkg::gated_edges++;
    sge_watch_pkg::gate_name = $sformatf("%m");
  end

endmodule

// Reads of one SRAM macro, counted by unit and lane. The unit and lane come
// from the instance path, which a flattened netlist keeps in its names.
module sge_watch_ram #(
  parameter int UNIT = 0
) (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  localparam int STAGE = 0;
  localparam int STAT  = 1;
  localparam int HIST  = 2;
  localparam int BANK  = 3;

  string path;
  int    unit;
  int    index;

  initial begin
    path  = $sformatf("%m");
    unit  = UNIT;
    index = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane" && path.getc(i + 6) >= "0" && path.getc(i + 6) <= "3") begin
        index = path.getc(i + 6) - "0";
      end
      if (path.substr(i, i + 5) == "u_hist") begin
        unit = HIST;
      end
      if (unit == STAGE && path.substr(i, i + 5) == "u_stag") begin
        index = (path.substr(i, i + 11) == "u_stage_high") ? 1 : 0;
      end
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      if (index < 0) begin
        sge_watch_pkg::stray_reads++;
        sge_watch_pkg::stray_name = path;
      end else begin
        case (unit)
          STAGE:   sge_watch_pkg::stage_reads[index]++;
          STAT:    sge_watch_pkg::stat_reads[index]++;
          HIST:    sge_watch_pkg::hist_reads[index]++;
          default: sge_watch_pkg::bank_reads[index]++;
        endcase
      end
    end
  end

endmodule

// Row elements reach the lanes only in phase-A cycles. A reset counts once
// it has lasted the minimum length, so that the random start of the reset
// stages at power-on is not taken for one.
module sge_watch_ingress (
  input logic        clk,
  input logic        rst_n,
  input logic        row_valid,
  input logic        row_phase_a,
  input logic [63:0] row_elem
);

  int low = 0;
  int running = -1;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low++;
      running = -1;
    end else begin
      if (low >= 8) begin
        running = 0;
      end else if (running >= 0) begin
        running++;
      end
      low = 0;
    end
    if (running >= 4 && row_elem !== 64'd0 && !(row_valid === 1'b1 && row_phase_a === 1'b1)) begin
      $error("row_elem %h outside a phase-A cycle", row_elem);
    end
  end

endmodule

// A lane's port registers need no reset of their own: the ingress holds
// every valid low from its own reset stage, which is the lane's, so the
// valids are already low in the cycle in which the lane's reset input rises
// after a reset of the minimum length.
module sge_watch_lane (
  input logic clk,
  input logic rst_n,
  input logic row_valid,
  input logic row_drain,
  input logic blk_valid,
  input logic coef_valid
);

  int low = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low++;
    end else begin
      if (low >= 8 && (row_valid !== 1'b0 || row_drain !== 1'b0 || blk_valid !== 1'b0 || coef_valid !== 1'b0)) begin
        $error("lane valid input high as the lane leaves reset");
      end
      low = 0;
    end
  end

endmodule

// Every column term of the probability unit follows its own row term in the
// cycle before, so power_row always holds the row term when a pair is
// issued, whatever it loads in a column-term cycle.
module sge_watch_prob (
  input logic       clk,
  input logic       rst_n,
  input logic       power_last_valid,
  input logic       power_kind,
  input logic [1:0] power_column
);

  int         low = 0;
  bit         running = 1'b0;
  logic       row_term = 1'b0;
  logic [1:0] row_column = 2'd0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low++;
      running = 1'b0;
    end else begin
      running = running || low >= 8;
      low = 0;
    end
    if (running && power_last_valid === 1'b1 && power_kind === 1'b1
        && !(row_term && row_column == power_column)) begin
      $error("column term of column %0d without its row term in the cycle before", power_column);
    end
    row_term   = running && power_last_valid === 1'b1 && power_kind === 1'b0;
    row_column = power_column;
  end

endmodule

// Clock gating and SRAM reads against the work seen at the chip ports.
// Every sample is taken at the falling edge, when the rising edge's counts
// and the testbench's bookkeeping have settled. Reads are filed under the
// cycle in which the macro's enable was high, and each cycle is judged
// once the beats that account for it have left.
module sge_watch (
  input logic clk,
  input logic e_rg_valid,
  input logic e_cg_valid,
  input int   now,
  input int   edge_e,
  input int   edge_r,
  input bit   ready_risen,
  input int   rg_owed,
  input int   cg_owed,
  input int   body_left,
  input int   last_activity,
  input int   row_beat,
  input int   drain_beat,
  input bit   drain_started
);

  localparam int LANES = 4;
  localparam int RING = 64;
  localparam int JUDGE_LAG = 16;

  // Read schedule, from the SRAM enable to the beat at east
  localparam int STAGE_TO_STAT = 5;
  localparam int STAT_TO_RG = 12;
  localparam int HIST_TO_RG = 12;
  localparam int BANK_TO_RG = 11;
  localparam int BANK_TO_CG = 5;

  // No lane clock edge after edge n + 8, n being the last cycle with a beat
  localparam int GATE_SETTLE = 8;

  int unsigned want_stat [RING];
  int unsigned want_hist [RING];
  int unsigned want_bank [RING];
  int unsigned seen_stat [LANES][RING];
  int unsigned seen_hist [LANES][RING];
  int unsigned seen_bank [LANES][RING];

  int unsigned last_stage [2];
  int unsigned last_stat [LANES];
  int unsigned last_hist [LANES];
  int unsigned last_bank [LANES];
  int unsigned last_edges;
  int unsigned last_stray;

  bit armed = 1'b0;
  int armed_at = 0;
  int armed_reset = -1;
  int stage_total [2];
  int hist_rows = 0;
  bit totals_done = 1'b0;
  int judged_cycles = 0;
  int idle_cycles = 0;

  function automatic int slot(input int cycle);
    return ((cycle % RING) + RING) % RING;
  endfunction

  task automatic clear_ring();
    for (int i = 0; i < RING; i++) begin
      want_stat[i] = 0;
      want_hist[i] = 0;
      want_bank[i] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        seen_stat[lane][i] = 0;
        seen_hist[lane][i] = 0;
        seen_bank[lane][i] = 0;
      end
    end
  endtask

  always @(negedge clk) begin
    int cycle;
    int judged;
    int idle_for;
    int unsigned count;

    cycle = now - 1;

    // Arm once the west port has opened after each reset
    if (armed && edge_e != armed_reset) begin
      armed = 1'b0;
    end
    if (!armed && ready_risen && now > edge_r) begin
      armed = 1'b1;
      armed_at = cycle;
      armed_reset = edge_e;
      stage_total = '{0, 0};
      hist_rows = 0;
      totals_done = 1'b0;
      clear_ring();
    end

    // Reads in the cycle before
    for (int lane = 0; lane < LANES; lane++) begin
      seen_stat[lane][slot(cycle)] = sge_watch_pkg::stat_reads[lane] - last_stat[lane];
      seen_hist[lane][slot(cycle)] = sge_watch_pkg::hist_reads[lane] - last_hist[lane];
      seen_bank[lane][slot(cycle)] = sge_watch_pkg::bank_reads[lane] - last_bank[lane];
    end
    for (int half = 0; half < 2; half++) begin
      count = sge_watch_pkg::stage_reads[half] - last_stage[half];
      stage_total[half] += int'(count);
      if (count != 0) begin
        want_stat[slot(cycle + STAGE_TO_STAT)] = 1;
        want_stat[slot(cycle + STAGE_TO_STAT + 1)] = 1;
      end
    end
    if (armed && sge_watch_pkg::stray_reads != last_stray) begin
      $error("SRAM read in %s, which belongs to no known unit", sge_watch_pkg::stray_name);
    end

    // Beats in this cycle
    if (e_rg_valid === 1'b1) begin
      want_stat[slot(now - STAT_TO_RG)] = 1;
      want_bank[slot(now - BANK_TO_RG)] += 2;
      if (row_beat % 4 == 0) begin
        want_hist[slot(now - HIST_TO_RG)] = 1;
        hist_rows++;
      end
    end
    if (e_cg_valid === 1'b1 && (drain_started ? drain_beat : 0) % 2 == 0) begin
      want_bank[slot(now - BANK_TO_CG)] += 1;
    end

    // Judge the cycle whose beats have all left
    judged = cycle - JUDGE_LAG;
    if (armed && judged >= armed_at && edge_e == armed_reset) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (seen_stat[lane][slot(judged)] != want_stat[slot(judged)]
            || seen_hist[lane][slot(judged)] != want_hist[slot(judged)]
            || seen_bank[lane][slot(judged)] != want_bank[slot(judged)]) begin
          $error("lane %0d SRAM reads in cycle %0d: stationary %0d, history %0d, accumulator %0d; expected %0d, %0d, %0d",
                 lane, judged, seen_stat[lane][slot(judged)], seen_hist[lane][slot(judged)],
                 seen_bank[lane][slot(judged)], want_stat[slot(judged)], want_hist[slot(judged)],
                 want_bank[slot(judged)]);
        end
      end
      judged_cycles++;
    end
    want_stat[slot(judged)] = 0;
    want_hist[slot(judged)] = 0;
    want_bank[slot(judged)] = 0;

    // Idle engine: lane clocks stopped, staging read once per row quarter
    idle_for = -1;
    if (armed && rg_owed == 0 && cg_owed == 0 && body_left == 0) begin
      idle_for = cycle - ((last_activity > armed_at) ? last_activity : armed_at);
    end
    if (idle_for >= GATE_SETTLE) begin
      idle_cycles++;
      if (sge_watch_pkg::gated_edges != last_edges) begin
        $error("clock of %s running %0d cycles after the engine fell idle", sge_watch_pkg::gate_name, idle_for);
      end
    end
    if (idle_for < JUDGE_LAG) begin
      totals_done = 1'b0;
    end else if (!totals_done) begin
      totals_done = 1'b1;
      if (stage_total[0] != hist_rows || stage_total[1] != hist_rows) begin
        $error("staging reads %0d and %0d, expected %0d each", stage_total[0], stage_total[1], hist_rows);
      end
    end

    last_stage = sge_watch_pkg::stage_reads;
    last_stat  = sge_watch_pkg::stat_reads;
    last_hist  = sge_watch_pkg::hist_reads;
    last_bank  = sge_watch_pkg::bank_reads;
    last_edges = sge_watch_pkg::gated_edges;
    last_stray = sge_watch_pkg::stray_reads;
  end

  // A run that never armed the checks has checked nothing
  final begin
    if (judged_cycles == 0 || idle_cycles == 0) begin
      $display("BENCH FAIL: SRAM reads judged in %0d cycles, lane clocks in %0d idle cycles", judged_cycles, idle_cycles);
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R sge_watch_gate u_watch_gate (.GCLK(GCLK));

bind fakeram_256x128 sge_watch_ram #(.UNIT(0)) u_watch_read (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x64 sge_watch_ram #(.UNIT(1)) u_watch_read (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_128x64 sge_watch_ram #(.UNIT(3)) u_watch_read (.clk(clk), .ce_in(ce_in), .we_in(we_in));

bind sge_ingress sge_watch_ingress u_watch_ingress (.*);
bind sge_lane sge_watch_lane u_watch_lane (.*);
bind ing_prob sge_watch_prob u_watch_prob (.*);

bind sge_tb sge_watch u_watch (.*);
