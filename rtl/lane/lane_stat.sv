// Stationary double buffer.
// The active buffer is read in every pass cycle and the idle one takes the
// block load. A pass that carries the swap flag on its first cycle flips the
// two before its own first read, and the read data is picked by the select
// that was in force when the read was issued.
module lane_stat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pass_valid,
  input  logic        pass_first,
  input  logic        pass_swap,
  input  logic [7:0]  dim,
  input  logic        blk_valid,
  input  logic [7:0]  blk_addr,
  input  logic [63:0] blk_data,

  output logic [63:0] columns
);

  localparam int HOLD = 5;

  // Clock gate
  logic       activity;
  logic [2:0] linger;
  logic       gate_enable;
  logic       gated_clk;

  assign activity = pass_valid || blk_valid;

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

  // Buffer select
  logic active;
  logic active_next;

  assign active_next = active ^ (pass_valid && pass_first && pass_swap);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  // Buffers
  logic [1:0]  read;
  logic [1:0]  write;
  logic [7:0]  address [2];
  logic [63:0] read_data [2];

  for (genvar i = 0; i < 2; i++) begin : g_buffer
    assign read[i]    = pass_valid && (active_next == 1'(i));
    assign write[i]   = blk_valid && (active_next != 1'(i));
    assign address[i] = read[i] ? dim : blk_addr;

    sge_ram_256x64 u_ram (
      .clk        (gated_clk),
      .read       (read[i]),
      .write      (write[i]),
      .address    (address[i]),
      .write_data (blk_data),
      .read_data  (read_data[i])
    );
  end

  // Read select, aligned to the read data
  logic [2:0] select_pipe;

  always_ff @(posedge gated_clk) begin
    select_pipe <= {select_pipe[1:0], active_next};
  end

  assign columns = select_pipe[2] ? read_data[1] : read_data[0];

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
