// Seed 2, mutant 12: moment_busy left out of pipeline_busy
module proof_seed2_12 (
`include "ports.svh"
);

`include "dut.svh"

  // HALTED as the mutant would load it
  logic pipeline_busy_mutant;
  logic halted_next;
  logic halted_next_mutant;

  assign pipeline_busy_mutant = (|dut.lane_busy) | dut.regfile_busy | dut.layer_busy | dut.fit_busy | dut.trigger_busy;
  assign halted_next = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                       & !dut.pipeline_busy;
  assign halted_next_mutant = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                              & !pipeline_busy_mutant;

  // pipeline_busy has no other reader
  always @(posedge clk_i) begin
    assert (halted_next_mutant == halted_next);
  end

endmodule
