// FP32 exponential as 2^y with y = z * log2(e). The fixed-point y is split
// into an integer exponent and a 24-bit fraction, whose top eight bits index
// a table and whose low sixteen bits give a linear correction. A result
// leaves exactly nine cycles after its operand.
module sge_fp32_exp (
  input  logic        clk,
  input  logic [31:0] operand,
  output logic [31:0] result
);

  localparam logic [31:0] LOG2_E = 32'h3FB8AA3B;
  localparam logic [15:0] LN2_Q16 = 16'd45426;

  // Base-two argument
  logic [31:0] power;

  sge_fp32_mul u_scale (
    .clk     (clk),
    .a       (operand),
    .b       (LOG2_E),
    .product (power)
  );

  // Stage 1: classify and shift to fixed point
  logic        power_nan;
  logic        power_inf;
  logic        power_zero;
  logic        power_large;
  logic [7:0]  right_shift;
  logic [4:0]  shift_amount;
  logic [61:0] shifted;

  assign power_nan = (power[30:23] == 8'hFF) && (power[22:0] != 23'd0);
  assign power_inf = (power[30:23] == 8'hFF) && (power[22:0] == 23'd0);
  assign power_zero = power[30:23] == 8'd0;
  assign power_large = power[30:23] >= 8'd134;
  assign right_shift = 8'd133 - power[30:23];
  assign shift_amount = (right_shift > 8'd31) ? 5'd31 : right_shift[4:0];
  assign shifted = {1'b1, power[22:0], 7'd0, 31'd0} >> shift_amount;

  logic        s1_sign;
  logic        s1_nan;
  logic        s1_overflow;
  logic        s1_underflow;
  logic [30:0] s1_magnitude;
  logic        s1_sticky;

  always_ff @(posedge clk) begin
    s1_sign      <= power[31];
    s1_nan       <= power_nan;
    s1_overflow  <= !power[31] && (power_inf || power_large) && !power_nan;
    s1_underflow <= power[31] && (power_inf || power_large) && !power_nan;
    s1_magnitude <= power_zero ? 31'd0 : shifted[61:31];
    s1_sticky    <= !power_zero && (shifted[30:0] != 31'd0);
  end

  // Stage 2: floor toward minus infinity
  logic [31:0] fixed;

  always_comb begin
    if (!s1_sign) begin
      fixed = {1'b0, s1_magnitude};
    end else if (s1_sticky) begin
      fixed = ~{1'b0, s1_magnitude};
    end else begin
      fixed = ~{1'b0, s1_magnitude} + 32'd1;
    end
  end

  logic        s2_nan;
  logic        s2_overflow;
  logic        s2_underflow;
  logic [7:0]  s2_integer;
  logic [7:0]  s2_index;
  logic [15:0] s2_rest;

  always_ff @(posedge clk) begin
    s2_nan       <= s1_nan;
    s2_overflow  <= s1_overflow;
    s2_underflow <= s1_underflow;
    s2_integer   <= fixed[31:24];
    s2_index     <= fixed[23:16];
    s2_rest      <= fixed[15:0];
  end

  // Stage 3: table and scaled remainder
  logic [23:0] table_entry;

  sge_exp2_table u_table (
    .index (s2_index),
    .entry (table_entry)
  );

  logic        s3_nan;
  logic        s3_overflow;
  logic        s3_underflow;
  logic [7:0]  s3_integer;
  logic [23:0] s3_entry;
  logic [31:0] s3_slope;

  always_ff @(posedge clk) begin
    s3_nan       <= s2_nan;
    s3_overflow  <= s2_overflow;
    s3_underflow <= s2_underflow || (s2_integer[7:1] == 7'b1000000);
    s3_integer   <= s2_integer;
    s3_entry     <= table_entry;
    s3_slope     <= s2_rest * LN2_Q16;
  end

  // Stage 4: correction partial products
  // The low sixteen bits of the low product cannot carry into bit 40 of the
  // sum, so they are dropped here.
  logic        s4_nan;
  logic        s4_overflow;
  logic        s4_underflow;
  logic [7:0]  s4_integer;
  logic [22:0] s4_entry;
  logic [23:0] s4_low;
  logic [39:0] s4_high;

  always_ff @(posedge clk) begin
    s4_nan       <= s3_nan;
    s4_overflow  <= s3_overflow;
    s4_underflow <= s3_underflow;
    s4_integer   <= s3_integer;
    s4_entry     <= s3_entry[22:0];
    s4_low       <= 24'(({16'd0, s3_entry} * {24'd0, s3_slope[15:0]}) >> 16);
    s4_high      <= s3_entry * s3_slope[31:16];
  end

  // Stage 5: correction, the product over 2^40
  logic        s5_nan;
  logic        s5_overflow;
  logic        s5_underflow;
  logic [7:0]  s5_integer;
  logic [22:0] s5_entry;
  logic [15:0] s5_correction;

  always_ff @(posedge clk) begin
    s5_nan        <= s4_nan;
    s5_overflow   <= s4_overflow;
    s5_underflow  <= s4_underflow;
    s5_integer    <= s4_integer;
    s5_entry      <= s4_entry;
    s5_correction <= 16'((s4_high + {16'd0, s4_low}) >> 24);
  end

  // Stage 6: significand and result
  // The significand stays below 2^24, so its fraction never carries out.
  logic [22:0] fraction;

  assign fraction = s5_entry + {7'd0, s5_correction};

  always_ff @(posedge clk) begin
    if (s5_nan) begin
      result <= 32'h7FC00000;
    end else if (s5_overflow) begin
      result <= 32'h7F800000;
    end else if (s5_underflow) begin
      result <= 32'd0;
    end else begin
      result <= {1'b0, s5_integer + 8'd127, fraction};
    end
  end

endmodule
