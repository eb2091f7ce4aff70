// ----------------------------------------------------------------------
// irt_rank.sv : insertion ranking of hidden reserves
// ----------------------------------------------------------------------

module irt_rank #(
  parameter int RANK_DEPTH = 32
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        op_valid,
  input  logic        op_insert,
  input  logic [9:0]  op_slot,
  input  logic        op_side,
  input  logic [7:0]  op_level,
  input  logic [31:0] op_value,
  input  logic        ctrl_phase,
  input  logic        snapshot_request,
  input  logic [5:0]  snapshot_index,
  output logic [31:0] snapshot_value,
  output logic [19:0] snapshot_order,
  output logic [15:0] snapshot_count
);

  typedef struct packed {
    logic [31:0] value;
    logic [7:0]  level;
    logic [9:0]  slot;
    logic        side;
  } rank_entry_t;

  localparam int PREFIX_LEVELS = $clog2(RANK_DEPTH);
  localparam int INDEX_RANGE   = 2 ** $bits(snapshot_index);

  logic [RANK_DEPTH-1:0] rank_valid;
  rank_entry_t           rank_entry [RANK_DEPTH];

  // ====================================================================
  // Cycle 5 : broadcast compare
  // ====================================================================

  logic [RANK_DEPTH-1:0] slot_match;
  logic [RANK_DEPTH-1:0] value_ge;
  logic [RANK_DEPTH-1:0] match_seen [PREFIX_LEVELS+1];

  for (genvar i = 0; i < RANK_DEPTH; i++) begin : g_compare
    // Level and side are not compared
    /* verilator lint_off UNUSEDSIGNAL */
    rank_entry_t entry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign entry         = rank_entry[i];
    assign slot_match[i] = rank_valid[i] && (entry.slot == op_slot);
    assign value_ge[i]   = rank_valid[i] && (entry.value >= op_value);
  end

  // Entries at or behind the removed one, as a parallel prefix OR
  assign match_seen[0] = slot_match;

  for (genvar level = 0; level < PREFIX_LEVELS; level++) begin : g_prefix
    assign match_seen[level+1] = match_seen[level] | (match_seen[level] << (1 << level));
  end

  // Operations are at least two cycles apart, so the compare always sees
  // the array after the previous move.
  logic                  op_valid_q;
  logic                  op_insert_q;
  rank_entry_t           new_entry;
  logic [RANK_DEPTH-1:0] keep_q;
  logic [RANK_DEPTH-1:0] value_ge_q;

  always_ff @(posedge clk) begin
    op_valid_q      <= op_valid;
    op_insert_q     <= op_insert;
    new_entry.value <= op_value;
    new_entry.level <= op_level;
    new_entry.slot  <= op_slot;
    new_entry.side  <= op_side;
    keep_q          <= ~match_seen[PREFIX_LEVELS];
    value_ge_q      <= value_ge;
  end

  // ====================================================================
  // Cycle 6 : remove, insert and shift
  // ====================================================================

  // Ahead of the insertion point, after the removed entry has closed up.
  // Valid entries are packed and sorted, so ahead is a thermometer code
  // and take_left needs no term of its own cell.
  logic [RANK_DEPTH-1:0] ahead;
  logic [RANK_DEPTH-1:0] ahead_previous;
  logic [RANK_DEPTH-1:0] keep_previous;
  logic [RANK_DEPTH-1:0] insert_mask;
  logic [RANK_DEPTH-1:0] take_new;
  logic [RANK_DEPTH-1:0] take_left;
  logic [RANK_DEPTH-1:0] take_right;

  assign ahead          = (keep_q & value_ge_q) | (~keep_q & (value_ge_q >> 1));
  assign ahead_previous = {ahead[RANK_DEPTH-2:0], 1'b1};
  assign keep_previous  = {keep_q[RANK_DEPTH-2:0], 1'b1};
  assign insert_mask    = {RANK_DEPTH{op_insert_q}};

  assign take_new   = insert_mask & ~ahead & ahead_previous;
  assign take_left  = insert_mask & ~ahead_previous & keep_previous;
  assign take_right = ~keep_q & (ahead | ~insert_mask);

  // Neighbours
  logic [RANK_DEPTH-1:0] valid_left;
  logic [RANK_DEPTH-1:0] valid_right;
  rank_entry_t           entry_left  [RANK_DEPTH];
  rank_entry_t           entry_right [RANK_DEPTH];

  assign valid_left  = rank_valid << 1;
  assign valid_right = rank_valid >> 1;

  for (genvar i = 0; i < RANK_DEPTH; i++) begin : g_neighbour
    assign entry_left[i]  = rank_entry[(i == 0) ? 0 : i - 1];
    assign entry_right[i] = rank_entry[(i == RANK_DEPTH - 1) ? i : i + 1];
  end

  // Each cell is clocked only when it moves or on the reset, so a clocked
  // cell always takes one of its three sources.
  logic [RANK_DEPTH-1:0] cell_enable;
  logic [RANK_DEPTH-1:0] cell_clk;

  assign cell_enable = {RANK_DEPTH{core_reset}} | ({RANK_DEPTH{op_valid_q}} & (take_new | take_left | take_right));

  for (genvar i = 0; i < RANK_DEPTH; i++) begin : g_cell
    irt_clock_gate u_cell_gate (
      .clk         (clk),
      .enable      (cell_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (cell_clk[i])
    );

    logic        cell_valid;
    rank_entry_t cell_entry;

    always_ff @(posedge cell_clk[i]) begin
      if (core_reset)
        cell_valid <= 1'b0;
      else if (take_new[i])
        cell_valid <= 1'b1;
      else if (take_left[i])
        cell_valid <= valid_left[i];
      else
        cell_valid <= valid_right[i];
    end

    always_ff @(posedge cell_clk[i]) begin
      if (take_new[i])
        cell_entry <= new_entry;
      else if (take_left[i])
        cell_entry <= entry_left[i];
      else
        cell_entry <= entry_right[i];
    end

    assign rank_valid[i] = cell_valid;
    assign rank_entry[i] = cell_entry;
  end

  // ====================================================================
  // Snapshot
  // ====================================================================

  // Copy only in the cycle that follows a clk_ctrl edge. A request left
  // high when a core reset stopped clk_ctrl must not copy again once the
  // divider restarts.
  logic phase_previous;
  logic snapshot_copy;
  logic snapshot_clk;

  always_ff @(posedge clk) begin
    phase_previous <= ctrl_phase;
  end

  assign snapshot_copy = snapshot_request && !ctrl_phase && phase_previous;

  irt_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_copy | core_reset),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  logic [RANK_DEPTH-1:0] snapshot_valid;
  rank_entry_t           snapshot_entry [RANK_DEPTH];

  always_ff @(posedge snapshot_clk) begin
    if (core_reset) begin
      snapshot_valid <= '0;
      snapshot_count <= '0;
    end else begin
      snapshot_valid <= rank_valid;
      snapshot_count <= snapshot_count + 16'd1;
    end
  end

  // Each copy is a register of its own scope, because synthesis folds a
  // register array into wide words whose flop names no longer match the
  // RTL.
  for (genvar i = 0; i < RANK_DEPTH; i++) begin : g_snapshot
    rank_entry_t entry;

    always_ff @(posedge snapshot_clk) begin
      entry <= rank_entry[i];
    end

    assign snapshot_entry[i] = entry;
  end

  // Readout by entry index
  logic [INDEX_RANGE-1:0] read_valid_padded;
  rank_entry_t            read_entry_padded [INDEX_RANGE];
  logic                   read_valid;
  rank_entry_t            read_entry;

  assign read_valid_padded = INDEX_RANGE'(snapshot_valid);

  for (genvar i = 0; i < INDEX_RANGE; i++) begin : g_read
    if (i < RANK_DEPTH) begin : g_entry
      assign read_entry_padded[i] = snapshot_entry[i];
    end else begin : g_empty
      assign read_entry_padded[i] = '0;
    end
  end

  assign read_valid     = read_valid_padded[snapshot_index];
  assign read_entry     = read_entry_padded[snapshot_index];
  assign snapshot_value = read_valid ? read_entry.value : 32'd0;
  assign snapshot_order = read_valid ? {read_entry.level, read_entry.slot, read_entry.side, 1'b1} : 20'd0;

endmodule
