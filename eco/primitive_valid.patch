ECO 1: primitive_valid low while the lanes are clamped, on the RTL and testbench of release 1.1

diff -ruN a/rtl/top/l0tp.sv b/rtl/top/l0tp.sv
--- a/rtl/top/l0tp.sv
+++ b/rtl/top/l0tp.sv
@@ -84,6 +84,8 @@
   logic [31:0]                      response_data;
   logic                             response_error;
   logic                             core_running;
+  logic                             primitive_running;
+  logic                             primitive_running_next;
 
   // power sequencer
   logic [2:0]                       sequencer_state;
@@ -463,13 +465,23 @@
     .timestamp           (timestamp),
     .threshold_low       (threshold_low),
     .threshold_high      (threshold_high),
-    .primitive_valid     (primitive_valid),
+    .primitive_valid     (primitive_running),
+    .primitive_valid_next(primitive_running_next),
     .primitive_timestamp (primitive_timestamp),
     .primitive_low       (primitive_low),
     .primitive_high      (primitive_high),
     .primitive_hit       (primitive_hit)
   );
 
+  // hold primitive_valid low while the lanes carry clamped zeros
+  l0tp_primitive_gate u_primitive_gate (
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .clamp_enable    (clamp_enable),
+    .running_next    (primitive_running_next),
+    .primitive_valid (primitive_valid)
+  );
+
   // merge the readout streams
   l0tp_readout u_readout (
     .clk              (clk),
diff -ruN a/rtl/top/l0tp_primitive_gate.sv b/rtl/top/l0tp_primitive_gate.sv
--- a/rtl/top/l0tp_primitive_gate.sv
+++ b/rtl/top/l0tp_primitive_gate.sv
@@ -0,0 +1,37 @@
+// Primitive valid gate
+
+module l0tp_primitive_gate
+  import l0tp_pkg::*;
+(
+  input  logic                  clk,
+  input  logic                  rst_n,
+  input  logic [PARTITIONS-1:0] clamp_enable,
+  input  logic                  running_next,
+  output logic                  primitive_valid
+);
+
+  // The primitive of cycle m is formed from the lanes of cycle m - 6, so
+  // the clamp state is delayed by five cycles ahead of the output register.
+  localparam int LANE_DELAY = 5;
+
+  logic [LANE_DELAY-1:0] lanes_open;
+
+  // follow the clamps to the primitive
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lanes_open <= '0;
+    end else begin
+      lanes_open <= {lanes_open[LANE_DELAY-2:0], &clamp_enable};
+    end
+  end
+
+  // register the valid
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      primitive_valid <= 1'b0;
+    end else begin
+      primitive_valid <= running_next && lanes_open[LANE_DELAY-1];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/top/l0tp_sectors.sv b/rtl/top/l0tp_sectors.sv
--- a/rtl/top/l0tp_sectors.sv
+++ b/rtl/top/l0tp_sectors.sv
@@ -13,6 +13,7 @@
   input  logic [SECTOR_BITS-1:0]              threshold_high,
 
   output logic                                primitive_valid,
+  output logic                                primitive_valid_next,
   output logic [TIMESTAMP_BITS-1:0]           primitive_timestamp,
   output logic [SECTORS-1:0]                  primitive_low,
   output logic [SECTORS-1:0]                  primitive_high,
@@ -110,15 +111,15 @@
 
   // The output register holds ts(m-24) in cycle m, so it takes ts(m-1) - 23.
   // Valid rises with the first non-negative primitive timestamp.
+  assign primitive_valid_next = primitive_valid || timestamp == TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       primitive_timestamp <= '0;
       primitive_valid <= 1'b0;
     end else begin
       primitive_timestamp <= timestamp - TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1);
