`timescale 1ns/1ps

// Self-checking top-level testbench of CALTRG
module caltrg_tb;

  // Event shape, map and timing
  localparam int BEATS = 48;
  localparam int MAX_EVENTS = 64;
  localparam int TABLE_WORDS = 192;
  localparam int TABLE_ENTRIES = 768;
  localparam int CONFIG_WORDS = 5;
  localparam int ENERGY_LATENCY = 11;
  localparam int WORD_LATENCY = 53;
  localparam int BUFFER_EVENTS = 10;
  localparam int COMPUTE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 4;
  localparam int TABLE_ANSWER_MAX = 4;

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
  localparam int SLOTS = 1024;
  localparam int NEVER = 1 << 30;

  // HALTED and the counters are judged only once they have had this many clk edges to follow a change
  localparam int SETTLE_EDGES = 8;

  // Address decode kinds
  localparam int KIND_RW = 0;
  localparam int KIND_RO = 1;
  localparam int KIND_UNUSED = 2;
  localparam int KIND_TABLE = 3;
  localparam int KIND_TABLE_UNUSED = 4;

  // Read data rules
  localparam int DATA_EXACT = 0;
  localparam int DATA_ANY = 1;
  localparam int DATA_STATUS = 2;
  localparam int DATA_TABLE = 3;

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
  int          case_events;
  logic [31:0] case_count [0:0];
  logic [31:0] case_table [0:TABLE_ENTRIES-1];
  logic [31:0] case_config [0:MAX_EVENTS*CONFIG_WORDS-1];
  logic [191:0] case_beat [0:MAX_EVENTS*BEATS-1];
  logic [31:0] case_word [0:MAX_EVENTS-1];
  logic [31:0] case_readout [0:MAX_EVENTS*BEATS-1];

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

  // A ready loaded at the last edge in reset can only be used at the first edge out of it, so the
  // readys are held from the 2nd edge after the pin is sampled low to the 1st edge after it is
  // sampled high. Responses, rd_valid_o and the strobes stay 0 through the last edge in reset.
  // In test mode the pins act directly, from the edge that samples them low to the one before they
  // are sampled high
  bit compute_direct = 1'b0;
  bit axi_direct = 1'b0;

  function automatic bit compute_ready_held(input int edge_number);
    if (compute_direct) return edge_number >= compute_low_edge && edge_number < compute_high_edge;
    return edge_number >= compute_low_edge + 2 && edge_number <= compute_high_edge + 1;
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
  int          run_quiet_edge = 0;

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
  logic [31:0] table_other [0:TABLE_ENTRIES-1];
  bit          table_known [0:TABLE_ENTRIES-1];
  bit          table_unsure [0:TABLE_ENTRIES-1];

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
    if (address > ADDR_TRIGGER_COUNT) return KIND_UNUSED;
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

  // Events admitted, by serial number
  int serial_next = 0;
  int event_case [SERIALS];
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
  int counter_change_edge = 0;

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

  // HALTED as the bench expects it, from RUN, the events in flight and the compute reset
  bit halted_model = 1'b0;
  int halted_change_edge = 0;
  bit halted_after_reset = 1'b0;
  int table_pending = 0;
  int table_pending_edge = 0;

  // HALTED may already read 0 at the first edge in compute reset, so an access taken around that
  // edge may get either answer. The end of a compute reset leaves the pipeline empty, so there
  // HALTED must follow within one edge instead of the usual settling time.
  function automatic int halted_judge();
    if (clk_edge >= compute_low_edge + 2 && clk_edge <= compute_low_edge + 4) return -1;
    if (halted_after_reset && clk_edge >= halted_change_edge + 2) return int'(halted_model);
    if (clk_edge - halted_change_edge > SETTLE_EDGES) return int'(halted_model);
    return -1;
  endfunction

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
  logic [31:0] tx_expect_other [SLOTS];
  bit          tx_expect_known [SLOTS];
  bit          tx_expect_unsure [SLOTS];
  logic [31:0] tx_new_value [SLOTS];
  bit          tx_table_counted [SLOTS];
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

  // Case loading
  // A missing or short file leaves the sentinel in place
  localparam logic [31:0] SENTINEL = 32'hDEAD_0BAD;

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name, "/"};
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
    energy_queue.push_back(item);
    word_queue.push_back(item);
    window_end_ns = $realtime;
  endfunction

  function automatic void front_end_edge();
    fe_taken = fe_valid_i && prev_fe_ready;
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
  function automatic void readout_edge();
    int serial;
    int index;
    logic [31:0] expected;
    rd_taken = rd_ready_i && prev_rd_valid;
    if (!rd_taken) return;

    // No word may leave while the compute logic is in reset
    if (compute_in_reset(clk_edge)) begin
      fail($sformatf("readout word 0x%08h taken at a clk edge in compute reset", prev_rd_data));
      return;
    end

    // Words of the event that the reset cuts, taken before the reset acts
    if (clk_edge > compute_low_edge && clk_edge < compute_low_edge + 3) return;
    if (readout_queue.size() == 0) begin
      fail($sformatf("readout word 0x%08h taken with no event expected", prev_rd_data));
      return;
    end
    serial = readout_queue[0];
    index = event_case[serial % SERIALS];
    expected = case_readout[index * BEATS + readout_pos];
    if (prev_rd_data !== expected) begin
      fail($sformatf("event %0d (case event %0d) readout word %0d: expected 0x%08h, seen 0x%08h",
                     serial, index, readout_pos, expected, prev_rd_data));
    end
    if (prev_rd_last !== (readout_pos == BEATS - 1)) begin
      fail($sformatf("event %0d (case event %0d) readout word %0d: rd_last_o %b", serial, index,
                     readout_pos, prev_rd_last));
    end
    readout_pos++;
    if (readout_pos == BEATS) begin
      void'(readout_queue.pop_front());
      readout_pos = 0;
      events_read++;
    end
  endfunction

  // Trigger outputs at an edge
  function automatic void trigger_edge();
    expectation_t item;
    int latency;
    if (clk_edge == counter_clear_edge) begin
      event_counter = 0;
      trigger_counter = 0;
      counter_change_edge = clk_edge;
    end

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
      counter_change_edge = clk_edge;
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
    if (fe_beat != 0) begin
      events_lost++;
      fe_beat = 0;
    end
    kept.delete();
    foreach (energy_queue[i]) begin
      if (energy_queue[i].last_edge + ENERGY_LATENCY <= clk_edge + 2) kept.push_back(energy_queue[i]);
    end
    energy_queue = kept;
    kept.delete();
    foreach (word_queue[i]) begin
      if (word_queue[i].last_edge + WORD_LATENCY <= clk_edge + 2) kept.push_back(word_queue[i]);
      else events_lost++;
    end
    word_queue = kept;
    readout_queue.delete();
    readout_pos = 0;
    counter_clear_edge = clk_edge + 3;
  endfunction

  // Register and table model at the edge where a request is performed
  function automatic void perform_write(input int id);
    int slot;
    int kind;
    int index;
    int judged;
    logic [31:0] merged;
    slot = id % SLOTS;
    tx_state[slot] = TX_PERFORMED;
    tx_perform_edge[slot] = axi_edge;
    tx_perform_clk[slot] = clk_edge;
    kind = decode(tx_addr[slot], index);
    tx_kind[slot] = kind;
    tx_index[slot] = index;
    tx_table_counted[slot] = 1'b0;
    case (kind)
      KIND_RW: begin
        merged = byte_merge(reg_value[index], tx_data[slot], tx_strb[slot]) & reg_mask[index];
        if (index == 0 && merged[0] != reg_value[0][0]) run_quiet_edge = clk_edge + 4;
        reg_value[index] = merged;
        tx_expect_resp[slot] = int'(OKAY);
      end
      KIND_TABLE: begin
        judged = halted_judge();
        merged = byte_merge(table_value[index], tx_data[slot], tx_strb[slot]);
        tx_new_value[slot] = merged;
        if (judged == 1) begin
          tx_expect_resp[slot] = int'(OKAY);
          table_value[index] = merged;
          table_known[index] = table_known[index] || tx_strb[slot] == 4'hF;
          table_unsure[index] = 1'b0;
          tx_table_counted[slot] = 1'b1;
          table_pending++;
          table_pending_edge = clk_edge;
        end else if (judged == 0) begin
          tx_expect_resp[slot] = int'(SLVERR);
        end else begin
          tx_expect_resp[slot] = -1;
          if (table_known[index] && !table_unsure[index]) begin
            table_other[index] = merged;
            table_unsure[index] = 1'b1;
          end else begin
            table_known[index] = 1'b0;
            table_unsure[index] = 1'b0;
          end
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
    int judged;
    slot = id % SLOTS;
    tx_state[slot] = TX_PERFORMED;
    tx_perform_edge[slot] = axi_edge;
    tx_perform_clk[slot] = clk_edge;
    kind = decode(tx_addr[slot], index);
    tx_kind[slot] = kind;
    tx_index[slot] = index;
    tx_table_counted[slot] = 1'b0;
    tx_expect_data[slot] = '0;
    tx_data_rule[slot] = DATA_EXACT;
    tx_expect_resp[slot] = int'(OKAY);
    case (kind)
      KIND_RW: tx_expect_data[slot] = reg_value[index];
      KIND_RO: begin
        if (index == 1) begin
          judged = halted_judge();
          if (judged < 0) tx_data_rule[slot] = DATA_STATUS;
          else tx_expect_data[slot] = 32'(judged);
        end else if (clk_edge - counter_change_edge <= SETTLE_EDGES || compute_reset_near(clk_edge)) begin
          tx_data_rule[slot] = DATA_ANY;
        end else begin
          tx_expect_data[slot] = (index == 7) ? 32'(event_counter) : 32'(trigger_counter);
        end
      end
      KIND_TABLE: begin
        judged = halted_judge();
        tx_data_rule[slot] = DATA_TABLE;
        tx_expect_data[slot] = table_value[index];
        tx_expect_other[slot] = table_other[index];
        tx_expect_known[slot] = table_known[index];
        tx_expect_unsure[slot] = table_unsure[index];
        if (judged == 1) begin
          tx_table_counted[slot] = 1'b1;
          table_pending++;
          table_pending_edge = clk_edge;
        end else if (judged == 0) begin
          tx_expect_resp[slot] = int'(SLVERR);
        end else begin
          tx_expect_resp[slot] = -1;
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
    slot = id % SLOTS;
    return $sformatf("%s %0d at 0x%04h%s%s", tx_write[slot] ? "write" : "read", id, tx_addr[slot],
                     tx_write[slot] ? $sformatf(" data 0x%08h strobes %b", tx_data[slot], tx_strb[slot]) : "",
                     tx_perform_edge[slot] >= 0 ? $sformatf(" (taken at clk edge %0d)", tx_perform_clk[slot]) : "");
  endfunction

  function automatic void write_response(input int id, input logic [1:0] resp);
    int slot;
    int index;
    slot = id % SLOTS;
    tx_state[slot] = TX_DONE;
    tx_response_edge[slot] = axi_edge;
    if (resp != OKAY && resp != SLVERR) fail($sformatf("%s: bresp %b", describe(id), resp));
    if (tx_expect_resp[slot] >= 0 && resp != 2'(tx_expect_resp[slot])) begin
      fail($sformatf("%s: expected bresp %b, seen %b; %s", describe(id), 2'(tx_expect_resp[slot]), resp, reset_context()));
    end
    if (tx_kind[slot] == KIND_TABLE && tx_expect_resp[slot] < 0) begin
      index = tx_index[slot];
      if (table_unsure[index] && table_other[index] == tx_new_value[slot]) begin
        if (resp == OKAY) table_value[index] = table_other[index];
        table_unsure[index] = 1'b0;
      end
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
        table_unsure[index] = 1'b0;
      end
    end else if (tx_expect_unsure[slot]) begin
      if (data != tx_expect_data[slot] && data != tx_expect_other[slot]) begin
        fail($sformatf("%s: table word is 0x%08h, expected 0x%08h or 0x%08h", describe(id), data,
                       tx_expect_data[slot], tx_expect_other[slot]));
      end else if (table_unsure[index] && table_other[index] == tx_expect_other[slot]) begin
        table_value[index] = data;
        table_unsure[index] = 1'b0;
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
    if (tx_expect_resp[slot] >= 0 && resp != 2'(tx_expect_resp[slot])) begin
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
      DATA_STATUS: if (data[31:1] != 0) fail($sformatf("%s: STATUS reads 0x%08h", describe(id), data));
      DATA_TABLE: check_table_data(id, data);
      default: ;
    endcase
  endfunction

  // A response appears: it must belong to the oldest request performed and come in time. The latency
  // counts to the first edge at which the master sees it.
  function automatic void response_shown(input int id, input bit is_write);
    int slot;
    int latency;
    slot = id % SLOTS;
    latency = axi_edge + 1 - tx_perform_edge[slot];
    if (tx_kind[slot] == KIND_TABLE || tx_kind[slot] == KIND_TABLE_UNUSED) begin
      if (latency < 1 || latency > TABLE_ANSWER_MAX) begin
        fail($sformatf("%s: answered at the %0d. axi_clk edge after it was %s", describe(id), latency,
                       is_write ? "complete" : "taken"));
      end
    end else if (latency != 1) begin
      fail($sformatf("%s: register access answered at the %0d. axi_clk edge after it was %s", describe(id), latency,
                     is_write ? "complete" : "taken"));
    end
    if (tx_table_counted[slot]) begin
      tx_table_counted[slot] = 1'b0;
      table_pending--;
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
      if (tx_state[list[i] % SLOTS] == TX_QUEUED) tx_state[list[i] % SLOTS] = TX_DROPPED;
    end
    list = {b_queue, r_queue, b_shown, r_shown};
    foreach (list[i]) begin
      tx_state[list[i] % SLOTS] = TX_LOST;
      if (tx_table_counted[list[i] % SLOTS]) begin
        tx_table_counted[list[i] % SLOTS] = 1'b0;
        table_pending--;
      end
    end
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
    if (checks_on && s_axil_bvalid_o === 1'b1 && (!prev_bvalid || b_taken) && !axi_reset_near(axi_edge)) begin
      if (b_queue.size() == 0) begin
        fail("bvalid_o rose with no complete write waiting for a response");
      end else begin
        id = b_queue.pop_front();
        response_shown(id, 1'b1);
        b_shown.push_back(id);
      end
    end
    if (checks_on && s_axil_rvalid_o === 1'b1 && (!prev_rvalid || r_taken) && !axi_reset_near(axi_edge)) begin
      if (r_queue.size() == 0) begin
        fail("rvalid_o rose with no read waiting for data");
      end else begin
        id = r_queue.pop_front();
        response_shown(id, 1'b0);
        r_shown.push_back(id);
      end
    end

    // Responses held until taken
    if (checks_on && !axi_reset_near(axi_edge)) begin
      if (prev_bvalid && !b_taken) begin
        if (s_axil_bvalid_o !== 1'b1) fail("bvalid_o fell before the response was taken");
        else if (s_axil_bresp_o !== prev_bresp) fail("bresp_o changed while waiting");
      end
      if (prev_rvalid && !r_taken) begin
        if (s_axil_rvalid_o !== 1'b1) fail("rvalid_o fell before the data were taken");
        else if (s_axil_rresp_o !== prev_rresp || s_axil_rdata_o !== prev_rdata) fail("rresp_o or rdata_o changed while waiting");
      end
    end

    // AXI reset: the master drops everything. RUN clears one axi_clk edge before the other registers,
    // so fe_ready_o must be 0 at a boundary by the edge where the thresholds change.
    if (axi_reset_began) drop_transactions();
    if (axi_ports_held(axi_edge) && reg_value[0] != 0) begin
      reg_value[0] = 0;
      run_quiet_edge = clk_edge + 2;
    end
    if (axi_in_reset(axi_edge)) begin
      for (int i = 2; i <= 6; i++) reg_value[i] = reg_reset[i];
    end
  endfunction

  function automatic void halted_update();
    bit halted;
    halted = !run_bit() && fe_beat == 0 && word_queue.size() == 0 && !compute_in_reset(clk_edge);
    if (halted != halted_model) begin
      halted_model = halted;
      halted_change_edge = clk_edge;
      halted_after_reset = halted && compute_in_reset(clk_edge - 1);
    end
  endfunction

  function automatic bit buffer_full();
    int held;
    held = readout_queue.size();
    if (held > 0 && readout_pos >= BEATS - 4) held--;
    return held >= BUFFER_EVENTS;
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

    if (compute_ready_held(clk_edge) && fe_ready_o !== 1'b0) fail("fe_ready_o high while the compute reset holds it");
    if (compute_in_reset(clk_edge) && (rd_valid_o !== 1'b0 || trig_energy_valid_o !== 1'b0 || trig_word_valid_o !== 1'b0)) begin
      fail("rd_valid_o or a trigger strobe high in compute reset");
    end

    if (!compute_reset_near(clk_edge) && prev_rd_valid && !rd_taken) begin
      if (rd_valid_o !== 1'b1) fail("rd_valid_o fell before the word was taken");
      else if (rd_data_o !== prev_rd_data || rd_last_o !== prev_rd_last) fail("rd_data_o or rd_last_o changed while waiting");
    end

    if (!compute_reset_near(clk_edge)) begin
      if (fe_beat != 0 && fe_ready_o !== 1'b1) begin
        fail($sformatf("fe_ready_o low inside an event (beat %0d of event %0d next)", fe_beat, fe_serial));
      end
      if (fe_beat == 0 && fe_ready_o === 1'b1) begin
        if (!run_bit() && clk_edge >= run_quiet_edge) fail("fe_ready_o high at an event boundary with RUN at 0");
        if (buffer_full()) begin
          fail($sformatf("fe_ready_o high at an event boundary with %0d events unread in the buffer",
                         readout_queue.size()));
        end
        if (table_pending > 0 && clk_edge > table_pending_edge) begin
          fail($sformatf("fe_ready_o high at an event boundary during a table access (%0d pending, taken at clk edge %0d)",
                         table_pending, table_pending_edge));
        end
      end
    end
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
    if (!rst_ni) begin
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

  function automatic void axi_drive();
    if (!axi_rst_ni) begin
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

    s_axil_bready_i = bready_mode == 0 ? 1'b1 : chance(50);
    s_axil_rready_i = rready_mode == 0 ? 1'b1 : chance(50);
  endfunction

  // One falling clk edge: account for the rising edge before it, check, then drive the next inputs
  always @(negedge clk_i) begin
    clk_edge++;
    axi_tick = axi_clk_i;
    if (axi_tick) axi_edge++;
    sample_resets();

    front_end_edge();
    readout_edge();
    trigger_edge();
    if (axi_tick) axi_edge_update();
    if (compute_reset_began) compute_reset_effects();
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

  // Sequencing helpers
  task automatic ticks(input int count);
    repeat (count) @(tick);
  endtask

  task automatic give_up(input string message);
    fail({"timeout: ", message});
    finish_bench();
  endtask

  task automatic write_start(input logic [12:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input int delay_address, input int delay_data, output int id);
    int slot;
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
    tx_table_counted[slot] = 1'b0;
    tx_previous[slot] = last_write_id;
    last_write_id = id;
    aw_queue.push_back(id);
    w_queue.push_back(id);
  endtask

  task automatic read_start(input logic [12:0] address, input int delay, output int id);
    int slot;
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
    tx_table_counted[slot] = 1'b0;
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

  task automatic wait_halted();
    int start;
    start = clk_edge;
    while (halted_judge() != 1) begin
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
      if (!table_known[i] || table_unsure[i] || table_value[i] != case_table[i]) begin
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
    readout_hold = 1'b0;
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
    int entry;
    int field;
    logic [12:0] address;
    logic [12:0] unused_addresses [$];

    // Reset values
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
    write_word(ADDR_CTRL, 32'h1);
    ticks(2 * SETTLE_EDGES + 4);
    read_check(ADDR_STATUS);
    for (int i = 0; i < 6; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_word(table_address(entry), random_word());
      read_check(table_address(entry));
    end
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    read_check(ADDR_STATUS);
    for (int i = 0; i < TABLE_ENTRIES; i++) begin
      if (table_known[i]) read_check(table_address(i));
    end

    // Write and read taken together: the write goes first
    for (int i = 0; i < 8; i++) begin
      bready_mode = i % 2;
      rready_mode = i % 2;
      if (i < 4) address = 13'(4 * random_range(2, 6));
      else address = table_address(random_below(TABLE_ENTRIES));
      write_start(address, random_word(), 4'hF, 0, 0, id_write);
      read_start(address, 0, id_read);
      wait_done(id_write, 400);
      wait_done(id_read, 400);
      if (tx_perform_edge[id_read % SLOTS] != tx_perform_edge[id_write % SLOTS]) begin
        note($sformatf("write and read to 0x%04h were taken on different edges (%0d, %0d)", address,
                       tx_perform_edge[id_write % SLOTS], tx_perform_edge[id_read % SLOTS]));
      end
      idle_bus(1, 3);
    end
    bready_mode = 1;
    rready_mode = 1;

    // Counters after events, with the bus idle
    load_tables();
    events.delete();
    for (int i = 0; i < 6; i++) events.push_back(i % case_events);
    axi_delay_max = 2;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);
    ticks(200);
    read_check(ADDR_EVENT_COUNT);
    read_check(ADDR_TRIGGER_COUNT);
    read_check(ADDR_STATUS);
    if (event_counter != 6) fail($sformatf("bench counted %0d trigger words, expected 6", event_counter));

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
  endtask

  task automatic run_tables();
    int events [$];
    int id_write;
    int id_read;
    int id_table;
    int entry;
    int lane;
    load_tables();
    read_tables();

    // Events on the loaded tables, with table accesses while they run
    events.delete();
    for (int i = 0; i < 8; i++) events.push_back(i % case_events);
    start_stream(events, 1'b0);
    while (admitted_in_stream < 2) @(tick);
    for (int i = 0; i < 6; i++) begin
      entry = random_below(TABLE_ENTRIES);
      write_word(table_address(entry), ~case_table[entry]);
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
      if (i % 3 == 2) begin
        write_start(ADDR_CTRL, 32'h1, 4'hF, 0, 0, id_write);
        write_start(table_address(entry), case_table[entry], 4'hF, 0, 0, id_table);
        wait_done(id_table, 400);
      end else begin
        write_start(ADDR_CTRL, 32'h1, 4'hF, 0, 0, id_write);
        read_start(table_address(entry), 0, id_read);
        wait_done(id_write, 400);
        wait_done(id_read, 400);
        if (tx_perform_edge[id_read % SLOTS] != tx_perform_edge[id_write % SLOTS]) begin
          note($sformatf("RUN write and table read taken on different edges (%0d, %0d)",
                         tx_perform_edge[id_write % SLOTS], tx_perform_edge[id_read % SLOTS]));
        end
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
  task automatic write_under_reset(input int which, input bit to_table, input int offset);
    int id;
    int entry;
    logic [12:0] address;
    logic [31:0] data;
    if (to_table) begin
      entry = random_below(TABLE_ENTRIES);
      address = table_address(entry);
    end else begin
      address = 13'(4 * random_range(2, 6));
    end
    data = random_word();
    if (offset < 0) begin
      if (which == 0) rst_ni = 1'b0;
      else axi_rst_ni = 1'b0;
      ticks(-offset);
      write_start(address, data, 4'hF, 0, 0, id);
      ticks(which == 0 ? COMPUTE_RESET_MIN + offset : 2 * AXI_RESET_MIN + offset);
      rst_ni = 1'b1;
      axi_rst_ni = 1'b1;
    end else begin
      write_start(address, data, 4'hF, 0, 0, id);
      ticks(offset);
      if (which == 0) pulse_compute_reset(COMPUTE_RESET_MIN + random_below(3));
      else pulse_axi_reset(AXI_RESET_MIN + random_below(2));
    end
    wait_out_of_reset();
    while (tx_state[id % SLOTS] == TX_QUEUED || tx_state[id % SLOTS] == TX_PERFORMED) @(tick);
    ticks(2 * SETTLE_EDGES);
    read_check(address);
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
    load_tables();
    axi_delay_max = 0;
    bready_mode = 0;
    rready_mode = 0;
    for (int which = 0; which < 2; which++) begin
      for (int to_table = 1; to_table >= 0; to_table--) begin
        measure_access(1'b1, to_table[0], length);
        for (int offset = -6; offset <= length + 2; offset++) begin
          write_under_reset(which, to_table[0], offset);
        end
      end
    end
    read_tables();
    restore_tables();
    read_tables();

    all_events(events);
    if (events.size() > 8) events = events[0:7];
    start_stream(events, 1'b1);
    finish_stream(400 * events.size() + 4000);
  endtask

  task automatic run_config();
    int events [$];
    load_tables();
    all_events(events);
    axi_delay_max = 2;
    bready_mode = 1;
    writer_delay_max = 24;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);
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
    if (offering && fe_stall_percent == 0 && fe_gap_percent == 0 && admitted_in_stream == admitted) begin
      fail("no event admitted in the first cycles after the compute reset ended");
    end
    wait_done(id, 400);
  endtask

  task automatic run_reset_compute();
    int events [$];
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
  endtask

  // AXI reset: the first access after it reads CTRL, which must be 0
  task automatic axi_reset_then_check(input int axi_cycles);
    int id;
    writer_pause = 1'b1;
    pulse_axi_reset(axi_cycles);
    read_start(ADDR_CTRL, 0, id);
    wait_done(id, 400);
    wait_out_of_reset();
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
    if (table_read) begin
      address = table_address(random_below(TABLE_ENTRIES));
      read_start(address, 0, id);
    end else begin
      address = 13'(4 * random_range(2, 6));
      write_start(address, random_word(), 4'hF, 0, 0, id);
    end
    ticks(offset);
    pulse_reset(which);
    wait_out_of_reset();
    while (tx_state[id % SLOTS] == TX_QUEUED || tx_state[id % SLOTS] == TX_PERFORMED) @(tick);
    ticks(2 * SETTLE_EDGES);
    read_check(address);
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
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int which = 0; which < 3; which++) transfer_under_reset(which, 1'b1, offset);
    end
    measure_access(1'b1, 1'b0, length);
    for (int offset = 0; offset <= length + 2; offset++) begin
      for (int which = 0; which < 3; which++) transfer_under_reset(which, 1'b0, offset);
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
      ticks(2 * SETTLE_EDGES);
      read_check(ADDR_EVENT_COUNT);
    end
    writer_on = 1'b0;
    write_word(ADDR_CTRL, 32'h0);
    wait_halted();
    test_mode_i = 1'b0;
    ticks(4);
    read_tables();
  endtask

  task automatic run_corners();
    int events [$];
    load_tables();
    all_events(events);
    axi_delay_max = 1;
    start_stream(events, 1'b0);
    finish_stream(400 * events.size() + 4000);
  endtask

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
      table_unsure[i] = 1'b0;
      table_value[i] = '0;
      table_other[i] = '0;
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
