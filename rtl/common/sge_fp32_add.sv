// FP32 adder, three pipeline stages.
// Stage 1 orders the operands by magnitude and aligns the smaller one, stage 2
// adds or subtracts and counts leading zeros, stage 3 normalizes, rounds to
// nearest even and packs. Denormal operands count as zero, tiny results flush
// to zero and every NaN leaves as 0x7FC00000.
module sge_fp32_add #(
  parameter bit OUTPUT_REGISTER = 1'b1
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Operand classes
  logic       sign_a;
  logic       sign_b;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       special_a;
  logic       special_b;
  logic       nan_a;
  logic       nan_b;
  logic       inf_a;
  logic       inf_b;

  assign sign_a     = a[31];
  assign sign_b     = b[31];
  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a     = (exponent_a == 8'd0);
  assign zero_b     = (exponent_b == 8'd0);
  assign special_a  = (exponent_a == 8'hFF);
  assign special_b  = (exponent_b == 8'hFF);
  assign nan_a      = special_a && (a[22:0] != 23'd0);
  assign nan_b      = special_b && (b[22:0] != 23'd0);
  assign inf_a      = special_a && (a[22:0] == 23'd0);
  assign inf_b      = special_b && (b[22:0] == 23'd0);

  // Order by magnitude
  logic        swap;
  logic        sign_big;
  logic [7:0]  exponent_big;
  logic [7:0]  exponent_small;
  logic [23:0] mantissa_big;
  logic [23:0] mantissa_small;
  logic [7:0]  shift;

  assign swap           = (b[30:0] > a[30:0]);
  assign sign_big       = swap ? sign_b : sign_a;
  assign exponent_big   = swap ? exponent_b : exponent_a;
  assign exponent_small = swap ? exponent_a : exponent_b;
  assign mantissa_big   = swap ? {~zero_b, b[22:0] & {23{~zero_b}}} : {~zero_a, a[22:0] & {23{~zero_a}}};
  assign mantissa_small = swap ? {~zero_a, a[22:0] & {23{~zero_a}}} : {~zero_b, b[22:0] & {23{~zero_b}}};
  assign shift          = exponent_big - exponent_small;

  // Align the smaller operand
  // Three bits below the mantissa (guard, round, sticky), with every bit
  // shifted past them folded into the sticky bit.
  logic [53:0] shifted_wide;
  logic [26:0] aligned;
  logic        sticky;

  assign shifted_wide = {mantissa_small, 30'd0} >> shift[4:0];
  assign sticky       = (shift >= 8'd27) ? (mantissa_small != 24'd0) : (shifted_wide[26:0] != 27'd0);
  assign aligned      = (shift >= 8'd27) ? {26'd0, sticky} : {shifted_wide[53:28], shifted_wide[27] | sticky};

  // Stage 1 registers
  logic        s1_sign;
  logic [7:0]  s1_exponent;
  logic [23:0] s1_big;
  logic [26:0] s1_small;
  logic        s1_subtract;
  logic        s1_nan;
  logic        s1_inf;
  logic        s1_inf_sign;
  logic        s1_zero_sign;

  always_ff @(posedge clk) begin
    s1_sign      <= sign_big;
    s1_exponent  <= exponent_big;
    s1_big       <= mantissa_big;
    s1_small     <= aligned;
    s1_subtract  <= sign_a ^ sign_b;
    s1_nan       <= nan_a || nan_b || (inf_a && inf_b && (sign_a != sign_b));
    s1_inf       <= inf_a || inf_b;
    s1_inf_sign  <= inf_a ? sign_a : sign_b;
    s1_zero_sign <= sign_a & sign_b;
  end

  // Add or subtract
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  assign total = s1_subtract ? ({1'b0, s1_big, 3'b000} - {1'b0, s1_small}) : ({1'b0, s1_big, 3'b000} + {1'b0, s1_small});

  always_comb begin
    leading_zeros = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(27 - i);
      end
    end
  end

  // Stage 2 registers
  logic        s2_sign;
  logic [7:0]  s2_exponent;
  logic [27:0] s2_total;
  logic [4:0]  s2_leading_zeros;
  logic        s2_nan;
  logic        s2_inf;
  logic        s2_inf_sign;
  logic        s2_zero_sign;

  always_ff @(posedge clk) begin
    s2_sign          <= s1_sign;
    s2_exponent      <= s1_exponent;
    s2_total         <= total;
    s2_leading_zeros <= leading_zeros;
    s2_nan           <= s1_nan;
    s2_inf           <= s1_inf;
    s2_inf_sign      <= s1_inf_sign;
    s2_zero_sign     <= s1_zero_sign;
  end

  // Normalize and round
  logic [27:0] normalized;
  logic [23:0] kept;
  logic        guard;
  logic        rest;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_unrounded;
  logic [9:0]  exponent_final;
  logic [22:0] fraction_final;
  logic        exact_zero;
  logic [31:0] result;

  assign normalized         = s2_total << s2_leading_zeros;
  assign kept               = normalized[27:4];
  assign guard              = normalized[3];
  assign rest               = (normalized[2:0] != 3'd0);
  assign round_up           = guard && (rest || kept[0]);
  assign rounded            = {1'b0, kept} + {24'd0, round_up};
  assign exponent_unrounded = {2'b00, s2_exponent} + 10'd1 - {5'd0, s2_leading_zeros};
  assign exponent_final     = rounded[24] ? exponent_unrounded + 10'd1 : exponent_unrounded;
  assign fraction_final     = rounded[24] ? rounded[23:1] : rounded[22:0];
  assign exact_zero         = (s2_leading_zeros == 5'd28);

  // Result classes
  // The unrounded exponent is at least -26, so bit 9 marks a negative value.
  always_comb begin
    if (s2_nan) begin
      result = CANONICAL_NAN;
    end else if (s2_inf) begin
      result = {s2_inf_sign, 8'hFF, 23'd0};
    end else if (exact_zero) begin
      result = {s2_zero_sign, 31'd0};
    end else if (exponent_final[9] || (exponent_final == 10'd0)) begin
      result = {s2_sign, 31'd0};
    end else if (exponent_final >= 10'd255) begin
      result = {s2_sign, 8'hFF, 23'd0};
    end else begin
      result = {s2_sign, exponent_final[7:0], fraction_final};
    end
  end

  // Stage 3 register
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge clk) begin
      sum <= result;
    end
  end else begin : g_output_open
    assign sum = result;
  end

endmodule
