`timescale 1ns/1ps

// Scan shift through every chain of the final netlist
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 20.0;

  // Chain lengths and clocks (0 clk, 1 axi_clk), from the flow's chain report
  int length [CHAINS];
  int on_axi [CHAINS];

  logic clk_i = 1'b0;
  logic axi_clk_i = 1'b0;
  logic [7:0] scan_in_i = '0;
  logic [7:0] scan_out_o;

  caltrg dut (
    .clk_i               (clk_i),
    .axi_clk_i           (axi_clk_i),
    .rst_ni              (1'b1),
    .axi_rst_ni          (1'b1),
    .scan_en_i           (1'b1),
    .test_mode_i         (1'b1),
    .scan_in_i           (scan_in_i),
    .scan_out_o          (scan_out_o),
    .fe_data_i           (192'd0),
    .fe_valid_i          (1'b0),
    .fe_ready_o          (),
    .rd_data_o           (),
    .rd_last_o           (),
    .rd_valid_o          (),
    .rd_ready_i          (1'b0),
    .trig_energy_o       (),
    .trig_energy_valid_o (),
    .trig_word_o         (),
    .trig_word_valid_o   (),
    .s_axil_awaddr_i     (13'd0),
    .s_axil_awvalid_i    (1'b0),
    .s_axil_awready_o    (),
    .s_axil_wdata_i      (32'd0),
    .s_axil_wstrb_i      (4'd0),
    .s_axil_wvalid_i     (1'b0),
    .s_axil_wready_o     (),
    .s_axil_bresp_o      (),
    .s_axil_bvalid_o     (),
    .s_axil_bready_i     (1'b0),
    .s_axil_araddr_i     (13'd0),
    .s_axil_arvalid_i    (1'b0),
    .s_axil_arready_o    (),
    .s_axil_rdata_o      (),
    .s_axil_rresp_o      (),
    .s_axil_rvalid_o     (),
    .s_axil_rready_i     (1'b0)
  );

  // Bit n shifted into a chain of length L: zeros to flush it, a walking
  // one, zeros, alternating bits, then a pseudo-random tail
  function automatic bit pattern(input int chain, input int n, input int chain_length);
    int unsigned mixed;
    if (n == chain_length) return 1'b1;
    if (n <= 2 * chain_length) return 1'b0;
    if (n <= 3 * chain_length) return n[0];
    mixed = (32'(n) * 32'h9E37_79B1) ^ (32'(chain) * 32'h85EB_CA6B);
    mixed = mixed ^ (mixed >> 15);
    return ^(mixed & 32'h00FF_FF00);
  endfunction

  int shifts [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int walking_one [CHAINS];

  // One shift cycle of the chosen clocks
  task automatic shift(input bit run_clk, input bit run_axi);
    for (int k = 0; k < CHAINS; k++) scan_in_i[k] = pattern(k, shifts[k], length[k]);
    #(HALF_PERIOD_NS);
    clk_i = run_clk;
    axi_clk_i = run_axi;
    for (int k = 0; k < CHAINS; k++) begin
      if (on_axi[k] ? run_axi : run_clk) shifts[k]++;
    end
    #(HALF_PERIOD_NS / 2.0);
    for (int k = 0; k < CHAINS; k++) begin
      if (shifts[k] >= length[k]) begin
        compared[k]++;
        if (scan_out_o[k] && walking_one[k] < 0) walking_one[k] = shifts[k];
        if (scan_out_o[k] !== pattern(k, shifts[k] - length[k], length[k])) begin
          if (mismatches[k] == 0) first_mismatch[k] = shifts[k];
          mismatches[k]++;
        end
      end
    end
    #(HALF_PERIOD_NS / 2.0);
    clk_i = 1'b0;
    axi_clk_i = 1'b0;
  endtask

  initial begin
    int longest;
    int longest_clk;
    int failed;
    longest = 0;
    longest_clk = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("axi%0d=%%d", k), on_axi[k]) || length[k] < 1) begin
        $display("chain %0d has no length or clock", k);
        $display("SCAN FAIL");
        $finish;
      end
      shifts[k] = 0;
      compared[k] = 0;
      mismatches[k] = 0;
      walking_one[k] = -1;
      if (length[k] > longest) longest = length[k];
      if (!on_axi[k] && length[k] > longest_clk) longest_clk = length[k];
    end

    // Both clocks, through the walking one
    for (int i = 0; i < 2 * longest + 8; i++) shift(1'b1, 1'b1);

    // One clock at a time. A flip-flop on the other clock holds its bit
    // while its neighbours shift, so the chain loses the pattern.
    for (int i = 0; i < longest_clk + 8; i++) shift(1'b1, 1'b0);
    for (int i = 0; i < longest + 8; i++) shift(1'b0, 1'b1);

    // Both again, until every chain has shifted the alternating bits out
    for (int i = 0; i < 2 * longest + 8; i++) shift(1'b1, 1'b1);

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      string clock_name;
      clock_name = on_axi[k] ? "axi_clk" : "clk";
      $display("chain %0d on %s: %0d flops, walking one out after %0d shifts, %0d bits compared, %0d mismatches%s",
               k, clock_name, length[k], walking_one[k] < 0 ? -1 : walking_one[k] - length[k], compared[k], mismatches[k],
               mismatches[k] ? $sformatf(", first after %0d shifts", first_mismatch[k]) : "");
      if (mismatches[k] != 0 || walking_one[k] != 2 * length[k]) failed++;
    end
    if (failed != 0) $display("SCAN FAIL");
    else $display("SCAN PASS");
    $finish;
  end

endmodule
