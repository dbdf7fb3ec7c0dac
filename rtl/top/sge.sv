// Contrastive-loss similarity-gradient engine, top level. The top holds the
// reset stages, the credit pipeline and the egress, and wires the ingress
// partition to the four lane partitions.
module sge #(
  // The partitions are hardened with their own COLS default, which must
  // equal this one.
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,

  output logic         e_rg_valid,
  output logic [127:0] e_rg_data,
  input  logic         e_rg_credit,

  output logic         e_cg_valid,
  output logic [127:0] e_cg_data
);

  localparam int LANES = 4;
  localparam int CREDIT_STAGES = 3;

  // Reset stages
  // Stage 1 sits at the pin. Stages 2 and 3 are kept apart for each
  // partition and for the egress, so each copy can be placed near its user.
  logic       rst_stage1_n;
  logic [5:0] rst_stage2_n;
  logic [5:0] rst_stage3_n;

  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_n;
    rst_stage2_n <= {6{rst_stage1_n}};
    rst_stage3_n <= rst_stage2_n;
  end

  // Partition wiring
  logic                  row_valid;
  logic                  row_first;
  logic                  row_last;
  logic                  row_phase_a;
  logic                  row_phase_b;
  logic                  row_swap;
  logic                  row_drain;
  logic [3:0]            row_width;
  logic [16*LANES-1:0]   row_elem;
  logic                  blk_valid;
  logic [7:0]            blk_addr;
  logic [64*LANES-1:0]   blk_data;
  logic                  coef_valid;
  logic [16*COLS-1:0]    coef_data;
  logic [LANES-1:0]      part_valid;
  logic [32*LANES-1:0]   part_data;
  logic [LANES-1:0]      rg_valid;
  logic [32*LANES-1:0]   rg_data;
  logic [LANES-1:0]      cg_valid;
  logic [32*LANES-1:0]   cg_data;
  logic                  egress_crd_valid;
  logic                  ingress_crd_valid;

  sge_ingress u_ingress (
    .clk         (clk),
    .rst_n       (rst_stage3_n[0]),
    .w_rst_n     (rst_stage1_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:2]),
    .scan_out    (scan_out[5:2]),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid),
    .part_data   (part_data),
    .crd_valid   (ingress_crd_valid)
  );

  sge_lane u_lane0 (
    .clk         (clk),
    .rst_n       (rst_stage3_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:6]),
    .scan_out    (scan_out[9:6]),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem[15:0]),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data[63:0]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid[0]),
    .part_data   (part_data[31:0]),
    .rg_valid    (rg_valid[0]),
    .rg_data     (rg_data[31:0]),
    .cg_valid    (cg_valid[0]),
    .cg_data     (cg_data[31:0])
  );

  sge_lane u_lane1 (
    .clk         (clk),
    .rst_n       (rst_stage3_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[13:10]),
    .scan_out    (scan_out[13:10]),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem[31:16]),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data[127:64]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid[1]),
    .part_data   (part_data[63:32]),
    .rg_valid    (rg_valid[1]),
    .rg_data     (rg_data[63:32]),
    .cg_valid    (cg_valid[1]),
    .cg_data     (cg_data[63:32])
  );

  sge_lane u_lane2 (
    .clk         (clk),
    .rst_n       (rst_stage3_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:14]),
    .scan_out    (scan_out[17:14]),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem[47:32]),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data[191:128]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid[2]),
    .part_data   (part_data[95:64]),
    .rg_valid    (rg_valid[2]),
    .rg_data     (rg_data[95:64]),
    .cg_valid    (cg_valid[2]),
    .cg_data     (cg_data[95:64])
  );

  sge_lane u_lane3 (
    .clk         (clk),
    .rst_n       (rst_stage3_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[21:18]),
    .scan_out    (scan_out[21:18]),
    .row_valid   (row_valid),
    .row_first   (row_first),
    .row_last    (row_last),
    .row_phase_a (row_phase_a),
    .row_phase_b (row_phase_b),
    .row_swap    (row_swap),
    .row_drain   (row_drain),
    .row_width   (row_width),
    .row_elem    (row_elem[63:48]),
    .blk_valid   (blk_valid),
    .blk_addr    (blk_addr),
    .blk_data    (blk_data[255:192]),
    .coef_valid  (coef_valid),
    .coef_data   (coef_data),
    .part_valid  (part_valid[3]),
    .part_data   (part_data[127:96]),
    .rg_valid    (rg_valid[3]),
    .rg_data     (rg_data[127:96]),
    .cg_valid    (cg_valid[3]),
    .cg_data     (cg_data[127:96])
  );

  sge_egress u_egress (
    .clk         (clk),
    .rst_n       (rst_stage3_n[5]),
    .rg_valid    (rg_valid),
    .rg_data     (rg_data),
    .cg_valid    (cg_valid),
    .cg_data     (cg_data),
    .e_rg_valid  (e_rg_valid),
    .e_rg_data   (e_rg_data),
    .e_rg_credit (e_rg_credit),
    .e_cg_valid  (e_cg_valid),
    .e_cg_data   (e_cg_data),
    .crd_valid   (egress_crd_valid)
  );

  // Credit pipeline
  // Returned credits cross the die from the egress to the scheduler in the
  // channel between lanes 1 and 2, one register every third of the way.
  logic [CREDIT_STAGES-1:0] credit_pipe;

  always_ff @(posedge clk) begin
    if (!rst_stage3_n[5]) begin
      credit_pipe <= '0;
    end else begin
      credit_pipe <= {credit_pipe[CREDIT_STAGES-2:0], egress_crd_valid};
    end
  end

  assign ingress_crd_valid = credit_pipe[CREDIT_STAGES-1];

  // Top-level scan chains
  // The chains are stitched in the layout, so the RTL only ties them off.
  logic unused_scan;

  assign unused_scan = ^scan_in[1:0];
  assign scan_out[1:0] = 2'b00;

endmodule
