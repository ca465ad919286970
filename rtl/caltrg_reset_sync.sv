// Reset synchronizer with an early output one edge ahead of the main reset.
module caltrg_reset_sync (
  input  logic clock,
  input  logic reset_ni,
  input  logic test_mode,
  output logic reset_early,
  output logic reset
);

  logic sample;
  logic stable;
  logic delayed;

  // Assertion is synchronous as well as release. An asynchronous clear here
  // would reach SRAM inputs, clock gates and the other domain untimed.
  always_ff @(posedge clock) begin
    sample <= reset_ni;
    stable <= sample;
    delayed <= ~stable;
  end

  // Tester drives the resets directly
  assign reset_early = test_mode ? ~reset_ni : ~stable;
  assign reset = test_mode ? ~reset_ni : delayed;

endmodule
