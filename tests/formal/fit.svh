  // The fit unit alone on its own clock. Every input is free, and the proof states what it
  // assumes of the layer strobe with the history below.
  logic       fit_valid;
  logic [1:0] view_valid;
  logic       in_cone;
  logic [1:0] contained;
  logic [3:0] layer_count;
  logic [6:0] slope_x_q34;
  logic [6:0] slope_y_q34;
  logic       fit_busy;

  caltrg_fit fit (
    .clk                (clk),
    .reset              (reset),
    .centroid_valid     (centroid_valid),
    .centroid_z         (centroid_z),
    .centroid_counted   (centroid_counted),
    .centroid_w         (centroid_w),
    .centroid_moment    (centroid_moment),
    .centroid_remainder (centroid_remainder),
    .event_slope_limit  (event_slope_limit),
    .fit_valid          (fit_valid),
    .view_valid         (view_valid),
    .in_cone            (in_cone),
    .contained          (contained),
    .layer_count        (layer_count),
    .slope_x_q34        (slope_x_q34),
    .slope_y_q34        (slope_y_q34),
    .fit_busy           (fit_busy)
  );

  // Strobe history
  // The flops start at any value, so the premises and assertions only apply once a reset has
  // been seen. A reset starts the layer order again at layer 0.
  logic       reset_seen = 1'b0;
  logic       centroid_before;
  logic [2:0] next_layer;

  always_ff @(posedge clk) begin
    if (reset) reset_seen <= 1'b1;
    centroid_before <= centroid_valid;
    if (reset) next_layer <= 3'd0;
    else if (centroid_valid) next_layer <= centroid_z + 3'd1;
  end
