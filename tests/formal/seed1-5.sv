// Seed 1, mutant 5: the layer-sum reader_busy held at 0. Compares HALTED's next value and shows
// that the reader gate enable without that term only closes at edges where no reader register
// changes.
module proof_seed1_5 (
`include "ports.svh"
);

`include "dut.svh"

`include "halted_next.svh"

  // Pipeline busy of the mutant
  assign pipeline_busy_mutant = (|dut.lane_busy) | dut.regfile_busy | dut.moment_busy | dut.fit_busy | dut.trigger_busy;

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
