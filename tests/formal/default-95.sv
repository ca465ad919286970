// Default draw, mutant 95 (seed 1, mutant 99), on the fit unit: the mutant's parked_s[1] beside
// the RTL's, equal at every shift into parked_s[0], which is its only reader
module proof_default_95 (
`include "fit_ports.svh"
);

`include "fit.svh"

  // Premises
  // Layer results never come at two fit edges in a row, and the layers of an event come in
  // the order z = 0 to 7.
  always_comb begin
    if (reset_seen && centroid_before) assume (!centroid_valid);
    if (reset_seen && centroid_valid && !reset) assume (centroid_z == next_layer);
  end

  // parked_s[1] as the mutant loads it
  logic [caltrg_pkg::LAYER_SUM_W-1:0] parked_weight_mutant;

  always_ff @(posedge clk) begin
    if (!(fit.layer_valid && fit.layer_first)) parked_weight_mutant <= fit.weight;
  end

  always @(posedge clk) begin
    if (reset_seen && fit.layer_valid && fit.layer_shift) begin
      assert (parked_weight_mutant == fit.parked_s[1]);
    end
  end

endmodule
