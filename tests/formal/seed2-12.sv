// Seed 2, mutant 12: moment_busy left out of pipeline_busy. Compares the next HALTED, the only
// reader of pipeline_busy.
module proof_seed2_12 (
`include "ports.svh"
);

`include "dut.svh"

`include "halted_next.svh"

  // Pipeline busy of the mutant
  assign pipeline_busy_mutant = (|dut.lane_busy) | dut.regfile_busy | dut.layer_busy | dut.fit_busy | dut.trigger_busy;

  always @(posedge clk_i) begin
    assert (halted_next_mutant == halted_next);
  end

endmodule
