// Seed 1, mutant 5: the layer-sum reader_busy held at 0. This proof covers its effect on HALTED,
// not the one on the reader gate.
module proof_seed1_5 (
`include "ports.svh"
);

`include "dut.svh"

  // HALTED as the mutant would load it
  logic pipeline_busy_mutant;
  logic halted_next;
  logic halted_next_mutant;

  assign pipeline_busy_mutant = (|dut.lane_busy) | dut.regfile_busy | dut.moment_busy | dut.fit_busy | dut.trigger_busy;
  assign halted_next = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                       & !dut.pipeline_busy;
  assign halted_next_mutant = !dut.run & !dut.fe_ready_o & dut.input_stage.first_beat & !dut.beat_valid
                              & !pipeline_busy_mutant;

  always @(posedge clk_i) begin
    assert (halted_next_mutant == halted_next);
  end

endmodule
