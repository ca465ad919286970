// Seed 1, mutant 5: the layer-sum reader_busy held at 0. Compares HALTED's next value and shows
// that the reader gate enable without that term only closes at edges where no reader register
// changes.
module proof_seed1_5 (
`include "ports.svh"
);

`include "dut.svh"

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

  // HALTED as the mutant would load it
  logic pipeline_busy_mutant;
  logic halted_next;
  logic halted_next_mutant;

  assign pipeline_busy_mutant = (|dut.lane_busy) | dut.regfile_busy | dut.moment_busy | dut.fit_busy | dut.trigger_busy;
  assign halted_next = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                       & !dut.pipeline_busy;
  assign halted_next_mutant = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                              & !pipeline_busy_mutant;

  // Reader gate enable of the mutant
  logic reader_enable_mutant;

  assign reader_enable_mutant = dut.read_valid | dut.moment_busy | dut.trigger_busy | dut.compute_resetting;

  // Reader registers at rest
  // Every valid and strobe behind the reader gate is 0, and so is every load condition of the
  // data registers, so no register there changes at the next edge. The layer-sum reader_busy is
  // left out because the mutant never reads it.
  logic reader_idle;

  assign reader_idle = !dut.read_valid
                       & !dut.layer_sums.group_valid & !dut.layer_sums.layer_valid & !dut.layer_sums.tower_valid
                       & !dut.moments.group_valid & !dut.moments.layer_pending & (dut.moments.step == 3'd0)
                       & !dut.moments.centroid_valid & !dut.moments.moment_busy & (dut.moments.first_step == 2'd0)
                       & !dut.fit_valid & !dut.trigger.word_pending & !dut.trigger.reader_busy
                       & !dut.trigger.trig_energy_valid_o & (dut.trigger.trig_energy_o == 2'd0)
                       & !dut.trigger.trig_word_valid_o & (dut.trigger.trig_word_o == 32'd0);

  always @(posedge clk_i) begin
    assert (halted_next_mutant == halted_next);
    assert (reader_enable_mutant || !dut.layer_busy || reader_idle);
  end

endmodule
