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

  // Product, controls and digits for the next cycle
  input  logic                     clear_next,
  input  logic                     mac_step_next,
  input  logic [A_WIDTH-1:0]       a_plus,
  input  logic [2:0]               digit_plus_next,
  input  logic [A_WIDTH-1:0]       a_minus,
  input  logic [2:0]               digit_minus_next,

  // Division, controls for the next cycle
  input  logic                     magnitude_next,
  input  logic                     divide_step_next,
  input  logic                     finish_next,
  input  logic [DIVISOR_WIDTH-1:0] divisor,

  output logic [WORK_WIDTH-1:0]    product,
  output logic [15:0]              quotient
);

  localparam int ACC_WIDTH = A_WIDTH + 2;
  localparam int SUM_WIDTH = A_WIDTH + 4;
  localparam int QUOTIENT_BITS = 14;
  localparam int REMAINDER_WIDTH = WORK_WIDTH - QUOTIENT_BITS;
  localparam int OPERAND_QUARTER = (REMAINDER_WIDTH + 4) / 4;

  logic [WORK_WIDTH-1:0] work;
  logic                  negative;
  logic                  carry;
  logic [15:0]           result;

  // Local controls and digits
  // Every instance registers its own copy, so that each flop drives only this datapath and
  // nothing but wire lies between it and the operand selects. The keep attribute stops Yosys
  // from merging the copies of different instances. The sign of the subtracted product is
  // folded into its digit before the register.
  logic       clear;
  logic       mac_step;
  logic [2:0] plus_digit;
  logic [2:0] minus_digit;
  logic [2:0] minus_digit_next;

  assign minus_digit_next = {!digit_minus_next[2] && (digit_minus_next[1] || digit_minus_next[0]),
                             digit_minus_next[1:0]};

  (* keep *) always_ff @(posedge clk) begin
    clear <= clear_next;
    mac_step <= mac_step_next;
    plus_digit <= digit_plus_next;
    minus_digit <= minus_digit_next;
  end

  // Booth rows
  // Digits are {negative, two, one}.
  logic                 plus_negative;
  logic                 minus_negative;
  logic [A_WIDTH:0]     plus_multiple;
  logic [A_WIDTH:0]     minus_multiple;
  logic [SUM_WIDTH-1:0] plus_row;
  logic [SUM_WIDTH-1:0] minus_row;

  assign plus_negative = plus_digit[2];
  assign minus_negative = minus_digit[2];
  assign plus_multiple = plus_digit[1] ? {a_plus, 1'b0}
                         : plus_digit[0] ? {1'b0, a_plus}
                         : '0;
  assign minus_multiple = minus_digit[1] ? {a_minus, 1'b0}
                          : minus_digit[0] ? {1'b0, a_minus}
                          : '0;
  assign plus_row = SUM_WIDTH'(plus_multiple) ^ {SUM_WIDTH{plus_negative}};
  assign minus_row = SUM_WIDTH'(minus_multiple) ^ {SUM_WIDTH{minus_negative}};

  // Carry-save add into the accumulator
  // The +1 of the two negated rows go into the free carry bit and into an extra low bit. The
  // accumulator is cleared in the cycle before the first step, which keeps that select out of
  // the adder path.
  logic [SUM_WIDTH-1:0] base;
  logic [SUM_WIDTH-1:0] partial_sum;
  logic [SUM_WIDTH-1:0] partial_carry;
  logic [SUM_WIDTH:0]   step_total;

  assign base = SUM_WIDTH'(signed'(work[WORK_WIDTH-1 -: ACC_WIDTH]));
  assign partial_sum = base ^ plus_row ^ minus_row;
  assign partial_carry = {(base[SUM_WIDTH-2:0] & plus_row[SUM_WIDTH-2:0])
                          | (base[SUM_WIDTH-2:0] & minus_row[SUM_WIDTH-2:0])
                          | (plus_row[SUM_WIDTH-2:0] & minus_row[SUM_WIDTH-2:0]), plus_negative};
  assign step_total = {partial_sum, minus_negative} + {partial_carry, minus_negative};

  // Division controls
  // The subtract flag is a registered copy of the inverted remainder sign. Copies 0 to 3 each
  // serve a quarter of the divisor and copy 4 the carry and the quotient, which keeps every
  // copy within about a dozen loads. The flag is 1 before the first step, because the
  // magnitude is never negative. It is also the quotient bit of the step before, so the
  // quotient bits enter the work register one step late and the last one is taken from the
  // flag at the finish.
  logic [3:0]                 magnitude_part;
  logic                       divide_step;
  logic                       finish;
  logic [4:0]                 subtract;
  logic [REMAINDER_WIDTH+1:0] division_total;

  if (DIVIDE) begin : division_controls
    logic subtract_next;

    assign subtract_next = !(divide_step && division_total[REMAINDER_WIDTH]);

    (* keep *) always_ff @(posedge clk) begin
      magnitude_part <= {magnitude_part[2:0], magnitude_next};
      divide_step <= divide_step_next;
      finish <= finish_next;
    end

    for (genvar i = 0; i < 5; i++) begin : subtract_copies
      (* keep *) always_ff @(posedge clk) begin
        subtract[i] <= subtract_next;
      end
    end
  end else begin : no_division
    assign magnitude_part = 4'd0;
    assign divide_step = 1'b0;
    assign finish = 1'b0;
    assign subtract = 5'b00000;
  end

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
  // needed. The finish step writes the signed quotient to its own register, which keeps the
  // loads of the topology logic off the work register.
  logic [REMAINDER_WIDTH:0]   shifted;
  logic [REMAINDER_WIDTH:0]   divisor_wide;
  logic [REMAINDER_WIDTH:0]   operand;
  logic [REMAINDER_WIDTH-1:0] next_remainder;

  assign shifted = work[WORK_WIDTH-1:QUOTIENT_BITS-1];
  assign divisor_wide = (REMAINDER_WIDTH + 1)'(divisor);
  always_comb begin
    for (int i = 0; i <= REMAINDER_WIDTH; i++) begin
      operand[i] = divisor_wide[i] ^ subtract[i / OPERAND_QUARTER];
    end
  end

  assign division_total = {shifted, subtract[4]} + {operand, subtract[4]};
  assign next_remainder = division_total[REMAINDER_WIDTH:1];

  // Work register
  // The controls are one-hot. The product and division steps come last in the select chain,
  // because their data arrive latest.
  always_ff @(posedge clk) begin
    if (mac_step) begin
      work <= {step_total[SUM_WIDTH:1], work[LOW_WIDTH-1:2]};
    end else if (divide_step) begin
      work <= {next_remainder, work[QUOTIENT_BITS-2:0], subtract[4]};
    end else if (clear) begin
      work[WORK_WIDTH-1 -: ACC_WIDTH] <= '0;
    end else if (magnitude_part[0]) begin
      work[15:0] <= work[WORK_WIDTH-1] ? part_zero : work[15:0];
    end else if (magnitude_part[1]) begin
      work[31:16] <= negative ? part_one : work[31:16];
    end else if (magnitude_part[2]) begin
      work[47:32] <= negative ? part_two : work[47:32];
    end else if (magnitude_part[3]) begin
      work[WORK_WIDTH-1:48] <= negative ? part_three : work[WORK_WIDTH-1:48];
    end
  end

  logic [15:0] magnitude_quotient;

  assign magnitude_quotient = {2'b0, work[QUOTIENT_BITS-2:0], subtract[4]};

  always_ff @(posedge clk) begin
    if (finish) begin
      result <= negative ? -magnitude_quotient : magnitude_quotient;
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
  assign quotient = result;

  // Division checks
  // The remainder stays within -divisor to divisor, which also bounds the quotient, and the
  // subtract flags follow its sign.
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic                       remainder_in_range;

  assign remainder = work[WORK_WIDTH-1 -: REMAINDER_WIDTH];
  assign remainder_in_range = (signed'(remainder) < signed'(REMAINDER_WIDTH'(divisor)))
                              && (signed'(remainder) >= -signed'(REMAINDER_WIDTH'(divisor)));

  always @(posedge clk) begin
    if (DIVIDE && divide_step) begin
      assert (divisor == '0 || remainder_in_range);
      assert (subtract == {5{!work[WORK_WIDTH-1]}});
    end
  end

endmodule
