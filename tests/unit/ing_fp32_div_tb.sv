// Unit testbench for sge_fp32_div against reference-model vectors
module ing_fp32_div_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic [31:0] dividend = '0;
  logic [31:0] count = '0;
  logic        busy;
  logic [31:0] quotient;

  sge_fp32_div dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .dividend (dividend),
    .count    (count),
    .busy     (busy),
    .quotient (quotient)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  initial begin
    string path;
    int file;
    int cycles;
    int longest;
    logic [31:0] vs;
    logic [31:0] vn;
    logic [31:0] vc;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "ing_fp32_div.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    longest = 0;
    repeat (3) @(posedge clk);
    #1;
    if (quotient !== 32'h3F000000) begin
      $error("reset value %h", quotient);
      failed++;
    end
    rst_n = 1'b1;

    while ($fscanf(file, "%h %h %h", vs, vn, vc) == 3) begin
      dividend = vs;
      count = vn;
      start = 1'b1;
      @(posedge clk);
      #1;
      start = 1'b0;
      dividend = 'x;
      count = 'x;
      cycles = 1;
      while (busy) begin
        @(posedge clk);
        #1;
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (quotient === vc) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10) begin
          $display("mismatch %h / 2*%0d: got %h expected %h", vs, vn, quotient, vc);
        end
      end
    end
    $fclose(file);
    $display("sge_fp32_div: longest division %0d cycles", longest);
    $display("sge_fp32_div: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $error("sge_fp32_div failed");
    end
    $finish;
  end

endmodule
