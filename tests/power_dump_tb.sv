`timescale 1ns/1ps

// The bench with a VCD of the design over one window of a run
module power_dump_tb;

  caltrg_tb bench ();

  string file;
  real from_ns;
  real to_ns;

  // The run ends with the window, because nothing after it is counted.
  initial begin
    if ($value$plusargs("dump_file=%s", file) && $value$plusargs("dump_from_ns=%f", from_ns) &&
        $value$plusargs("dump_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("dumped %0.1f to %0.1f ns", from_ns, to_ns);
      $finish;
    end
  end

endmodule