-      if (timestamp == TIMESTAMP_BITS'(PRIMITIVE_LATENCY - 1)) begin
-        primitive_valid <= 1'b1;
-      end
+      primitive_valid <= primitive_valid_next;
     end
   end
 
diff -ruN a/tb/l0tp_model_pkg.sv b/tb/l0tp_model_pkg.sv
--- a/tb/l0tp_model_pkg.sv
+++ b/tb/l0tp_model_pkg.sv
@@ -6,6 +6,7 @@
 
   localparam int ENERGY_LIMIT = (1 << ENERGY_BITS) - 1;
   localparam int LANE_RING = 64;
+  localparam int CLAMP_RING = 64;
   localparam int HISTORY_DEPTH = 1024;
   localparam int TAIL_SPAN = 32;
   localparam int ROW_BITS = 96;
@@ -568,12 +569,36 @@
     longint ack_rise[$];
     longint ack_fall[$];
     longint power_up[$];
+    bit closed[CLAMP_RING];
+
+    function new();
+      clear();
+    endfunction
 
     function void clear();
       request_rise.delete();
       ack_rise.delete();
       ack_fall.delete();
       power_up.delete();
+      foreach (closed[i])
+        closed[i] = 1;
+    endfunction
+
+    // Clamp state of cycle n, which power_off_ack shows in the same cycle
+    function void clamps(longint n, bit closed_now);
+      closed[n % CLAMP_RING] = closed_now;
+    endfunction
+
+    function bit closed_in(longint n);
+      if (n < 1)
+        return 1;
+      return closed[n % CLAMP_RING];
+    endfunction
+
+    // The primitive of cycle m is blind when its lanes, those of cycle
+    // m - TOP_LATENCY, were captured with the clamps closed
+    function bit blind(longint m);
+      return closed_in(m - TOP_LATENCY);
     endfunction
 
     static function longint last_before(longint list[$], longint m);
diff -ruN a/tb/l0tp_tb.sv b/tb/l0tp_tb.sv
--- a/tb/l0tp_tb.sv
+++ b/tb/l0tp_tb.sv
@@ -30,6 +30,9 @@
   // follows the request pin by up to 3 cycles
   localparam int QUIET_ACK_LIMIT = 83;
 
+  // The timestamp is 0 within this many cycles of the core reset release
+  localparam int TIMESTAMP_START_LIMIT = 5;
+
   // A window packet goes into a single-port buffer one word a cycle
   localparam int PACKET_STORE_CYCLES = 1 + PARTITIONS * WINDOW_WORDS;
 
@@ -162,9 +165,28 @@
   // time base
   bit ts_known;
   longint ts_offset;
-  bit primitive_running;
-  bit valid_late_reported;
-  longint valid_count;
+
+  // primitive valid against the clamps
+  bit valid_previous;
+  longint valid_rise_cycle;
+  longint valid_checks;
+  longint clamp_close_cycle;
+  longint clamp_open_cycle;
+  int closings_due;
+  int openings_due;
+  int valid_falls;
+  int valid_rises;
+  longint rate_cycles;
+  longint rate_valid;
+
+  // valid samples held until the time base is known
+  longint pending_valid_cycle[$];
+  bit pending_valid_value[$];
+
+  // scan mode
+  bit scan_state;
+  bit scan_suspended;
+  int scan_reset_cycles;
 
   // core reset
   bit core_low;
@@ -263,8 +285,13 @@
     records.clear();
     deferred.delete();
     ts_known = 0;
-    primitive_running = 0;
-    valid_late_reported = 0;
+    valid_previous = 0;
+    valid_rise_cycle = -1;
+    clamp_close_cycle = -1;
+    clamp_open_cycle = -1;
+    pending_valid_cycle.delete();
+    pending_valid_value.delete();
+    scan_suspended = 0;
     apply_cycle.delete();
     apply_address.delete();
     apply_value.delete();
@@ -286,11 +313,18 @@
     power.ack_rise.push_back(cycle);
   endfunction
 
+  // Scan mode holds the synchronized core reset released, so rst_n low
+  // while scan_mode is set resets nothing and is only counted
   function automatic void observe_reset();
-    if (rst_n !== 1'b1) begin
+    if (rst_n !== 1'b1 && scan_state && !core_low)
+      scan_reset_cycles++;
+    else if (rst_n !== 1'b1) begin
       if (!core_low) begin
         core_low = 1;
         core_reset_model();
+
+        // The reset closed the clamps in the cycle before, after the bench had looked
+        power.clamps(cycle - 1, 1);
       end else begin
         if (accept_ready !== 1'b0)
           fail("accept_ready not 0 during core reset");
@@ -340,10 +374,12 @@
   function automatic void observe_power();
     if (core_low) begin
       ack_state = 1;
+      power.clamps(cycle, 1);
       return;
     end
     if (power_off_ack === 1'b1 && !ack_state) begin
       ack_state = 1;
+      clamp_close_cycle = cycle;
       power.ack_rise.push_back(cycle);
       if (!request_state)
         fail("power_off_ack rose without a power-off request");
@@ -352,6 +388,7 @@
       partitions_off();
     end else if (power_off_ack === 1'b0 && ack_state) begin
       ack_state = 0;
+      clamp_open_cycle = cycle;
       power.ack_fall.push_back(cycle);
       if (request_state)
         fail("power_off_ack fell while the request is high");
@@ -360,6 +397,7 @@
       records.tolerate(ts_of(power_up_start) - 8, ts_of(cycle) + 8);
     end else if (power_off_ack !== 1'b0 && power_off_ack !== 1'b1)
       fail("power_off_ack unknown");
+    power.clamps(cycle, ack_state && !scan_state);
 
     // check the handshake bounds
     if (request_state && !ack_state && cycle - request_rise_cycle > ACK_RISE_LIMIT && !ack_late_reported) begin
@@ -372,6 +410,77 @@
     end
   endfunction
 
+  // primitive_valid expected in cycle m (2 where either is allowed). Valid is
+  // 0 in blind cycles and before the primitive timestamp turns non-negative,
+  // which the bench knows to the cycle only once it has learnt the time base.
+  function automatic int valid_expected(longint m);
+    if (power.blind(m))
+      return 0;
+    if (ts_known)
+      return ts_of(m - PRIMITIVE_LATENCY) >= 0 ? 1 : 0;
+    if (m < core_release + PRIMITIVE_LATENCY)
+      return 0;
+    if (m >= core_release + PRIMITIVE_LATENCY + TIMESTAMP_START_LIMIT)
+      return 1;
+    return 2;
+  endfunction
+
+  // Compare the valid of cycle m with the rule. A value in the cycles where
+  // the time base is not yet known is kept and judged once it is.
+  function automatic void judge_valid(longint m, logic value);
+    int expected;
+    expected = valid_expected(m);
+    if (value !== 1'b0 && value !== 1'b1)
+      bench_log::mismatch(m, "primitive_valid unknown", 1);
+    else if (expected == 2) begin
+      pending_valid_cycle.push_back(m);
+      pending_valid_value.push_back(value);
+    end else if (expected == 0 && value && power.blind(m))
+      bench_log::mismatch(m, $sformatf("primitive_valid 1, but the lanes of cycle %0d were captured with the clamps closed",
+                                       m - TOP_LATENCY), 1);
+    else if (expected == 0 && value)
+      bench_log::mismatch(m, "primitive_valid 1 before the primitive timestamp is non-negative", 1);
+    else if (expected == 1 && !value)
+      bench_log::mismatch(m, $sformatf("primitive_valid 0, but the lanes of cycle %0d were captured with the clamps open and the primitive timestamp is non-negative",
+                                       m - TOP_LATENCY), 1);
+  endfunction
+
+  function automatic void judge_pending_valid();
+    while (pending_valid_cycle.size() > 0) begin
+      judge_valid(pending_valid_cycle[0], pending_valid_value[0]);
+      void'(pending_valid_cycle.pop_front());
+      void'(pending_valid_value.pop_front());
+    end
+  endfunction
+
+  function automatic void check_valid();
+    judge_valid(cycle, primitive_valid);
+    valid_checks++;
+
+    // report each valid edge against the clamp edge that caused it
+    if (primitive_valid === 1'b1 && !valid_previous) begin
+      valid_rises++;
+      valid_rise_cycle = cycle;
+      $display("[%0d] primitive_valid rose %0d cycles after the clamps opened", cycle, cycle - clamp_open_cycle);
+    end else if (primitive_valid === 1'b0 && valid_previous) begin
+      valid_falls++;
+      $display("[%0d] primitive_valid fell %0d cycles after the clamps closed", cycle, cycle - clamp_close_cycle);
+    end
+    if (clamp_open_cycle >= 0 && cycle == clamp_open_cycle + TOP_LATENCY)
+      openings_due++;
+    if (clamp_close_cycle >= 0 && cycle == clamp_close_cycle + TOP_LATENCY)
+      closings_due++;
+    valid_previous = primitive_valid === 1'b1;
+
+    // The rate counts the cycles in which the partitions run and the
+    // primitive is formed from lanes taken with the clamps open
+    if (!scan_suspended && !power.closed_in(cycle) && !power.blind(cycle)) begin
+      rate_cycles++;
+      if (primitive_valid === 1'b1)
+        rate_valid++;
+    end
+  endfunction
+
   function automatic void check_primitive();
     logic [SECTORS-1:0] low;
     logic [SECTORS-1:0] high;
@@ -379,27 +488,29 @@
     longint zero_cycle;
     if (core_low)
       return;
-    if (primitive_valid === 1'b1) begin
-      if (!primitive_running) begin
-        primitive_running = 1;
-        if (cycle > core_release + 3 + 32)
-          fail($sformatf("primitive_valid first 1 at %0d cycles after reset", cycle - core_release));
-      end
-      valid_count++;
-
-      // learn the time base once the timestamp covers cycles after reset
-      if (!ts_known) begin
-        if (cycle >= core_release + 32) begin
-          ts_offset = longint'(primitive_timestamp) - (cycle - PRIMITIVE_LATENCY);
-          ts_known = 1;
-          zero_cycle = -ts_offset;
-          if (zero_cycle < core_release || zero_cycle > core_release + 5)
-            fail($sformatf("timestamp 0 in cycle %0d, core reset released in cycle %0d", zero_cycle, core_release));
-        end
-      end else if (primitive_timestamp !== 48'(ts_of(cycle - PRIMITIVE_LATENCY)))
-        fail($sformatf("primitive_timestamp: expected %0d, seen %0d", ts_of(cycle - PRIMITIVE_LATENCY), primitive_timestamp));
 
-      model.predict(cycle, low, high, hit);
+    // learn the time base once the timestamp covers cycles after reset, then
+    // check it in every cycle, since it keeps counting while valid is 0
+    if (!ts_known) begin
+      if (cycle >= core_release + 32) begin
+        ts_offset = longint'(primitive_timestamp) - (cycle - PRIMITIVE_LATENCY);
+        ts_known = 1;
+        zero_cycle = -ts_offset;
+        if (zero_cycle < core_release || zero_cycle > core_release + TIMESTAMP_START_LIMIT)
+          fail($sformatf("timestamp 0 in cycle %0d, core reset released in cycle %0d", zero_cycle, core_release));
+        judge_pending_valid();
+      end
+    end else if (primitive_timestamp !== 48'(ts_of(cycle - PRIMITIVE_LATENCY)))
+      fail($sformatf("primitive_timestamp: expected %0d, seen %0d", ts_of(cycle - PRIMITIVE_LATENCY), primitive_timestamp));
+
+    check_valid();
+
+    // Scan mode runs the partitions from their reset state, which the model does not follow
+    if (scan_suspended)
+      return;
+
+    model.predict(cycle, low, high, hit);
+    if (primitive_valid === 1'b1) begin
       if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit)
         bench_log::mismatch(cycle, $sformatf("primitive: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
                                             low, high, hit, primitive_low, primitive_high, primitive_hit), 1);
@@ -416,20 +527,22 @@
         end
       end
       previous_hit = primitive_hit;
-    end else begin
-      model.predict(cycle, low, high, hit);
-      if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit)
-        bench_log::mismatch(cycle, $sformatf("primitive while not valid: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
-                                            low, high, hit, primitive_low, primitive_high, primitive_hit), 1);
-      if (primitive_running)
-        fail("primitive_valid fell");
-      else if (cycle > core_release + 3 + 32 && !valid_late_reported) begin
-        valid_late_reported = 1;
-        fail("primitive_valid not 1 within 32 cycles of the core reset");
-      end
-    end
+    end else if (primitive_low !== low || primitive_high !== high || primitive_hit !== hit)
+      bench_log::mismatch(cycle, $sformatf("primitive while not valid: expected low %04h high %04h hit %08h, seen low %04h high %04h hit %08h",
+                                          low, high, hit, primitive_low, primitive_high, primitive_hit), 1);
   endfunction
 
+  // The valid clears with the assertion of the core reset, before the next
+  // edge. With scan_mode set the core reset stays released and valid holds.
+  always @(negedge rst_n) begin
+    #(period_ns / 4.0);
+    if (scan_state && !core_low) begin
+      if (valid_previous && primitive_valid !== 1'b1)
+        fail("primitive_valid fell with rst_n while scan_mode was set");
+    end else if (primitive_valid !== 1'b0)
+      fail("primitive_valid not 0 a quarter cycle after the core reset asserted");
+  end
+
   function automatic void finalize_deferred(bit all);
     window_expect w;
     longint age;
@@ -477,7 +590,7 @@
       default: ready = $urandom_range(99) < ready_percent;
     endcase
     readout_tready = ready;
-    if (core_low) begin
+    if (core_low || scan_suspended) begin
       stream_hold = 0;
       return;
     end
@@ -924,6 +1037,24 @@
     drain_accepts.delete();
   endfunction
 
+  // Scan mode opens and closes the clamps in the cycle it is driven in
+  function automatic void scan_on();
+    scan_mode = 1;
+    scan_state = 1;
+    scan_suspended = 1;
+    power.clamps(cycle, 0);
+    if (ack_state)
+      clamp_open_cycle = cycle;
+  endfunction
+
+  function automatic void scan_off();
+    scan_mode = 0;
+    scan_state = 0;
+    power.clamps(cycle, ack_state);
+    if (ack_state)
+      clamp_close_cycle = cycle;
+  endfunction
+
   task automatic power_off(bit drain_cut);
     if (drain_cut) begin
       finalize_deferred(1);
@@ -1075,6 +1206,10 @@
   endtask
 
   task automatic finish_run();
+    $display("primitive_valid checked in %0d cycles: fell %0d times after %0d clamp closings, rose %0d times after %0d openings",
+             valid_checks, valid_falls, closings_due, valid_rises, openings_due);
+    if (valid_falls != closings_due || valid_rises != openings_due)
+      fail("primitive_valid edges do not match the clamp edges");
     $display("%0d cycles, %0d accepts, %0d mismatches", cycle, accept_count, bench_log::errors);
     if (bench_log::errors == 0)
       $display("BENCH PASS");
@@ -1091,7 +1226,9 @@
   task automatic test_workload();
     longint spill_start;
     longint spill_end;
+    longint cycles_start;
     longint valid_start;
+    longint measured;
     real rate;
     watchdog = 40000;
     start_core();
@@ -1104,15 +1241,24 @@
     accept_remaining = -1;
     accept_mode = ACCEPT_READY;
     spill_start = cycle;
-    valid_start = valid_count;
+    cycles_start = rate_cycles;
+    valid_start = rate_valid;
     latency_max = 0;
     latency_count = 0;
     $display("[%0d] spill starts", cycle);
     pulse_train(cycle + 10, cycle + 8000, 17, 30, 100, 3800);
     spill_end = cycle;
     accept_mode = ACCEPT_OFF;
-    rate = 1000.0 * real'(valid_count - valid_start) / (real'(spill_end - spill_start) * period_ns);
-    $display("[%0d] spill ends, %0d accepts", cycle, accept_count);
+
+    // take the rate over the spill cycles with the partitions running and the primitive not blind
+    measured = rate_cycles - cycles_start;
+    $display("[%0d] spill ends, %0d accepts, primitive rate over %0d of the %0d spill cycles %0d to %0d",
+             cycle, accept_count, measured, spill_end - spill_start, spill_start + 1, spill_end);
+    rate = 0.0;
+    if (measured == 0)
+      fail("no spill cycle with the partitions running and the primitive not blind");
+    else
+      rate = 1000.0 * real'(rate_valid - valid_start) / (real'(measured) * period_ns);
     finish_traffic();
     $display("FIGURE primitive_rate_mhz %.3f", rate);
     $display("FIGURE latency_cycles %0d", latency_max);
@@ -1429,6 +1575,16 @@
     if (!ack_state)
       fail("clamps opened after a request during the power-up");
     check_saved_state(0);
+
+    // request again in the settle, 20 cycles before the clamps would open
+    power_on_request();
+    while (cycle < power_up_start + last_on_cycles - 20)
+      @(tick);
+    raise_request();
+    $display("[%0d] power-off requested again %0d cycles into the power-up", cycle, cycle - power_up_start);
+    cycles(100);
+    if (!ack_state)
+      fail("clamps opened after a request late in the power-up");
     power_on(1);
     pulse_train(cycle + 10, cycle + 300, 20, 40, 200, 3000);
     cycles(150);
@@ -1696,6 +1852,74 @@
     accept_mode = ACCEPT_OFF;
   endtask
 
+  // Set scan_mode right after a core reset, while the sequencer still holds
+  // the clamps closed. Scan mode opens them at once, so primitive_valid must
+  // wait for the primitive timestamp alone. A pulse on rst_n follows, which
+  // scan mode keeps from the core, so valid must hold through it. The
+  // primitive data, the readout and the partitions stay unchecked until the
+  // next core reset.
+  task automatic scan_after_reset();
+    longint scan_start;
+    longint scan_end;
+    longint reset_start;
+    longint pulse_start;
+    int falls_before;
+    int waited;
+    reset_start = cycle + 1;
+    rst_n = 0;
+    cycles(8);
+    rst_n = 1;
+    cycles(4);
+    if (!ack_state)
+      fail("clamps open before scan_mode is set");
+    scan_on();
+    scan_start = cycle;
+    $display("[%0d] scan_mode set %0d cycles after the core reset ended, clamps open", cycle, cycle - core_release);
+
+    // hold scan mode until valid has been judged against the time base
+    while (!ts_known)
+      @(tick);
+    waited = 0;
+    while (primitive_valid !== 1'b1 && waited < 40) begin
+      @(tick);
+      waited++;
+    end
+    if (primitive_valid !== 1'b1)
+      fail("primitive_valid not 1 in scan mode before the rst_n pulse");
+    cycles(2);
+
+    // pulse rst_n with scan_mode set
+    falls_before = valid_falls;
+    scan_reset_cycles = 0;
+    pulse_start = cycle + 1;
+    rst_n = 0;
+    cycles(4);
+    rst_n = 1;
+
+    // Keep scan_mode set until the synchronizer has left reset. Clearing it
+    // earlier would let the pulse through as a real core reset.
+    cycles(6);
+    if (scan_reset_cycles != 4)
+      fail($sformatf("rst_n seen low for %0d cycles with scan_mode set, 4 driven", scan_reset_cycles));
+    if (valid_falls != falls_before || primitive_valid !== 1'b1)
+      fail("primitive_valid fell during the rst_n pulse with scan_mode set");
+    $display("[%0d] rst_n low in cycles %0d to %0d with scan_mode set, primitive_valid held", cycle, pulse_start,
+             pulse_start + 3);
+    if (!ack_state)
+      fail("sequencer opened the clamps during the scan-mode section");
+    scan_off();
+    scan_end = cycle;
+    $display("[%0d] scan_mode cleared, primitive_valid rose in cycle %0d (%0d cycles after the clamps opened, timestamp 0 in cycle %0d)",
+             cycle, valid_rise_cycle, valid_rise_cycle - scan_start, -ts_offset);
+
+    // primitive_valid falls once the lanes captured behind the closed clamps arrive
+    cycles(TOP_LATENCY + 2);
+    if (primitive_valid !== 1'b0)
+      fail("primitive_valid still 1 after scan_mode cleared");
+    $display("[%0d] scan-mode section done, %0d cycles from the core reset, %0d with scan_mode set",
+             cycle, cycle - reset_start + 1, scan_end - scan_start);
+  endtask
+
   task automatic test_resets();
     int resp;
     int value;
@@ -1803,6 +2027,17 @@
     wait_clamps_open();
     cycles(100);
     finish_traffic();
+
+    // scan mode, then back to functional use from a full reset
+    scan_after_reset();
+    start_core();
+    configure(pipeline_value(10, 2, 4, 2, 13), 3000, 'hFFFF0, 100, 300, 40, 60, 128, 256, 2);
+    ready_mode = READY_HIGH;
+    pulse_train_background(cycle + 10, cycle + 400, 20, 50, 200, 3000);
+    for (int i = 0; i < 4; i++)
+      accept_once(30 + 50 * i);
+    wait_background();
+    finish_traffic();
   endtask
 
   // Issue one access of a kind as soon as the port allows, and check its response
@@ -2260,9 +2495,21 @@
   function automatic void clear_state();
     ts_known = 0;
     ts_offset = 0;
-    primitive_running = 0;
-    valid_late_reported = 0;
-    valid_count = 0;
+    valid_previous = 0;
+    valid_rise_cycle = -1;
+    valid_checks = 0;
+    clamp_close_cycle = -1;
+    clamp_open_cycle = -1;
+    closings_due = 0;
+    openings_due = 0;
+    valid_falls = 0;
+    valid_rises = 0;
+    rate_cycles = 0;
+    rate_valid = 0;
+    pending_valid_cycle.delete();
+    pending_valid_value.delete();
+    scan_state = 0;
+    scan_suspended = 0;
     core_low = 0;
     core_release = 0;
     axil_low_cycles = 0;
