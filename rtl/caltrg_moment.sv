// Layer moment and the remainder of the centroid division.
// Each group read from the register file adds its share of M = sum(i*E). When the layer sum
// arrives, a radix-4 divider works through 256*M/W in six steps, so one layer finishes every six
// cycles. Only the remainder is kept, because the fit needs w*x, and W*floor(256*M/W) is 256*M
// less that remainder.
module caltrg_moment
  import caltrg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Read bus
  input  logic                     read_valid,
  input  logic                     read_last,
  input  logic [1:0]               read_group,
  input  logic [3:0][15:0]         read_data,
  input  logic [LAYER_SUM_W-1:0]   read_layer_threshold,
  input  logic [SLOPE_LIMIT_W-1:0] read_slope_limit,

  // Layer sum
  input  logic                     layer_valid,
  input  logic [2:0]               layer_z,
  input  logic [LAYER_SUM_W-1:0]   layer_w,

  // Layer result, valid while centroid_valid is 1
  output logic                     centroid_valid,
  output logic [2:0]               centroid_z,
  output logic                     centroid_counted,
  output logic [LAYER_SUM_W-1:0]   centroid_w,
  output logic [MOMENT_W-1:0]      centroid_moment,
  output logic [LAYER_SUM_W-1:0]   centroid_remainder,

  // Event copy for the fit
  output logic [SLOPE_LIMIT_W-1:0] event_slope_limit,

  output logic                     moment_busy
);

  // Group share of the moment
  // Crystal 4g+p adds (4g+p)*E, so a group adds 4g times its sum plus E1 + 2*E2 + 3*E3. The
  // two parts are registered at the edge after the read and added into M at the next one.
  logic                group_valid;
  logic [1:0]          group_index;
  logic [17:0]         group_sum;
  logic [18:0]         group_offset;
  logic [20:0]         group_scaled;
  logic [MOMENT_W-1:0] moment;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      group_index <= read_group;
      group_sum <= 18'(read_data[0]) + 18'(read_data[1]) + 18'(read_data[2]) + 18'(read_data[3]);
      group_offset <= 19'(read_data[1]) + {2'b0, read_data[2], 1'b0} + {2'b0, read_data[3], 1'b0}
                      + 19'(read_data[3]);
    end
  end

  assign group_scaled = group_index[1] ? {group_sum, 3'b0}
                        : group_index[0] ? {1'b0, group_sum, 2'b0}
                        : 21'd0;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      moment <= ((group_index == 2'd0) ? '0 : moment) + MOMENT_W'(group_scaled)
                + MOMENT_W'(group_offset);
    end
  end

  // Event copies
  // The threshold is taken with each layer's last group and compared when that layer's sum
  // arrives, before the next layer's last group can replace it.
  logic [LAYER_SUM_W-1:0] layer_threshold;

  always_ff @(posedge clk) begin
    if (read_valid && read_group == 2'd2) begin
      layer_threshold <= read_layer_threshold;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_last) begin
      event_slope_limit <= read_slope_limit;
    end
  end

  // Radix-4 division step
  // The first step starts from the moment register and the layer sum as they arrive, because
  // the next layer's first group overwrites the moment register two edges later. The step is
  // started from our own copy of the layer strobe, which keeps the wide operand select off the
  // wire from the layer-sum unit. The assertion at the end ties the copy to layer_valid.
  logic                   layer_pending;
  logic                   group_last;
  logic [2:0]             step;
  logic [LAYER_SUM_W-1:0] step_remainder;
  logic [1:0]             step_bits;
  logic [LAYER_SUM_W-1:0] step_divisor;
  logic [22:0]            shifted;
  logic [22:0]            minus_one;
  logic [22:0]            minus_two;
  logic [22:0]            minus_three;
  logic [LAYER_SUM_W-1:0] next_remainder;

  // Each operand select has its own copy of the strobe, so that none drives more than about
  // twenty bits. The keep attribute stops Yosys from merging the copies with layer_pending.
  logic [1:0] first_step;

  for (genvar i = 0; i < 2; i++) begin : first_step_copies
    (* keep *) always_ff @(posedge clk) begin
      first_step[i] <= !reset && group_last;
    end
  end

  assign step_remainder = first_step[0] ? moment[MOMENT_W-1:4] : centroid_remainder;
  assign step_bits = first_step[0] ? moment[3:2]
                     : ((step == 3'd1) ? centroid_moment[1:0] : 2'b00);
  assign step_divisor = first_step[1] ? layer_w : centroid_w;
  assign shifted = {1'b0, step_remainder, step_bits};
  assign minus_one = shifted - 23'(step_divisor);
  assign minus_two = shifted - {2'b0, step_divisor, 1'b0};

  // Three times the divisor is taken off through a carry-save stage, which leaves one carry
  // chain in the step. The +1 of both inverted operands enters at the extra low bit.
  logic [22:0] inverted_one;
  logic [22:0] inverted_two;
  logic [22:0] triple_sum;
  logic [22:0] triple_carry;
  logic [23:0] triple_total;

  assign inverted_one = ~23'(step_divisor);
  assign inverted_two = ~{2'b0, step_divisor, 1'b0};
  assign triple_sum = shifted ^ inverted_one ^ inverted_two;
  assign triple_carry = {(shifted[21:0] & inverted_one[21:0]) | (shifted[21:0] & inverted_two[21:0])
                         | (inverted_one[21:0] & inverted_two[21:0]), 1'b1};
  assign triple_total = {triple_sum, 1'b1} + {triple_carry, 1'b1};
  assign minus_three = triple_total[23:1];

  assign next_remainder = !minus_three[22] ? minus_three[LAYER_SUM_W-1:0]
                          : !minus_two[22] ? minus_two[LAYER_SUM_W-1:0]
                          : !minus_one[22] ? minus_one[LAYER_SUM_W-1:0]
                          : shifted[LAYER_SUM_W-1:0];

  // Divider registers
  // These are also the layer result, so the fit reads them in the cycle after the sixth step.
  always_ff @(posedge clk) begin
    if (layer_pending) begin
      centroid_remainder <= next_remainder;
      centroid_w <= layer_w;
      centroid_moment <= moment;
      centroid_z <= layer_z;
      centroid_counted <= (layer_w >= layer_threshold);
    end else if (step != 3'd0 && step != 3'd6) begin
      centroid_remainder <= next_remainder;
    end
  end

  // Step count and busy
  // A layer's last group is followed by its layer sum two edges later, and the gate must stay
  // open from the read until the result has been taken.
  logic [2:0] step_next;
  logic centroid_valid_next;

  always_comb begin
    if (layer_pending) begin
      step_next = 3'd1;
    end else if (step == 3'd6) begin
      step_next = 3'd0;
    end else if (step != 3'd0) begin
      step_next = step + 3'd1;
    end else begin
      step_next = 3'd0;
    end
  end

  assign centroid_valid_next = (step == 3'd5);
  assign group_last = group_valid && (group_index == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      layer_pending <= 1'b0;
      step <= 3'd0;
      centroid_valid <= 1'b0;
      moment_busy <= 1'b0;
    end else begin
      group_valid <= read_valid;
      layer_pending <= group_last;
      step <= step_next;
      centroid_valid <= centroid_valid_next;
      moment_busy <= read_valid || group_last || (step_next != 3'd0) || centroid_valid_next;
    end
  end

  // The layer sum arrives with our copy of its strobe. Layers are at least six cycles apart, so
  // a new layer never cuts a division short.
  always @(posedge clk) begin
    if (!reset) begin
      assert (layer_valid == layer_pending);
      assert (first_step == {2{layer_pending}});
      assert (!layer_pending || step == 3'd0 || step == 3'd6);
    end
  end

endmodule
