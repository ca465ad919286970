// Default draw, mutant 95 (seed 1, mutant 99): the load condition of parked_s inverted, so that
// parked_s[1] takes the layer weight at every fit edge except the one after a first layer
module proof_default_95 (
`include "ports.svh"
);

`include "dut.svh"

  // parked_s[1] as the mutant loads it
  logic [19:0] parked_weight_mutant;

  always_ff @(posedge dut.fit_clock) begin
    if (!(dut.fit.layer_valid && dut.fit.layer_first)) parked_weight_mutant <= dut.fit.weight;
  end

  // Its only reader is the shift into parked_s[0]
  always @(posedge dut.fit_clock) begin
    if (dut.fit.layer_valid && dut.fit.layer_shift) begin
      for (int i = 0; i < 20; i++) assert (parked_weight_mutant[i] == dut.fit.parked_s[1][i]);
    end
  end

endmodule
