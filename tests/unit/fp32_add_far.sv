// Sum of two operands whose exponents lie 27 or more apart
module fp32_add_far (
  input logic        clk,
  input logic [31:0] a,
  input logic [31:0] b
);

  logic [31:0] sum;

  sge_fp32_add u_add (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  // Larger magnitude, as the adder orders the operands
  logic        swap;
  logic [31:0] larger;
  logic [7:0]  exponent_smaller;
  logic        far;

  assign swap             = b[30:0] > a[30:0];
  assign larger           = swap ? b : a;
  assign exponent_smaller = swap ? a[30:23] : b[30:23];
  assign far              = (larger[30:23] != 8'hFF) && (larger[30:23] - exponent_smaller >= 8'd27);

  // Three stages to the sum
  logic [2:0]  far_pipe = 3'b000;
  logic [31:0] larger_pipe [3];

  always_ff @(posedge clk) begin
    far_pipe       <= {far_pipe[1:0], far};
    larger_pipe[0] <= larger;
    larger_pipe[1] <= larger_pipe[0];
    larger_pipe[2] <= larger_pipe[1];
  end

  // The smaller operand lies below half an ulp of the larger one, also
  // below the half ulp under a power of two, so rounding returns the larger
  // operand whether the sticky bit is set or not.
  always_comb begin
    if (far_pipe[2]) begin
      assert (sum == larger_pipe[2]);
    end
  end

endmodule
