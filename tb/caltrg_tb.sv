`timescale 1ns/1ps

// Self-checking top-level testbench of CALTRG

// Case folder, relative to the folder that the bench runs in
`ifndef CALTRG_CASES
`define CALTRG_CASES "tests/cases/"
`endif

module caltrg_tb;

  // Event shape, map and timing
  localparam int BEATS = 48;
  localparam int MAX_EVENTS = 64;
  localparam int UNIT_EVENTS = 4;
  localparam int TABLE_WORDS = 192;
  localparam int TABLE_ENTRIES = 768;
  localparam int CONFIG_WORDS = 5;
  localparam int ENERGY_LATENCY = 11;
  localparam int WORD_LATENCY = 53;
  localparam int BUFFER_EVENTS = 10;
  localparam int COMPUTE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 4;

  localparam logic [12:0] ADDR_CTRL = 13'h000;
  localparam logic [12:0] ADDR_STATUS = 13'h004;
  localparam logic [12:0] ADDR_SAT_LEVEL = 13'h008;
  localparam logic [12:0] ADDR_THRESHOLD_LOW = 13'h00C;
  localparam logic [12:0] ADDR_EVENT_COUNT = 13'h01C;
  localparam logic [12:0] ADDR_TRIGGER_COUNT = 13'h020;
  localparam logic [12:0] ADDR_TABLE = 13'h1000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Bench bookkeeping
  localparam int SERIALS = 4096;
  localparam int SLOTS = 4096;
  localparam int NEVER = 1 << 30;

  // Address decode kinds
  localparam int KIND_RW = 0;
  localparam int KIND_RO = 1;
  localparam int KIND_UNUSED = 2;
  localparam int KIND_TABLE = 3;
  localparam int KIND_TABLE_UNUSED = 4;

  // Read data rules
  localparam int DATA_EXACT = 0;
  localparam int DATA_TABLE = 1;

  // Transaction states
  localparam int TX_QUEUED = 0;
  localparam int TX_PERFORMED = 1;
  localparam int TX_DONE = 2;
  localparam int TX_DROPPED = 3;
  localparam int TX_LOST = 4;

  // Run options
  string test_name;
  string case_name;
  real period_ns;
  int unsigned seed;

  // Clocks and resets
  logic clk_i = 1'b0;
  logic axi_clk_i = 1'b0;
  logic rst_ni = 1'b0;
  logic axi_rst_ni = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2727;
    forever begin
      #(period_ns / 2.0);
      clk_i = 1'b1;
      axi_clk_i = ~axi_clk_i;
      #(period_ns / 2.0);
      clk_i = 1'b0;
    end
  end

  // Ports
  logic         scan_en_i = 1'b0;
  logic         test_mode_i = 1'b0;
  logic [7:0]   scan_in_i = '0;
  logic [7:0]   scan_out_o;
  logic [191:0] fe_data_i = '0;
  logic         fe_valid_i = 1'b0;
  logic         fe_ready_o;
  logic [31:0]  rd_data_o;
  logic         rd_last_o;
  logic         rd_valid_o;
  logic         rd_ready_i = 1'b0;
  logic [1:0]   trig_energy_o;
  logic         trig_energy_valid_o;
  logic [31:0]  trig_word_o;
  logic         trig_word_valid_o;
  logic [12:0]  s_axil_awaddr_i = '0;
  logic         s_axil_awvalid_i = 1'b0;
  logic         s_axil_awready_o;
  logic [31:0]  s_axil_wdata_i = '0;
  logic [3:0]   s_axil_wstrb_i = '0;
  logic         s_axil_wvalid_i = 1'b0;
  logic         s_axil_wready_o;
  logic [1:0]   s_axil_bresp_o;
  logic         s_axil_bvalid_o;
  logic         s_axil_bready_i = 1'b0;
  logic [12:0]  s_axil_araddr_i = '0;
  logic         s_axil_arvalid_i = 1'b0;
  logic         s_axil_arready_o;
  logic [31:0]  s_axil_rdata_o;
  logic [1:0]   s_axil_rresp_o;
  logic         s_axil_rvalid_o;
  logic         s_axil_rready_i = 1'b0;

  caltrg dut (
    .clk_i               (clk_i),
    .axi_clk_i           (axi_clk_i),
    .rst_ni              (rst_ni),
    .axi_rst_ni          (axi_rst_ni),
    .scan_en_i           (scan_en_i),
    .test_mode_i         (test_mode_i),
    .scan_in_i           (scan_in_i),
    .scan_out_o          (scan_out_o),
    .fe_data_i           (fe_data_i),
    .fe_valid_i          (fe_valid_i),
    .fe_ready_o          (fe_ready_o),
    .rd_data_o           (rd_data_o),
    .rd_last_o           (rd_last_o),
    .rd_valid_o          (rd_valid_o),
    .rd_ready_i          (rd_ready_i),
    .trig_energy_o       (trig_energy_o),
    .trig_energy_valid_o (trig_energy_valid_o),
    .trig_word_o         (trig_word_o),
    .trig_word_valid_o   (trig_word_valid_o),
    .s_axil_awaddr_i     (s_axil_awaddr_i),
    .s_axil_awvalid_i    (s_axil_awvalid_i),
    .s_axil_awready_o    (s_axil_awready_o),
    .s_axil_wdata_i      (s_axil_wdata_i),
    .s_axil_wstrb_i      (s_axil_wstrb_i),
    .s_axil_wvalid_i     (s_axil_wvalid_i),
    .s_axil_wready_o     (s_axil_wready_o),
    .s_axil_bresp_o      (s_axil_bresp_o),
    .s_axil_bvalid_o     (s_axil_bvalid_o),
    .s_axil_bready_i     (s_axil_bready_i),
    .s_axil_araddr_i     (s_axil_araddr_i),
    .s_axil_arvalid_i    (s_axil_arvalid_i),
    .s_axil_arready_o    (s_axil_arready_o),
    .s_axil_rdata_o      (s_axil_rdata_o),
    .s_axil_rresp_o      (s_axil_rresp_o),
    .s_axil_rvalid_o     (s_axil_rvalid_o),
    .s_axil_rready_i     (s_axil_rready_i)
  );

  // Case files from the reference model
  // The unit-table events of test=corners are stored after the case's own events, so every
  // array keeps room for them beyond MAX_EVENTS.
  int          case_events;
  logic [31:0] case_count [0:0];
  logic [31:0] case_table [0:TABLE_ENTRIES-1];
  logic [31:0] case_config [0:(MAX_EVENTS+UNIT_EVENTS)*CONFIG_WORDS-1];
  logic [191:0] case_beat [0:(MAX_EVENTS+UNIT_EVENTS)*BEATS-1];
  logic [31:0] case_word [0:MAX_EVENTS+UNIT_EVENTS-1];
  logic [31:0] case_readout [0:(MAX_EVENTS+UNIT_EVENTS)*BEATS-1];

  // Failures and tracing
  int errors = 0;
  bit trace = 1'b0;

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %0.1f ns, clk edge %0d: %s", $realtime, clk_edge, message);
    if (errors >= 200) begin
      $display("stopping after %0d failures", errors);
      finish_bench();
    end
  endfunction

  function automatic void note(input string message);
    $display("NOTE %0.1f ns, clk edge %0d: %s", $realtime, clk_edge, message);
  endfunction

  // Random numbers (xorshift, so that a seed gives the same run on every simulator)
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % unsigned'(limit));
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // Edge counts and reset tracking
  int clk_edge = 0;
  int axi_edge = 0;
  int last_axi_clk_edge = 0;
  bit axi_tick = 1'b0;
  bit checks_on = 1'b0;
  int watchdog_edges = 400000;
  event tick;

  bit compute_pin_low = 1'b0;
  int compute_low_edge = -100;
  int compute_high_edge = -100;
  bit compute_reset_began = 1'b0;
  int compute_resets = 0;
  bit axi_pin_low = 1'b0;
  int axi_low_edge = -100;
  int axi_high_edge = -100;
  bit axi_reset_began = 1'b0;
  int axi_resets = 0;

  // An AXI ready loaded at the last edge in reset can only be used at the first edge out of it, so
  // those readies are held from the 2nd edge after the pin is sampled low to the 1st edge after it
  // is sampled high. fe_ready_o, HALTED, responses, rd_valid_o and the strobes stay 0 through the
  // last edge in reset. In test mode the pins act directly, from the edge that samples them low to
  // the one before they are sampled high.
  bit compute_direct = 1'b0;
  bit axi_direct = 1'b0;

  function automatic bit compute_ready_held(input int edge_number);
    if (compute_direct) return edge_number >= compute_low_edge && edge_number < compute_high_edge;
    return edge_number >= compute_low_edge + 2 && edge_number <= compute_high_edge + 2;
  endfunction

  function automatic bit compute_in_reset(input int edge_number);
    if (compute_direct) return edge_number >= compute_low_edge && edge_number < compute_high_edge;
    return edge_number >= compute_low_edge + 3 && edge_number <= compute_high_edge + 2;
  endfunction

  function automatic bit compute_reset_near(input int edge_number);
    return edge_number >= compute_low_edge && edge_number <= compute_high_edge + 3;
  endfunction

  function automatic bit axi_ports_held(input int edge_number);
    if (axi_direct) return edge_number >= axi_low_edge && edge_number < axi_high_edge;
    return edge_number >= axi_low_edge + 2 && edge_number <= axi_high_edge + 2;
  endfunction

  function automatic bit axi_ready_held(input int edge_number);
    if (axi_direct) return edge_number >= axi_low_edge && edge_number < axi_high_edge;
    return edge_number >= axi_low_edge + 2 && edge_number <= axi_high_edge + 1;
  endfunction

  function automatic bit axi_in_reset(input int edge_number);
    if (axi_direct) return edge_number >= axi_low_edge && edge_number < axi_high_edge;
    return edge_number >= axi_low_edge + 3 && edge_number <= axi_high_edge + 2;
  endfunction

  function automatic bit axi_reset_near(input int edge_number);
    return edge_number >= axi_low_edge && edge_number <= axi_high_edge + 2;
  endfunction

  // Registers as the bench expects them
  logic [31:0] reg_value [0:8];
  logic [31:0] reg_mask [0:8];
  logic [31:0] reg_reset [0:8];

  function automatic void init_registers();
    reg_mask[0] = 32'h0000_0001;
    reg_mask[1] = 32'h0000_0001;
    reg_mask[2] = 32'h0000_0FFF;
    reg_mask[3] = 32'h00FF_FFFF;
    reg_mask[4] = 32'h00FF_FFFF;
    reg_mask[5] = 32'h000F_FFFF;
    reg_mask[6] = 32'h0000_FFFF;
    reg_mask[7] = 32'hFFFF_FFFF;
    reg_mask[8] = 32'hFFFF_FFFF;
    reg_reset[0] = 32'h0;
    reg_reset[1] = 32'h0;
    reg_reset[2] = 32'h0000_0FFF;
    reg_reset[3] = 32'h0000_2000;
    reg_reset[4] = 32'h0002_0000;
    reg_reset[5] = 32'h0000_0100;
    reg_reset[6] = 32'h0000_0100;
    reg_reset[7] = 32'h0;
    reg_reset[8] = 32'h0;
    for (int i = 0; i < 9; i++) reg_value[i] = reg_reset[i];
  endfunction

  function automatic bit run_bit();
    return reg_value[0][0];
  endfunction

  function automatic logic [12:0] config_address(input int field);
    return ADDR_SAT_LEVEL + 13'(4 * field);
  endfunction

  function automatic logic [31:0] case_setting(input int event_index, input int field);
    return case_config[event_index * CONFIG_WORDS + field] & reg_mask[2 + field];
  endfunction

  // Calibration tables as the bench expects them
  logic [31:0] table_value [0:TABLE_ENTRIES-1];
  bit          table_known [0:TABLE_ENTRIES-1];

  function automatic logic [12:0] table_address(input int entry);
    return ADDR_TABLE + 13'(32'h400 * (entry / TABLE_WORDS)) + 13'(4 * (entry % TABLE_WORDS));
  endfunction

  function automatic logic [31:0] byte_merge(input logic [31:0] old_value, input logic [31:0] data,
                                             input logic [3:0] strobes);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8*b +: 8] = strobes[b] ? data[8*b +: 8] : old_value[8*b +: 8];
    return result;
  endfunction

  function automatic int decode(input logic [12:0] address, output int index);
    index = 0;
    if (address[12]) begin
      index = int'(address[11:10]) * TABLE_WORDS + int'(address[9:2]);
      if (int'(address[9:2]) >= TABLE_WORDS) return KIND_TABLE_UNUSED;
      return KIND_TABLE;
    end
    if (address[12:2] > ADDR_TRIGGER_COUNT[12:2]) return KIND_UNUSED;
    index = int'(address[5:2]);
    if (index == 1 || index == 7 || index == 8) return KIND_RO;
    return KIND_RW;
  endfunction

  // Front-end model
  int send_list [$];
  int fe_pos = 0;
  int fe_beat = 0;
  int fe_serial = -1;
  int fe_released = 0;
  bit fe_pause = 1'b0;
  bit fe_taken = 1'b0;
  int fe_stall_percent = 0;
  int fe_gap_percent = 0;
  bit fe_junk = 1'b0;
  int fe_hold_beat = -1;

  // A front end that goes on offering beats at the 1st and 2nd edges after rst_ni is sampled low
  bit fe_through_reset = 1'b0;
  int beats_lost_in_reset [2];

  // Events admitted, by serial number
  int serial_next = 0;
  int event_case [SERIALS];
  int event_low_bit [SERIALS];
  int admitted_in_stream = 0;
  int last_admit_in_stream = -1;
  bit measure_interval = 1'b0;
  int interval_max = 0;
  int boundary_refusals = 0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;

  // Expected trigger outputs
  typedef struct {
    int serial;
    int last_edge;
    logic [31:0] word;
  } expectation_t;

  expectation_t energy_queue [$];
  expectation_t word_queue [$];
  int energy_latency_max = 0;
  int word_latency_max = 0;
  int words_seen = 0;
  int energy_seen = 0;
  int event_counter = 0;
  int trigger_counter = 0;
  int counter_clear_edge = -1;
  int event_counter_before = 0;
  int trigger_counter_before = 0;

  // Readout model
  int readout_queue [$];
  int readout_pos = 0;
  bit readout_hold = 1'b0;
  bit readout_after_valid = 1'b0;
  bit readout_through_reset = 1'b0;
  int readout_stall_percent = 0;
  bit rd_taken = 1'b0;
  int events_read = 0;
  int events_lost = 0;
  int last_event_read_edge = -1;

  // HALTED as the bench expects it. An event keeps the pipeline busy until the edge after the one
  // that loads its trigger word, so HALTED can rise two edges after that word at the earliest.
  bit halted_model = 1'b0;
  bit halted_before = 1'b0;
  int halted_change_edge = 0;
  int pipeline_free_edge = 0;
  bit ready_before = 1'b0;
  int beat_before = 0;

  // Admission as the bench expects it. fe_ready_o is loaded at every edge from the state before that
  // edge, so the state is sampled before the edge is accounted for.
  bit ready_model = 1'b0;
  string ready_reason = "power-up";
  bit run_before = 1'b0;
  int held_before = 0;
  int pending_before = 0;

  // A compute reset restarts the front-end model at the edge that samples the pin, while the block
  // keeps its beat count and buffer until the first edge in reset, so the edge after still sees them
  bit cut_active = 1'b0;
  int cut_beat = 0;
  int cut_held = 0;
  int cut_readout [$];
  int cut_readout_pos = 0;

  // Table accesses answered OKAY hold admission from the edge that takes them to the edge that loads
  // their response
  int table_busy_ids [$];

  // AXI4-Lite master and the transactions it carries
  bit          tx_write [SLOTS];
  logic [12:0] tx_addr [SLOTS];
  logic [31:0] tx_data [SLOTS];
  logic [3:0]  tx_strb [SLOTS];
  int          tx_delay_address [SLOTS];
  int          tx_delay_data [SLOTS];
  int          tx_state [SLOTS];
  int          tx_address_edge [SLOTS];
  int          tx_data_edge [SLOTS];
  int          tx_perform_edge [SLOTS];
  int          tx_perform_clk [SLOTS];
  int          tx_response_edge [SLOTS];
  int          tx_kind [SLOTS];
  int          tx_index [SLOTS];
  int          tx_expect_resp [SLOTS];
  int          tx_data_rule [SLOTS];
  logic [31:0] tx_expect_data [SLOTS];
  bit          tx_expect_known [SLOTS];
  int          tx_expect_latency [SLOTS];
  int          tx_pending_end [SLOTS];
  int          tx_previous [SLOTS];
  int          tx_next = 0;
  int          last_write_id = -1;
  int          last_read_id = -1;

  int aw_queue [$];
  int w_queue [$];
  int ar_queue [$];
  int b_queue [$];
  int r_queue [$];
  int b_shown [$];
  int r_shown [$];
  int aw_current = -1;
  int w_current = -1;
  int ar_current = -1;
  int aw_wait = 0;
  int w_wait = 0;
  int ar_wait = 0;
  int axi_delay_max = 0;
  int bready_mode = 0;
  int rready_mode = 0;
  bit axi_junk = 1'b0;
  bit aw_taken = 1'b0;
  bit w_taken = 1'b0;
  bit ar_taken = 1'b0;
  bit b_taken = 1'b0;
  bit r_taken = 1'b0;

  // Outputs as they were before the last edge
  logic        prev_fe_ready = 1'b0;
  logic        prev_rd_valid = 1'b0;
  logic [31:0] prev_rd_data = '0;
  logic        prev_rd_last = 1'b0;
  logic        prev_awready = 1'b0;
  logic        prev_wready = 1'b0;
  logic        prev_arready = 1'b0;
  logic        prev_bvalid = 1'b0;
  logic [1:0]  prev_bresp = '0;
  logic        prev_rvalid = 1'b0;
  logic [1:0]  prev_rresp = '0;
  logic [31:0] prev_rdata = '0;
  logic [35:0] held_strobes = '0;

  // Case loading
  // A missing or short file leaves the sentinel in place
  localparam logic [31:0] SENTINEL = 32'hDEAD_0BAD;

  task automatic load_case(input string name);
    string directory;
    directory = {`CALTRG_CASES, name, "/"};
    case_count[0] = '0;
    foreach (case_table[i]) case_table[i] = SENTINEL;
    foreach (case_config[i]) case_config[i] = SENTINEL;
    foreach (case_beat[i]) case_beat[i] = {6{SENTINEL}};
    foreach (case_word[i]) case_word[i] = SENTINEL;
    foreach (case_readout[i]) case_readout[i] = SENTINEL;
    $readmemh({directory, "count.hex"}, case_count);
    case_events = int'(case_count[0]);
    if (case_events < 1 || case_events > MAX_EVENTS) begin
      fail($sformatf("case %s holds %0d events, the bench takes 1 to %0d", name, case_events, MAX_EVENTS));
      finish_bench();
    end
    $readmemh({directory, "tables.hex"}, case_table);
    $readmemh({directory, "config.hex"}, case_config);
    $readmemh({directory, "events.hex"}, case_beat);
    $readmemh({directory, "expect_word.hex"}, case_word);
    $readmemh({directory, "expect_readout.hex"}, case_readout);
    if (case_table[TABLE_ENTRIES-1] === SENTINEL || case_config[case_events*CONFIG_WORDS-1] === SENTINEL ||
        case_beat[case_events*BEATS-1] === {6{SENTINEL}} || case_word[case_events-1] === SENTINEL ||
        case_readout[case_events*BEATS-1] === SENTINEL) begin
      fail({"case files in ", directory, " are missing or short"});
      finish_bench();
    end
    $display("case %s: %0d events", name, case_events);
  endtask

  // Compute and AXI reset pins
  function automatic void sample_resets();
    compute_reset_began = 1'b0;
    if (!rst_ni && !compute_pin_low) begin
      compute_pin_low = 1'b1;
      compute_low_edge = clk_edge;
      compute_high_edge = NEVER;
      compute_reset_began = 1'b1;
      compute_direct = test_mode_i;
      compute_resets++;
    end else if (rst_ni && compute_pin_low) begin
      compute_pin_low = 1'b0;
      compute_high_edge = clk_edge;
    end
    axi_reset_began = 1'b0;
    if (axi_tick) begin
      if (!axi_rst_ni && !axi_pin_low) begin
        axi_pin_low = 1'b1;
        axi_low_edge = axi_edge;
        axi_high_edge = NEVER;
        axi_reset_began = 1'b1;
        axi_direct = test_mode_i;
        axi_resets++;
      end else if (axi_rst_ni && axi_pin_low) begin
        axi_pin_low = 1'b0;
        axi_high_edge = axi_edge;
      end
    end
  endfunction

  // Front end at an edge
  function automatic void admit_event();
    int serial;
    serial = serial_next;
    serial_next++;
    event_case[serial % SERIALS] = send_list[fe_pos];
    fe_serial = serial;

    // THRESHOLD_LOW at 0 or above every tower sum fixes bit 0 whatever the case gives
    event_low_bit[serial % SERIALS] = -1;
    if (reg_value[3] != case_setting(send_list[fe_pos], 1)) begin
      if (reg_value[3] == 0) event_low_bit[serial % SERIALS] = 1;
      else if (reg_value[3] > 32'h007F_FFFF) event_low_bit[serial % SERIALS] = 0;
    end
    readout_queue.push_back(serial);
    if (measure_interval && last_admit_in_stream >= 0) begin
      if (clk_edge - last_admit_in_stream > interval_max) interval_max = clk_edge - last_admit_in_stream;
    end
    if (measure_interval && admitted_in_stream == 2) window_start_ns = $realtime;
    last_admit_in_stream = clk_edge;
    admitted_in_stream++;
  endfunction

  function automatic void close_event();
    expectation_t item;
    item.serial = fe_serial;
    item.last_edge = clk_edge;
    item.word = case_word[send_list[fe_pos]];

    // Bits 1 and 4 are subsets of bit 0. Once THRESHOLD_LOW sets bit 0, they are known only where the
    // case word has bit 0 too.
    if (event_low_bit[fe_serial % SERIALS] == 0) begin
      item.word[0] = 1'b0;
      item.word[1] = 1'b0;
      item.word[4] = 1'b0;
    end else if (event_low_bit[fe_serial % SERIALS] == 1) begin
      if (!item.word[0]) begin
        fail($sformatf("case event %0d has bit 0 clear, so its bits 1 and 4 under THRESHOLD_LOW 0 are unknown",
                       send_list[fe_pos]));
      end
      item.word[0] = 1'b1;
    end
    pipeline_free_edge = clk_edge + WORD_LATENCY + 2;
    energy_queue.push_back(item);
    word_queue.push_back(item);
    window_end_ns = $realtime;
  endfunction

  function automatic void front_end_edge();
    fe_taken = fe_valid_i && prev_fe_ready;

    // A beat taken at the 1st or 2nd edge after rst_ni is sampled low is lost with the cut event.
    // It still moves the block's beat count, which fe_ready_o at the 1st edge is loaded from.
    if (fe_taken && !compute_direct && clk_edge > compute_low_edge && clk_edge <= compute_low_edge + 2) begin
      cut_beat = (cut_beat + 1) % BEATS;
      beats_lost_in_reset[clk_edge - compute_low_edge - 1]++;
      return;
    end

    if (!fe_taken) begin
      if (measure_interval && fe_valid_i && fe_beat == 0 && last_admit_in_stream >= 0) boundary_refusals++;
      return;
    end
    if (fe_pos >= send_list.size()) begin
      fail("a beat was accepted while the front end had nothing to send");
      return;
    end
    if (fe_beat == 0) admit_event();
    if (fe_beat == BEATS - 1) begin
      close_event();
      fe_pos++;
      fe_beat = 0;
    end else begin
      fe_beat++;
    end
  endfunction

  // Readout at an edge
  function automatic void check_word(input int serial, input int position);
    int index;
    logic [31:0] expected;
    index = event_case[serial % SERIALS];
    expected = case_readout[index * BEATS + position];
    if (prev_rd_data !== expected) begin
      fail($sformatf("event %0d (case event %0d) readout word %0d: expected 0x%08h, seen 0x%08h",
                     serial, index, position, expected, prev_rd_data));
    end
    if (prev_rd_last !== (position == BEATS - 1)) begin
      fail($sformatf("event %0d (case event %0d) readout word %0d: rd_last_o %b", serial, index,
                     position, prev_rd_last));
    end
  endfunction

  function automatic void readout_edge();
    rd_taken = rd_ready_i && prev_rd_valid;
    if (!rd_taken) return;

    // No word may leave while the compute logic is in reset. In test mode the edge that samples the
    // pin low clears rd_valid_o and still takes the word offered before it.
    if (compute_in_reset(clk_edge) && !(compute_direct && clk_edge == compute_low_edge)) begin
      fail($sformatf("readout word 0x%08h taken at a clk edge in compute reset", prev_rd_data));
      return;
    end

    // Words of the events that the reset cuts, taken before the reset acts
    if (clk_edge > compute_low_edge && clk_edge < compute_low_edge + 3) begin
      if (cut_readout.size() == 0) begin
        fail($sformatf("readout word 0x%08h taken with no event held when the compute reset began", prev_rd_data));
        return;
      end
      check_word(cut_readout[0], cut_readout_pos);
      cut_readout_pos++;
      if (cut_readout_pos == BEATS) begin
        void'(cut_readout.pop_front());
        cut_readout_pos = 0;
      end
      return;
    end

    if (readout_queue.size() == 0) begin
      fail($sformatf("readout word 0x%08h taken with no event expected", prev_rd_data));
      return;
    end
    check_word(readout_queue[0], readout_pos);
    readout_pos++;
    if (readout_pos == BEATS) begin
      void'(readout_queue.pop_front());
      readout_pos = 0;
      events_read++;
      last_event_read_edge = clk_edge;
    end
  endfunction

  // Trigger outputs at an edge
  function automatic void trigger_edge();
    expectation_t item;
    int latency;
    if (clk_edge == counter_clear_edge) begin
      event_counter = 0;
      trigger_counter = 0;
    end

    // Until the first reset acts, the pipeline runs from whatever state it powered up in, so its
    // strobes are judged from the 3rd edge after the pin is first sampled low
    if (compute_resets == 1 && clk_edge < compute_low_edge + 3) return;

    if (trig_energy_valid_o === 1'b1) begin
      energy_seen++;
      if (energy_queue.size() == 0) begin
        fail($sformatf("trig_energy_valid_o with no event pending (trig_energy_o %b)", trig_energy_o));
      end else begin
        item = energy_queue.pop_front();
        latency = clk_edge - item.last_edge;
        if (latency > energy_latency_max) energy_latency_max = latency;
        if (latency != ENERGY_LATENCY) begin
          fail($sformatf("event %0d (case event %0d): energy strobe %0d edges after the last beat, expected %0d",
                         item.serial, event_case[item.serial % SERIALS], latency, ENERGY_LATENCY));
        end
        if (trig_energy_o !== item.word[1:0]) begin
          fail($sformatf("event %0d (case event %0d): trig_energy_o expected %b, seen %b", item.serial,
                         event_case[item.serial % SERIALS], item.word[1:0], trig_energy_o));
        end
      end
    end else if (energy_queue.size() != 0 && clk_edge > energy_queue[0].last_edge + ENERGY_LATENCY + 8) begin
      item = energy_queue.pop_front();
      fail($sformatf("event %0d (case event %0d): no energy strobe", item.serial, event_case[item.serial % SERIALS]));
    end

    if (trig_word_valid_o === 1'b1) begin
      words_seen++;
      event_counter++;
      if (trig_word_o[0]) trigger_counter++;
      if (word_queue.size() == 0) begin
        fail($sformatf("trig_word_valid_o with no event pending (trig_word_o 0x%08h)", trig_word_o));
      end else begin
        item = word_queue.pop_front();
        latency = clk_edge - item.last_edge;
        if (latency > word_latency_max) word_latency_max = latency;
        if (latency != WORD_LATENCY) begin
          fail($sformatf("event %0d (case event %0d): word strobe %0d edges after the last beat, expected %0d",
                         item.serial, event_case[item.serial % SERIALS], latency, WORD_LATENCY));
        end
        if (trig_word_o !== item.word) begin
          fail($sformatf("event %0d (case event %0d): trig_word_o expected 0x%08h, seen 0x%08h (differing bits 0x%08h)",
                         item.serial, event_case[item.serial % SERIALS], item.word, trig_word_o,
                         item.word ^ trig_word_o));
        end
      end
    end else if (word_queue.size() != 0 && clk_edge > word_queue[0].last_edge + WORD_LATENCY + 8) begin
      item = word_queue.pop_front();
      fail($sformatf("event %0d (case event %0d): no trigger word", item.serial, event_case[item.serial % SERIALS]));
    end
  endfunction

  // Compute reset seen at the pin: the event being sent is cut and the front end starts again at
  // beat 0, the readout model drops its partial event and every event still in the buffer is lost.
  // Results due before the block enters reset must still appear.
  function automatic void compute_reset_effects();
    expectation_t kept [$];
    int last_result;
    cut_active = !compute_direct;
    cut_beat = fe_beat;
    cut_held = readout_queue.size();
    cut_readout = readout_queue;
    cut_readout_pos = readout_pos;
    if (fe_beat != 0) begin
      events_lost++;
      fe_beat = 0;
    end
    last_result = compute_direct ? clk_edge - 1 : clk_edge + 2;
    kept.delete();
    foreach (energy_queue[i]) begin
      if (energy_queue[i].last_edge + ENERGY_LATENCY <= last_result) kept.push_back(energy_queue[i]);
    end
    energy_queue = kept;
    kept.delete();
    foreach (word_queue[i]) begin
      if (word_queue[i].last_edge + WORD_LATENCY <= last_result) kept.push_back(word_queue[i]);
      else events_lost++;
    end
    word_queue = kept;
    readout_queue.delete();
    readout_pos = 0;
    counter_clear_edge = clk_edge + 3;
    if (compute_direct) begin
      event_counter = 0;
      trigger_counter = 0;
    end
  endfunction

  // Register and table model at the edge where a request is performed
  function automatic void table_busy(input int id, input int latency);
    int slot;
    slot = id % SLOTS;
    tx_expect_latency[slot] = latency;
    tx_pending_end[slot] = tx_perform_clk[slot] + 2 * (latency - 1);
    foreach (table_busy_ids[i]) if (table_busy_ids[i] == id) return;
    table_busy_ids.push_back(id);
  endfunction

  function automatic int table_pending_count();
    int kept [$];
    foreach (table_busy_ids[i]) begin
      if (tx_pending_end[table_busy_ids[i] % SLOTS] >= clk_edge) kept.push_back(table_busy_ids[i]);
    end
    table_busy_ids = kept;
    return table_busy_ids.size();
  endfunction

  function automatic void count_taken_in_reset(input int kind);
    int offset;
    offset = axi_edge - axi_low_edge;
    if (axi_pin_low && !axi_direct && (offset == 1 || offset == 2)) taken_in_reset[kind][offset - 1]++;
  endfunction

  // A write completed at the 2nd edge of an AXI reset whose address came at the 1st
  function automatic void count_split_in_reset(input int id);
    if (axi_pin_low && !axi_direct && axi_edge - axi_low_edge == 2 && tx_address_edge[id % SLOTS] == axi_edge - 1 &&
        tx_data_edge[id % SLOTS] == axi_edge) begin
      split_in_reset++;
    end
  endfunction

  function automatic void perform_write(input int id);
    int slot;
    int kind;
    int index;
    logic [31:0] merged;
    slot = id % SLOTS;
    tx_state[slot] = TX_PERFORMED;
    tx_perform_edge[slot] = axi_edge;
    tx_perform_clk[slot] = clk_edge;
    kind = decode(tx_addr[slot], index);
    tx_kind[slot] = kind;
    tx_index[slot] = index;
    tx_expect_latency[slot] = 1;
    count_taken_in_reset(kind == KIND_TABLE ? 1 : 0);
    count_split_in_reset(id);
    case (kind)
      KIND_RW: begin
        merged = byte_merge(reg_value[index], tx_data[slot], tx_strb[slot]) & reg_mask[index];
        reg_value[index] = merged;
        tx_expect_resp[slot] = int'(OKAY);
      end
      KIND_TABLE: begin
        if (halted_before) begin
          tx_expect_resp[slot] = int'(OKAY);
          table_value[index] = byte_merge(table_value[index], tx_data[slot], tx_strb[slot]);
          table_known[index] = table_known[index] || tx_strb[slot] == 4'hF;
          table_busy(id, 2);
        end else begin
          tx_expect_resp[slot] = int'(SLVERR);
        end
      end
      default: tx_expect_resp[slot] = int'(SLVERR);
    endcase
    b_queue.push_back(id);
  endfunction

  function automatic void perform_read(input int id);
    int slot;
    int kind;
    int index;
    slot = id % SLOTS;
    tx_state[slot] = TX_PERFORMED;
    tx_perform_edge[slot] = axi_edge;
    tx_perform_clk[slot] = clk_edge;
    kind = decode(tx_addr[slot], index);
    tx_kind[slot] = kind;
    tx_index[slot] = index;
    tx_expect_latency[slot] = 1;
    count_taken_in_reset(2);
    tx_expect_data[slot] = '0;
    tx_data_rule[slot] = DATA_EXACT;
    tx_expect_resp[slot] = int'(OKAY);
    case (kind)
      KIND_RW: tx_expect_data[slot] = reg_value[index];
      KIND_RO: begin
        if (index == 1) tx_expect_data[slot] = 32'(halted_before);
        else if (index == 7) tx_expect_data[slot] = 32'(event_counter_before);
        else tx_expect_data[slot] = 32'(trigger_counter_before);
      end
      KIND_TABLE: begin
        tx_data_rule[slot] = DATA_TABLE;
        tx_expect_data[slot] = table_value[index];
        tx_expect_known[slot] = table_known[index];
        if (halted_before) begin
          table_busy(id, 3);

          // A table write taken at this edge goes to its memory after the read
          foreach (table_busy_ids[i]) begin
            if (tx_write[table_busy_ids[i] % SLOTS] && tx_perform_clk[table_busy_ids[i] % SLOTS] == clk_edge) begin
              table_busy(table_busy_ids[i], 4);
            end
          end
        end else begin
          tx_expect_resp[slot] = int'(SLVERR);
        end
      end
      default: tx_expect_resp[slot] = int'(SLVERR);
    endcase
    r_queue.push_back(id);
  endfunction

  function automatic string reset_context();
    return $sformatf("last rst_ni sampled low at clk edge %0d and high at %0d, last axi_rst_ni low at axi_clk edge %0d and high at %0d, HALTED model %0d since clk edge %0d",
                     compute_low_edge, compute_high_edge, axi_low_edge, axi_high_edge, halted_model, halted_change_edge);
  endfunction

  function automatic string describe(input int id);
    int slot;
    string kind;
    slot = id % SLOTS;
    kind = "read";
    if (tx_write[slot]) kind = "write";
    return $sformatf("%s %0d at 0x%04h%s%s", kind, id, tx_addr[slot],
                     tx_write[slot] ? $sformatf(" data 0x%08h strobes %b", tx_data[slot], tx_strb[slot]) : "",
                     tx_perform_edge[slot] >= 0 ? $sformatf(" (taken at clk edge %0d)", tx_perform_clk[slot]) : "");
  endfunction

  function automatic void write_response(input int id, input logic [1:0] resp);
    int slot;
    slot = id % SLOTS;
    tx_state[slot] = TX_DONE;
    tx_response_edge[slot] = axi_edge;
    if (resp != OKAY && resp != SLVERR) fail($sformatf("%s: bresp %b", describe(id), resp));
    if (resp != 2'(tx_expect_resp[slot])) begin
      fail($sformatf("%s: expected bresp %b, seen %b; %s", describe(id), 2'(tx_expect_resp[slot]), resp, reset_context()));
    end
  endfunction

  function automatic void check_table_data(input int id, input logic [31:0] data);
    int slot;
    int index;
    slot = id % SLOTS;
    index = tx_index[slot];
    if (!tx_expect_known[slot]) begin
      if (!table_known[index]) begin
        table_value[index] = data;
        table_known[index] = 1'b1;
      end
    end else if (data != tx_expect_data[slot]) begin
      fail($sformatf("%s: table word expected 0x%08h, seen 0x%08h", describe(id), tx_expect_data[slot], data));
    end
  endfunction

  function automatic void read_response(input int id, input logic [1:0] resp, input logic [31:0] data);
    int slot;
    slot = id % SLOTS;
    tx_state[slot] = TX_DONE;
    tx_response_edge[slot] = axi_edge;
    if (resp != OKAY && resp != SLVERR) fail($sformatf("%s: rresp %b", describe(id), resp));
    if (resp != 2'(tx_expect_resp[slot])) begin
      fail($sformatf("%s: expected rresp %b, seen %b; %s", describe(id), 2'(tx_expect_resp[slot]), resp, reset_context()));
    end
    if (resp != OKAY) begin
      if (data != 0) fail($sformatf("%s: rdata 0x%08h with an error response", describe(id), data));
      return;
    end
    case (tx_data_rule[slot])
      DATA_EXACT: begin
        if (data != tx_expect_data[slot]) begin
          fail($sformatf("%s: expected rdata 0x%08h, seen 0x%08h", describe(id), tx_expect_data[slot], data));
        end
      end
      default: check_table_data(id, data);
    endcase
  endfunction

  // A response appears: it must belong to the oldest request performed and come in time. The latency
  // counts to the first edge at which the master sees it.
  function automatic void response_shown(input int id, input bit is_write);
    int slot;
    int latency;
    string counted_from;
    slot = id % SLOTS;
    counted_from = "taken";
    if (is_write) counted_from = "complete";
    latency = axi_edge + 1 - tx_perform_edge[slot];
    if (latency != tx_expect_latency[slot]) begin
      fail($sformatf("%s: answered at the %0d. axi_clk edge after it was %s, expected the %0d.", describe(id),
                     latency, counted_from, tx_expect_latency[slot]));
    end
  endfunction

  // A new request may be taken only once the previous one of its kind has had its response accepted
  function automatic void check_order(input int id, input string channel);
    int previous;
    int slot;
    previous = tx_previous[id % SLOTS];
    if (previous < 0) return;
    slot = previous % SLOTS;
    if (tx_state[slot] == TX_DROPPED || tx_state[slot] == TX_LOST) return;
    if (tx_state[slot] != TX_DONE || tx_response_edge[slot] >= axi_edge) begin
      fail($sformatf("%s taken on %s before the response of %s was accepted", describe(id), channel,
                     describe(previous)));
    end
  endfunction

  function automatic void drop_transactions();
    int list [$];
    list = {aw_queue, w_queue, ar_queue};
    if (aw_current >= 0) list.push_back(aw_current);
    if (w_current >= 0) list.push_back(w_current);
    if (ar_current >= 0) list.push_back(ar_current);
    foreach (list[i]) begin
      if (tx_state[list[i] % SLOTS] == TX_QUEUED) begin
        tx_state[list[i] % SLOTS] = TX_DROPPED;
        if (tx_write[list[i] % SLOTS] && tx_address_edge[list[i] % SLOTS] >= 0) halves_dropped++;
      end
    end
    list = {b_queue, r_queue, b_shown, r_shown};
    foreach (list[i]) tx_state[list[i] % SLOTS] = TX_LOST;
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    b_queue.delete();
    r_queue.delete();
    b_shown.delete();
    r_shown.delete();
    aw_current = -1;
    w_current = -1;
    ar_current = -1;
  endfunction

  // AXI at an axi_clk edge
  function automatic void axi_edge_update();
    int id;
    int candidates [$];

    aw_taken = s_axil_awvalid_i && prev_awready;
    w_taken = s_axil_wvalid_i && prev_wready;
    ar_taken = s_axil_arvalid_i && prev_arready;
    b_taken = s_axil_bready_i && prev_bvalid;
    r_taken = s_axil_rready_i && prev_rvalid;
    if (trace && (aw_taken || w_taken || ar_taken || b_taken || r_taken || s_axil_bvalid_o || s_axil_rvalid_o)) begin
      $display("trace clk %0d axi %0d: aw %b w %b ar %b b %b r %b, bvalid_o %b rvalid_o %b, rst_ni %b axi_rst_ni %b",
               clk_edge, axi_edge, aw_taken, w_taken, ar_taken, b_taken, r_taken, s_axil_bvalid_o, s_axil_rvalid_o,
               rst_ni, axi_rst_ni);
    end

    // Requests, writes first
    candidates.delete();
    if (aw_taken) begin
      id = aw_current;
      tx_address_edge[id % SLOTS] = axi_edge;
      check_order(id, "AW");
      candidates.push_back(id);
      aw_current = -1;
    end
    if (w_taken) begin
      id = w_current;
      tx_data_edge[id % SLOTS] = axi_edge;
      if (!(aw_taken && id == candidates[0])) check_order(id, "W");
      candidates.push_back(id);
      w_current = -1;
    end
    foreach (candidates[i]) begin
      id = candidates[i];
      if (tx_state[id % SLOTS] == TX_QUEUED && tx_address_edge[id % SLOTS] >= 0 && tx_data_edge[id % SLOTS] >= 0) begin
        perform_write(id);
      end
    end
    if (ar_taken) begin
      id = ar_current;
      tx_address_edge[id % SLOTS] = axi_edge;
      check_order(id, "AR");
      ar_current = -1;
      perform_read(id);
    end

    // Responses accepted
    if (b_taken) begin
      if (b_shown.size() == 0) begin
        fail($sformatf("B response (bresp %b) accepted with no write waiting for one", prev_bresp));
      end else begin
        id = b_shown.pop_front();
        write_response(id, prev_bresp);
      end
    end
    if (r_taken) begin
      if (r_shown.size() == 0) begin
        fail($sformatf("R response (rresp %b, rdata 0x%08h) accepted with no read waiting for one", prev_rresp,
                       prev_rdata));
      end else begin
        id = r_shown.pop_front();
        read_response(id, prev_rresp, prev_rdata);
      end
    end

    // Responses appearing
    if (checks_on && s_axil_bvalid_o === 1'b1 && (!prev_bvalid || b_taken) && !axi_ports_held(axi_edge)) begin
      if (b_queue.size() == 0) begin
        fail("bvalid_o rose with no complete write waiting for a response");
      end else begin
        id = b_queue.pop_front();
        response_shown(id, 1'b1);
        b_shown.push_back(id);
      end
    end
    if (checks_on && s_axil_rvalid_o === 1'b1 && (!prev_rvalid || r_taken) && !axi_ports_held(axi_edge)) begin
      if (r_queue.size() == 0) begin
        fail("rvalid_o rose with no read waiting for data");
      end else begin
        id = r_queue.pop_front();
        response_shown(id, 1'b0);
        r_shown.push_back(id);
      end
    end

    // Responses held until taken
    if (checks_on && !axi_ports_held(axi_edge)) begin
      if (prev_bvalid && !b_taken) begin
        if (s_axil_bvalid_o !== 1'b1) fail("bvalid_o fell before the response was taken");
        else if (s_axil_bresp_o !== prev_bresp) fail("bresp_o changed while waiting");
      end
      if (prev_rvalid && !r_taken) begin
        if (s_axil_rvalid_o !== 1'b1) fail("rvalid_o fell before the data were taken");
        else if (s_axil_rresp_o !== prev_rresp || s_axil_rdata_o !== prev_rdata) fail("rresp_o or rdata_o changed while waiting");
      end
    end

    // AXI reset: what is still open at the edge that clears the readies is lost. RUN clears one axi_clk
    // edge before the other registers, so fe_ready_o is 0 at a boundary before the thresholds change.
    if (axi_pin_low && axi_edge == axi_low_edge + (axi_direct ? 0 : 2)) drop_transactions();
    if (axi_ports_held(axi_edge)) reg_value[0] = 0;
    if (axi_in_reset(axi_edge)) begin
      for (int i = 2; i <= 6; i++) reg_value[i] = reg_reset[i];
    end
  endfunction

  // HALTED is loaded at every edge from the state before it. An open fe_ready_o at a boundary may take
  // a beat 0 at this edge, so it counts as busy.
  function automatic void halted_update();
    bit halted;
    halted = !compute_ready_held(clk_edge) && !run_before && !ready_before && beat_before == 0 &&
             clk_edge >= pipeline_free_edge;
    if (halted != halted_model) begin
      halted_model = halted;
      halted_change_edge = clk_edge;
    end
  endfunction

  // State before the edge, for the registers that the block loads from it
  function automatic void sample_state();
    if (cut_active && clk_edge >= compute_low_edge + 2) cut_active = 1'b0;
    if (compute_in_reset(clk_edge)) pipeline_free_edge = 0;
    run_before = run_bit();
    held_before = cut_active ? cut_held : readout_queue.size();
    pending_before = table_pending_count();
    ready_before = ready_model;
    beat_before = cut_active ? cut_beat : fe_beat;
    halted_before = halted_model;
    event_counter_before = event_counter;
    trigger_counter_before = trigger_counter;
  endfunction

  function automatic void ready_update();
    int beat;
    beat = cut_active ? cut_beat : fe_beat;
    ready_model = 1'b0;
    if (compute_ready_held(clk_edge)) ready_reason = "compute reset";
    else if (beat != 0) begin
      ready_model = 1'b1;
      ready_reason = $sformatf("inside event %0d, beat %0d next", fe_serial, beat);
    end else if (!run_before) ready_reason = "boundary with RUN at 0";
    else if (held_before >= BUFFER_EVENTS) ready_reason = $sformatf("boundary with %0d events held", held_before);
    else if (pending_before != 0) ready_reason = "boundary with a table access pending";
    else begin
      ready_model = 1'b1;
      ready_reason = "boundary, admission open";
    end
  endfunction

  // Output checks in every cycle
  function automatic void check_outputs();
    if ($isunknown({fe_ready_o, rd_data_o, rd_last_o, rd_valid_o, trig_energy_o, trig_energy_valid_o, trig_word_o,
                    trig_word_valid_o, scan_out_o})) begin
      fail("unknown value on a compute-side output");
    end
    if (rd_valid_o === 1'b0 && (rd_data_o !== '0 || rd_last_o !== 1'b0)) begin
      fail($sformatf("rd_data_o 0x%08h, rd_last_o %b while rd_valid_o is 0", rd_data_o, rd_last_o));
    end
    if (trig_energy_valid_o === 1'b0 && trig_energy_o !== '0) fail("trig_energy_o not 0 without its strobe");
    if (trig_word_valid_o === 1'b0 && trig_word_o !== '0) fail("trig_word_o not 0 without its strobe");

    if (compute_ready_held(clk_edge) && rd_valid_o !== 1'b0) fail("rd_valid_o high while the compute reset holds it");
    if (compute_in_reset(clk_edge) && (trig_energy_valid_o !== 1'b0 || trig_word_valid_o !== 1'b0)) begin
      fail("a trigger strobe high in compute reset");
    end

    if (!compute_ready_held(clk_edge) && prev_rd_valid && !rd_taken) begin
      if (rd_valid_o !== 1'b1) fail("rd_valid_o fell before the word was taken");
      else if (rd_data_o !== prev_rd_data || rd_last_o !== prev_rd_last) fail("rd_data_o or rd_last_o changed while waiting");
    end

    if (fe_ready_o !== ready_model) fail($sformatf("fe_ready_o %b, expected %b (%s)", fe_ready_o, ready_model, ready_reason));
  endfunction

  function automatic void check_axi_outputs();
    if ($isunknown({s_axil_awready_o, s_axil_wready_o, s_axil_bresp_o, s_axil_bvalid_o, s_axil_arready_o,
                    s_axil_rdata_o, s_axil_rresp_o, s_axil_rvalid_o})) begin
      fail("unknown value on an AXI output");
    end
    if (s_axil_bvalid_o === 1'b0 && s_axil_bresp_o !== '0) fail("bresp_o not 0 while bvalid_o is 0");
    if (s_axil_rvalid_o === 1'b0 && (s_axil_rresp_o !== '0 || s_axil_rdata_o !== '0)) begin
      fail("rresp_o or rdata_o not 0 while rvalid_o is 0");
    end
    if (axi_ready_held(axi_edge) && (s_axil_awready_o !== 1'b0 || s_axil_wready_o !== 1'b0 || s_axil_arready_o !== 1'b0)) begin
      fail("AXI ready high while the AXI reset holds it");
    end
    if (axi_ports_held(axi_edge) && (s_axil_bvalid_o !== 1'b0 || s_axil_rvalid_o !== 1'b0)) begin
      fail("AXI response valid while the AXI reset holds it");
    end

    // A table access holds off every channel until the edge that loads its response
    foreach (table_busy_ids[i]) begin
      if (tx_perform_clk[table_busy_ids[i] % SLOTS] <= clk_edge && clk_edge < tx_pending_end[table_busy_ids[i] % SLOTS] &&
          (s_axil_awready_o !== 1'b0 || s_axil_wready_o !== 1'b0 || s_axil_arready_o !== 1'b0)) begin
        fail($sformatf("AXI ready high while %s waits for its memory", describe(table_busy_ids[i])));
      end
    end
  endfunction

  // AXI outputs come from axi_clk flip-flops, so they hold between axi_clk edges
  function automatic void check_axi_hold();
    if (s_axil_awready_o !== prev_awready || s_axil_wready_o !== prev_wready || s_axil_arready_o !== prev_arready ||
        s_axil_bvalid_o !== prev_bvalid || s_axil_bresp_o !== prev_bresp || s_axil_rvalid_o !== prev_rvalid ||
        s_axil_rresp_o !== prev_rresp || s_axil_rdata_o !== prev_rdata) begin
      fail("an AXI output changed at a clk edge that is not an axi_clk edge");
    end
  endfunction

  function automatic void save_outputs();
    held_strobes = {trig_energy_valid_o, trig_energy_o, trig_word_valid_o, trig_word_o};
    prev_fe_ready = fe_ready_o;
    prev_rd_valid = rd_valid_o;
    prev_rd_data = rd_data_o;
    prev_rd_last = rd_last_o;
    if (axi_tick) begin
      prev_awready = s_axil_awready_o;
      prev_wready = s_axil_wready_o;
      prev_arready = s_axil_arready_o;
      prev_bvalid = s_axil_bvalid_o;
      prev_bresp = s_axil_bresp_o;
      prev_rvalid = s_axil_rvalid_o;
      prev_rresp = s_axil_rresp_o;
      prev_rdata = s_axil_rdata_o;
    end
  endfunction

  // Drivers, applied at the falling clk edge
  function automatic logic [191:0] junk_beat();
    return {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic void front_end_drive();
    bit offer;
    if (!rst_ni && !(fe_through_reset && !compute_direct && clk_edge < compute_low_edge + 2)) begin
      fe_valid_i = 1'b0;
      fe_data_i = '0;
      return;
    end
    if (fe_valid_i && !fe_taken) return;
    offer = 1'b0;
    if (fe_pos < send_list.size()) begin
      if (fe_beat != 0) offer = fe_beat != fe_hold_beat && !chance(fe_stall_percent);
      else offer = fe_pos < fe_released && !fe_pause && !chance(fe_gap_percent);
    end
    fe_valid_i = offer;
    if (offer) fe_data_i = case_beat[send_list[fe_pos] * BEATS + fe_beat];
    else if (fe_junk) fe_data_i = junk_beat();
  endfunction

  // A sink may also wait for rd_valid_o before it raises rd_ready_i
  function automatic void readout_drive();
    if ((!rst_ni && !readout_through_reset) || readout_hold) rd_ready_i = 1'b0;
    else if (readout_after_valid) rd_ready_i = rd_valid_o && !chance(readout_stall_percent);
    else rd_ready_i = !chance(readout_stall_percent);
  endfunction

  function automatic int pick_delay(input int requested);
    if (requested >= 0) return requested;
    return random_below(axi_delay_max + 1);
  endfunction

  // A master may keep its requests up until the AXI reset clears the readies, so that they meet the
  // 1st and 2nd edges after the pin is sampled low. Its response readies stay low meanwhile.
  bit axi_hold_through_reset = 1'b0;

  // Requests taken at the 1st and 2nd axi_clk edges after the pin is sampled low, by kind (register
  // write, table write, read)
  int taken_in_reset [3][2];
  int halves_dropped = 0;
  int split_in_reset = 0;

  function automatic void axi_drive();
    if (!axi_rst_ni && !(axi_hold_through_reset && !axi_direct && axi_edge < axi_low_edge + 2)) begin
      s_axil_awvalid_i = 1'b0;
      s_axil_wvalid_i = 1'b0;
      s_axil_arvalid_i = 1'b0;
      s_axil_bready_i = 1'b0;
      s_axil_rready_i = 1'b0;
      return;
    end

    if (aw_current < 0 && aw_queue.size() != 0) begin
      aw_current = aw_queue.pop_front();
      aw_wait = pick_delay(tx_delay_address[aw_current % SLOTS]);
    end
    if (aw_current >= 0 && aw_wait == 0) begin
      s_axil_awvalid_i = 1'b1;
      s_axil_awaddr_i = tx_addr[aw_current % SLOTS];
    end else begin
      if (aw_current >= 0) aw_wait--;
      s_axil_awvalid_i = 1'b0;
      s_axil_awaddr_i = axi_junk ? 13'(random_word()) : '0;
    end

    if (w_current < 0 && w_queue.size() != 0) begin
      w_current = w_queue.pop_front();
      w_wait = pick_delay(tx_delay_data[w_current % SLOTS]);
    end
    if (w_current >= 0 && w_wait == 0) begin
      s_axil_wvalid_i = 1'b1;
      s_axil_wdata_i = tx_data[w_current % SLOTS];
      s_axil_wstrb_i = tx_strb[w_current % SLOTS];
    end else begin
      if (w_current >= 0) w_wait--;
      s_axil_wvalid_i = 1'b0;
      s_axil_wdata_i = axi_junk ? random_word() : '0;
      s_axil_wstrb_i = axi_junk ? 4'(random_word()) : '0;
    end

    if (ar_current < 0 && ar_queue.size() != 0) begin
      ar_current = ar_queue.pop_front();
      ar_wait = pick_delay(tx_delay_address[ar_current % SLOTS]);
    end
    if (ar_current >= 0 && ar_wait == 0) begin
      s_axil_arvalid_i = 1'b1;
      s_axil_araddr_i = tx_addr[ar_current % SLOTS];
    end else begin
      if (ar_current >= 0) ar_wait--;
      s_axil_arvalid_i = 1'b0;
      s_axil_araddr_i = axi_junk ? 13'(random_word()) : '0;
    end

    s_axil_bready_i = axi_rst_ni && (bready_mode == 0 || chance(50));
    s_axil_rready_i = axi_rst_ni && (rready_mode == 0 || chance(50));
  endfunction

  // One falling clk edge: account for the rising edge before it, check, then drive the next inputs
  always @(negedge clk_i) begin
    clk_edge++;
    axi_tick = axi_clk_i;
    if (axi_tick) begin
      axi_edge++;
      last_axi_clk_edge = clk_edge;
    end
    sample_resets();
    sample_state();

    front_end_edge();
    readout_edge();
    trigger_edge();
    if (axi_tick) axi_edge_update();
    if (compute_reset_began) compute_reset_effects();
    ready_update();
    halted_update();

    if (checks_on) begin
      check_outputs();
      if (axi_tick) check_axi_outputs();
      else check_axi_hold();
    end
    save_outputs();

    front_end_drive();
    readout_drive();
    if (axi_tick) axi_drive();

    if (clk_edge >= watchdog_edges) begin
      fail($sformatf("watchdog: run still going after %0d clk edges", clk_edge));
      finish_bench();
    end
    ->tick;
  end

  // Every output comes from a flip-flop, so none may follow the inputs that were just driven
  always @(negedge clk_i) begin
    #(period_ns / 4.0);
    if (checks_on && ({fe_ready_o, rd_valid_o, rd_data_o, rd_last_o} !== {prev_fe_ready, prev_rd_valid, prev_rd_data, prev_rd_last} ||
                      {s_axil_awready_o, s_axil_wready_o, s_axil_arready_o, s_axil_bvalid_o, s_axil_bresp_o, s_axil_rvalid_o,
                       s_axil_rresp_o, s_axil_rdata_o} !== {prev_awready, prev_wready, prev_arready, prev_bvalid, prev_bresp,
                                                            prev_rvalid, prev_rresp, prev_rdata} ||
                      {trig_energy_valid_o, trig_energy_o, trig_word_valid_o, trig_word_o} !== held_strobes)) begin
      fail("an output changed between clock edges, after the inputs were driven");
    end
  end

  // Sequencing helpers
  task automatic ticks(input int count);
    repeat (count) @(tick);
  endtask

  task automatic give_up(input string message);
    fail({"timeout: ", message});
    finish_bench();
  endtask

  // Address bits [1:0] are ignored by the slave, so some runs fill them at random
  bit address_jitter = 1'b0;

  task automatic write_start(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input int delay_address, input int delay_data, output int id);
    int slot;
    if (address_jitter) address[1:0] = 2'(random_word());
    id = tx_next;
    tx_next++;
    slot = id % SLOTS;
    tx_write[slot] = 1'b1;
    tx_addr[slot] = address;
    tx_data[slot] = data;
    tx_strb[slot] = strobes;
    tx_delay_address[slot] = delay_address;
    tx_delay_data[slot] = delay_data;
    tx_state[slot] = TX_QUEUED;
    tx_address_edge[slot] = -1;
    tx_data_edge[slot] = -1;
    tx_perform_edge[slot] = -1;
    tx_response_edge[slot] = -1;
    tx_previous[slot] = last_write_id;
    last_write_id = id;
    aw_queue.push_back(id);
    w_queue.push_back(id);
  endtask

  task automatic read_start(input logic [12:0] address, input int delay, output int id);
    int slot;
    if (address_jitter) address[1:0] = 2'(random_word());
    id = tx_next;
    tx_next++;
    slot = id % SLOTS;
    tx_write[slot] = 1'b0;
    tx_addr[slot] = address;
    tx_data[slot] = '0;
    tx_strb[slot] = '0;
    tx_delay_address[slot] = delay;
    tx_state[slot] = TX_QUEUED;
    tx_address_edge[slot] = -1;
    tx_data_edge[slot] = -1;
    tx_perform_edge[slot] = -1;
    tx_response_edge[slot] = -1;
    tx_previous[slot] = last_read_id;
    last_read_id = id;
    ar_queue.push_back(id);
  endtask

  task automatic wait_done(input int id, input int limit);
    int start;
    start = clk_edge;
    while (tx_state[id % SLOTS] < TX_DONE) begin
      @(tick);
      if (clk_edge - start > limit) give_up($sformatf("no response to %s; %s", describe(id), reset_context()));
    end
  endtask

  task automatic write_word(input logic [12:0] address, input logic [31:0] data);
    int id;
    write_start(address, data, 4'hF, -1, -1, id);
    wait_done(id, 400);
  endtask

  task automatic write_bytes(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int id;
    write_start(address, data, strobes, -1, -1, id);
    wait_done(id, 400);
  endtask

  // The monitor judges the data against the model
  task automatic read_check(input logic [12:0] address);
    int id;
    read_start(address, -1, id);
    wait_done(id, 400);
  endtask

  task automatic idle_bus(input int low, input int high);
    ticks(2 * random_range(low, high));
  endtask

  task automatic wait_out_of_reset();
    int start;
    start = clk_edge;
    while (compute_pin_low || axi_pin_low || clk_edge <= compute_high_edge + 4 || axi_edge <= axi_high_edge + 4) begin
      @(tick);
      if (clk_edge - start > 2000) give_up("reset never ended");
    end
  endtask

  // Requests placed at a chosen axi_clk edge, named by its clk edge. The master drives a new request
  // after the next axi_clk edge, so it must be started at the 4th or 3rd clk edge before.
  function automatic bit is_axi_edge(input int edge_number);
    return (edge_number - last_axi_clk_edge) % 2 == 0;
  endfunction

  function automatic int axi_edge_from(input int edge_number);
    return is_axi_edge(edge_number) ? edge_number : edge_number + 1;
  endfunction

  function automatic int axi_edge_until(input int edge_number);
    return is_axi_edge(edge_number) ? edge_number : edge_number - 1;
  endfunction

  task automatic wait_to_place(input int edge_number);
    if (!is_axi_edge(edge_number) || clk_edge > edge_number - 3) begin
      give_up($sformatf("a request cannot be placed at clk edge %0d from clk edge %0d", edge_number, clk_edge));
    end
    while (clk_edge < edge_number - 4) @(tick);
  endtask

  task automatic read_at(input logic [12:0] address, input int edge_number, output int id);
    wait_to_place(edge_number);
    read_start(address, 0, id);
  endtask

  task automatic write_at(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                          input int edge_number, input int data_delay, output int id);
    wait_to_place(edge_number);
    write_start(address, data, strobes, 0, data_delay, id);
  endtask

  task automatic check_placed(input int id, input int edge_number);
    wait_done(id, 400);
    if (tx_perform_clk[id % SLOTS] != edge_number) begin
      fail($sformatf("%s was meant to be taken at clk edge %0d", describe(id), edge_number));
    end
  endtask

  // The outcome that the interface gives for a placed request, held against the bench's own model
  function automatic void expect_outcome(input int id, input logic [1:0] resp, input logic [31:0] data);
    int slot;
    slot = id % SLOTS;
    if (tx_expect_resp[slot] != int'(resp) || (!tx_write[slot] && resp == OKAY && tx_kind[slot] != KIND_TABLE &&
                                               tx_expect_data[slot] != data)) begin
      fail($sformatf("%s: the bench model expects response %b and data 0x%08h, the case gives %b and 0x%08h",
                     describe(id), 2'(tx_expect_resp[slot]), tx_expect_data[slot], resp, data));
    end
  endfunction

  task automatic wait_halted();
    int start;
    start = clk_edge;
    while (!halted_model) begin
      @(tick);
      if (clk_edge - start > 4000) give_up("the pipeline never drained");
    end
  endtask

  // Tables
  task automatic load_tables();
    int id;
    for (int i = 0; i < TABLE_ENTRIES; i++) write_start(table_address(i), case_table[i], 4'hF, -1, -1, id);
    wait_done(id, 40 * TABLE_ENTRIES);
  endtask

  task automatic read_tables();
    int id;
    for (int i = 0; i < TABLE_ENTRIES; i++) read_start(table_address(i), -1, id);
    wait_done(id, 40 * TABLE_ENTRIES);
  endtask

  task automatic restore_tables();
    int id;
    id = -1;
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (!table_known[i] || table_value[i] != case_table[i]) begin
        write_start(table_address(i), case_table[i], 4'hF, -1, -1, id);
      end
    end
    if (id >= 0) wait_done(id, 40 * TABLE_ENTRIES);
  endtask

  // Registers for one event of the case
  task automatic configure(input int event_index);
    for (int field = 0; field < CONFIG_WORDS; field++) begin
      if (reg_value[2 + field] != case_setting(event_index, field)) begin
        write_word(config_address(field), case_setting(event_index, field));
      end
    end
  endtask

  // Configuration writer: it brings the registers to the settings of the next event that the front
  // end has not started and then releases that event. In early mode it writes while the event
  // before is still coming in; in late mode only at an event boundary, so that an event cut by a
  // compute reset is sent again with the settings it was admitted with.
  bit writer_on = 1'b0;
  int writer_generation = 0;
  bit writer_late = 1'b0;
  bit writer_pause = 1'b0;
  int writer_delay_max = 0;

  task automatic config_writer(input int generation);
    int upcoming;
    int target;
    int field;
    int last_target;
    bit first;
    last_target = -1;
    while (writer_on && generation == writer_generation) begin
      upcoming = (fe_beat == 0) ? fe_pos : fe_pos + 1;
      if (upcoming >= send_list.size() || writer_pause || (writer_late && fe_beat != 0)) begin
        @(tick);
        continue;
      end
      target = send_list[upcoming];
      first = upcoming != last_target;
      last_target = upcoming;
      field = -1;
      for (int f = CONFIG_WORDS - 1; f >= 0; f--) begin
        if (reg_value[2 + f] != case_setting(target, f)) field = f;
      end
      if (field >= 0) begin
        if (writer_delay_max > 0) ticks(first ? random_below(writer_delay_max + 1) : random_below(3));
        if (writer_pause || !writer_on || generation != writer_generation) continue;
        if (((fe_beat == 0) ? fe_pos : fe_pos + 1) != upcoming) continue;
        write_word(config_address(field), case_setting(target, field));
      end else if (!run_bit()) begin
        write_word(ADDR_CTRL, 32'h1);
      end else begin
        if (fe_released < upcoming + 1) fe_released = upcoming + 1;
        @(tick);
      end
    end
  endtask

  task automatic start_stream(input int events [$], input bit late);
    send_list = events;
    fe_pos = 0;
    fe_beat = 0;
    fe_released = 0;
    admitted_in_stream = 0;
    last_admit_in_stream = -1;
    writer_late = late;
    writer_pause = 1'b0;
    writer_on = 1'b1;
    writer_generation++;
    fork
      config_writer(writer_generation);
    join_none
  endtask

  function automatic bit stream_drained();
    return fe_pos >= send_list.size() && fe_beat == 0 && energy_queue.size() == 0 && word_queue.size() == 0 &&
           readout_queue.size() == 0;
  endfunction

  task automatic finish_stream(input int limit);
    int start;
    start = clk_edge;
    while (!stream_drained()) begin
      @(tick);
      if (clk_edge - start > limit) begin
        give_up($sformatf("stream stuck at event %0d of %0d, beat %0d, %0d words and %0d events of readout pending",
                          fe_pos, send_list.size(), fe_beat, word_queue.size(), readout_queue.size()));
      end
    end
    writer_on = 1'b0;
    ticks(2);
  endtask

  function automatic void all_events(ref int events [$]);
    events.delete();
    for (int i = 0; i < case_events; i++) events.push_back(i);
  endfunction

  // Reset pins
  task automatic pulse_compute_reset(input int length);
    rst_ni = 1'b0;
    ticks(length);
    rst_ni = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int axi_cycles);
    axi_rst_ni = 1'b0;
    ticks(2 * axi_cycles);
    axi_rst_ni = 1'b1;
  endtask

  task automatic pulse_both_resets();
    rst_ni = 1'b0;
    axi_rst_ni = 1'b0;
    ticks(COMPUTE_RESET_MIN);
    rst_ni = 1'b1;
    ticks(2 * AXI_RESET_MIN - COMPUTE_RESET_MIN);
    axi_rst_ni = 1'b1;
  endtask

  // Which reset: 0 compute alone, 1 AXI alone, 2 both
  task automatic pulse_reset(input int which);
    case (which)
      0: pulse_compute_reset(COMPUTE_RESET_MIN);
      1: pulse_axi_reset(AXI_RESET_MIN);
      default: pulse_both_resets();
    endcase
  endtask

  task automatic power_on();
    rst_ni = 1'b0;
    axi_rst_ni = 1'b0;
    ticks(8);
    checks_on = 1'b1;
    ticks(4);
    rst_ni = 1'b1;
    axi_rst_ni = 1'b1;
    wait_out_of_reset();
  endtask

  // Runs
  task automatic run_workload();
    int events [$];
    int repeats;
    load_tables();
    repeats = (120 + case_events - 1) / case_events;
    events.delete();
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < case_events; i++) events.push_back(i);
    end
    axi_delay_max = 0;
    measure_interval = 1'b1;
    start_stream(events, 1'b0);
    finish_stream(200 * events.size() + 2000);
    measure_interval = 1'b0;
    $display("FIGURE event_interval_cycles %0d", interval_max);
    $display("FIGURE workload_start_ns %0.1f", window_start_ns);
    $display("FIGURE workload_end_ns %0.1f", window_end_ns);
    if (boundary_refusals != 0) begin
      fail($sformatf("fe_ready_o held back an offered event for %0d cycles in the sustained run", boundary_refusals));
    end
    if (interval_max > BEATS) note($sformatf("events admitted up to %0d cycles apart", interval_max));
  endtask

  task automatic run_idle();
    real start_ns;
    real end_ns;
    load_tables();
    configure(0);
    write_word(ADDR_CTRL, 32'h1);
    ticks(200);
    start_ns = $realtime;
    ticks(5200);
    end_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", end_ns);
    if (energy_seen != 0 || words_seen != 0 || serial_next != 0) fail("activity in the idle run");
    read_check(ADDR_STATUS);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);
  endtask

  task automatic run_stalls();
    int events [$];
    int admitted;
    int refused;
    int target;
    int id_write;
    int id_read;
    load_tables();

    // Random gaps, stalls and backpressure
    all_events(events);
    fe_stall_percent = 25;
    fe_gap_percent = 30;
    fe_junk = 1'b1;
    readout_stall_percent = 40;
    axi_delay_max = 3;
    bready_mode = 1;
    writer_delay_max = 20;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);

    // Readout held until the buffer is full
    events.delete();
    for (int i = 0; i < BUFFER_EVENTS + 4; i++) events.push_back(i % case_events);
    fe_stall_percent = 0;
    fe_gap_percent = 0;
    readout_hold = 1'b1;
    writer_delay_max = 0;
    start_stream(events, 1'b0);
    refused = 0;
    while (refused < 600 && admitted_in_stream <= BUFFER_EVENTS) begin
      @(tick);
      if (fe_beat == 0 && fe_valid_i && !fe_taken) refused++;
      else refused = 0;
      if (clk_edge > watchdog_edges - 1000) give_up("the front end was never held off");
    end
    admitted = admitted_in_stream;
    if (admitted != BUFFER_EVENTS) begin
      fail($sformatf("%0d events admitted with rd_ready_i held low, the buffer holds %0d", admitted, BUFFER_EVENTS));
    end
    if (rd_valid_o !== 1'b1) fail("no readout word offered while the buffer is full and rd_ready_i is low");

    // With the buffer full fe_ready_o is already 0, so clearing RUN raises HALTED one edge later
    writer_pause = 1'b1;
    bready_mode = 0;
    rready_mode = 0;
    axi_delay_max = 0;
    ticks(20);
    for (int trial = 0; trial < 2; trial++) begin
      target = axi_edge_from(clk_edge + 4);
      write_at(ADDR_CTRL, 32'h0, 4'hF, target, 0, id_write);
      read_at(ADDR_STATUS, target + 2 * trial, id_read);
      check_placed(id_write, target);
      check_placed(id_read, target + 2 * trial);
      expect_outcome(id_read, OKAY, 32'(trial));
      write_word(ADDR_CTRL, 32'h1);
    end
    writer_pause = 1'b0;

    // The first word 47 taken frees room, and the waiting beat 0 is taken two edges later
    admitted = admitted_in_stream;
    readout_hold = 1'b0;
    while (admitted_in_stream == admitted) begin
      @(tick);
      if (clk_edge > watchdog_edges - 1000) give_up("no event admitted after the buffer was read");
    end
    if (last_admit_in_stream != last_event_read_edge + 2) begin
      fail($sformatf("word 47 taken at clk edge %0d, the waiting beat 0 at %0d", last_event_read_edge, last_admit_in_stream));
    end
    readout_stall_percent = 20;
    finish_stream(400 * events.size() + 4000);

    // A sink that waits for rd_valid_o
    all_events(events);
    if (events.size() > 12) events = events[0:11];
    readout_after_valid = 1'b1;
    readout_stall_percent = 30;
    fe_gap_percent = 20;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);
    readout_after_valid = 1'b0;
  endtask

  task automatic run_axi();
    int events [$];
    int id_write;
    int id_read;
    int id_table;
    int entry;
    int other;
    int field;
    int target;
    int word_edge;
    int handled;
    int found;
    int reads_at_word;
    int reads_after_word;
    int reads_next_edge;
    int reads_before_word;
    int trigger_reads_at_word;
    int trigger_reads_next_edge;
    int offer;
    logic [12:0] address;
    logic [31:0] data;
    logic [12:0] unused_addresses [$];

    // Reset values
    address_jitter = 1'b1;
    for (int i = 0; i <= 8; i++) begin
      idle_bus(1, 4);
      read_check(13'(4 * i));
    end

    // Single accesses between idle cycles, BREADY and RREADY held high and then random
    for (int mode = 0; mode < 2; mode++) begin
      bready_mode = mode;
      rready_mode = mode;
      axi_delay_max = mode == 0 ? 0 : 4;
      for (int i = 0; i < 16; i++) begin
        field = random_range(2, 6);
        idle_bus(1, 6);
        write_bytes(13'(4 * field), random_word(), (i % 3 == 0) ? 4'(random_range(1, 15)) : 4'hF);
        idle_bus(1, 6);
        read_check(13'(4 * field));
      end
      idle_bus(1, 6);
      write_word(ADDR_CTRL, 32'hFFFF_FFFE);
      idle_bus(1, 6);
      read_check(ADDR_CTRL);
    end
    axi_junk = 1'b1;

    // Error outcomes
    write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    write_word(ADDR_EVENT_COUNT, random_word());
    write_word(ADDR_TRIGGER_COUNT, random_word());
    read_check(ADDR_STATUS);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);
    unused_addresses = {13'h024, 13'h028, 13'h0FC, 13'h100, 13'h800, 13'hFFC};
    for (int i = 0; i < 4; i++) unused_addresses.push_back(13'(4 * random_range(9, 1023)));
    for (int lane = 0; lane < 4; lane++) begin
      unused_addresses.push_back(ADDR_TABLE + 13'(32'h400 * lane) + 13'(4 * 192));
      unused_addresses.push_back(ADDR_TABLE + 13'(32'h400 * lane) + 13'(4 * 255));
      unused_addresses.push_back(ADDR_TABLE + 13'(32'h400 * lane) + 13'(4 * random_range(193, 254)));
    end
    foreach (unused_addresses[i]) begin
      idle_bus(0, 3);
      write_word(unused_addresses[i], random_word());
      idle_bus(0, 3);
      read_check(unused_addresses[i]);
    end
    for (int i = 0; i <= 8; i++) read_check(13'(4 * i));

    // Table words while halted, then while running
    for (int i = 0; i < 8; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_word(table_address(entry), random_word());
      read_check(table_address(entry));
    end

    // Partial strobes on every lane, each byte left out in turn. The second write inverts every
    // bit, so a masked bit that is written anyway shows in the read.
    for (int lane = 0; lane < 4; lane++) begin
      for (int kept = 0; kept < 4; kept++) begin
        entry = lane * TABLE_WORDS + random_below(TABLE_WORDS);
        data = random_word();
        write_word(table_address(entry), data);
        write_bytes(table_address(entry), ~data, ~(4'b0001 << kept));
        read_check(table_address(entry));
      end
    end
    bready_mode = 0;
    rready_mode = 0;
    target = axi_edge_from(clk_edge + 4);
    write_at(ADDR_CTRL, 32'h1, 4'hF, target, 0, id_write);
    read_at(ADDR_STATUS, target, id_read);
    check_placed(id_write, target);
    check_placed(id_read, target);
    expect_outcome(id_read, OKAY, 32'h1);
    for (int i = 0; i < 6; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_word(table_address(entry), random_word());
      read_check(table_address(entry));
    end
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    read_check(ADDR_STATUS);

    // HALTED falls at the edge after the write that sets RUN
    target = axi_edge_from(clk_edge + 4);
    write_at(ADDR_CTRL, 32'h1, 4'hF, target, 0, id_write);
    read_at(ADDR_STATUS, target + 2, id_read);
    check_placed(id_write, target);
    check_placed(id_read, target + 2);
    expect_outcome(id_read, OKAY, 32'h0);
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (table_known[i]) read_check(table_address(i));
    end

    // Write and read taken together: the write goes first. The table words are loaded first, so that
    // the read shows the written bytes merged into the stored word.
    for (int i = 0; i < 12; i++) begin
      bready_mode = i % 2;
      rready_mode = i % 2;
      if (i < 4) begin
        address = 13'(4 * random_range(2, 6));
      end else begin
        address = table_address(random_below(TABLE_ENTRIES));
        write_word(address, random_word());
      end
      target = axi_edge_from(clk_edge + 4);
      write_at(address, random_word(), i < 6 ? 4'hF : 4'(random_range(0, 15)), target, 0, id_write);
      read_at(address, target, id_read);
      check_placed(id_write, target);
      check_placed(id_read, target);
      idle_bus(1, 3);
    end

    // A read taken between the address and the data of a write returns the old value, whichever half
    // comes first
    bready_mode = 0;
    rready_mode = 0;
    for (int i = 0; i < 4; i++) begin
      address = i < 2 ? 13'(4 * random_range(2, 6)) : table_address(random_below(TABLE_ENTRIES));
      write_word(address, random_word());
      target = axi_edge_from(clk_edge + 4);
      wait_to_place(target);
      if (i % 2 == 0) write_start(address, random_word(), 4'hF, 0, 3, id_write);
      else write_start(address, random_word(), 4'hF, 3, 0, id_write);
      read_at(address, target + 2, id_read);
      check_placed(id_read, target + 2);

      // A table read holds off the other half until its response is loaded
      check_placed(id_write, i < 2 ? target + 6 : target + 8);
      read_check(address);
    end

    // WSTRB = 0 changes nothing and is answered as any other write
    for (int i = 0; i <= 8; i++) write_bytes(13'(4 * i), random_word(), 4'h0);
    for (int i = 0; i <= 8; i++) read_check(13'(4 * i));

    // Table write and table read of different words at one edge, in one lane and in two
    bready_mode = 0;
    rready_mode = 0;
    for (int i = 0; i < 4; i++) begin
      entry = random_below(TABLE_ENTRIES);
      if (i % 2 == 0) other = (entry / TABLE_WORDS) * TABLE_WORDS + (entry % TABLE_WORDS + random_range(1, 191)) % TABLE_WORDS;
      else other = (entry + TABLE_WORDS * random_range(1, 3)) % TABLE_ENTRIES;
      target = axi_edge_from(clk_edge + 4);
      write_at(table_address(entry), random_word(), 4'hF, target, 0, id_write);
      read_at(table_address(other), target, id_read);
      check_placed(id_write, target);
      check_placed(id_read, target);
      read_check(table_address(entry));
      read_check(table_address(other));
    end
    bready_mode = 1;
    rready_mode = 1;

    // Counters read at the edge that loads a trigger word, which returns the count without that event,
    // and at the edges after it. Beat 0 is held so that pairs of events alternate their axi_clk phase,
    // and the counter read swaps every four events, so that each counter meets every position.
    load_tables();
    events.delete();
    for (int i = 0; i < 10; i++) events.push_back(i % case_events);
    axi_delay_max = 2;
    rready_mode = 0;
    fe_pause = 1'b1;
    start_stream(events, 1'b0);
    fork
      for (int k = 0; k < 10; k++) begin
        while (!(fe_beat == 0 && fe_pos == k && fe_released > k)) @(tick);
        while (is_axi_edge(clk_edge) != k[1]) @(tick);
        fe_pause = 1'b0;
        while (admitted_in_stream <= k) @(tick);
        fe_pause = 1'b1;
      end
    join_none
    handled = -1;
    reads_at_word = 0;
    reads_after_word = 0;
    reads_next_edge = 0;
    reads_before_word = 0;
    trigger_reads_at_word = 0;
    trigger_reads_next_edge = 0;
    while (!stream_drained()) begin
      found = -1;
      foreach (word_queue[i]) begin
        if (found < 0 && word_queue[i].serial > handled && word_queue[i].last_edge + WORD_LATENCY - 6 >= clk_edge) found = i;
      end
      if (found < 0) begin
        @(tick);
        if (clk_edge > watchdog_edges - 1000) give_up("events for the counter reads never completed");
        continue;
      end
      handled = word_queue[found].serial;
      word_edge = word_queue[found].last_edge + WORD_LATENCY;
      if (is_axi_edge(word_edge)) begin
        target = reads_at_word <= reads_after_word ? word_edge : word_edge + 2;
      end else begin
        target = reads_next_edge <= reads_before_word ? word_edge + 1 : word_edge - 1;
      end
      address = handled % 2 == (handled / 4) % 2 ? ADDR_EVENT_COUNT : ADDR_TRIGGER_COUNT;
      if (address == ADDR_TRIGGER_COUNT && word_queue[found].word[0]) begin
        if (target == word_edge) trigger_reads_at_word++;
        if (target == word_edge + 1) trigger_reads_next_edge++;
      end
      read_at(address, target, id_read);
      check_placed(id_read, target);
      if (target == word_edge) reads_at_word++;
      if (target == word_edge + 2) reads_after_word++;
      if (target == word_edge + 1) reads_next_edge++;
      if (target == word_edge - 1) reads_before_word++;
    end
    finish_stream(4000);
    fe_pause = 1'b0;
    rready_mode = 1;
    if (reads_at_word == 0 || reads_after_word == 0 || reads_next_edge == 0) begin
      fail($sformatf("counter reads: %0d at the edge of a trigger word, %0d at the axi_clk edge after it, %0d at the clk edge after it",
                     reads_at_word, reads_after_word, reads_next_edge));
    end
    if (trigger_reads_at_word == 0 || trigger_reads_next_edge == 0) begin
      fail($sformatf("TRIGGER_COUNT reads of a word with bit 0 set: %0d at its edge, %0d at the clk edge after it",
                     trigger_reads_at_word, trigger_reads_next_edge));
    end
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);
    read_check(ADDR_STATUS);
    if (event_counter != 10) fail($sformatf("bench counted %0d trigger words, expected 10", event_counter));

    // Clearing RUN stops admission at the next boundary
    events.delete();
    for (int i = 0; i < 8; i++) events.push_back((i + 6) % case_events);
    start_stream(events, 1'b0);
    while (admitted_in_stream < 3) @(tick);
    writer_pause = 1'b1;
    ticks(random_range(2, 40));
    write_word(ADDR_CTRL, 32'h0);
    ticks(4 * BEATS);
    read_check(ADDR_STATUS);
    if (admitted_in_stream > 4) fail($sformatf("%0d events admitted after RUN was cleared", admitted_in_stream - 4));
    wait_halted();
    ticks(40);
    for (int i = 0; i < 3; i++) read_check(ADDR_STATUS);
    writer_pause = 1'b0;
    finish_stream(400 * events.size() + 4000);
    ticks(200);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);

    // RUN cleared by a write at an event boundary with beat 0 waiting. Offered for the write's edge or
    // the next one, beat 0 starts an event that completes, and offered later it is refused. Reads and
    // table accesses then meet HALTED at the edges around its rise.
    bready_mode = 0;
    rready_mode = 0;
    axi_delay_max = 0;
    for (int trial = 0; trial < 6; trial++) begin
      events.delete();
      events.push_back(random_below(case_events));
      events.push_back(random_below(case_events));
      fe_pause = 1'b0;
      start_stream(events, 1'b0);
      while (admitted_in_stream == 0) @(tick);
      fe_pause = 1'b1;
      while (fe_pos == 0 || fe_released < 2 || word_queue.size() != 0 || clk_edge < pipeline_free_edge ||
             fe_ready_o !== 1'b1) begin
        @(tick);
        if (clk_edge > watchdog_edges - 1000) give_up("no open boundary after the first event");
      end
      writer_pause = 1'b1;
      ticks(20);
      target = axi_edge_from(clk_edge + 4);
      write_at(ADDR_CTRL, 32'h0, 4'hF, target, 0, id_write);
      offer = trial == 2 ? 0 : trial == 3 ? 3 : 1 + trial % 2;
      if (offer <= 1) begin
        while (clk_edge < target + offer - 2) @(tick);
        fe_pause = 1'b0;
        while (fe_pos < 2) @(tick);
        if (last_admit_in_stream != target + offer) begin
          fail($sformatf("RUN cleared at clk edge %0d, beat 0 offered for edge %0d was taken at %0d", target,
                         target + offer, last_admit_in_stream));
        end
        word_edge = word_queue[word_queue.size() - 1].last_edge + WORD_LATENCY;
        case (trial)
          0: begin
            read_at(ADDR_STATUS, axi_edge_until(word_edge + 2), id_read);
            check_placed(id_read, axi_edge_until(word_edge + 2));
            expect_outcome(id_read, OKAY, 32'h0);
          end
          2: begin
            read_at(ADDR_STATUS, axi_edge_from(word_edge + 3), id_read);
            entry = random_below(TABLE_ENTRIES);
            write_at(table_address(entry), case_table[entry], 4'hF, axi_edge_from(word_edge + 3), 0, id_table);
            check_placed(id_read, axi_edge_from(word_edge + 3));
            check_placed(id_table, axi_edge_from(word_edge + 3));
            expect_outcome(id_read, OKAY, 32'h1);
            expect_outcome(id_table, OKAY, 0);
          end
          default: begin
            read_at(table_address(random_below(TABLE_ENTRIES)), axi_edge_until(word_edge + 2), id_read);
            entry = random_below(TABLE_ENTRIES);
            write_at(table_address(entry), case_table[entry], 4'hF, axi_edge_from(word_edge + 3), 0, id_table);
            check_placed(id_read, axi_edge_until(word_edge + 2));
            check_placed(id_table, axi_edge_from(word_edge + 3));
            expect_outcome(id_read, SLVERR, 0);
            expect_outcome(id_table, OKAY, 0);
          end
        endcase
      end else begin
        case (trial)
          1: begin
            read_at(ADDR_STATUS, target + 2, id_read);
            entry = random_below(TABLE_ENTRIES);
            write_at(table_address(entry), case_table[entry], 4'hF, target + 4, 0, id_table);
          end
          3: begin
            read_at(table_address(random_below(TABLE_ENTRIES)), target + 2, id_read);
            entry = random_below(TABLE_ENTRIES);
            write_at(table_address(entry), case_table[entry], 4'hF, target + 4, 0, id_table);
          end
          default: read_at(table_address(random_below(TABLE_ENTRIES)), target + 4, id_read);
        endcase
        while (clk_edge < target + offer - 2) @(tick);
        fe_pause = 1'b0;
        if (trial == 5) begin
          check_placed(id_read, target + 4);
          expect_outcome(id_read, OKAY, 0);
        end else begin
          check_placed(id_read, target + 2);
          check_placed(id_table, target + 4);
          expect_outcome(id_read, trial == 1 ? OKAY : SLVERR, 0);
          expect_outcome(id_table, OKAY, 0);
        end
        ticks(20);
        if (admitted_in_stream != 1) begin
          fail($sformatf("beat 0 offered %0d edges after RUN was cleared at clk edge %0d was taken", offer, target));
        end
      end
      check_placed(id_write, target);
      writer_pause = 1'b0;
      finish_stream(4000);
      writer_on = 1'b0;
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
    end
    bready_mode = 1;
    rready_mode = 1;
  endtask

  task automatic run_tables();
    int events [$];
    int id_write;
    int id_read;
    int id_table;
    int entry;
    int lane;
    int target;
    int rise_edge;
    int address_edge;
    int data_edge;
    bit loading;
    address_jitter = 1'b1;
    axi_delay_max = 2;

    // Register requests on the other channel meet every table access and must wait for it
    loading = 1'b1;
    fork
      while (loading) begin
        idle_bus(0, 3);
        if (loading) read_check(13'(4 * random_below(9)));
      end
    join_none
    load_tables();
    loading = 1'b0;
    ticks(40);
    loading = 1'b1;
    fork
      while (loading) begin
        idle_bus(0, 3);
        if (loading) write_word(13'(4 * random_range(2, 6)), random_word());
      end
    join_none
    read_tables();
    loading = 1'b0;
    ticks(40);
    axi_delay_max = 0;

    // Table writes with every byte strobe pattern, WSTRB = 0 included, each read back
    for (int i = 0; i < 32; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_bytes(table_address(entry), random_word(), 4'(i % 16));
      read_check(table_address(entry));
    end
    restore_tables();

    // Events on the loaded tables, with table accesses while they run
    events.delete();
    for (int i = 0; i < 8; i++) events.push_back(i % case_events);
    start_stream(events, 1'b0);
    while (admitted_in_stream < 2) @(tick);
    for (int i = 0; i < 6; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_bytes(table_address(entry), ~case_table[entry], i % 2 == 0 ? 4'hF : 4'h0);
      read_check(table_address(entry));
    end
    finish_stream(400 * events.size() + 4000);
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    read_tables();

    // RUN set on the edge that takes a table read, with the first event waiting at the front end
    events.delete();
    for (int i = 0; i < 6; i++) events.push_back((i + 8) % case_events);
    send_list = events;
    fe_pos = 0;
    fe_beat = 0;
    fe_released = 0;
    for (int i = 0; i < 6; i++) begin
      bready_mode = i % 2;
      rready_mode = (i / 2) % 2;
      configure(send_list[i]);
      fe_released = i + 1;
      ticks(random_range(4, 20));
      lane = random_below(4);
      entry = lane * TABLE_WORDS + random_below(4);
      // A table read on the edge of the RUN write is performed, and a table access at the first edge
      // after it is refused. The table write carries the inverted word, so that a write performed by
      // mistake shows in the events and the read-back.
      target = axi_edge_from(clk_edge + 4);
      write_at(ADDR_CTRL, 32'h1, 4'hF, target, 0, id_write);
      if (i % 3 == 2) begin
        write_start(table_address(entry), ~case_table[entry], 4'hF, 0, 0, id_table);
        check_placed(id_write, target);
        wait_done(id_table, 400);
        expect_outcome(id_table, SLVERR, 0);
      end else begin
        read_at(table_address(entry), target + 2 * (i % 3), id_read);
        check_placed(id_write, target);
        check_placed(id_read, target + 2 * (i % 3));
        expect_outcome(id_read, i % 3 == 0 ? OKAY : SLVERR, 0);
      end
      while (fe_pos <= i || word_queue.size() != 0) begin
        @(tick);
        if (clk_edge > watchdog_edges - 1000) give_up("event after the RUN write never completed");
      end
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
    end
    while (readout_queue.size() != 0) @(tick);

    // HALTED stays 0 until the last event has left every stage, so a table read at any edge before
    // its trigger word must be refused. The event starts on either phase of axi_clk, so that the
    // reads meet every clk edge of the pipeline.
    for (int sweep = 0; sweep < 2 * (WORD_LATENCY + 6); sweep++) begin
      events.delete();
      events.push_back(random_below(case_events));
      fe_pause = 1'b1;
      start_stream(events, 1'b0);
      while (fe_released == 0 || fe_ready_o !== 1'b1) @(tick);
      while (axi_clk_i != sweep[0]) @(tick);
      fe_pause = 1'b0;
      while (admitted_in_stream == 0) @(tick);
      writer_on = 1'b0;
      write_word(ADDR_CTRL, 32'h0);
      while (fe_pos == 0) @(tick);
      ticks(sweep / 2);
      read_start(table_address(random_below(TABLE_ENTRIES)), 0, id_read);
      wait_done(id_read, 400);
      finish_stream(400);
      wait_halted();
    end

    // The same with the last two beats held back until the rest of the event has left the
    // pipeline, so that only they keep HALTED at 0
    for (int sweep = 0; sweep < 2 * 12; sweep++) begin
      events.delete();
      events.push_back(random_below(case_events));
      fe_hold_beat = BEATS - 2;
      start_stream(events, 1'b0);
      while (admitted_in_stream == 0) @(tick);
      writer_on = 1'b0;
      write_word(ADDR_CTRL, 32'h0);
      while (fe_beat != BEATS - 2) @(tick);
      ticks(80);
      while (axi_clk_i != sweep[0]) @(tick);
      fe_hold_beat = -1;
      while (fe_pos == 0) @(tick);
      ticks(sweep / 2);
      read_start(table_address(random_below(TABLE_ENTRIES)), 0, id_read);
      wait_done(id_read, 400);
      finish_stream(400);
      wait_halted();
    end

    // HALTED rises between the address and the data of a table write. The data edge decides, so the
    // write is performed when its data come after the rise and refused when they come before.
    bready_mode = 0;
    for (int trial = 0; trial < 4; trial++) begin
      events.delete();
      events.push_back(random_below(case_events));
      start_stream(events, 1'b0);
      while (admitted_in_stream == 0) @(tick);
      writer_on = 1'b0;
      write_word(ADDR_CTRL, 32'h0);
      while (fe_pos == 0) @(tick);
      rise_edge = word_queue[word_queue.size() - 1].last_edge + WORD_LATENCY + 2;
      address_edge = axi_edge_until(rise_edge) - 2 * (1 + trial / 2);
      data_edge = trial % 2 == 0 ? axi_edge_until(rise_edge) : axi_edge_from(rise_edge + 1);
      entry = random_below(TABLE_ENTRIES);
      write_at(table_address(entry), ~case_table[entry], 4'hF, address_edge, (data_edge - address_edge) / 2, id_table);
      check_placed(id_table, data_edge);
      expect_outcome(id_table, trial % 2 == 0 ? SLVERR : OKAY, 0);
      read_check(table_address(entry));
      finish_stream(400);
      wait_halted();
    end
    restore_tables();
    bready_mode = 1;

    // Halted while events wait in the readout buffer
    readout_hold = 1'b1;
    events.delete();
    for (int i = 0; i < 3; i++) events.push_back(i % case_events);
    start_stream(events, 1'b0);
    while (fe_pos < events.size() || word_queue.size() != 0) @(tick);
    writer_on = 1'b0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    read_check(ADDR_STATUS);
    for (int i = 0; i < 8; i++) read_check(table_address(random_below(TABLE_ENTRIES)));
    readout_hold = 1'b0;
    finish_stream(4000);
  endtask

  // A write that a reset meets at a given clk offset from its start
  task automatic write_under_reset(input int which, input bit to_table, input int offset, input int data_delay = 0,
                                  input bit to_ctrl = 1'b0);
    int id;
    int entry;
    logic [12:0] address;
    logic [31:0] data;
    if (to_table) begin
      entry = random_below(TABLE_ENTRIES);
      address = table_address(entry);
    end else begin
      address = to_ctrl ? ADDR_CTRL : 13'(4 * random_range(2, 6));
    end
    data = to_ctrl ? 32'h1 : random_word();

    // A write whose halves are two or more axi_clk edges apart gets the master that drops its requests
    // when the pin falls, so that its data are never offered into the reset.
    axi_hold_through_reset = which != 0 && data_delay <= 1;
    if (offset < 0) begin
      if (which != 1) rst_ni = 1'b0;
      if (which != 0) axi_rst_ni = 1'b0;
      ticks(-offset);
      write_start(address, data, 4'hF, 0, data_delay, id);
      ticks(which == 0 ? COMPUTE_RESET_MIN + offset : 2 * AXI_RESET_MIN + offset);
      rst_ni = 1'b1;
      axi_rst_ni = 1'b1;
    end else begin
      write_start(address, data, 4'hF, 0, data_delay, id);
      ticks(offset);
      if (which == 0) pulse_compute_reset(COMPUTE_RESET_MIN + random_below(3));
      else if (which == 1) pulse_axi_reset(AXI_RESET_MIN + random_below(2));
      else pulse_both_resets();
    end
    wait_out_of_reset();
    axi_hold_through_reset = 1'b0;
    while (tx_state[id % SLOTS] == TX_QUEUED || tx_state[id % SLOTS] == TX_PERFORMED) @(tick);
    read_check(address);
  endtask

  task automatic split_write_around_reset(input int low_from_address, input int data_delay, input logic [1:0] resp);
    int id;
    int entry;
    int address_edge;
    int low_edge;
    int data_edge;
    entry = random_below(TABLE_ENTRIES);
    address_edge = axi_edge_from(clk_edge + 8);
    low_edge = address_edge + low_from_address;
    data_edge = address_edge + 2 * data_delay;
    while (clk_edge < data_edge + 2 || clk_edge < low_edge + COMPUTE_RESET_MIN) begin
      if (clk_edge == address_edge - 4) write_start(table_address(entry), ~case_table[entry], 4'hF, 0, data_delay, id);
      if (clk_edge == low_edge - 1) rst_ni = 1'b0;
      if (clk_edge == low_edge - 1 + COMPUTE_RESET_MIN) rst_ni = 1'b1;
      @(tick);
    end
    wait_out_of_reset();
    check_placed(id, data_edge);
    expect_outcome(id, resp, 0);
    read_check(table_address(entry));
  endtask

  // A table write and a table read taken at one axi_clk edge, offset axi_clk edges from the first
  // edge that samples axi_rst_ni low. The pin stays low for the minimum length, and both words are
  // read back afterwards.
  task automatic table_pair_around_axi_reset(input int offset, input int write_entry, input int read_entry,
                                             input logic [31:0] data, input logic [3:0] strobes);
    int id_write;
    int id_read;
    int low_edge;
    int target;
    int errors_before;
    errors_before = errors;
    low_edge = axi_edge_from(clk_edge + 10);
    target = low_edge + 2 * offset;
    while (clk_edge < low_edge + 2 * AXI_RESET_MIN) begin
      if (clk_edge == target - 4) begin
        write_start(table_address(write_entry), data, strobes, 0, 0, id_write);
        read_start(table_address(read_entry), 0, id_read);
      end
      if (clk_edge == low_edge - 1) axi_rst_ni = 1'b0;
      if (clk_edge == low_edge - 1 + 2 * AXI_RESET_MIN) axi_rst_ni = 1'b1;
      @(tick);
      if (clk_edge == low_edge && !axi_reset_began) begin
        fail($sformatf("axi_rst_ni meant to be sampled low at clk edge %0d", low_edge));
      end
    end
    wait_out_of_reset();
    check_placed(id_write, target);
    check_placed(id_read, target);
    expect_outcome(id_write, OKAY, 0);
    expect_outcome(id_read, OKAY, 0);
    read_check(table_address(write_entry));
    if (read_entry != write_entry) read_check(table_address(read_entry));
    if (errors != errors_before) begin
      note($sformatf("the failures above follow a table write and read taken at clk edge %0d, %0d axi_clk edges from axi_rst_ni sampled low at clk edge %0d, test mode %b",
                     target, offset, low_edge, test_mode_i));
    end
  endtask

  task automatic measure_access(input bit is_write, input bit to_table, output int length);
    int id;
    int start;
    logic [12:0] address;
    address = to_table ? table_address(random_below(TABLE_ENTRIES)) : ADDR_THRESHOLD_LOW;
    start = clk_edge;
    if (is_write) write_start(address, to_table ? random_word() : reg_value[3], 4'hF, 0, 0, id);
    else read_start(address, 0, id);
    wait_done(id, 400);
    length = clk_edge - start;
  endtask

  task automatic run_reset_table();
    int events [$];
    int length;
    int ctrl_in_reset;
    int write_entry;
    int read_entry;
    int lane;
    load_tables();
    axi_delay_max = 0;
    bready_mode = 0;
    rready_mode = 0;
    for (int which = 0; which < 3; which++) begin
      for (int to_table = 1; to_table >= 0; to_table--) begin
        measure_access(1'b1, to_table[0], length);
        for (int offset = -6; offset <= length + 2; offset++) begin
          write_under_reset(which, to_table[0], offset);
        end
      end
    end

    // A compute reset between the address and the data of a table write. HALTED falls at the 2nd edge
    // after the pin is sampled low and rises at the first edge out of reset, and the data edge decides.
    // Data that come after the AXI reset has cleared the readies leave the write's address alone, and
    // the write is dropped
    for (int which = 1; which < 3; which++) begin
      for (int offset = 0; offset <= 8; offset++) write_under_reset(which, 1'b1, offset, 3);
    end

    // Halves one axi_clk edge apart, so that the address and the data fall on the 1st and 2nd edges
    // after the pin is sampled low and the write is complete at the edge that clears the readies
    for (int which = 1; which < 3; which++) begin
      for (int offset = 0; offset <= 8; offset++) write_under_reset(which, 1'b1, offset, 1);
    end
    if (split_in_reset == 0) fail("no write had its address and data taken at the 1st and 2nd edges of an AXI reset");
    if (halves_dropped == 0) fail("no write had only its address taken when an AXI reset dropped it");

    for (int kind = 0; kind < 2; kind++) begin
      if (taken_in_reset[kind][0] == 0 || taken_in_reset[kind][1] == 0) begin
        fail($sformatf("%s writes taken at the 1st and 2nd axi_clk edges of an AXI reset: %0d and %0d",
                       kind == 0 ? "register" : "table", taken_in_reset[kind][0], taken_in_reset[kind][1]));
      end
    end

    split_write_around_reset(-1, 2, SLVERR);
    split_write_around_reset(-1, 3, SLVERR);
    split_write_around_reset(-3, 2, SLVERR);
    split_write_around_reset(-3, 3, OKAY);
    read_tables();
    restore_tables();
    read_tables();

    all_events(events);
    if (events.size() > 8) events = events[0:7];
    start_stream(events, 1'b1);
    finish_stream(400 * events.size() + 4000);

    // RUN written to 1 around an AXI reset alone, while halted. A write taken at the edge that clears
    // the readies leaves RUN at 0, so fe_ready_o stays 0.
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    ctrl_in_reset = taken_in_reset[0][1];
    for (int offset = -6; offset <= length + 2; offset++) begin
      write_under_reset(1, 1'b0, offset, 0, 1'b1);
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
    end
    if (taken_in_reset[0][1] == ctrl_in_reset) fail("no CTRL write taken at the edge that clears the AXI readies");

    // Table write and table read taken together at the last two axi_clk edges before an AXI reset
    // alone and at the edge that first samples the pin low, in test mode and in functional mode.
    // In test mode the readies are cleared at that edge itself.
    test_mode_i = 1'b1;
    ticks(4);
    table_pair_around_axi_reset(-1, 34, TABLE_WORDS + 34, 32'h5AA5_A55A, 4'hF);
    for (int mode = 1; mode >= 0; mode--) begin
      test_mode_i = mode[0];
      ticks(4);
      for (int offset = -2; offset <= 0; offset++) begin
        for (int pairing = 0; pairing < 3; pairing++) begin
          write_entry = random_below(TABLE_ENTRIES);
          lane = write_entry / TABLE_WORDS;
          case (pairing)
            0: read_entry = ((lane + random_range(1, 3)) % 4) * TABLE_WORDS + write_entry % TABLE_WORDS;
            1: read_entry = write_entry;
            default: read_entry = lane * TABLE_WORDS + (write_entry % TABLE_WORDS + random_range(1, TABLE_WORDS - 1)) % TABLE_WORDS;
          endcase
          table_pair_around_axi_reset(offset, write_entry, read_entry, ~table_value[write_entry],
                                      pairing == 2 ? 4'(random_range(1, 14)) : 4'hF);
        end
      end
    end
    test_mode_i = 1'b0;
    ticks(4);
  endtask

  task automatic run_config();
    int events [$];
    int chosen;
    int target;
    int offset;
    int id;
    load_tables();
    all_events(events);
    axi_delay_max = 2;
    bready_mode = 1;
    writer_delay_max = 24;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);

    // A THRESHOLD_LOW write that takes effect from two edges before to two edges after the one that
    // accepts beat 0. The values 0 and 0xFFFFFF fix bit 0 of the word, so the copy edge shows in it.
    // Events whose case word has bit 0 set also show it in bits 1 and 4.
    axi_delay_max = 0;
    bready_mode = 0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    for (int trial = 0; trial < 10; trial++) begin
      offset = trial % 5 - 2;
      events.delete();
      do chosen = random_below(case_events); while (!case_word[chosen][0]);
      events.push_back(chosen);
      send_list = events;
      fe_pos = 0;
      fe_beat = 0;
      fe_released = 0;
      admitted_in_stream = 0;
      last_admit_in_stream = -1;
      configure(send_list[0]);
      write_word(ADDR_THRESHOLD_LOW, trial < 5 ? 32'h0 : 32'hFF_FFFF);
      write_word(ADDR_CTRL, 32'h1);
      fe_pause = 1'b1;
      fe_released = 1;
      target = axi_edge_from(clk_edge + 8);
      write_at(ADDR_THRESHOLD_LOW, trial < 5 ? 32'hFF_FFFF : 32'h0, 4'hF, target, 0, id);
      while (clk_edge < target + offset - 2) @(tick);
      fe_pause = 1'b0;
      check_placed(id, target);
      while (admitted_in_stream == 0) @(tick);
      if (last_admit_in_stream != target + offset) begin
        fail($sformatf("beat 0 meant for clk edge %0d was taken at %0d", target + offset, last_admit_in_stream));
      end
      finish_stream(4000);
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
    end
  endtask

  // The first beat and an AXI access arrive in the first cycle after the compute reset ends
  task automatic compute_reset_in_traffic(input int length);
    int release_edge;
    int id;
    int admitted;
    bit offering;
    pulse_compute_reset(length);
    @(tick);
    release_edge = compute_high_edge;
    while (clk_edge < release_edge + 2) @(tick);
    read_start(13'(4 * random_range(2, 6)), 0, id);
    admitted = admitted_in_stream;
    offering = fe_pos < send_list.size() && fe_released > fe_pos && run_bit() && !fe_pause;
    while (clk_edge < release_edge + 8) @(tick);
    if (offering && fe_gap_percent == 0 && (admitted_in_stream == admitted || last_admit_in_stream != release_edge + 4)) begin
      fail($sformatf("beat 0 offered through a compute reset released at clk edge %0d was not taken at edge %0d",
                     release_edge, release_edge + 4));
    end
    wait_done(id, 400);
  endtask

  // A table write and a table read taken at one axi_clk edge, offset clk edges from the edge that
  // samples rst_ni low, with the pin low for the given number of clk cycles. Once HALTED reads 1
  // again, the write's lane is read at another word (probe_entry, if any) and written at a third,
  // and every word involved is read back.
  task automatic table_pair_around_compute_reset(input int offset, input int length, input int write_entry,
                                                 input int read_entry, input logic [31:0] data,
                                                 input logic [3:0] strobes, input int next_entry,
                                                 input logic [31:0] next_data, input int probe_entry);
    int id_write;
    int id_read;
    int low_edge;
    int target;
    int errors_before;
    logic [1:0] resp;
    errors_before = errors;
    low_edge = clk_edge + 10;
    if (!is_axi_edge(low_edge + offset)) low_edge++;
    target = low_edge + offset;
    while (clk_edge < target + 8 || clk_edge < low_edge + length) begin
      if (clk_edge == target - 4) begin
        write_start(table_address(write_entry), data, strobes, 0, 0, id_write);
        read_start(table_address(read_entry), 0, id_read);
      end
      if (clk_edge == low_edge - 1) rst_ni = 1'b0;
      if (clk_edge == low_edge - 1 + length) rst_ni = 1'b1;
      @(tick);
    end
    if (compute_low_edge != low_edge) fail($sformatf("rst_ni meant to be sampled low at clk edge %0d", low_edge));
    wait_out_of_reset();
    check_placed(id_write, target);
    check_placed(id_read, target);

    // HALTED is loaded with 0 from the 2nd edge after rst_ni is sampled low, in test mode from that
    // edge itself, and a table access taken there is still judged by the old value
    resp = offset <= (test_mode_i ? 0 : 2) ? OKAY : SLVERR;
    expect_outcome(id_write, resp, 0);
    expect_outcome(id_read, resp, 0);

    // Next accesses in the lane
    wait_halted();
    read_check(ADDR_STATUS);
    if (probe_entry >= 0) read_check(table_address(probe_entry));
    write_word(table_address(next_entry), next_data);
    read_check(table_address(next_entry));
    read_check(table_address(next_entry));
    read_check(table_address(write_entry));
    if (read_entry != write_entry) read_check(table_address(read_entry));
    if (errors != errors_before) begin
      note($sformatf("the failures above follow a table write and read taken at clk edge %0d, %0d clk edges from rst_ni sampled low at clk edge %0d, low for %0d cycles, test mode %b",
                     target, offset, low_edge, length, test_mode_i));
    end
  endtask

  // The same with words drawn at random in one lane. The read goes to the written word, to another
  // word of its lane or to another lane.
  task automatic random_pair_around_compute_reset(input int offset, input int length, input int lane,
                                                  input int pairing, input bit probe);
    int write_entry;
    int read_entry;
    int next_entry;
    int probe_entry;
    logic [3:0] strobes;
    write_entry = lane * TABLE_WORDS + random_below(TABLE_WORDS);
    case (pairing)
      0: read_entry = write_entry;
      1: read_entry = lane * TABLE_WORDS + (write_entry % TABLE_WORDS + random_range(1, TABLE_WORDS - 1)) % TABLE_WORDS;
      default: read_entry = ((lane + random_range(1, 3)) % 4) * TABLE_WORDS + random_below(TABLE_WORDS);
    endcase
    do next_entry = lane * TABLE_WORDS + random_below(TABLE_WORDS);
    while (next_entry == write_entry || next_entry == read_entry);
    probe_entry = -1;
    if (probe) begin
      do probe_entry = lane * TABLE_WORDS + random_below(TABLE_WORDS);
      while (probe_entry == write_entry || probe_entry == read_entry || probe_entry == next_entry);
    end
    strobes = chance(25) ? 4'(random_range(1, 14)) : 4'hF;
    table_pair_around_compute_reset(offset, length, write_entry, read_entry, ~table_value[write_entry], strobes,
                                    next_entry, ~table_value[next_entry], probe_entry);
  endtask

  task automatic run_reset_compute();
    int events [$];
    int low_edge;
    int target;
    int id;
    logic [12:0] address;
    int trial;
    int last_offset;
    load_tables();
    all_events(events);
    readout_stall_percent = 20;
    axi_delay_max = 1;
    start_stream(events, 1'b1);
    for (int i = 0; i < 12; i++) begin
      ticks(random_range(20, 160));
      if (fe_pos >= send_list.size()) break;

      // Every other reset meets a sink that keeps rd_ready_i up through it
      readout_through_reset = i[0];
      if (i < 8) begin
        fe_stall_percent = 0;
        compute_reset_in_traffic(random_range(COMPUTE_RESET_MIN, 9));
      end else begin
        fe_stall_percent = 15;
        compute_reset_in_traffic(COMPUTE_RESET_MIN);
      end
    end
    readout_through_reset = 1'b0;
    finish_stream(400 * events.size() + 4000);
    ticks(200);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);

    // STATUS and the counters read at each axi_clk edge around a compute reset at minimum length,
    // with RUN at 0 and one event counted before it. The event has bit 0 set, so that both counters
    // fall from 1.
    fe_stall_percent = 0;
    readout_stall_percent = 0;
    rready_mode = 0;
    for (int trial = 0; trial < 3 * (COMPUTE_RESET_MIN + 7); trial++) begin
      events.delete();
      events.push_back(random_below(case_events));
      for (int i = 0; i < case_events && !case_word[events[0]][0]; i++) events[0] = (events[0] + 1) % case_events;
      start_stream(events, 1'b0);
      finish_stream(4000);
      if (trigger_counter == 0) fail("no event with bit 0 set before the compute reset");
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
      address = trial % 3 == 0 ? ADDR_STATUS : trial % 3 == 1 ? ADDR_EVENT_COUNT : ADDR_TRIGGER_COUNT;
      low_edge = clk_edge + 8;
      if (!is_axi_edge(low_edge + trial / 3)) low_edge++;
      target = low_edge + trial / 3;
      while (clk_edge < target + 2 || clk_edge < low_edge + COMPUTE_RESET_MIN) begin
        if (clk_edge == target - 4) read_start(address, 0, id);
        if (clk_edge == low_edge - 1) rst_ni = 1'b0;
        if (clk_edge == low_edge - 1 + COMPUTE_RESET_MIN) rst_ni = 1'b1;
        @(tick);
      end
      wait_out_of_reset();
      check_placed(id, target);
    end
    rready_mode = 1;

    // Beats offered at the 1st and 2nd edges after rst_ni is sampled low are taken while fe_ready_o
    // is 1, and nothing of them may reach the readout or the trigger outputs
    fe_through_reset = 1'b1;
    all_events(events);
    start_stream(events, 1'b1);
    for (int i = 0; i < 6; i++) begin
      ticks(random_range(20, 160));
      if (fe_pos >= send_list.size()) break;
      compute_reset_in_traffic(COMPUTE_RESET_MIN);
    end
    fe_through_reset = 1'b0;
    finish_stream(400 * events.size() + 4000);
    if (beats_lost_in_reset[0] == 0 || beats_lost_in_reset[1] == 0) begin
      fail($sformatf("beats taken at the 1st and 2nd edges after rst_ni was sampled low: %0d and %0d",
                     beats_lost_in_reset[0], beats_lost_in_reset[1]));
    end

    // Table write and table read taken together around a compute reset, with RUN at 0
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    axi_delay_max = 0;
    bready_mode = 0;
    rready_mode = 0;
    table_pair_around_compute_reset(0, COMPUTE_RESET_MIN, 2 * TABLE_WORDS + 180, 2 * TABLE_WORDS + 180, 32'hA5A5_5A5A,
                                    4'hF, 2 * TABLE_WORDS + 39, 32'h3C3C_C3E4, -1);

    // The write taken beside the read has its memory cycle at the 5th clk edge after the pair, and
    // its request ends at the 6th. last_offset puts that 6th edge at the last edge in reset, which
    // is the 2nd edge after rst_ni is sampled high, or in test mode the last edge that samples it low.
    trial = 0;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode_i = mode[0];
      ticks(4);
      for (int length = COMPUTE_RESET_MIN; length <= COMPUTE_RESET_MIN + 2; length++) begin
        last_offset = mode == 0 ? length - 4 : length - 7;
        for (int offset = -3; offset <= 3; offset++) begin
          random_pair_around_compute_reset(offset, length, trial % 4, trial % 3, 1'b0);
          trial++;
        end
        random_pair_around_compute_reset(last_offset, length, trial % 4, trial % 3, 1'b1);
        trial++;
      end
    end
    test_mode_i = 1'b0;
    ticks(4);
  endtask

  // AXI reset: the first access after it reads CTRL, which must be 0
  task automatic axi_reset_then_check(input int axi_cycles);
    int id;
    writer_pause = 1'b1;
    pulse_axi_reset(axi_cycles);
    read_start(ADDR_CTRL, 0, id);
    wait_done(id, 400);
    wait_out_of_reset();

    // With RUN cleared by the reset, HALTED rises once the pipeline has drained
    wait_halted();
    read_check(ADDR_STATUS);
    writer_pause = 1'b0;
  endtask

  task automatic run_reset_axi();
    int events [$];
    int offset;
    load_tables();
    all_events(events);
    axi_delay_max = 1;
    start_stream(events, 1'b0);
    for (int i = 0; i < 12; i++) begin
      if (fe_pos >= send_list.size() - 2) break;
      if (i % 2 == 0) begin
        ticks(random_range(20, 200));
        axi_reset_then_check(random_range(AXI_RESET_MIN, 6));
      end else begin
        // Reset while fe_ready_o is high at a boundary and the front end holds back
        while (fe_beat == 0) @(tick);
        fe_pause = 1'b1;
        while (!(fe_beat == 0 && fe_released > fe_pos && fe_ready_o === 1'b1)) begin
          @(tick);
          if (clk_edge > watchdog_edges - 1000) give_up("fe_ready_o never rose at a boundary");
        end
        ticks(random_range(0, 6));
        offset = random_range(-4, 10);
        writer_pause = 1'b1;
        if (offset < 0) begin
          fe_pause = 1'b0;
          ticks(-offset);
          axi_reset_then_check(AXI_RESET_MIN);
        end else begin
          fork
            begin
              ticks(offset);
              fe_pause = 1'b0;
            end
          join_none
          axi_reset_then_check(AXI_RESET_MIN);
        end
        fe_pause = 1'b0;
      end
    end
    finish_stream(400 * events.size() + 4000);
  endtask

  // Random traffic, then one reset choice at the minimum length
  task automatic reset_from_random_state(input int which);
    int events [$];
    int id;
    int count;
    events.delete();
    count = random_range(3, 6);
    for (int i = 0; i < count; i++) events.push_back(random_below(case_events));
    fe_stall_percent = random_below(30);
    readout_stall_percent = random_below(50);
    axi_delay_max = 3;
    bready_mode = 1;
    rready_mode = 1;
    start_stream(events, 1'b1);
    count = random_range(1, 6);
    for (int i = 0; i < count; i++) begin
      ticks(random_range(5, 60));
      read_start(13'(4 * random_range(0, 8)), -1, id);
    end
    writer_pause = 1'b1;
    pulse_reset(which);
    if (which != 0) begin
      read_start(ADDR_CTRL, 0, id);
      wait_done(id, 400);
    end
    wait_out_of_reset();
    writer_pause = 1'b0;
    finish_stream(400 * events.size() + 4000);
    fe_stall_percent = 0;
    readout_stall_percent = 0;
  endtask

  // A transfer between the clocks that one reset choice meets at a given clk offset
  task automatic transfer_under_reset(input int which, input bit table_read, input int offset);
    int id;
    logic [12:0] address;

    // A negative offset starts the request that many edges after the pins fall
    axi_hold_through_reset = which != 0;
    if (offset < 0) begin
      if (which != 1) rst_ni = 1'b0;
      if (which != 0) axi_rst_ni = 1'b0;
      ticks(-offset);
    end
    if (table_read) begin
      address = table_address(random_below(TABLE_ENTRIES));
      read_start(address, 0, id);
    end else begin
      address = 13'(4 * random_range(2, 6));
      write_start(address, random_word(), 4'hF, 0, 0, id);
    end
    if (offset < 0) begin
      ticks(2 * AXI_RESET_MIN + offset);
      rst_ni = 1'b1;
      axi_rst_ni = 1'b1;
    end else begin
      ticks(offset);
      pulse_reset(which);
    end
    wait_out_of_reset();
    axi_hold_through_reset = 1'b0;
    while (tx_state[id % SLOTS] == TX_QUEUED || tx_state[id % SLOTS] == TX_PERFORMED) @(tick);
    read_check(address);
  endtask

  // Test-mode resets around counted events, with the pins acting at the edges that sample them
  task automatic test_mode_resets();
    int events [$];
    int marked;
    int low_edge;
    int target;
    int high_edge;
    int taken_at_low;
    int id;
    logic [12:0] address;
    test_mode_i = 1'b1;
    ticks(4);
    marked = 0;
    for (int i = 0; i < case_events && !case_word[marked][0]; i++) marked = (marked + 1) % case_events;
    events.push_back(marked);

    // STATUS and both counters at each axi_clk edge from two before rst_ni is sampled low to two
    // after it is sampled high, with RUN at 0 and an event with bit 0 counted before
    for (int trial = 0; trial < 3 * (COMPUTE_RESET_MIN + 5); trial++) begin
      start_stream(events, 1'b0);
      finish_stream(4000);
      if (trigger_counter == 0) fail("no event with bit 0 set before the test-mode compute reset");
      write_word(ADDR_CTRL, 32'h0);
      wait_halted();
      address = trial % 3 == 0 ? ADDR_STATUS : trial % 3 == 1 ? ADDR_EVENT_COUNT : ADDR_TRIGGER_COUNT;
      low_edge = clk_edge + 8;
      if (!is_axi_edge(low_edge - 2 + trial / 3)) low_edge++;
      target = low_edge - 2 + trial / 3;
      while (clk_edge < target + 2 || clk_edge < low_edge + COMPUTE_RESET_MIN) begin
        if (clk_edge == target - 4) read_start(address, 0, id);
        if (clk_edge == low_edge - 1) rst_ni = 1'b0;
        if (clk_edge == low_edge - 1 + COMPUTE_RESET_MIN) rst_ni = 1'b1;
        @(tick);
      end
      if (compute_low_edge != low_edge) fail($sformatf("test-mode rst_ni meant to be sampled low at clk edge %0d", low_edge));
      wait_out_of_reset();
      check_placed(id, target);
    end

    // A test-mode compute reset from two edges before to one after the energy strobe and the
    // trigger word of an event in flight, with RUN at 1 and the sink free
    taken_at_low = 0;
    for (int trial = 0; trial < 8; trial++) begin
      start_stream(events, 1'b0);
      while (word_queue.size() == 0) @(tick);
      low_edge = word_queue[0].last_edge + (trial < 4 ? ENERGY_LATENCY : WORD_LATENCY) + trial % 4 - 2;
      while (clk_edge < low_edge - 1) @(tick);
      rst_ni = 1'b0;
      @(tick);
      if (rd_taken) taken_at_low++;
      ticks(COMPUTE_RESET_MIN - 1);
      rst_ni = 1'b1;
      if (compute_low_edge != low_edge) fail($sformatf("test-mode rst_ni meant to be sampled low at clk edge %0d", low_edge));
      wait_out_of_reset();
      finish_stream(4000);
      read_check(ADDR_EVENT_COUNT);
      read_check(ADDR_TRIGGER_COUNT);
    end
    if (taken_at_low == 0) fail("no readout word taken at the edge that samples test-mode rst_ni low");

    // First event after a test-mode compute reset
    pulse_compute_reset(COMPUTE_RESET_MIN);
    wait_out_of_reset();
    start_stream(events, 1'b0);
    finish_stream(4000);
    if (event_counter != 1 || trigger_counter != 1) begin
      fail($sformatf("counts %0d and %0d after one event with bit 0 set that follows a test-mode reset",
                     event_counter, trigger_counter));
    end
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);

    // Test-mode AXI resets keep the counters and clear RUN, so HALTED rises. The slave's clock gate
    // is shut once the pin is sampled high, so the readies rise only at the first edge at which
    // the master holds a request, and that request is taken at the next axi_clk edge.
    for (int trial = 0; trial < 3; trial++) begin
      if (!run_bit()) write_word(ADDR_CTRL, 32'h1);
      ticks(8);
      address = trial == 0 ? ADDR_STATUS : trial == 1 ? ADDR_EVENT_COUNT : ADDR_TRIGGER_COUNT;
      low_edge = clk_edge + 4;
      if (!is_axi_edge(low_edge)) low_edge++;
      high_edge = low_edge + 2 * AXI_RESET_MIN;
      target = high_edge + 2 + 2 * trial;
      while (clk_edge < high_edge - 1) begin
        if (clk_edge == low_edge - 1) axi_rst_ni = 1'b0;
        @(tick);
      end
      axi_rst_ni = 1'b1;
      if (axi_low_edge != axi_edge - AXI_RESET_MIN + 1) fail($sformatf("test-mode axi_rst_ni meant to be sampled low at clk edge %0d", low_edge));
      read_at(address, target, id);
      check_placed(id, target + 2);
      wait_out_of_reset();
      read_check(ADDR_STATUS);
    end

    writer_on = 1'b0;
    wait_halted();
    test_mode_i = 1'b0;
    ticks(4);
  endtask

  task automatic run_reset_both();
    int events [$];
    int length;
    int id;
    load_tables();

    for (int i = 0; i < 9; i++) reset_from_random_state(i % 3 == 0 ? 2 : i % 3 - 1);

    writer_on = 1'b0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    axi_delay_max = 0;
    bready_mode = 0;
    rready_mode = 0;
    measure_access(1'b0, 1'b1, length);
    for (int offset = -6; offset <= length + 2; offset++) begin
      for (int which = 0; which < 3; which++) transfer_under_reset(which, 1'b1, offset);
    end
    measure_access(1'b1, 1'b0, length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int which = 0; which < 3; which++) transfer_under_reset(which, 1'b0, offset);
    end

    if (taken_in_reset[2][0] == 0 || taken_in_reset[2][1] == 0) begin
      fail($sformatf("reads taken at the 1st and 2nd axi_clk edges of an AXI reset: %0d and %0d", taken_in_reset[2][0],
                     taken_in_reset[2][1]));
    end

    // A table read at each of the first axi_clk edges after a compute reset, with RUN at 0
    for (int offset = 0; offset < 8; offset++) begin
      pulse_compute_reset(COMPUTE_RESET_MIN);
      while (clk_edge < compute_high_edge + 2 + offset) @(tick);
      read_start(table_address(random_below(TABLE_ENTRIES)), 0, id);
      wait_done(id, 400);
    end
    read_tables();

    all_events(events);
    if (events.size() > 8) events = events[0:7];
    axi_delay_max = 2;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);

    // Test mode: both pins act as synchronous resets without the synchronizers
    test_mode_i = 1'b1;
    ticks(4);
    for (int which = 0; which < 3; which++) begin
      pulse_reset(which);
      wait_out_of_reset();
      events.delete();
      for (int i = 0; i < 3; i++) events.push_back(random_below(case_events));
      start_stream(events, 1'b0);
      finish_stream(400 * events.size() + 4000);
      read_check(ADDR_EVENT_COUNT);
    end
    writer_on = 1'b0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    test_mode_i = 1'b0;
    ticks(4);
    read_tables();
    test_mode_resets();
  endtask

  // Directed events on unit tables
  // With pedestal 0 and gain 1.0 in every word, an end energy is the ADC value of its range, so the
  // readout words follow from the ADC values alone. The trigger words follow from the interface: a
  // line that ends exactly at -128 in both views, range 2 one count below SAT_LEVEL on every even
  // plus end, views whose slope is -1 (Q8.8), which truncation alone puts there, and a slope of
  // exactly 16 (Q8.8) in both views, which any error in the sums moves to another Q3.4 step.
  localparam logic [31:0] UNIT_TABLE_WORD = 32'h1000_0000;
  localparam logic [31:0] UNIT_WORDS [UNIT_EVENTS] = '{32'hFDF9_016C, 32'h0002_007F, 32'hFFFD_006C, 32'h0205_006C};

  function automatic void set_end(input int index, input int layer, input int crystal, input int side,
                                  input logic [47:0] adcs);
    case_beat[index * BEATS + 6 * layer + crystal / 2][96 * (crystal % 2) + 48 * side +: 48] = adcs;
  endfunction

  function automatic logic [16:0] unit_energy(input logic [47:0] adcs);
    for (int r = 0; r < 3; r++) begin
      if (adcs[12*r +: 12] < reg_reset[2][11:0]) return 17'(adcs[12*r +: 12]);
    end
    return 17'(adcs[47:36]);
  endfunction

  function automatic logic [15:0] unit_crystal(input logic [95:0] ends);
    logic [16:0] sum;
    sum = unit_energy(ends[47:0]) + unit_energy(ends[95:48]);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  task automatic run_unit_events();
    int events [$];
    int id;
    int base;
    logic [191:0] beat;

    writer_on = 1'b0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    for (int i = 0; i < TABLE_ENTRIES; i++) write_start(table_address(i), UNIT_TABLE_WORD, 4'hF, -1, -1, id);
    wait_done(id, 40 * TABLE_ENTRIES);

    base = case_events;
    for (int e = 0; e < UNIT_EVENTS; e++) begin
      for (int b = 0; b < BEATS; b++) case_beat[(base + e) * BEATS + b] = '0;
      for (int f = 0; f < CONFIG_WORDS; f++) case_config[(base + e) * CONFIG_WORDS + f] = reg_reset[2 + f];
      case_word[base + e] = UNIT_WORDS[e];
      events.push_back(base + e);
    end

    // Line through x = 0.25 at the first layer and 0 at the second, in both views
    for (int z = 0; z < 4; z++) begin
      set_end(base, z, 0, 0, 48'(z < 2 ? 768 : 1024));
      if (z < 2) set_end(base, z, 1, 0, 48'(256));
    end

    // Ranges 0 and 1 saturated, range 2 at 0xFFE, range 3 at 100
    for (int z = 0; z < 8; z++) begin
      for (int c = 0; c < 12; c += 2) set_end(base + 1, z, c, 1, {12'd100, 12'hFFE, 12'hFFF, 12'hFFF});
    end

    // Centroid 256 * 3 / 303, truncated to 2 (Q8.8), at the first layer and 0 at the second
    for (int z = 0; z < 4; z++) begin
      set_end(base + 2, z, 0, 0, 48'(300));
      if (z < 2) set_end(base + 2, z, 1, 0, 48'(3));
    end

    // Line through x = 0 at the first layer and 0.125 at the second, in both views
    for (int z = 0; z < 4; z++) begin
      set_end(base + 3, z, 0, 0, 48'(z < 2 ? 1024 : 896));
      if (z >= 2) set_end(base + 3, z, 1, 0, 48'(128));
    end

    for (int e = 0; e < UNIT_EVENTS; e++) begin
      for (int b = 0; b < BEATS; b++) begin
        beat = case_beat[(base + e) * BEATS + b];
        case_readout[(base + e) * BEATS + b] = {unit_crystal(beat[191:96]), unit_crystal(beat[95:0])};
      end
    end

    start_stream(events, 1'b0);

    // The last event arrives while the fit of the one before still runs, so the fit clock runs at
    // every edge. Holding its layer 2 back for one beat makes the parked first layers wait an odd
    // number of edges, which shows a parked bit that flips while it holds.
    fork
      begin
        while (fe_pos != UNIT_EVENTS - 1) @(tick);
        fe_hold_beat = 12;
        while (fe_beat != 12) @(tick);
        fe_hold_beat = -1;
      end
    join_none
    finish_stream(400 * events.size() + 4000);
  endtask

  task automatic run_corners();
    int events [$];
    load_tables();
    all_events(events);
    axi_delay_max = 1;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);
    run_unit_events();
  endtask

  // Reset pulses keep the minimum lengths of the interface, which the equivalence proofs of the
  // mutant survivors assume at the pins
  int compute_low_samples = 0;
  int axi_low_samples = 0;

  always @(posedge clk_i) begin
    if (!rst_ni) begin
      compute_low_samples++;
    end else begin
      if (compute_low_samples != 0 && compute_low_samples < COMPUTE_RESET_MIN) begin
        fail($sformatf("rst_ni low at only %0d clk edges", compute_low_samples));
      end
      compute_low_samples = 0;
    end
  end

  always @(posedge axi_clk_i) begin
    if (!axi_rst_ni) begin
      axi_low_samples++;
    end else begin
      if (axi_low_samples != 0 && axi_low_samples < AXI_RESET_MIN) begin
        fail($sformatf("axi_rst_ni low at only %0d axi_clk edges", axi_low_samples));
      end
      axi_low_samples = 0;
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ 32'(test_name.len() * 32'h0001_0003);
    if (random_state == 0) random_state = 1;
    case_name = "random";
    if (test_name == "corners") case_name = "corners";
    if (test_name == "config") case_name = "config";
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);

    init_registers();
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      table_known[i] = 1'b0;
      table_value[i] = '0;
    end
    load_case(case_name);
    power_on();

    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "stalls": run_stalls();
      "axi": run_axi();
      "tables": run_tables();
      "reset_table": run_reset_table();
      "config": run_config();
      "reset_compute": run_reset_compute();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "corners": run_corners();
      default: fail({"unknown test ", test_name});
    endcase

    ticks(100);
    if (energy_queue.size() != 0 || word_queue.size() != 0) fail("trigger results still pending at the end");
    if (energy_seen != 0) begin
      $display("FIGURE energy_latency_cycles %0d", energy_latency_max);
      $display("FIGURE trigger_latency_cycles %0d", word_latency_max);
    end
    $display("%0d events admitted, %0d read out, %0d lost to resets, %0d trigger words, %0d AXI requests",
             serial_next, events_read, events_lost, words_seen, tx_next);
    finish_bench();
  end

endmodule
