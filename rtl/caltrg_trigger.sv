// Energy discriminators, trigger word and event counters.
// The tower sum is compared with the event's two thresholds at the edge after it arrives, which
// drives trig_energy_o eleven edges after the last beat. The energy bits and the peak are held
// until the fit unit delivers the topology fields, and the full word follows one edge later.
module caltrg_trigger
  import caltrg_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Tower result
  input  logic        tower_valid,
  input  logic [22:0] tower_sum,
  input  logic [2:0]  peak_layer,
  input  logic [3:0]  peak_crystal,
  input  logic [23:0] tower_threshold_low,
  input  logic [23:0] tower_threshold_high,

  // Fit result
  input  logic        fit_valid,
  input  logic [1:0]  view_valid,
  input  logic        in_cone,
  input  logic [1:0]  contained,
  input  logic [3:0]  layer_count,
  input  logic [6:0]  slope_x_q34,
  input  logic [6:0]  slope_y_q34,

  // Trigger outputs
  output logic [1:0]  trig_energy_o,
  output logic        trig_energy_valid_o,
  output logic [31:0] trig_word_o,
  output logic        trig_word_valid_o,

  // Counters
  output logic [31:0] event_count,
  output logic [31:0] trigger_count,

  output logic        reader_busy
);

  // Discriminators
  logic [1:0] energy_bits;

  assign energy_bits[0] = {1'b0, tower_sum} >= tower_threshold_low;
  assign energy_bits[1] = energy_bits[0] && ({1'b0, tower_sum} >= tower_threshold_high);

  // Held until the word
  logic [1:0] held_energy;
  logic [2:0] held_peak_layer;
  logic [3:0] held_peak_crystal;
  logic       word_pending;

  always_ff @(posedge clk) begin
    if (tower_valid) begin
      held_energy <= energy_bits;
      held_peak_layer <= peak_layer;
      held_peak_crystal <= peak_crystal;
    end
  end

  // Trigger word
  logic [31:0] word;

  assign word = {slope_y_q34, slope_x_q34, layer_count, held_peak_crystal, held_peak_layer,
                 contained, in_cone && held_energy[0], view_valid, held_energy};

  // Strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      trig_energy_valid_o <= 1'b0;
      trig_energy_o <= 2'd0;
      trig_word_valid_o <= 1'b0;
      trig_word_o <= 32'd0;
      word_pending <= 1'b0;
      reader_busy <= 1'b0;
    end else begin
      trig_energy_valid_o <= tower_valid;
      trig_energy_o <= tower_valid ? energy_bits : 2'd0;
      trig_word_valid_o <= fit_valid;
      trig_word_o <= fit_valid ? word : 32'd0;
      word_pending <= tower_valid | (word_pending & !fit_valid);
      reader_busy <= tower_valid | fit_valid | word_pending;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      event_count <= 32'd0;
      trigger_count <= 32'd0;
    end else if (fit_valid) begin
      event_count <= event_count + 32'd1;
      if (held_energy[0]) begin
        trigger_count <= trigger_count + 32'd1;
      end
    end
  end

endmodule
