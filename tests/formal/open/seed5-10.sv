// Seed 5, mutant 10: held_peak_crystal[0] inverted at its flop output, which toggles it at every
// edge of the reader clock between loads, as with seed 4's mutant 8
module proof_seed5_10 (
`include "ports.svh"
);

`include "dut.svh"

  logic crystal_stored_mutant;

  always_ff @(posedge dut.reader_clock) begin
    crystal_stored_mutant <= dut.tower_valid ? dut.peak_crystal[0] : !crystal_stored_mutant;
  end

  // Read only into the word, at the edge that takes fit_valid
  always @(posedge dut.reader_clock) begin
    if (dut.fit_valid) begin
      assert (!crystal_stored_mutant == dut.trigger.held_peak_crystal[0]);
    end
  end

endmodule
