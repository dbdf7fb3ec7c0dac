// FP32 multiply with denormals as zero and flush after rounding.
// The significand product is split over the first two stages, so a result
// leaves exactly three cycles after its operands.
module sge_fp32_mul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  // Operand classes
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_significand = {1'b1, a[22:0]};
  assign b_significand = {1'b1, b[22:0]};

  // Stage 1: partial products and exponent sum
  logic        s1_sign;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_zero;
  logic [9:0]  s1_exponent;
  logic [35:0] s1_low;
  logic [35:0] s1_high;

  always_ff @(posedge clk) begin
    s1_sign     <= a[31] ^ b[31];
    s1_nan      <= a_nan || b_nan || (a_inf && b_zero) || (a_zero && b_inf);
    s1_inf      <= a_inf || b_inf;
    s1_zero     <= a_zero || b_zero;
    s1_exponent <= {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;
    s1_low      <= a_significand * b_significand[11:0];
    s1_high     <= a_significand * b_significand[23:12];
  end

  // Stage 2: full product
  logic        s2_sign;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_zero;
  logic [9:0]  s2_exponent;
  logic [47:0] s2_full;

  always_ff @(posedge clk) begin
    s2_sign     <= s1_sign;
    s2_nan      <= s1_nan;
    s2_inf      <= s1_inf;
    s2_zero     <= s1_zero;
    s2_exponent <= s1_exponent;
    s2_full     <= {s1_high, 12'd0} + {12'd0, s1_low};
  end

  // Stage 3: normalize, round to nearest even, range
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  biased;

  always_comb begin
    if (s2_full[47]) begin
      kept   = s2_full[46:24];
      guard  = s2_full[23];
      sticky = |s2_full[22:0];
    end else begin
      kept   = s2_full[45:23];
      guard  = s2_full[22];
      sticky = |s2_full[21:0];
    end
    round_up          = guard && (sticky || kept[0]);
    {carry, fraction} = {1'b0, kept} + {23'd0, round_up};
    biased            = s2_exponent + {9'd0, s2_full[47]} + {9'd0, carry};
  end

  always_ff @(posedge clk) begin
    if (s2_nan) begin
      product <= 32'h7FC00000;
    end else if (s2_inf) begin
      product <= {s2_sign, 31'h7F800000};
    end else if (s2_zero || biased[9] || (biased == 10'd0)) begin
      product <= {s2_sign, 31'd0};
    end else if (biased >= 10'd255) begin
      product <= {s2_sign, 31'h7F800000};
    end else begin
      product <= {s2_sign, biased[7:0], fraction};
    end
  end

endmodule
