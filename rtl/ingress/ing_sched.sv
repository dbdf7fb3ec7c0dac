// Pass scheduler. Rows are staged in order. A pass is committed when its row
// is staged and the pending rows allow it, and it is issued in pairs of
// cycles on the free-running pair toggle, each phase-B pair against two
// row-gradient credits. The scheduler also holds the config and drain
// barriers, starts the drain on a fixed toggle phase and counts the cycles
// after reset before the west port opens.
module ing_sched (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_header,
  input  logic [31:0] row_lse,
  input  logic [31:0] row_index,
  input  logic        row_waiting,
  input  logic        row_receiving,
  input  logic        row_beat_last,
  input  logic        drain_accept,
  input  logic        block_pending,
  input  logic        active,
  input  logic [7:0]  row_dims,
  input  logic        coef_valid,
  input  logic        crd_valid,

  output logic        init_done,
  output logic        toggle,
  output logic        pass_busy,
  output logic        slot_free,
  output logic        config_clear,
  output logic        drain_go,
  output logic [1:0]  receive_slot,

  output logic        issue_valid,
  output logic        issue_phase_a,
  output logic [7:0]  issue_dim,
  output logic [1:0]  issue_slot,

  output logic        context_push,
  output logic [31:0] context_lse,
  output logic [31:0] context_index,
  output logic        context_buffer,
  output logic        swap_done,

  output logic        row_valid,
  output logic        row_first,
  output logic        row_last,
  output logic        row_phase_a,
  output logic        row_phase_b,
  output logic        row_swap,
  output logic        row_drain
);

  // Cycles after the local reset: the west port may open 144 cycles later,
  // which is edge R + 147 at the chip pin, and credit pulses count from 19
  // cycles on, the first that can carry a pulse sent from chip cycle R + 16.
  localparam logic [7:0] OPEN_DELAY = 8'd144;
  localparam logic [7:0] CREDIT_DELAY = 8'd19;
  localparam logic [3:0] DRAIN_SPACING = 4'd9;
  localparam logic [4:0] CONFIG_QUIET = 5'd16;

  // Reset count
  logic [7:0] init_count;
  logic       credit_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= 8'd0;
    end else if (init_count != 8'hFF) begin
      init_count <= init_count + 8'd1;
    end
  end

  assign init_done = init_count >= OPEN_DELAY;
  assign credit_open = init_count >= CREDIT_DELAY;

  // Pair toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
    end
  end

  // Staged rows
  logic [31:0] slot_lse [4];
  logic [31:0] slot_index [4];
  logic        slot_swap [4];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  occupancy;
  logic [2:0]  staged;
  logic [1:0]  pending;
  logic [1:0]  coef_ready;
  logic        slot_release;

  always_ff @(posedge clk) begin
    if (row_header) begin
      slot_lse[write_slot]   <= row_lse;
      slot_index[write_slot] <= row_index;
      slot_swap[write_slot]  <= block_pending;
    end
  end

  assign slot_free = occupancy != 3'd4;

  // Pass commit
  logic       next_valid;
  logic       next_phase_a;
  logic       next_phase_b;
  logic       next_swap;
  logic [1:0] next_slot;
  logic       next_aged;
  logic       head_swap;
  logic       can_a;
  logic       can_b;
  logic       fits_a;
  logic       upcoming_plain;
  logic       commit;
  logic       commit_a;
  logic       commit_b;
  logic       drain_active;

  assign head_swap = slot_swap[read_slot];
  assign can_a = (staged != 3'd0) && (!head_swap || (pending == 2'd0));
  assign can_b = (pending != 2'd0) && (coef_ready != 2'd0) && !drain_active;
  assign fits_a = can_b ? (pending <= 2'd2) : (pending <= 2'd1);

  // Phase-B-only passes flush the last rows when no ordinary row is on its
  // way. A row that swaps buffers needs every earlier row flushed first.
  always_comb begin
    if ((staged != 3'd0) || row_receiving) begin
      upcoming_plain = !head_swap;
    end else begin
      upcoming_plain = row_waiting && !block_pending;
    end
  end

  assign commit = !next_valid && ((can_a && fits_a) || (can_b && !upcoming_plain));
  assign commit_a = commit && can_a && fits_a;
  assign commit_b = commit && can_b;

  // Current pass and pair issue
  logic       pass_valid;
  logic       pass_phase_a;
  logic       pass_phase_b;
  logic       pass_swap;
  logic [1:0] pass_slot;
  logic [7:0] pass_dim;
  logic [7:0] credits;
  logic       take_next;
  logic       live_phase_a;
  logic       live_phase_b;
  logic       live_swap;
  logic [1:0] live_slot;
  logic [7:0] live_dim;
  logic       live;
  logic       pair_go;
  logic       pair_last;
  logic       second_pending;
  logic       second_last;

  assign take_next = toggle && !pass_valid && next_valid && next_aged;
  assign live = pass_valid || take_next;
  assign live_phase_a = pass_valid ? pass_phase_a : next_phase_a;
  assign live_phase_b = pass_valid ? pass_phase_b : next_phase_b;
  assign live_swap = pass_valid ? pass_swap : next_swap;
  assign live_slot = pass_valid ? pass_slot : next_slot;
  assign live_dim = pass_valid ? pass_dim : 8'd0;
  assign pair_go = toggle && live && (!live_phase_b || (credits >= 8'd2));
  assign pair_last = (live_dim + 8'd1) == row_dims;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_aged  <= 1'b0;
    end else if (commit) begin
      next_valid <= 1'b1;
      next_aged  <= 1'b0;
    end else if (take_next) begin
      next_valid <= 1'b0;
    end else begin
      next_aged <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      next_phase_a <= commit_a;
      next_phase_b <= commit_b;
      next_swap    <= commit_a && head_swap;
      next_slot    <= read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_valid <= 1'b0;
    end else if (pair_go && pair_last) begin
      pass_valid <= 1'b0;
    end else if (take_next) begin
      pass_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      pass_phase_a <= next_phase_a;
      pass_phase_b <= next_phase_b;
      pass_swap    <= next_swap;
      pass_slot    <= next_slot;
    end
    if (take_next && !pair_go) begin
      pass_dim <= 8'd0;
    end else if (pair_go) begin
      pass_dim <= live_dim + 8'd2;
    end
  end

  // Issue registers
  // The first cycle of a pair is issued on toggle phase 0 with an even
  // dimension, the second follows without a check.
  logic issue_first;
  logic issue_last;
  logic issue_phase_b;
  logic issue_swap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      second_pending <= 1'b0;
    end else begin
      issue_valid    <= pair_go || second_pending;
      second_pending <= pair_go;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_go) begin
      issue_phase_a <= live_phase_a;
      issue_phase_b <= live_phase_b;
      issue_swap    <= live_swap;
      issue_slot    <= live_slot;
      issue_dim     <= live_dim;
      issue_first   <= live_dim == 8'd0;
      issue_last    <= 1'b0;
      second_last   <= pair_last;
    end else if (second_pending) begin
      issue_dim   <= issue_dim + 8'd1;
      issue_first <= 1'b0;
      issue_last  <= second_last;
    end
  end

  assign pass_busy = pass_valid || next_valid;

  // Row context at pass start
  logic pass_start_a;

  assign pass_start_a = pair_go && (live_dim == 8'd0) && live_phase_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_push <= 1'b0;
    end else begin
      context_push <= pass_start_a;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start_a) begin
      context_lse    <= slot_lse[live_slot];
      context_index  <= slot_index[live_slot];
      context_buffer <= live_swap ? ~active : active;
    end
  end

  assign slot_release = pair_go && pair_last && live_phase_a;

  // Row accounting
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= 2'd0;
      receive_slot <= 2'd0;
      read_slot    <= 2'd0;
      occupancy    <= 3'd0;
      staged       <= 3'd0;
      pending      <= 2'd0;
      coef_ready   <= 2'd0;
    end else begin
      if (row_header) begin
        write_slot   <= write_slot + 2'd1;
        receive_slot <= write_slot;
      end
      if (commit_a) begin
        read_slot <= read_slot + 2'd1;
      end
      occupancy  <= occupancy + {2'd0, row_header} - {2'd0, slot_release};
      staged     <= staged + {2'd0, row_beat_last} - {2'd0, commit_a};
      pending    <= pending + {1'b0, commit_a} - {1'b0, commit_b};
      coef_ready <= coef_ready + {1'b0, coef_valid} - {1'b0, commit_b};
    end
  end

  // Credit account
  logic crd_q;

  always_ff @(posedge clk) begin
    crd_q <= crd_valid;
  end

  logic [8:0] credit_sum;

  assign credit_sum = {1'b0, credits} + {8'd0, crd_q && credit_open}
                    - ((pair_go && live_phase_b) ? 9'd2 : 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 8'd0;
    end else begin
      credits <= credit_sum[8] ? 8'hFF : credit_sum[7:0];
    end
  end

  // Lane port stages
  // Four cycles separate the issue registers from the ports, the same as
  // the staging read of row_elem.
  logic [5:0] port_delay [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_delay[0] <= 6'd0;
      port_delay[1] <= 6'd0;
      port_delay[2] <= 6'd0;
    end else begin
      port_delay[0] <= {issue_valid, issue_valid && issue_first, issue_valid && issue_last,
                        issue_valid && issue_phase_a, issue_valid && issue_phase_b,
                        issue_valid && issue_first && issue_swap};
      port_delay[1] <= port_delay[0];
      port_delay[2] <= port_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid   <= 1'b0;
      row_first   <= 1'b0;
      row_last    <= 1'b0;
      row_phase_a <= 1'b0;
      row_phase_b <= 1'b0;
      row_swap    <= 1'b0;
    end else begin
      {row_valid, row_first, row_last, row_phase_a, row_phase_b, row_swap} <= port_delay[2];
    end
  end

  // The buffers swap in the cycle row_swap reaches the lanes, so a block
  // held behind the swap reaches them at least four cycles after it.
  assign swap_done = row_swap;

  // Drain
  // The drain starts on the odd toggle phase so that row_drain is always
  // driven on the even phase, and it runs for D + 8 cycles from row_drain,
  // until the lanes' last zero write has landed.
  logic        drain_start;
  logic [10:0] drain_count;
  logic [3:0]  since_phase_b;
  logic [4:0]  quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      row_drain   <= 1'b0;
    end else begin
      drain_start <= drain_accept;
      row_drain   <= drain_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 11'd0;
    end else if (row_drain) begin
      drain_count <= {1'b0, row_dims, 2'b00} + 11'd11;
    end else if (drain_count != 11'd0) begin
      drain_count <= drain_count - 11'd1;
    end
  end

  assign drain_active = (drain_count != 11'd0) || row_drain || drain_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_phase_b <= 4'hF;
      quiet         <= 5'h1F;
    end else begin
      if ((pair_go && live_phase_b) || (issue_valid && issue_phase_b)) begin
        since_phase_b <= 4'd0;
      end else if (since_phase_b != 4'hF) begin
        since_phase_b <= since_phase_b + 4'd1;
      end
      if (issue_valid) begin
        quiet <= 5'd0;
      end else if (quiet != 5'h1F) begin
        quiet <= quiet + 5'd1;
      end
    end
  end

  logic rows_idle;

  assign rows_idle = (staged == 3'd0) && !row_receiving && (pending == 2'd0) && !pass_valid
                   && !next_valid && (occupancy == 3'd0);
  assign drain_go = !toggle && rows_idle && (since_phase_b >= DRAIN_SPACING) && !drain_active;
  assign config_clear = rows_idle && !drain_active && (quiet >= CONFIG_QUIET);

endmodule
