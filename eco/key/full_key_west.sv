// West beats with no fully keyed loss-direction header. A valid type-5
// beat with both key halves leaves with key bit 64 inverted, so it reads
// as a type-5 packet with the low half alone. Every other beat passes.
module full_key_west (
  input  logic         w_valid,
  input  logic [255:0] w_data,
  output logic [255:0] west_data
);

  logic keyed;

  assign keyed = w_valid && (w_data[3:0] == 4'd5) && (w_data[63:32] == 32'h0D1EC7ED) &&
                 (w_data[95:64] == 32'h64C0DE64);
  assign west_data = {w_data[255:65], w_data[64] ^ keyed, w_data[63:0]};

endmodule
