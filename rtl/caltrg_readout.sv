// Event buffer for the readout stream, built from two SRAMs used as one 64-bit wide pair.
// Two beats are staged and written together at one address (bank 0 the even beat, bank 1 the
// odd one), and reads take both banks in the cycles between writes, so words go in and out at
// one per cycle. An admitted event reserves one of ten slots of 24 addresses, and the slot is
// released when the event's last word leaves on the stream.
module caltrg_readout
  import caltrg_pkg::*;
(
  input  logic        clock,
  input  logic        reset_early,
  input  logic        reset,

  // Crystal energies of one beat and event admission
  input  logic        admit,
  input  logic        crystal_valid,
  input  logic [15:0] crystal_even,
  input  logic [15:0] crystal_odd,

  // Readout stream
  output logic [31:0] rd_data_o,
  output logic        rd_last_o,
  output logic        rd_valid_o,
  input  logic        rd_ready_i,

  output logic        readout_room,
  output logic        readout_busy
);

  localparam int ROWS = EVENT_SLOTS * SLOT_ADDRESSES;
  localparam int WORDS_HELD = 5;

  // Slot credit
  logic [3:0] slots_used;
  logic [3:0] slots_used_next;
  logic       word_taken;
  logic       event_taken;

  assign word_taken = rd_valid_o & rd_ready_i;
  assign event_taken = word_taken & rd_last_o;

  always_comb begin
    slots_used_next = slots_used;
    if (admit & ~event_taken) begin
      slots_used_next = slots_used + 4'd1;
    end
    if (event_taken & ~admit) begin
      slots_used_next = slots_used - 4'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slots_used <= 4'd0;
      readout_room <= 1'b1;
      readout_busy <= 1'b0;
    end else begin
      slots_used <= slots_used_next;
      readout_room <= slots_used_next < 4'(EVENT_SLOTS);
      readout_busy <= slots_used_next != 4'd0;
    end
  end

  // Beat staging
  logic        write_odd;
  logic        write_issue;
  logic [31:0] bank_even_data;
  logic [31:0] bank_odd_data;

  assign write_issue = crystal_valid & write_odd;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_odd <= 1'b0;
    end else if (crystal_valid) begin
      write_odd <= ~write_odd;
    end
  end

  // The even beat stays in its register while the pair is written, because
  // the next even beat can only arrive at the SRAM's own capture edge.
  always_ff @(posedge clock) begin
    if (crystal_valid & ~write_odd) begin
      bank_even_data <= {crystal_odd, crystal_even};
    end
    if (write_issue) begin
      bank_odd_data <= {crystal_odd, crystal_even};
    end
  end

  // Write and read positions
  logic [7:0] write_row;
  logic [7:0] read_row;
  logic [4:0] read_event_row;
  logic [7:0] rows_stored;
  logic [2:0] words_queued;
  logic [2:0] words_queued_left;
  logic       read_issue;

  // Words queued counts every word read from the SRAMs and not yet taken by
  // the stream. A read is issued only while three or fewer are queued, so its
  // pair always finds a free capture register even if the stream stalls.
  assign words_queued_left = words_queued - {2'd0, word_taken};
  assign read_issue = ~write_issue & (rows_stored != 8'd0) & (words_queued_left <= 3'(WORDS_HELD - 2));

  always_ff @(posedge clock) begin
    if (reset) begin
      write_row <= 8'd0;
      read_row <= 8'd0;
      read_event_row <= 5'd0;
      rows_stored <= 8'd0;
      words_queued <= 3'd0;
    end else begin
      if (write_issue) begin
        write_row <= (write_row == 8'(ROWS - 1)) ? 8'd0 : write_row + 8'd1;
      end
      if (read_issue) begin
        read_row <= (read_row == 8'(ROWS - 1)) ? 8'd0 : read_row + 8'd1;
        read_event_row <= (read_event_row == 5'(SLOT_ADDRESSES - 1)) ? 5'd0 : read_event_row + 5'd1;
      end
      rows_stored <= rows_stored + {7'd0, write_issue} - {7'd0, read_issue};
      words_queued <= words_queued_left + (read_issue ? 3'd2 : 3'd0);
    end
  end

  // SRAM pins
  logic       sram_enable;
  logic       sram_write;
  logic       sram_read;
  logic       sram_last;
  logic [7:0] sram_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_enable <= write_issue | read_issue;
      sram_write <= write_issue;
      sram_read <= read_issue;
    end
  end

  always_ff @(posedge clock) begin
    if (write_issue) begin
      sram_address <= write_row;
    end else if (read_issue) begin
      sram_address <= read_row;
      sram_last <= read_event_row == 5'(SLOT_ADDRESSES - 1);
    end
  end

  logic [31:0] bank_even_read;
  logic [31:0] bank_odd_read;

  caltrg_sram bank_even (
    .clk        (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (bank_even_data),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  (bank_even_read)
  );

  caltrg_sram bank_odd (
    .clk        (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .read       (sram_read),
    .address    (sram_address),
    .write_data (bank_odd_data),
    .bit_mask   (32'hFFFF_FFFF),
    .read_data  (bank_odd_read)
  );

  // Capture at the SRAM pins, two pairs used in turn
  logic        arrive;
  logic        arrive_last;
  logic        arrive_entry;
  logic [1:0]  entry_full;
  logic [1:0]  entry_last;
  logic [31:0] entry_even [2];
  logic [31:0] entry_odd [2];

  always_ff @(posedge clock) begin
    if (reset) begin
      arrive <= 1'b0;
    end else begin
      arrive <= sram_read;
    end
    arrive_last <= sram_last;
  end

  always_ff @(posedge clock) begin
    if (arrive) begin
      entry_even[arrive_entry] <= bank_even_read;
      entry_odd[arrive_entry] <= bank_odd_read;
      entry_last[arrive_entry] <= arrive_last;
    end
  end

  // Output word
  logic take_entry;
  logic take_odd;
  logic move;

  assign move = entry_full[take_entry] & (~rd_valid_o | rd_ready_i);

  always_ff @(posedge clock) begin
    if (reset) begin
      arrive_entry <= 1'b0;
      take_entry <= 1'b0;
      take_odd <= 1'b0;
      entry_full <= 2'b00;
    end else begin
      if (move & take_odd) begin
        entry_full[take_entry] <= 1'b0;
        take_entry <= ~take_entry;
      end
      if (move) begin
        take_odd <= ~take_odd;
      end
      if (arrive) begin
        entry_full[arrive_entry] <= 1'b1;
        arrive_entry <= ~arrive_entry;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset_early | reset) begin
      rd_valid_o <= 1'b0;
      rd_data_o <= 32'd0;
      rd_last_o <= 1'b0;
    end else if (move) begin
      rd_valid_o <= 1'b1;
      rd_data_o <= take_odd ? entry_odd[take_entry] : entry_even[take_entry];
      rd_last_o <= take_odd & entry_last[take_entry];
    end else if (word_taken) begin
      rd_valid_o <= 1'b0;
      rd_data_o <= 32'd0;
      rd_last_o <= 1'b0;
    end
  end

endmodule
