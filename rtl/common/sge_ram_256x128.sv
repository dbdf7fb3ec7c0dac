// 256-word, 128-bit SRAM for row staging, registered at the macro
module sge_ram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Macro input registers
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q     <= read | write;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // Macro
  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // Read data, three cycles after the request
  // The register holds between reads because the macro output is only
  // defined in the cycle after a read.
  logic read_done;

  always_ff @(posedge clk) begin
    read_done <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      read_data <= macro_data;
    end
  end

endmodule
