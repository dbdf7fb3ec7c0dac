// Behavioral model of the kit's fakeram_256x64 macro
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] memory [0:255];
  integer    word;

  // A write replaces the whole word. Read data is defined only in the cycle
  // after a read, so a consumer that samples it at any other time sees X.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      // Unknown enable or address on a possible write
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end
  end

endmodule
