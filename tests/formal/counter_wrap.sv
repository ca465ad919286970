// Counters of the trigger unit against the words it sends, from any start state
module proof_counter_wrap (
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

  logic [1:0]  trig_energy;
  logic        trig_energy_valid;
  logic [31:0] trig_word;
  logic        trig_word_valid;
  logic [31:0] event_count;
  logic [31:0] trigger_count;
  logic        reader_busy;

  caltrg_trigger trigger (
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
    .trig_energy_o        (trig_energy),
    .trig_energy_valid_o  (trig_energy_valid),
    .trig_word_o          (trig_word),
    .trig_word_valid_o    (trig_word_valid),
    .event_count          (event_count),
    .trigger_count        (trigger_count),
    .reader_busy          (reader_busy)
  );

  // State before the edge
  // The unit's own flops start at any value, and only this flag starts at 0.
  logic        started = 1'b0;
  logic        reset_before;
  logic [31:0] event_before;
  logic [31:0] trigger_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= reset;
    event_before <= event_count;
    trigger_before <= trigger_count;
  end

  // Counts
  // Both counters change only at the edge that loads trig_word_valid_o with 1, by one word and by
  // bit 0 of that word, and the compute reset clears them.
  always_comb begin
    if (started) begin
      if (reset_before) begin
        assert (event_count == 32'd0);
        assert (trigger_count == 32'd0);
      end else if (trig_word_valid) begin
        assert (event_count == event_before + 32'd1);
        assert (trigger_count == trigger_before + 32'(trig_word[0]));
      end else begin
        assert (event_count == event_before);
        assert (trigger_count == trigger_before);
      end
    end
  end

  // Wrap
  always_comb begin
    if (started && !reset_before && trig_word_valid) begin
      if (event_before == 32'hFFFF_FFFF) assert (event_count == 32'd0);
      if (trigger_before == 32'hFFFF_FFFF && trig_word[0]) assert (trigger_count == 32'd0);
    end
  end

endmodule
