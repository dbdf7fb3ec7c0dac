// Probability unit: the four coefficients of a row from its similarities.
// One pipeline serves the row. The logits of the four columns are kept, then
// eight items (row and column term of each column in turn) pass through one
// adder and one exponential, the pairs are summed, the one-hot is taken off
// and the result is scaled and rounded to BF16.
module ing_prob (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         sum_valid,
  input  logic [1:0]   sum_column,
  input  logic [31:0]  sum,

  input  logic [31:0]  scale,
  input  logic [31:0]  coefficient_scale,

  input  logic         context_push,
  input  logic [31:0]  context_lse,
  input  logic [31:0]  context_index,
  input  logic         context_buffer,
  input  logic [127:0] lse_column_0,
  input  logic [127:0] lse_column_1,
  input  logic [31:0]  base_column_0,
  input  logic [31:0]  base_column_1,

  output logic         coef_valid,
  output logic [63:0]  coef_data
);

  localparam int ADD_LATENCY = 3;
  localparam int MUL_LATENCY = 3;
  localparam int EXP_LATENCY = 9;
  localparam int TERM_LATENCY = ADD_LATENCY + EXP_LATENCY;
  localparam int TAIL_LATENCY = ADD_LATENCY + MUL_LATENCY;
  localparam logic [31:0] MINUS_TWO = 32'hC0000000;
  localparam logic [31:0] MINUS_ZERO = 32'h80000000;

  // Row context queue
  // Each row's LSE, global index and buffer are taken at its pass start,
  // because staging reuses the slot before the coefficients are formed.
  logic [31:0] queue_lse [2];
  logic [31:0] queue_index [2];
  logic        queue_buffer [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign queue_pop = sum_valid && (sum_column == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (context_push) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, context_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (context_push) begin
      queue_lse[queue_write]    <= context_lse;
      queue_index[queue_write]  <= context_index;
      queue_buffer[queue_write] <= context_buffer;
    end
  end

  // Current row
  // The next row's similarities come at least one 16-cycle pass later, after
  // the sequencer below has finished with these registers.
  logic [31:0] row_lse;
  logic [31:0] row_index;
  logic        row_buffer;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      row_lse    <= queue_lse[queue_read];
      row_index  <= queue_index[queue_read];
      row_buffer <= queue_buffer[queue_read];
    end
  end

  // One-hot columns
  logic [31:0] index_offset;
  logic [3:0]  match;

  always_ff @(posedge clk) begin
    index_offset <= row_index - (row_buffer ? base_column_1 : base_column_0);
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      match[column] <= (index_offset[31:2] == 30'd0) && (index_offset[1:0] == 2'(column));
    end
  end

  // Logits
  logic [31:0] logit;
  logic [MUL_LATENCY-1:0] logit_valid;
  logic [1:0]  logit_column [MUL_LATENCY];

  sge_fp32_mul u_logit (
    .clk     (clk),
    .a       (scale),
    .b       (sum),
    .product (logit)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      logit_valid <= '0;
    end else begin
      logit_valid <= {logit_valid[MUL_LATENCY-2:0], sum_valid};
    end
  end

  always_ff @(posedge clk) begin
    logit_column[0] <= sum_column;
    for (int stage = 1; stage < MUL_LATENCY; stage++) begin
      logit_column[stage] <= logit_column[stage - 1];
    end
  end

  logic [31:0] logit_hold [4];

  always_ff @(posedge clk) begin
    if (logit_valid[MUL_LATENCY-1]) begin
      logit_hold[logit_column[MUL_LATENCY-1]] <= logit;
    end
  end

  // Item sequencer
  // Item 2j is the row term of column j and item 2j + 1 its column term.
  // Column j's logit is held one cycle before item 2j needs it.
  logic       sequence_active;
  logic [2:0] sequence_step;
  logic       sequence_start;

  assign sequence_start = logit_valid[MUL_LATENCY-1] && (logit_column[MUL_LATENCY-1] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step   <= 3'd0;
    end else if (sequence_start) begin
      sequence_active <= 1'b1;
      sequence_step   <= 3'd0;
    end else if (sequence_active) begin
      sequence_step <= sequence_step + 3'd1;
      if (sequence_step == 3'd7) begin
        sequence_active <= 1'b0;
      end
    end
  end

  logic [1:0]   item_column;
  logic         item_kind;
  logic [127:0] lse_columns;
  logic [31:0]  lse_column;

  assign item_column = sequence_step[2:1];
  assign item_kind = sequence_step[0];
  assign lse_columns = row_buffer ? lse_column_1 : lse_column_0;
  always_comb begin
    case (item_column)
      2'd0:    lse_column = lse_columns[31:0];
      2'd1:    lse_column = lse_columns[63:32];
      2'd2:    lse_column = lse_columns[95:64];
      default: lse_column = lse_columns[127:96];
    endcase
  end

  // Exponent arguments, x - lse
  logic [31:0] term_logit;
  logic [31:0] term_lse;
  logic        term_valid;
  logic        term_kind;
  logic [1:0]  term_column;
  logic        term_match;

  always_ff @(posedge clk) begin
    term_logit <= logit_hold[item_column];
    term_lse   <= item_kind ? {~lse_column[31], lse_column[30:0]} : {~row_lse[31], row_lse[30:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= sequence_active;
    end
  end

  always_ff @(posedge clk) begin
    term_kind   <= item_kind;
    term_column <= item_column;
    term_match  <= match[item_column];
  end

  logic [31:0] argument;
  logic [31:0] power;

  sge_fp32_add u_argument (
    .clk (clk),
    .a   (term_logit),
    .b   (term_lse),
    .sum (argument)
  );

  sge_fp32_exp u_exp (
    .clk     (clk),
    .operand (argument),
    .result  (power)
  );

  logic [TERM_LATENCY-1:0] power_valid;
  logic [3:0]              power_tag [TERM_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_valid <= '0;
    end else begin
      power_valid <= {power_valid[TERM_LATENCY-2:0], term_valid};
    end
  end

  always_ff @(posedge clk) begin
    power_tag[0] <= {term_match, term_column, term_kind};
    for (int stage = 1; stage < TERM_LATENCY; stage++) begin
      power_tag[stage] <= power_tag[stage - 1];
    end
  end

  logic       power_last_valid;
  logic       power_kind;
  logic [1:0] power_column;
  logic       power_match;

  assign power_last_valid = power_valid[TERM_LATENCY-1];
  assign {power_match, power_column, power_kind} = power_tag[TERM_LATENCY-1];

  // u = e_r + e_c, then v = u - 2 on the matching column
  // One adder takes both steps. A row's column terms leave the exponential
  // every other cycle, so each u comes out three cycles after its operands,
  // in a cycle that no pair uses, and goes straight back in. The columns
  // that do not match add -0, which returns u unchanged.
  logic [31:0] power_row;

  always_ff @(posedge clk) begin
    if (power_last_valid && !power_kind) begin
      power_row <= power;
    end
  end

  logic                   pair_issue;
  logic [ADD_LATENCY-1:0] pair_valid;
  logic [ADD_LATENCY-1:0] pair_match;
  logic [1:0]             pair_column [ADD_LATENCY];
  logic                   offset_issue;
  logic [31:0]            combined;
  logic [31:0]            combine_a;
  logic [31:0]            combine_b;

  assign pair_issue = power_last_valid && power_kind;
  assign offset_issue = pair_valid[ADD_LATENCY-1];
  assign combine_a = offset_issue ? combined : power_row;
  assign combine_b = offset_issue ? (pair_match[ADD_LATENCY-1] ? MINUS_TWO : MINUS_ZERO) : power;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      pair_valid <= {pair_valid[ADD_LATENCY-2:0], pair_issue};
    end
  end

  always_ff @(posedge clk) begin
    pair_match     <= {pair_match[ADD_LATENCY-2:0], power_match};
    pair_column[0] <= power_column;
    for (int stage = 1; stage < ADD_LATENCY; stage++) begin
      pair_column[stage] <= pair_column[stage - 1];
    end
  end

  sge_fp32_add u_combine (
    .clk (clk),
    .a   (combine_a),
    .b   (combine_b),
    .sum (combined)
  );

  // w = c * v
  logic [31:0] weighted;

  sge_fp32_mul u_weight (
    .clk     (clk),
    .a       (coefficient_scale),
    .b       (combined),
    .product (weighted)
  );

  logic [TAIL_LATENCY-1:0] weight_valid;
  logic [1:0]              weight_column [TAIL_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= '0;
    end else begin
      weight_valid <= {weight_valid[TAIL_LATENCY-2:0], offset_issue};
    end
  end

  always_ff @(posedge clk) begin
    weight_column[0] <= pair_column[ADD_LATENCY-1];
    for (int stage = 1; stage < TAIL_LATENCY; stage++) begin
      weight_column[stage] <= weight_column[stage - 1];
    end
  end

  // BF16 round to nearest even
  logic [15:0] rounded;
  logic        round_up;

  assign round_up = (weighted[15:0] > 16'h8000) || ((weighted[15:0] == 16'h8000) && weighted[16]);

  always_comb begin
    if (weighted[30:23] == 8'hFF) begin
      rounded = (weighted[22:0] != 23'd0) ? 16'h7FC0 : weighted[31:16];
    end else begin
      rounded = weighted[31:16] + {15'd0, round_up};
    end
  end

  // Coefficient set
  logic [47:0] gathered;
  logic        weight_last_valid;
  logic [1:0]  weight_last_column;

  assign weight_last_valid = weight_valid[TAIL_LATENCY-1];
  assign weight_last_column = weight_column[TAIL_LATENCY-1];

  // Each column's slot is written under its own constant index, since the
  // RTL reader used for mutation testing drops a variable part-select here.
  always_ff @(posedge clk) begin
    for (int column = 0; column < 3; column++) begin
      if (weight_last_valid && (weight_last_column == 2'(column))) begin
        gathered[16*column +: 16] <= rounded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= weight_last_valid && (weight_last_column == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (weight_last_valid && (weight_last_column == 2'd3)) begin
      coef_data <= {rounded, gathered};
    end
  end

endmodule
