  // Premise, asserted by the write position check of the gating bench: at an event boundary with
  // no beat in flight, the register file writes layer 0, pair 0 next
  always_comb begin
    if (dut.input_stage.first_beat && !dut.beat_valid && !(|dut.lane_busy)) begin
      assume (dut.register_file.write_layer == 3'd0 && dut.register_file.write_pair == 3'd0);
    end
  end

  // Premise, asserted by the fit overlap check of the gating bench: a tower sum never arrives
  // while the fit of the event before is still running
  always_comb begin
    if (dut.tower_valid) begin
      assume (!dut.fit.running && !dut.fit_valid);
    end
  end

  // HALTED as the RTL and the mutant would load it
  // Each proof assigns pipeline_busy_mutant from its own mutant.
  logic pipeline_busy_mutant;
  logic halted_next;
  logic halted_next_mutant;

  assign halted_next = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                       & !dut.pipeline_busy;
  assign halted_next_mutant = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                              & !pipeline_busy_mutant;
