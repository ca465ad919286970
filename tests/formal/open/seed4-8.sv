// Seed 4, mutant 8: held_energy[0] inverted at its flop output. The flop then feeds its own
// inverse back while it holds, so it toggles at every edge of the reader clock between loads.
module proof_seed4_8 (
`include "ports.svh"
);

`include "dut.svh"

  // The stored bit of the mutant, whose output is its inverse
  logic energy_stored_mutant;

  always_ff @(posedge dut.reader_clock) begin
    energy_stored_mutant <= dut.tower_valid ? dut.trigger.energy_bits[0] : !energy_stored_mutant;
  end

  // Read only into the word and the trigger count, at the edge that takes fit_valid
  always @(posedge dut.reader_clock) begin
    if (dut.fit_valid) begin
      assert (!energy_stored_mutant == dut.trigger.held_energy[0]);
    end
  end

endmodule
