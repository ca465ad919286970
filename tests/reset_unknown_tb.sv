`timescale 1ns/1ps

// Four-state run from power-up: after both resets at their minimum length,
// no control output may be unknown
module reset_unknown_tb;

  localparam real PERIOD_NS = 7.2727;
  localparam int COMPUTE_RESET_MIN = 4;
  localparam int AXI_RESET_MIN = 4;
  localparam int TIMEOUT_EDGES = 64;

  logic         clk_i = 1'b0;
  logic         axi_clk_i = 1'b0;
  logic         rst_ni = 1'b0;
  logic         axi_rst_ni = 1'b0;
  logic [191:0] fe_data_i = '0;
  logic         fe_valid_i = 1'b0;
  logic         fe_ready_o;
  logic [31:0]  rd_data_o;
  logic         rd_last_o;
  logic         rd_valid_o;
  logic         rd_ready_i = 1'b0;
  logic [1:0]   trig_energy_o;
  logic         trig_energy_valid_o;
  logic [31:0]  trig_word_o;
  logic         trig_word_valid_o;
  logic [12:0]  s_axil_awaddr_i = '0;
  logic         s_axil_awvalid_i = 1'b0;
  logic         s_axil_awready_o;
  logic [31:0]  s_axil_wdata_i = '0;
  logic [3:0]   s_axil_wstrb_i = '0;
  logic         s_axil_wvalid_i = 1'b0;
  logic         s_axil_wready_o;
  logic [1:0]   s_axil_bresp_o;
  logic         s_axil_bvalid_o;
  logic         s_axil_bready_i = 1'b0;
  logic [12:0]  s_axil_araddr_i = '0;
  logic         s_axil_arvalid_i = 1'b0;
  logic         s_axil_arready_o;
  logic [31:0]  s_axil_rdata_o;
  logic [1:0]   s_axil_rresp_o;
  logic         s_axil_rvalid_o;
  logic         s_axil_rready_i = 1'b0;
  logic [7:0]   scan_out_o;

  caltrg dut (
    .clk_i               (clk_i),
    .axi_clk_i           (axi_clk_i),
    .rst_ni              (rst_ni),
    .axi_rst_ni          (axi_rst_ni),
    .scan_en_i           (1'b0),
    .test_mode_i         (1'b0),
    .scan_in_i           (8'd0),
    .scan_out_o          (scan_out_o),
    .fe_data_i           (fe_data_i),
    .fe_valid_i          (fe_valid_i),
    .fe_ready_o          (fe_ready_o),
    .rd_data_o           (rd_data_o),
    .rd_last_o           (rd_last_o),
    .rd_valid_o          (rd_valid_o),
    .rd_ready_i          (rd_ready_i),
    .trig_energy_o       (trig_energy_o),
    .trig_energy_valid_o (trig_energy_valid_o),
    .trig_word_o         (trig_word_o),
    .trig_word_valid_o   (trig_word_valid_o),
    .s_axil_awaddr_i     (s_axil_awaddr_i),
    .s_axil_awvalid_i    (s_axil_awvalid_i),
    .s_axil_awready_o    (s_axil_awready_o),
    .s_axil_wdata_i      (s_axil_wdata_i),
    .s_axil_wstrb_i      (s_axil_wstrb_i),
    .s_axil_wvalid_i     (s_axil_wvalid_i),
    .s_axil_wready_o     (s_axil_wready_o),
    .s_axil_bresp_o      (s_axil_bresp_o),
    .s_axil_bvalid_o     (s_axil_bvalid_o),
    .s_axil_bready_i     (s_axil_bready_i),
    .s_axil_araddr_i     (s_axil_araddr_i),
    .s_axil_arvalid_i    (s_axil_arvalid_i),
    .s_axil_arready_o    (s_axil_arready_o),
    .s_axil_rdata_o      (s_axil_rdata_o),
    .s_axil_rresp_o      (s_axil_rresp_o),
    .s_axil_rvalid_o     (s_axil_rvalid_o),
    .s_axil_rready_i     (s_axil_rready_i)
  );

  // Clocks with coinciding rising edges
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk_i = 1'b1;
      axi_clk_i = ~axi_clk_i;
      #(PERIOD_NS / 2.0);
      clk_i = 1'b0;
    end
  end

  // Control outputs
  localparam int CONTROLS = 10;
  string control_name [CONTROLS] = '{"fe_ready_o", "rd_valid_o", "rd_last_o", "trig_energy_valid_o",
                                     "trig_word_valid_o", "s_axil_awready_o", "s_axil_wready_o",
                                     "s_axil_bvalid_o", "s_axil_arready_o", "s_axil_rvalid_o"};
  wire [CONTROLS-1:0] control = {s_axil_rvalid_o, s_axil_arready_o, s_axil_bvalid_o, s_axil_wready_o,
                                 s_axil_awready_o, trig_word_valid_o, trig_energy_valid_o, rd_last_o,
                                 rd_valid_o, fe_ready_o};

  bit checking = 1'b0;
  int samples = 0;
  int unknown_in_reset = 0;
  int energy_strobes = 0;
  int word_strobes = 0;
  int readout_words = 0;
  int unknown [CONTROLS];
  real first_unknown_ns [CONTROLS];
  int errors = 0;

  // Sampled on both clock edges, just before each edge acts
  always @(clk_i) begin
    if (!checking && $isunknown(control)) unknown_in_reset++;
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
          if (unknown[i] == 0) first_unknown_ns[i] = $realtime;
          unknown[i]++;
        end
      end
    end
  end

  always @(posedge clk_i) begin
    energy_strobes += trig_energy_valid_o === 1'b1;
    word_strobes += trig_word_valid_o === 1'b1;
    readout_words += rd_valid_o === 1'b1 && rd_ready_i === 1'b1;
  end

  task automatic edges(input int count);
    repeat (count) @(posedge clk_i);
    #0.5;
  endtask

  task automatic axi_write(input logic [12:0] address, input logic [31:0] data);
    int waited;
    s_axil_awaddr_i = address;
    s_axil_awvalid_i = 1'b1;
    s_axil_wdata_i = data;
    s_axil_wstrb_i = 4'hF;
    s_axil_wvalid_i = 1'b1;
    s_axil_bready_i = 1'b1;
    waited = 0;
    while ((s_axil_awvalid_i || s_axil_wvalid_i) && waited < TIMEOUT_EDGES) begin
      @(posedge axi_clk_i);
      if (s_axil_awready_o === 1'b1) s_axil_awvalid_i <= 1'b0;
      if (s_axil_wready_o === 1'b1) s_axil_wvalid_i <= 1'b0;
      waited++;
      #0.5;
    end
    while (waited < TIMEOUT_EDGES) begin
      @(posedge axi_clk_i);
      waited++;
      if (s_axil_bvalid_o === 1'b1) break;
    end
    #0.5;
    s_axil_awvalid_i = 1'b0;
    s_axil_wvalid_i = 1'b0;
    s_axil_bready_i = 1'b0;
    if (waited >= TIMEOUT_EDGES) begin
      $display("no write response from 0x%03h", address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [12:0] address);
    int waited;
    s_axil_araddr_i = address;
    s_axil_arvalid_i = 1'b1;
    s_axil_rready_i = 1'b1;
    waited = 0;
    while (s_axil_arvalid_i && waited < TIMEOUT_EDGES) begin
      @(posedge axi_clk_i);
      if (s_axil_arready_o === 1'b1) s_axil_arvalid_i <= 1'b0;
      waited++;
      #0.5;
    end
    while (waited < TIMEOUT_EDGES) begin
      @(posedge axi_clk_i);
      waited++;
      if (s_axil_rvalid_o === 1'b1) break;
    end
    #0.5;
    s_axil_arvalid_i = 1'b0;
    s_axil_rready_i = 1'b0;
    if (waited >= TIMEOUT_EDGES) begin
      $display("no read response from 0x%03h", address);
      errors++;
    end
  endtask

  // One event of 48 beats, every range below saturation
  task automatic send_event();
    int beat;
    int waited;
    beat = 0;
    waited = 0;
    fe_valid_i = 1'b1;
    while (beat < 48 && waited < 48 * TIMEOUT_EDGES) begin
      fe_data_i = {16{12'(beat * 37 + 5)}};
      @(posedge clk_i);
      if (fe_ready_o === 1'b1) beat++;
      waited++;
      #0.5;
    end
    fe_valid_i = 1'b0;
    if (beat < 48) begin
      $display("the event was refused after %0d beats", beat);
      errors++;
    end
  endtask

  initial begin
    for (int i = 0; i < CONTROLS; i++) unknown[i] = 0;

    // Both resets from power-up, each for its minimum length
    edges(COMPUTE_RESET_MIN);
    rst_ni = 1'b1;
    edges(2 * AXI_RESET_MIN - COMPUTE_RESET_MIN);
    axi_rst_ni = 1'b1;
    checking = 1'b1;
    $display("checking from %0.1f ns", $realtime);

    // Idle, a table word, the registers, one event
    edges(40);
    axi_write(13'h1000, 32'h1000_0010);
    axi_read(13'h1000);
    axi_read(13'h004);
    axi_write(13'h000, 32'h1);
    rd_ready_i = 1'b1;
    send_event();
    edges(200);
    axi_read(13'h01C);
    edges(20);

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("%s unknown in %0d of %0d samples, first at %0.1f ns", control_name[i], unknown[i], samples,
                 first_unknown_ns[i]);
        errors++;
      end
    end
    $display("%0d samples of %0d control outputs", samples, CONTROLS);
    $display("%0d samples with an unknown control output before the check", unknown_in_reset);
    $display("%0d energy strobes, %0d trigger words, %0d readout words", energy_strobes, word_strobes, readout_words);
    if (energy_strobes != 1 || word_strobes != 1 || readout_words != 48) begin
      $display("the event did not pass through");
      errors++;
    end
    if (errors == 0) $display("UNKNOWN PASS");
    else $display("UNKNOWN FAIL");
    $finish;
  end

  initial begin
    #100000;
    $display("watchdog");
    $display("UNKNOWN FAIL");
    $finish;
  end

endmodule
