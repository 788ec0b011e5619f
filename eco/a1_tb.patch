--- a/tb/tsa_tb.sv
+++ b/tb/tsa_tb.sv
@@ -15,10 +15,12 @@
   localparam int RANDOM = 1;
   localparam int PERIODIC = 2;
   localparam int HOLD = 3;
+  localparam int PERIODIC_ON_BEAT = 4;        // PERIODIC, each stall counted from its first waiting beat
   localparam int MEASURE_SCATTER = 1;
   localparam int MEASURE_STALL = 2;
   localparam int MEASURE_MACS = 3;
   localparam int MEASURE_INFLIGHT = 4;
+  localparam int MEASURE_HELD_FILL = 5;
   localparam int ACTION_RESET_COMMAND = 1;    // core reset while cmd_ready is high
   localparam int ACTION_RESET_INGRESS = 2;    // core reset while s_axis_tready is high
   localparam int ACTION_RESET_RESPONSE = 3;   // core reset while cmd_rsp_valid is high
@@ -213,6 +215,14 @@
   int window_beats [WINDOWS];
   int window_cycles [WINDOWS];
   int window_busy [WINDOWS];
+  int held_count;                        // egress stalls of the phase that reached STALL_SETTLE
+  longint held_stall;                    // first cycle of the stall that the last window belongs to
+  longint held_first [WINDOWS];
+  longint held_last [WINDOWS];
+  int held_cycles [WINDOWS];
+  int held_beats [WINDOWS];
+  bit held_last_beat [WINDOWS];          // a beat was taken in the window's last cycle
+  int stall_left;                        // stalled cycles that the open egress window still owes
   longint output_done [4][$];
 
   // CLOCKS
@@ -332,7 +342,15 @@
       window_beats[w] = 0;
       window_cycles[w] = 0;
       window_busy[w] = 0;
-    end
+      held_first[w] = -1;
+      held_last[w] = -1;
+      held_cycles[w] = 0;
+      held_beats[w] = 0;
+      held_last_beat[w] = 1'b0;
+    end
+    held_count = 0;
+    held_stall = -1;
+    stall_left = 0;
     for (int tid = 0; tid < 4; tid++) output_done[tid].delete();
     phase_now = p;
     phase_start = cycle;
@@ -348,6 +366,12 @@
     int cycles;
     int busy;
     int windows;
+    int beats;
+    int span;
+    int stalled;
+    int periods;
+    real rate;
+    real lowest;
     case (measure)
       MEASURE_SCATTER: begin
         if (ingress_taken < 2) fail("scatter fill: too few ingress beats to measure");
