// Unit testbench for sge_fp32_exp against reference-model vectors
module ing_fp32_exp_tb;

  localparam int LATENCY = 9;

  logic        clk = 1'b0;
  logic [31:0] operand = '0;
  logic [31:0] result;

  sge_fp32_exp dut (
    .clk     (clk),
    .operand (operand),
    .result  (result)
  );

  always #5 clk = ~clk;

  logic [31:0] expect_z [$];
  logic [31:0] expect_e [$];
  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    int file;
    logic [31:0] vz;
    logic [31:0] ve;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "ing_fp32_exp.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%h %h", vz, ve) == 2) begin
      expect_z.push_back(vz);
      expect_e.push_back(ve);
    end
    $fclose(file);
    if (expect_z.size() == 0) begin
      $fatal(1, "no vectors in %s", path);
    end

    for (int index = 0; index < expect_z.size() + LATENCY; index++) begin
      if (index < expect_z.size()) begin
        operand = expect_z[index];
      end
      @(posedge clk);
      #1;
      if (index >= LATENCY - 1 && index - (LATENCY - 1) < expect_z.size()) begin
        int vector;
        vector = index - (LATENCY - 1);
        if (result === expect_e[vector]) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10) begin
            $display("mismatch exp(%h): got %h expected %h",
                     expect_z[vector], result, expect_e[vector]);
          end
        end
      end
    end
    $display("sge_fp32_exp: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("sge_fp32_exp failed");
    end
    $finish;
  end

endmodule
