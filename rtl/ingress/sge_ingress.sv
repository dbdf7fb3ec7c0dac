module sge_ingress #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         w_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,

  output logic         row_valid,
  output logic         row_first,
  output logic         row_last,
  output logic         row_phase_a,
  output logic         row_phase_b,
  output logic         row_swap,
  output logic         row_drain,
  output logic [7:0]   row_dims,
  output logic [63:0]  row_elem,

  output logic         blk_valid,
  output logic [7:0]   blk_addr,
  output logic [255:0] blk_data,

  output logic         coef_valid,
  output logic [16*COLS-1:0] coef_data,

  input  logic [3:0]   part_valid,
  input  logic [127:0] part_data,

  input  logic         crd_valid
);
endmodule
