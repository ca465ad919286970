// Calibration of one crystal end per beat.
// The lane picks the lowest unsaturated ADC range, reads pedestal and gain for that beat and
// range from its own table, and returns round(gain * (16 * adc - pedestal)) with negative values
// clamped to zero, six edges after the beat was accepted. While the block is halted the table is
// reached from the register interface instead, one memory cycle per request.
module caltrg_lane
  import caltrg_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         sram_clk,
  input  logic         input_clk,
  input  logic         reset,

  // Beat
  input  logic         beat_valid,
  input  logic [191:0] beat_data,
  input  logic [5:0]   beat_number,
  input  logic [11:0]  sat_level,

  // Table access
  input  logic         table_req,
  input  logic         table_write,
  input  logic [7:0]   table_addr,
  input  logic [31:0]  table_wdata,
  input  logic [31:0]  table_wmask,
  output logic [31:0]  table_rdata,

  // End energy
  output logic         end_valid,
  output logic [15:0]  end_energy,

  output logic         lane_busy,
  output logic         sram_busy
);

  // Range choice
  logic [47:0] adc_end;
  logic [2:0]  unsaturated;
  logic [1:0]  range_select;
  logic [11:0] adc_select;

  assign adc_end = beat_data[48*LANE +: 48];

  for (genvar r = 0; r < 3; r++) begin : ranges
    assign unsaturated[r] = adc_end[12*r +: 12] < sat_level;
  end

  assign range_select = unsaturated[0] ? 2'd0 : unsaturated[1] ? 2'd1 : unsaturated[2] ? 2'd2 : 2'd3;
  assign adc_select = adc_end[12*range_select +: 12];

  // Beat index
  // Every lane loads its own copy with the input register, beside its table. One register for
  // all four tables drove 321 fF across the core and left no room for the hold delay that the
  // address pins need.
  logic [5:0] beat_index;

  always_ff @(posedge input_clk) begin
    beat_index <= beat_number;
  end

  // Table port
  // A table request is served once, at the first edge that sees it, and the word stays in the
  // data register until the next memory cycle. Requests only come while halted, so beats and
  // table accesses never meet.
  logic        table_taken;
  logic        table_strobe;
  logic        sram_enable;
  logic        sram_write;
  logic        sram_read;
  logic [7:0]  sram_address;
  logic [31:0] sram_data;

  assign table_strobe = table_req & !table_taken;
  assign sram_enable = beat_valid | table_strobe;
  assign sram_write = table_strobe & table_write;
  assign sram_read = beat_valid | (table_strobe & !table_write);
  assign sram_address = beat_valid ? {beat_index, range_select} : table_addr;

  caltrg_sram table_memory (
    .clk        (sram_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (table_wdata),
    .bit_mask   (table_wmask),
    .read_data  (sram_data)
  );

  // Table data at the macro pins
  // The read access leaves no room for an enable mux, so the register loads on every edge of
  // its gated clock and relies on the macro holding its output between accesses.
  logic [31:0] table_word;

  always_ff @(posedge sram_clk) begin
    table_word <= sram_data;
  end

  assign table_rdata = table_word;

  // The compute reset leaves this flop alone, so that a request accepted just before a reset
  // is served exactly once.
  always_ff @(posedge sram_clk) begin
    table_taken <= table_req;
  end

  // Busy has no reset either. It keeps the gate open for the edge after each
  // request edge, which is the edge that disarms the one-shot, and a reset
  // that removed that edge would leave the next request without its cycle.
  always_ff @(posedge sram_clk) begin
    sram_busy <= beat_valid | table_req;
  end

  // Stage valids
  logic select_valid;
  logic table_valid;
  logic difference_valid;
  logic partial_valid;
  logic product_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      table_valid <= 1'b0;
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      end_valid <= 1'b0;
      lane_busy <= 1'b0;
    end else begin
      select_valid <= beat_valid;
      table_valid <= select_valid;
      difference_valid <= table_valid;
      partial_valid <= difference_valid;
      product_valid <= partial_valid;
      end_valid <= product_valid;
      lane_busy <= beat_valid | select_valid | table_valid | difference_valid | partial_valid | product_valid;
    end
  end

  // ADC value beside the table read
  logic [11:0] adc_selected;
  logic [11:0] adc_table;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      adc_selected <= adc_select;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      adc_table <= adc_selected;
    end
  end

  // Pedestal subtraction
  // A difference at or below zero gives energy 0, so it is clamped here and the multiplier
  // stays unsigned (16 x 16 instead of 17 x 16).
  logic [16:0] difference;
  logic [15:0] difference_positive;
  logic [15:0] gain;

  assign difference = {1'b0, adc_table, 4'b0000} - {1'b0, table_word[15:0]};

  always_ff @(posedge clk) begin
    if (table_valid) begin
      difference_positive <= difference[16] ? 16'd0 : difference[15:0];
      gain <= table_word[31:16];
    end
  end

  // Multiply, partial products
  logic [23:0] partial_low;
  logic [23:0] partial_high;

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      partial_low <= difference_positive * gain[7:0];
      partial_high <= difference_positive * gain[15:8];
    end
  end

  // Multiply, sum
  logic [31:0] product;
  logic [16:0] product_top;

  assign product = {8'd0, partial_low} + {partial_high, 8'd0};

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      product_top <= product[31:15];
    end
  end

  // Rounding
  // The difference is at most 65520 and the gain 65535, so a rounded end stays at or below 65519
  // and never needs the 16-bit saturation.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      end_energy <= product_top[16:1] + {15'd0, product_top[0]};
    end
  end

endmodule
