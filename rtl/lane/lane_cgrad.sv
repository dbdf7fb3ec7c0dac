// Column-gradient accumulator in four banks, with its drain and reset clear.
// Bank pair m mod 2 holds dimension m at word m / 2, the bank of columns 0 and
// 1 beside the bank of columns 2 and 3. Every read enters a five-cycle access
// line, and the word is written back when it leaves: the phase-B sum through
// the adders, or zero after a drain read. Phase-B cycles follow the pair
// toggle, so the write-back always lands on the pair that is not being read.
module lane_cgrad #(
  parameter int COLS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               pass_valid,
  input  logic               pass_phase_b,
  input  logic               drain,
  input  logic [7:0]         dims,
  input  logic               stage2_valid,
  input  logic               stage2_phase_b,
  input  logic [7:0]         stage2_dim,
  input  logic [15:0]        history_element,
  input  logic [16*COLS-1:0] coefficients,

  output logic               cg_valid,
  output logic [31:0]        cg_data
);

  localparam int BANKS = 4;
  localparam int LINE = 5;
  localparam int PASS_HOLD = 12;

  // Reset clear
  // After reset every word of the four banks is written with zero, one
  // address a cycle. This runs on the free clock because it holds the gate
  // open.
  logic       clearing;
  logic [6:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 7'd1;
      if (clear_address == 7'd127) begin
        clearing <= 1'b0;
      end
    end
  end

  // Clock gate
  // A drain holds the gate open for its four words a dimension plus the
  // access line and the output register.
  logic        activity;
  logic [10:0] linger;
  logic [10:0] linger_load;
  logic        gate_enable;
  logic        gated_clk;

  assign activity = (pass_valid && pass_phase_b) || drain || clearing;

  always_comb begin
    linger_load = '0;
    if (drain) begin
      linger_load = {1'b0, dims, 2'b00} + 11'(3 + PASS_HOLD);
    end else if (activity) begin
      linger_load = 11'(PASS_HOLD - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= '0;
    end else if (linger_load > linger) begin
      linger <= linger_load;
    end else if (linger != '0) begin
      linger <= linger - 11'd1;
    end
  end

  assign gate_enable = !rst_n || activity || (linger != '0);

  sge_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Drain sequence
  // One bank read every two cycles, in the order of dimension, then bank of
  // columns 0 and 1 before columns 2 and 3. Read r is bank half r[0] of pair
  // r[1] at word r[8:2].
  logic       drain_active;
  logic       drain_wait;
  logic [8:0] drain_index;
  logic [8:0] drain_last;
  logic       drain_read;
  logic [8:0] drain_read_index;

  assign drain_last       = {dims, 1'b1};
  assign drain_read       = drain || (drain_active && !drain_wait);
  assign drain_read_index = drain ? 9'd0 : drain_index;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_wait   <= 1'b0;
      drain_index  <= '0;
    end else if (drain_read) begin
      drain_active <= (drain_read_index != drain_last);
      drain_wait   <= 1'b1;
      drain_index  <= drain_read_index + 9'd1;
    end else begin
      drain_wait   <= 1'b0;
    end
  end

  // Read requests
  logic              pass_read;
  logic [BANKS-1:0]  read_mask;
  logic [6:0]        read_address;

  assign pass_read = stage2_valid && stage2_phase_b;

  always_comb begin
    read_mask    = '0;
    read_address = stage2_dim[7:1];
    if (pass_read) begin
      read_mask = stage2_dim[0] ? 4'b1100 : 4'b0011;
    end else if (drain_read) begin
      read_mask[{drain_read_index[1], drain_read_index[0]}] = 1'b1;
      read_address = drain_read_index[8:2];
    end
  end

  // Access line
  // Entry k holds a read issued k cycles ago. Entry 3 meets the captured
  // read data, entry 5 issues the write-back.
  logic [BANKS-1:0] line_mask [1:LINE];
  logic [6:0]       line_address [1:LINE];
  logic             line_drain [1:LINE];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int k = 1; k <= LINE; k++) begin
        line_mask[k] <= '0;
      end
    end else begin
      line_mask[1] <= clearing ? 4'b0000 : read_mask;
      for (int k = 2; k <= LINE; k++) begin
        line_mask[k] <= line_mask[k-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    line_address[1] <= read_address;
    line_drain[1]   <= !pass_read;
    for (int k = 2; k <= LINE; k++) begin
      line_address[k] <= line_address[k-1];
      line_drain[k]   <= line_drain[k-1];
    end
  end

  // Products, formed while the bank read is in flight
  logic [31:0] product [COLS];
  logic [31:0] product5 [COLS];

  for (genvar j = 0; j < COLS; j++) begin : g_product
    sge_bf16_mul u_mul (
      .a       (coefficients[16*j +: 16]),
      .b       (history_element),
      .product (product[j])
    );

    always_ff @(posedge gated_clk) begin
      product5[j] <= product[j];
    end
  end

  // Accumulate
  // The adders' last stage feeds the banks' write-data registers.
  logic [63:0] captured [BANKS];
  logic        pair3;
  logic [31:0] sum [COLS];

  assign pair3 = line_mask[3][2] || line_mask[3][3];

  for (genvar j = 0; j < COLS; j++) begin : g_accumulate
    logic [31:0] previous;

    assign previous = pair3 ? captured[2 + j/2][32*(j%2) +: 32] : captured[j/2][32*(j%2) +: 32];

    sge_fp32_add #(.OUTPUT_REGISTER(1'b0)) u_add (
      .clk (gated_clk),
      .a   (previous),
      .b   (product5[j]),
      .sum (sum[j])
    );
  end

  // Banks
  logic [BANKS-1:0] read;
  logic [BANKS-1:0] write;
  logic [6:0]       address [BANKS];
  logic [63:0]      write_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      if (clearing) begin
        read[b]       = 1'b0;
        write[b]      = 1'b1;
        address[b]    = clear_address;
        write_data[b] = '0;
      end else begin
        read[b]       = read_mask[b];
        write[b]      = line_mask[LINE][b];
        address[b]    = write[b] ? line_address[LINE] : read_address;
        write_data[b] = line_drain[LINE] ? 64'd0 : {sum[2*(b%2)+1], sum[2*(b%2)]};
      end
    end

    sge_ram_128x64 u_ram (
      .clk        (gated_clk),
      .read       (read[b]),
      .write      (write[b]),
      .address    (address[b]),
      .write_data (write_data[b]),
      .read_data  (captured[b])
    );
  end

  // Drain output
  // Entry 3 sends the low sum of the captured word and entry 4 the high sum.
  logic       drain3;
  logic       drain4;
  logic [1:0] bank3;
  logic [1:0] bank4;

  assign drain3 = line_drain[3] && (line_mask[3] != '0);
  assign drain4 = line_drain[4] && (line_mask[4] != '0);

  always_comb begin
    bank3 = 2'd0;
    bank4 = 2'd0;
    for (int b = 0; b < BANKS; b++) begin
      if (line_mask[3][b]) begin
        bank3 = 2'(b);
      end
      if (line_mask[4][b]) begin
        bank4 = 2'(b);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cg_valid <= 1'b0;
    end else begin
      cg_valid <= drain3 || drain4;
    end
  end

  always_ff @(posedge gated_clk) begin
    cg_data <= drain3 ? captured[bank3][31:0] : captured[bank4][63:32];
  end

  // Gate open in reset
  assert property (@(posedge clk) !rst_n |-> gate_enable);

endmodule
