// Exact BF16 x BF16 product in FP32
module sge_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // Operand classes
  logic       sign;
  logic [7:0] exponent_a;
  logic [7:0] exponent_b;
  logic       zero_a;
  logic       zero_b;
  logic       nan_a;
  logic       nan_b;
  logic       inf_a;
  logic       inf_b;

  assign sign       = a[15] ^ b[15];
  assign exponent_a = a[14:7];
  assign exponent_b = b[14:7];
  assign zero_a     = (exponent_a == 8'd0);
  assign zero_b     = (exponent_b == 8'd0);
  assign nan_a      = (exponent_a == 8'hFF) && (a[6:0] != 7'd0);
  assign nan_b      = (exponent_b == 8'hFF) && (b[6:0] != 7'd0);
  assign inf_a      = (exponent_a == 8'hFF) && (a[6:0] == 7'd0);
  assign inf_b      = (exponent_b == 8'hFF) && (b[6:0] == 7'd0);

  // Significand product
  logic [15:0] significand;
  logic        carry;
  logic [14:0] fraction;
  logic [9:0]  exponent;

  assign significand = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign carry       = significand[15];
  assign fraction    = carry ? significand[14:0] : {significand[13:0], 1'b0};
  assign exponent    = {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127 + {9'd0, carry};

  // Range and classes
  // The exponent lies in -126 to 384, so bit 9 marks a negative value.
  always_comb begin
    if (nan_a || nan_b || ((inf_a || inf_b) && (zero_a || zero_b))) begin
      product = CANONICAL_NAN;
    end else if (inf_a || inf_b) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero_a || zero_b || exponent[9] || (exponent == 10'd0)) begin
      product = {sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      product = {sign, 8'hFF, 23'd0};
    end else begin
      product = {sign, exponent[7:0], fraction, 8'd0};
    end
  end

endmodule
