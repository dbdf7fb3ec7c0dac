// Unit testbench for sge_fp32_mul against reference-model vectors
module ing_fp32_mul_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic [31:0] a = '0;
  logic [31:0] b = '0;
  logic [31:0] product;

  sge_fp32_mul dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  always #5 clk = ~clk;

  logic [31:0] expect_a [$];
  logic [31:0] expect_b [$];
  logic [31:0] expect_p [$];
  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    int file;
    logic [31:0] va;
    logic [31:0] vb;
    logic [31:0] vp;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "ing_fp32_mul.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h %h", va, vb, vp) == 3) begin
      expect_a.push_back(va);
      expect_b.push_back(vb);
      expect_p.push_back(vp);
    end
    $fclose(file);
    if (expect_a.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (int index = 0; index < expect_a.size() + LATENCY; index++) begin
      if (index < expect_a.size()) begin
        a = expect_a[index];
        b = expect_b[index];
      end
      @(posedge clk);
      #1;
      if (index >= LATENCY - 1 && index - (LATENCY - 1) < expect_a.size()) begin
        int vector;
        vector = index - (LATENCY - 1);
        if (product === expect_p[vector]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch %h * %h: got %h expected %h",
                     expect_a[vector], expect_b[vector], product, expect_p[vector]);
          end
        end
      end
    end
    $display("sge_fp32_mul: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("sge_fp32_mul failed");
    end
    $finish;
  end

endmodule
