// Input register, beat count and event admission.
// Inside an event fe_ready_o stays 1, so the front end never stalls on the block. At an event
// boundary it opens only while RUN is set, the readout buffer has room for a whole event and no
// table access is pending. The event's copies of the limits are taken with beat 0 and kept until
// the next beat 0.
module caltrg_input
  import caltrg_pkg::*;
(
  input  logic         clk,
  input  logic         input_clk,
  input  logic         reset,
  input  logic         reset_early,

  // Front-end stream
  input  logic [191:0] fe_data_i,
  input  logic         fe_valid_i,
  output logic         fe_ready_o,

  // Admission
  input  logic         run,
  input  logic         readout_room,
  input  logic         table_pending,
  input  logic         pipeline_busy,

  // Register values
  input  logic [11:0]  sat_level,
  input  logic [23:0]  threshold_low,
  input  logic [23:0]  threshold_high,
  input  logic [19:0]  layer_threshold,
  input  logic [15:0]  slope_limit,

  // Beat
  output logic         beat_valid,
  output logic [191:0] beat_data,
  output logic [5:0]   beat_number,
  output logic         admit,

  // Event copies
  output logic [11:0]  event_sat_level,
  output logic [23:0]  event_threshold_low,
  output logic [23:0]  event_threshold_high,
  output logic [19:0]  event_layer_threshold,
  output logic [15:0]  event_slope_limit,

  output logic         halted
);

  logic       accept;
  logic [5:0] beat_count;
  logic       first_beat;
  logic       last_beat;
  logic       boundary_next;
  logic       open_boundary;

  assign accept = fe_valid_i & fe_ready_o;
  assign first_beat = (beat_count == 6'd0);
  assign last_beat = (beat_count == 6'(BEATS - 1));
  assign beat_number = beat_count;

  // Beat count
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 6'd0;
    end else if (accept) begin
      if (last_beat) begin
        beat_count <= 6'd0;
      end else begin
        beat_count <= beat_count + 6'd1;
      end
    end
  end

  // Ready
  assign boundary_next = accept ? last_beat : first_beat;
  assign open_boundary = run & readout_room & !table_pending;

  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      fe_ready_o <= 1'b0;
    end else begin
      fe_ready_o <= !boundary_next | open_boundary;
    end
  end

  // Beat strobes
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      admit <= 1'b0;
    end else begin
      beat_valid <= accept;
      admit <= accept & first_beat;
    end
  end

  // Input register
  // The input clock runs only at an accepted beat or in reset, so these load without an enable.
  always_ff @(posedge input_clk) begin
    beat_data <= fe_data_i;
  end

  // Event copies
  always_ff @(posedge input_clk) begin
    if (accept & first_beat) begin
      event_sat_level <= sat_level;
      event_threshold_low <= threshold_low;
      event_threshold_high <= threshold_high;
      event_layer_threshold <= layer_threshold;
      event_slope_limit <= slope_limit;
    end
  end

  // Halted
  // An open fe_ready_o at a boundary may take beat 0 at this very edge, so it counts as busy.
  always_ff @(posedge clk) begin
    if (reset_early | reset) begin
      halted <= 1'b0;
    end else begin
      halted <= !run & !fe_ready_o & first_beat & !beat_valid & !pipeline_busy;
    end
  end

endmodule
