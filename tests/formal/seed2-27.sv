// Seed 2, mutant 27 (seed 3, mutant 108): the mutant's tower_threshold_high, loaded with every read
// instead of the first, beside the RTL's, compared where the trigger unit reads it
module proof_seed2_27 (
  input logic             clk_i,
  input logic             reset,
  input logic             end_valid,
  input logic [3:0][15:0] end_energy,
  input logic [23:0]      event_threshold_low,
  input logic [23:0]      event_threshold_high,
  input logic [19:0]      event_layer_threshold,
  input logic [15:0]      event_slope_limit,
  input logic             lane_wake,
  input logic             reader_wake
);

  // Gates
  // Only the enable terms that come from these two units are kept. The others (the lanes, the
  // moment and trigger units, the early reset) are the free wake inputs, which can only add edges.
  logic lane_clock;
  logic reader_clock;
  logic regfile_busy;
  logic layer_busy;
  logic read_valid;

  caltrg_clock_gate lane_gate (
    .clock       (clk_i),
    .enable      (regfile_busy | reset | lane_wake),
    .test_enable (1'b0),
    .gated_clock (lane_clock)
  );

  caltrg_clock_gate reader_gate (
    .clock       (clk_i),
    .enable      (read_valid | layer_busy | reset | reader_wake),
    .test_enable (1'b0),
    .gated_clock (reader_clock)
  );

  // Register file and layer sums as the block connects them
  logic             crystal_valid;
  logic [5:0]       crystal_index;
  logic [15:0]      crystal_even;
  logic [15:0]      crystal_odd;
  logic             read_first;
  logic             read_last;
  logic [2:0]       read_layer;
  logic [1:0]       read_group;
  logic [3:0][15:0] read_data;
  logic [23:0]      read_threshold_low;
  logic [23:0]      read_threshold_high;
  logic [19:0]      read_layer_threshold;
  logic [15:0]      read_slope_limit;

  caltrg_regfile register_file (
    .clk                   (lane_clock),
    .reset                 (reset),
    .end_valid             (end_valid),
    .end_energy            (end_energy),
    .event_threshold_low   (event_threshold_low),
    .event_threshold_high  (event_threshold_high),
    .event_layer_threshold (event_layer_threshold),
    .event_slope_limit     (event_slope_limit),
    .crystal_valid         (crystal_valid),
    .crystal_index         (crystal_index),
    .crystal_even          (crystal_even),
    .crystal_odd           (crystal_odd),
    .read_valid            (read_valid),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_layer            (read_layer),
    .read_group            (read_group),
    .read_data             (read_data),
    .read_threshold_low    (read_threshold_low),
    .read_threshold_high   (read_threshold_high),
    .read_layer_threshold  (read_layer_threshold),
    .read_slope_limit      (read_slope_limit),
    .regfile_busy          (regfile_busy)
  );

  logic             layer_valid;
  logic [2:0]       layer_z;
  logic [19:0]      layer_w;
  logic             tower_valid;
  logic [22:0]      tower_sum;
  logic [2:0]       peak_layer;
  logic [3:0]       peak_crystal;
  logic [23:0]      tower_threshold_low;
  logic [23:0]      tower_threshold_high;
  logic [19:0]      tower_layer_threshold;
  logic [15:0]      tower_slope_limit;

  caltrg_layer_sum layer_sums (
    .clk                   (reader_clock),
    .reset                 (reset),
    .read_valid            (read_valid),
    .read_first            (read_first),
    .read_last             (read_last),
    .read_layer            (read_layer),
    .read_group            (read_group),
    .read_data             (read_data),
    .read_threshold_low    (read_threshold_low),
    .read_threshold_high   (read_threshold_high),
    .read_layer_threshold  (read_layer_threshold),
    .read_slope_limit      (read_slope_limit),
    .layer_valid           (layer_valid),
    .layer_z               (layer_z),
    .layer_w               (layer_w),
    .tower_valid           (tower_valid),
    .tower_sum             (tower_sum),
    .peak_layer            (peak_layer),
    .peak_crystal          (peak_crystal),
    .tower_threshold_low   (tower_threshold_low),
    .tower_threshold_high  (tower_threshold_high),
    .tower_layer_threshold (tower_layer_threshold),
    .tower_slope_limit     (tower_slope_limit),
    .reader_busy           (layer_busy)
  );

  // tower_threshold_high as the mutant loads it
  logic [23:0] threshold_high_mutant;

  always_ff @(posedge reader_clock) begin
    if (read_valid) begin
      threshold_high_mutant <= read_threshold_high;
    end
  end

  // The trigger unit reads it only at the edge that takes tower_valid
  always @(posedge reader_clock) begin
    if (tower_valid) begin
      for (int i = 0; i < 24; i++) assert (threshold_high_mutant[i] == tower_threshold_high[i]);
    end
  end

endmodule
