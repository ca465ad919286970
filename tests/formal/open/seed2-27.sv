// Seed 2, mutant 27 (seed 3, mutant 108): tower_threshold_high loaded at every edge of the reader
// clock instead of with the first read of an event
module proof_seed2_27 (
`include "ports.svh"
);

`include "dut.svh"

  // tower_threshold_high as the mutant loads it
  logic [23:0] threshold_high_mutant;

  always_ff @(posedge dut.reader_clock) begin
    threshold_high_mutant <= dut.read_threshold_high;
  end

  // The trigger unit reads it only at the edge that takes tower_valid
  always @(posedge dut.reader_clock) begin
    if (dut.tower_valid) begin
      for (int i = 0; i < 24; i++) assert (threshold_high_mutant[i] == dut.tower_threshold_high[i]);
    end
  end

endmodule
