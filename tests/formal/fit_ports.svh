  input logic                                 clk,
  input logic                                 reset,
  input logic                                 centroid_valid,
  input logic [2:0]                           centroid_z,
  input logic                                 centroid_counted,
  input logic [caltrg_pkg::LAYER_SUM_W-1:0]   centroid_w,
  input logic [caltrg_pkg::MOMENT_W-1:0]      centroid_moment,
  input logic [caltrg_pkg::LAYER_SUM_W-1:0]   centroid_remainder,
  input logic [caltrg_pkg::SLOPE_LIMIT_W-1:0] event_slope_limit
