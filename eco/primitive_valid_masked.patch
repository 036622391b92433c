ECO 2: primitive_valid low while a lane could lack a masked window's energy, on the RTL and testbench of release 1.2

diff -ruN a/rtl/top/l0tp.sv b/rtl/top/l0tp.sv
--- a/rtl/top/l0tp.sv
+++ b/rtl/top/l0tp.sv
@@ -473,11 +473,13 @@
     .primitive_hit       (primitive_hit)
   );
 
-  // hold primitive_valid low while the lanes carry clamped zeros
+  // hold primitive_valid low while the lanes carry clamped zeros or could
+  // lack the energy of a masked window
   l0tp_primitive_gate u_primitive_gate (
     .clk             (clk),
     .rst_n           (core_rst_n),
     .clamp_enable    (clamp_enable),
+    .hit_mask        (hit_mask),
     .running_next    (primitive_running_next),
     .primitive_valid (primitive_valid)
   );
diff -ruN a/rtl/top/l0tp_primitive_gate.sv b/rtl/top/l0tp_primitive_gate.sv
--- a/rtl/top/l0tp_primitive_gate.sv
+++ b/rtl/top/l0tp_primitive_gate.sv
@@ -6,6 +6,7 @@
   input  logic                  clk,
   input  logic                  rst_n,
   input  logic [PARTITIONS-1:0] clamp_enable,
+  input  logic                  hit_mask,
   input  logic                  running_next,
   output logic                  primitive_valid
 );
@@ -14,7 +15,19 @@
   // the clamp state is delayed by five cycles ahead of the output register.
   localparam int LANE_DELAY = 5;
 
-  logic [LANE_DELAY-1:0] lanes_open;
+  // hit_mask is set from cycle p + 3 after a request in cycle p until
+  // cycle j - 1, j the first with the clamps open again. A window opened by
+  // the sample of cycle s is masked when hit_mask is set in cycle s + 2, and
+  // its energy would have reached the primitives of cycles s + 24 to
+  // s + 23 + C, C at most 8. The primitives of cycles p + 25 to j + 28 can
+  // therefore lack a masked window's energy.
+  localparam int HOLDOFF_BITS = 5;
+
+  logic [LANE_DELAY-1:0]   lanes_open;
+  logic [HOLDOFF_BITS-1:0] holdoff_count;
+  logic                    lanes_complete;
+  logic                    count_fall;
+  logic                    count_rise;
 
   // follow the clamps to the primitive
   always_ff @(posedge clk or negedge rst_n) begin
@@ -25,12 +38,37 @@
     end
   end
 
+  // The count runs from 0 at the rise of hit_mask, and lanes_complete
+  // clears at 20, the first count with bits 4 and 2 set. It runs from 4 at
+  // the fall, and lanes_complete sets at 31, 27 cycles later. Otherwise the
+  // count waits, at 4 while masked and at 0 while running.
+  assign count_fall = holdoff_count[4] && holdoff_count[2];
+  assign count_rise = &holdoff_count;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      holdoff_count <= '0;
+      lanes_complete <= 1'b0;
+    end else begin
+      if (hit_mask != lanes_complete) begin
+        holdoff_count <= {2'b00, !lanes_complete, 2'b00};
+      end else begin
+        holdoff_count <= holdoff_count + 1'b1;
+      end
+      if (hit_mask) begin
+        lanes_complete <= lanes_complete && !count_fall;
+      end else begin
+        lanes_complete <= lanes_complete || count_rise;
+      end
+    end
+  end
+
   // register the valid
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       primitive_valid <= 1'b0;
     end else begin
-      primitive_valid <= running_next && lanes_open[LANE_DELAY-1];
+      primitive_valid <= running_next && lanes_open[LANE_DELAY-1] && lanes_complete;
     end
   end
 
diff -ruN a/tb/l0tp_model_pkg.sv b/tb/l0tp_model_pkg.sv
--- a/tb/l0tp_model_pkg.sv
+++ b/tb/l0tp_model_pkg.sv
@@ -66,18 +66,21 @@
   // Error counting
   class bench_log;
     static int errors = 0;
-    static int printed[2] = '{0, 0};
-    static int limit[2] = '{60, 20};
+    static int printed[3] = '{0, 0, 0};
+    static int limit[3] = '{60, 20, 20};
 
-    // Primitive mismatches repeat every cycle, so they have their own print limit
+    // Primitive mismatches repeat every cycle, so they have their own print
+    // limit, and so do those of the valid safety check
     static function void mismatch(longint cycle, string what, int kind = 0);
