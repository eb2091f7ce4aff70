// ----------------------------------------------------------------------
// irt_tb.sv : top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module irt_tb;
  import irt_model_pkg::*;

  // ----------------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ctrl_rst_n;
  logic         event_valid;
  logic         event_ready;
  logic [127:0] event_data;
  logic         alert_valid;
  logic         alert_ready;
  logic [63:0]  alert_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         ctrl_phase;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  huanuco_irt dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .event_valid   (event_valid),
    .event_ready   (event_ready),
    .event_data    (event_data),
    .alert_valid   (alert_valid),
    .alert_ready   (alert_ready),
    .alert_data    (alert_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ctrl_phase    (ctrl_phase),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ----------------------------------------------------------------------
  // Types and register map
  // ----------------------------------------------------------------------

  typedef struct {
    alert_t data;
    longint accepted;
    longint prev_take;
    longint first_seen;
    bit     flagged;
  } expect_t;

  typedef struct {
    longint due;
    bit     error;
    bit     refill;
  } count_t;

  typedef struct {
    longint   due;
    rank_op_t op;
  } rank_due_t;

  typedef struct {
    int     idle;
    event_t ev;
  } item_t;

  typedef struct {
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          lead;
    int          lag;
    int          resp;
    int          id;
  } axi_op_t;

  typedef struct {
    logic        side;
    logic [7:0]  level;
    logic [31:0] size;
  } exhaust_t;

  localparam logic [11:0] A_ID       = 12'h000;
  localparam logic [11:0] A_CONTROL  = 12'h004;
  localparam logic [11:0] A_HIDDEN   = 12'h008;
  localparam logic [11:0] A_COUNT    = 12'h00C;
  localparam logic [11:0] A_WINDOW   = 12'h010;
  localparam logic [11:0] A_DEPTH    = 12'h014;
  localparam logic [11:0] A_SNAPSHOT = 12'h018;
  localparam logic [11:0] A_EVENTS   = 12'h020;
  localparam logic [11:0] A_REFILLS  = 12'h028;
  localparam logic [11:0] A_ALERTS   = 12'h030;
  localparam logic [11:0] A_ERRORS   = 12'h038;
  localparam logic [11:0] A_RANK     = 12'h400;

  localparam longint COUNTER_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // ----------------------------------------------------------------------
  // Run settings and bookkeeping
  // ----------------------------------------------------------------------

  real         period_ns;
  string       test_name;
  int unsigned seed;
  longint      cycle_limit;

  irt_model    model;
  irt_model    plan;
  longint      cycle;
  int          mismatches;
  bit          started;
  bit          ctrl_edge_now;
  event        edge_done;

  // Outputs as sampled just prior each edge
  logic        seen_event_ready;
  logic        seen_alert_valid;
  logic [63:0] seen_alert_data;
  logic        seen_ctrl_phase;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [31:0] seen_rdata;
  logic [1:0]  seen_rresp;
  logic        last_phase;
  logic [39:0] last_port;
  bit          last_plain;

  // Resets
  logic        core_request;
  logic        ctrl_request;
  bit          core_low;
  bit          ctrl_low;
  longint      core_fall;
  longint      core_rise;
  longint      ctrl_fall;
  longint      ctrl_rise;
  bit          sweep_wait;
  bit          sweep_flagged;
  longint      sweep_end;
  int          parity;
  bit          cr_active;
  int          cr_after_fall;
  int          cr_after_rise;
  bit          cr_cleared;
  bit          cr_touched;

  // Event feed
  item_t       feed [$];
  event_t      offer;
  bit          offer_busy;
  int          idle_left;
  int          gen_left;
  logic [31:0] feed_time;
  int          time_jitter;
  logic [31:0] idle_lead;
  exhaust_t    exhausts [$];
  int          mix [8];
  int          mix_slots;
  int          mix_levels;

  // Alerts and scoreboard
  expect_t     expected [$];
  longint      last_take;
  longint      last_accept;
  longint      accepts [$];
  count_t      count_due [$];
  rank_due_t   rank_due [$];
  int          ready_percent;
  bit          ready_toggle;

  // Registers as the bench expects them
  longint      cnt_events;
  longint      cnt_errors;
  longint      cnt_refills;
  longint      cnt_alerts;
  longint      hold_events;
  longint      hold_errors;
  longint      hold_refills;
  longint      hold_alerts;
  entry_t      copy [$];
  logic [15:0] snap_count;
  bit          snap_pending;
  int          depth;
  bit          depth_known;

  // AXI slave as the bench expects it
  bit          t_aw_held;
  logic [11:0] t_aw_addr;
  bit          t_w_held;
  logic [31:0] t_w_data;
  logic [3:0]  t_w_strb;
  bit          t_b_pend;
  bit          t_ar_busy;
  bit          t_r_sample;
  logic [11:0] t_r_addr;
  bit          t_r_pend;
  logic [31:0] t_r_data;
  bit          t_r_check;
  bit          t_r_flagged;

  // AXI master
  axi_op_t     write_queue [$];
  axi_op_t     read_queue [$];
  axi_op_t     m_wop;
  axi_op_t     m_rop;
  bit          m_wbusy;
  bit          m_rbusy;
  bit          m_aw_done;
  bit          m_w_done;
  bit          m_ar_done;
  int          m_aw_wait;
  int          m_w_wait;
  int          m_b_wait;
  int          m_ar_wait;
  int          m_r_wait;
  int          next_id;
  bit          op_done [int];
  logic [31:0] op_data [int];

  // Statistics
  bit          rate_on;
  longint      rate_first;
  longint      rate_last;
  longint      rate_count;
  int          max_latency;
  longint      n_accepted;
  longint      n_alerts;
  longint      n_errors;
  longint      n_refills;
  int          n_snapshots;
  int          n_core_resets;
  int          n_ctrl_resets;
  int          n_count_at_sample;
  int          n_same_edge;

  // ----------------------------------------------------------------------
  // Reporting
  // ----------------------------------------------------------------------

  function automatic void fail(string what);
    mismatches++;
    if (mismatches <= 40) $display("MISMATCH cycle %0d: %s", cycle, what);
  endfunction

  function automatic void finish_run();
    if (rate_count > 1)
      $display("FIGURE events_per_kcycle %0d", rate_count * 1000 / (rate_last + 2 - rate_first));
    if (max_latency > 0) $display("FIGURE latency_cycles %0d", max_latency);
    $display("FIGURE cycles %0d", cycle);
    $display("SUMMARY test %s seed %0d: %0d events, %0d alerts, %0d errors, %0d refills, %0d snapshots, %0d core resets, %0d control resets, %0d mismatches",
             test_name, seed, n_accepted, n_alerts, n_errors, n_refills, n_snapshots, n_core_resets, n_ctrl_resets, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d mismatches", mismatches);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Clock and plusargs
  // ----------------------------------------------------------------------

  initial begin
    period_ns = 1.0;
    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Engine: edge bookkeeping, drive after the edge, sample prior the next
  // ----------------------------------------------------------------------

  initial begin
    init_bench();
    forever begin
      @(posedge clk);
      on_edge();
      -> edge_done;
      #(period_ns * 0.3);
      on_drive();
      #(period_ns * 0.5);
      on_sample();
    end
  end

  function automatic void init_bench();
    model         = new(0);
    plan          = new(0);
    cycle         = 0;
    cycle_limit   = 500000;
    mismatches    = 0;
    started       = 0;
    ctrl_edge_now = 0;
    last_phase    = 0;
    last_port     = '0;
    last_plain    = 0;

    rst_n         = 1'b0;
    ctrl_rst_n    = 1'b0;
    core_request  = 1'b0;
    ctrl_request  = 1'b0;
    core_low      = 1;
    ctrl_low      = 1;
    core_fall     = 0;
    core_rise     = -1;
    ctrl_fall     = 0;
    ctrl_rise     = -1;
    sweep_wait    = 0;
    sweep_flagged = 0;
    sweep_end     = -1;
    parity        = -1;
    cr_active     = 1;
    cr_after_fall = 0;
    cr_after_rise = 0;
    cr_cleared    = 0;
    cr_touched    = 0;

    event_valid   = 1'b0;
    event_data    = '0;
    alert_ready   = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    feed.delete();
    offer         = '0;
    offer_busy    = 0;
    idle_left     = 0;
    gen_left      = 0;
    feed_time     = 32'h0010_0000;
    time_jitter   = 3;
    idle_lead     = '0;
    exhausts.delete();
    set_mix(22, 10, 22, 10, 12, 8, 10, 6, 1024, 256);

    expected.delete();
    last_take     = 0;
    last_accept   = 0;
    accepts.delete();
    count_due.delete();
    rank_due.delete();
    ready_percent = 100;
    ready_toggle  = 0;

    cnt_events    = 0;
    cnt_errors    = 0;
    cnt_refills   = 0;
    cnt_alerts    = 0;
    hold_events   = 0;
    hold_errors   = 0;
    hold_refills  = 0;
    hold_alerts   = 0;
    copy.delete();
    snap_count    = 0;
    snap_pending  = 0;
    depth         = 0;
    depth_known   = 0;

    clear_tracker();
    write_queue.delete();
    read_queue.delete();
    m_wop         = '{default: 0};
    m_rop         = '{default: 0};
    m_wbusy       = 0;
    m_rbusy       = 0;
    m_aw_done     = 0;
    m_w_done      = 0;
    m_ar_done     = 0;
    m_aw_wait     = 0;
    m_w_wait      = 0;
    m_b_wait      = 0;
    m_ar_wait     = 0;
    m_r_wait      = 0;
    next_id       = 0;

    rate_on       = 0;
    rate_first    = 0;
    rate_last     = 0;
    rate_count    = 0;
    max_latency   = 0;
    n_accepted    = 0;
    n_alerts      = 0;
    n_errors      = 0;
    n_refills     = 0;
    n_snapshots   = 0;
    n_core_resets = 0;
    n_ctrl_resets = 0;
    n_count_at_sample = 0;
    n_same_edge   = 0;
  endfunction

  function automatic void clear_tracker();
    t_aw_held   = 0;
    t_aw_addr   = '0;
    t_w_held    = 0;
    t_w_data    = '0;
    t_w_strb    = '0;
    t_b_pend    = 0;
    t_ar_busy   = 0;
    t_r_sample  = 0;
    t_r_addr    = '0;
    t_r_pend    = 0;
    t_r_data    = '0;
    t_r_check   = 0;
    t_r_flagged = 0;
  endfunction

  function automatic void on_sample();
    seen_event_ready = event_ready;
    seen_alert_valid = alert_valid;
    seen_alert_data  = alert_data;
    seen_ctrl_phase  = ctrl_phase;
    seen_awready     = s_axi_awready;
    seen_wready      = s_axi_wready;
    seen_bvalid      = s_axi_bvalid;
    seen_bresp       = s_axi_bresp;
    seen_arready     = s_axi_arready;
    seen_rvalid      = s_axi_rvalid;
    seen_rdata       = s_axi_rdata;
    seen_rresp       = s_axi_rresp;
  endfunction

  function automatic void on_edge();
    cycle++;
    started       = cycle >= 4;
    ctrl_edge_now = started && seen_ctrl_phase;
    if (started) begin
      check_core_reset();
      check_ctrl_phase();
      check_event_ready();
      take_event();
      check_port_levels();
      if (ctrl_edge_now) axi_edge();
      take_alert();
      due_counts();
      due_ranks();
      if (snap_pending) begin
        copy         = model.ranking;
        snap_count   = snap_count + 16'd1;
        snap_pending = 0;
      end
    end
    if (core_fall >= 0 && cycle == core_fall + 3) core_effect();
    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: run still busy after %0d cycles", cycle));
      finish_run();
    end
  endfunction

  function automatic void on_drive();
    drive_resets();
    drive_events();
    if (ready_toggle)              alert_ready = ~alert_ready;
    else if (ready_percent >= 100) alert_ready = 1'b1;
    else if (ready_percent <= 0)   alert_ready = 1'b0;
    else                           alert_ready = $urandom_range(99) < ready_percent;
    if (ctrl_edge_now || ctrl_low) drive_axi();
  endfunction

  // ----------------------------------------------------------------------
  // Reset checks (interface manual section 8)
  // ----------------------------------------------------------------------

  function automatic void check_core_reset();
    if (core_fall >= 0 && cycle >= core_fall + 4 && (core_low || cycle <= core_rise + 3)) begin
      if (seen_event_ready) fail("event_ready high during the core reset");
      if (seen_alert_valid) fail("alert_valid high during the core reset");
      if (seen_ctrl_phase)  fail("ctrl_phase high during the core reset");
    end
    if (!core_low && sweep_wait && cycle > core_rise + 3) begin
      if (cycle <= core_rise + 256) begin
        if (seen_event_ready) fail($sformatf("event_ready high %0d cycles after the core reset ended, inside the sweep", cycle - core_rise - 3));
      end else if (seen_event_ready) begin
        sweep_wait = 0;
        sweep_end  = cycle;
        parity     = int'(cycle % 2);
      end else if (cycle > core_rise + 3 + 256 + 12 && !sweep_flagged) begin
        sweep_flagged = 1;
        fail("event_ready did not rise after the initialization sweep");
      end
    end
  endfunction

  function automatic void check_ctrl_phase();
    if (!core_low && core_rise >= 0 && cycle >= core_rise + 6 && seen_ctrl_phase == last_phase)
      fail("ctrl_phase did not toggle");
    last_phase = seen_ctrl_phase;
  endfunction

  // Control port outputs move only at clk_ctrl edges, and both responses are always OKAY
  function automatic void check_port_levels();
    logic [39:0] port = {seen_awready, seen_wready, seen_bvalid, seen_arready, seen_rvalid,
                         seen_rvalid ? seen_rdata : 32'd0, seen_bresp != 2'b00, seen_rresp != 2'b00, 1'b0};
    if (!cr_active && (seen_bresp != 2'b00 || seen_rresp != 2'b00))
      fail($sformatf("s_axi_bresp %b s_axi_rresp %b", seen_bresp, seen_rresp));
    if (!cr_active && !core_low && ctrl_edge_now && last_plain && port != last_port)
      fail($sformatf("control port outputs changed between clk_ctrl edges (%h, then %h)", last_port, port));
    last_port  = port;
    last_plain = !ctrl_edge_now && !core_low;
  endfunction

  // Queue room as the design must see it, from the alerts still owed
  function automatic int owed_since(longint first_edge, longint queued_before);
    int count = 0;
    foreach (accepts[i]) if (accepts[i] >= first_edge && accepts[i] < cycle) count++;
    foreach (expected[i]) begin
      if (expected[i].accepted > queued_before) break;
      count++;
    end
    return count;
  endfunction

  function automatic void check_event_ready();
    bit operational = !core_low && !sweep_wait && parity >= 0;
    if (!operational) return;
    if (seen_event_ready && int'(cycle % 2) != parity)
      fail("event_ready high outside the acceptance phase");
    if (!seen_event_ready && int'(cycle % 2) == parity && owed_since(cycle - 8, cycle - 9) <= 7)
      fail($sformatf("event_ready low with free alert queue entries (%0d owed)", owed_since(cycle - 8, cycle - 9)));
  endfunction

  function automatic void core_effect();
    expected.delete();
    accepts.delete();
    count_due.delete();
    rank_due.delete();
    model.reset_core();
    cnt_events   = 0;
    cnt_errors   = 0;
    cnt_refills  = 0;
    cnt_alerts   = 0;
    copy.delete();
    snap_count   = 0;
    snap_pending = 0;
    exhausts.delete();
  endfunction

  // ----------------------------------------------------------------------
  // Events and alerts (sections 4 and 5)
  // ----------------------------------------------------------------------

  function automatic void take_event();
    outcome_t out;
    order_t   prior;
    int       owed;
    if (!(event_valid && seen_event_ready)) return;

    owed = 1 + owed_since(cycle - 6, cycle - 7);
    if (owed > 8) fail($sformatf("event accepted with %0d alerts owed", owed));

    prior = model.orders[offer.slot];
    out    = model.apply(offer);
    count_due.push_back('{cycle + 4, out.error, out.refill});
    if (out.rank) rank_due.push_back('{cycle + 6, out.op});
    if (out.alert)
      expected.push_back('{out.data, cycle, (expected.size() == 0) ? last_take : -1, -1, 0});
    if (out.finished) begin
      exhausts.push_back('{offer.side, offer.level, prior.peak});
      if (exhausts.size() > 24) void'(exhausts.pop_front());
    end
    accepts.push_back(cycle);
    while (accepts.size() > 0 && accepts[0] < cycle - 16) void'(accepts.pop_front());

    last_accept = cycle;
    n_accepted++;
    if (out.error)  n_errors++;
    if (out.refill) n_refills++;
    if (rate_on) begin
      if (rate_count == 0) rate_first = cycle;
      rate_last = cycle;
      rate_count++;
    end
    offer_busy = 0;
  endfunction

  function automatic void take_alert();
    expect_t head;
    longint  due;
    if (expected.size() == 0) begin
      if (seen_alert_valid)
        fail($sformatf("alert %h presented with none owed", seen_alert_data));
      return;
    end

    head = expected[0];
    due  = (head.prev_take + 1 > head.accepted + 8) ? head.prev_take + 1 : head.accepted + 8;
    if (!seen_alert_valid) begin
      if (core_low) return;
      if (head.first_seen >= 0 && !head.flagged) begin
        fail($sformatf("alert_valid fell prior the handshake (event at %0d)", head.accepted));
        head.flagged = 1;
      end else if (head.first_seen < 0 && cycle == due && !head.flagged) begin
        fail($sformatf("alert for the event accepted at %0d not presented at edge %0d, expected %h",
                       head.accepted, due, head.data));
        head.flagged = 1;
      end
      expected[0] = head;
      return;
    end

    if (head.first_seen < 0) begin
      head.first_seen = cycle;
      if (cycle < due)
        fail($sformatf("alert for the event accepted at %0d presented early, at edge %0d", head.accepted, cycle));
      if (due == head.accepted + 8 && cycle - head.accepted > max_latency)
        max_latency = int'(cycle - head.accepted);
    end
    if (seen_alert_data != head.data && !head.flagged) begin
      fail($sformatf("alert for the event accepted at %0d: expected %h, seen %h", head.accepted, head.data, seen_alert_data));
      head.flagged = 1;
    end

    if (alert_ready) begin
      void'(expected.pop_front());
      if (expected.size() > 0) expected[0].prev_take = cycle;
      last_take  = cycle;
      cnt_alerts = (cnt_alerts + 1) & COUNTER_MASK;
      n_alerts++;
    end else begin
      expected[0] = head;
    end
  endfunction

  function automatic void due_counts();
    while (count_due.size() > 0 && count_due[0].due <= cycle) begin
      count_t c = count_due.pop_front();
      cnt_events = (cnt_events + 1) & COUNTER_MASK;
      if (c.error)  cnt_errors  = (cnt_errors + 1) & COUNTER_MASK;
      if (c.refill) cnt_refills = (cnt_refills + 1) & COUNTER_MASK;
    end
  endfunction

  function automatic void due_ranks();
    while (rank_due.size() > 0 && rank_due[0].due <= cycle) begin
      rank_due_t r = rank_due.pop_front();
      model.rank_apply(r.op);
    end
  endfunction

  // ----------------------------------------------------------------------
  // Control port (section 7)
  // ----------------------------------------------------------------------

  function automatic logic [31:0] merge(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) result[8*b +: 8] = data[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] reg_read(logic [11:0] address, output bit checkable);
    logic [11:0] a = {address[11:2], 2'b00};
    int          index;
    entry_t      e;
    checkable = 1;
    if (a >= A_RANK) begin
      index = int'((a - A_RANK) >> 3);
      if (!depth_known) checkable = 0;
      if (index >= depth || index >= copy.size()) return '0;
      e = copy[index];
      return a[2] ? {12'd0, e.level, e.slot, e.side, 1'b1} : e.value;
    end
    case (a)
      A_ID:       return ID_VALUE;
      A_CONTROL:  return {30'd0, model.control};
      A_HIDDEN:   return model.hidden_threshold;
      A_COUNT:    return {25'd0, model.count_threshold};
      A_WINDOW:   return {17'd0, model.window};
      A_DEPTH: begin
        checkable = depth_known;
        return depth;
      end
      A_SNAPSHOT: return {16'd0, snap_count};
      A_EVENTS: begin
        hold_events = cnt_events;
        return cnt_events[31:0];
      end
      A_REFILLS: begin
        hold_refills = cnt_refills;
        return cnt_refills[31:0];
      end
      A_ALERTS: begin
        hold_alerts = cnt_alerts;
        return cnt_alerts[31:0];
      end
      A_ERRORS: begin
        hold_errors = cnt_errors;
        return cnt_errors[31:0];
      end
      A_EVENTS + 12'h4:  return {16'd0, hold_events[47:32]};
      A_REFILLS + 12'h4: return {16'd0, hold_refills[47:32]};
      A_ALERTS + 12'h4:  return {16'd0, hold_alerts[47:32]};
      A_ERRORS + 12'h4:  return {16'd0, hold_errors[47:32]};
      default:    return '0;
    endcase
  endfunction

  function automatic void reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged;
    case ({address[11:2], 2'b00})
      A_CONTROL: begin
        merged        = merge({30'd0, model.control}, data, strobe);
        model.control = merged[1:0];
      end
      A_HIDDEN:   model.hidden_threshold = merge(model.hidden_threshold, data, strobe);
      A_COUNT: begin
        merged                = merge({25'd0, model.count_threshold}, data, strobe);
        model.count_threshold = merged[6:0];
      end
      A_WINDOW: begin
        merged       = merge({17'd0, model.window}, data, strobe);
        model.window = merged[14:0];
      end
      A_SNAPSHOT: snap_pending = 1;
      default: ;
    endcase
  endfunction

  function automatic void reset_control_state();
    model.reset_control();
    hold_events  = 0;
    hold_errors  = 0;
    hold_refills = 0;
    hold_alerts  = 0;
  endfunction

  function automatic bit counter_counts_now(logic [11:0] address);
    case ({address[11:2], 2'b00})
      A_ALERTS: return seen_alert_valid && alert_ready && expected.size() > 0;
      A_EVENTS, A_ERRORS, A_REFILLS: return count_due.size() > 0 && count_due[0].due == cycle;
      default: return 0;
    endcase
  endfunction

  function automatic void axi_edge();
    bit aw_hs = s_axi_awvalid && seen_awready;
    bit w_hs  = s_axi_wvalid  && seen_wready;
    bit b_hs  = s_axi_bready  && seen_bvalid;
    bit ar_hs = s_axi_arvalid && seen_arready;
    bit r_hs  = s_axi_rready  && seen_rvalid;
    bit sure  = 0;

    // control reset windows
    if (cr_active) begin
      cr_after_fall++;
      if (!ctrl_low && ctrl_rise >= 0 && cycle > ctrl_rise + 3) cr_after_rise++;
      sure = cr_after_fall >= 4 && (ctrl_low || cycle <= ctrl_rise + 4);
      if (!cr_cleared && (sure || cr_after_rise > 0)) begin
        clear_tracker();
        cr_cleared = 1;
      end
    end

    // ready and valid levels
    if (sure) begin
      if (seen_awready || seen_wready || seen_arready || seen_bvalid || seen_rvalid)
        fail($sformatf("AXI ready or valid high during the control reset (aw %b w %b ar %b b %b r %b)",
                       seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid));
      return;
    end
    if (!cr_active) begin
      if (seen_awready != !(t_aw_held || t_b_pend)) fail($sformatf("s_axi_awready %b", seen_awready));
      if (seen_wready  != !(t_w_held  || t_b_pend)) fail($sformatf("s_axi_wready %b", seen_wready));
      if (seen_arready != !t_ar_busy)               fail($sformatf("s_axi_arready %b", seen_arready));
      if (seen_bvalid  != t_b_pend)                 fail($sformatf("s_axi_bvalid %b", seen_bvalid));
      if (seen_rvalid  != t_r_pend)                 fail($sformatf("s_axi_rvalid %b", seen_rvalid));
      if (seen_bvalid && seen_bresp != 2'b00)       fail("s_axi_bresp not OKAY");
      if (seen_rvalid && seen_rresp != 2'b00)       fail("s_axi_rresp not OKAY");
    end

    // read data, held until taken
    if (seen_rvalid && t_r_pend && t_r_check && !t_r_flagged && seen_rdata != t_r_data) begin
      fail($sformatf("read of 0x%03h: expected %h, seen %h", t_r_addr, t_r_data, seen_rdata));
      t_r_flagged = 1;
    end
    if (r_hs) begin
      t_r_pend  = 0;
      t_ar_busy = 0;
    end
    if (b_hs) t_b_pend = 0;

    // register sampled one edge after the read address
    if (t_r_sample) begin
      if (counter_counts_now(t_r_addr)) n_count_at_sample++;
      t_r_sample  = 0;
      t_r_pend    = 1;
      t_r_flagged = 0;
      t_r_data    = reg_read(t_r_addr, t_r_check);
    end

    // write in the edge after address and data are both held
    if (t_aw_held && t_w_held) begin
      reg_write(t_aw_addr, t_w_data, t_w_strb);
      t_aw_held = 0;
      t_w_held  = 0;
      t_b_pend  = 1;
    end

    if (aw_hs) begin
      t_aw_held = 1;
      t_aw_addr = s_axi_awaddr;
    end
    if (w_hs) begin
      t_w_held = 1;
      t_w_data = s_axi_wdata;
      t_w_strb = s_axi_wstrb;
    end
    if (ar_hs) begin
      t_ar_busy  = 1;
      t_r_sample = 1;
      t_r_addr   = s_axi_araddr;
      if (aw_hs && w_hs && s_axi_awaddr[11:2] == s_axi_araddr[11:2]) n_same_edge++;
    end

    // a control reset returns the registers until the port is seen working again
    if (cr_active && !cr_touched) reset_control_state();
    if (cr_active && ctrl_rise >= 0 && !ctrl_low && (aw_hs || w_hs || ar_hs)) cr_touched = 1;
    if (cr_active && cr_after_rise >= 7) cr_active = 0;

    // master side
    if (aw_hs) m_aw_done = 1;
    if (w_hs)  m_w_done  = 1;
    if (b_hs && m_wbusy && m_aw_done && m_w_done) begin
      op_done[m_wop.id] = 1;
      m_wbusy = 0;
    end
    if (ar_hs) m_ar_done = 1;
    if (r_hs && m_rbusy && m_ar_done) begin
      op_data[m_rop.id] = seen_rdata;
      op_done[m_rop.id] = 1;
      m_rbusy = 0;
      if (!depth_known && {m_rop.addr[11:2], 2'b00} == A_DEPTH) begin
        depth       = int'(seen_rdata);
        depth_known = 1;
      end
    end
  endfunction

  function automatic void master_abort();
    if (m_wbusy) op_done[m_wop.id] = 1;
    if (m_rbusy) op_done[m_rop.id] = 1;
    foreach (write_queue[i]) op_done[write_queue[i].id] = 1;
    foreach (read_queue[i])  op_done[read_queue[i].id]  = 1;
    write_queue.delete();
    read_queue.delete();
    m_wbusy = 0;
    m_rbusy = 0;
  endfunction

  function automatic void drive_axi();
    if (ctrl_low) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
      return;
    end

    // write channel
    if (!m_wbusy && write_queue.size() > 0) begin
      m_wop     = write_queue.pop_front();
      m_wbusy   = 1;
      m_aw_done = 0;
      m_w_done  = 0;
      m_aw_wait = m_wop.lead;
      m_w_wait  = m_wop.lag;
      m_b_wait  = m_wop.resp;
    end
    if (m_wbusy) begin
      if (m_aw_done)          s_axi_awvalid = 1'b0;
      else if (m_aw_wait > 0) m_aw_wait--;
      else begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = m_wop.addr;
      end
      if (m_w_done)           s_axi_wvalid = 1'b0;
      else if (m_w_wait > 0)  m_w_wait--;
      else begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata  = m_wop.data;
        s_axi_wstrb  = m_wop.strb;
      end
      if (m_aw_done && m_w_done) begin
        if (m_b_wait > 0) begin
          m_b_wait--;
          s_axi_bready = 1'b0;
        end else s_axi_bready = 1'b1;
      end else s_axi_bready = m_b_wait < 0;
    end else begin
      s_axi_bready = 1'b0;
    end
    if (!s_axi_awvalid) s_axi_awaddr = 12'($urandom);
    if (!s_axi_wvalid) begin
      s_axi_wdata = $urandom;
      s_axi_wstrb = 4'($urandom);
    end

    // read channel
    if (!m_rbusy && read_queue.size() > 0) begin
      m_rop     = read_queue.pop_front();
      m_rbusy   = 1;
      m_ar_done = 0;
      m_ar_wait = m_rop.lead;
      m_r_wait  = m_rop.resp;
    end
    if (m_rbusy) begin
      if (m_ar_done)          s_axi_arvalid = 1'b0;
      else if (m_ar_wait > 0) m_ar_wait--;
      else begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = m_rop.addr;
      end
      if (m_ar_done) begin
        if (m_r_wait > 0) begin
          m_r_wait--;
          s_axi_rready = 1'b0;
        end else s_axi_rready = 1'b1;
      end else s_axi_rready = m_r_wait < 0;
    end else begin
      s_axi_rready = 1'b0;
    end
    if (!s_axi_arvalid) s_axi_araddr = 12'($urandom);
  endfunction

  // ----------------------------------------------------------------------
  // Drivers for resets and events
  // ----------------------------------------------------------------------

  function automatic void drive_resets();
    if (rst_n != core_request) begin
      rst_n = core_request;
      if (!core_request) begin
        core_fall = cycle;
        core_low  = 1;
        parity    = -1;
        n_core_resets++;
      end else begin
        core_rise     = cycle;
        core_low      = 0;
        sweep_wait    = 1;
        sweep_flagged = 0;
      end
    end
    if (ctrl_rst_n != ctrl_request) begin
      ctrl_rst_n = ctrl_request;
      if (!ctrl_request) begin
        ctrl_fall     = cycle;
        ctrl_low      = 1;
        cr_active     = 1;
        cr_after_fall = 0;
        cr_after_rise = 0;
        cr_cleared    = 0;
        cr_touched    = 0;
        master_abort();
        reset_control_state();
        n_ctrl_resets++;
      end else begin
        ctrl_rise = cycle;
        ctrl_low  = 0;
      end
    end
  endfunction

  function automatic void drive_events();
    item_t item;
    if (!offer_busy) begin
      if (idle_left > 0) idle_left--;
      else if (feed.size() > 0) begin
        item = feed.pop_front();
        if (item.idle > 0) idle_left = item.idle - 1;
        else begin
          offer      = item.ev;
          offer_busy = 1;
        end
      end else if (gen_left > 0) begin
        offer      = gen_event();
        offer_busy = 1;
        gen_left--;
      end
    end
    event_valid = offer_busy;
    event_data  = offer_busy ? offer : idle_data();
  endfunction

  // Noise on an idle port, with the timestamp optionally far ahead of the feed
  function automatic event_t idle_data();
    event_t ev = {$urandom, $urandom, $urandom, $urandom};
    if (idle_lead != 0) ev.time_ns = feed_time + idle_lead + $urandom_range(1023);
    return ev;
  endfunction

  // ----------------------------------------------------------------------
  // Event construction
  // ----------------------------------------------------------------------

  function automatic event_t make(logic [1:0] kind, logic side, int slot, int level, logic [31:0] quantity, logic reset);
    event_t ev;
    ev.reserved = {10'($urandom), $urandom};
    ev.reset    = reset;
    ev.time_ns  = feed_time;
    ev.quantity = quantity;
    ev.level    = 8'(level);
    ev.slot     = 10'(slot);
    ev.side     = side;
    ev.kind     = kind;
    return ev;
  endfunction

  function automatic void set_mix(int add, int again, int partial, int exhaust, int finish, int cancel,
                                  int replace, int error, int slots, int levels);
    mix = '{add, again, partial, exhaust, finish, cancel, replace, error};
    mix_slots  = slots;
    mix_levels = levels;
  endfunction

  function automatic int find_slot(bit live);
    for (int t = 0; t < 24; t++) begin
      int s = $urandom_range(mix_slots - 1);
      if ((model.orders[s].peak != 0) == live) return s;
    end
    return -1;
  endfunction

  function automatic logic [31:0] pick_size();
    case ($urandom_range(19))
      0, 1, 2, 3, 4: return 100;
      5, 6, 7:       return 200;
      8, 9:          return 250;
      10, 11:        return 500;
      12, 13:        return 1000;
      14:            return 40;
      15:            return 32'hFFFE;
      16:            return 32'hFFFF;
      17:            return 70000;
      18:            return $urandom_range(5000, 1);
      default:       return 1;
    endcase
  endfunction

  function automatic logic [31:0] below(logic [31:0] limit);
    logic [31:0] top = (limit > 600) ? 600 : limit;
    return $urandom_range(top, 1);
  endfunction

  // Random event drawn from the model's present records
  function automatic event_t gen_event();
    int          total = 0;
    int          pick;
    int          kind = 0;
    int          slot;
    int          code;
    order_t      r;
    exhaust_t    x;
    logic        side  = 1'($urandom);
    int          level = ($urandom_range(mix_levels - 1) * 11) % 256;
    logic [31:0] q;
    event_t      ev;

    foreach (mix[i]) total += mix[i];
    pick = $urandom_range(total - 1);
    foreach (mix[i]) begin
      if (pick < mix[i]) begin
        kind = i;
        break;
      end
      pick -= mix[i];
    end
    if ($urandom_range(1499) == 0) feed_time += 70 * 1024;
    feed_time += $urandom_range(time_jitter);

    // live order needed
    if (kind >= 2 && kind <= 6) begin
      slot = find_slot(1);
      if (slot < 0) kind = 0;
      else r = model.orders[slot];
    end
    if (kind == 1 && exhausts.size() == 0) kind = 0;
    if (kind <= 1) begin
      slot = find_slot(0);
      if (slot < 0) begin
        slot = find_slot(1);
        if (slot < 0) slot = 0;
        r    = model.orders[slot];
        kind = (r.peak != 0) ? 5 : 0;
      end
    end

    case (kind)
      0: ev = make(ADD, side, slot, level, pick_size(), 1'($urandom));
      1: begin
        x = exhausts[$urandom_range(exhausts.size() - 1)];
        q = x.size;
        case ($urandom_range(9))
          0: q = q + 1;
          1: x.side = ~x.side;
          default: ;
        endcase
        ev = make(ADD, x.side, slot, x.level, q, 1'($urandom));
      end
      2: begin
        if (r.remaining > 1) ev = make(EXECUTE, r.side, slot, r.level, below(r.remaining - 1), 1'($urandom));
        else                 ev = make(EXECUTE, r.side, slot, r.level, r.remaining, 1'b1);
      end
      3: ev = make(EXECUTE, r.side, slot, r.level, r.remaining, 1'b1);
      4: ev = make(EXECUTE, r.side, slot, r.level, r.remaining, 1'b0);
      5: ev = make(CANCEL, r.side, slot, r.level, $urandom, 1'($urandom));
      6: begin
        q = ($urandom_range(1)) ? r.remaining + below(300) : below(r.remaining);
        if ($urandom_range(3) == 0) q = pick_size();
        ev = make(REPLACE, r.side, slot, r.level, q, 1'($urandom));
      end
      default: begin
        code = $urandom_range(5, 1);
        slot = find_slot(code == 2 || code == 4 || code == 5);
        if (slot < 0) code = 1;
        if (code == 1) slot = $urandom_range(1023);
        r = model.orders[slot];
        case (code)
          1: ev = make(2'($urandom_range(1) ? ADD : REPLACE), side, slot, level, 0, 1'($urandom));
          2: ev = make(ADD, side, slot, level, pick_size(), 1'($urandom));
          3: ev = make(2'($urandom_range(3, 1)), side, slot, level, pick_size(), 1'($urandom));
          4: begin
            if ($urandom_range(1)) ev = make(2'($urandom_range(3, 1)), ~r.side, slot, r.level, 1, 1'($urandom));
            else                   ev = make(2'($urandom_range(3, 1)), r.side, slot, r.level ^ 8'(1 << $urandom_range(7)), 1, 1'($urandom));
          end
          default: ev = make(EXECUTE, r.side, slot, r.level, r.remaining + $urandom_range(100, 1), 1'($urandom));
        endcase
      end
    endcase
    return ev;
  endfunction

  // ----------------------------------------------------------------------
  // Test tasks
  // ----------------------------------------------------------------------

  task automatic step(int n);
    repeat (n) @(edge_done);
  endtask

  // Queue an event and keep the plan model in step with it
  function automatic void issue(logic [1:0] kind, logic side, int slot, int level, logic [31:0] quantity, logic reset = 0);
    event_t ev = make(kind, side, slot, level, quantity, reset);
    void'(plan.apply(ev));
    feed.push_back('{0, ev});
    feed_time += 1;
  endfunction

  function automatic void pause(int cycles);
    feed.push_back('{cycles, '0});
  endfunction

  task automatic wait_sent();
    int waited = 0;
    while ((feed.size() > 0 || offer_busy || idle_left > 0 || gen_left > 0) && waited < 400000) begin
      @(edge_done);
      waited++;
    end
    if (waited >= 400000) fail("events still not accepted after 400000 cycles");
  endtask

  task automatic settle(int extra = 12);
    int waited = 0;
    wait_sent();
    while ((expected.size() > 0 || rank_due.size() > 0 || count_due.size() > 0 || cycle < last_accept + extra)
           && waited < 20000) begin
      @(edge_done);
      waited++;
    end
    if (waited >= 20000) fail("alerts still owed after 20000 cycles");
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int lead = 0, input int lag = 0, input int resp = 0);
    axi_op_t op = '{address, data, strobe, lead, lag, resp, next_id};
    next_id++;
    write_queue.push_back(op);
    while (!op_done.exists(op.id)) @(edge_done);
    op_done.delete(op.id);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int lead = 0, input int resp = 0);
    axi_op_t op = '{address, 32'd0, 4'd0, lead, 0, resp, next_id};
    next_id++;
    read_queue.push_back(op);
    while (!op_done.exists(op.id)) @(edge_done);
    data = op_data.exists(op.id) ? op_data[op.id] : 32'd0;
    op_done.delete(op.id);
    op_data.delete(op.id);
  endtask

  task automatic axi_check(input logic [11:0] address, input int lead = 0, input int resp = 0);
    logic [31:0] data;
    axi_read(address, data, lead, resp);
  endtask

  task automatic wait_sweep();
    int waited = 0;
    do begin
      @(edge_done);
      waited++;
    end while ((core_low || sweep_wait) && waited < 3000);
  endtask

  task automatic boot();
    logic [31:0] data;
    step(20);
    core_request = 1'b1;
    ctrl_request = 1'b1;
    step(1);
    axi_read(A_DEPTH, data);
    if (data == 0 || data > 384) fail($sformatf("DEPTH reads %0d", data));
    model.depth = depth;
    plan.depth  = depth;
    wait_sweep();
  endtask

  task automatic configure(logic [1:0] control, logic [31:0] hidden, logic [6:0] count, logic [14:0] window);
    settle();
    axi_write(A_CONTROL, {30'd0, control});
    axi_write(A_HIDDEN, hidden);
    axi_write(A_COUNT, {25'd0, count});
    axi_write(A_WINDOW, {17'd0, window});
    step(4);
    plan.control          = control;
    plan.hidden_threshold = hidden;
    plan.count_threshold  = count;
    plan.window           = window;
  endtask

  function automatic void plan_sync();
    plan.orders           = model.orders;
    plan.levels           = model.levels;
    plan.depth            = model.depth;
    plan.control          = model.control;
    plan.hidden_threshold = model.hidden_threshold;
    plan.count_threshold  = model.count_threshold;
    plan.window           = model.window;
  endfunction

  task automatic snapshot_readout(int beyond = 2);
    logic [31:0] data;
    axi_write(A_SNAPSHOT, 32'h1);
    for (int i = 0; i < depth + beyond && i < 384; i++) begin
      axi_read(A_RANK + 12'(8 * i), data);
      axi_read(A_RANK + 12'(8 * i + 4), data);
    end
    n_snapshots++;
  endtask

  task automatic read_counters();
    axi_check(A_EVENTS);
    axi_check(A_EVENTS + 12'h4);
    axi_check(A_REFILLS);
    axi_check(A_REFILLS + 12'h4);
    axi_check(A_ALERTS);
    axi_check(A_ALERTS + 12'h4);
    axi_check(A_ERRORS);
    axi_check(A_ERRORS + 12'h4);
    axi_check(A_SNAPSHOT);
  endtask

  task automatic core_pulse(int length);
    core_request = 1'b0;
    step(length);
    core_request = 1'b1;
  endtask

  task automatic ctrl_pulse(int length);
    ctrl_request = 1'b0;
    step(length);
    ctrl_request = 1'b1;
  endtask

  task automatic run_generator(int count);
    gen_left = count;
    wait_sent();
  endtask

  // ----------------------------------------------------------------------
  // Test sequences
  // ----------------------------------------------------------------------

  initial begin
    @(edge_done);
    void'($urandom(seed));
    case (test_name)
      "workload":     test_workload();
      "banks":        test_banks();
      "refill":       test_refill();
      "ageing":       test_ageing();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      "axi":          test_axi();
      "ranking":      test_ranking();
      "reset_core":   test_reset_core();
      "reset_ctrl":   test_reset_ctrl();
      "reset_both":   test_reset_both();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    ready_percent = 100;
    ready_toggle  = 0;
    settle();
    read_counters();
    finish_run();
  end

  // ----------------------------------------------------------------------
  // workload: sustained mixed traffic at the full event rate
  // ----------------------------------------------------------------------

  task automatic test_workload();
    boot();
    configure(2'b11, 300, 3, 64);
    rate_on = 1;
    fork
      run_generator(14000);
      begin
        step(4000);
        repeat (2) begin
          snapshot_readout();
          read_counters();
          step(3000);
        end
      end
    join
    rate_on = 0;
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // banks: every slot and level record, forwarding on one slot and level
  // ----------------------------------------------------------------------

  int filler_next;

  function automatic void fill(int count);
    for (int i = 0; i < count; i++) begin
      int     s = 900 + filler_next;
      order_t r = plan.orders[s];
      filler_next = (filler_next + 1) % 60;
      if (r.peak == 0)          issue(ADD, 1'b1, s, 180 + s % 20, 5000);
      else if (r.remaining > 1) issue(EXECUTE, r.side, s, r.level, 1);
      else                      issue(REPLACE, r.side, s, r.level, 5000);
    end
  endfunction

  // Pairs of events on one slot or one level, gap events apart
  function automatic void forwarding(int gap);
    int   a  = 960 + gap * 12;
    int   l1 = 230 + gap * 5;
    int   l2 = l1 + 1;
    int   l3 = l1 + 2;
    logic b  = 1'b1;

    issue(ADD, b, a, l1, 300);             fill(gap);
    issue(EXECUTE, b, a, l1, 100);         fill(gap);
    issue(EXECUTE, b, a, l1, 50);          fill(gap);
    issue(EXECUTE, b, a, l1, 150, 1'b1);   fill(gap);
    issue(EXECUTE, b, a, l1, 300);         fill(gap);
    issue(ADD, b, a, l1, 300);             fill(gap);
    issue(ADD, b, a + 1, l1, 300);         fill(gap);
    issue(ADD, b, a + 1, l1, 10);          fill(gap);
    issue(REPLACE, b, a + 1, l1, 500);     fill(gap);
    issue(EXECUTE, b, a + 1, l1, 500);     fill(gap);

    issue(ADD, b, a + 2, l2, 200);         fill(gap);
    issue(CANCEL, b, a + 2, l2, 0);        fill(gap);
    issue(ADD, b, a + 2, l2, 200);         fill(gap);
    issue(CANCEL, b, a + 2, l2, 0);        fill(gap);
    issue(CANCEL, b, a + 2, l2, 0);        fill(gap);
    issue(ADD, b, a + 3, l2, 150);
    issue(ADD, b, a + 4, l2, 250);         fill(gap);
    issue(EXECUTE, b, a + 3, l2, 150);     fill(gap);
    issue(EXECUTE, b, a + 4, l2, 250);     fill(gap);
    issue(ADD, b, a + 5, l2, 150);         fill(gap);
    issue(ADD, b, a + 6, l2, 250);         fill(gap);

    issue(ADD, b, a + 7, l3, 120);         fill(gap);
    issue(EXECUTE, b, a + 7, l3, 120, 1'b1); fill(gap);
    issue(EXECUTE, b, a + 7, l3, 120);     fill(gap);
    issue(ADD, b, a + 8, l3, 120);         fill(gap);
    issue(ADD, b, a + 9, l3, 120);         fill(gap);
    issue(REPLACE, b, a + 8, l3, 60);      fill(gap);
    issue(REPLACE, b, a + 8, l3, 200);     fill(gap);
    issue(EXECUTE, b, a + 8, l3, 200, 1'b1); fill(gap);
    issue(EXECUTE, b, a + 8, l3, 7);       fill(gap);
  endfunction

  task automatic test_banks();
    boot();
    configure(2'b11, 0, 127, 64);
    plan_sync();
    filler_next = 0;
    rate_on     = 1;

    // an order on every slot, two on every level record
    for (int s = 0; s < 1024; s++) issue(ADD, 1'(s >> 8), s, s % 256, 100 + 25 * (s % 9));

    // partial fills, banks interleaved
    for (int i = 0; i < 1024; i++) begin
      int s = (i * 389) % 1024;
      issue(EXECUTE, plan.orders[s].side, s, plan.orders[s].level, 1 + i % 5, 1'(i));
    end

    // forwarding at spacings of 2 to 10 cycles
    for (int s = 960; s < 1024; s++) issue(CANCEL, plan.orders[s].side, s, plan.orders[s].level, 0);
    for (int gap = 0; gap < 5; gap++) forwarding(gap);

    // refill by execute, then finish, on every live order
    for (int i = 0; i < 1024; i++) begin
      int     s = (i * 613 + 7) % 1024;
      order_t r = plan.orders[s];
      if (r.peak != 0) issue(EXECUTE, r.side, s, r.level, r.remaining, 1'b1);
    end
    for (int i = 0; i < 1024; i++) begin
      int     s = (i * 157 + 3) % 1024;
      order_t r = plan.orders[s];
      if (r.peak != 0) issue(EXECUTE, r.side, s, r.level, r.remaining, 1'b0);
    end

    // same-size adds on every level record
    for (int s = 0; s < 1024; s++) begin
      logic        side  = 1'(s >> 8);
      int          level = s % 256;
      logic [15:0] slice = plan.levels[side][level].slice;
      issue(ADD, side, s, level, (slice == 0 || slice == 16'hFFFF) ? 32'd77 : {16'd0, slice});
    end
    for (int s = 0; s < 1024; s++)
      if (plan.orders[s].peak != 0) issue(CANCEL, plan.orders[s].side, s, plan.orders[s].level, 0);

    wait_sent();
    rate_on = 0;
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // refill: both refill kinds, chains, saturation, slice and window rules
  // ----------------------------------------------------------------------

  task automatic test_refill();
    logic [31:0] big = 32'h6000_0000;
    logic [31:0] t0;
    boot();
    feed_time = 32'hFFF0_0000;
    configure(2'b11, 400, 6, 64);
    plan_sync();

    // chain of ten delete-and-add replenishments, each on a new slot
    for (int link = 0; link < 10; link++) begin
      int s = (link == 0) ? 5 : 200 + link;
      issue(ADD, 1'b0, s, 30, 100);
      issue(EXECUTE, 1'b0, s, 30, 30);
      if (link < 9) issue(EXECUTE, 1'b0, s, 30, 70);
      if (link == 3 || link == 6) begin
        issue(ADD, 1'b1, 220 + link, 33, 10);
        settle();
        snapshot_readout();
      end
    end
    settle();
    snapshot_readout();
    read_counters();

    // the same chain on one reused slot, some links refilled by execute
    for (int link = 0; link < 10; link++) begin
      issue(ADD, 1'b1, 6, 31, 100);
      if (link % 3 == 1) issue(EXECUTE, 1'b1, 6, 31, 100, 1'b1);
      issue(EXECUTE, 1'b1, 6, 31, 100);
    end
    configure(2'b11, 400, 1, 64);

    // several same-size adds after one exhaustion
    issue(ADD, 1'b0, 300, 32, 100);
    repeat (3) issue(EXECUTE, 1'b0, 300, 32, 100, 1'b1);
    issue(EXECUTE, 1'b0, 300, 32, 100);
    issue(ADD, 1'b0, 301, 32, 100);
    issue(ADD, 1'b0, 302, 32, 100);
    issue(ADD, 1'b0, 303, 32, 100);

    // refill by execute, the reset bit on a partial fill, slot reuse
    issue(ADD, 1'b1, 400, 33, 250);
    issue(EXECUTE, 1'b1, 400, 33, 250, 1'b1);
    issue(EXECUTE, 1'b1, 400, 33, 100, 1'b1);
    issue(EXECUTE, 1'b1, 400, 33, 150, 1'b1);
    repeat (4) issue(EXECUTE, 1'b1, 400, 33, 250, 1'b1);
    issue(EXECUTE, 1'b1, 400, 33, 250);
    issue(ADD, 1'b1, 400, 33, 250);
    issue(ADD, 1'b1, 400, 33, 250);
    issue(EXECUTE, 1'b1, 400, 33, 250);
    issue(ADD, 1'b0, 400, 34, 250);
    issue(CANCEL, 1'b0, 400, 34, 0);

    // refill count saturates at 127, carried count at 31
    issue(ADD, 1'b1, 410, 40, 1);
    repeat (130) issue(EXECUTE, 1'b1, 410, 40, 1, 1'b1);
    issue(EXECUTE, 1'b1, 410, 40, 1);
    issue(ADD, 1'b1, 411, 40, 1);
    issue(ADD, 1'b0, 412, 42, 3);
    repeat (40) issue(EXECUTE, 1'b0, 412, 42, 3, 1'b1);
    issue(EXECUTE, 1'b0, 412, 42, 3);
    issue(ADD, 1'b0, 413, 42, 3);
    settle();
    snapshot_readout();

    // executed quantity saturates
    issue(ADD, 1'b0, 420, 41, big);
    issue(EXECUTE, 1'b0, 420, 41, big, 1'b1);
    issue(EXECUTE, 1'b0, 420, 41, big, 1'b1);
    issue(EXECUTE, 1'b0, 420, 41, big - 1);
    issue(EXECUTE, 1'b0, 420, 41, 1, 1'b1);
    issue(EXECUTE, 1'b0, 420, 41, 5);
    settle();
    snapshot_readout();
    issue(REPLACE, 1'b0, 420, 41, 32'hFFFF_FFFF);
    issue(EXECUTE, 1'b0, 420, 41, 32'hFFFF_FFFF);
    issue(ADD, 1'b0, 421, 41, 32'hFFFF);
    issue(CANCEL, 1'b0, 421, 41, 0);

    // slices of 0xFFFF or more never match
    issue(ADD, 1'b0, 430, 50, 32'hFFFF);
    issue(EXECUTE, 1'b0, 430, 50, 32'hFFFF);
    issue(ADD, 1'b0, 431, 50, 32'hFFFF);
    issue(ADD, 1'b0, 432, 51, 32'hFFFE);
    issue(EXECUTE, 1'b0, 432, 51, 32'hFFFE);
    issue(ADD, 1'b0, 433, 51, 32'hFFFE);
    issue(ADD, 1'b0, 434, 52, 32'h1_0064);
    issue(EXECUTE, 1'b0, 434, 52, 32'h1_0064);
    issue(ADD, 1'b0, 435, 52, 32'h64);
    issue(ADD, 1'b0, 436, 53, 32'h64);
    issue(EXECUTE, 1'b0, 436, 53, 32'h64);
    issue(ADD, 1'b0, 437, 53, 32'h1_0064);
    issue(ADD, 1'b0, 438, 53, 32'h64);

    // peaks one bit short of 0xFFFF keep their slice, larger ones saturate
    for (int b = 0; b < 16; b++) begin
      logic [31:0] peak = 32'hFFFF ^ (32'h1 << b);
      issue(ADD, 1'(b), 500 + b, 100 + b, peak);
      issue(EXECUTE, 1'(b), 500 + b, 100 + b, peak);
      issue(ADD, 1'(b), 520 + b, 100 + b, peak);
      issue(ADD, 1'(b), 540 + b, 120 + b, 32'h1_0000 | peak);
      issue(EXECUTE, 1'(b), 540 + b, 120 + b, 32'h1_0000 | peak);
      issue(ADD, 1'(b), 560 + b, 120 + b, peak);
    end
    issue(ADD, 1'b0, 580, 140, 32'hFFFF);
    issue(EXECUTE, 1'b0, 580, 140, 32'hFFFF);
    issue(ADD, 1'b0, 581, 140, 32'hFFFF);
    issue(ADD, 1'b1, 582, 141, 32'h1_0000);
    issue(EXECUTE, 1'b1, 582, 141, 32'h1_0000);
    issue(ADD, 1'b1, 583, 141, 32'hFFFF);
    issue(ADD, 1'b1, 584, 141, 32'h1_0000);
    for (int s = 520; s < 585; s++)
      if (plan.orders[s].peak != 0) issue(CANCEL, plan.orders[s].side, s, plan.orders[s].level, 0);

    // cancels leave the slice alone, a raised peak becomes the slice
    issue(ADD, 1'b0, 460, 71, 300);
    issue(ADD, 1'b0, 461, 71, 500);
    issue(EXECUTE, 1'b0, 460, 71, 300);
    issue(CANCEL, 1'b0, 461, 71, 0);
    issue(ADD, 1'b0, 462, 71, 300);
    issue(ADD, 1'b1, 463, 72, 300);
    issue(REPLACE, 1'b1, 463, 72, 400);
    issue(EXECUTE, 1'b1, 463, 72, 400);
    issue(ADD, 1'b1, 464, 72, 400);
    issue(ADD, 1'b1, 465, 72, 300);

    // window edge, with the exhaustion in the last ns of a coarse unit
    t0 = {feed_time[31:10] + 22'd2, 10'h3FF};
    feed_time = t0;
    issue(ADD, 1'b1, 440, 60, 300);
    feed_time = t0;
    issue(EXECUTE, 1'b1, 440, 60, 300);
    feed_time = t0;
    issue(ADD, 1'b1, 441, 61, 300);
    feed_time = t0;
    issue(EXECUTE, 1'b1, 441, 61, 300);
    feed_time = t0 + 1 + 63 * 1024;
    issue(ADD, 1'b1, 442, 60, 300);
    feed_time = t0 + 1 + 64 * 1024;
    issue(ADD, 1'b1, 443, 61, 300);

    // window of zero
    configure(2'b11, 400, 1, 0);
    t0 = {feed_time[31:10] + 22'd2, 10'h000};
    feed_time = t0;
    issue(ADD, 1'b0, 444, 63, 120);
    issue(EXECUTE, 1'b0, 444, 63, 120);
    issue(ADD, 1'b0, 445, 63, 120);
    issue(ADD, 1'b0, 446, 64, 130);
    issue(EXECUTE, 1'b0, 446, 64, 130);
    feed_time = t0 + 1024;
    issue(ADD, 1'b0, 447, 64, 130);
    configure(2'b11, 400, 1, 64);

    // the 32-bit time field wraps between exhaustion and add
    feed_time = 32'hFFFF_FC00;
    issue(ADD, 1'b0, 450, 70, 300);
    issue(EXECUTE, 1'b0, 450, 70, 300);
    feed_time = 32'h0000_0400;
    issue(ADD, 1'b0, 451, 70, 300);
    settle();
    snapshot_readout();

    // queue tail of one level wraps, with alerts off meanwhile
    configure(2'b00, 400, 1, 64);
    issue(ADD, 1'b1, 480, 90, 1);
    wait_sent();
    for (int i = 0; i < 65540; i++) begin
      issue(EXECUTE, 1'b1, 480, 90, 1, 1'b1);
    end
    configure(2'b11, 400, 1, 64);
    issue(ADD, 1'b1, 481, 90, 20);
    issue(REPLACE, 1'b1, 481, 90, 30);
    issue(EXECUTE, 1'b1, 480, 90, 1);
    issue(ADD, 1'b1, 482, 90, 1);
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // ageing: wraps of the coarse time with and without traffic
  // ----------------------------------------------------------------------

  task automatic test_ageing();
    logic [31:0] base;
    boot();
    configure(2'b11, 0, 127, 64);
    plan_sync();

    // exhaustions that must age out prior the coarse time wraps
    base = 32'h0100_0000;
    feed_time = base;
    issue(ADD, 1'b0, 10, 5, 100);
    issue(EXECUTE, 1'b0, 10, 5, 100);
    issue(ADD, 1'b0, 11, 6, 200);
    issue(EXECUTE, 1'b0, 11, 6, 200);
    issue(ADD, 1'b1, 12, 7, 300);
    issue(EXECUTE, 1'b1, 12, 7, 300);

    // past half the range, then a full wrap
    feed_time = base + 40000 * 1024;
    issue(ADD, 1'b0, 20, 100, 7);
    issue(ADD, 1'b1, 21, 8, 50);
    issue(EXECUTE, 1'b1, 21, 8, 50);
    wait_sent();
    step(700);
    model.scrub(coarse(base) + 16'd40000);
    plan.scrub(coarse(base) + 16'd40000);
    feed_time = base + (65536 + 3) * 1024;
    issue(ADD, 1'b0, 13, 5, 100);
    issue(ADD, 1'b0, 14, 6, 200);
    issue(ADD, 1'b1, 15, 7, 300);
    issue(ADD, 1'b1, 16, 8, 50);
    issue(ADD, 1'b0, 17, 9, 60);
    issue(EXECUTE, 1'b0, 17, 9, 60);
    issue(ADD, 1'b0, 18, 9, 60);

    // quiet feed: local time alone carries the age past half the range
    base = base + (65536 + 10) * 1024;
    feed_time = base;
    issue(ADD, 1'b0, 30, 20, 300);
    issue(EXECUTE, 1'b0, 30, 20, 300);
    feed_time = base + 32767 * 1024 + 1000;
    issue(ADD, 1'b0, 31, 120, 9);
    wait_sent();
    step(800);
    model.scrub(coarse(base) + 16'd32768);
    plan.scrub(coarse(base) + 16'd32768);
    feed_time = base + (65536 + 2) * 1024;
    issue(ADD, 1'b0, 32, 20, 300);

    // short of half the range the exhaustion survives the wrap
    base = base + (65536 + 20) * 1024;
    feed_time = base;
    issue(ADD, 1'b1, 40, 22, 400);
    issue(EXECUTE, 1'b1, 40, 22, 400);
    feed_time = base + 32000 * 1024;
    issue(ADD, 1'b1, 41, 130, 3);
    wait_sent();
    step(600);
    feed_time = base + (65536 + 1) * 1024;
    issue(ADD, 1'b1, 42, 22, 400);

    // the widest window
    configure(2'b11, 0, 127, 15'h7FFF);
    base = {feed_time[31:10] + 22'd4, 10'h000};
    feed_time = base;
    issue(ADD, 1'b0, 50, 24, 600);
    issue(EXECUTE, 1'b0, 50, 24, 600);
    issue(ADD, 1'b0, 51, 25, 700);
    issue(EXECUTE, 1'b0, 51, 25, 700);
    feed_time = base + 32767 * 1024;
    issue(ADD, 1'b0, 52, 24, 600);
    feed_time = base + 32768 * 1024;
    issue(ADD, 1'b0, 53, 25, 700);
    wait_sent();
    step(700);
    model.scrub(coarse(base) + 16'd32768);
    plan.scrub(coarse(base) + 16'd32768);
    configure(2'b11, 0, 127, 64);

    // normal refills afterwards
    feed_time = feed_time + 5 * 1024;
    issue(ADD, 1'b1, 60, 26, 800);
    issue(EXECUTE, 1'b1, 60, 26, 800);
    issue(ADD, 1'b1, 61, 26, 800);
    settle();

    idle_stretches();
    scrub_races(64);
    settle();
    snapshot_readout();

    // scrub restarts at row 0 after a core reset
    scrub_restart(64);
    scrub_restart(32);

    // events at the scrub's edges
    scrub_edges();
  endtask

  // Exhaustions aged by one jump of the timestamp, then same-size adds gap
  // cycles later. Restarted at row 0, the scrub reads rows 33 to 100 in
  // between, so only the middle four of the rows below lose their slice. The
  // two calls reset the scrub 32 rows apart, so a scrub that resumed at its
  // old row would be at least 16 rows off in one of them.
  task automatic scrub_restart(int reset_row);
    int          rows [8] = '{20, 26, 40, 46, 88, 94, 106, 112};
    bit          aged [8] = '{0, 0, 1, 1, 1, 1, 0, 0};
    int          gap = 134;
    logic [31:0] base;
    longint      jump;
    longint      check;
    longint      read;
    logic        side;
    int          level;

    // reset after the pass has read rows 0 to reset_row - 1
    settle();
    step(int'((sweep_end + 2 * reset_row - 3 - cycle) % 256 + 256) % 256);
    core_pulse(16);
    wait_sweep();
    plan_sync();

    // two exhausted records on each row, then the jump
    base = 32'h0100_0000;
    feed_time = base;
    for (int i = 0; i < 16; i++) begin
      side  = 1'(i);
      level = 2 * rows[i / 2] + (i / 2) % 2;
      issue(ADD, side, 100 + i, level, 300 + i);
      issue(EXECUTE, side, 100 + i, level, 300 + i);
    end
    feed_time = base + 40000 * 1024;
    issue(ADD, 1'b1, 200, 3, 7);
    wait_sent();
    jump = last_accept;
    for (int r = 0; r < 128; r++) begin
      read = sweep_end + 2 * r;
      if (read > jump && read < jump + gap) begin
        model.scrub_row(r, coarse(base) + 16'd40000);
        plan.scrub_row(r, coarse(base) + 16'd40000);
      end
    end

    // same-size adds, two coarse units after the exhaustions once wrapped
    feed_time = base + (65536 + 2) * 1024;
    pause(gap - 2);
    issue(ADD, 1'b0, 120, 2 * rows[0], 300);
    wait_sent();
    check = last_accept;
    for (int i = 1; i < 16; i++) begin
      side  = 1'(i);
      level = 2 * rows[i / 2] + (i / 2) % 2;
      issue(ADD, side, 120 + i, level, 300 + i);
    end
    for (int i = 0; i < 16; i++)
      issue(CANCEL, 1'(i), 120 + i, 2 * rows[i / 2] + (i / 2) % 2, 0);
    issue(CANCEL, 1'b1, 200, 3, 0);
    settle();

    // rows checked clear of both ends of the scrub's reach
    if (check != jump + gap) fail($sformatf("scrub restart: adds from edge %0d, expected %0d", check, jump + gap));
    foreach (rows[k]) begin
      read = sweep_end + 2 * rows[k];
      if (aged[k] != (read > jump && read < check) || (read > jump - 8 && read < jump + 8)
          || (read > check - 8 && read < check + 8))
        fail($sformatf("scrub restart: row %0d read at edge %0d, jump at %0d, adds from %0d",
                       rows[k], read, jump, check));
    end
  endtask

  // Far-ahead timestamps on an idle port, with idle stretches of both
  // parities, so the first event after a stretch is offered both in and
  // out of its acceptance cycle.
  task automatic idle_stretches();
    logic [31:0] leads [3] = '{32'd40000 * 1024, 32'd32768 * 1024 + 512, 32'd65000 * 1024};
    logic [31:0] base;
    foreach (leads[k]) begin
      base = {feed_time[31:10] + 22'd8, 10'h000};
      feed_time = base;
      for (int i = 0; i < 16; i++) begin
        issue(ADD, 1'(i), 870 + i, 140 + 7 * i, 900 + 16 * k + i);
        issue(EXECUTE, 1'(i), 870 + i, 140 + 7 * i, 900 + 16 * k + i);
        issue(ADD, 1'(i), 890 + i, 141 + 7 * i, 1700 + 16 * k + i);
      end

      for (int i = 0; i < 16; i++) begin
        wait_sent();
        idle_lead = leads[k];
        step(301 + i + k);
        idle_lead = '0;
        feed_time = base + (20 + i) * 1024;
        issue(ADD, 1'(i), 910 + i, 140 + 7 * i, 900 + 16 * k + i);

        wait_sent();
        idle_lead = leads[k];
        step(41 + i);
        idle_lead = '0;
        issue(EXECUTE, 1'(i), 890 + i, 141 + 7 * i, 1700 + 16 * k + i);
        issue(ADD, 1'(i), 870 + i, 141 + 7 * i, 1700 + 16 * k + i);
      end

      for (int i = 0; i < 16; i++) begin
        issue(CANCEL, 1'(i), 870 + i, 141 + 7 * i, 0);
        issue(CANCEL, 1'(i), 910 + i, 140 + 7 * i, 0);
      end
      settle();
    end
  endtask

  // Finishing executes at the full rate in the scrub pass that follows a
  // jump of the timestamp. Each lands on the scrub's read of its own row
  // by chance only, about once in 128 events, so many rounds are needed.
  task automatic scrub_races(int rounds);
    logic        sides  [128];
    int          levels [128];
    int          order  [128];
    bit          taken  [2][256];
    int          pick;
    int          first;
    int          fresh;
    for (int round = 0; round < rounds; round++) begin
      // level records, three quarters in rows 64 to 127
      foreach (taken[s, l]) taken[s][l] = 0;
      taken[0][0] = 1;
      for (int i = 0; i < 128; i++) begin
        do begin
          sides[i]  = 1'($urandom);
          levels[i] = ($urandom_range(3) == 0) ? $urandom_range(127) : $urandom_range(255, 128);
        end while (taken[sides[i]][levels[i]]);
        taken[sides[i]][levels[i]] = 1;
        order[i] = i;
      end
      order.shuffle();

      // old exhaustion and one live order on each, sizes unique to the round
      first = 10000 + 128 * (round % 64);
      fresh = 20000 + 128 * (round % 64);
      feed_time = {feed_time[31:10] + 22'd100, 10'h000};
      for (int i = 0; i < 128; i++) begin
        issue(ADD, sides[i], 600 + i, levels[i], first + i);
        issue(ADD, sides[i], 728 + i, levels[i], fresh + i);
        issue(EXECUTE, sides[i], 600 + i, levels[i], first + i);
      end

      // jump past half the coarse range on an unrelated level
      feed_time = feed_time + 40000 * 1024;
      issue(ADD, 1'b0, 860, 0, 3);

      // fresh exhaustions, then same-size adds
      foreach (order[j]) begin
        pick = order[j];
        issue(EXECUTE, sides[pick], 728 + pick, levels[pick], fresh + pick);
      end
      foreach (order[j]) begin
        pick = order[j];
        issue(ADD, sides[pick], 600 + pick, levels[pick], fresh + pick);
      end
      for (int i = 0; i < 128; i++) issue(CANCEL, sides[i], 600 + i, levels[i], 0);
      issue(CANCEL, 1'b0, 860, 0, 0);
      if (round % 8 == 7) wait_sent();
    end
  endtask

  // ----------------------------------------------------------------------
  // scrub_edges: events on one level record at the edges of its scrub
  // ----------------------------------------------------------------------

  localparam int          EDGE_LEVEL = 74;
  localparam int          EDGE_ROW   = 37;
  localparam logic [31:0] EDGE_BASE  = 32'd100 * 1024;

  localparam int PAIR           = 0;
  localparam int ADD_ONLY       = 1;
  localparam int CANCEL_ONLY    = 2;
  localparam int FAILED_EXECUTE = 3;
  localparam int FULL_RATE      = 4;
  localparam int EARLY          = 5;
  localparam int EVENT_AGED     = 6;
  localparam int TAIL_AT_READ   = 7;

  // Event on side 0 with its planned acceptance edge
  typedef struct {
    longint      accept;
    logic [1:0]  kind;
    int          slot;
    int          level;
    logic [31:0] quantity;
    logic [31:0] time_ns;
  } planned_t;

  // Each task below has one call site. Tasks are inlined into the test
  // process, whose C++ compile time grows steeply with its size.
  task automatic scrub_edges();
    string labels [8] = '{"add and cancel at the scrub edges", "add alone at the read edge",
                          "cancel alone at the read edge", "failed execute at the read edge",
                          "full-rate add and cancel", "add and cancel 40 cycles early",
                          "aged add saturates", "tail write at the read edge"};
    foreach (labels[p]) edge_case(labels[p], p);
  endtask

  // Edge at which the scrub reads the row in the given pass
  function automatic longint row_read(int pass);
    return sweep_end + 2 * EDGE_ROW + 256 * pass;
  endfunction

  task automatic issue_at(string label, planned_t planned);
    wait_sent();
    if (cycle >= planned.accept) fail($sformatf("%s: edge %0d already passed at %0d", label, planned.accept, cycle));
    else step(int'(planned.accept - 1 - cycle));
    feed_time = planned.time_ns;
    issue(planned.kind, 1'b0, planned.slot, planned.level, planned.quantity);
    wait_sent();
    if (last_accept != planned.accept)
      fail($sformatf("%s: event accepted at edge %0d, planned for %0d", label, last_accept, planned.accept));
  endtask

  // Scrub of the row at its write edge, by the local time after its read
  task automatic edge_scrub(longint read, logic [31:0] time_ns);
    if (cycle <= read) step(int'(read + 1 - cycle));
    model.scrub_row(EDGE_ROW, coarse(time_ns));
    plan.scrub_row(EDGE_ROW, coarse(time_ns));
  endtask

  // Slice 77 exhausted at coarse time 100 on a fresh core, events on its
  // record around the scrub's reads, then a same-size add after the wrap
  task automatic edge_case(string label, int pattern);
    int          steps [9] = '{10000, 20000, 33000, 40000, 45000, 50000, 55000, 60000, 65000};
    int          offsets [2];
    logic [1:0]  kinds [2];
    int          count;
    int          passes;
    longint      read;
    longint      wrapped;
    logic [31:0] stamp;
    planned_t    events [$];
    longint      reads [$];
    logic [31:0] read_times [$];
    logic [31:0] refills [2];
    logic [63:0] seen;

    // fresh core and exhaustion
    settle();
    core_pulse(16);
    wait_sweep();
    configure(2'b11, 0, 0, 64);
    plan_sync();
    feed_time = EDGE_BASE;
    issue(ADD, 1'b0, 0, EDGE_LEVEL, 77);
    issue(EXECUTE, 1'b0, 0, EDGE_LEVEL, 77);
    settle();
    axi_read(A_REFILLS, refills[0]);

    // events of each pass, as offsets from the read edge
    passes = 9;
    count  = 2;
    kinds  = '{ADD, CANCEL};
    case (pattern)
      PAIR:           offsets = '{-4, 0};
      ADD_ONLY:       offsets = '{-4, 20};
      CANCEL_ONLY:    offsets = '{-30, 0};
      EARLY:          offsets = '{-44, -40};
      FAILED_EXECUTE: begin
        count   = 1;
        offsets = '{0, 0};
        kinds   = '{EXECUTE, EXECUTE};
      end
      default:        passes = 0;
    endcase
    for (int k = 1; k <= passes; k++) begin
      read  = row_read(k);
      stamp = EDGE_BASE + steps[k - 1] * 1024;
      for (int e = 0; e < count; e++)
        events.push_back('{read + offsets[e], kinds[e], (kinds[e] == EXECUTE) ? 1023 : 900, EDGE_LEVEL,
                           (kinds[e] == CANCEL) ? 0 : 5, stamp});
      reads.push_back(read);
      read_times.push_back(stamp);
    end

    // single events around the first read
    read = row_read(1);
    case (pattern)
      FULL_RATE:    full_rate(label);
      EVENT_AGED:   events.push_back('{read + 2, ADD, 901, EDGE_LEVEL, 6, EDGE_BASE + 40000 * 1024});
      TAIL_AT_READ: begin
        events.push_back('{read - 4, ADD, 902, EDGE_LEVEL, 7, EDGE_BASE + 10000 * 1024});
        events.push_back('{read - 2, ADD, 903, 200, 3, EDGE_BASE + 40000 * 1024});
        reads.push_back(read);
        read_times.push_back(EDGE_BASE + 40000 * 1024);
      end
      default: ;
    endcase

    // same-size add once the coarse time has wrapped, clear of the row's reads
    case (pattern)
      FULL_RATE:    wrapped = row_read(3) + 128;
      EVENT_AGED,
      TAIL_AT_READ: wrapped = row_read(1) + 22;
      default:      wrapped = row_read(9) + 128;
    endcase
    events.push_back('{wrapped, ADD, 1, EDGE_LEVEL, 77, EDGE_BASE + (65536 + 10) * 1024});

    // events in edge order, each scrub modelled at its write edge
    foreach (events[i]) begin
      while (reads.size() > 0 && reads[0] < events[i].accept) edge_scrub(reads.pop_front(), read_times.pop_front());
      issue_at(label, events[i]);
    end

    // alert of the same-size add, and REFILLS
    seen = '0;
    while (seen == 0 && cycle < wrapped + 40) begin
      step(1);
      if (seen_alert_valid) seen = seen_alert_data;
    end
    settle();
    axi_read(A_REFILLS, refills[1]);
    $display("CASE %s: alert %h, REFILLS %0d then %0d", label, seen, refills[0], refills[1]);
    if (seen != 64'h0000_0000_0250_0206)
      fail($sformatf("%s: same-size add after the wrap gave alert %h, expected 0000000002500206", label, seen));
    if (refills[1] != refills[0])
      fail($sformatf("%s: REFILLS went from %0d to %0d", label, refills[0], refills[1]));
  endtask

  // 320 events at consecutive acceptance edges over three reads of the row
  task automatic full_rate(string label);
    logic [31:0] stamps [320];
    longint      first;
    longint      read;
    longint      count;
    first = row_read(1) - 100;
    if (cycle >= first) fail($sformatf("%s: edge %0d already passed at %0d", label, first, cycle));
    else step(int'(first - 1 - cycle));
    count = n_accepted;
    for (int i = 0; i < 320; i++) begin
      stamps[i] = EDGE_BASE + 33000 * 1024 + 32'(longint'(i) * 32541 * 1024 / 319);
      feed_time = stamps[i];
      issue((i % 2 == 0) ? ADD : CANCEL, 1'b0, 900, EDGE_LEVEL, (i % 2 == 0) ? 5 : 0);
    end
    for (int k = 1; k <= 3; k++) begin
      read = row_read(k);
      if (cycle <= read) step(int'(read + 1 - cycle));
      model.scrub_row(EDGE_ROW, coarse(stamps[(read - first) / 2]));
      plan.scrub_row(EDGE_ROW, coarse(stamps[(read - first) / 2]));
    end
    wait_sent();
    if (n_accepted - count != 320 || last_accept != first + 638)
      fail($sformatf("%s: %0d events accepted up to edge %0d, planned 320 from %0d to %0d",
                     label, n_accepted - count, last_accept, first, first + 638));
  endtask

  // ----------------------------------------------------------------------
  // errors: every error code, records untouched, alert switches
  // ----------------------------------------------------------------------

  function automatic void probe();
    issue(EXECUTE, 1'b0, 100, 10, 1);
    issue(EXECUTE, 1'b0, 100, 10, plan.orders[100].remaining + 1);
    issue(REPLACE, 1'b1, 101, 20, plan.orders[101].remaining);
    issue(EXECUTE, 1'b1, 101, 20, plan.orders[101].remaining + 1);
  endfunction

  task automatic refused_set();
    issue(ADD, 1'b0, 200, 10, 0);
    issue(ADD, 1'b1, 101, 3, 7);
    issue(CANCEL, 1'b0, 300, 10, 0);
    issue(EXECUTE, 1'b0, 100, 11, 1);
    issue(EXECUTE, 1'b0, 100, 10, 100000);
    issue(ADD, 1'b0, 202, 12, 40);
    issue(CANCEL, 1'b0, 202, 12, 0);
    settle();
  endtask

  task automatic test_errors();
    boot();
    configure(2'b11, 0, 127, 64);
    plan_sync();

    // records the refused events must leave alone
    issue(ADD, 1'b0, 100, 10, 500);
    issue(EXECUTE, 1'b0, 100, 10, 500, 1'b1);
    issue(EXECUTE, 1'b0, 100, 10, 200);
    issue(ADD, 1'b1, 101, 20, 300);
    issue(ADD, 1'b0, 102, 10, 50);
    settle();
    snapshot_readout();

    // code 1, zero quantity, ahead of every other check
    issue(ADD, 1'b0, 200, 10, 0);
    issue(ADD, 1'b0, 100, 10, 0);
    issue(EXECUTE, 1'b0, 201, 11, 0);
    issue(REPLACE, 1'b0, 100, 10, 0);
    issue(EXECUTE, 1'b1, 100, 10, 0);
    issue(REPLACE, 1'b0, 300, 99, 0);
    issue(CANCEL, 1'b0, 102, 10, 0);
    issue(ADD, 1'b0, 102, 10, 50);
    probe();

    // code 2, slot busy
    issue(ADD, 1'b0, 100, 10, 10);
    issue(ADD, 1'b1, 101, 99, 10);
    issue(ADD, 1'b1, 100, 10, 32'hFFFF_FFFF, 1'b1);
    probe();

    // code 3, slot free
    issue(EXECUTE, 1'b0, 300, 10, 5);
    issue(CANCEL, 1'b0, 300, 10, 5);
    issue(REPLACE, 1'b0, 300, 10, 5);
    issue(EXECUTE, 1'b1, 300, 99, 5000);
    probe();

    // code 4, wrong side or level on execute, cancel and replace
    issue(EXECUTE, 1'b1, 100, 10, 1);
    issue(EXECUTE, 1'b0, 100, 11, 1);
    issue(CANCEL, 1'b1, 100, 10, 0);
    issue(CANCEL, 1'b0, 100, 9, 0);
    issue(REPLACE, 1'b1, 100, 10, 5);
    issue(REPLACE, 1'b0, 100, 138, 5);
    issue(EXECUTE, 1'b1, 100, 11, 1);
    issue(EXECUTE, 1'b1, 100, 10, 100000);
    issue(CANCEL, 1'b0, 101, 20, 0);
    issue(REPLACE, 1'b1, 101, 21, 900);
    issue(EXECUTE, 1'b1, 101, 148, 300, 1'b1);
    probe();

    // code 5, overfill
    issue(EXECUTE, 1'b0, 100, 10, plan.orders[100].remaining + 1);
    issue(EXECUTE, 1'b0, 100, 10, 32'hFFFF_FFFF);
    issue(EXECUTE, 1'b1, 101, 20, 301);
    issue(EXECUTE, 1'b0, 100, 10, plan.orders[100].remaining + 1, 1'b1);
    probe();
    settle();
    snapshot_readout();

    // refused and accepted events back to back on one slot
    issue(EXECUTE, 1'b0, 100, 10, 100000);
    issue(EXECUTE, 1'b0, 100, 10, plan.orders[100].remaining, 1'b1);
    issue(ADD, 1'b0, 100, 10, 5);
    issue(CANCEL, 1'b1, 100, 10, 0);
    issue(CANCEL, 1'b0, 100, 10, 0);
    issue(CANCEL, 1'b0, 100, 10, 0);
    issue(ADD, 1'b0, 100, 10, 5);
    issue(EXECUTE, 1'b0, 100, 10, 6);
    issue(EXECUTE, 1'b0, 100, 10, 5, 1'b1);
    settle();
    read_counters();

    // alert switches in CONTROL
    configure(2'b01, 0, 127, 64);
    refused_set();
    configure(2'b10, 0, 127, 64);
    refused_set();
    configure(2'b00, 0, 127, 64);
    refused_set();
    read_counters();
    configure(2'b11, 0, 127, 64);

    // more than 65,536 refused events at the full rate, counters pass bit 15
    for (int i = 0; i < 66000; i++) begin
      int s = 600 + i % 300;
      case (i % 4)
        0: issue(ADD, 1'(i), s, i % 256, 0);
        1: issue(EXECUTE, 1'(i), s, i % 256, 1 + i % 1000, 1'(i >> 2));
        2: issue(CANCEL, 1'(i), s, i % 256, 0);
        default: issue(REPLACE, 1'(i), s, i % 256, 0);
      endcase
      if (i == 33000) begin
        wait_sent();
        read_counters();
      end
    end
    settle();
    read_counters();

    // error-heavy random traffic
    set_mix(10, 2, 10, 5, 5, 5, 5, 40, 64, 8);
    run_generator(2000);
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // backpressure: alert_ready random and held low
  // ----------------------------------------------------------------------

  task automatic test_backpressure();
    boot();
    configure(2'b11, 0, 127, 64);
    set_mix(22, 10, 22, 10, 12, 8, 10, 6, 256, 32);
    gen_left = 1000000;

    ready_percent = 50;
    step(2000);

    // held low until event_ready stops with the queue full
    ready_percent = 0;
    step(150);
    if (expected.size() != 8) fail($sformatf("%0d alerts owed with alert_ready held low, expected 8", expected.size()));
    step(50);
    if (expected.size() != 8 || seen_event_ready) fail("event_ready did not stop with alert_ready held low");

    ready_percent = 100;
    step(300);
    ready_toggle = 1;
    step(600);
    ready_toggle = 0;
    ready_percent = 15;
    step(1500);
    for (int i = 0; i < 25; i++) begin
      ready_percent = 0;
      step($urandom_range(60, 1));
      ready_percent = 100;
      step($urandom_range(20, 1));
    end
    ready_percent = 0;
    step(40);
    ready_percent = 70;
    step(2000);

    gen_left = 0;
    ready_percent = 100;
    settle();
  endtask

  // ----------------------------------------------------------------------
  // axi: every register, strobes, ordering, counters under traffic
  // ----------------------------------------------------------------------

  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] patterns [$];
    logic [11:0] writable [4] = '{A_CONTROL, A_HIDDEN, A_COUNT, A_WINDOW};
    boot();

    // reset values and the unmapped space
    for (int a = 0; a < 12'h040; a += 4) axi_check(12'(a));
    axi_check(12'h100);
    axi_check(12'h3FC);
    axi_check(12'h044);
    for (int i = 0; i < 3; i++) axi_check(A_RANK + 12'(8 * i));
    axi_check(12'hFF8);
    axi_check(12'hFFC);

    // write and read back every writable register
    patterns = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    for (int b = 0; b < 32; b++) patterns.push_back(32'h1 << b);
    foreach (writable[r]) foreach (patterns[p]) begin
      axi_write(writable[r], patterns[p]);
      axi_check(writable[r]);
    end

    // byte strobes
    for (int s = 0; s < 16; s++) begin
      axi_write(A_HIDDEN, 32'h0);
      axi_write(A_HIDDEN, 32'hC3A5_5AC3 ^ s, 4'(s));
      axi_check(A_HIDDEN);
      foreach (writable[r]) begin
        axi_write(writable[r], 32'hFFFF_FFFF, 4'(s));
        axi_check(writable[r]);
        axi_write(writable[r], 32'h0, 4'(~s));
        axi_check(writable[r]);
      end
    end

    // read-only and unmapped writes are ignored, address bits 1 and 0 too
    axi_write(A_ID, 32'h0);
    axi_write(A_DEPTH, 32'h0);
    axi_write(A_EVENTS, 32'h1234);
    axi_write(A_ALERTS + 12'h4, 32'h1234);
    axi_write(12'h01C, 32'hFFFF_FFFF);
    axi_write(12'h200, 32'hFFFF_FFFF);
    axi_write(A_RANK, 32'hFFFF_FFFF);
    axi_write(A_RANK + 12'h4, 32'hFFFF_FFFF);
    axi_write(12'hFFC, 32'hFFFF_FFFF);
    for (int a = 0; a < 12'h040; a += 4) axi_check(12'(a));
    axi_check(12'h200);
    axi_check(A_RANK);
    axi_write(A_HIDDEN + 12'h3, 32'h0000_1357);
    axi_check(A_HIDDEN + 12'h1);
    axi_write(A_WINDOW + 12'h2, 32'h0000_0101);
    axi_check(A_WINDOW + 12'h3);
    axi_check(A_ID + 12'h2);

    // address and data in either order, late responses
    for (int i = 0; i < 24; i++) begin
      axi_write(writable[i % 4], $urandom, 4'hF, i % 4, (i / 4) % 4, (i % 3) - 1);
      axi_check(writable[(i + 1) % 4], i % 3, (i % 4) - 1);
    end

    // a write and a read of one register accepted at one edge
    for (int i = 0; i < 8; i++) begin
      fork
        axi_write(writable[i % 4], $urandom);
        axi_check(writable[i % 4]);
      join
      axi_check(writable[i % 4]);
    end
    if (n_same_edge == 0) fail("no write and read of one register were accepted at one edge");

    // counters read while they count
    configure(2'b11, 200, 2, 64);
    set_mix(22, 10, 22, 10, 12, 8, 10, 6, 256, 64);
    gen_left = 1000000;
    ready_percent = 60;
    for (int i = 0; i < 250; i++) begin
      logic [11:0] counter = A_EVENTS + 12'(8 * (i % 4));
      axi_check(counter, i % 2, (i / 2) % 3 - 1);
      if (i % 5 == 0) axi_check(counter + 12'h4);
      if (i % 50 == 25) snapshot_readout();
    end
    gen_left = 0;
    ready_percent = 100;
    settle();
    if (n_count_at_sample == 0) fail("no counter read was sampled at an edge where it counts");
    read_counters();

    // high words held for a varying number of control cycles
    for (int c = 0; c < 4; c++)
      for (int lead = 0; lead < 4; lead++) begin
        axi_check(A_EVENTS + 12'(8 * c));
        axi_check(A_EVENTS + 12'(8 * c + 4), lead);
      end
    snapshot_readout();
    axi_check(A_SNAPSHOT);
    for (int i = depth - 2; i < depth + 3; i++)
      if (i >= 0 && i < 384) axi_check(A_RANK + 12'(8 * i + 4));
    $display("COVER counter reads at a counting edge %0d, same-edge write and read %0d", n_count_at_sample, n_same_edge);
  endtask

  // ----------------------------------------------------------------------
  // ranking: overflow, ties, removals, snapshots under traffic
  // ----------------------------------------------------------------------

  task automatic test_ranking();
    int n;
    boot();
    configure(2'b11, 32'hFFFF_FFFF, 127, 64);
    plan_sync();
    n = depth + 4;

    // rising values, more than the depth
    for (int i = 0; i < n; i++) begin
      int s = 500 + i;
      issue(ADD, 1'b0, s, i % 256, 100 + i);
      issue(EXECUTE, 1'b0, s, i % 256, 100 + i, 1'b1);
      issue(EXECUTE, 1'b0, s, i % 256, 100 + i, 1'b1);
    end
    settle();
    snapshot_readout();

    // cancelling the largest leaves one fewer entry
    issue(CANCEL, 1'b0, 500 + n - 1, (n - 1) % 256, 0);
    settle();
    snapshot_readout();

    // an order pushed off the end returns with its next update
    issue(EXECUTE, 1'b0, 500, 0, 1);
    settle();
    snapshot_readout();
    for (int i = 0; i < n - 1; i++) issue(CANCEL, 1'b0, 500 + i, i % 256, 0);

    // ties keep the older entry first, an update goes behind its equals
    for (int k = 0; k < 4; k++) begin
      issue(ADD, 1'b1, 700 + k, 90 + k, 50);
      issue(EXECUTE, 1'b1, 700 + k, 90 + k, 50, 1'b1);
      issue(EXECUTE, 1'b1, 700 + k, 90 + k, 50, 1'b1);
    end
    settle();
    snapshot_readout();
    issue(REPLACE, 1'b1, 701, 91, 40);
    settle();
    snapshot_readout();
    issue(EXECUTE, 1'b1, 702, 92, 1);
    issue(REPLACE, 1'b1, 703, 93, 500);
    issue(EXECUTE, 1'b1, 700, 90, 50);
    issue(ADD, 1'b1, 700, 90, 0);
    settle();
    snapshot_readout();
    issue(EXECUTE, 1'b1, 701, 91, 40);
    issue(CANCEL, 1'b1, 702, 92, 0);
    settle();
    snapshot_readout();

    // snapshots while inserts and removals run
    set_mix(10, 12, 25, 30, 10, 8, 5, 2, 64, 16);
    gen_left = 1000000;
    for (int i = 0; i < 6; i++) begin
      step($urandom_range(200, 50));
      snapshot_readout();
    end
    gen_left = 0;
    settle();
    snapshot_readout();
    axi_check(A_SNAPSHOT);
  endtask

  // ----------------------------------------------------------------------
  // reset_core: core reset in traffic, during transfers and the sweep
  // ----------------------------------------------------------------------

  task automatic test_reset_core();
    boot();
    configure(2'b11, 200, 3, 64);
    set_mix(22, 12, 20, 12, 12, 8, 8, 6, 256, 32);

    // in mid-traffic, from varied states, at and above the minimum length
    for (int i = 0; i < 6; i++) begin
      gen_left      = 1000000;
      ready_percent = (i % 2 == 0) ? 100 : 60;
      step($urandom_range(500, 150));
      if (i % 3 == 2) begin
        gen_left = 0;
        wait_sent();
        plan_sync();
        issue(ADD, 1'b1, 0, 0, 100);
        issue(EXECUTE, 1'b1, 0, 0, 40);
      end
      core_pulse((i % 2 == 0) ? 16 : 16 + $urandom_range(40));
      axi_check(A_CONTROL);
      axi_check(A_EVENTS);
      axi_check(A_SNAPSHOT);
      wait_sweep();
      step(40);
      read_counters();
    end

    // events on slot 0 after a full drain
    gen_left      = 0;
    ready_percent = 100;
    settle();
    plan_sync();
    issue(ADD, 1'b0, 0, 255, 300);
    issue(EXECUTE, 1'b0, 0, 255, 300, 1'b1);
    issue(EXECUTE, 1'b0, 0, 255, 300);
    issue(ADD, 1'b0, 1, 255, 300);
    settle();

    // in each cycle of a write and of a read
    for (int d = 0; d < 12; d++) begin
      fork
        axi_write(A_WINDOW, 32'd100 + d, 4'hF, d % 3, (d + 1) % 3, d % 2);
        axi_check(A_WINDOW, (d / 3) % 2, (d / 2) % 3);
        begin
          step(d);
          core_pulse(16);
        end
      join
      axi_check(A_WINDOW);
      wait_sweep();
    end
    configure(2'b11, 200, 3, 64);

    // again during the sweep, and a long one with the port busy
    gen_left = 1000000;
    step(200);
    core_pulse(16);
    step(100);
    core_pulse(20);
    wait_sweep();
    step(300);
    fork
      core_pulse(300);
      begin
        step(2);
        snapshot_readout(0);
      end
    join
    wait_sweep();
    step(500);
    gen_left = 0;
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // reset_ctrl: control reset in traffic and during transfers
  // ----------------------------------------------------------------------

  task automatic test_reset_ctrl();
    boot();
    set_mix(15, 25, 15, 20, 15, 3, 5, 2, 128, 16);
    gen_left      = 1000000;
    ready_percent = 90;
    step(600);
    snapshot_readout();

    // in each cycle of a transfer, with the configuration at its reset values
    for (int d = 0; d < 14; d++) begin
      fork
        case (d % 4)
          0: axi_write(A_HIDDEN, 32'h3E8, 4'hF, d % 3, 0, d % 2);
          1: axi_check(A_ALERTS, d % 2, d % 3);
          2: axi_write(A_CONTROL, 32'h3, 4'hF, 0, 2, 1);
          default: axi_check(A_RANK + 12'h4, 0, 2);
        endcase
        begin
          step(d);
          ctrl_pulse((d == 5) ? 50 : 16);
        end
      join
      axi_check(A_CONTROL);
      axi_check(A_HIDDEN);
      axi_check(A_ALERTS + 12'h4);
      axi_check(A_RANK);
      step($urandom_range(100, 10));
    end

    // configuration returns to its reset values, snapshot copies stay
    gen_left = 0;
    settle();
    configure(2'b01, 777, 9, 99);
    snapshot_readout();
    axi_check(A_EVENTS);
    ctrl_pulse(16);
    axi_check(A_CONTROL);
    axi_check(A_HIDDEN);
    axi_check(A_COUNT);
    axi_check(A_WINDOW);
    axi_check(A_EVENTS + 12'h4);
    axi_check(A_SNAPSHOT);
    for (int i = 0; i < 4; i++) axi_check(A_RANK + 12'(4 * i));
    plan_sync();
    gen_left = 1000000;
    step(800);
    gen_left = 0;
    settle();
  endtask

  // ----------------------------------------------------------------------
  // reset_both: both resets, together and overlapping
  // ----------------------------------------------------------------------

  task automatic test_reset_both();
    boot();
    set_mix(15, 25, 15, 20, 15, 3, 5, 2, 128, 16);
    gen_left      = 1000000;
    ready_percent = 85;
    step(400);

    // together at the minimum length, in each cycle of a transfer
    for (int d = 0; d < 10; d++) begin
      fork
        case (d % 3)
          0: axi_write(A_HIDDEN, 32'h3E8, 4'hF, d % 2, 1, 0);
          1: axi_check(A_SNAPSHOT, 0, 1);
          default: axi_check(A_EVENTS, 1, 0);
        endcase
        begin
          step(d);
          core_request = 1'b0;
          ctrl_request = 1'b0;
          step(16);
          core_request = 1'b1;
          ctrl_request = 1'b1;
        end
      join
      axi_check(A_CONTROL);
      wait_sweep();
      step($urandom_range(300, 40));
    end

    // control reset first, core reset inside it
    ctrl_request = 1'b0;
    step(5);
    core_request = 1'b0;
    step(16);
    ctrl_request = 1'b1;
    step(8);
    core_request = 1'b1;
    axi_check(A_CONTROL);
    wait_sweep();
    step(300);

    // control reset wholly inside a core reset is not lost
    gen_left = 0;
    settle();
    configure(2'b10, 5, 6, 7);
    core_request = 1'b0;
    step(3);
    ctrl_request = 1'b0;
    step(16);
    ctrl_request = 1'b1;
    step(10);
    core_request = 1'b1;
    axi_check(A_CONTROL);
    axi_check(A_HIDDEN);
    axi_check(A_COUNT);
    axi_check(A_WINDOW);
    wait_sweep();

    // control reset outlasting the core reset
    gen_left = 1000000;
    step(300);
    core_request = 1'b0;
    ctrl_request = 1'b0;
    step(16);
    core_request = 1'b1;
    step(40);
    ctrl_request = 1'b1;
    axi_check(A_CONTROL);
    wait_sweep();
    step(500);
    gen_left = 0;
    settle();
    snapshot_readout();
  endtask

  // ----------------------------------------------------------------------
  // random: everything mixed, settings changed between bursts
  // ----------------------------------------------------------------------

  task automatic test_random();
    logic [31:0] hidden_choices [5] = '{0, 50, 200, 1000, 32'hFFFF_FFFF};
    logic [6:0]  count_choices  [5] = '{0, 1, 2, 4, 127};
    logic [14:0] window_choices [4] = '{0, 8, 64, 1000};
    bit          defaults = 1;
    boot();
    feed_time = $urandom;
    for (int phase = 0; phase < 60; phase++) begin
      case ($urandom_range(9))
        0, 1: begin
          configure(($urandom_range(3) == 0) ? 2'($urandom) : 2'b11, hidden_choices[$urandom_range(4)],
                    count_choices[$urandom_range(4)], window_choices[$urandom_range(3)]);
          defaults = 0;
        end
        2: begin
          gen_left = 1000000;
          step($urandom_range(300, 50));
          core_pulse(16 + $urandom_range(8));
          axi_check(A_SNAPSHOT);
          wait_sweep();
          step($urandom_range(300, 20));
          gen_left = 0;
          wait_sent();
        end
        3: begin
          if (!defaults) begin
            gen_left = 0;
            settle();
          end
          ctrl_pulse(16 + $urandom_range(8));
          axi_check(A_CONTROL);
          defaults = 1;
          plan_sync();
        end
        4: begin
          gen_left      = 0;
          ready_percent = 100;
          settle();
          plan_sync();
          issue(ADD, 1'($urandom), 0, $urandom_range(255), 100);
          issue(REPLACE, plan.orders[0].side, 0, plan.orders[0].level, 150);
          issue(EXECUTE, plan.orders[0].side, 0, plan.orders[0].level, 150, 1'b1);
          issue(CANCEL, plan.orders[0].side, 0, plan.orders[0].level, 0);
          settle();
        end
        default: begin
          set_mix($urandom_range(30, 5), $urandom_range(25), $urandom_range(30), $urandom_range(25),
                  $urandom_range(20), $urandom_range(12), $urandom_range(15), $urandom_range(10),
                  (1 << $urandom_range(10, 4)), (1 << $urandom_range(8, 2)));
          ready_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(95, 5);
          gen_left      = $urandom_range(1500, 200);
          while (gen_left > 0) begin
            case ($urandom_range(3))
              0: snapshot_readout(0);
              1: read_counters();
              default: step($urandom_range(100, 10));
            endcase
          end
        end
      endcase
    end
    gen_left      = 0;
    ready_percent = 100;
    settle();
    snapshot_readout();
  endtask

endmodule
