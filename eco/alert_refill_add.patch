diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -151,15 +151,18 @@
 ========= ================ ==============================================
 
 The reason bits are listed below. An error alert has bit 4 set, its code in
-bits 7 to 5, bits 3 to 0 clear, and zero refills and hidden quantity.
+bits 7 to 5, bits 3 to 0 clear, and zero refills and hidden quantity. This
+includes a refused add whose quantity matches the level's slice inside the
+window, because a refused add is not a refill.
 
 ===== ================================================================
 Bit   Meaning
 ===== ================================================================
-0     The event was a refill
+0     The event was a refill of either kind
 1     Hidden quantity at or above HIDDEN_THRESHOLD
 2     Refill count at or above COUNT_THRESHOLD
-3     Reserved, 0
+3     The event was a refill by a same-size add (section 4.3), defined
+      from release 1.4 and 0 in earlier releases
 4     The event failed a field check
 7:5   Error code (section 4.6), 0 when bit 4 is clear
 ===== ================================================================
diff -ruN a/rtl/huanuco_irt.sv b/rtl/huanuco_irt.sv
--- a/rtl/huanuco_irt.sv
+++ b/rtl/huanuco_irt.sv
@@ -179,6 +179,7 @@
   logic [2:0]   result_code;
   logic         result_error;
   logic         result_refill;
+  logic         result_refill_add;
   logic         result_live;
   logic         result_side;
   logic [9:0]   result_slot;
@@ -212,6 +213,7 @@
     .result_code        (result_code),
     .result_error       (result_error),
     .result_refill      (result_refill),
+    .result_refill_add  (result_refill_add),
     .result_live        (result_live),
     .result_side        (result_side),
     .result_slot        (result_slot),
@@ -243,6 +245,7 @@
     .result_valid         (result_valid),
     .result_code          (result_code),
     .result_refill        (result_refill),
+    .result_refill_add    (result_refill_add),
     .result_live          (result_live),
     .result_side          (result_side),
     .result_slot          (result_slot),
diff -ruN a/rtl/irt_infer.sv b/rtl/irt_infer.sv
--- a/rtl/irt_infer.sv
+++ b/rtl/irt_infer.sv
@@ -14,6 +14,7 @@
   input  logic         result_valid,
   input  logic [2:0]   result_code,
   input  logic         result_refill,
+  input  logic         result_refill_add,
   input  logic         result_live,
   input  logic         result_side,
   input  logic [9:0]   result_slot,
@@ -54,6 +55,7 @@
   logic       infer_valid;
   logic       infer_error;
   logic       infer_refill;
+  logic       infer_refill_add;
   logic       infer_live;
   logic [2:0] infer_code;
   logic [6:0] infer_refills;
@@ -69,16 +71,17 @@
   end
 
   always_ff @(posedge clk) begin
-    infer_error   <= !pass;
-    infer_code    <= result_code;
-    infer_refill  <= result_refill;
-    infer_live    <= result_live;
-    infer_refills <= result_record[102:96];
-    op_insert     <= result_live && hidden != 32'd0;
-    op_slot       <= result_slot;
-    op_side       <= result_side;
-    op_level      <= result_level;
-    op_value      <= hidden;
+    infer_error      <= !pass;
+    infer_code       <= result_code;
+    infer_refill     <= result_refill;
+    infer_refill_add <= result_refill_add;
+    infer_live       <= result_live;
+    infer_refills    <= result_record[102:96];
+    op_insert        <= result_live && hidden != 32'd0;
+    op_slot          <= result_slot;
+    op_side          <= result_side;
+    op_level         <= result_level;
+    op_value         <= hidden;
   end
 
   // ----------------------------------------------------------------------
