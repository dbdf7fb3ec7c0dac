// Row history: the last four rows in one macro, four slots of 64 words.
// Phase A collects four consecutive elements and writes them as one word.
// Phase B reads a word at the first of its four dimensions, and the read
// register holds it while the element for each dimension is picked out.
module lane_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_valid,
  input  logic        pass_phase_a,
  input  logic [1:0]  residue,
  input  logic [15:0] element,
  input  logic        history_read,
  input  logic        history_write,
  input  logic [7:0]  history_address,
  input  logic [1:0]  stage4_dim,

  output logic [15:0] history_element
);

  localparam int HOLD = 5;

  // Clock gate
  logic       activity;
  logic [2:0] linger;
  logic       gate_enable;
  logic       gated_clk;

  assign activity = pass_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= '0;
    end else if (activity) begin
      linger <= 3'(HOLD - 1);
    end else if (linger != '0) begin
      linger <= linger - 3'd1;
    end
  end

  assign gate_enable = !rst_n || activity || (linger != '0);

  sge_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Word assembly
  logic [47:0] gathered;

  always_ff @(posedge gated_clk) begin
    if (pass_valid && pass_phase_a) begin
      case (residue)
        2'd0:    gathered[15:0]  <= element;
        2'd1:    gathered[31:16] <= element;
        2'd2:    gathered[47:32] <= element;
        default: ;
      endcase
    end
  end

  // History macro
  logic [63:0] word;

  sge_ram_256x64 u_ram (
    .clk        (gated_clk),
    .read       (history_read),
    .write      (history_write),
    .address    (history_address),
    .write_data ({element, gathered}),
    .read_data  (word)
  );

  // Element pick
  always_comb begin
    case (stage4_dim)
      2'd0:    history_element = word[15:0];
      2'd1:    history_element = word[31:16];
      2'd2:    history_element = word[47:32];
      default: history_element = word[63:48];
    endcase
  end

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
