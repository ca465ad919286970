// One term of the axis fit: a difference of two products, then its quotient by the determinant.
// The product is built over 13 radix-4 Booth steps, least significant digit first, so each step
// adds only the width of A while two product bits move into the low field. The same register
// then takes the magnitude and runs a non-restoring division, one quotient bit per step. With
// DIVIDE at 0 only the product is formed, which is how the determinant itself is built.
module caltrg_quotient #(
  parameter int A_WIDTH = 34,
  parameter bit DIVIDE = 1'b1,
  localparam int LOW_WIDTH = 26,
  localparam int WORK_WIDTH = A_WIDTH + 2 + LOW_WIDTH,
  localparam int DIVISOR_WIDTH = WORK_WIDTH - 15
) (
  input  logic                     clk,

  // Product
  input  logic                     mac_first,
  input  logic                     mac_step,
  input  logic [A_WIDTH-1:0]       a_plus,
  input  logic [2:0]               digit_plus,
  input  logic [A_WIDTH-1:0]       a_minus,
  input  logic [2:0]               digit_minus,

  // Division
  input  logic [3:0]               magnitude_part,
  input  logic                     divide_step,
  input  logic                     finish,
  input  logic [DIVISOR_WIDTH-1:0] divisor,

  output logic [WORK_WIDTH-1:0]    product,
  output logic [15:0]              quotient
);

  localparam int ACC_WIDTH = A_WIDTH + 2;
  localparam int SUM_WIDTH = A_WIDTH + 4;
  localparam int QUOTIENT_BITS = 14;
  localparam int REMAINDER_WIDTH = WORK_WIDTH - QUOTIENT_BITS;

  logic [WORK_WIDTH-1:0] work;
  logic                  negative;
  logic                  carry;

  // Booth rows
  // Digits arrive as {negative, two, one}. The subtracted product takes the opposite sign.
  logic                 plus_negative;
  logic                 minus_negative;
  logic [A_WIDTH:0]     plus_multiple;
  logic [A_WIDTH:0]     minus_multiple;
  logic [SUM_WIDTH-1:0] plus_row;
  logic [SUM_WIDTH-1:0] minus_row;

  assign plus_negative = digit_plus[2];
  assign minus_negative = !digit_minus[2] && (digit_minus[1] || digit_minus[0]);
  assign plus_multiple = digit_plus[1] ? {a_plus, 1'b0}
                         : digit_plus[0] ? {1'b0, a_plus}
                         : '0;
  assign minus_multiple = digit_minus[1] ? {a_minus, 1'b0}
                          : digit_minus[0] ? {1'b0, a_minus}
                          : '0;
  assign plus_row = SUM_WIDTH'(plus_multiple) ^ {SUM_WIDTH{plus_negative}};
  assign minus_row = SUM_WIDTH'(minus_multiple) ^ {SUM_WIDTH{minus_negative}};

  // Carry-save add into the accumulator
  // The +1 of the two negated rows go into the free carry bit and into an extra low bit.
  logic [SUM_WIDTH-1:0] base;
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;
  logic [SUM_WIDTH:0]   step_total;

  assign base = mac_first ? '0 : SUM_WIDTH'(signed'(work[WORK_WIDTH-1 -: ACC_WIDTH]));
  assign partial_sum = base ^ plus_row ^ minus_row;
  assign partial_carry = {(base[SUM_WIDTH-2:0] & plus_row[SUM_WIDTH-2:0])
                          | (base[SUM_WIDTH-2:0] & minus_row[SUM_WIDTH-2:0])
                          | (plus_row[SUM_WIDTH-2:0] & minus_row[SUM_WIDTH-2:0]), plus_negative};
  assign step_total = {partial_sum, minus_negative} + {partial_carry, minus_negative};

  // Magnitude
  // Negation runs over four edges, sixteen bits at a time from the bottom, because a ripple
  // incrementer over the whole register would not fit in a cycle.
  logic [15:0]            part_zero;
  logic [15:0]            part_one;
  logic [15:0]            part_two;
  logic [WORK_WIDTH-49:0] part_three;

  assign part_zero = -work[15:0];
  assign part_one = ~work[31:16] + 16'(carry);
  assign part_two = ~work[47:32] + 16'(carry);
  assign part_three = ~work[WORK_WIDTH-1:48] + (WORK_WIDTH - 48)'(carry);

  // Non-restoring division step
  // A fitted slope is a weighted mean of the slopes between pairs of layers, so it stays within
  // 1408 (5.5 pitches per layer) and the intercept within 12,672. Every quotient is therefore
  // below 2^14 in magnitude, and the 16-bit clamp of the specification is never reached. The
  // remainder starts as the magnitude shifted right by 14 and stays within -divisor to divisor.
  // The sign of each new remainder, inverted, is the next quotient bit, so no correction is
  // needed.
  logic                       subtract;
  logic [REMAINDER_WIDTH:0]   shifted;
  logic [REMAINDER_WIDTH:0]   operand;
  logic [REMAINDER_WIDTH+1:0] division_total;
  logic [REMAINDER_WIDTH-1:0] next_remainder;

  assign subtract = !work[WORK_WIDTH-1];
  assign shifted = work[WORK_WIDTH-1:QUOTIENT_BITS-1];
  assign operand = (REMAINDER_WIDTH + 1)'(divisor) ^ {(REMAINDER_WIDTH + 1){subtract}};
  assign division_total = {shifted, subtract} + {operand, subtract};
  assign next_remainder = division_total[REMAINDER_WIDTH:1];

  // Work register
  always_ff @(posedge clk) begin
    if (mac_step) begin
      work <= {step_total[SUM_WIDTH:1], work[LOW_WIDTH-1:2]};
    end else if (DIVIDE && magnitude_part[0]) begin
      work[15:0] <= work[WORK_WIDTH-1] ? part_zero : work[15:0];
    end else if (DIVIDE && magnitude_part[1]) begin
      work[31:16] <= negative ? part_one : work[31:16];
    end else if (DIVIDE && magnitude_part[2]) begin
      work[47:32] <= negative ? part_two : work[47:32];
    end else if (DIVIDE && magnitude_part[3]) begin
      work[WORK_WIDTH-1:48] <= negative ? part_three : work[WORK_WIDTH-1:48];
    end else if (DIVIDE && divide_step) begin
      work <= {next_remainder, work[QUOTIENT_BITS-2:0], !next_remainder[REMAINDER_WIDTH-1]};
    end else if (DIVIDE && finish) begin
      work[15:0] <= negative ? -{2'b0, work[QUOTIENT_BITS-1:0]} : {2'b0, work[QUOTIENT_BITS-1:0]};
    end
  end

  // The carry into each part is 1 while every part below it was zero.
  always_ff @(posedge clk) begin
    if (magnitude_part[0]) begin
      negative <= work[WORK_WIDTH-1];
      carry <= (work[15:0] == '0);
    end else if (magnitude_part[1]) begin
      carry <= carry && (work[31:16] == '0);
    end else if (magnitude_part[2]) begin
      carry <= carry && (work[47:32] == '0);
    end
  end

  assign product = work;
  assign quotient = work[15:0];

  // Remainder within -divisor to divisor, which also bounds the quotient
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic                       remainder_in_range;

  assign remainder = work[WORK_WIDTH-1 -: REMAINDER_WIDTH];
  assign remainder_in_range = (signed'(remainder) < signed'(REMAINDER_WIDTH'(divisor)))
                              && (signed'(remainder) >= -signed'(REMAINDER_WIDTH'(divisor)));

  assert property (@(posedge clk) !(DIVIDE && divide_step && divisor != '0) || remainder_in_range);

endmodule
