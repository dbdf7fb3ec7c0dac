// Lane partition: one quarter of the embedding dimensions.
// Every port is registered on the free-running clock, and each unit behind
// the registers runs on its own gated clock. A pass cycle visits one local
// dimension: phase A forms the similarity products and stores the row
// element, phase B sends the row gradient east and updates the accumulator.
module sge_lane #(
  parameter int COLS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  input  logic         row_valid,
  input  logic         row_first,
  input  logic         row_last,
  input  logic         row_phase_a,
  input  logic         row_phase_b,
  input  logic         row_swap,
  input  logic         row_drain,
  input  logic [3:0]   row_width,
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
  localparam int UNITS = 6;

  // Local reset
  // One copy for the port registers and one for each unit.
  logic             rst_port_n;
  logic [UNITS-1:0] rst_unit_n;

  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_unit_n <= {UNITS{rst_n}};
  end

  // Port registers
  logic               pass_valid;
  logic               pass_first;
  logic               pass_last;
  logic               pass_phase_a;
  logic               pass_phase_b;
  logic               pass_swap;
  logic               drain;
  logic [3:0]         width;
  logic [7:0]         dims;
  logic [15:0]        element;
  logic               block_valid;
  logic [7:0]         block_address;
  logic [63:0]        block_data;
  logic               coefficient_valid;
  logic [16*COLS-1:0] coefficient_data;

  always_ff @(posedge clk) begin
    if (!rst_port_n) begin
      pass_valid        <= 1'b0;
      drain             <= 1'b0;
      block_valid       <= 1'b0;
      coefficient_valid <= 1'b0;
    end else begin
      pass_valid        <= row_valid;
      drain             <= row_drain;
      block_valid       <= blk_valid;
      coefficient_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    pass_first       <= row_first;
    pass_last        <= row_last;
    pass_phase_a     <= row_phase_a;
    pass_phase_b     <= row_phase_b;
    pass_swap        <= row_swap;
    width            <= row_width;
    element          <= row_elem;
    block_address    <= blk_addr;
    block_data       <= blk_data;
    coefficient_data <= coef_data;
  end

  // D / 4 - 1, whose low four bits are always set
  assign dims = {width, 4'hF};

  // Control
  logic [7:0]         dim;
  logic               history_read;
  logic               history_write;
  logic [7:0]         history_address;
  logic               stage2_valid;
  logic               stage2_phase_b;
  logic [7:0]         stage2_dim;
  logic               stage4_valid;
  logic               stage4_phase_a;
  logic               stage4_phase_b;
  logic               stage4_last;
  logic [7:0]         stage4_dim;
  logic [16*COLS-1:0] coefficients;

  lane_ctrl #(.COLS(COLS)) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_unit_n[0]),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_first      (pass_first),
    .pass_last       (pass_last),
    .pass_phase_a    (pass_phase_a),
    .pass_phase_b    (pass_phase_b),
    .coef_valid      (coefficient_valid),
    .coef_data       (coefficient_data),
    .dim             (dim),
    .history_read    (history_read),
    .history_write   (history_write),
    .history_address (history_address),
    .stage2_valid    (stage2_valid),
    .stage2_phase_b  (stage2_phase_b),
    .stage2_dim      (stage2_dim),
    .stage4_valid    (stage4_valid),
    .stage4_phase_a  (stage4_phase_a),
    .stage4_phase_b  (stage4_phase_b),
    .stage4_last     (stage4_last),
    .stage4_dim      (stage4_dim),
    .coefficients    (coefficients)
  );

  // Stationary buffers
  logic [63:0] columns;

  lane_stat u_stat (
    .clk            (clk),
    .rst_n          (rst_unit_n[1]),
    .scan_en        (scan_en),
    .pass_valid     (pass_valid),
    .pass_first     (pass_first),
    .pass_swap      (pass_swap),
    .dim            (dim),
    .blk_valid      (block_valid),
    .blk_addr       (block_address),
    .blk_data       (block_data),
    .columns        (columns)
  );

  // Row history
  logic [15:0] history_element;

  lane_hist u_hist (
    .clk             (clk),
    .rst_n           (rst_unit_n[2]),
    .scan_en         (scan_en),
    .pass_valid      (pass_valid),
    .pass_phase_a    (pass_phase_a),
    .residue         (dim[1:0]),
    .element         (element),
    .history_read    (history_read),
    .history_write   (history_write),
    .history_address (history_address),
    .stage4_dim      (stage4_dim[1:0]),
    .history_element (history_element)
  );

  // Similarity partials
  lane_sim #(.COLS(COLS)) u_sim (
    .clk              (clk),
    .rst_n            (rst_unit_n[3]),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_phase_a     (pass_phase_a),
    .element          (element),
    .stage4_valid     (stage4_valid),
    .stage4_phase_a   (stage4_phase_a),
    .stage4_last      (stage4_last),
    .stage4_dim       (stage4_dim),
    .columns          (columns),
    .part_valid       (part_valid),
    .part_data        (part_data)
  );

  // Row gradient
  lane_rgrad #(.COLS(COLS)) u_rgrad (
    .clk              (clk),
    .rst_n            (rst_unit_n[4]),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_phase_b     (pass_phase_b),
    .stage4_valid     (stage4_valid),
    .stage4_phase_b   (stage4_phase_b),
    .columns          (columns),
    .coefficients     (coefficients),
    .rg_valid         (rg_valid),
    .rg_data          (rg_data)
  );

  // Column-gradient accumulator
  lane_cgrad #(.COLS(COLS)) u_cgrad (
    .clk              (clk),
    .rst_n            (rst_unit_n[5]),
    .scan_en          (scan_en),
    .pass_valid       (pass_valid),
    .pass_phase_b     (pass_phase_b),
    .drain            (drain),
    .dims             (dims),
    .stage2_valid     (stage2_valid),
    .stage2_phase_b   (stage2_phase_b),
    .stage2_dim       (stage2_dim),
    .history_element  (history_element),
    .coefficients     (coefficients),
    .cg_valid         (cg_valid),
    .cg_data          (cg_data)
  );

  // Scan
  // Chains are stitched in the layout, so the inputs stay unread here.
  assign scan_out = 4'b0000;

endmodule
