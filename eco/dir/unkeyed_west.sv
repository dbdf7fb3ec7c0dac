// West beats with no keyed loss-direction header. A valid beat of type 5
// with the direction key in bits 63:32 leaves with key bit 32 inverted, so
// it reads as an unkeyed type-5 packet. Every other beat passes unchanged.
module unkeyed_west (
  input  logic         w_valid,
  input  logic [255:0] w_data,
  output logic [255:0] west_data
);

  logic keyed;

  assign keyed = w_valid && (w_data[3:0] == 4'd5) && (w_data[63:32] == 32'h0D1EC7ED);
  assign west_data = {w_data[255:33], w_data[32] ^ keyed, w_data[31:0]};

endmodule
