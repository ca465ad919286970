// Seed 3, mutant 91: ~reset stuck at 1 in rvalid_next, which leaves only reset_early to clear it
module proof_seed3_91 (
`include "ports.svh"
);

`include "dut.svh"

  // rvalid_next as the mutant forms it
  logic rvalid_next_mutant;

  assign rvalid_next_mutant = ~dut.registers.reset_early
                              & (dut.registers.read_now | (|dut.registers.read_collect)
                                 | (dut.registers.s_axil_rvalid_o & ~dut.registers.r_take));

  // Its readers are the rvalid and arready flops of the slave
  always @(posedge dut.axi_clock) begin
    assert (rvalid_next_mutant == dut.registers.rvalid_next);
  end

endmodule
