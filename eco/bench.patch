diff -ru a/tb/einbeck_brs_tb.sv b/tb/einbeck_brs_tb.sv
--- a/tb/einbeck_brs_tb.sv
+++ b/tb/einbeck_brs_tb.sv
@@ -21,7 +21,8 @@
   localparam int LANES = 4;
   localparam int ENGINES = 4;
   localparam int LATENCY = 6;
-  localparam int RELEASE_CREDITS = 8;
+  localparam int RELEASE_CREDITS = 12;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
   localparam int SWEEP_OPEN = 259;
   localparam int AHB_TIMEOUT = 400;
   localparam int STATUS_TIMEOUT = 3000;
@@ -1530,6 +1531,7 @@
     word = 32'd0;
     word[3:0] = credit_error_expected;
     word[11:8] = 4'(BANKS);
+    word[15:12] = METAL_REVISION;
     return word;
   endfunction
 
@@ -1975,9 +1977,9 @@
       configure_group(group, spread_mask(group));
     end
 
-    // A credit sampled five edges after its message is the slowest return that keeps full rate
+    // A credit sampled RELEASE_CREDITS - 3 edges after its message is the slowest return that keeps full rate
     for (int engine = 0; engine < ENGINES; engine++) begin
-      credit_delay[engine] = 4;
+      credit_delay[engine] = RELEASE_CREDITS - 4;
     end
     start = cycle + 10;
     for (int step = 0; step < 1300; step++) begin
@@ -2613,6 +2615,7 @@
     int single_group;
     longint start;
     int sent_before;
+    real late_rate;
 
     stream_configure();
     double_group = 6 + BANKS * 80;
@@ -2630,7 +2633,7 @@
     end
     stream_prefill();
     start = cycle + 10;
-    for (int round = 0; round < 4; round++) begin
+    for (int round = 0; round < RELEASE_CREDITS / 2; round++) begin
       offer(0, make_flit(double_group, 2 * round, 2, 0), start + 12 * round);
       offer(1, make_flit(other_double_group, 2 * round, 18, 0), start + 12 * round + 1);
       offer(1, make_flit(double_group, 2 * round + 1, 2, 0), start + 12 * round + 3);
@@ -2640,7 +2643,7 @@
       offer(3, make_flit(double_group, 2 * round, 51, 0), start + 12 * round + 9);
       offer(0, make_flit(other_double_group, 2 * round, 37, 0), start + 12 * round + 10);
     end
-    stream_offer(start + 60, 200);
+    stream_offer(start + 12 * (RELEASE_CREDITS / 2 + 1), 200);
     wait_until(start + 600);
     for (int engine = 0; engine < ENGINES; engine++) begin
       if (credits_in_use[engine] != RELEASE_CREDITS) begin
@@ -2663,6 +2666,23 @@
     end
     drain();
 
+    // A credit one cycle later than the stepping run's takes engine 1 below one message per cycle
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      credit_delay[engine] = RELEASE_CREDITS - 4;
+    end
+    credit_delay[1] = RELEASE_CREDITS - 3;
+    start = cycle + 10;
+    stream_offer(start, 600);
+    wait_until(start + 200);
+    sent_before = releases_seen[1];
+    wait_until(start + 500);
+    late_rate = real'(releases_seen[1] - sent_before) / 300.0;
+    $display("backpressure: engine 1 at %0.3f messages per cycle with its credits one cycle late", late_rate);
+    drain();
+    if (late_rate >= 0.995) begin
+      fail($sformatf("back-pressure: engine 1 kept %0.3f messages per cycle with its credits one cycle late", late_rate));
+    end
+
     // Returns beyond the downstream depth set the sticky flags
     extra_credit[1] = 1;
     extra_credit[3] = 2;
@@ -2681,7 +2701,7 @@
     wait_cycles(10);
     withhold[1] = 1'b1;
     sent_before = releases_seen[1];
-    for (int epoch = 0; epoch < 12; epoch++) begin
+    for (int epoch = 0; epoch < RELEASE_CREDITS + 4; epoch++) begin
       offer(epoch % LANES, make_flit(single_group, epoch, 27, 0), cycle + 4 + 3 * epoch);
     end
     wait_cycles(200);
@@ -2987,6 +3007,9 @@
     if (data[11:8] != 4'(BANKS)) begin
       fail($sformatf("STATUS gives %0d banks, the bench is built for %0d", data[11:8], BANKS));
     end
+    if (data[15:12] != METAL_REVISION) begin
+      fail($sformatf("STATUS gives metal revision %0d, expected %0d", data[15:12], METAL_REVISION));
+    end
   endtask
 
   // Counterexamples of the Murphi models, replayed from tests/cases
