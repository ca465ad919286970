// Outputs of the trigger unit compared with those of a copy that the script mutates
module proof_trigger (
  input logic        clk,
  input logic        reset,
  input logic        tower_valid,
  input logic [22:0] tower_sum,
  input logic [2:0]  peak_layer,
  input logic [3:0]  peak_crystal,
  input logic [23:0] tower_threshold_low,
  input logic [23:0] tower_threshold_high,
  input logic        fit_valid,
  input logic [1:0]  view_valid,
  input logic        in_cone,
  input logic [1:0]  contained,
  input logic [3:0]  layer_count,
  input logic [6:0]  slope_x_q34,
  input logic [6:0]  slope_y_q34
);

  // Both copies
  logic [1:0]  trig_energy [2];
  logic        trig_energy_valid [2];
  logic [31:0] trig_word [2];
  logic        trig_word_valid [2];
  logic [31:0] event_count [2];
  logic [31:0] trigger_count [2];
  logic        reader_busy [2];

  caltrg_trigger original (
    .clk                  (clk),
    .reset                (reset),
    .tower_valid          (tower_valid),
    .tower_sum            (tower_sum),
    .peak_layer           (peak_layer),
    .peak_crystal         (peak_crystal),
    .tower_threshold_low  (tower_threshold_low),
    .tower_threshold_high (tower_threshold_high),
    .fit_valid            (fit_valid),
    .view_valid           (view_valid),
    .in_cone              (in_cone),
    .contained            (contained),
    .layer_count          (layer_count),
    .slope_x_q34          (slope_x_q34),
    .slope_y_q34          (slope_y_q34),
    .trig_energy_o        (trig_energy[0]),
    .trig_energy_valid_o  (trig_energy_valid[0]),
    .trig_word_o          (trig_word[0]),
    .trig_word_valid_o    (trig_word_valid[0]),
    .event_count          (event_count[0]),
    .trigger_count        (trigger_count[0]),
    .reader_busy          (reader_busy[0])
  );

  caltrg_trigger mutant (
    .clk                  (clk),
    .reset                (reset),
    .tower_valid          (tower_valid),
    .tower_sum            (tower_sum),
    .peak_layer           (peak_layer),
    .peak_crystal         (peak_crystal),
    .tower_threshold_low  (tower_threshold_low),
    .tower_threshold_high (tower_threshold_high),
    .fit_valid            (fit_valid),
    .view_valid           (view_valid),
    .in_cone              (in_cone),
    .contained            (contained),
    .layer_count          (layer_count),
    .slope_x_q34          (slope_x_q34),
    .slope_y_q34          (slope_y_q34),
    .trig_energy_o        (trig_energy[1]),
    .trig_energy_valid_o  (trig_energy_valid[1]),
    .trig_word_o          (trig_word[1]),
    .trig_word_valid_o    (trig_word_valid[1]),
    .event_count          (event_count[1]),
    .trigger_count        (trigger_count[1]),
    .reader_busy          (reader_busy[1])
  );

  // Word spacing
  // Out of reset, fit_valid comes exactly 42 edges after the last tower_valid. In the block these
  // are edges of the reader clock, and the word-spacing check of the gating bench asserts the
  // rule. An age of 0 means no tower_valid yet.
  localparam int WORD_SPACING = 42;
  localparam logic [5:0] AGE_LIMIT = 6'd63;

  logic [5:0] tower_age = '0;

  always_ff @(posedge clk) begin
    if (tower_valid) tower_age <= 6'd1;
    else if (tower_age != 6'd0 && tower_age != AGE_LIMIT) tower_age <= tower_age + 6'd1;
  end

  always_comb begin
    if (fit_valid && !reset) assume (tower_age == WORD_SPACING);
  end

  // Outputs
  always_comb begin
    assert (trig_energy[0] == trig_energy[1]);
    assert (trig_energy_valid[0] == trig_energy_valid[1]);
    assert (trig_word[0] == trig_word[1]);
    assert (trig_word_valid[0] == trig_word_valid[1]);
    assert (event_count[0] == event_count[1]);
    assert (trigger_count[0] == trigger_count[1]);
    assert (reader_busy[0] == reader_busy[1]);
  end

endmodule
