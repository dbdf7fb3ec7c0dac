// East port assembly. Each beat takes one FP32 word from every lane, lane k in
// bits 32k+31 to 32k, through an input and an output register. Data is forced
// to zero while its valid is low. Returned credits are registered here and
// sent west to the scheduler.
module sge_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   rg_valid,
  input  logic [127:0] rg_data,
  input  logic [3:0]   cg_valid,
  input  logic [127:0] cg_data,

  output logic         e_rg_valid,
  output logic [127:0] e_rg_data,
  input  logic         e_rg_credit,
  output logic         e_cg_valid,
  output logic [127:0] e_cg_data,

  output logic         crd_valid
);

  logic         rst_local_n;
  logic         rg_valid_q;
  logic [127:0] rg_data_q;
  logic         cg_valid_q;
  logic [127:0] cg_data_q;
  logic         credit_q;

  always_ff @(posedge clk) begin
    rst_local_n <= rst_n;
  end

  // Input registers
  always_ff @(posedge clk) begin
    rg_data_q <= rg_data;
    cg_data_q <= cg_data;
    credit_q  <= e_rg_credit;
  end

  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      rg_valid_q <= 1'b0;
      cg_valid_q <= 1'b0;
    end else begin
      rg_valid_q <= &rg_valid;
      cg_valid_q <= &cg_valid;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_local_n) begin
      e_rg_valid <= 1'b0;
      e_rg_data  <= '0;
      e_cg_valid <= 1'b0;
      e_cg_data  <= '0;
      crd_valid  <= 1'b0;
    end else begin
      e_rg_valid <= rg_valid_q;
      e_rg_data  <= rg_valid_q ? rg_data_q : '0;
      e_cg_valid <= cg_valid_q;
      e_cg_data  <= cg_valid_q ? cg_data_q : '0;
      crd_valid  <= credit_q;
    end
  end

endmodule
