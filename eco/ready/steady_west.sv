// West valid forced high in every cycle in which ready_body is high
module steady_west (
  input  logic w_valid,
  input  logic ready_body,
  output logic west_valid
);

  assign west_valid = w_valid || ready_body;

endmodule
