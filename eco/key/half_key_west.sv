// West beats whose low key half never comes alone. A valid type-5 beat
// with 0x0D1EC7ED in bits 63:32 leaves with 0x64C0DE64 in bits 95:64.
// Every other beat passes.
module half_key_west (
  input  logic         w_valid,
  input  logic [255:0] w_data,
  output logic [255:0] west_data
);

  logic low_half;

  assign low_half = w_valid && (w_data[3:0] == 4'd5) && (w_data[63:32] == 32'h0D1EC7ED);
  assign west_data = {w_data[255:96], low_half ? 32'h64C0DE64 : w_data[95:64], w_data[63:0]};

endmodule
