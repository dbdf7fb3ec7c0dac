// Pair adder of the row gradient, fed with exact BF16 products
module fp32_add_products (
  input logic        clk,
  input logic [15:0] coefficient_0,
  input logic [15:0] column_0,
  input logic [15:0] coefficient_1,
  input logic [15:0] column_1
);

  logic [31:0] product_0;
  logic [31:0] product_1;
  logic [31:0] sum;

  sge_bf16_mul u_mul_0 (
    .a       (coefficient_0),
    .b       (column_0),
    .product (product_0)
  );

  sge_bf16_mul u_mul_1 (
    .a       (coefficient_1),
    .b       (column_1),
    .product (product_1)
  );

  sge_fp32_add u_add (
    .clk (clk),
    .a   (product_0),
    .b   (product_1),
    .sum (sum)
  );

  // A product carries 16 significant bits, so the low eight bits of each
  // mantissa are zero. Cancellation beyond one bit needs a shift of 0 or
  // 1, which leaves every set bit of the total at bit 10 or above, and so
  // the leading-zero codes 18 to 27 are never formed.
  logic loaded = 1'b0;

  always_ff @(posedge clk) begin
    loaded <= 1'b1;
  end

  always_comb begin
    if (loaded) begin
      assert ((u_add.total == 28'd0) || (u_add.total[27:10] != 18'd0));
    end
  end

endmodule
