// West port handshake, packet decode and configuration registers. Every
// packet's first beat is decoded from the pin register while w_ready is low
// and is taken only once its barrier allows it. Body beats then flow with
// w_ready raised only while the known remaining count covers every beat
// that may already be on its way, because the pin register hides one cycle.
module ing_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         w_rst_n,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,

  input  logic         init_done,
  input  logic         toggle,
  input  logic         pass_busy,
  input  logic         slot_free,
  input  logic         block_hold,
  input  logic         config_clear,
  input  logic         drain_go,

  output logic [255:0] beat_data,
  output logic         row_header,
  output logic [31:0]  row_lse,
  output logic [31:0]  row_index,
  output logic         row_waiting,
  output logic         row_receiving,
  output logic         row_beat,
  output logic         row_beat_last,
  output logic [5:0]   row_beat_index,
  output logic         block_header,
  output logic         block_beat,
  output logic [7:0]   block_beat_index,
  output logic         drain_accept,

  output logic [7:0]   row_dims,
  output logic [31:0]  scale,
  output logic [31:0]  coefficient_scale,
  output logic [31:0]  column_base
);

  localparam logic [3:0] TYPE_CONFIG = 4'd1;
  localparam logic [3:0] TYPE_BLOCK = 4'd2;
  localparam logic [3:0] TYPE_ROW = 4'd3;
  localparam logic [3:0] TYPE_DRAIN = 4'd4;

  // Pin registers
  logic         valid_q;
  logic [255:0] data_q;

  always_ff @(posedge clk) begin
    valid_q <= w_valid;
    data_q  <= w_data;
  end

  assign beat_data = data_q;

  // Packet state
  logic       in_body;
  logic       body_is_row;
  logic [8:0] outstanding;
  logic [7:0] beat_count;
  logic       ready_q;
  logic       ready_body;
  logic       ready_body_q;
  logic [3:0] width_code;
  logic [31:0] row_base;
  logic [31:0] row_count;
  logic       divider_busy;

  // Header decode
  logic [3:0] header_type;
  logic       header_visible;
  logic       header_take;
  logic       take_config;
  logic       take_block;
  logic       take_row;
  logic       take_drain;

  assign header_type = data_q[3:0];
  assign header_visible = !in_body && valid_q && !ready_q && !w_ready;
  assign take_config = (header_type == TYPE_CONFIG) && config_clear;
  assign take_block = (header_type == TYPE_BLOCK) && !block_hold;
  assign take_row = (header_type == TYPE_ROW) && slot_free;
  assign take_drain = (header_type == TYPE_DRAIN) && drain_go;

  always_comb begin
    header_take = 1'b0;
    if (header_visible && init_done && !divider_busy) begin
      case (header_type)
        TYPE_CONFIG: header_take = take_config;
        TYPE_BLOCK: header_take = take_block;
        TYPE_ROW: header_take = take_row;
        TYPE_DRAIN: header_take = take_drain;
        default: header_take = 1'b1;
      endcase
    end
  end

  assign row_header = header_take && (header_type == TYPE_ROW);
  assign block_header = header_take && (header_type == TYPE_BLOCK);
  assign drain_accept = header_take && (header_type == TYPE_DRAIN);
  assign row_lse = data_q[63:32];
  assign row_index = row_base + row_count;
  assign row_waiting = header_visible && (header_type == TYPE_ROW);
  assign row_receiving = in_body && body_is_row;

  // Body beats
  logic       body_fire;
  logic       body_open;
  logic       body_next;

  assign body_fire = valid_q && ready_body_q;
  assign body_open = !body_is_row || !pass_busy || toggle;
  assign body_next = in_body && (outstanding > ({8'd0, body_fire} + {8'd0, ready_body})) && body_open;

  assign row_beat = body_fire && body_is_row;
  assign row_beat_last = row_beat && (outstanding == 9'd1);
  assign row_beat_index = beat_count[5:0];
  assign block_beat = body_fire && !body_is_row;
  assign block_beat_index = beat_count;

  // Body lengths, D / 16 row beats and D / 4 block beats
  logic [8:0] row_beats;
  logic [8:0] block_beats;

  assign row_beats = {3'd0, width_code, 2'b11} + 9'd1;
  assign block_beats = {1'b0, width_code, 4'hF} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_body     <= 1'b0;
      body_is_row <= 1'b0;
      outstanding <= 9'd0;
      beat_count  <= 8'd0;
    end else if (header_take && (header_type == TYPE_ROW || header_type == TYPE_BLOCK)) begin
      in_body     <= 1'b1;
      body_is_row <= header_type == TYPE_ROW;
      outstanding <= (header_type == TYPE_ROW) ? row_beats : block_beats;
      beat_count  <= 8'd0;
    end else if (body_fire) begin
      outstanding <= outstanding - 9'd1;
      beat_count  <= beat_count + 8'd1;
      if (outstanding == 9'd1) begin
        in_body <= 1'b0;
      end
    end
  end

  // Ready
  // The port closes from the first reset stage, so no beat is taken while
  // the rest of the partition still runs before its own reset arrives.
  always_ff @(posedge clk) begin
    if (!w_rst_n || !rst_n) begin
      w_ready      <= 1'b0;
      ready_q      <= 1'b0;
      ready_body   <= 1'b0;
      ready_body_q <= 1'b0;
    end else begin
      w_ready      <= header_take || body_next;
      ready_q      <= w_ready;
      ready_body   <= body_next;
      ready_body_q <= ready_body;
    end
  end

  // Configuration
  logic        divider_start;
  logic [31:0] batch;

  assign divider_start = header_take && (header_type == TYPE_CONFIG);
  assign batch = data_q[63:32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_code  <= 4'd15;
      scale       <= 32'h3F800000;
      row_base    <= 32'd0;
      column_base <= 32'd0;
    end else if (divider_start) begin
      width_code  <= data_q[11:8];
      scale       <= data_q[95:64];
      row_base    <= data_q[127:96];
      column_base <= data_q[159:128];
    end
  end

  // D / 4 - 1 is a multiple of 16 less one
  assign row_dims = {width_code, 4'hF};

  sge_fp32_div u_scale_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .dividend (data_q[95:64]),
    .count    (batch),
    .busy     (divider_busy),
    .quotient (coefficient_scale)
  );

  // Row count since the last block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_count <= 32'd0;
    end else if (block_header) begin
      row_count <= 32'd0;
    end else if (row_header) begin
      row_count <= row_count + 32'd1;
    end
  end

endmodule