@@ -379,6 +403,54 @@
         if (figure < real'(measure_param) / 100.0)
           fail($sformatf("stall: fill rate %0.3f strips per cycle per tile is below %0.2f", figure, real'(measure_param) / 100.0));
       end
+      MEASURE_HELD_FILL: begin
+        strips = 0;
+        cycles = 0;
+        windows = 0;
+        lowest = 2.0;
+        for (int w = 0; w < held_count && w < WINDOWS; w++) begin
+          beats = held_beats[w];
+          span = held_cycles[w];
+          if (span % 2 == 1) begin
+            span--;
+            if (held_last_beat[w]) beats--;
+          end
+          if (span > 0 && ingress_first >= 0 && ingress_first < held_first[w] && ingress_last_seen > held_last[w]) begin
+            strips += 2 * beats;
+            cycles += span;
+            windows++;
+            rate = real'(2 * beats) / real'(span);
+            $display("held fill: cycles %0d to %0d, %0d strips per tile in %0d cycles", held_first[w], held_first[w] + span - 1, 2 * beats, span);
+            if (rate < lowest) lowest = rate;
+          end
+        end
+        if (windows < 2) fail($sformatf("held fill: %0d of %0d stall windows fell inside the fill, at least 2 needed", windows, held_count));
+        stalled = 0;
+        busy = 0;
+        periods = 0;
+        for (int w = 0; w < WINDOWS; w++) begin
+          first = longint'(w) * STALL_PERIOD + STALL_PERIOD - egress_param;
+          last = first + window_cycles[w] - 1;
+          if (window_cycles[w] > 0 && ingress_first >= 0 && ingress_first < first && ingress_last_seen > last) begin
+            $display("held fill: period %0d, first beat waiting %0d cycles after m_axis_tready fell, egress stalled %0d cycles",
+                     w, window_cycles[w] - window_busy[w], window_busy[w]);
+            if (window_busy[w] != egress_param)
+              fail($sformatf("held fill: the egress stalled in %0d of the cycles %0d to %0d, expected %0d", window_busy[w], first, last, egress_param));
+            stalled += window_cycles[w];
+            busy += window_busy[w];
+            periods++;
+          end
+        end
+        if (egress_mode != PERIODIC_ON_BEAT || periods == 0) fail("held fill: no periodic egress stall fell inside the fill");
+        figure = real'(strips) / real'(cycles);
+        $display("held fill: %0d of %0d stall windows inside the fill, %0d strips per tile in %0d cycles, lowest window %0.3f",
+                 windows, held_count, strips, cycles, lowest);
+        $display("held fill: %0d periods inside the fill, egress stalled in %0d of %0d cycles with m_axis_tready low",
+                 periods, busy, stalled);
+        $display("FIGURE fill_strips_per_cycle %0.3f", figure);
+        if (figure < real'(measure_param) / 100.0)
+          fail($sformatf("held fill: fill rate %0.3f strips per cycle per tile is below %0.2f", figure, real'(measure_param) / 100.0));
+      end
       MEASURE_MACS: begin
         outputs = output_done[0].size();
         for (int tid = 1; tid < 4; tid++)
@@ -506,6 +578,7 @@
   always @(posedge clk) begin
     longint offset;
     longint window;
+    int held;
     logic [95:0] command;
     logic [303:0] beat;
     bit offer;
@@ -594,6 +667,34 @@
       end
     end
 
+    // held fill windows
+    // A window runs from STALL_SETTLE cycles after the first cycle of an egress stall to its last cycle.
+    // The ingress then takes a beat in every second cycle, so a window of odd length loses its last cycle.
+    if (phase_live && measure == MEASURE_HELD_FILL && egress_stalled && cycle - stall_since >= STALL_SETTLE) begin
+      if (stall_since != held_stall) begin
+        held_stall = stall_since;
+        held_count++;
+      end
+      held = held_count - 1;
+      if (held < WINDOWS) begin
+        if (held_cycles[held] == 0) held_first[held] = cycle - phase_start;
+        held_last[held] = cycle - phase_start;
+        held_cycles[held]++;
+        held_last_beat[held] = s_axis_tvalid && s_axis_tready;
+        if (s_axis_tvalid && s_axis_tready) held_beats[held]++;
+      end
+    end
+
+    // Each period's stall window runs from its place in the period until the egress has stalled for
+    // egress_param cycles, into the next period if the first beat came late.
+    if (phase_live && measure == MEASURE_HELD_FILL && egress_mode == PERIODIC_ON_BEAT && offset >= STALL_PERIOD - egress_param) begin
+      window = (offset + egress_param) / STALL_PERIOD - 1;
+      if (window < WINDOWS) begin
+        if (!m_axis_tready) window_cycles[window]++;
+        if (egress_stalled) window_busy[window]++;
+      end
+    end
+
     if (flush_request) begin
       drop_phase(phase_now);
       flush_request = 1'b0;
@@ -645,6 +746,14 @@
       RANDOM: m_axis_tready <= int'($urandom_range(99)) >= egress_param;
       PERIODIC: m_axis_tready <= (cycle - phase_start) % STALL_PERIOD < STALL_PERIOD - egress_param;
       HOLD: m_axis_tready <= cycle - phase_start >= egress_param;
+      // m_axis_tready falls at the window's place and rises after egress_param stalled cycles, so the
+      // stall starts on the first beat that is offered and, since that beat must stay, holds the arrays
+      // for the whole window whatever the phase of the results.
+      PERIODIC_ON_BEAT: begin
+        if ((cycle - phase_start) % STALL_PERIOD == STALL_PERIOD - egress_param) stall_left = egress_param;
+        else if (egress_stalled && stall_left > 0) stall_left--;
+        m_axis_tready <= stall_left == 0;
+      end
       default: m_axis_tready <= 1'b1;
     endcase
     if (!phase_live) cmd_rsp_ready <= 1'b1;
--- a/design.json
+++ b/design.json
@@ -79,7 +79,7 @@
       "+test=malformed",
       "+test=core_reset",
       "+test=apb_reset",
-      "+test=stall",
+      "+test=stall_a1",
       "+test=workload"
     ]
   },
--- a/designs/tsa_tile.json
+++ b/designs/tsa_tile.json
@@ -68,7 +68,7 @@
       "+test=malformed",
       "+test=core_reset",
       "+test=apb_reset",
-      "+test=stall",
+      "+test=stall_a1",
       "+test=workload"
     ]
   },
