// Register file of crystal energies, two write ports and four read ports.
// Every beat adds the two ends of both crystals with saturation and writes the pair into the
// slot of its layer (layer mod LAYERS_HELD). At the edge after the second beat of a group, the
// four crystals of that group go out on the read bus, one per port, together with the event's
// copies of the limits. A slot is read out long before a later layer comes back to it, so the
// writer never waits for the readers.
module caltrg_regfile
  import caltrg_pkg::*;
#(
  parameter int LAYERS_HELD = 4
) (
  input  logic             clk,
  input  logic             reset,

  // End energies
  input  logic             end_valid,
  input  logic [3:0][15:0] end_energy,

  // Event copies
  input  logic [23:0]      event_threshold_low,
  input  logic [23:0]      event_threshold_high,
  input  logic [19:0]      event_layer_threshold,
  input  logic [15:0]      event_slope_limit,

  // Crystal pair
  output logic             crystal_valid,
  output logic [5:0]       crystal_index,
  output logic [15:0]      crystal_even,
  output logic [15:0]      crystal_odd,

  // Read bus
  output logic             read_valid,
  output logic             read_first,
  output logic             read_last,
  output logic [2:0]       read_layer,
  output logic [1:0]       read_group,
  output logic [3:0][15:0] read_data,
  output logic [23:0]      read_threshold_low,
  output logic [23:0]      read_threshold_high,
  output logic [19:0]      read_layer_threshold,
  output logic [15:0]      read_slope_limit,

  output logic             regfile_busy
);

  localparam int SLOT_W = $clog2(LAYERS_HELD);
  localparam int QUAD_W = $clog2(3 * LAYERS_HELD);
  localparam int ENTRIES = LAYERS_HELD * CRYSTALS;

  // Crystal energies
  logic [16:0] sum_even;
  logic [16:0] sum_odd;

  assign sum_even = {1'b0, end_energy[0]} + {1'b0, end_energy[1]};
  assign sum_odd = {1'b0, end_energy[2]} + {1'b0, end_energy[3]};
  assign crystal_even = sum_even[16] ? 16'hFFFF : sum_even[15:0];
  assign crystal_odd = sum_odd[16] ? 16'hFFFF : sum_odd[15:0];

  // Write position
  logic [2:0]        write_pair;
  logic [2:0]        write_layer;
  logic [SLOT_W-1:0] write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= 3'd0;
      write_layer <= 3'd0;
    end else if (end_valid) begin
      if (write_pair == 3'(BEATS_PER_LAYER - 1)) begin
        write_pair <= 3'd0;
        write_layer <= write_layer + 3'd1;
      end else begin
        write_pair <= write_pair + 3'd1;
      end
    end
  end

  assign write_slot = SLOT_W'(write_layer % 3'(LAYERS_HELD));
  assign crystal_valid = end_valid;
  assign crystal_index = 6'(write_layer) * 6'(BEATS_PER_LAYER) + 6'(write_pair);

  // Entries
  // Crystal c of slot s is entry 12s + c, so group g of slot s is entries 4(3s + g) to
  // 4(3s + g) + 3 and read port p only ever sees entries 4q + p.
  logic [16*ENTRIES-1:0] entries;

  for (genvar slot = 0; slot < LAYERS_HELD; slot++) begin : slots
    for (genvar pair = 0; pair < BEATS_PER_LAYER; pair++) begin : pairs
      always_ff @(posedge clk) begin
        if (end_valid && write_slot == SLOT_W'(slot) && write_pair == 3'(pair)) begin
          entries[16*(CRYSTALS*slot+2*pair) +: 16] <= crystal_even;
          entries[16*(CRYSTALS*slot+2*pair+1) +: 16] <= crystal_odd;
        end
      end
    end
  end

  // Read request
  // Pairs 1, 3 and 5 complete groups 0, 1 and 2 of a layer.
  logic              group_complete;
  logic              read_pending;
  logic [QUAD_W-1:0] pending_quad;
  logic [2:0]        pending_layer;
  logic [1:0]        pending_group;
  logic              pending_first;

  assign group_complete = end_valid & write_pair[0];

  always_ff @(posedge clk) begin
    if (group_complete) begin
      pending_quad <= QUAD_W'(3 * write_slot + write_pair[2:1]);
      pending_layer <= write_layer;
      pending_group <= write_pair[2:1];
    end
  end

  assign pending_first = (pending_layer == 3'd0) && (pending_group == 2'd0);

  // Read ports
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_layer <= pending_layer;
      read_group <= pending_group;
      read_first <= pending_first;
      read_last <= (pending_layer == 3'(LAYERS - 1)) && (pending_group == 2'd2);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : ports
    always_ff @(posedge clk) begin
      if (read_pending) begin
        read_data[port] <= entries[16*{pending_quad, 2'(port)} +: 16];
      end
    end
  end

  // Copies are taken at the event's first read only. By its last read the input register can
  // already hold the next event's copies.
  always_ff @(posedge clk) begin
    if (read_pending & pending_first) begin
      read_threshold_low <= event_threshold_low;
      read_threshold_high <= event_threshold_high;
      read_layer_threshold <= event_layer_threshold;
      read_slope_limit <= event_slope_limit;
    end
  end

  // Valids
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      regfile_busy <= 1'b0;
    end else begin
      read_pending <= group_complete;
      read_valid <= read_pending;
      regfile_busy <= group_complete | read_pending;
    end
  end

endmodule
