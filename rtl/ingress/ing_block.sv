// Block load and the state of the two stationary buffers. A block body goes
// to every lane as it arrives, into the idle buffer, whose column LSEs and
// index base are kept here. A loaded block that no row has followed yet can
// be overwritten. Once a row has claimed it, the next block waits for the
// swap at the start of that row's pass.
module ing_block (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] beat_data,
  input  logic         block_header,
  input  logic         block_beat,
  input  logic [7:0]   block_beat_index,
  input  logic [31:0]  column_base,
  input  logic         row_header,
  input  logic         swap_done,

  output logic         blk_valid,
  output logic [7:0]   blk_addr,
  output logic [255:0] blk_data,

  output logic         block_hold,
  output logic         block_pending,
  output logic         active,
  output logic [127:0] lse_column_0,
  output logic [127:0] lse_column_1,
  output logic [31:0]  base_column_0,
  output logic [31:0]  base_column_1
);

  typedef enum logic [1:0] {
    IDLE_EMPTY,
    IDLE_LOADED,
    IDLE_CLAIMED
  } idle_state_t;

  idle_state_t idle_state;

  // Buffer state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_state <= IDLE_EMPTY;
      active     <= 1'b0;
    end else if (swap_done) begin
      idle_state <= IDLE_EMPTY;
      active     <= ~active;
    end else if (block_header) begin
      idle_state <= IDLE_LOADED;
    end else if (row_header && (idle_state == IDLE_LOADED)) begin
      idle_state <= IDLE_CLAIMED;
    end
  end

  assign block_hold = idle_state == IDLE_CLAIMED;
  assign block_pending = idle_state == IDLE_LOADED;

  // Column LSEs and index base of the block in each buffer
  always_ff @(posedge clk) begin
    if (block_header) begin
      if (active) begin
        lse_column_0  <= beat_data[255:128];
        base_column_0 <= column_base;
      end else begin
        lse_column_1  <= beat_data[255:128];
        base_column_1 <= column_base;
      end
    end
  end

  // Stationary words to the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= block_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (block_beat) begin
      blk_addr <= block_beat_index;
      blk_data <= beat_data;
    end
  end

endmodule
