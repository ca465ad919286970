// Layer sums, tower sum and peak crystal from the register file's read bus.
// Each group of four crystals is summed and its peak found at the first edge. At the second
// edge the group is added into its layer and into the tower, and the running peak is updated.
// Groups arrive in layer and crystal order, so a strictly greater value is needed to replace
// the peak, which keeps the first of equal values.
module caltrg_layer_sum
  import caltrg_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // Read bus
  input  logic             read_valid,
  input  logic             read_first,
  input  logic             read_last,
  input  logic [2:0]       read_layer,
  input  logic [1:0]       read_group,
  input  logic [3:0][15:0] read_data,
  input  logic [23:0]      read_threshold_low,
  input  logic [23:0]      read_threshold_high,
  input  logic [19:0]      read_layer_threshold,
  input  logic [15:0]      read_slope_limit,

  // Layer result
  output logic             layer_valid,
  output logic [2:0]       layer_z,
  output logic [19:0]      layer_w,

  // Tower result
  output logic             tower_valid,
  output logic [22:0]      tower_sum,
  output logic [2:0]       peak_layer,
  output logic [3:0]       peak_crystal,

  // Event copies
  output logic [23:0]      tower_threshold_low,
  output logic [23:0]      tower_threshold_high,
  output logic [19:0]      tower_layer_threshold,
  output logic [15:0]      tower_slope_limit,

  output logic             reader_busy
);

  // Group peak
  logic [15:0] pair_low_value;
  logic [15:0] pair_high_value;
  logic        pair_low_index;
  logic        pair_high_index;
  logic        high_wins;
  logic [15:0] peak_of_group;
  logic [1:0]  peak_port;

  assign pair_low_index = read_data[1] > read_data[0];
  assign pair_high_index = read_data[3] > read_data[2];
  assign pair_low_value = pair_low_index ? read_data[1] : read_data[0];
  assign pair_high_value = pair_high_index ? read_data[3] : read_data[2];
  assign high_wins = pair_high_value > pair_low_value;
  assign peak_of_group = high_wins ? pair_high_value : pair_low_value;
  assign peak_port = high_wins ? {1'b1, pair_high_index} : {1'b0, pair_low_index};

  // Group stage
  logic        group_valid;
  logic        group_first;
  logic        group_last;
  logic [2:0]  group_layer;
  logic [1:0]  group_index;
  logic [17:0] group_sum;
  logic [15:0] group_peak;
  logic [3:0]  group_peak_crystal;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      group_first <= read_first;
      group_last <= read_last;
      group_layer <= read_layer;
      group_index <= read_group;
      group_sum <= 18'(read_data[0]) + 18'(read_data[1]) + 18'(read_data[2]) + 18'(read_data[3]);
      group_peak <= peak_of_group;
      group_peak_crystal <= {read_group, peak_port};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid & read_first) begin
      tower_threshold_low <= read_threshold_low;
      tower_threshold_high <= read_threshold_high;
      tower_layer_threshold <= read_layer_threshold;
      tower_slope_limit <= read_slope_limit;
    end
  end

  // Layer and tower sums
  // The accumulators double as outputs. They hold for at least two cycles after each strobe,
  // because the next group needs two more beats.
  logic [19:0] layer_total;
  logic [22:0] tower_total;

  assign layer_total = ((group_index == 2'd0) ? 20'd0 : layer_w) + 20'(group_sum);
  assign tower_total = (group_first ? 23'd0 : tower_sum) + 23'(group_sum);

  always_ff @(posedge clk) begin
    if (group_valid) begin
      layer_w <= layer_total;
      layer_z <= group_layer;
      tower_sum <= tower_total;
    end
  end

  // Peak crystal
  logic [15:0] peak_value;

  always_ff @(posedge clk) begin
    if (group_valid && (group_first || group_peak > peak_value)) begin
      peak_value <= group_peak;
      peak_layer <= group_layer;
      peak_crystal <= group_peak_crystal;
    end
  end

  // Valids
  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      layer_valid <= 1'b0;
      tower_valid <= 1'b0;
      reader_busy <= 1'b0;
    end else begin
      group_valid <= read_valid;
      layer_valid <= group_valid && (group_index == 2'd2);
      tower_valid <= group_valid & group_last;
      reader_busy <= read_valid | group_valid;
    end
  end

endmodule
