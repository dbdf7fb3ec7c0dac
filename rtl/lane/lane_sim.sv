// Phase-A similarity partials.
// Each column keeps four interleaved FP32 sums, one per dimension residue
// mod 4, so an update always finds the previous result of its residue already
// written back. Two combining adders, each serving two columns, form
// (P0 + P1) + (P2 + P3) while the next pass refills the sums, and the four
// partials leave west on four consecutive cycles.
module lane_sim #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_valid,
  input  logic               pass_phase_a,
  input  logic [15:0]        element,
  input  logic               stage4_valid,
  input  logic               stage4_phase_a,
  input  logic               stage4_last,
  input  logic [7:0]         stage4_dim,
  input  logic [16*COLS-1:0] columns,

  output logic               part_valid,
  output logic [31:0]        part_data
);

  localparam int HOLD = 22;
  localparam int STEPS = 13;

  // Clock gate
  logic       activity;
  logic [4:0] linger;
  logic       gate_enable;
  logic       gated_clk;

  assign activity = pass_valid && pass_phase_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= '0;
    end else if (activity) begin
      linger <= 5'(HOLD - 1);
    end else if (linger != '0) begin
      linger <= linger - 5'd1;
    end
  end

  assign gate_enable = !rst_n || activity || (linger != '0);

  sge_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Element delay to the stationary data
  logic [15:0] element2;
  logic [15:0] element3;
  logic [15:0] element4;

  always_ff @(posedge gated_clk) begin
    element2 <= element;
    element3 <= element2;
    element4 <= element3;
  end

  // Products
  logic [31:0] product [COLS];
  logic [31:0] product5 [COLS];

  for (genvar j = 0; j < COLS; j++) begin : g_product
    sge_bf16_mul u_mul (
      .a       (element4),
      .b       (columns[16*j +: 16]),
      .product (product[j])
    );

    always_ff @(posedge gated_clk) begin
      product5[j] <= product[j];
    end
  end

  // Accumulate pipeline control
  logic       valid5;
  logic       valid6;
  logic       valid7;
  logic       first5;
  logic [1:0] residue5;
  logic [1:0] residue6;
  logic [1:0] residue7;
  logic       last5;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      last5  <= 1'b0;
    end else begin
      valid5 <= stage4_valid && stage4_phase_a;
      valid6 <= valid5;
      valid7 <= valid6;
      last5  <= stage4_valid && stage4_phase_a && stage4_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    first5   <= (stage4_dim[7:2] == 6'd0);
    residue5 <= stage4_dim[1:0];
    residue6 <= residue5;
    residue7 <= residue6;
  end

  // Interleaved sums
  // The adders' last stage writes the sums directly. A sum's first term of
  // the pass is added to +0, which turns a -0 product into +0 as the
  // summation order requires.
  logic [31:0] partial [COLS][4];
  logic [31:0] accumulated [COLS];

  for (genvar j = 0; j < COLS; j++) begin : g_accumulate
    logic [31:0] previous;

    assign previous = first5 ? 32'd0 : partial[j][residue5];

    sge_fp32_add #(.OUTPUT_REGISTER(1'b0)) u_add (
      .clk (gated_clk),
      .a   (previous),
      .b   (product5[j]),
      .sum (accumulated[j])
    );

    always_ff @(posedge gated_clk) begin
      if (valid7) begin
        partial[j][residue7] <= accumulated[j];
      end
    end
  end

  // Combine schedule
  // Step 0 is the cycle after the last product entered the adders. The
  // sums of residues 0 and 1 are read in steps 0 and 1 and those of residues
  // 2 and 3 in steps 2 and 3, before the next pass overwrites them.
  logic [STEPS-1:0] step;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[STEPS-2:0], last5};
    end
  end

  // Combining adders
  logic [31:0] combine_a [2];
  logic [31:0] combine_b [2];
  logic [31:0] combined [2];
  logic [31:0] hold_first [2];
  logic [31:0] hold_second [2];

  for (genvar k = 0; k < 2; k++) begin : g_combine
    always_comb begin
      combine_a[k] = hold_second[k];
      combine_b[k] = combined[k];
      if (step[0]) begin
        combine_a[k] = partial[2*k][0];
        combine_b[k] = partial[2*k][1];
      end else if (step[1]) begin
        combine_a[k] = partial[2*k+1][0];
        combine_b[k] = partial[2*k+1][1];
      end else if (step[2]) begin
        combine_a[k] = partial[2*k][2];
        combine_b[k] = partial[2*k][3];
      end else if (step[3]) begin
        combine_a[k] = partial[2*k+1][2];
        combine_b[k] = partial[2*k+1][3];
      end else if (step[5]) begin
        combine_a[k] = hold_first[k];
      end
    end

    sge_fp32_add u_add (
      .clk (gated_clk),
      .a   (combine_a[k]),
      .b   (combine_b[k]),
      .sum (combined[k])
    );

    // Pair sums in steps 3 and 4, lane partials in steps 8 and 9
    always_ff @(posedge gated_clk) begin
      if (step[3] || step[8]) begin
        hold_first[k] <= combined[k];
      end
      if (step[4] || step[9]) begin
        hold_second[k] <= combined[k];
      end
    end
  end

  // West output
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= step[9] || step[10] || step[11] || step[12];
    end
  end

  always_ff @(posedge gated_clk) begin
    case (1'b1)
      step[9]:  part_data <= hold_first[0];
      step[10]: part_data <= hold_second[0];
      step[11]: part_data <= hold_first[1];
      default:  part_data <= hold_second[1];
    endcase
  end

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
