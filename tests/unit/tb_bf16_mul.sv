// BF16 multiplier against the reference model's vectors
module tb_bf16_mul;

  localparam int COUNT = 20000;

  logic [15:0] a;
  logic [15:0] b;
  logic [31:0] product;
  logic [63:0] vectors [COUNT];
  string       path;
  int          passed = 0;
  int          failed = 0;

  sge_bf16_mul dut (
    .a       (a),
    .b       (b),
    .product (product)
  );

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/lane/unit/bf16_mul.hex";
    end
    $readmemh(path, vectors);

    for (int i = 0; i < COUNT; i++) begin
      a = vectors[i][63:48];
      b = vectors[i][47:32];
      #1;
      if (product === vectors[i][31:0]) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch %0d: %h * %h gave %h, expected %h", i, a, b, product, vectors[i][31:0]);
        end
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == COUNT) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
