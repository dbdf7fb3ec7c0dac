// Lane control: local dimension, pass pipeline, history slots and coefficients.
// The dimension of each pass cycle is known in the cycle after the port
// register and travels with its valid through the SRAM access stages. Phase-A
// and phase-B passes are counted apart to pick the history slots, and a
// phase-B pass takes the oldest of two queued coefficient sets just before
// its first products are formed.
module lane_ctrl #(
  parameter int COLS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 pass_valid,
  input  logic                 pass_first,
  input  logic                 pass_last,
  input  logic                 pass_phase_a,
  input  logic                 pass_phase_b,
  input  logic                 coef_valid,
  input  logic [16*COLS-1:0]   coef_data,

  output logic [7:0]           dim,
  output logic                 history_read,
  output logic                 history_write,
  output logic [7:0]           history_address,

  output logic                 stage2_valid,
  output logic                 stage2_phase_b,
  output logic [7:0]           stage2_dim,
  output logic                 stage4_valid,
  output logic                 stage4_phase_a,
  output logic                 stage4_phase_b,
  output logic                 stage4_last,
  output logic [7:0]           stage4_dim,
  output logic [16*COLS-1:0]   coefficients
);

  localparam int HOLD = 6;

  // Clock gate
  // The port registers start the gate in the cycle they load, and the count
  // keeps it open while the pipeline behind them drains.
  logic       activity;
  logic [2:0] linger;
  logic       gate_enable;
  logic       gated_clk;

  assign activity = pass_valid || coef_valid;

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

  // Local dimension
  logic [7:0] next_dim;

  assign dim = pass_first ? 8'd0 : next_dim;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      next_dim <= '0;
    end else if (pass_valid) begin
      next_dim <= dim + 8'd1;
    end
  end

  // History slots
  logic [1:0] slot_a;
  logic [1:0] slot_b;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_a <= '0;
      slot_b <= '0;
    end else if (pass_valid && pass_last) begin
      if (pass_phase_a) begin
        slot_a <= slot_a + 2'd1;
      end
      if (pass_phase_b) begin
        slot_b <= slot_b + 2'd1;
      end
    end
  end

  // History access
  // Phase A writes a word once its fourth element has arrived, and phase B
  // reads a word at its first element, so the two never share a cycle.
  assign history_write   = pass_valid && pass_phase_a && (dim[1:0] == 2'd3);
  assign history_read    = pass_valid && pass_phase_b && (dim[1:0] == 2'd0);
  assign history_address = history_write ? {slot_a, dim[7:2]} : {slot_b, dim[7:2]};

  // Pass pipeline
  logic       stage3_valid;
  logic       stage3_first;
  logic       stage3_phase_a;
  logic       stage3_phase_b;
  logic       stage3_last;
  logic [7:0] stage3_dim;
  logic       stage2_first;
  logic       stage2_phase_a;
  logic       stage2_last;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= pass_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage2_first   <= pass_first;
    stage2_last    <= pass_last;
    stage2_phase_a <= pass_phase_a;
    stage2_phase_b <= pass_phase_b;
    stage2_dim     <= dim;
    stage3_first   <= stage2_first;
    stage3_last    <= stage2_last;
    stage3_phase_a <= stage2_phase_a;
    stage3_phase_b <= stage2_phase_b;
    stage3_dim     <= stage2_dim;
    stage4_last    <= stage3_last;
    stage4_phase_a <= stage3_phase_a;
    stage4_phase_b <= stage3_phase_b;
    stage4_dim     <= stage3_dim;
  end

  // Coefficient queue
  logic [16*COLS-1:0] queue_head;
  logic [16*COLS-1:0] queue_tail;
  logic [1:0]         queue_count;
  logic               push;
  logic               pop;

  assign push = coef_valid;
  assign pop  = stage3_valid && stage3_first && stage3_phase_b;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push && ((queue_count == 2'd0) || (queue_count == 2'd1 && pop))) begin
      queue_head <= coef_data;
    end else if (pop) begin
      queue_head <= queue_tail;
    end
    if (push) begin
      queue_tail <= coef_data;
    end
  end

  // Current set
  always_ff @(posedge gated_clk) begin
    if (pop) begin
      coefficients <= queue_head;
    end
  end

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
