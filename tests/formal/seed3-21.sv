// Seed 3, mutant 21: the valids and data registers of lane 3 that follow table_valid, rebuilt with
// table_valid's reset value inverted beside the RTL's, compared where the block reads them
module proof_seed3_21 (
  input logic         clk,
  input logic         sram_clk,
  input logic         input_clk,
  input logic         reset,
  input logic         reset_early,
  input logic         beat_valid,
  input logic [191:0] beat_data,
  input logic [5:0]   beat_number,
  input logic [11:0]  sat_level,
  input logic         table_req,
  input logic         table_write,
  input logic [7:0]   table_addr,
  input logic [31:0]  table_wdata,
  input logic [31:0]  table_wmask
);

  // Lanes 3 and 0
  // clk stands for the lane clock, so the premises below are stated in its edges. Lane 0 is here
  // for its end_valid, which the register file takes for every lane. The table data registers are
  // cut in the script, so both copies of lane 3's pipeline read the same free word.
  logic [31:0] table_rdata_3;
  logic        end_valid_3;
  logic [15:0] end_energy_3;
  logic        lane_busy_3;
  logic        sram_busy_3;

  caltrg_lane #(
    .LANE (3)
  ) lane_3 (
    .clk         (clk),
    .sram_clk    (sram_clk),
    .input_clk   (input_clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_number (beat_number),
    .sat_level   (sat_level),
    .table_req   (table_req),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_wmask (table_wmask),
    .table_rdata (table_rdata_3),
    .end_valid   (end_valid_3),
    .end_energy  (end_energy_3),
    .lane_busy   (lane_busy_3),
    .sram_busy   (sram_busy_3)
  );

  logic [31:0] table_rdata_0;
  logic        end_valid_0;
  logic [15:0] end_energy_0;
  logic        lane_busy_0;
  logic        sram_busy_0;

  caltrg_lane #(
    .LANE (0)
  ) lane_0 (
    .clk         (clk),
    .sram_clk    (sram_clk),
    .input_clk   (input_clk),
    .reset       (reset),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_number (beat_number),
    .sat_level   (sat_level),
    .table_req   (table_req),
    .table_write (table_write),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_wmask (table_wmask),
    .table_rdata (table_rdata_0),
    .end_valid   (end_valid_0),
    .end_energy  (end_energy_0),
    .lane_busy   (lane_busy_0),
    .sram_busy   (sram_busy_0)
  );

  // Premises, asserted by the lane clock check of the gating bench
  // After an edge in compute reset, the next edge is in reset, starts a new one or takes a beat,
  // because nothing else opens the lane gate in an idle, freshly reset block. An edge that sees
  // reset_early alone is followed by one in reset.
  logic reset_before;
  logic early_before;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    early_before <= reset_early & !reset;
  end

  always @(posedge clk) begin
    if (reset_before) assume (reset | reset_early | beat_valid);
    if (early_before) assume (reset);
  end

  // Stage valids as the mutant resets them
  logic table_valid_mutant;
  logic difference_valid_mutant;
  logic partial_valid_mutant;
  logic product_valid_mutant;
  logic lane_busy_mutant;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid_mutant <= 1'b1;
      difference_valid_mutant <= 1'b0;
      partial_valid_mutant <= 1'b0;
      product_valid_mutant <= 1'b0;
      lane_busy_mutant <= 1'b0;
    end else begin
      table_valid_mutant <= lane_3.select_valid;
      difference_valid_mutant <= table_valid_mutant;
      partial_valid_mutant <= difference_valid_mutant;
      product_valid_mutant <= partial_valid_mutant;
      lane_busy_mutant <= beat_valid | lane_3.select_valid | table_valid_mutant | difference_valid_mutant
                          | partial_valid_mutant | product_valid_mutant;
    end
  end

  // Data registers loaded by those valids
  logic [15:0] difference_positive_mutant;
  logic [15:0] gain_mutant;
  logic [23:0] partial_low_mutant;
  logic [23:0] partial_high_mutant;
  logic [31:0] product_mutant;
  logic [16:0] product_top_mutant;
  logic [15:0] end_energy_mutant;

  always_ff @(posedge clk) begin
    if (table_valid_mutant) begin
      difference_positive_mutant <= lane_3.difference[16] ? 16'd0 : lane_3.difference[15:0];
      gain_mutant <= lane_3.table_word[31:16];
    end
  end

  // Where the factors agree, the products are taken from the RTL's multipliers, which is the
  // same value and spares the solver two multiplier miters.
  logic factors_agree;

  assign factors_agree = difference_positive_mutant == lane_3.difference_positive && gain_mutant == lane_3.gain;

  always_ff @(posedge clk) begin
    if (difference_valid_mutant) begin
      if (factors_agree) begin
        partial_low_mutant <= lane_3.difference_positive * lane_3.gain[7:0];
        partial_high_mutant <= lane_3.difference_positive * lane_3.gain[15:8];
      end else begin
        partial_low_mutant <= difference_positive_mutant * gain_mutant[7:0];
        partial_high_mutant <= difference_positive_mutant * gain_mutant[15:8];
      end
    end
  end

  assign product_mutant = {8'd0, partial_low_mutant} + {partial_high_mutant, 8'd0};

  always_ff @(posedge clk) begin
    if (partial_valid_mutant) begin
      product_top_mutant <= product_mutant[31:15];
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid_mutant) begin
      end_energy_mutant <= product_top_mutant[16:1] + {15'd0, product_top_mutant[0]};
    end
  end

  // Readers
  // lane_busy goes to the lane gate and to HALTED, both of which ignore it while compute_resetting
  // is high, which holds from an edge that sees reset_early alone up to the end of the reset.
  // end_energy is read by the register file at the edges that take lane 0's end_valid. Lane 3's
  // own end_valid has no reader.
  always @(posedge clk) begin
    assert (reset_before || table_valid_mutant == lane_3.table_valid);
    if (!early_before) assert (lane_busy_mutant == lane_busy_3);
    if (end_valid_0) begin
      for (int i = 0; i < 16; i++) assert (end_energy_mutant[i] == end_energy_3[i]);
    end
  end

endmodule
