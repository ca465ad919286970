package caltrg_pkg;

  // Event shape
  localparam int LAYERS = 8;
  localparam int CRYSTALS = 12;
  localparam int BEATS = 48;
  localparam int BEATS_PER_LAYER = 6;
  localparam int LANES = 4;

  // Word widths
  localparam int ADC_W = 12;
  localparam int ENERGY_W = 16;
  localparam int LAYER_SUM_W = 20;
  localparam int MOMENT_W = 24;
  localparam int TOWER_SUM_W = 23;
  localparam int CENTROID_W = 12;
  localparam int THRESHOLD_W = 24;
  localparam int SLOPE_LIMIT_W = 16;

  // Fixed latencies, counted from the edge that accepts an event's last beat
  localparam int ENERGY_LATENCY = 11;
  localparam int WORD_LATENCY = 53;

  // Calibration table
  localparam int TABLE_WORDS = 192;
  localparam int TABLE_ADDR_W = 8;

  // Readout buffer
  localparam int EVENT_SLOTS = 10;
  localparam int SLOT_ADDRESSES = 24;

  // AXI4-Lite map
  localparam int AXI_ADDR_W = 13;
  localparam logic [12:0] ADDR_CTRL = 13'h000;
  localparam logic [12:0] ADDR_STATUS = 13'h004;
  localparam logic [12:0] ADDR_SAT_LEVEL = 13'h008;
  localparam logic [12:0] ADDR_THRESHOLD_LOW = 13'h00C;
  localparam logic [12:0] ADDR_THRESHOLD_HIGH = 13'h010;
  localparam logic [12:0] ADDR_LAYER_THRESHOLD = 13'h014;
  localparam logic [12:0] ADDR_SLOPE_LIMIT = 13'h018;
  localparam logic [12:0] ADDR_EVENT_COUNT = 13'h01C;
  localparam logic [12:0] ADDR_TRIGGER_COUNT = 13'h020;

  // Register reset values
  localparam logic [11:0] SAT_LEVEL_RESET = 12'hFFF;
  localparam logic [23:0] THRESHOLD_LOW_RESET = 24'h002000;
  localparam logic [23:0] THRESHOLD_HIGH_RESET = 24'h020000;
  localparam logic [19:0] LAYER_THRESHOLD_RESET = 20'h00100;
  localparam logic [15:0] SLOPE_LIMIT_RESET = 16'h0100;

endpackage
