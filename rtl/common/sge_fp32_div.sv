// FP32 value divided by twice an unsigned 32-bit count, correctly rounded.
// The count is first shifted until its top bit is set, then a restoring
// divider produces 27 quotient bits and a sticky remainder, one bit a cycle.
// A division takes at most 70 cycles and is meant for configuration only.
module sge_fp32_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] dividend,
  input  logic [31:0] count,
  output logic        busy,
  output logic [31:0] quotient
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic        sign;
  logic [7:0]  exponent;
  logic [31:0] divisor;
  logic [5:0]  leading;
  logic [5:0]  step;
  logic [32:0] remainder;
  logic [26:0] bits;

  // Special operands
  logic dividend_nan;
  logic dividend_inf;
  logic dividend_zero;

  assign dividend_nan = (dividend[30:23] == 8'hFF) && (dividend[22:0] != 23'd0);
  assign dividend_inf = (dividend[30:23] == 8'hFF) && (dividend[22:0] == 23'd0);
  assign dividend_zero = dividend[30:23] == 8'd0;

  // Restoring step
  logic [32:0] doubled;
  logic        fits;

  assign doubled = {remainder[31:0], 1'b0};
  assign fits = doubled >= {1'b0, divisor};

  // Rounding
  logic [22:0] kept;
  logic        guard;
  logic        sticky;
  logic        carry;
  logic [22:0] fraction;
  logic [9:0]  biased;

  always_comb begin
    if (bits[26]) begin
      kept   = bits[25:3];
      guard  = bits[2];
      sticky = (bits[1:0] != 2'd0) || (remainder != 33'd0);
    end else begin
      kept   = bits[24:2];
      guard  = bits[1];
      sticky = bits[0] || (remainder != 33'd0);
    end
    {carry, fraction} = {1'b0, kept} + {23'd0, guard && (sticky || kept[0])};
    biased = {2'b00, exponent} + {4'd0, leading} + (bits[26] ? 10'd3 : 10'd2)
           + {9'd0, carry} - 10'd35;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= IDLE;
      quotient <= 32'h3F000000;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            sign     <= dividend[31];
            exponent <= dividend[30:23];
            divisor  <= count;
            leading  <= 6'd0;
            step     <= 6'd0;
            if (dividend_nan || ((count == 32'd0) && dividend_zero)) begin
              quotient <= 32'h7FC00000;
            end else if (dividend_inf || (count == 32'd0)) begin
              quotient <= {dividend[31], 31'h7F800000};
            end else if (dividend_zero) begin
              quotient <= {dividend[31], 31'd0};
            end else begin
              remainder <= {9'd0, 1'b1, dividend[22:0]};
              state     <= NORMALIZE;
            end
          end
        end
        NORMALIZE: begin
          if (divisor[31]) begin
            state <= DIVIDE;
          end else begin
            divisor <= {divisor[30:0], 1'b0};
            leading <= leading + 6'd1;
          end
        end
        DIVIDE: begin
          remainder <= fits ? (doubled - {1'b0, divisor}) : doubled;
          bits      <= {bits[25:0], fits};
          step      <= step + 6'd1;
          if (step == 6'd33) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (biased[9] || (biased == 10'd0)) begin
            quotient <= {sign, 31'd0};
          end else begin
            quotient <= {sign, biased[7:0], fraction};
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;

endmodule