+      string kinds[3];
+      kinds = '{"readout and register", "primitive", "valid safety"};
       errors++;
       if (printed[kind] < limit[kind]) begin
         printed[kind]++;
         $display("MISMATCH cycle %0d: %s", cycle, what);
       end else if (printed[kind] == limit[kind]) begin
         printed[kind]++;
-        $display("MISMATCH further %s mismatches not printed", kind == 1 ? "primitive" : "readout and register");
+        $display("MISMATCH further %s mismatches not printed", kinds[kind]);
       end
     endfunction
   endclass
@@ -571,6 +574,15 @@
     longint power_up[$];
     bit closed[CLAMP_RING];
 
+    // hit_mask and the valid hold-off count, both rebuilt from the pins
+    bit masking[CLAMP_RING];
+    bit complete[CLAMP_RING];
+    bit sequencer_running;
+    bit complete_now;
+    bit [4:0] holdoff_count;
+    longint last_request;
+    longint last_fall;
+
     function new();
       clear();
     endfunction
@@ -582,6 +594,93 @@
       power_up.delete();
       foreach (closed[i])
         closed[i] = 1;
+      foreach (masking[i]) begin
+        masking[i] = 1;
+        complete[i] = 0;
+      end
+      sequencer_running = 0;
+      complete_now = 0;
+      holdoff_count = 0;
+      last_request = -1000000;
+      last_fall = -1000000;
+    endfunction
+
+    // Record a request pin rise seen in cycle p
+    function void request(longint p);
+      last_request = p;
+    endfunction
+
+    // The core reset asserted in cycle n sets hit_mask and clears the
+    // hold-off state at once, before the bench has filled in cycle n + 1
+    function void core_reset(longint n);
+      sequencer_running = 0;
+      complete_now = 0;
+      holdoff_count = 0;
+      masking[n % CLAMP_RING] = 1;
+      complete[n % CLAMP_RING] = 0;
+    endfunction
+
+    // power_off_ack falls in cycle j with the sequencer back in RUNNING
+    function void acknowledge_fall(longint j);
+      sequencer_running = 1;
+      last_fall = j;
+    endfunction
+
+    // Fill in cycle n once its pins are seen, then step the hold-off count
+    // as the gate does on the edge that ends cycle n. hit_mask rises three
+    // cycles after the request pin, behind its synchronizer. A request of
+    // cycle j - 3 or earlier keeps the sequencer in the power-up, so only
+    // rises from j - 2 on can end RUNNING.
+    function void advance(longint n, bit resetting = 0);
+      bit mask_now;
+      bit [4:0] count;
+      if (sequencer_running && last_request >= last_fall - 2 && last_request <= n - 3)
+        sequencer_running = 0;
+      mask_now = resetting || !sequencer_running;
+      masking[n % CLAMP_RING] = mask_now;
+      complete[n % CLAMP_RING] = complete_now;
+      if (resetting) begin
+        holdoff_count = 0;
+        complete_now = 0;
+        return;
+      end
+
+      // step the count and the lanes_complete flag
+      count = holdoff_count;
+      if (mask_now != complete_now)
+        holdoff_count = complete_now ? 0 : 4;
+      else
+        holdoff_count = count + 1;
+      if (mask_now)
+        complete_now = complete_now && !(count[4] && count[2]);
+      else
+        complete_now = complete_now || count == 31;
+    endfunction
+
+    // Valid of cycle m is held at 0 unless the lanes were complete in cycle m - 1
+    function bit held_in(longint m);
+      if (m < 2)
+        return 1;
+      return !complete[(m - 1) % CLAMP_RING];
+    endfunction
+
+    function bit masking_in(longint n);
+      if (n < 1)
+        return 1;
+      return masking[n % CLAMP_RING];
+    endfunction
+
+    // Sample of a masked window whose energy could reach the lanes of cycle
+    // m - TOP_LATENCY (the last such sample, or -1 if there is none). The
+    // channel takes hit_mask into the window two cycles after the sample,
+    // so the window of sample s is masked when hit_mask is set in s + 2.
+    // Its energy would reach the primitives of cycles s + PRIMITIVE_LATENCY
+    // to s + PRIMITIVE_LATENCY + C - 1.
+    function longint masked_source(longint m, int coincidence_max = 8);
+      for (longint s = m - PRIMITIVE_LATENCY; s > m - PRIMITIVE_LATENCY - coincidence_max; s--)
+        if (masking_in(s + 2))
+          return s;
+      return -1;
     endfunction
 
     // Clamp state of cycle n, which power_off_ack shows in the same cycle
