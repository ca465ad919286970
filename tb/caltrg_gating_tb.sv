`timescale 1ns/1ps

// The bench with checks on the clock-gate enables and the calibration SRAM strobes
module caltrg_gating_tb;

  caltrg_tb bench ();

  // The enables and strobes have no port, so they are read through the hierarchy. The sign-off
  // bench may not reach inside the design, and its mutant runs simulate a flattened copy in which
  // these names are gone, so these checks run in their own top on the RTL.
  localparam int LANES = 4;
  localparam int DRAIN_EDGES = 80;
  localparam int READOUT_QUIET_EDGES = 8;
  localparam int AXI_QUIET_EDGES = 12;
  localparam int RESET_QUIET_EDGES = 8;
  localparam int TABLE_CYCLE_EDGE = 1;
  localparam int DEFERRED_WRITE_EDGE = 5;
  localparam int TABLE_WORDS = 192;
  localparam int NEVER = -1000;

  // Gate enables and SRAM strobes
  logic [LANES-1:0] sram_gate_enable;
  logic [LANES-1:0] sram_enable;
  logic [LANES-1:0] sram_write;
  logic [LANES-1:0] sram_read;
  logic [8:0]       compute_gate_enable;

  assign sram_gate_enable[0] = bench.dut.sram_gates[0].sram_gate.enable;
  assign sram_gate_enable[1] = bench.dut.sram_gates[1].sram_gate.enable;
  assign sram_gate_enable[2] = bench.dut.sram_gates[2].sram_gate.enable;
  assign sram_gate_enable[3] = bench.dut.sram_gates[3].sram_gate.enable;

  assign compute_gate_enable = {bench.dut.input_gate.enable, bench.dut.lane_gate.enable, sram_gate_enable,
                                bench.dut.reader_gate.enable, bench.dut.fit_gate.enable,
                                bench.dut.readout_gate.enable};

  // Strobes at the wrapper of each calibration SRAM
  assign sram_enable[0] = bench.dut.lanes[0].lane_unit.table_memory.enable;
  assign sram_enable[1] = bench.dut.lanes[1].lane_unit.table_memory.enable;
  assign sram_enable[2] = bench.dut.lanes[2].lane_unit.table_memory.enable;
  assign sram_enable[3] = bench.dut.lanes[3].lane_unit.table_memory.enable;
  assign sram_write[0] = bench.dut.lanes[0].lane_unit.table_memory.write;
  assign sram_write[1] = bench.dut.lanes[1].lane_unit.table_memory.write;
  assign sram_write[2] = bench.dut.lanes[2].lane_unit.table_memory.write;
  assign sram_write[3] = bench.dut.lanes[3].lane_unit.table_memory.write;
  assign sram_read[0] = bench.dut.lanes[0].lane_unit.table_memory.read;
  assign sram_read[1] = bench.dut.lanes[1].lane_unit.table_memory.read;
  assign sram_read[2] = bench.dut.lanes[2].lane_unit.table_memory.read;
  assign sram_read[3] = bench.dut.lanes[3].lane_unit.table_memory.read;

  // Port history, in clk edges
  int edge_number = 0;
  int last_beat = NEVER;
  int last_readout = NEVER;
  int last_compute_reset = NEVER;
  int last_axi_activity = NEVER;
  bit beat_before = 1'b0;
  int beat_count = 0;
  bit centroid_before = 1'b0;

  // Table requests as the ports show them, one write and one read at a time
  typedef struct {
    bit valid;
    bit to_table;
    bit lost;
    int lane;
    int taken_edge;
    int cycle_edge;
    int strobes;
  } request_t;

  request_t write_request = '{default: 0};
  request_t read_request = '{default: 0};
  bit       aw_held = 1'b0;
  logic [12:0] aw_address = '0;
  bit       w_held = 1'b0;
  bit [1:0] axi_pin_low = 2'b00;

  function automatic request_t new_request(input logic [12:0] address);
    request_t request;
    request.valid = 1'b1;
    request.to_table = address[12] && int'(address[9:2]) < TABLE_WORDS;
    request.lost = 1'b0;
    request.lane = int'(address[11:10]);
    request.taken_edge = edge_number;
    request.cycle_edge = edge_number + TABLE_CYCLE_EDGE;
    request.strobes = 0;
    return request;
  endfunction

  function automatic void check_answer(input request_t request, input logic [1:0] resp, input string kind);
    if (!request.valid || !request.to_table || request.lost) return;
    if (resp == 2'b00 && request.strobes != 1) begin
      bench.fail($sformatf("table %s on lane %0d answered OKAY after %0d SRAM cycles", kind, request.lane, request.strobes));
    end
    if (resp != 2'b00 && request.strobes != 0) begin
      bench.fail($sformatf("table %s on lane %0d answered SLVERR after %0d SRAM cycles", kind, request.lane, request.strobes));
    end
  endfunction

  // A strobe without a beat must be the one memory cycle of a table request on its lane, at its own edge
  function automatic bit take_strobe(inout request_t request, input int lane);
    if (!request.valid || !request.to_table || request.lane != lane || request.strobes != 0) return 1'b0;
    if (edge_number != request.cycle_edge) return 1'b0;
    request.strobes++;
    return 1'b1;
  endfunction

  function automatic string due_note(input request_t request, input int lane);
    int offset;
    if (!request.valid || !request.to_table || request.lane != lane || request.strobes != 0) return "";
    offset = request.cycle_edge - edge_number;
    if (offset < 0) return $sformatf(" (the one on it was due at this edge minus %0d)", -offset);
    return $sformatf(" (the one on it is due at this edge plus %0d)", offset);
  endfunction

  function automatic void check_strobes(input bit near_reset);
    bit matched;
    for (int lane = 0; lane < LANES; lane++) begin
      if (sram_write[lane] && sram_read[lane]) begin
        bench.fail($sformatf("SRAM %0d read strobe high with its write strobe", lane));
      end
      if ((sram_write[lane] || sram_read[lane]) && !sram_enable[lane]) begin
        bench.fail($sformatf("SRAM %0d read or write strobe high without its enable", lane));
      end

      if (beat_before && !near_reset) begin
        if (!sram_enable[lane] || !sram_read[lane] || sram_write[lane]) begin
          bench.fail($sformatf("SRAM %0d not read in the cycle after a beat (enable %b, write %b, read %b)", lane,
                               sram_enable[lane], sram_write[lane], sram_read[lane]));
        end
      end else if (sram_enable[lane]) begin
        matched = 1'b0;
        if (sram_write[lane] && !sram_read[lane]) matched = take_strobe(write_request, lane);
        if (sram_read[lane] && !sram_write[lane]) matched = take_strobe(read_request, lane);
        if (!matched && !near_reset && sram_write[lane]) begin
          bench.fail($sformatf("SRAM %0d enabled (write %b, read %b) with no beat and no table write due at this edge%s",
                               lane, sram_write[lane], sram_read[lane], due_note(write_request, lane)));
        end
        if (!matched && !near_reset && !sram_write[lane]) begin
          bench.fail($sformatf("SRAM %0d enabled (write %b, read %b) with no beat and no table read due at this edge%s",
                               lane, sram_write[lane], sram_read[lane], due_note(read_request, lane)));
        end
      end
    end
  endfunction

  function automatic bit axi_active();
    return !bench.axi_rst_ni || bench.s_axil_awvalid_i || bench.s_axil_wvalid_i || bench.s_axil_arvalid_i ||
           bench.s_axil_bvalid_o || bench.s_axil_rvalid_o;
  endfunction

  // AXI side, before a shared edge
  function automatic void track_requests();
    bit read_refused;

    if (bench.checks_on && !axi_active() && edge_number - last_axi_activity > AXI_QUIET_EDGES &&
        bench.dut.axi_gate.enable) begin
      bench.fail("AXI clock-gate enable high with no request, response or reset for six axi_clk edges");
    end

    if (bench.s_axil_bvalid_o && bench.s_axil_bready_i) begin
      check_answer(write_request, bench.s_axil_bresp_o, "write");
      write_request.valid = 1'b0;
    end
    if (bench.s_axil_rvalid_o && bench.s_axil_rready_i) begin
      check_answer(read_request, bench.s_axil_rresp_o, "read");
      read_request.valid = 1'b0;
    end

    if (bench.s_axil_awvalid_i && bench.s_axil_awready_o) begin
      aw_held = 1'b1;
      aw_address = bench.s_axil_awaddr_i;
    end
    if (bench.s_axil_wvalid_i && bench.s_axil_wready_o) w_held = 1'b1;
    if (aw_held && w_held) begin
      write_request = new_request(aw_address);
      aw_held = 1'b0;
      w_held = 1'b0;
    end

    // A read taken at the edge that clears the readies has no effect, and a write beside it is not deferred.
    // That edge is the 2nd after the pin is sampled low, or the first in test mode.
    if (bench.s_axil_arvalid_i && bench.s_axil_arready_o) begin
      read_request = new_request(bench.s_axil_araddr_i);
      read_refused = bench.test_mode_i ? !bench.axi_rst_ni : axi_pin_low[1];
      if (read_refused) read_request.to_table = 1'b0;
      if (read_request.to_table && write_request.valid && write_request.to_table &&
          write_request.taken_edge == edge_number) begin
        write_request.cycle_edge = edge_number + DEFERRED_WRITE_EDGE;
      end
    end

    // An AXI reset loses the responses, while a table access already taken may still reach its memory. A
    // half-taken write is dropped only at the edge that clears the readies, since its other half can still
    // complete it at the 1st or 2nd edge after the pin is sampled low.
    if (!bench.axi_rst_ni) begin
      write_request.lost = 1'b1;
      read_request.lost = 1'b1;
    end
    if (bench.test_mode_i ? !bench.axi_rst_ni : axi_pin_low[1]) begin
      aw_held = 1'b0;
      w_held = 1'b0;
    end
    axi_pin_low = {axi_pin_low[0], !bench.axi_rst_ni};
  endfunction

  // Word spacing on the reader clock
  // The trigger unit's proofs assume that fit_valid, out of compute reset, comes exactly 42 reader
  // edges after the last tower_valid, so the held fields always see the same number of edges.
  localparam int WORD_SPACING = 42;
  int reader_edge = 0;
  int tower_reader_edge = NEVER;
  int tower_clk_edge = NEVER;

  always @(posedge bench.dut.reader_clock) begin
    reader_edge++;
    if (bench.dut.fit_valid && !bench.dut.compute_reset && reader_edge - tower_reader_edge != WORD_SPACING) begin
      bench.fail($sformatf("fit_valid %0d reader edges (%0d clk edges) after the last tower_valid, not %0d",
                           reader_edge - tower_reader_edge, bench.clk_edge - tower_clk_edge, WORD_SPACING));
    end
    if (bench.dut.tower_valid) begin
      tower_reader_edge = reader_edge;
      tower_clk_edge = bench.clk_edge;
    end
  end

  // Lane clock around a compute reset
  // Lane 3's table_valid is left at its reset value until the next lane edge, so after an edge in
  // reset the gate must stay shut until a beat or another reset comes, and compute_reset_early
  // alone must be followed by compute_reset.
  bit lane_reset_before;
  bit lane_early_before;

  always @(posedge bench.dut.lane_clock) begin
    if (bench.checks_on && lane_reset_before &&
        !(bench.dut.compute_reset || bench.dut.compute_reset_early || bench.dut.beat_valid)) begin
      bench.fail("lane clock ran after a compute reset with no beat and no reset");
    end
    if (bench.checks_on && lane_early_before && !bench.dut.compute_reset) begin
      bench.fail("lane clock edge after compute_reset_early alone did not see compute_reset");
    end
    lane_reset_before = bench.dut.compute_reset;
    lane_early_before = bench.dut.compute_reset_early && !bench.dut.compute_reset;
  end

  // Both sides in one process, so that a request and its memory cycle are counted in one order at a shared edge
  always @(posedge bench.clk_i) begin
    bit near_reset;
    bit beat_now;
    edge_number++;
    beat_now = bench.fe_valid_i && bench.fe_ready_o;
    near_reset = edge_number - last_compute_reset <= RESET_QUIET_EDGES;
    if (bench.checks_on) check_strobes(near_reset);

    if (bench.checks_on && !near_reset && !beat_now && beat_count == 0 && edge_number - last_beat > DRAIN_EDGES &&
        !bench.rd_valid_o && edge_number - last_readout > READOUT_QUIET_EDGES && !axi_active() &&
        edge_number - last_axi_activity > AXI_QUIET_EDGES && compute_gate_enable != '0) begin
      bench.fail($sformatf("clock-gate enables %b (input, lanes, SRAM 3 to 0, readers, fit, readout) with the block idle",
                           compute_gate_enable));
    end

    // The fit's parked first-layer weight relies on a clocked edge without a layer between two layers
    if (bench.checks_on && bench.dut.centroid_valid && centroid_before) begin
      bench.fail("moment unit gave layer results on two edges in a row");
    end
    centroid_before = bench.dut.centroid_valid;

    // Premises of the busy-term proofs
    if (last_compute_reset != NEVER && bench.dut.input_stage.first_beat && !bench.dut.beat_valid &&
        bench.dut.lane_busy == '0 &&
        (bench.dut.register_file.write_layer != 3'd0 || bench.dut.register_file.write_pair != 3'd0)) begin
      bench.fail($sformatf("register file at layer %0d pair %0d with the input at an event boundary and no beat in flight",
                           bench.dut.register_file.write_layer, bench.dut.register_file.write_pair));
    end
    if (last_compute_reset != NEVER && bench.dut.tower_valid && (bench.dut.fit.running || bench.dut.fit_valid)) begin
      bench.fail("tower sum arrived while the fit of the event before was still running");
    end

    // The clock process raises both clocks before either is seen, so axi_clk_i is already high at a shared edge
    if (bench.axi_clk_i) track_requests();

    beat_before = beat_now;
    if (beat_before) begin
      last_beat = edge_number;
      beat_count = (beat_count + 1) % bench.BEATS;
    end
    if (bench.rd_valid_o) last_readout = edge_number;
    if (!bench.rst_ni) begin
      last_compute_reset = edge_number;
      beat_count = 0;
    end
    if (axi_active()) last_axi_activity = edge_number;
  end

  // Layer order at the fit
  // The fit's proofs assume these of its inputs at its own clock edges from its first reset on,
  // so they are checked there and not at clk edges. A reset starts the order again at layer 0.
  bit fit_reset_seen = 1'b0;
  bit fit_centroid_before = 1'b0;
  int fit_next_layer = 0;

  always @(posedge bench.dut.fit_clock) begin
    if (fit_reset_seen && bench.dut.fit.centroid_valid && fit_centroid_before) begin
      bench.fail("fit took layer results at two of its edges in a row");
    end
    if (fit_reset_seen && bench.dut.fit.centroid_valid && !bench.dut.fit.reset &&
        int'(bench.dut.fit.centroid_z) != fit_next_layer) begin
      bench.fail($sformatf("fit took layer %0d where layer %0d was due", bench.dut.fit.centroid_z, fit_next_layer));
    end

    if (bench.dut.fit.reset) fit_reset_seen = 1'b1;
    fit_centroid_before = bench.dut.fit.centroid_valid;
    if (bench.dut.fit.reset) fit_next_layer = 0;
    else if (bench.dut.fit.centroid_valid) fit_next_layer = (int'(bench.dut.fit.centroid_z) + 1) % 8;
  end

endmodule
