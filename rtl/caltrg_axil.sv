// AXI4-Lite slave with the control registers and access to the four calibration tables.
// A request is performed at the edge that accepts it, and a register access loads its response
// at that edge, so the master sees it at the next one. A table access raises the lane's request
// for one edge, long enough for the lane's memory cycle and data capture, and the word read is
// collected at the edge after that.
module caltrg_axil
  import caltrg_pkg::*;
(
  input  logic             clock,
  input  logic             reset_early,
  input  logic             reset,

  // AXI4-Lite slave
  input  logic [12:0]      s_axil_awaddr_i,
  input  logic             s_axil_awvalid_i,
  output logic             s_axil_awready_o,
  input  logic [31:0]      s_axil_wdata_i,
  input  logic [3:0]       s_axil_wstrb_i,
  input  logic             s_axil_wvalid_i,
  output logic             s_axil_wready_o,
  output logic [1:0]       s_axil_bresp_o,
  output logic             s_axil_bvalid_o,
  input  logic             s_axil_bready_i,
  input  logic [12:0]      s_axil_araddr_i,
  input  logic             s_axil_arvalid_i,
  output logic             s_axil_arready_o,
  output logic [31:0]      s_axil_rdata_o,
  output logic [1:0]       s_axil_rresp_o,
  output logic             s_axil_rvalid_o,
  input  logic             s_axil_rready_i,

  // Registers
  output logic             run,
  output logic [11:0]      sat_level,
  output logic [23:0]      threshold_low,
  output logic [23:0]      threshold_high,
  output logic [19:0]      layer_threshold,
  output logic [15:0]      slope_limit,

  // Compute side status
  input  logic             halted,
  input  logic [31:0]      event_count,
  input  logic [31:0]      trigger_count,

  // Calibration tables
  output logic             table_pending,
  output logic [3:0]       table_req,
  output logic             table_write,
  output logic [7:0]       table_addr,
  output logic [31:0]      table_wdata,
  output logic [31:0]      table_wmask,
  input  logic [3:0][31:0] table_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // Handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;

  assign aw_take = s_axil_awvalid_i & s_axil_awready_o;
  assign w_take = s_axil_wvalid_i & s_axil_wready_o;
  assign ar_take = s_axil_arvalid_i & s_axil_arready_o;
  assign b_take = s_axil_bvalid_o & s_axil_bready_i;
  assign r_take = s_axil_rvalid_o & s_axil_rready_i;

  // Write address and data, either order
  logic        aw_held;
  logic [12:0] aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic [12:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;

  assign write_address = aw_take ? s_axil_awaddr_i : aw_address;
  assign write_data = w_take ? s_axil_wdata_i : w_data;
  assign write_strobe = w_take ? s_axil_wstrb_i : w_strobe;
  assign write_now = (aw_take | aw_held) & (w_take | w_held);

  always_ff @(posedge clock) begin
    if (aw_take) begin
      aw_address <= s_axil_awaddr_i;
    end
    if (w_take) begin
      w_data <= s_axil_wdata_i;
      w_strobe <= s_axil_wstrb_i;
    end
  end

  // Write decode
  logic write_ctrl;
  logic write_sat_level;
  logic write_threshold_low;
  logic write_threshold_high;
  logic write_layer_threshold;
  logic write_slope_limit;
  logic write_register;
  logic write_table_start;

  assign write_ctrl = write_now & (write_address[12:2] == ADDR_CTRL[12:2]);
  assign write_sat_level = write_now & (write_address[12:2] == ADDR_SAT_LEVEL[12:2]);
  assign write_threshold_low = write_now & (write_address[12:2] == ADDR_THRESHOLD_LOW[12:2]);
  assign write_threshold_high = write_now & (write_address[12:2] == ADDR_THRESHOLD_HIGH[12:2]);
  assign write_layer_threshold = write_now & (write_address[12:2] == ADDR_LAYER_THRESHOLD[12:2]);
  assign write_slope_limit = write_now & (write_address[12:2] == ADDR_SLOPE_LIMIT[12:2]);
  assign write_register = write_ctrl | write_sat_level | write_threshold_low | write_threshold_high | write_layer_threshold | write_slope_limit;
  assign write_table_start = write_now & write_address[12] & (write_address[9:8] != 2'b11) & halted;

  // Register values after this edge
  logic [31:0] write_merged;
  logic        run_next;
  logic [11:0] sat_level_next;
  logic [23:0] threshold_low_next;
  logic [23:0] threshold_high_next;
  logic [19:0] layer_threshold_next;
  logic [15:0] slope_limit_next;

  always_comb begin
    write_merged = 32'd0;
    if (write_ctrl) begin
      write_merged = merge_bytes({31'd0, run}, write_data, write_strobe);
    end
    if (write_sat_level) begin
      write_merged = merge_bytes({20'd0, sat_level}, write_data, write_strobe);
    end
    if (write_threshold_low) begin
      write_merged = merge_bytes({8'd0, threshold_low}, write_data, write_strobe);
    end
    if (write_threshold_high) begin
      write_merged = merge_bytes({8'd0, threshold_high}, write_data, write_strobe);
    end
    if (write_layer_threshold) begin
      write_merged = merge_bytes({12'd0, layer_threshold}, write_data, write_strobe);
    end
    if (write_slope_limit) begin
      write_merged = merge_bytes({16'd0, slope_limit}, write_data, write_strobe);
    end
  end

  assign run_next = write_ctrl ? write_merged[0] : run;
  assign sat_level_next = write_sat_level ? write_merged[11:0] : sat_level;
  assign threshold_low_next = write_threshold_low ? write_merged[23:0] : threshold_low;
  assign threshold_high_next = write_threshold_high ? write_merged[23:0] : threshold_high;
  assign layer_threshold_next = write_layer_threshold ? write_merged[19:0] : layer_threshold;
  assign slope_limit_next = write_slope_limit ? write_merged[15:0] : slope_limit;

  // RUN falls one edge ahead of the limits, so the compute side has stopped
  // admitting events before their values change.
  always_ff @(posedge clock) begin
    if (reset_early | reset) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sat_level <= SAT_LEVEL_RESET;
      threshold_low <= THRESHOLD_LOW_RESET;
      threshold_high <= THRESHOLD_HIGH_RESET;
      layer_threshold <= LAYER_THRESHOLD_RESET;
      slope_limit <= SLOPE_LIMIT_RESET;
    end else begin
      sat_level <= sat_level_next;
      threshold_low <= threshold_low_next;
      threshold_high <= threshold_high_next;
      layer_threshold <= layer_threshold_next;
      slope_limit <= slope_limit_next;
    end
  end

  // Read decode
  logic        read_listed;
  logic        read_table_ok;
  logic        read_now;
  logic [31:0] read_value;

  assign read_listed = s_axil_araddr_i[12:2] <= ADDR_TRIGGER_COUNT[12:2];
  assign read_table_ok = s_axil_araddr_i[12] & (s_axil_araddr_i[9:8] != 2'b11) & halted;
  assign read_now = ar_take & ~read_table_ok;

  // A read taken with a write sees the written value
  always_comb begin
    read_value = 32'd0;
    if (read_listed) begin
      case (s_axil_araddr_i[5:2])
        ADDR_CTRL[5:2]: read_value = {31'd0, run_next};
        ADDR_STATUS[5:2]: read_value = {31'd0, halted};
        ADDR_SAT_LEVEL[5:2]: read_value = {20'd0, sat_level_next};
        ADDR_THRESHOLD_LOW[5:2]: read_value = {8'd0, threshold_low_next};
        ADDR_THRESHOLD_HIGH[5:2]: read_value = {8'd0, threshold_high_next};
        ADDR_LAYER_THRESHOLD[5:2]: read_value = {12'd0, layer_threshold_next};
        ADDR_SLOPE_LIMIT[5:2]: read_value = {16'd0, slope_limit_next};
        ADDR_EVENT_COUNT[5:2]: read_value = event_count;
        ADDR_TRIGGER_COUNT[5:2]: read_value = trigger_count;
        default: read_value = 32'd0;
      endcase
    end
  end

  // Table access sequence
  // A table read taken with a table write goes to the memory first and takes
  // the written bytes when both name the same word, so that both still answer
  // within four edges. The write follows one edge after the read's request
  // falls, because the lane only serves a request that it has seen rise.
  logic       table_reset;
  logic       reset_late;
  logic       reset_later;
  logic       table_busy;
  logic       read_table_take;
  logic       write_table_now;
  logic       write_deferred;
  logic       write_deferred_next;
  logic       deferred_start;
  logic       read_merge;
  logic [3:0] read_collect;
  logic [3:0] read_collect_next;
  logic [3:0] table_req_next;

  assign table_busy = |table_req;
  assign read_table_take = ar_take & read_table_ok & ~reset_early;
  assign write_table_now = write_table_start & ~read_table_take;
  assign deferred_start = write_deferred & ~table_busy;

  always_comb begin
    table_req_next = 4'd0;
    if (read_table_take) begin
      table_req_next = 4'd1 << s_axil_araddr_i[11:10];
    end
    if (write_table_now | deferred_start) begin
      table_req_next = 4'd1 << write_address[11:10];
    end
    if (table_reset) begin
      table_req_next = 4'd0;
    end
  end

  assign read_collect_next = (table_busy & ~table_write & ~table_reset) ? table_req : 4'd0;
  assign write_deferred_next = ~table_reset & ~deferred_start & (write_deferred | (write_table_start & read_table_take));

  // A table write accepted before the reset still reaches its memory, also
  // one deferred behind a read. That write can start at the edge after the
  // readies are cleared, which in test mode is already the second edge in
  // reset, so the sequence is cleared only from the third.
  always_ff @(posedge clock) begin
    reset_late <= reset;
    reset_later <= reset_late;
  end

  assign table_reset = reset & reset_late & reset_later;

  // Pending outlasts the request by one edge, so admission stays closed until
  // the lane has seen the request fall.
  always_ff @(posedge clock) begin
    table_req <= table_req_next;
    read_collect <= read_collect_next;
    write_deferred <= write_deferred_next;
    table_pending <= (|table_req_next) | table_busy | (|read_collect_next) | write_deferred_next;
  end

  always_ff @(posedge clock) begin
    if (table_reset) begin
      table_write <= 1'b0;
    end else if (read_table_take) begin
      table_write <= 1'b0;
    end else if (write_table_now | deferred_start) begin
      table_write <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (read_table_take) begin
      table_addr <= s_axil_araddr_i[9:2];
      read_merge <= write_table_start & (s_axil_araddr_i[11:2] == write_address[11:2]);
    end else if (write_table_now | deferred_start) begin
      table_addr <= write_address[9:2];
    end
  end

  // The held write data stays put until the response is taken
  assign table_wdata = w_data;
  assign table_wmask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};

  logic [31:0] table_word;
  logic [31:0] table_read_data;

  always_comb begin
    table_word = 32'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_collect[lane]) begin
        table_word = table_rdata[lane];
      end
    end
  end

  assign table_read_data = read_merge ? merge_bytes(table_word, w_data, w_strobe) : table_word;

  // Held request state
  logic aw_held_next;
  logic w_held_next;

  assign aw_held_next = ~reset & ~write_now & (aw_held | aw_take);
  assign w_held_next = ~reset & ~write_now & (w_held | w_take);

  always_ff @(posedge clock) begin
    aw_held <= aw_held_next;
    w_held <= w_held_next;
  end

  // Responses
  logic bvalid_next;
  logic rvalid_next;

  assign bvalid_next = ~reset_early & ~reset & ((write_now & ~write_table_start) | (table_busy & table_write) | (s_axil_bvalid_o & ~b_take));
  assign rvalid_next = ~reset_early & ~reset & (read_now | (|read_collect) | (s_axil_rvalid_o & ~r_take));

  always_ff @(posedge clock) begin
    s_axil_bvalid_o <= bvalid_next;
    s_axil_rvalid_o <= rvalid_next;
  end

  always_ff @(posedge clock) begin
    if (reset_early | reset) begin
      s_axil_bresp_o <= RESP_OKAY;
    end else if (write_now & ~write_table_start) begin
      s_axil_bresp_o <= write_register ? RESP_OKAY : RESP_SLVERR;
    end else if (b_take) begin
      s_axil_bresp_o <= RESP_OKAY;
    end
  end

  always_ff @(posedge clock) begin
    if (reset_early | reset) begin
      s_axil_rresp_o <= RESP_OKAY;
      s_axil_rdata_o <= 32'd0;
    end else if (read_now) begin
      s_axil_rresp_o <= read_listed ? RESP_OKAY : RESP_SLVERR;
      s_axil_rdata_o <= read_value;
    end else if (|read_collect) begin
      s_axil_rresp_o <= RESP_OKAY;
      s_axil_rdata_o <= table_read_data;
    end else if (r_take) begin
      s_axil_rresp_o <= RESP_OKAY;
      s_axil_rdata_o <= 32'd0;
    end
  end

  // Ready for a new request once the previous one is answered. The readies
  // return at the last edge of reset, so the first edge after it can accept.
  logic idle_next;

  assign idle_next = ~(|table_req_next) & ~(|read_collect_next) & ~write_deferred_next & ~reset_early;

  always_ff @(posedge clock) begin
    s_axil_awready_o <= idle_next & ~aw_held_next & ~bvalid_next;
    s_axil_wready_o <= idle_next & ~w_held_next & ~bvalid_next;
    s_axil_arready_o <= idle_next & ~rvalid_next;
  end

endmodule
