// Similarity of each column from the four lane partials
module ing_reduce (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   part_valid,
  input  logic [127:0] part_data,

  output logic         sum_valid,
  output logic [1:0]   sum_column,
  output logic [31:0]  sum
);

  localparam int ADD_LATENCY = 3;

  // Pin registers
  logic [3:0]   valid_q;
  logic         partial_valid;
  logic [127:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= part_valid;
    data_q  <= part_data;
  end

  // The lanes run in lockstep, so a partial counts once all four have it.
  assign partial_valid = &valid_q;

  // Column count
  // The lanes send columns 0 to 3 in four consecutive cycles, all lanes in
  // the same cycles.
  logic [1:0] column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 2'd0;
    end else if (partial_valid) begin
      column <= column + 2'd1;
    end
  end

  // (L0 + L1) + (L2 + L3)
  logic [31:0] sum_low;
  logic [31:0] sum_high;

  sge_fp32_add u_add_low (
    .clk (clk),
    .a   (data_q[31:0]),
    .b   (data_q[63:32]),
    .sum (sum_low)
  );

  sge_fp32_add u_add_high (
    .clk (clk),
    .a   (data_q[95:64]),
    .b   (data_q[127:96]),
    .sum (sum_high)
  );

  sge_fp32_add u_add_total (
    .clk (clk),
    .a   (sum_low),
    .b   (sum_high),
    .sum (sum)
  );

  // Valid and column alongside the adders
  logic [2*ADD_LATENCY-1:0] valid_delay;
  logic [1:0]               column_delay [2*ADD_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[2*ADD_LATENCY-2:0], partial_valid};
    end
  end

  always_ff @(posedge clk) begin
    column_delay[0] <= column;
    for (int stage = 1; stage < 2 * ADD_LATENCY; stage++) begin
      column_delay[stage] <= column_delay[stage - 1];
    end
  end

  assign sum_valid = valid_delay[2*ADD_LATENCY-1];
  assign sum_column = column_delay[2*ADD_LATENCY-1];

endmodule
