// Phase-B row gradient: dI = (q0 + q1) + (q2 + q3) with q_j = G_j T[j][m].
// The four products are exact, so only the three additions round, and the
// result leaves east a fixed twelve cycles after the pass cycle reached the
// lane port.
module lane_rgrad #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_valid,
  input  logic               pass_phase_b,
  input  logic               stage4_valid,
  input  logic               stage4_phase_b,
  input  logic [16*COLS-1:0] columns,
  input  logic [16*COLS-1:0] coefficients,

  output logic               rg_valid,
  output logic [31:0]        rg_data
);

  localparam int HOLD = 14;
  localparam int DEPTH = 7;

  // Clock gate
  logic       activity;
  logic [3:0] linger;
  logic       gate_enable;
  logic       gated_clk;

  assign activity = pass_valid && pass_phase_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= '0;
    end else if (activity) begin
      linger <= 4'(HOLD - 1);
    end else if (linger != '0) begin
      linger <= linger - 4'd1;
    end
  end

  assign gate_enable = !rst_n || activity || (linger != '0);

  sge_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Products
  logic [31:0] product [COLS];
  logic [31:0] product5 [COLS];

  for (genvar j = 0; j < COLS; j++) begin : g_product
    sge_bf16_mul u_mul (
      .a       (coefficients[16*j +: 16]),
      .b       (columns[16*j +: 16]),
      .product (product[j])
    );

    always_ff @(posedge gated_clk) begin
      product5[j] <= product[j];
    end
  end

  // Pair sums
  logic [31:0] sum01;
  logic [31:0] sum23;
  logic [31:0] total;

  sge_fp32_add u_add01 (
    .clk (gated_clk),
    .a   (product5[0]),
    .b   (product5[1]),
    .sum (sum01)
  );

  sge_fp32_add u_add23 (
    .clk (gated_clk),
    .a   (product5[2]),
    .b   (product5[3]),
    .sum (sum23)
  );

  // Final sum
  sge_fp32_add u_add_total (
    .clk (gated_clk),
    .a   (sum01),
    .b   (sum23),
    .sum (total)
  );

  // Valid alignment
  logic [DEPTH-1:0] valid_pipe;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      rg_valid   <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], stage4_valid && stage4_phase_b};
      rg_valid   <= valid_pipe[DEPTH-1];
    end
  end

  // East output
  always_ff @(posedge gated_clk) begin
    rg_data <= total;
  end

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
