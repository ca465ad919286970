  // Every port of the block is a free input of the proof, except the test pins, which are 0 in
  // functional use
  logic [7:0]  scan_out;
  logic        fe_ready;
  logic [31:0] rd_data;
  logic        rd_last;
  logic        rd_valid;
  logic [1:0]  trig_energy;
  logic        trig_energy_valid;
  logic [31:0] trig_word;
  logic        trig_word_valid;
  logic        awready;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;

  caltrg dut (
    .clk_i               (clk_i),
    .axi_clk_i           (axi_clk_i),
    .rst_ni              (rst_ni),
    .axi_rst_ni          (axi_rst_ni),
    .scan_en_i           (1'b0),
    .test_mode_i         (1'b0),
    .scan_in_i           (8'd0),
    .scan_out_o          (scan_out),
    .fe_data_i           (fe_data_i),
    .fe_valid_i          (fe_valid_i),
    .fe_ready_o          (fe_ready),
    .rd_data_o           (rd_data),
    .rd_last_o           (rd_last),
    .rd_valid_o          (rd_valid),
    .rd_ready_i          (rd_ready_i),
    .trig_energy_o       (trig_energy),
    .trig_energy_valid_o (trig_energy_valid),
    .trig_word_o         (trig_word),
    .trig_word_valid_o   (trig_word_valid),
    .s_axil_awaddr_i     (awaddr_i),
    .s_axil_awvalid_i    (awvalid_i),
    .s_axil_awready_o    (awready),
    .s_axil_wdata_i      (wdata_i),
    .s_axil_wstrb_i      (wstrb_i),
    .s_axil_wvalid_i     (wvalid_i),
    .s_axil_wready_o     (wready),
    .s_axil_bresp_o      (bresp),
    .s_axil_bvalid_o     (bvalid),
    .s_axil_bready_i     (bready_i),
    .s_axil_araddr_i     (araddr_i),
    .s_axil_arvalid_i    (arvalid_i),
    .s_axil_arready_o    (arready),
    .s_axil_rdata_o      (rdata),
    .s_axil_rresp_o      (rresp),
    .s_axil_rvalid_o     (rvalid),
    .s_axil_rready_i     (rready_i)
  );

  // Both resets last at least their minimum length, as Interface of CALTRG requires of the chip
  // (section Resets): four edges of their own clock with the pin sampled low.
  logic [2:0] compute_low_edges = '0;
  logic [2:0] axi_low_edges = '0;

  always_ff @(posedge clk_i) begin
    compute_low_edges <= rst_ni ? 3'd0 : (compute_low_edges == 3'd4) ? 3'd4 : compute_low_edges + 3'd1;
  end

  always_ff @(posedge axi_clk_i) begin
    axi_low_edges <= axi_rst_ni ? 3'd0 : (axi_low_edges == 3'd4) ? 3'd4 : axi_low_edges + 3'd1;
  end

  always_comb begin
    if (compute_low_edges != 3'd0 && compute_low_edges != 3'd4) assume (!rst_ni);
    if (axi_low_edges != 3'd0 && axi_low_edges != 3'd4) assume (!axi_rst_ni);
  end

