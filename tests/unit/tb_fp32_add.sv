// FP32 adder against the reference model's vectors
module tb_fp32_add;

  localparam int COUNT = 20000;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] sum_open;
  logic [95:0] vectors [COUNT];
  string       path;
  int          passed = 0;
  int          failed = 0;

  initial clk = 1'b0;
  always #1 clk = ~clk;

  sge_fp32_add dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  // Variant whose last stage feeds the caller's register
  sge_fp32_add #(.OUTPUT_REGISTER(1'b0)) dut_open (
    .clk (clk),
    .a   (a),
    .b   (b),
    .sum (sum_open)
  );

  task automatic check(input int index, input logic [31:0] actual, input string name);
    if (actual === vectors[index][31:0]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10) begin
        $display("%s mismatch %0d: %h + %h gave %h, expected %h", name, index,
                 vectors[index][95:64], vectors[index][63:32], actual, vectors[index][31:0]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/unit/fp32_add.hex";
    end
    $readmemh(path, vectors);

    for (int i = 0; i < COUNT + 3; i++) begin
      @(negedge clk);
      if (i >= 2 && i < COUNT + 2) begin
        check(i - 2, sum_open, "open");
      end
      if (i >= 3) begin
        check(i - 3, sum, "registered");
      end
      if (i < COUNT) begin
        a = vectors[i][95:64];
        b = vectors[i][63:32];
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == 2 * COUNT) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
