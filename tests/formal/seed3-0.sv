// Seed 3, mutant 0, on the fit unit: the mutant's layer_shift, set also for layer 3, and the
// parked_s[0] and parked_x[0] that it loads beside the RTL's, equal at every edge of a second
// layer of a view (z 2 or 3), the only edges at which the sums read them
module proof_seed3_0 (
`include "fit_ports.svh"
);

`include "fit.svh"

  // Premise
  // The layers of an event come in the order z = 0 to 7.
  always_comb begin
    if (reset_seen && centroid_valid && !reset) assume (centroid_z == next_layer);
  end

  // layer_shift and parked layer as the mutant loads them
  logic                               layer_shift_mutant;
  logic [caltrg_pkg::LAYER_SUM_W-1:0] parked_weight_mutant;
  logic [31:0]                        parked_centroid_mutant;

  always_ff @(posedge clk) begin
    if (centroid_valid) layer_shift_mutant <= (centroid_z == 3'd1) || (centroid_z[2:1] == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (fit.layer_valid && layer_shift_mutant) begin
      parked_weight_mutant <= fit.parked_s[1];
      parked_centroid_mutant <= fit.parked_x[1];
    end
  end

  // Every read goes through one of the second-layer selects
  always @(posedge clk) begin
    if (reset_seen && fit.layer_valid && fit.second != '0) begin
      assert (parked_weight_mutant == fit.parked_s[0]);
      assert (parked_centroid_mutant == fit.parked_x[0]);
    end
  end

endmodule
