// Seed 5, mutant 108: the compute reset no longer clears fit_valid
module proof_seed5_108 (
`include "ports.svh"
);

`include "dut.svh"

  // fit_valid as the mutant loads it
  logic fit_valid_mutant;

  always_ff @(posedge dut.fit_clock) begin
    fit_valid_mutant <= dut.fit.fit_valid_next;
  end

  // The trigger unit is its only reader, and there a reset edge takes precedence. The check
  // covers every clk edge, which includes the edges of the reader clock.
  always @(posedge clk_i) begin
    if (!dut.compute_reset) begin
      assert (fit_valid_mutant == dut.fit.fit_valid);
    end
  end

endmodule
