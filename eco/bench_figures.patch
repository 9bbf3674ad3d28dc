--- a/tb/rrc_agents.sv
+++ b/tb/rrc_agents.sv
@@ -325,6 +325,12 @@
     int share_misses;
     int reuse_reads;
 
+    // Read latency while timing is on
+    bit timing;
+    int timed_reads;
+    longint timed_total;
+    int timed_worst;
+
     function new(int index, rrc_ref_model model, rrc_board board, logic [63:0] seed);
       this.index = index;
       this.model = model;
@@ -361,6 +367,10 @@
       share_hits = 0;
       share_misses = 0;
       reuse_reads = 0;
+      timing = 0;
+      timed_reads = 0;
+      timed_total = 0;
+      timed_worst = 0;
     endfunction
 
     // Queue a request
@@ -493,6 +503,11 @@
         item.kind = kind;
         item.answer_slot = slot;
         item.error = error;
+        if (timing && item.op == OP_READ && kind == KIND_SEGMENT) begin
+          timed_reads++;
+          timed_total += now - item.time_in;
+          if (now - item.time_in > timed_worst) timed_worst = int'(now - item.time_in);
+        end
       end
       if (kind == KIND_SEGMENT) begin
         item.segments++;
--- a/tb/rrc_tb.sv
+++ b/tb/rrc_tb.sv
@@ -915,9 +915,39 @@
     fetch[0].auto_mode = 1;
   endtask
 
-  // Sustained traffic from every producer and fetch unit
-  task automatic test_workload(bit mixed);
+  // Print the window's moves and the latency of the reads answered in it
+  task automatic report_window();
     real rate;
+    int reads;
+    longint total;
+    int worst;
+    rate = real'(window_moves) / real'(window_edges);
+    note($sformatf("steady window: %0d beats and %0d segments in %0d cycles, producers stalled %0d and idle %0d port cycles",
+                   window_writes, window_moves - window_writes, window_edges, window_stalls, window_idle));
+    reads = 0;
+    total = 0;
+    worst = 0;
+    foreach (fetch[p]) begin
+      reads += fetch[p].timed_reads;
+      total += fetch[p].timed_total;
+      if (fetch[p].timed_worst > worst) worst = fetch[p].timed_worst;
+    end
+    if (reads == 0) fail("no read was answered in the steady window");
+    else note($sformatf("steady window: %0d reads answered, first segment after %0.2f cycles on average and %0d at worst",
+                        reads, real'(total) / real'(reads), worst));
+    $display("FIGURE segments_per_cycle %0.3f", rate);
+    $display("FIGURE window_beats_per_cycle %0.3f", real'(window_writes) / real'(window_edges));
+    $display("FIGURE window_segments_per_cycle %0.3f", real'(window_moves - window_writes) / real'(window_edges));
+    $display("FIGURE contended_latency_mean %0.2f", reads > 0 ? real'(total) / real'(reads) : 0.0);
+    $display("FIGURE contended_latency_worst %0d", worst);
+    // Leave the 3.95 bar to the sign-off goal on this figure, so that a
+    // throughput miss does not stop the mutant and coverage runs.
+    if (rate < 3.95) note($sformatf("throughput %0.3f segments a cycle is below the goal of 3.95", rate));
+  endtask
+
+  // Sustained traffic from every producer and fetch unit. The contended
+  // variant reads held rows in nearly every cycle that a port can.
+  task automatic test_workload(bit mixed, bit contended = 0);
     power_up();
     reg_expect(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
     board.capacity = 4;
@@ -932,21 +962,23 @@
       fetch[p].poll_interval = 8;
       fetch[p].ready_percent = mixed ? 70 : 100;
       producers[p].gap_percent = mixed ? 10 : 0;
+      if (contended) begin
+        fetch[p].read_percent = 100;
+        fetch[p].reads_min = 8;
+        fetch[p].reads_max = 16;
+        fetch[p].max_outstanding = 8;
+      end
     end
     start_traffic(mixed ? LENGTHS_ANY : LENGTHS_MIXED);
     wait_edges(800);
     report_traffic("ramp");
     if (!mixed) begin
       measuring = 1;
+      foreach (fetch[p]) fetch[p].timing = 1;
       wait_edges(3000);
       measuring = 0;
-      rate = real'(window_moves) / real'(window_edges);
-      note($sformatf("steady window: %0d beats and %0d segments in %0d cycles, producers stalled %0d and idle %0d port cycles",
-                     window_writes, window_moves - window_writes, window_edges, window_stalls, window_idle));
-      $display("FIGURE segments_per_cycle %0.3f", rate);
-      // Leave the 3.95 bar to the sign-off goal on this figure, so that a
-      // throughput miss does not stop the mutant and coverage runs.
-      if (rate < 3.95) note($sformatf("throughput %0.3f segments a cycle is below the goal of 3.95", rate));
+      foreach (fetch[p]) fetch[p].timing = 0;
+      report_window();
     end else begin
       repeat (2) begin
         wait_edges(1000);
@@ -957,7 +989,7 @@
     report_traffic("traffic");
     drain();
     final_polls();
-    if (!mixed) latency_phase();
+    if (!mixed && !contended) latency_phase();
     foreach (fetch[p]) note($sformatf("port %0d: %0d requests, %0d segments, poll hits %0d misses %0d, shared hits %0d misses %0d, slot reuse reads %0d",
                                       p, fetch[p].requests, fetch[p].segments, fetch[p].poll_hits, fetch[p].poll_misses,
                                       fetch[p].share_hits, fetch[p].share_misses, fetch[p].reuse_reads));
@@ -2849,6 +2881,7 @@
     case (test_name)
       "workload": test_workload(0);
       "mixed": test_workload(1);
+      "contended": test_workload(0, 1);
       "conflict": test_conflict();
       "requests": test_requests();
       "ring_full": test_ring_full();
