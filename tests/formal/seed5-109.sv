// Seed 5, mutant 109: the load condition of the moment unit's layer_threshold inverted, so that it
// is loaded at every edge of the reader clock except those that read a layer's last group
module proof_seed5_109 (
`include "ports.svh"
);

`include "dut.svh"

  // layer_threshold as the mutant loads it
  logic [19:0] layer_threshold_mutant;

  always_ff @(posedge dut.reader_clock) begin
    if (!(dut.read_valid && dut.read_group == 2'd2)) layer_threshold_mutant <= dut.read_layer_threshold;
  end

  // It is read only at the edge that takes a layer sum into the divider
  always @(posedge dut.reader_clock) begin
    if (dut.moments.layer_pending) begin
      for (int i = 0; i < 20; i++) assert (layer_threshold_mutant[i] == dut.moments.layer_threshold[i]);
    end
  end

endmodule