@@ -102,7 +105,7 @@
     if (infer_error) begin
       reason = {infer_code, 5'b10000};
     end else begin
-      reason = {5'b00000, count_high, hidden_high, infer_refill};
+      reason = {4'b0000, infer_refill_add, count_high, hidden_high, infer_refill};
     end
   end
 
diff -ruN a/rtl/irt_update.sv b/rtl/irt_update.sv
--- a/rtl/irt_update.sv
+++ b/rtl/irt_update.sv
@@ -36,6 +36,7 @@
   output logic [2:0]   result_code,
   output logic         result_error,
   output logic         result_refill,
+  output logic         result_refill_add,
   output logic         result_live,
   output logic         result_side,
   output logic [9:0]   result_slot,
@@ -347,12 +348,14 @@
       result_valid       <= 1'b0;
       result_error       <= 1'b0;
       result_refill      <= 1'b0;
+      result_refill_add  <= 1'b0;
       order_write_enable <= 1'b0;
       level_write_enable <= 1'b0;
     end else begin
       result_valid       <= read_valid;
       result_error       <= read_valid && code != CodeNone;
       result_refill      <= pass && ((is_add && refill_match) || refill_execute);
+      result_refill_add  <= pass && is_add && refill_match;
       order_write_enable <= pass;
       level_write_enable <= pass && level_changed;
     end
diff -ruN a/tb/irt_model.sv b/tb/irt_model.sv
--- a/tb/irt_model.sv
+++ b/tb/irt_model.sv
@@ -233,6 +233,7 @@
         out.data.reason[0] = out.refill;
         out.data.reason[1] = hidden >= hidden_threshold;
         out.data.reason[2] = r.refills >= count_threshold;
+        out.data.reason[3] = out.refill && ev.kind == ADD;
         out.alert          = control[0] && (out.data.reason[1] || out.data.reason[2]);
         out.data.side      = ev.side;
         out.data.slot      = ev.slot;
diff -ruN a/tb/irt_tb.sv b/tb/irt_tb.sv
--- a/tb/irt_tb.sv
+++ b/tb/irt_tb.sv
@@ -82,11 +82,18 @@
   // ----------------------------------------------------------------------
 
   typedef struct {
+    string      label;
+    logic [3:0] mask;
+    logic [3:0] reason;
+  } watch_t;
+
+  typedef struct {
     alert_t data;
     longint accepted;
     longint prev_take;
     longint first_seen;
     bit     flagged;
+    watch_t watch;
   } expect_t;
 
   typedef struct {
@@ -103,6 +110,7 @@
   typedef struct {
     int     idle;
     event_t ev;
+    watch_t watch;
   } item_t;
 
   typedef struct {
@@ -192,6 +200,7 @@
   // Event feed
   item_t       feed [$];
   event_t      offer;
+  watch_t      offer_watch;
   bit          offer_busy;
   int          idle_left;
   int          gen_left;
@@ -277,6 +286,7 @@
   int          n_ctrl_resets;
   int          n_count_at_sample;
   int          n_same_edge;
+  longint      n_add_refill_alerts;
 
   // ----------------------------------------------------------------------
   // Reporting
@@ -388,6 +398,7 @@
 
     feed.delete();
     offer         = '0;
+    offer_watch   = '{"", 4'd0, 4'd0};
     offer_busy    = 0;
     idle_left     = 0;
     gen_left      = 0;
@@ -451,6 +462,7 @@
     n_ctrl_resets = 0;
     n_count_at_sample = 0;
     n_same_edge   = 0;
+    n_add_refill_alerts = 0;
   endfunction
 
   function automatic void clear_tracker();
@@ -614,10 +626,11 @@
 
     prior = model.orders[offer.slot];
     out    = model.apply(offer);
+    if (offer_watch.mask != 0) check_watched(out);
     count_due.push_back('{cycle + 4, out.error, out.refill});
     if (out.rank) rank_due.push_back('{cycle + 6, out.op});
     if (out.alert)
-      expected.push_back('{out.data, cycle, (expected.size() == 0) ? last_take : -1, -1, 0});
+      expected.push_back('{out.data, cycle, (expected.size() == 0) ? last_take : -1, -1, 0, offer_watch});
     if (out.finished) begin
       exhausts.push_back('{offer.side, offer.level, prior.peak});
       if (exhausts.size() > 24) void'(exhausts.pop_front());
@@ -668,6 +681,7 @@
         fail($sformatf("alert for the event accepted at %0d presented early, at edge %0d", head.accepted, cycle));
       if (due == head.accepted + 8 && cycle - head.accepted > max_latency)
         max_latency = int'(cycle - head.accepted);
+      if (head.watch.mask != 0) check_reason(head);
     end
     if (seen_alert_data != head.data && !head.flagged) begin
       fail($sformatf("alert for the event accepted at %0d: expected %h, seen %h", head.accepted, head.data, seen_alert_data));
@@ -680,11 +694,28 @@
       last_take  = cycle;
       cnt_alerts = (cnt_alerts + 1) & COUNTER_MASK;
       n_alerts++;
+      if (head.data.reason[3]) n_add_refill_alerts++;
     end else begin
       expected[0] = head;
     end
   endfunction
 
+  // A watched event must raise an alert, and the model must agree with the case
+  function automatic void check_watched(outcome_t out);
+    if (!out.alert)
+      fail($sformatf("%s: no alert raised, so reason bit 3 went unchecked", offer_watch.label));
+    else if (((out.data.reason[3:0] ^ offer_watch.reason) & offer_watch.mask) != 0)
+      fail($sformatf("%s: model gives reason bits 3 to 0 as %b, the case expects %b under mask %b",
+                     offer_watch.label, out.data.reason[3:0], offer_watch.reason, offer_watch.mask));
+  endfunction
+
+  function automatic void check_reason(expect_t head);
+    for (int b = 3; b >= 0; b--)
+      if (head.watch.mask[b] && seen_alert_data[b] !== head.watch.reason[b])
+        fail($sformatf("%s, alert for the event accepted at %0d: reason bit %0d is %b, expected %b",
+                       head.watch.label, head.accepted, b, seen_alert_data[b], head.watch.reason[b]));
+  endfunction
+
   function automatic void due_counts();
     while (count_due.size() > 0 && count_due[0].due <= cycle) begin
       count_t c = count_due.pop_front();
@@ -1033,12 +1064,14 @@
         item = feed.pop_front();
         if (item.idle > 0) idle_left = item.idle - 1;
         else begin
-          offer      = item.ev;
-          offer_busy = 1;
+          offer       = item.ev;
+          offer_watch = item.watch;
+          offer_busy  = 1;
         end
       end else if (gen_left > 0) begin
-        offer      = gen_event();
-        offer_busy = 1;
+        offer       = gen_event();
+        offer_watch = '{"", 4'd0, 4'd0};
+        offer_busy  = 1;
         gen_left--;
       end
     end
@@ -1206,12 +1239,19 @@
   function automatic void issue(logic [1:0] kind, logic side, int slot, int level, logic [31:0] quantity, logic reset = 0);
     event_t ev = make(kind, side, slot, level, quantity, reset);
     void'(plan.apply(ev));
-    feed.push_back('{0, ev});
+    feed.push_back('{0, ev, '{"", 4'd0, 4'd0}});
     feed_time += 1;
   endfunction
 
   function automatic void pause(int cycles);
-    feed.push_back('{cycles, '0});
+    feed.push_back('{cycles, '0, '{"", 4'd0, 4'd0}});
+  endfunction
+
+  // The alert of the last queued event must carry these reason bits
+  function automatic void watch(string label, logic [3:0] mask, logic [3:0] reason);
+    item_t item = feed.pop_back();
+    item.watch = '{label, mask, reason};
+    feed.push_back(item);
   endfunction
 
   task automatic wait_sent();
@@ -1505,14 +1545,49 @@
   // refill: both refill kinds, chains, saturation, slice and window rules
   // ----------------------------------------------------------------------
 
+  // Reason bits 3 and 0 for each kind of add, refill and error alert on
+  // one fresh side and level. Every case must raise an alert, so the
+  // hidden threshold must be 0 with both alert switches on.
+  function automatic void refill_reasons(logic side, int slot, int level);
+    issue(ADD, side, slot, level, 200);
+    watch("add of a new order", 4'b1001, 4'b0000);
+    issue(EXECUTE, side, slot, level, 200);
+    issue(ADD, side, slot + 1, level, 200);
+    watch("refill by a same-size add", 4'b1001, 4'b1001);
+    issue(ADD, side, slot + 2, level, 300);
+    watch("add of another size", 4'b1001, 4'b0000);
+    issue(ADD, side, slot + 3, level, 200);
+    watch("second same-size add in the window", 4'b1001, 4'b1001);
+    issue(ADD, side, slot + 1, level, 200);
+    watch("same-size add to a live slot, error alert", 4'b1111, 4'b0000);
+    issue(EXECUTE, side, slot + 1, level, 200, 1'b1);
+    watch("refill by an execute", 4'b1001, 4'b0001);
+    issue(EXECUTE, side, slot + 3, level, 50, 1'b1);
+    watch("partial execute with the reset bit", 4'b1001, 4'b0000);
+    issue(EXECUTE, side, slot + 3, level, 500, 1'b1);
+    watch("overfilling execute with the reset bit, error alert", 4'b1111, 4'b0000);
+
+    // past the window
+    feed_time += (32'(plan.window) + 2) * 1024;
+    issue(ADD, side, slot + 4, level, 200);
+    watch("same-size add outside the window", 4'b1001, 4'b0000);
+    issue(EXECUTE, side, slot + 4, level, 200, 1'b1);
+    watch("refill by an execute of an order added outside the window", 4'b1001, 4'b0001);
+  endfunction
+
   task automatic test_refill();
     logic [31:0] big = 32'h6000_0000;
     logic [31:0] t0;
     boot();
     feed_time = 32'hFFF0_0000;
-    configure(2'b11, 400, 6, 64);
+    configure(2'b11, 0, 127, 64);
     plan_sync();
 
+    // reason bits 3 and 0, both sides of one level
+    refill_reasons(1'b0, 700, 160);
+    refill_reasons(1'b1, 710, 160);
+    configure(2'b11, 400, 6, 64);
+
     // chain of ten delete-and-add replenishments, each on a new slot
     for (int link = 0; link < 10; link++) begin
       int s = (link == 0) ? 5 : 200 + link;
@@ -2082,8 +2157,26 @@
   // ----------------------------------------------------------------------
 
   task automatic test_backpressure();
+    bit queue_full;
     boot();
     configure(2'b11, 0, 127, 64);
+    plan_sync();
+
+    // reason bits 3 and 0 with the alert queue full in stretches
+    refill_reasons(1'b1, 900, 1);
+    refill_reasons(1'b0, 910, 2);
+    queue_full = 0;
+    while (feed.size() > 0 || offer_busy) begin
+      ready_percent = 0;
+      step($urandom_range(40, 8));
+      if (expected.size() == 8) queue_full = 1;
+      ready_percent = 100;
+      step($urandom_range(4, 1));
+    end
+    if (!queue_full) fail("alert queue never full during the reason bit 3 cases");
+    ready_percent = 100;
+    settle();
+
     set_mix(22, 10, 22, 10, 12, 8, 10, 6, 256, 32);
     gen_left = 1000000;
 
@@ -2572,6 +2665,7 @@
     ready_percent = 100;
     settle();
     snapshot_readout();
+    if (n_add_refill_alerts == 0) fail("no alert with reason bit 3 set was compared against the model");
   endtask
 
 endmodule
