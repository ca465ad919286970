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
  localparam logic [5:0] PHASE_DIGIT_LAST = 6'd12;
  localparam logic [5:0] PHASE_MAC_LAST = 6'd13;
  localparam logic [5:0] PHASE_MAGNITUDE_FIRST = 6'd14;
  localparam logic [5:0] PHASE_DIVIDE_FIRST = 6'd18;
  localparam logic [5:0] PHASE_DIVIDE_LAST = 6'd31;
  localparam logic [5:0] PHASE_FINISH = 6'd32;
  localparam logic [5:0] PHASE_OUTPUT = 6'd33;

  // Layer terms
  // Taken from the divider registers of the moment unit in the cycle after its last step. A
  // layer below LAYER_THRESHOLD adds nothing, and its w*x is 256*M less the remainder.
  logic                   layer_valid;
  logic [2:0]             layer_z;
  logic                   layer_weighted;
  logic                   layer_counted;
  logic [LAYER_SUM_W-1:0] weight;
  logic [31:0]            weighted_centroid;

  always_ff @(posedge clk) begin
    if (centroid_valid) begin
      layer_z <= centroid_z;
      layer_counted <= centroid_counted;
      layer_weighted <= centroid_counted && (centroid_w != '0);
      weight <= centroid_counted ? centroid_w : '0;
      weighted_centroid <= centroid_counted ? {centroid_moment, 8'b0} - 32'(centroid_remainder)
                           : '0;
    end
  end

  logic       view;
  logic [1:0] depth;

  assign view = layer_z[0];
  assign depth = layer_z[2:1];

  // First layer of each view
  // The first layer is parked here and joins the sums with the second. The sums of the last
  // event therefore stay untouched until the second layer of the next event arrives, which is
  // after the products have read them.
  logic [1:0][LAYER_SUM_W-1:0] first_s;
  logic [1:0][31:0]            first_x;

  always_ff @(posedge clk) begin
    if (layer_valid && depth == 2'd0) begin
      first_s[view] <= weight;
      first_x[view] <= weighted_centroid;
    end
  end

  // Accumulation
  // Each view keeps S, Sk, Szk, Sx and Skx, sums over its layers of w, k*w, z*k*w, w*x and
  // k*w*x, and the y view also keeps Sz. In the x view Sz is 2*Sk. Then
  // D2 = S*Szk - Sk*Sz = 2*(S*Skk - Sk*Sk), slope = (S*Skx - Sk*Sx)/D2 and
  // intercept = (Sx*Szk - Skx*Sz)/D2, the same quotients as with the sums over z.
  logic [1:0][S_W-1:0]   sum_s;
  logic [1:0][SK_W-1:0]  sum_k;
  logic [1:0][SZK_W-1:0] sum_zk;
  logic [SZ_W-1:0]       sum_z;
  logic [1:0][SX_W-1:0]  sum_x;
  logic [1:0][SX_W-1:0]  sum_kx;
  logic [1:0][1:0]       weighted_layers;
  logic [3:0]            counted_layers;

  logic             second;
  logic [S_W-1:0]   base_s;
  logic [SK_W-1:0]  base_k;
  logic [SZK_W-1:0] base_zk;
  logic [SZ_W-1:0]  base_z;
  logic [SX_W-1:0]  base_x;
  logic [SX_W-1:0]  base_kx;
  logic [SZK_W-1:0] zk_major;
  logic [SZK_W-1:0] zk_minor;
  logic [SZK_W-1:0] zk_last;
  logic [1:0]       base_weighted;

  assign second = (depth == 2'd1);
  assign base_s = second ? S_W'(first_s[view]) : sum_s[view];
  assign base_k = second ? '0 : sum_k[view];
  assign base_zk = second ? '0 : sum_zk[view];
  assign base_z = second ? SZ_W'(first_s[1]) : sum_z;
  assign base_x = second ? SX_W'(first_x[view]) : sum_x[view];
  assign base_kx = second ? '0 : sum_kx[view];
  assign base_weighted = (depth == 2'd0) ? 2'd0 : weighted_layers[view];

  // z*k is 2, 3, 8, 10, 18 and 21 for z = 2 to 7
  always_comb begin
    case (depth)
      2'd1: zk_major = SZK_W'({weight, 1'b0});
      2'd2: zk_major = SZK_W'({weight, 3'b0});
      default: zk_major = SZK_W'({weight, 4'b0});
    endcase
  end

  always_comb begin
    case (layer_z)
      3'd3: zk_minor = SZK_W'(weight);
      3'd5: zk_minor = SZK_W'({weight, 1'b0});
      3'd6: zk_minor = SZK_W'({weight, 1'b0});
      3'd7: zk_minor = SZK_W'({weight, 2'b0});
      default: zk_minor = '0;
    endcase
  end

  assign zk_last = (layer_z == 3'd7) ? SZK_W'(weight) : '0;

  always_ff @(posedge clk) begin
    if (layer_valid && depth != 2'd0) begin
      sum_s[view] <= base_s + S_W'(weight);
      sum_k[view] <= base_k + (depth[0] ? SK_W'(weight) : '0)
                     + (depth[1] ? SK_W'({weight, 1'b0}) : '0);
      sum_zk[view] <= base_zk + zk_major + zk_minor + zk_last;
      sum_x[view] <= base_x + SX_W'(weighted_centroid);
      sum_kx[view] <= base_kx + (depth[0] ? SX_W'(weighted_centroid) : '0)
                      + (depth[1] ? SX_W'({weighted_centroid, 1'b0}) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (layer_valid && view && depth != 2'd0) begin
      sum_z <= base_z + SZ_W'(weight) + (layer_z[1] ? SZ_W'({weight, 1'b0}) : '0)
               + (layer_z[2] ? SZ_W'({weight, 2'b0}) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (layer_valid) begin
      weighted_layers[view] <= (base_weighted == 2'd2) ? 2'd2 : base_weighted + 2'(layer_weighted);
      counted_layers <= ((layer_z == 3'd0) ? 4'd0 : counted_layers) + 4'(layer_counted);
    end
  end

  // Sequence
  // The step controls are registered, because each of them drives a few hundred flops.
  logic       running;
  logic [5:0] phase;
  logic       start;
  logic       running_next;
  logic [5:0] phase_next;
  logic       fit_valid_next;
  logic       digit_load;
  logic       mac_first;
  logic       mac_step;
  logic [3:0] magnitude_part;
  logic       divide_step;
  logic       finish;

  assign start = layer_valid && (layer_z == 3'(LAYERS - 1));
  assign running_next = start || (running && phase != PHASE_OUTPUT);
  assign phase_next = start ? 6'd0 : phase + 6'(running);
  assign fit_valid_next = running && (phase == PHASE_OUTPUT);

  always_ff @(posedge clk) begin
    if (reset) begin
      layer_valid <= 1'b0;
      running <= 1'b0;
      phase <= 6'd0;
      digit_load <= 1'b0;
      mac_first <= 1'b0;
      mac_step <= 1'b0;
      magnitude_part <= 4'd0;
      divide_step <= 1'b0;
      finish <= 1'b0;
      fit_valid <= 1'b0;
      fit_busy <= 1'b0;
    end else begin
      layer_valid <= centroid_valid;
      running <= running_next;
      phase <= phase_next;
      digit_load <= running_next && (phase_next <= PHASE_DIGIT_LAST);
      mac_first <= running_next && (phase_next == 6'd1);
      mac_step <= running_next && (phase_next >= 6'd1) && (phase_next <= PHASE_MAC_LAST);
      magnitude_part[0] <= running_next && (phase_next == PHASE_MAGNITUDE_FIRST);
      magnitude_part[3:1] <= magnitude_part[2:0];
      divide_step <= running_next && (phase_next >= PHASE_DIVIDE_FIRST)
                     && (phase_next <= PHASE_DIVIDE_LAST);
      finish <= running_next && (phase_next == PHASE_FINISH);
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
  logic [1:0][SZ_W-1:0] term_z;

  assign term_z[0] = {sum_k[0], 1'b0};
  assign term_z[1] = sum_z;

  // Booth digits
  // Digit i of each multiplier is decoded a cycle ahead from bits 2i+1 to 2i-1, as
  // {negative, two, one}.
  function automatic logic [2:0] booth(input logic [2:0] bits);
    booth[2] = bits[2] && !(bits[1] && bits[0]);
    booth[1] = (bits[2] && !bits[1] && !bits[0]) || (!bits[2] && bits[1] && bits[0]);
    booth[0] = bits[1] ^ bits[0];
  endfunction

  function automatic logic [2:0] window(input logic [25:0] value, input logic [5:0] index);
    logic [26:0] extended;
    extended = {value, 1'b0};
    window = extended[2*index +: 3];
  endfunction

  // Products and quotients of both views
  logic [1:0][15:0] slope;
  logic [1:0][15:0] intercept;

  for (genvar v = 0; v < 2; v++) begin : views
    logic [3:0][2:0] digit;
    logic [52:0]     determinant;

    always_ff @(posedge clk) begin
      if (digit_load) begin
        digit[0] <= booth(window(26'(sum_s[v]), phase));
        digit[1] <= booth(window(26'(sum_k[v]), phase));
        digit[2] <= booth(window(26'(sum_zk[v]), phase));
        digit[3] <= booth(window(26'(term_z[v]), phase));
      end
    end

    caltrg_quotient #(
      .A_WIDTH (SZK_W),
      .DIVIDE  (1'b0)
    ) determinant_term (
      .clk            (clk),
      .mac_first      (mac_first),
      .mac_step       (mac_step),
      .a_plus         (sum_zk[v]),
      .digit_plus     (digit[0]),
      .a_minus        (SZK_W'(term_z[v])),
      .digit_minus    (digit[1]),
      .magnitude_part (4'd0),
      .divide_step    (1'b0),
      .finish         (1'b0),
      .divisor        ('0),
      .product        (determinant),
      .quotient       ()
    );

    caltrg_quotient #(
      .A_WIDTH (SX_W),
      .DIVIDE  (1'b1)
    ) slope_term (
      .clk            (clk),
      .mac_first      (mac_first),
      .mac_step       (mac_step),
      .a_plus         (sum_kx[v]),
      .digit_plus     (digit[0]),
      .a_minus        (sum_x[v]),
      .digit_minus    (digit[1]),
      .magnitude_part (magnitude_part),
      .divide_step    (divide_step),
      .finish         (finish),
      .divisor        (determinant[46:0]),
      .product        (),
      .quotient       (slope[v])
    );

    caltrg_quotient #(
      .A_WIDTH (SX_W),
      .DIVIDE  (1'b1)
    ) intercept_term (
      .clk            (clk),
      .mac_first      (mac_first),
      .mac_step       (mac_step),
      .a_plus         (sum_x[v]),
      .digit_plus     (digit[2]),
      .a_minus        (sum_kx[v]),
      .digit_minus    (digit[3]),
      .magnitude_part (magnitude_part),
      .divide_step    (divide_step),
      .finish         (finish),
      .divisor        (determinant[46:0]),
      .product        (),
      .quotient       (intercept[v])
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
  assert property (@(posedge clk) disable iff (reset)
                   !(layer_valid && depth != 2'd0 && running && phase <= PHASE_MAC_LAST));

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
