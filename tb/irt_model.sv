// ----------------------------------------------------------------------
// irt_model.sv : untimed reference model of the tracker
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

package irt_model_pkg;

  // ----------------------------------------------------------------------
  // Formats
  // ----------------------------------------------------------------------

  localparam logic [1:0] ADD     = 2'd0;
  localparam logic [1:0] EXECUTE = 2'd1;
  localparam logic [1:0] CANCEL  = 2'd2;
  localparam logic [1:0] REPLACE = 2'd3;

  localparam logic [31:0] ID_VALUE      = 32'h4952_5401;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0003;
  localparam logic [31:0] HIDDEN_RESET  = 32'h0000_03E8;
  localparam logic [6:0]  COUNT_RESET   = 7'd4;
  localparam logic [14:0] WINDOW_RESET  = 15'h0040;

  typedef struct packed {
    logic [41:0] reserved;
    logic        reset;
    logic [31:0] time_ns;
    logic [31:0] quantity;
    logic [7:0]  level;
    logic [9:0]  slot;
    logic        side;
    logic [1:0]  kind;
  } event_t;

  typedef struct packed {
    logic [7:0]  level;
    logic [15:0] position;
    logic        side;
    logic [6:0]  refills;
    logic [31:0] executed;
    logic [31:0] remaining;
    logic [31:0] peak;
  } order_t;

  typedef struct packed {
    logic [15:0] stamp;
    logic [15:0] slice;
    logic [4:0]  carried;
    logic [10:0] live;
    logic [15:0] tail;
  } level_t;

  typedef struct packed {
    logic [29:0] hidden;
    logic [6:0]  refills;
    logic [7:0]  level;
    logic [9:0]  slot;
    logic        side;
    logic [7:0]  reason;
  } alert_t;

  typedef struct packed {
    logic [31:0] value;
    logic [9:0]  slot;
    logic        side;
    logic [7:0]  level;
  } entry_t;

  typedef struct packed {
    logic        insert;
    entry_t      entry;
  } rank_op_t;

  typedef struct packed {
    logic        alert;
    alert_t      data;
    logic        error;
    logic [2:0]  code;
    logic        refill;
    logic        finished;
    logic        rank;
    rank_op_t    op;
  } outcome_t;

  function automatic logic [15:0] coarse(logic [31:0] time_ns);
    return time_ns[25:10];
  endfunction

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

  class irt_model;
    order_t      orders [1024];
    level_t      levels [2][256];
    entry_t      ranking [$];
    int          depth;

    logic [1:0]  control;
    logic [31:0] hidden_threshold;
    logic [6:0]  count_threshold;
    logic [14:0] window;

    function new(int depth_value);
      depth = depth_value;
      reset_core();
      reset_control();
    endfunction

    function void reset_core();
      foreach (orders[i]) orders[i] = '0;
      foreach (levels[s, l]) levels[s][l] = '0;
      ranking.delete();
    endfunction

    function void reset_control();
      control          = CONTROL_RESET[1:0];
      hidden_threshold = HIDDEN_RESET;
      count_threshold  = COUNT_RESET;
      window           = WINDOW_RESET;
    endfunction

    // Field checks in code order
    function logic [2:0] check(event_t ev);
      order_t r = orders[ev.slot];
      if (ev.kind != CANCEL && ev.quantity == 0)                       return 3'd1;
      if (ev.kind == ADD && r.peak != 0)                               return 3'd2;
      if (ev.kind != ADD && r.peak == 0)                               return 3'd3;
      if (ev.kind != ADD && (r.side != ev.side || r.level != ev.level)) return 3'd4;
      if (ev.kind == EXECUTE && ev.quantity > r.remaining)             return 3'd5;
      return 3'd0;
    endfunction

    function logic [31:0] hidden_of(order_t r);
      return (r.executed > r.peak) ? r.executed - r.peak : 32'd0;
    endfunction

    function bit is_refill_add(event_t ev);
      level_t      l   = levels[ev.side][ev.level];
      logic [15:0] age = coarse(ev.time_ns) - l.stamp;
      return ev.quantity < 32'hFFFF && ev.quantity[15:0] == l.slice && age <= {1'b0, window};
    endfunction

    function outcome_t apply(event_t ev);
      outcome_t    out;
      order_t      r;
      level_t      l;
      logic        live;
      logic        written;
      logic [15:0] age;
      logic [31:0] hidden;
      logic [32:0] sum;

      out      = '0;
      out.code = check(ev);

      // Refused event
      if (out.code != 0) begin
        out.error             = 1'b1;
        out.alert             = control[1];
        out.data.reason       = {out.code, 1'b1, 4'b0000};
        out.data.side         = ev.side;
        out.data.slot         = ev.slot;
        out.data.level        = ev.level;
        return out;
      end

      r       = orders[ev.slot];
      l       = levels[ev.side][ev.level];
      live    = 1'b1;
      written = 1'b1;
      age     = coarse(ev.time_ns) - l.stamp;

      case (ev.kind)
        ADD: begin
          out.refill = is_refill_add(ev);
          r          = '0;
          r.peak     = ev.quantity;
          r.remaining = ev.quantity;
          r.side     = ev.side;
          r.level    = ev.level;
          r.position = l.tail;
          l.tail     = l.tail + 16'd1;
          l.live     = l.live + 11'd1;
          if (out.refill) begin
            r.refills  = {2'b00, l.carried} + 7'd1;
            r.executed = {16'd0, l.slice} * ({27'd0, l.carried} + 32'd1);
            l.carried  = '0;
          end
        end

        EXECUTE: begin
          sum         = {1'b0, r.executed} + {1'b0, ev.quantity};
          r.executed  = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
          r.remaining = r.remaining - ev.quantity;
          written     = r.remaining == 0;
          if (r.remaining == 0) begin
            if (ev.reset) begin
              out.refill  = 1'b1;
              r.remaining = r.peak;
              r.refills   = (r.refills == 7'd127) ? 7'd127 : r.refills + 7'd1;
              r.position  = l.tail;
              l.tail      = l.tail + 16'd1;
            end else begin
              out.finished = 1'b1;
              live         = 1'b0;
              l.live       = l.live - 11'd1;
              l.slice      = (r.peak >= 32'hFFFF) ? 16'hFFFF : r.peak[15:0];
              l.stamp      = coarse(ev.time_ns);
              l.carried    = (r.refills > 7'd31) ? 5'd31 : r.refills[4:0];
              r            = '0;
            end
          end
        end

        CANCEL: begin
          live   = 1'b0;
          l.live = l.live - 11'd1;
          r      = '0;
        end

        default: begin
          written = ev.quantity > r.remaining;
          if (written) begin
            r.position = l.tail;
            l.tail     = l.tail + 16'd1;
          end
          r.remaining = ev.quantity;
          if (ev.quantity > r.peak) r.peak = ev.quantity;
        end
      endcase

      // An aged record goes back saturated unless the event finishes an order
      if (written && !out.finished && age >= 16'd32768) l.slice = 16'hFFFF;

      orders[ev.slot]            = r;
      levels[ev.side][ev.level]  = l;

      // Threshold alert
      hidden = hidden_of(r);
      if (live) begin
        out.data.reason[0] = out.refill;
        out.data.reason[1] = hidden >= hidden_threshold;
        out.data.reason[2] = r.refills >= count_threshold;
        out.alert          = control[0] && (out.data.reason[1] || out.data.reason[2]);
        out.data.side      = ev.side;
        out.data.slot      = ev.slot;
        out.data.level     = ev.level;
        out.data.refills   = r.refills;
        out.data.hidden    = (hidden > 32'h3FFF_FFFF) ? 30'h3FFF_FFFF : hidden[29:0];
        if (!out.alert) out.data = '0;
      end

      // Ranking operation
      out.rank            = 1'b1;
      out.op.insert       = live && hidden != 0;
      out.op.entry.value  = hidden;
      out.op.entry.slot   = ev.slot;
      out.op.entry.side   = ev.side;
      out.op.entry.level  = ev.level;
      return out;
    endfunction

    // Remove the slot, then insert behind every equal or larger value
    function void rank_apply(rank_op_t op);
      int position;
      foreach (ranking[i]) begin
        if (ranking[i].slot == op.entry.slot) begin
          ranking.delete(i);
          break;
        end
      end
      if (!op.insert) return;
      position = ranking.size();
      foreach (ranking[i]) begin
        if (ranking[i].value < op.entry.value) begin
          position = i;
          break;
        end
      end
      if (position >= depth) return;
      ranking.insert(position, op.entry);
      if (ranking.size() > depth) void'(ranking.pop_back());
    endfunction

    // Ageing scrub after a full pass at local coarse time now
    function void scrub(logic [15:0] now);
      for (int row = 0; row < 128; row++) scrub_row(row, now);
    endfunction

    // Scrub of one row, levels 2 row and 2 row + 1 of both sides
    function void scrub_row(int row, logic [15:0] now);
      logic [15:0] age;
      for (int s = 0; s < 2; s++)
        for (int l = 2 * row; l < 2 * row + 2; l++) begin
          age = now - levels[s][l].stamp;
          if (age >= 16'd32768) levels[s][l].slice = 16'hFFFF;
        end
    endfunction

    function int live_count();
      int count = 0;
      foreach (orders[i]) if (orders[i].peak != 0) count++;
      return count;
    endfunction
  endclass

endpackage
