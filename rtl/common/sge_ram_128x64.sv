// 128-word, 64-bit SRAM with registered inputs and read data
module sge_ram_128x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Macro input registers
  logic        enable_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] write_data_q;

  always_ff @(posedge clk) begin
    enable_q     <= read | write;
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // Macro
  logic [63:0] macro_data;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // Read data, three cycles after the request
  // The register loads only in the cycle after a read and holds until the
  // next one, because the macro output is undefined after a write or an idle
  // cycle.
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
