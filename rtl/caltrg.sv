// Calorimeter energy-sum and shower-topology trigger of one tower.
module caltrg #(
  parameter int LAYERS_HELD = 2
) (
  // Clocks, resets, test
  input  logic         clk_i,
  input  logic         axi_clk_i,
  input  logic         rst_ni,
  input  logic         axi_rst_ni,
  input  logic         scan_en_i,
  input  logic         test_mode_i,
  input  logic [7:0]   scan_in_i,
  output logic [7:0]   scan_out_o,

  // Front-end stream
  input  logic [191:0] fe_data_i,
  input  logic         fe_valid_i,
  output logic         fe_ready_o,

  // Readout stream
  output logic [31:0]  rd_data_o,
  output logic         rd_last_o,
  output logic         rd_valid_o,
  input  logic         rd_ready_i,

  // Trigger
  output logic [1:0]   trig_energy_o,
  output logic         trig_energy_valid_o,
  output logic [31:0]  trig_word_o,
  output logic         trig_word_valid_o,

  // AXI4-Lite slave
  input  logic [12:0]  s_axil_awaddr_i,
  input  logic         s_axil_awvalid_i,
  output logic         s_axil_awready_o,
  input  logic [31:0]  s_axil_wdata_i,
  input  logic [3:0]   s_axil_wstrb_i,
  input  logic         s_axil_wvalid_i,
  output logic         s_axil_wready_o,
  output logic [1:0]   s_axil_bresp_o,
  output logic         s_axil_bvalid_o,
  input  logic         s_axil_bready_i,
  input  logic [12:0]  s_axil_araddr_i,
  input  logic         s_axil_arvalid_i,
  output logic         s_axil_arready_o,
  output logic [31:0]  s_axil_rdata_o,
  output logic [1:0]   s_axil_rresp_o,
  output logic         s_axil_rvalid_o,
  input  logic         s_axil_rready_i
);

  // Reset synchronizers
  logic compute_reset_early;
  logic compute_reset;
  logic axi_reset_early;
  logic axi_reset;
  logic compute_resetting;
  logic axi_resetting;

  caltrg_reset_sync compute_reset_sync (
    .clock       (clk_i),
    .reset_ni    (rst_ni),
    .test_mode   (test_mode_i),
    .reset_early (compute_reset_early),
    .reset       (compute_reset)
  );

  caltrg_reset_sync axi_reset_sync (
    .clock       (axi_clk_i),
    .reset_ni    (axi_rst_ni),
    .test_mode   (test_mode_i),
    .reset_early (axi_reset_early),
    .reset       (axi_reset)
  );

  assign compute_resetting = compute_reset_early | compute_reset;
  assign axi_resetting = axi_reset_early | axi_reset;

  // Scan chains are stitched by the flow
  assign scan_out_o = 8'd0;

  // Unit connections
  logic                  beat_valid;
  logic [191:0]          beat_data;
  logic [5:0]            beat_number;
  logic                  admit;
  logic                  halted;
  logic                  pipeline_busy;
  logic [11:0]           event_sat_level;
  logic [23:0]           event_threshold_low;
  logic [23:0]           event_threshold_high;
  logic [19:0]           event_layer_threshold;
  logic [15:0]           event_slope_limit;

  logic                  run;
  logic [11:0]           sat_level;
  logic [23:0]           threshold_low;
  logic [23:0]           threshold_high;
  logic [19:0]           layer_threshold;
  logic [15:0]           slope_limit;
  logic [31:0]           event_count;
  logic [31:0]           trigger_count;

  logic                  table_pending;
  logic [3:0]            table_req;
  logic                  table_write;
  logic [7:0]            table_addr;
  logic [31:0]           table_wdata;
  logic [31:0]           table_wmask;
  logic [3:0][31:0]      table_rdata;

  logic [3:0]            end_valid;
  logic [3:0][15:0]      end_energy;
  logic [3:0]            lane_busy;
  logic [3:0]            sram_busy;

  logic                  crystal_valid;
  logic [5:0]            crystal_index;
  logic [15:0]           crystal_even;
  logic [15:0]           crystal_odd;
  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic [2:0]            read_layer;
  logic [1:0]            read_group;
  logic [3:0][15:0]      read_data;
  logic [23:0]           read_threshold_low;
  logic [23:0]           read_threshold_high;
  logic [19:0]           read_layer_threshold;
  logic [15:0]           read_slope_limit;
  logic                  regfile_busy;

  logic                  layer_valid;
  logic [2:0]            layer_z;
  logic [19:0]           layer_w;
  logic                  tower_valid;
  logic [22:0]           tower_sum;
  logic [2:0]            peak_layer;
  logic [3:0]            peak_crystal;
  logic [23:0]           tower_threshold_low;
  logic [23:0]           tower_threshold_high;
  logic [19:0]           tower_layer_threshold;
  logic [15:0]           tower_slope_limit;
  logic                  layer_busy;

  logic                  centroid_valid;
  logic [2:0]            centroid_z;
  logic                  centroid_counted;
  logic [19:0]           centroid_w;
  logic [23:0]           centroid_moment;
  logic [19:0]           centroid_remainder;
  logic [15:0]           fit_slope_limit;
  logic                  moment_busy;

  logic                  fit_valid;
  logic [1:0]            view_valid;
  logic                  in_cone;
  logic [1:0]            contained;
  logic [3:0]            layer_count;
  logic [6:0]            slope_x_q34;
  logic [6:0]            slope_y_q34;
  logic                  fit_busy;
  logic                  trigger_busy;

  logic                  readout_room;
  logic                  readout_busy;

  // Clock gates
  // Each enable is a registered valid or busy term of the logic behind the
  // gate, or a port that the logic must answer. Every gate is open while its
  // domain is in reset, so that the synchronous clears reach their flops.
  logic       input_clock;
  logic       lane_clock;
  logic [3:0] sram_clock;
  logic       reader_clock;
  logic       fit_clock;
  logic       readout_clock;
  logic       axi_clock;

  caltrg_clock_gate input_gate (
    .clock       (clk_i),
    .enable      ((fe_valid_i & fe_ready_o) | compute_resetting),
    .test_enable (scan_en_i),
    .gated_clock (input_clock)
  );

  caltrg_clock_gate lane_gate (
    .clock       (clk_i),
    .enable      (beat_valid | (|lane_busy) | regfile_busy | compute_resetting),
    .test_enable (scan_en_i),
    .gated_clock (lane_clock)
  );

  // Table access comes only while halted, with every lane idle, so the table
  // request opens its own memory's gate.
  for (genvar lane = 0; lane < 4; lane++) begin : sram_gates
    caltrg_clock_gate sram_gate (
      .clock       (clk_i),
      .enable      (beat_valid | table_req[lane] | sram_busy[lane] | compute_resetting),
      .test_enable (scan_en_i),
      .gated_clock (sram_clock[lane])
    );
  end

  caltrg_clock_gate reader_gate (
    .clock       (clk_i),
    .enable      (read_valid | layer_busy | moment_busy | trigger_busy | compute_resetting),
    .test_enable (scan_en_i),
    .gated_clock (reader_clock)
  );

  caltrg_clock_gate fit_gate (
    .clock       (clk_i),
    .enable      (centroid_valid | fit_busy | compute_resetting),
    .test_enable (scan_en_i),
    .gated_clock (fit_clock)
  );

  caltrg_clock_gate readout_gate (
    .clock       (clk_i),
    .enable      (admit | readout_busy | compute_resetting),
    .test_enable (scan_en_i),
    .gated_clock (readout_clock)
  );

  // The response valids and the pending table access keep the gate open after
  // the master has dropped its request valids.
  caltrg_clock_gate axi_gate (
    .clock       (axi_clk_i),
    .enable      (s_axil_awvalid_i | s_axil_wvalid_i | s_axil_arvalid_i | s_axil_bvalid_o | s_axil_rvalid_o | table_pending | axi_resetting),
    .test_enable (scan_en_i),
    .gated_clock (axi_clock)
  );

  // Input register and admission
  assign pipeline_busy = (|lane_busy) | regfile_busy | layer_busy | moment_busy | fit_busy | trigger_busy;

  caltrg_input input_stage (
    .clk                   (clk_i),
    .input_clk             (input_clock),
    .reset                 (compute_reset),
    .reset_early           (compute_reset_early),
    .fe_data_i             (fe_data_i),
    .fe_valid_i            (fe_valid_i),
    .fe_ready_o            (fe_ready_o),
    .run                   (run),
    .readout_room          (readout_room),
    .table_pending         (table_pending),
    .pipeline_busy         (pipeline_busy),
    .sat_level             (sat_level),
    .threshold_low         (threshold_low),
    .threshold_high        (threshold_high),
    .layer_threshold       (layer_threshold),
    .slope_limit           (slope_limit),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_number           (beat_number),
    .admit                 (admit),
    .event_sat_level       (event_sat_level),
    .event_threshold_low   (event_threshold_low),
    .event_threshold_high  (event_threshold_high),
    .event_layer_threshold (event_layer_threshold),
    .event_slope_limit     (event_slope_limit),
    .halted                (halted)
  );

  // End lanes
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    caltrg_lane #(
      .LANE (lane)
    ) lane_unit (
      .clk         (lane_clock),
      .sram_clk    (sram_clock[lane]),
      .input_clk   (input_clock),
      .reset       (compute_reset),
      .beat_valid  (beat_valid),
      .beat_data   (beat_data),
      .beat_number (beat_number),
      .sat_level   (event_sat_level),
      .table_req   (table_req[lane]),
      .table_write (table_write),
      .table_addr  (table_addr),
      .table_wdata (table_wdata),
      .table_wmask (table_wmask),
      .table_rdata (table_rdata[lane]),
      .end_valid   (end_valid[lane]),
      .end_energy  (end_energy[lane]),
      .lane_busy   (lane_busy[lane]),
      .sram_busy   (sram_busy[lane])
    );
  end

  // Crystal energies
  caltrg_regfile #(
    .LAYERS_HELD (LAYERS_HELD)
  ) register_file (
    .clk                   (lane_clock),
    .reset                 (compute_reset),
    .end_valid             (end_valid[0]),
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

  // Layer and tower sums
  caltrg_layer_sum layer_sums (
    .clk                   (reader_clock),
    .reset                 (compute_reset),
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

  // Moments and centroid remainders
  caltrg_moment moments (
    .clk                  (reader_clock),
    .reset                (compute_reset),
    .read_valid           (read_valid),
    .read_last            (read_last),
    .read_group           (read_group),
    .read_data            (read_data),
    .read_layer_threshold (read_layer_threshold),
    .read_slope_limit     (read_slope_limit),
    .layer_valid          (layer_valid),
    .layer_z              (layer_z),
    .layer_w              (layer_w),
    .centroid_valid       (centroid_valid),
    .centroid_z           (centroid_z),
    .centroid_counted     (centroid_counted),
    .centroid_w           (centroid_w),
    .centroid_moment      (centroid_moment),
    .centroid_remainder   (centroid_remainder),
    .event_slope_limit    (fit_slope_limit),
    .moment_busy          (moment_busy)
  );

  // Axis fit
  caltrg_fit fit (
    .clk                (fit_clock),
    .reset              (compute_reset),
    .centroid_valid     (centroid_valid),
    .centroid_z         (centroid_z),
    .centroid_counted   (centroid_counted),
    .centroid_w         (centroid_w),
    .centroid_moment    (centroid_moment),
    .centroid_remainder (centroid_remainder),
    .event_slope_limit  (fit_slope_limit),
    .fit_valid          (fit_valid),
    .view_valid         (view_valid),
    .in_cone            (in_cone),
    .contained          (contained),
    .layer_count        (layer_count),
    .slope_x_q34        (slope_x_q34),
    .slope_y_q34        (slope_y_q34),
    .fit_busy           (fit_busy)
  );

  // Trigger outputs and counters
  caltrg_trigger trigger (
    .clk                  (reader_clock),
    .reset                (compute_reset),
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
    .trig_energy_o        (trig_energy_o),
    .trig_energy_valid_o  (trig_energy_valid_o),
    .trig_word_o          (trig_word_o),
    .trig_word_valid_o    (trig_word_valid_o),
    .event_count          (event_count),
    .trigger_count        (trigger_count),
    .reader_busy          (trigger_busy)
  );

  // Readout buffer
  caltrg_readout readout (
    .clock         (readout_clock),
    .reset_early   (compute_reset_early),
    .reset         (compute_reset),
    .admit         (admit),
    .crystal_valid (crystal_valid),
    .crystal_even  (crystal_even),
    .crystal_odd   (crystal_odd),
    .rd_data_o     (rd_data_o),
    .rd_last_o     (rd_last_o),
    .rd_valid_o    (rd_valid_o),
    .rd_ready_i    (rd_ready_i),
    .readout_room  (readout_room),
    .readout_busy  (readout_busy)
  );

  // Registers and table access
  caltrg_axil registers (
    .clock            (axi_clock),
    .reset_early      (axi_reset_early),
    .reset            (axi_reset),
    .s_axil_awaddr_i  (s_axil_awaddr_i),
    .s_axil_awvalid_i (s_axil_awvalid_i),
    .s_axil_awready_o (s_axil_awready_o),
    .s_axil_wdata_i   (s_axil_wdata_i),
    .s_axil_wstrb_i   (s_axil_wstrb_i),
    .s_axil_wvalid_i  (s_axil_wvalid_i),
    .s_axil_wready_o  (s_axil_wready_o),
    .s_axil_bresp_o   (s_axil_bresp_o),
    .s_axil_bvalid_o  (s_axil_bvalid_o),
    .s_axil_bready_i  (s_axil_bready_i),
    .s_axil_araddr_i  (s_axil_araddr_i),
    .s_axil_arvalid_i (s_axil_arvalid_i),
    .s_axil_arready_o (s_axil_arready_o),
    .s_axil_rdata_o   (s_axil_rdata_o),
    .s_axil_rresp_o   (s_axil_rresp_o),
    .s_axil_rvalid_o  (s_axil_rvalid_o),
    .s_axil_rready_i  (s_axil_rready_i),
    .run              (run),
    .sat_level        (sat_level),
    .threshold_low    (threshold_low),
    .threshold_high   (threshold_high),
    .layer_threshold  (layer_threshold),
    .slope_limit      (slope_limit),
    .halted           (halted),
    .event_count      (event_count),
    .trigger_count    (trigger_count),
    .table_pending    (table_pending),
    .table_req        (table_req),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_wmask      (table_wmask),
    .table_rdata      (table_rdata)
  );

endmodule
