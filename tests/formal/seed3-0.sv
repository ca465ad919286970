// Seed 3, mutant 0: centroid_z[0] stuck at 0 in 'centroid_z == 3'd2', so that layer_shift is also
// set for layer 3
module proof_seed3_0 (
`include "ports.svh"
);

`include "dut.svh"

  // layer_shift and the first parked layer as the mutant loads them
  logic        layer_shift_mutant;
  logic [19:0] parked_weight_mutant;
  logic [31:0] parked_centroid_mutant;

  always_ff @(posedge dut.fit_clock) begin
    if (dut.fit.centroid_valid) begin
      layer_shift_mutant <= (dut.fit.centroid_z == 3'd1) || (dut.fit.centroid_z[2:1] == 2'd1);
    end
  end

  always_ff @(posedge dut.fit_clock) begin
    if (dut.fit.layer_valid && layer_shift_mutant) begin
      parked_weight_mutant <= dut.fit.parked_s[1];
      parked_centroid_mutant <= dut.fit.parked_x[1];
    end
  end

  // parked_s[0] and parked_x[0] are read only with the second layer of a view (z 2 or 3)
  always @(posedge dut.fit_clock) begin
    if (dut.fit.layer_valid && dut.fit.layer_z[2:1] == 2'd1) begin
      for (int i = 0; i < 20; i++) assert (parked_weight_mutant[i] == dut.fit.parked_s[0][i]);
      for (int i = 0; i < 32; i++) assert (parked_centroid_mutant[i] == dut.fit.parked_x[0][i]);
    end
  end

endmodule
