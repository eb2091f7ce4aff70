// ----------------------------------------------------------------------
// irt_level_store.sv : four banks of level records and ageing scrub
// ----------------------------------------------------------------------

module irt_level_store (
  input  logic        clk,
  input  logic        core_reset,

  input  logic        read_enable,
  input  logic        read_side,
  input  logic [7:0]  read_level,
  output logic [63:0] read_data,

  input  logic        write_enable,
  input  logic        write_side,
  input  logic [7:0]  write_level,
  input  logic [63:0] write_data,
  input  logic        write_slice,

  input  logic        sweep_active,
  input  logic [6:0]  sweep_row,

  input  logic        scrub_enable,
  input  logic        accept_slot,
  input  logic [15:0] local_coarse
);

  localparam logic [63:0] SliceMask = {16'h0000, 16'hFFFF, 32'h0000_0000};

  // ----------------------------------------------------------------------
  // Event access
  // ----------------------------------------------------------------------

  logic [1:0] read_bank;
  logic [6:0] read_row;
  logic [1:0] write_bank;
  logic [6:0] write_row;
  logic [3:0] event_read;
  logic [3:0] event_write;

  assign read_bank  = {read_side, read_level[0]};
  assign read_row   = read_level[7:1];
  assign write_bank = {write_side, write_level[0]};
  assign write_row  = write_level[7:1];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      event_read[bank]  = read_enable && read_bank == bank[1:0];
      event_write[bank] = write_enable && write_bank == bank[1:0];
    end
  end

  // ----------------------------------------------------------------------
  // Ageing scrub
  // ----------------------------------------------------------------------

  // The scrub reads a row of every bank in the accept-slot cycle, where the
  // event read port is idle, and writes the saturated slice in the next
  // cycle, where the event write port is idle. Its write carries the slice
  // alone, so an event's write of the other fields at the scrub's read edge
  // and an event's read at the scrub's write edge leave it standing; only
  // an event write of the slice at the read edge drops it.
  logic        scrub_read;
  logic        scrub_reading;
  logic [6:0]  scrub_row;
  logic [3:0]  written_at_read;
  logic [3:0]  scrub_write;
  logic [63:0] bank_read [4];

  assign scrub_read = scrub_enable && accept_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      scrub_reading <= 1'b0;
      scrub_row     <= '0;
    end else begin
      scrub_reading <= scrub_read;
      if (scrub_reading) begin
        scrub_row <= scrub_row + 7'd1;
      end
    end
  end

  // Drop rule: a slice written at the scrub's read edge is newer than the
  // one the scrub read
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      written_at_read[bank] <= event_write[bank] && write_slice && write_row == scrub_row;
    end
  end

  // Age test
  logic [15:0] slice [4];
  logic [15:0] age [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      slice[bank]       = bank_read[bank][47:32];
      age[bank]         = local_coarse - bank_read[bank][63:48];
      scrub_write[bank] = scrub_reading && age[bank][15] && slice[bank] != 16'hFFFF
                          && !written_at_read[bank];
    end
  end

  // Drop rule check
  assert property (@(posedge clk) disable iff (core_reset)
    (scrub_write & $past(event_write & {4{write_slice && write_row == scrub_row}})) == 4'b0000);

  // ----------------------------------------------------------------------
  // Bank controls
  // ----------------------------------------------------------------------

  logic [3:0]  bank_read_enable;
  logic [6:0]  bank_read_row;
  logic [3:0]  bank_write_enable;
  logic [6:0]  bank_write_row;
  logic [63:0] bank_write_data;
  logic [63:0] bank_write_mask;

  assign bank_read_enable  = event_read | {4{scrub_read}};
  assign bank_read_row     = read_enable ? read_row : scrub_row;
  assign bank_write_enable = event_write | scrub_write | {4{sweep_active}};

  always_comb begin
    if (sweep_active) begin
      bank_write_row  = sweep_row;
      bank_write_data = '0;
      bank_write_mask = '1;
    end else if (accept_slot) begin
      bank_write_row  = write_row;
      bank_write_data = write_data;
      bank_write_mask = write_slice ? '1 : ~SliceMask;
    end else begin
      bank_write_row  = scrub_row;
      bank_write_data = SliceMask;
      bank_write_mask = SliceMask;
    end
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  irt_level_ram u_bank0 (
    .clk          (clk),
    .read_enable  (bank_read_enable[0]),
    .read_row     (bank_read_row),
    .read_data    (bank_read[0]),
    .write_enable (bank_write_enable[0]),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  irt_level_ram u_bank1 (
    .clk          (clk),
    .read_enable  (bank_read_enable[1]),
    .read_row     (bank_read_row),
    .read_data    (bank_read[1]),
    .write_enable (bank_write_enable[1]),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  irt_level_ram u_bank2 (
    .clk          (clk),
    .read_enable  (bank_read_enable[2]),
    .read_row     (bank_read_row),
    .read_data    (bank_read[2]),
    .write_enable (bank_write_enable[2]),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  irt_level_ram u_bank3 (
    .clk          (clk),
    .read_enable  (bank_read_enable[3]),
    .read_row     (bank_read_row),
    .read_data    (bank_read[3]),
    .write_enable (bank_write_enable[3]),
    .write_row    (bank_write_row),
    .write_data   (bank_write_data),
    .write_mask   (bank_write_mask)
  );

  // ----------------------------------------------------------------------
  // Read selection
  // ----------------------------------------------------------------------

  logic [1:0] selected_bank;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      selected_bank <= read_bank;
    end
  end

  assign read_data = bank_read[selected_bank];

endmodule
