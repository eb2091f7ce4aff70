// ----------------------------------------------------------------------
// irt_update.sv : order and level record update
// ----------------------------------------------------------------------

module irt_update (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [14:0]  cfg_window,

  input  logic         ingress_valid,
  input  logic [1:0]   ingress_type,
  input  logic         ingress_side,
  input  logic [9:0]   ingress_slot,
  input  logic [7:0]   ingress_level,
  input  logic [31:0]  ingress_quantity,
  input  logic [15:0]  ingress_coarse,
  input  logic         ingress_reset,

  input  logic [127:0] order_read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] order_bank_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   order_bank_select,
  input  logic [63:0]  level_read_data,

  output logic         order_write_enable,
  output logic [9:0]   order_write_slot,
  output logic [127:0] order_write_data,
  output logic         level_write_enable,
  output logic         level_write_side,
  output logic [7:0]   level_write_level,
  output logic [63:0]  level_write_data,
  output logic         level_write_slice,

  output logic         result_valid,
  output logic [2:0]   result_code,
  output logic         result_error,
  output logic         result_refill,
  output logic         result_live,
  output logic         result_side,
  output logic [9:0]   result_slot,
  output logic [7:0]   result_level
);

  localparam logic [1:0] TypeAdd     = 2'd0;
  localparam logic [1:0] TypeExecute = 2'd1;
  localparam logic [1:0] TypeCancel  = 2'd2;
  localparam logic [1:0] TypeReplace = 2'd3;

  localparam logic [2:0] CodeNone     = 3'd0;
  localparam logic [2:0] CodeZero     = 3'd1;
  localparam logic [2:0] CodeBusy     = 3'd2;
  localparam logic [2:0] CodeFree     = 3'd3;
  localparam logic [2:0] CodeMismatch = 3'd4;
  localparam logic [2:0] CodeOverfill = 3'd5;

  // ----------------------------------------------------------------------
  // Decode (cycle 1)
  // ----------------------------------------------------------------------

  logic        decode_valid;
  logic [1:0]  decode_type;
  logic        decode_side;
  logic [9:0]  decode_slot;
  logic [7:0]  decode_level;
  logic [31:0] decode_quantity;
  logic [15:0] decode_coarse;
  logic        decode_reset;
  logic        decode_zero;
  logic        decode_small;
  logic        decode_order_match;
  logic        decode_level_match;

  logic        read_valid;
  logic        read_side;
  logic [9:0]  read_slot;
  logic [7:0]  read_level;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= ingress_valid;
    end
  end

  // The event accepted two cycles earlier is in the read stage now. It
  // writes its records one edge after this event reads them, so a match is
  // kept for forwarding.
  always_ff @(posedge clk) begin
    decode_type        <= ingress_type;
    decode_side        <= ingress_side;
    decode_slot        <= ingress_slot;
    decode_level       <= ingress_level;
    decode_quantity    <= ingress_quantity;
    decode_coarse      <= ingress_coarse;
    decode_reset       <= ingress_reset;
    decode_zero        <= ingress_quantity == 32'd0;
    decode_small       <= ingress_quantity < 32'h0000_FFFF;
    decode_order_match <= read_valid && ingress_slot == read_slot;
    decode_level_match <= read_valid && {ingress_side, ingress_level} == {read_side, read_level};
  end

  // ----------------------------------------------------------------------
  // Read and forward (cycle 2)
  // ----------------------------------------------------------------------

  // Forwarding from the result registers
  // Side and level of the selected record feed only the parallel compares
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] order_selected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]  level_selected;

  assign order_selected = decode_order_match && order_write_enable ? order_write_data : order_read_data;
  assign level_selected = decode_level_match && level_write_enable ? level_write_data : level_read_data;

  // Record compares, made on every bank output and on the forwarded
  // record in parallel and selected afterwards, so that the bank select
  // and the forwarding mux stay out of the compare path.
  logic [4:0] bank_flags [5];
  logic [4:0] order_flags;

  for (genvar bank = 0; bank < 5; bank++) begin : g_flags
    logic [31:0] record_peak;
    logic [31:0] record_remaining;
    logic [8:0]  record_place;

    if (bank < 4) begin : g_bank
      assign record_peak      = order_bank_data[bank*128 +: 32];
      assign record_remaining = order_bank_data[bank*128 + 32 +: 32];
      assign record_place     = {order_bank_data[bank*128 + 103], order_bank_data[bank*128 + 120 +: 8]};
    end else begin : g_forward
      assign record_peak      = order_write_data[31:0];
      assign record_remaining = order_write_data[63:32];
      assign record_place     = {order_write_data[103], order_write_data[127:120]};
    end

    assign bank_flags[bank][4] = record_peak != 32'd0;
    assign bank_flags[bank][3] = record_place != {decode_side, decode_level};
    assign bank_flags[bank][2] = decode_quantity > record_remaining;
    assign bank_flags[bank][1] = decode_quantity > record_peak;
    assign bank_flags[bank][0] = decode_quantity == record_remaining;
  end

  assign order_flags = decode_order_match && order_write_enable ? bank_flags[4] : bank_flags[{1'b0, order_bank_select}];

  logic [1:0]   read_type;
  logic [31:0]  read_quantity;
  logic [15:0]  read_coarse;
  logic         read_reset;
  logic         read_zero;
  logic [31:0]  peak;
  logic [31:0]  remaining;
  logic [31:0]  executed;
  logic [6:0]   refills;
  logic [15:0]  order_sequence;
  logic [15:0]  tail;
  logic [10:0]  live_count;
  logic [4:0]   carried;
  logic [15:0]  slice;
  logic [15:0]  stamp;
  logic         order_live;
  logic         mismatch;
  logic         above_remaining;
  logic         above_peak;
  logic         exhausted;
  logic         same_size;
  logic [15:0]  age;
  logic [5:0]   chain_length;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_type       <= decode_type;
    read_side       <= decode_side;
    read_slot       <= decode_slot;
    read_level      <= decode_level;
    read_quantity   <= decode_quantity;
    read_coarse     <= decode_coarse;
    read_reset      <= decode_reset;
    read_zero       <= decode_zero;
    peak            <= order_selected[31:0];
    remaining       <= order_selected[63:32];
    executed        <= order_selected[95:64];
    refills         <= order_selected[102:96];
    order_sequence  <= order_selected[119:104];
    tail            <= level_selected[15:0];
    live_count      <= level_selected[26:16];
    carried         <= level_selected[31:27];
    slice           <= level_selected[47:32];
    stamp           <= level_selected[63:48];
    order_live      <= order_flags[4];
    mismatch        <= order_flags[3];
    above_remaining <= order_flags[2];
    above_peak      <= order_flags[1];
    exhausted       <= order_flags[0];
    same_size       <= decode_small && decode_quantity[15:0] == level_selected[47:32];
    age             <= decode_coarse - level_selected[63:48];
    chain_length    <= {1'b0, level_selected[31:27]} + 6'd1;
  end

  // ----------------------------------------------------------------------
  // Update (cycle 3)
  // ----------------------------------------------------------------------

  // Event type
  logic is_add;
  logic is_execute;
  logic is_cancel;
  logic is_replace;

  assign is_add     = read_type == TypeAdd;
  assign is_execute = read_type == TypeExecute;
  assign is_cancel  = read_type == TypeCancel;
  assign is_replace = read_type == TypeReplace;

  // Field checks
  logic [2:0] code;

  always_comb begin
    if (read_zero && !is_cancel) begin
      code = CodeZero;
    end else if (is_add && order_live) begin
      code = CodeBusy;
    end else if (!is_add && !order_live) begin
      code = CodeFree;
    end else if (!is_add && mismatch) begin
      code = CodeMismatch;
    end else if (is_execute && above_remaining) begin
      code = CodeOverfill;
    end else begin
      code = CodeNone;
    end
  end

  // Same-size refill
  logic refill_match;

  assign refill_match = same_size && age <= {1'b0, cfg_window};

  // Arithmetic
  logic [21:0] chain_volume;
  logic [31:0] remaining_left;
  logic [32:0] executed_sum;
  logic [31:0] executed_next;
  logic [6:0]  refills_next;
  logic [15:0] slice_next;
  logic [4:0]  carried_next;

  assign chain_volume   = slice * chain_length;
  assign remaining_left = remaining - read_quantity;
  assign executed_sum   = {1'b0, executed} + {1'b0, read_quantity};
  assign executed_next  = executed_sum[32] ? 32'hFFFF_FFFF : executed_sum[31:0];
  assign refills_next   = refills == 7'd127 ? refills : refills + 7'd1;
  assign slice_next     = peak[31:16] != 16'd0 || peak[15:0] == 16'hFFFF ? 16'hFFFF : peak[15:0];
  assign carried_next   = refills[6:5] != 2'd0 ? 5'd31 : refills[4:0];

  // Ageing: a record read at an age of half the time field's range or more
  // is written back with its slice saturated, as the scrub would write it,
  // so that events on the record at the scrub's edges can't keep an old
  // exhaustion alive until the time field wraps
  logic aged;

  assign aged = age[15];

  // Outcome
  logic        refill_execute;
  logic        finish;
  logic        advance;
  logic        order_cleared;
  logic        level_changed;
  logic [31:0] peak_new;
  logic [31:0] remaining_new;
  logic [31:0] executed_new;
  logic [6:0]  refills_new;
  logic [15:0] sequence_new;
  logic [15:0] tail_new;
  logic [10:0] live_new;
  logic [4:0]  carried_new;
  logic [15:0] slice_new;
  logic [15:0] stamp_new;

  assign refill_execute = is_execute && exhausted && read_reset;
  assign finish         = is_execute && exhausted && !read_reset;
  assign advance        = is_add || refill_execute || (is_replace && above_remaining);
  assign order_cleared  = is_cancel || finish;
  assign level_changed  = advance || order_cleared;

  always_comb begin
    peak_new      = peak;
    remaining_new = remaining;
    executed_new  = executed;
    refills_new   = refills;
    sequence_new  = advance ? tail : order_sequence;
    case (read_type)
      TypeAdd: begin
        peak_new      = read_quantity;
        remaining_new = read_quantity;
        executed_new  = refill_match ? {10'd0, chain_volume} : 32'd0;
        refills_new   = refill_match ? {1'b0, chain_length} : 7'd0;
      end
      TypeExecute: begin
        remaining_new = exhausted ? peak : remaining_left;
        executed_new  = executed_next;
        refills_new   = exhausted ? refills_next : refills;
      end
      TypeReplace: begin
        peak_new      = above_peak ? read_quantity : peak;
        remaining_new = read_quantity;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    tail_new    = advance ? tail + 16'd1 : tail;
    live_new    = live_count;
    carried_new = carried;
    slice_new   = slice;
    stamp_new   = stamp;
    if (is_add) begin
      live_new = live_count + 11'd1;
      if (refill_match) begin
        carried_new = 5'd0;
      end
    end
    if (order_cleared) begin
      live_new = live_count - 11'd1;
    end
    if (finish) begin
      carried_new = carried_next;
      slice_new   = slice_next;
      stamp_new   = read_coarse;
    end else if (aged) begin
      slice_new   = 16'hFFFF;
    end
  end

  // ----------------------------------------------------------------------
  // Result registers
  // ----------------------------------------------------------------------

  logic pass;

  assign pass = read_valid && code == CodeNone;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid       <= 1'b0;
      result_error       <= 1'b0;
      result_refill      <= 1'b0;
      order_write_enable <= 1'b0;
      level_write_enable <= 1'b0;
    end else begin
      result_valid       <= read_valid;
      result_error       <= read_valid && code != CodeNone;
      result_refill      <= pass && ((is_add && refill_match) || refill_execute);
      order_write_enable <= pass;
      level_write_enable <= pass && level_changed;
    end
  end

  always_ff @(posedge clk) begin
    result_code       <= code;
    result_live       <= !order_cleared;
    result_side       <= read_side;
    result_slot       <= read_slot;
    result_level      <= read_level;
    level_write_slice <= finish || aged;
    if (order_cleared) begin
      order_write_data <= '0;
    end else begin
      order_write_data <= {read_level, sequence_new, read_side, refills_new,
                           executed_new, remaining_new, peak_new};
    end
    level_write_data <= {stamp_new, slice_new, carried_new, live_new, tail_new};
  end

  assign order_write_slot  = result_slot;
  assign level_write_side  = result_side;
  assign level_write_level = result_level;

endmodule