@@ -653,6 +752,9 @@
     int extra[PARTITIONS];
     longint tolerated_from[$];
     longint tolerated_to[$];
+    int forbidden_channel[$];
+    longint forbidden_from[$];
+    longint forbidden_to[$];
     int log_enable;
     logic [63:0] log[$];
 
@@ -673,6 +775,9 @@
       end
       tolerated_from.delete();
       tolerated_to.delete();
+      forbidden_channel.delete();
+      forbidden_from.delete();
+      forbidden_to.delete();
     endfunction
 
     function void add(logic [63:0] r, longint cycle);
@@ -692,6 +797,22 @@
       tolerated_to.push_back(to);
     endfunction
 
+    // A masked window of this channel must give no record, even where a
+    // power-up tolerance covers its hit time
+    function void forbid(int channel, longint from, longint to);
+      forbidden_channel.push_back(channel);
+      forbidden_from.push_back(from);
+      forbidden_to.push_back(to);
+    endfunction
+
+    function bit forbidden(int channel, logic [31:0] hit_time);
+      for (int i = 0; i < forbidden_from.size(); i++)
+        if (channel == forbidden_channel[i] && longint'(hit_time) >= forbidden_from[i]
+            && longint'(hit_time) <= forbidden_to[i])
+          return 1;
+      return 0;
+    endfunction
+
     function bit tolerated(logic [31:0] hit_time);
       for (int i = 0; i < tolerated_from.size(); i++)
         if (longint'(hit_time) >= tolerated_from[i] && longint'(hit_time) <= tolerated_to[i])
@@ -710,6 +831,10 @@
         return;
       end
       c = r[60:58];
+      if (forbidden(p * CHANNELS_PER_PARTITION + c, r[31:0])) begin
+        bench_log::mismatch(cycle, $sformatf("partition %0d channel %0d record %016h from a window masked by hit_mask", p, c, r));
+        return;
+      end
       found = -1;
       for (int i = 0; i < expected[p][c].size(); i++)
         if (expected[p][c][i] === r) begin
diff -ruN a/tb/l0tp_tb.sv b/tb/l0tp_tb.sv
--- a/tb/l0tp_tb.sv
+++ b/tb/l0tp_tb.sv
@@ -166,14 +166,15 @@
   bit ts_known;
   longint ts_offset;
 
-  // primitive valid against the clamps
+  // primitive valid against the power sequence pins
   bit valid_previous;
   longint valid_rise_cycle;
   longint valid_checks;
-  longint clamp_close_cycle;
+  bit request_pin;
+  longint request_pin_rise;
   longint clamp_open_cycle;
-  int closings_due;
-  int openings_due;
+  int falls_due;
+  int rises_due;
   int valid_falls;
   int valid_rises;
   longint rate_cycles;
@@ -287,7 +288,7 @@
     ts_known = 0;
     valid_previous = 0;
     valid_rise_cycle = -1;
-    clamp_close_cycle = -1;
+    request_pin_rise = -1;
     clamp_open_cycle = -1;
     pending_valid_cycle.delete();
     pending_valid_value.delete();
@@ -323,8 +324,10 @@
         core_low = 1;
         core_reset_model();
 
-        // The reset closed the clamps in the cycle before, after the bench had looked
+        // The reset closed the clamps and set hit_mask in the cycle before,
+        // after the bench had looked
         power.clamps(cycle - 1, 1);
+        power.core_reset(cycle - 1);
       end else begin
         if (accept_ready !== 1'b0)
           fail("accept_ready not 0 during core reset");
@@ -372,14 +375,22 @@
   endfunction
 
   function automatic void observe_power();
+    // The pin seen now was captured by the edge that ended the cycle before
+    if (power_off_request === 1'b1 && !request_pin) begin
+      request_pin = 1;
+      request_pin_rise = cycle - 1;
+      power.request(cycle - 1);
+    end else if (power_off_request === 1'b0)
+      request_pin = 0;
+
     if (core_low) begin
       ack_state = 1;
       power.clamps(cycle, 1);
+      power.advance(cycle, 1);
       return;
     end
     if (power_off_ack === 1'b1 && !ack_state) begin
       ack_state = 1;
-      clamp_close_cycle = cycle;
       power.ack_rise.push_back(cycle);
       if (!request_state)
         fail("power_off_ack rose without a power-off request");
@@ -390,6 +401,7 @@
       ack_state = 0;
       clamp_open_cycle = cycle;
       power.ack_fall.push_back(cycle);
+      power.acknowledge_fall(cycle);
       if (request_state)
         fail("power_off_ack fell while the request is high");
       last_on_cycles = cycle - power_up_start;
@@ -398,6 +410,7 @@
     end else if (power_off_ack !== 1'b0 && power_off_ack !== 1'b1)
       fail("power_off_ack unknown");
     power.clamps(cycle, ack_state && !scan_state);
+    power.advance(cycle);
 
     // check the handshake bounds
     if (request_state && !ack_state && cycle - request_rise_cycle > ACK_RISE_LIMIT && !ack_late_reported) begin
@@ -411,11 +424,16 @@
   endfunction
 
   // primitive_valid expected in cycle m (2 where either is allowed). Valid is
-  // 0 in blind cycles and before the primitive timestamp turns non-negative,
-  // which the bench knows to the cycle only once it has learnt the time base.
+  // 0 in blind cycles, while the hold-off count rebuilt from the pins holds
+  // it (from 25 cycles after a request or from a core reset until 28 cycles
+  // after power_off_ack falls), and before the primitive timestamp turns
+  // non-negative, which the bench knows to the cycle only once it has learnt
+  // the time base.
   function automatic int valid_expected(longint m);
     if (power.blind(m))
       return 0;
+    if (power.held_in(m))
+      return 0;
     if (ts_known)
       return ts_of(m - PRIMITIVE_LATENCY) >= 0 ? 1 : 0;
     if (m < core_release + PRIMITIVE_LATENCY)
@@ -438,11 +456,14 @@
     end else if (expected == 0 && value && power.blind(m))
       bench_log::mismatch(m, $sformatf("primitive_valid 1, but the lanes of cycle %0d were captured with the clamps closed",
                                        m - TOP_LATENCY), 1);
+    else if (expected == 0 && value && power.held_in(m))
+      bench_log::mismatch(m, $sformatf("primitive_valid 1 while a power-off or core reset holds it at 0 until 28 cycles after power_off_ack falls (request pin last rose in cycle %0d, power_off_ack last fell in cycle %0d)",
+                                       request_pin_rise, clamp_open_cycle), 1);
     else if (expected == 0 && value)
       bench_log::mismatch(m, "primitive_valid 1 before the primitive timestamp is non-negative", 1);
     else if (expected == 1 && !value)
-      bench_log::mismatch(m, $sformatf("primitive_valid 0, but the lanes of cycle %0d were captured with the clamps open and the primitive timestamp is non-negative",
-                                       m - TOP_LATENCY), 1);
+      bench_log::mismatch(m, $sformatf("primitive_valid 0 outside every power-off and core reset hold, with the primitive timestamp non-negative (request pin last rose in cycle %0d, power_off_ack last fell in cycle %0d)",
+                                       request_pin_rise, clamp_open_cycle), 1);
   endfunction
 
   function automatic void judge_pending_valid();
@@ -453,28 +474,48 @@
     end
   endfunction
 
+  // Valid at 1 is unsafe when the lanes of the primitive were captured
+  // behind closed clamps or could lack the energy of a window that hit_mask
+  // suppressed. This holds whatever the hold times of the rule are.
+  function automatic void check_valid_safety();
+    longint sample;
+    if (primitive_valid !== 1'b1)
+      return;
+    if (power.blind(cycle))
+      bench_log::mismatch(cycle, $sformatf("valid safety: primitive_valid 1, but the lanes of cycle %0d were captured with the clamps closed",
+                                           cycle - TOP_LATENCY), 2);
+    else begin
+      sample = power.masked_source(cycle);
+      if (sample >= 0)
+        bench_log::mismatch(cycle, $sformatf("valid safety: primitive_valid 1, but the window opened by the masked sample of cycle %0d could put energy on the lanes of cycle %0d",
+                                             sample, cycle - TOP_LATENCY), 2);
+    end
+  endfunction
+
   function automatic void check_valid();
+    int expected;
     judge_valid(cycle, primitive_valid);
+    check_valid_safety();
     valid_checks++;
+    expected = valid_expected(cycle);
 
-    // report each valid edge against the clamp edge that caused it
+    // report each valid edge against the pin edge that caused it
     if (primitive_valid === 1'b1 && !valid_previous) begin
       valid_rises++;
       valid_rise_cycle = cycle;
-      $display("[%0d] primitive_valid rose %0d cycles after the clamps opened", cycle, cycle - clamp_open_cycle);
+      $display("[%0d] primitive_valid rose %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
     end else if (primitive_valid === 1'b0 && valid_previous) begin
       valid_falls++;
-      $display("[%0d] primitive_valid fell %0d cycles after the clamps closed", cycle, cycle - clamp_close_cycle);
+      $display("[%0d] primitive_valid fell %0d cycles after the request pin rose", cycle, cycle - request_pin_rise);
     end
-    if (clamp_open_cycle >= 0 && cycle == clamp_open_cycle + TOP_LATENCY)
-      openings_due++;
-    if (clamp_close_cycle >= 0 && cycle == clamp_close_cycle + TOP_LATENCY)
-      closings_due++;
+    if (request_pin_rise >= 0 && cycle == request_pin_rise + 25 && expected == 0 && valid_expected(cycle - 1) == 1)
+      falls_due++;
+    if (clamp_open_cycle >= 0 && cycle == clamp_open_cycle + 29 && expected == 1 && valid_expected(cycle - 1) == 0)
+      rises_due++;
     valid_previous = primitive_valid === 1'b1;
 
-    // The rate counts the cycles in which the partitions run and the
-    // primitive is formed from lanes taken with the clamps open
-    if (!scan_suspended && !power.closed_in(cycle) && !power.blind(cycle)) begin
+    // The rate counts the cycles in which the rule allows valid at 1
+    if (!scan_suspended && expected == 1) begin
       rate_cycles++;
       if (primitive_valid === 1'b1)
         rate_valid++;
@@ -686,8 +727,9 @@
     end
     history.write(cycle, value);
 
+    // hit_mask rises at p + 3 and masks the window of the sample two cycles before
     for (int p = 0; p < PARTITIONS; p++)
-      mask[p] = request_state && cycle >= request_rise_cycle + 4;
+      mask[p] = request_state && cycle >= request_rise_cycle + 1;
     model.step(cycle, value, mask);
     while (model.finished.size() > 0) begin
       w = model.finished.pop_front();
@@ -977,6 +1019,14 @@
     $display("[%0d] configured", cycle);
   endtask
 
+  // Samples from the start of a pulse until it lifts a quiet channel over its level
+  function automatic int crossing_offset(int ch, int amplitude);
+    for (int t = 0; t < 16; t++)
+      if (source.pedestal[ch] + source.shape[source.detector[ch]].at(t, 0, amplitude) > model.channel[ch].level)
+        return t;
+    return -1;
+  endfunction
+
   // Send random pulses on every channel from cycle first to last
   task automatic pulse_train(longint first, longint last, int spacing_min, int spacing_max, int amplitude_min,
                              int amplitude_max);
@@ -1043,16 +1093,12 @@
     scan_state = 1;
     scan_suspended = 1;
     power.clamps(cycle, 0);
-    if (ack_state)
-      clamp_open_cycle = cycle;
   endfunction
 
   function automatic void scan_off();
     scan_mode = 0;
     scan_state = 0;
     power.clamps(cycle, ack_state);
-    if (ack_state)
-      clamp_close_cycle = cycle;
   endfunction
 
   task automatic power_off(bit drain_cut);
@@ -1206,10 +1252,10 @@
   endtask
 
   task automatic finish_run();
-    $display("primitive_valid checked in %0d cycles: fell %0d times after %0d clamp closings, rose %0d times after %0d openings",
-             valid_checks, valid_falls, closings_due, valid_rises, openings_due);
-    if (valid_falls != closings_due || valid_rises != openings_due)
-      fail("primitive_valid edges do not match the clamp edges");
+    $display("primitive_valid checked in %0d cycles: fell %0d times for %0d falls due 25 cycles after a request, rose %0d times for %0d rises due 29 cycles after power_off_ack fell",
+             valid_checks, valid_falls, falls_due, valid_rises, rises_due);
+    if (valid_falls != falls_due || valid_rises != rises_due)
+      fail("primitive_valid edges do not match the request and power_off_ack edges");
     $display("%0d cycles, %0d accepts, %0d mismatches", cycle, accept_count, bench_log::errors);
     if (bench_log::errors == 0)
       $display("BENCH PASS");
@@ -1250,13 +1296,13 @@
     spill_end = cycle;
     accept_mode = ACCEPT_OFF;
 
-    // take the rate over the spill cycles with the partitions running and the primitive not blind
+    // take the rate over the spill cycles in which the rule allows valid at 1
     measured = rate_cycles - cycles_start;
-    $display("[%0d] spill ends, %0d accepts, primitive rate over %0d of the %0d spill cycles %0d to %0d",
+    $display("[%0d] spill ends, %0d accepts, primitive rate over the %0d of the %0d spill cycles %0d to %0d in which the rule allows primitive_valid at 1",
              cycle, accept_count, measured, spill_end - spill_start, spill_start + 1, spill_end);
     rate = 0.0;
     if (measured == 0)
-      fail("no spill cycle with the partitions running and the primitive not blind");
+      fail("no spill cycle in which the rule allows primitive_valid at 1");
     else
       rate = 1000.0 * real'(rate_valid - valid_start) / (real'(measured) * period_ns);
     finish_traffic();
@@ -1445,6 +1491,92 @@
     finish_traffic();
   endtask
 
+  // Open windows on the samples next to both ends of the mask. At the
+  // request (cycle p) the window of channel 0 on sample p must give its
+  // record and energy, and that of channel 1 on sample p + 1 must only be
+  // counted in MASKED 0. At the power-up (power_off_ack falling in cycle j)
+  // the window of channel 6 on sample j - 3 must only be counted in
+  // MASKED 1, and that of channel 7 on sample j - 2 must give its record and
+  // energy.
+  task automatic masked_edges();
+    localparam int LATE_MASKED = 6;
+    localparam int LATE_KEPT = 7;
+    longint opening;
+    longint predicted;
+    int masked_before;
+    int seen_before;
+    int reference;
+    int value;
+    int dropped;
+    int masked;
+
+    // take MASKED 1 after a power-up without pulses
+    power_off_quiet();
+    power_on_request();
+    wait_clamps_open();
+    cycles(40);
+    read_register(REG_MASKED + 4, reference);
+    sync_channels(1);
+
+    // pulses on samples p and p + 1
+    wait_quiet();
+    read_register(REG_MASKED, masked_before);
+    seen_before = records.seen[0];
+    opening = cycle + 40;
+    source.add(0, opening - crossing_offset(0, 2500), 2500, 0);
+    source.add(1, opening + 1 - crossing_offset(1, 2500), 2500, 0);
+    while (cycle < opening)
+      @(tick);
+    power_off(0);
+    if (window_log[0].size() == 0 || window_log[0][window_log[0].size() - 1] != opening
+        || window_log[1].size() == 0 || window_log[1][window_log[1].size() - 1] != opening + 1)
+      fail($sformatf("windows not opened on the samples of cycles %0d and %0d", opening, opening + 1));
+
+    // The save is taken before the pulse tails end, while the model saves its
+    // baselines as the clamps close, so the saved baselines are not compared
+    for (int p = 0; p < PARTITIONS; p++) begin
+      read_register(REG_DROPPED + 4 * p, dropped);
+      read_dropped_total[p] += dropped;
+      read_register(REG_MASKED + 4 * p, masked);
+      read_masked_total[p] += masked;
+      if (p == 0)
+        value = masked;
+    end
+    $display("[%0d] windows opened by samples p and p + 1 (request in cycle %0d): MASKED 0 went from %0d to %0d, %0d records of partition 0 seen",
+             cycle, opening, masked_before, value, records.seen[0] - seen_before);
+    if (value != masked_before + 1)
+      fail($sformatf("MASKED 0: expected %0d after a window on sample p + 1, seen %0d", masked_before + 1, value));
+    if (records.seen[0] != seen_before + 1 || records.expected[0][0].size() != 0)
+      fail("record of the window on sample p not seen before the clamps closed");
+
+    // pulses on samples j - 3 and j - 2, with j taken from the last power-up
+    cycles(30);
+    power_on_request();
+    predicted = power_up_start + last_on_cycles;
+    source.add(LATE_MASKED, predicted - 3 - crossing_offset(LATE_MASKED, 2500), 2500, 0);
+    source.add(LATE_KEPT, predicted - 2 - crossing_offset(LATE_KEPT, 2500), 2500, 0);
+    records.forbid(LATE_MASKED, ts_of(predicted - 3) - 4, ts_of(predicted - 3) + 16);
+
+    // Start the model of the kept channel in the settle, from its restored
+    // baseline, so that its record and energy are expected. The other model
+    // channels start only after the power-up as usual.
+    while (cycle < predicted - 12)
+      @(tick);
+    model.channel[LATE_KEPT].sync(source.pedestal[LATE_KEPT], saved_baseline[LATE_KEPT], model.settings);
+    wait_clamps_open();
+    cycles(40);
+    read_register(REG_MASKED + 4, value);
+    $display("[%0d] windows opened by samples j - 3 and j - 2 (power_off_ack fell in cycle %0d, predicted %0d): MASKED 1 reads %0d, %0d without them",
+             cycle, clamp_open_cycle, predicted, value, reference);
+    if (clamp_open_cycle != predicted)
+      fail($sformatf("power_off_ack fell in cycle %0d, not in cycle %0d as in the power-up before", clamp_open_cycle, predicted));
+    if (value != reference + 1)
+      fail($sformatf("MASKED 1: expected %0d after a window on sample j - 3, seen %0d", reference + 1, value));
+    if (window_log[LATE_KEPT].size() == 0 || window_log[LATE_KEPT][window_log[LATE_KEPT].size() - 1] != predicted - 2)
+      fail($sformatf("model window of channel %0d not opened on the sample of cycle %0d", LATE_KEPT, predicted - 2));
+    sync_channels(1);
+  endtask
+
   task automatic test_power_off();
     int value;
     watchdog = 40000;
@@ -1531,6 +1663,11 @@
     power_on(1);
     pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
     finish_traffic();
+
+    // windows on the samples at both edges of hit_mask
+    masked_edges();
+    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
+    finish_traffic();
   endtask
 
   task automatic test_power_cycle();
@@ -1605,9 +1742,78 @@
       @(tick);
     sync_channels(1);
     pulse_train(cycle + 10, cycle + 600, 20, 40, 200, 3000);
+    cycles(150);
+
+    // request again in the hold-off, 10 cycles after the clamps open
+    power_off(0);
+    cycles(30);
+    power_on_request();
+    wait_clamps_open();
+    cycles(10);
+    raise_request();
+    $display("[%0d] power-off requested again %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
+    wait_clamps_closed();
+    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
+    power_on(1);
+    cycles(100);
+
+    // request again 25 cycles after the clamps open. hit_mask rises only
+    // after the hold-off has ended, so valid rises and then falls again.
+    power_off(0);
+    cycles(30);
+    power_on_request();
+    wait_clamps_open();
+    cycles(25);
+    raise_request();
+    $display("[%0d] power-off requested again %0d cycles after power_off_ack fell", cycle, cycle - clamp_open_cycle);
+    wait_clamps_closed();
+    $display("[%0d] clamps closed %0d cycles after the request", cycle, last_off_cycles);
+    power_on(1);
+    cycles(100);
+
+    settling_window();
+    pulse_train(cycle + 10, cycle + 400, 20, 40, 200, 3000);
     finish_traffic();
   endtask
 
+  // Power-up windows differ with the pedestals, so MASKED 3 is read after a
+  // power-up without the pulse first, then after one with it. The pulse
+  // has passed before the model channels start, 40 cycles after the clamps open.
+  task automatic settling_window();
+    localparam int CHANNEL = 20;
+    longint opening;
+    longint predicted;
+    int reference;
+    int value;
+    power_off(0);
+    cycles(30);
+    power_on_request();
+    wait_clamps_open();
+    cycles(40);
+    read_register(REG_MASKED + 12, reference);
+    sync_channels(1);
+    cycles(100);
+
+    // open a window 4 cycles before the clamps open, to close 8 cycles after
+    power_off(0);
+    cycles(30);
+    power_on_request();
+    predicted = power_up_start + last_on_cycles;
+    opening = predicted - 4;
+    source.add(CHANNEL, opening - crossing_offset(CHANNEL, 2500), 2500, 0);
+    records.forbid(CHANNEL, ts_of(opening) - 4, ts_of(opening) + 16);
+    wait_clamps_open();
+    cycles(40);
+    read_register(REG_MASKED + 12, value);
+    $display("[%0d] window opened 4 cycles before power_off_ack fell in cycle %0d (predicted %0d): MASKED 3 reads %0d, %0d without it",
+             cycle, clamp_open_cycle, predicted, value, reference);
+    if (clamp_open_cycle != predicted)
+      fail($sformatf("power_off_ack fell in cycle %0d, not in cycle %0d as in the power-up before", clamp_open_cycle, predicted));
+    if (value != reference + 1)
+      fail($sformatf("MASKED 3: expected %0d with a window opened in the settling phase, seen %0d", reference + 1, value));
+    sync_channels(1);
+  endtask
+
   task automatic test_amplitudes();
     int amplitudes[$];
     int phases[$];
@@ -1853,11 +2059,11 @@
   endtask
 
   // Set scan_mode right after a core reset, while the sequencer still holds
-  // the clamps closed. Scan mode opens them at once, so primitive_valid must
-  // wait for the primitive timestamp alone. A pulse on rst_n follows, which
-  // scan mode keeps from the core, so valid must hold through it. The
-  // primitive data, the readout and the partitions stay unchecked until the
-  // next core reset.
+  // the clamps closed. Scan mode opens them at once, but hit_mask follows the
+  // sequencer, so primitive_valid must wait until 29 cycles after its
+  // power-up ends. A pulse on rst_n follows, which scan mode keeps from the
+  // core, so valid must hold through it. The primitive data, the readout and
+  // the partitions stay unchecked until the next core reset.
   task automatic scan_after_reset();
     longint scan_start;
     longint scan_end;
@@ -1876,16 +2082,17 @@
     scan_start = cycle;
     $display("[%0d] scan_mode set %0d cycles after the core reset ended, clamps open", cycle, cycle - core_release);
 
-    // hold scan mode until valid has been judged against the time base
-    while (!ts_known)
-      @(tick);
+    // hold scan mode through the power-up of the sequencer and the hold-off
+    wait_clamps_open();
+    $display("[%0d] power_off_ack fell %0d cycles after the core reset ended, scan_mode set", cycle,
+             cycle - core_release);
     waited = 0;
     while (primitive_valid !== 1'b1 && waited < 40) begin
       @(tick);
       waited++;
     end
     if (primitive_valid !== 1'b1)
-      fail("primitive_valid not 1 in scan mode before the rst_n pulse");
+      fail("primitive_valid not 1 in scan mode 40 cycles after power_off_ack fell");
     cycles(2);
 
     // pulse rst_n with scan_mode set
@@ -1905,17 +2112,15 @@
       fail("primitive_valid fell during the rst_n pulse with scan_mode set");
     $display("[%0d] rst_n low in cycles %0d to %0d with scan_mode set, primitive_valid held", cycle, pulse_start,
              pulse_start + 3);
-    if (!ack_state)
-      fail("sequencer opened the clamps during the scan-mode section");
     scan_off();
     scan_end = cycle;
-    $display("[%0d] scan_mode cleared, primitive_valid rose in cycle %0d (%0d cycles after the clamps opened, timestamp 0 in cycle %0d)",
-             cycle, valid_rise_cycle, valid_rise_cycle - scan_start, -ts_offset);
+    $display("[%0d] scan_mode cleared, primitive_valid rose in cycle %0d (%0d cycles after power_off_ack fell, %0d after scan_mode was set)",
+             cycle, valid_rise_cycle, valid_rise_cycle - clamp_open_cycle, valid_rise_cycle - scan_start);
 
-    // primitive_valid falls once the lanes captured behind the closed clamps arrive
+    // the sequencer has opened the clamps as well, so valid stays at 1
     cycles(TOP_LATENCY + 2);
-    if (primitive_valid !== 1'b0)
-      fail("primitive_valid still 1 after scan_mode cleared");
+    if (primitive_valid !== 1'b1)
+      fail("primitive_valid fell after scan_mode cleared with the clamps open");
     $display("[%0d] scan-mode section done, %0d cycles from the core reset, %0d with scan_mode set",
              cycle, cycle - reset_start + 1, scan_end - scan_start);
   endtask
@@ -1987,6 +2192,17 @@
       expect_register(REG_CHANNEL, CHANNEL_DEFAULT);
     end
 
+    // reset the core 10 cycles into the hold-off after the clamps open
+    wait_clamps_open();
+    cycles(10);
+    rst_n = 0;
+    cycles(4);
+    rst_n = 1;
+    $display("[%0d] core reset in cycles %0d to %0d, in the hold-off after power_off_ack fell in cycle %0d", cycle,
+             cycle - 4, cycle - 1, power.ack_fall[power.ack_fall.size() - 1]);
+    wait_clamps_open();
+    cycles(40);
+
     // present a read during a long core reset: it waits for the reset to end
     reset_assert_cycle = cycle;
     rst_n = 0;
@@ -2498,10 +2714,11 @@
     valid_previous = 0;
     valid_rise_cycle = -1;
     valid_checks = 0;
-    clamp_close_cycle = -1;
+    request_pin = 0;
+    request_pin_rise = -1;
     clamp_open_cycle = -1;
-    closings_due = 0;
-    openings_due = 0;
+    falls_due = 0;
+    rises_due = 0;
     valid_falls = 0;
     valid_rises = 0;
     rate_cycles = 0;
