// Weighted line fit of the shower axis in both views, and the topology fields of the trigger word.
// Layers are summed as they arrive. After the last one, three Booth products per view and then
// two divisions run on the sums, while the next event's first layers wait in their own
// registers. Depth is counted inside each view (k = z/2), which narrows the products and leaves
// the quotients unchanged, since the fitted line is the same.
module caltrg_fit
  import caltrg_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // Layer result
  input  logic                     centroid_valid,
  input  logic [2:0]               centroid_z,
  input  logic                     centroid_counted,
  input  logic [LAYER_SUM_W-1:0]   centroid_w,
  input  logic [MOMENT_W-1:0]      centroid_moment,
  input  logic [LAYER_SUM_W-1:0]   centroid_remainder,
  input  logic [SLOPE_LIMIT_W-1:0] event_slope_limit,

  // Fit result
  output logic                     fit_valid,
  output logic [1:0]               view_valid,
  output logic                     in_cone,
  output logic [1:0]               contained,
  output logic [3:0]               layer_count,
  output logic [6:0]               slope_x_q34,
  output logic [6:0]               slope_y_q34,

  output logic                     fit_busy
);

  localparam int S_W = 22;
  localparam int SK_W = 23;
  localparam int SZK_W = 25;
  localparam int SZ_W = 24;
  localparam int SX_W = 34;

  // Phase p is the cycle that ends at edge 19 + p, edge 18 being the one that adds the
  // event's last layer. The outputs therefore load at edge 52.
  localparam logic [5:0] PHASE_MAC_LAST = 6'd13;
  localparam logic [5:0] PHASE_MAGNITUDE_FIRST = 6'd14;
  localparam logic [5:0] PHASE_DIVIDE_FIRST = 6'd18;
  localparam logic [5:0] PHASE_DIVIDE_LAST = 6'd31;
  localparam logic [5:0] PHASE_FINISH = 6'd32;
  localparam logic [5:0] PHASE_OUTPUT = 6'd33;

  // Layer terms
  // Taken from the divider registers of the moment unit in the cycle after its last step. A
  // layer below LAYER_THRESHOLD adds nothing, and its w*x is 256*M less the remainder. The
  // selects and multiples that the sums need are decoded here from the layer index, a cycle
  // ahead of the additions.
  logic                   layer_valid;
  logic [2:0]             layer_z;
  logic                   layer_weighted;
  logic                   layer_counted;
  logic [LAYER_SUM_W-1:0] weight;
  logic [31:0]            weighted_centroid;
  logic                   layer_first;
  logic                   layer_shift;
  logic                   layer_y;
  logic [2:0]             zk_major;
  logic [2:0]             zk_minor;
  logic [1:0]             z_bits;

  always_ff @(posedge clk) begin
    if (centroid_valid) begin
      layer_z <= centroid_z;
      layer_counted <= centroid_counted;
      layer_weighted <= centroid_counted && (centroid_w != '0);
      weight <= centroid_counted ? centroid_w : '0;
      weighted_centroid <= centroid_counted ? {centroid_moment, 8'b0} - 32'(centroid_remainder)
                           : '0;
      layer_first <= (centroid_z[2:1] == 2'd0);
      layer_shift <= (centroid_z == 3'd1) || (centroid_z == 3'd2);
      layer_y <= centroid_z[0] && (centroid_z[2:1] != 2'd0);
    end
  end

  // These equal other flags bit for bit and are kept apart to split the loads.
  (* keep *) always_ff @(posedge clk) begin
    if (centroid_valid) begin
      zk_major[0] <= (centroid_z[2:1] == 2'd1);
      zk_major[1] <= (centroid_z[2:1] == 2'd2);
      zk_major[2] <= (centroid_z[2:1] == 2'd3);
      zk_minor[0] <= (centroid_z == 3'd3);
      zk_minor[1] <= (centroid_z == 3'd5) || (centroid_z == 3'd6);
      zk_minor[2] <= (centroid_z == 3'd7);
      z_bits <= centroid_z[2:1];
    end
  end

  // Copies of the wide selects
  // The second layer of a view starts its sums from the parked first layer. This select and the
  // depth bits reach every bit of a sum, so each sum gets its own copy. The keep attribute stops
  // Yosys from merging the copies.
  localparam int SUM_S = 0;
  localparam int SUM_K = 1;
  localparam int SUM_ZK = 2;
  localparam int SUM_Z = 3;
  localparam int SUM_X_LOW = 4;
  localparam int SUM_X_HIGH = 5;
  localparam int SUM_KX_LOW = 6;
  localparam int SUM_KX_HIGH = 7;
  localparam int HALF_X = SX_W / 2;

  logic [7:0] second;
  logic [1:0] depth_one;
  logic [1:0] depth_two;

  for (genvar i = 0; i < 8; i++) begin : second_copies
    (* keep *) always_ff @(posedge clk) begin
      if (centroid_valid) begin
        second[i] <= (centroid_z[2:1] == 2'd1);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : depth_copies
    (* keep *) always_ff @(posedge clk) begin
      if (centroid_valid) begin
        depth_one[i] <= centroid_z[1];
        depth_two[i] <= centroid_z[2];
      end
    end
  end

  // First layer of each view
  // The first layers are parked here, x then y, and join the sums with the second layer of
  // their view. The sums of the last event therefore stay untouched until the second layer of
  // the next event arrives, which is after the products have read them.
  logic [1:0][LAYER_SUM_W-1:0] parked_s;
  logic [1:0][31:0]            parked_x;

  always_ff @(posedge clk) begin
    if (layer_valid && layer_first) begin
      parked_s[1] <= weight;
      parked_x[1] <= weighted_centroid;
    end
  end

  always_ff @(posedge clk) begin
    if (layer_valid && layer_shift) begin
      parked_s[0] <= parked_s[1];
      parked_x[0] <= parked_x[1];
    end
  end

  // Accumulation
  // Each view keeps S, Sk, Szk, Sx and Skx, sums over its layers of w, k*w, z*k*w, w*x and
  // k*w*x, and the y view also keeps Sz. In the x view Sz is 2*Sk. Then
  // D2 = S*Szk - Sk*Sz = 2*(S*Skk - Sk*Sk), slope = (S*Skx - Sk*Sx)/D2 and
  // intercept = (Sx*Szk - Skx*Sz)/D2, the same quotients as with the sums over z.
  // Layers alternate between the views, so the sums of the two views swap places at every
  // layer and need no view select. The latest sums belong to the view of the last layer added
  // and the other sums to the view of the next one. After layer 7 the other sums are those of
  // the x view and the latest those of the y view.
  logic [S_W-1:0]   other_s;
  logic [SK_W-1:0]  other_k;
  logic [SZK_W-1:0] other_zk;
  logic [SX_W-1:0]  other_x;
  logic [SX_W-1:0]  other_kx;
  logic [S_W-1:0]   latest_s;
  logic [SK_W-1:0]  latest_k;
  logic [SZK_W-1:0] latest_zk;
  logic [SX_W-1:0]  latest_x;
  logic [SX_W-1:0]  latest_kx;
  logic [SZ_W-1:0]  sum_z;
  logic [1:0][1:0]  weighted_layers;
  logic [3:0]       counted_layers;

  logic [SZK_W-1:0] zk_major_term;
  logic [SZK_W-1:0] zk_minor_term;
  logic [SZK_W-1:0] zk_last_term;

  // z*k is 2, 3, 8, 10, 18 and 21 for z = 2 to 7
  assign zk_major_term = (zk_major[0] ? SZK_W'({weight, 1'b0}) : '0)
                         | (zk_major[1] ? SZK_W'({weight, 3'b0}) : '0)
                         | (zk_major[2] ? SZK_W'({weight, 4'b0}) : '0);
  assign zk_minor_term = (zk_minor[0] ? SZK_W'(weight) : '0)
                         | (zk_minor[1] ? SZK_W'({weight, 1'b0}) : '0)
                         | (zk_minor[2] ? SZK_W'({weight, 2'b0}) : '0);
  assign zk_last_term = zk_minor[2] ? SZK_W'(weight) : '0;

  logic [SX_W-1:0] parked_x_wide;
  logic [SX_W-1:0] base_x;
  logic [SX_W-1:0] base_kx;

  assign parked_x_wide = SX_W'(parked_x[0]);
  assign base_x[HALF_X-1:0] = second[SUM_X_LOW] ? parked_x_wide[HALF_X-1:0] : other_x[HALF_X-1:0];
  assign base_x[SX_W-1:HALF_X] = second[SUM_X_HIGH] ? parked_x_wide[SX_W-1:HALF_X]
                                 : other_x[SX_W-1:HALF_X];
  assign base_kx[HALF_X-1:0] = second[SUM_KX_LOW] ? '0 : other_kx[HALF_X-1:0];
  assign base_kx[SX_W-1:HALF_X] = second[SUM_KX_HIGH] ? '0 : other_kx[SX_W-1:HALF_X];

  always_ff @(posedge clk) begin
    if (layer_valid && !layer_first) begin
      latest_s <= (second[SUM_S] ? S_W'(parked_s[0]) : other_s) + S_W'(weight);
      latest_k <= (second[SUM_K] ? '0 : other_k) + (depth_one[0] ? SK_W'(weight) : '0)
                  + (depth_two[0] ? SK_W'({weight, 1'b0}) : '0);
      latest_zk <= (second[SUM_ZK] ? '0 : other_zk) + zk_major_term + zk_minor_term + zk_last_term;
      latest_x <= base_x + SX_W'(weighted_centroid);
      latest_kx <= base_kx + (depth_one[1] ? SX_W'(weighted_centroid) : '0)
                   + (depth_two[1] ? SX_W'({weighted_centroid, 1'b0}) : '0);
      other_s <= latest_s;
      other_k <= latest_k;
      other_zk <= latest_zk;
      other_x <= latest_x;
      other_kx <= latest_kx;
    end
  end

  // z is odd here, so z*w is w plus the two upper bits of z
  always_ff @(posedge clk) begin
    if (layer_valid && layer_y) begin
      sum_z <= (second[SUM_Z] ? SZ_W'(parked_s[0]) : sum_z) + SZ_W'(weight)
               + (z_bits[0] ? SZ_W'({weight, 1'b0}) : '0) + (z_bits[1] ? SZ_W'({weight, 2'b0}) : '0);
    end
  end

  logic       view;
  logic [1:0] base_weighted;

  assign view = layer_z[0];
  assign base_weighted = layer_first ? 2'd0 : weighted_layers[view];

  always_ff @(posedge clk) begin
    if (layer_valid) begin
      weighted_layers[view] <= (base_weighted == 2'd2) ? 2'd2 : base_weighted + 2'(layer_weighted);
      counted_layers <= ((layer_z == 3'd0) ? 4'd0 : counted_layers) + 4'(layer_counted);
    end
  end

  // Sequence
  // Each product and quotient registers its own copy of the step controls from the values
  // decoded here for the next cycle. The copies take no reset, to keep the reset tree off the
  // decode. A step that runs on for a cycle after a reset only changes the work registers,
  // which the next event clears and overwrites.
  logic        running;
  logic [5:0]  phase;
  logic        start;
  logic        running_next;
  logic [5:0]  phase_next;
  logic        fit_valid_next;
  logic        clear_next;
  logic        mac_step_next;
  logic        magnitude_next;
  logic        divide_step_next;
  logic        finish_next;
  logic [12:0] digit_select;

  assign start = layer_valid && (layer_z == 3'(LAYERS - 1));
  assign running_next = start || (running && phase != PHASE_OUTPUT);
  assign phase_next = start ? 6'd0 : phase + 6'(running);
  assign fit_valid_next = running && (phase == PHASE_OUTPUT);
  assign clear_next = start;
  assign mac_step_next = running_next && (phase_next >= 6'd1) && (phase_next <= PHASE_MAC_LAST);
  assign magnitude_next = running_next && (phase_next == PHASE_MAGNITUDE_FIRST);
  assign divide_step_next = running_next && (phase_next >= PHASE_DIVIDE_FIRST)
                            && (phase_next <= PHASE_DIVIDE_LAST);
  assign finish_next = running_next && (phase_next == PHASE_FINISH);

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_valid <= 1'b0;
      running <= 1'b0;
      phase <= 6'd0;
      digit_select <= '0;
      fit_valid <= 1'b0;
      fit_busy <= 1'b0;
    end else begin
      layer_valid <= centroid_valid;
      running <= running_next;
      phase <= phase_next;
      digit_select <= {digit_select[11:0], start};
      fit_valid <= fit_valid_next;
      fit_busy <= centroid_valid || running_next || fit_valid_next;
    end
  end

  // Event results
  // Taken at the first phase, before the next event's first layer resets the counts.
  logic [1:0]               event_view_valid;
  logic [3:0]               event_layer_count;
  logic [SLOPE_LIMIT_W-1:0] event_limit;

  always_ff @(posedge clk) begin
    if (running && phase == 6'd0) begin
      event_view_valid[0] <= (weighted_layers[0] == 2'd2);
      event_view_valid[1] <= (weighted_layers[1] == 2'd2);
      event_layer_count <= counted_layers;
      event_limit <= event_slope_limit;
    end
  end

  // Product operands
  logic [1:0][S_W-1:0]   view_s;
  logic [1:0][SK_W-1:0]  view_k;
  logic [1:0][SZK_W-1:0] view_zk;
  logic [1:0][SX_W-1:0]  view_x;
  logic [1:0][SX_W-1:0]  view_kx;
  logic [1:0][SZ_W-1:0]  view_z;

  assign view_s = {latest_s, other_s};
  assign view_k = {latest_k, other_k};
  assign view_zk = {latest_zk, other_zk};
  assign view_x = {latest_x, other_x};
  assign view_kx = {latest_kx, other_kx};
  assign view_z = {sum_z, {other_k, 1'b0}};

  // Booth digits
  // Digit i of each multiplier comes from bits 2i+1 to 2i-1, chosen by the one-hot step
  // select, and is decoded as {negative, two, one} for the register in each product.
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[2] = bits[2] && !(bits[1] && bits[0]);
    booth[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    booth[0] = bits[1] ^ bits[0];
  endfunction

  function automatic logic [2:0] window(input logic [25:0] value, input logic [12:0] select);
    logic [26:0] extended;
    extended = {value, 1'b0};
    window = '0;
    for (int i = 0; i < 13; i++) begin
      window = window | (extended[2*i +: 3] & {3{select[i]}});
    end
  endfunction

  // Products and quotients of both views
  logic [1:0][15:0] slope;
  logic [1:0][15:0] intercept;

  for (genvar v = 0; v < 2; v++) begin : views
    logic [3:0][2:0] digit_next;
    logic [52:0]     determinant;

    assign digit_next[0] = booth(window(26'(view_s[v]), digit_select));
    assign digit_next[1] = booth(window(26'(view_k[v]), digit_select));
    assign digit_next[2] = booth(window(26'(view_zk[v]), digit_select));
    assign digit_next[3] = booth(window(26'(view_z[v]), digit_select));

    caltrg_quotient #(
      .A_WIDTH (SZK_W),
      .DIVIDE  (1'b0)
    ) determinant_term (
      .clk              (clk),
      .clear_next       (clear_next),
      .mac_step_next    (mac_step_next),
      .a_plus           (view_zk[v]),
      .digit_plus_next  (digit_next[0]),
      .a_minus          (SZK_W'(view_z[v])),
      .digit_minus_next (digit_next[1]),
      .magnitude_next   (1'b0),
      .divide_step_next (1'b0),
      .finish_next      (1'b0),
      .divisor          ('0),
      .product          (determinant),
      .quotient         ()
    );

    caltrg_quotient #(
      .A_WIDTH (SX_W),
      .DIVIDE  (1'b1)
    ) slope_term (
      .clk              (clk),
      .clear_next       (clear_next),
      .mac_step_next    (mac_step_next),
      .a_plus           (view_kx[v]),
      .digit_plus_next  (digit_next[0]),
      .a_minus          (view_x[v]),
      .digit_minus_next (digit_next[1]),
      .magnitude_next   (magnitude_next),
      .divide_step_next (divide_step_next),
      .finish_next      (finish_next),
      .divisor          (determinant[46:0]),
      .product          (),
      .quotient         (slope[v])
    );

    caltrg_quotient #(
      .A_WIDTH (SX_W),
      .DIVIDE  (1'b1)
    ) intercept_term (
      .clk              (clk),
      .clear_next       (clear_next),
      .mac_step_next    (mac_step_next),
      .a_plus           (view_x[v]),
      .digit_plus_next  (digit_next[2]),
      .a_minus          (view_kx[v]),
      .digit_minus_next (digit_next[3]),
      .magnitude_next   (magnitude_next),
      .divide_step_next (divide_step_next),
      .finish_next      (finish_next),
      .divisor          (determinant[46:0]),
      .product          (),
      .quotient         (intercept[v])
    );
  end

  // Topology fields
  // The line is checked at the view's first and last layer, z0 and z0 + 6.
  logic [1:0][18:0] line_first;
  logic [1:0][18:0] line_last;
  logic [1:0]       in_window;
  logic [1:0]       below_limit;
  logic [1:0][6:0]  slope_q34;

  for (genvar v = 0; v < 2; v++) begin : fields
    logic signed [18:0] s;
    logic signed [18:0] c;
    logic signed [18:0] limit;
    logic signed [11:0] coarse;

    assign s = 19'(signed'(slope[v]));
    assign c = 19'(signed'(intercept[v]));
    assign limit = 19'(event_limit);

    if (v == 0) begin : x_view
      assign line_first[v] = c;
      assign line_last[v] = c + (s <<< 2) + (s <<< 1);
    end else begin : y_view
      assign line_first[v] = c + s;
      assign line_last[v] = c + (s <<< 3) - s;
    end

    assign in_window[v] = (signed'(line_first[v]) >= -19'sd128)
                          && (signed'(line_first[v]) <= 19'sd2944)
                          && (signed'(line_last[v]) >= -19'sd128)
                          && (signed'(line_last[v]) <= 19'sd2944);
    assign below_limit[v] = (s <= limit) && (s >= -limit);
    assign coarse = 12'(s >>> 4);
    assign slope_q34[v] = !event_view_valid[v] ? 7'd0
                          : (coarse > 12'sd63) ? 7'd63
                          : (coarse < -12'sd64) ? 7'h40
                          : coarse[6:0];
  end

  // The second layer of a view never reaches the sums while the products still read them
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(layer_valid && !layer_first && running && phase <= PHASE_MAC_LAST));
    end
  end

  always_ff @(posedge clk) begin
    if (fit_valid_next) begin
      view_valid <= event_view_valid;
      in_cone <= (event_view_valid == 2'b11) && (below_limit == 2'b11);
      contained <= event_view_valid & in_window;
      layer_count <= event_layer_count;
      slope_x_q34 <= slope_q34[0];
      slope_y_q34 <= slope_q34[1];
    end
  end

endmodule
