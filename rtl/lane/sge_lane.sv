module sge_lane #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         row_valid,
  input  logic         row_first,
  input  logic         row_last,
  input  logic         row_phase_a,
  input  logic         row_phase_b,
  input  logic         row_swap,
  input  logic         row_drain,
  input  logic [7:0]   row_dims,
  input  logic [15:0]  row_elem,

  input  logic         blk_valid,
  input  logic [7:0]   blk_addr,
  input  logic [63:0]  blk_data,

  input  logic         coef_valid,
  input  logic [16*COLS-1:0] coef_data,

  output logic         part_valid,
  output logic [31:0]  part_data,

  output logic         rg_valid,
  output logic [31:0]  rg_data,

  output logic         cg_valid,
  output logic [31:0]  cg_data
);
endmodule
