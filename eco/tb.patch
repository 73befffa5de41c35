diff -ru a/tb/xcor_model_pkg.sv b/tb/xcor_model_pkg.sv
--- a/tb/xcor_model_pkg.sv	2026-12-25 11:26:24.183436015 +0000
+++ b/tb/xcor_model_pkg.sv	2026-12-25 11:30:04.761622015 +0000
@@ -13,16 +13,20 @@
   localparam int HEADER_EDGES = 2;
   localparam int NO_REFERENCE = 7;
   localparam int MAX_AGE = 6;
-  localparam int NO_SCORE = -2048;
+  localparam int NO_SCORE = -131072;
   localparam bit [31:0] NO_REFERENCE_WORD = 32'h0000_001C;
 
   localparam int FILTER_TAPS [8] = '{-19, -8, 127, 206, 76, -25, -3, 8};
 
-  localparam int LOG_TABLE [64] = '{
-     0,  1,  3,  4,  6,  7,  8, 10, 11, 12, 13, 15, 16, 17, 18, 19,
-    21, 22, 23, 24, 25, 26, 27, 28, 29, 30, 31, 32, 34, 35, 35, 36,
-    37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 47, 48, 49, 50, 51,
-    52, 52, 53, 54, 55, 56, 56, 57, 58, 59, 60, 60, 61, 62, 63, 63};
+  // Logarithm with 12 fraction bits, 32 segments of 128
+  localparam int LOG_FRACTION_BITS = 12;
+  localparam int LOG_REST_BITS = 7;
+  localparam int LOG_BASE [32] = '{
+       0,  182,  358,  530,  696,  858, 1016, 1169, 1319, 1465, 1607, 1746, 1882, 2015, 2145, 2272,
+    2396, 2518, 2637, 2754, 2869, 2982, 3092, 3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003};
+  localparam int LOG_SLOPE [32] = '{
+    182, 176, 172, 166, 162, 158, 153, 150, 146, 142, 139, 136, 133, 130, 127, 124,
+    122, 119, 117, 115, 113, 110, 108, 107, 105, 102, 101, 100,  97,  96,  95,  93};
 
   typedef struct {
     int thr;
@@ -87,11 +91,17 @@
   function automatic int log_fixed(int value);
     int exponent;
     int mantissa;
+    int segment;
+    int rest;
+    if (value <= 1) return 0;
     exponent = 0;
     while ((value >>> (exponent + 1)) != 0) exponent++;
-    if (exponent >= 6) mantissa = (value >>> (exponent - 6)) - 64;
-    else mantissa = (value <<< (6 - exponent)) - 64;
-    return 64 * exponent + LOG_TABLE[mantissa];
+    if (exponent >= LOG_FRACTION_BITS) mantissa = value >>> (exponent - LOG_FRACTION_BITS);
+    else mantissa = value <<< (LOG_FRACTION_BITS - exponent);
+    mantissa -= 1 << LOG_FRACTION_BITS;
+    segment = mantissa >>> LOG_REST_BITS;
+    rest = mantissa & ((1 << LOG_REST_BITS) - 1);
+    return (exponent << LOG_FRACTION_BITS) + LOG_BASE[segment] + ((LOG_SLOPE[segment] * rest) >>> LOG_REST_BITS);
   endfunction
 
   function automatic config_t default_config();
@@ -419,6 +429,7 @@
       int     raw_lane;
       int     peak;
       int     margin;
+      int     margin_exact;
       bit     positive;
       bit     good;
       bit     interp_off;
@@ -477,8 +488,10 @@
       end
       peak = peak_lane - LANES / 2;
       positive = correlation[peak_lane] > 0;
-      margin = score[peak_lane] - ((signal_energy > 0) ? log_fixed(signal_energy) : 0);
-      good = positive && (margin >= active.thr);
+      // Threshold at full precision, margin in 1/64
+      margin_exact = score[peak_lane] - log_fixed(signal_energy);
+      margin = margin_exact >>> 6;
+      good = positive && (margin_exact >= 64 * active.thr);
 
       // Interpolation
       interp_off = (peak_lane == 0) || (peak_lane == LANES - 1);
diff -ru a/tb/xcor_tb.sv b/tb/xcor_tb.sv
--- a/tb/xcor_tb.sv	2026-12-25 11:26:24.183565267 +0000
+++ b/tb/xcor_tb.sv	2026-12-25 11:59:46.257582461 +0000
@@ -90,6 +90,7 @@
   // Run settings
   string test_name;
   int    seed;
+  string seed_list;
   int    show_gate;
   real   period_ns;
   real   host_period_ns;
@@ -841,23 +842,126 @@
     drive_idle(300);
   endtask
 
-  task automatic run_speckle();
-    $display("speckle: bright speckles at the window edges with zero shift report no shift");
-    // Place each speckle where some lag but not lag 0 reaches it.
+  // Words the speckle run needs, and the most speckle patterns it takes to find them
+  localparam int SPECKLE_WORDS = 100;
+  localparam int SPECKLE_PATTERNS = 3;
+
+  // Start-up of the speckle run, the sample reset released first
+  localparam real SPECKLE_RESET_NS = 150.0;
+  localparam real SPECKLE_SKEW_NS = -4.1;
+
+  // Seeds of the speckle run, and the place in that list of each zero-shift trace, by trace key
+  int speckle_seeds[$];
+  int speckle_counted[longint];
+
+  // Places each speckle where some lag but not lag 0 reaches it.
+  function automatic void add_speckles();
     for (int gate = 24; gate < GATES - 24; gate += 3) begin
       int position;
       if ((gate / 3) % 2 == 0) position = GATE_SAMPLES * gate + GATE_SAMPLES + (gate % (LANES / 2 - 1));
       else position = GATE_SAMPLES * gate - 1 - (gate % (LANES / 2));
       add_bright(position, 4.0 * speckle_rms, 1.5);
     end
-    start_up(150.0, -4.1);
-    idle_until_ready(3);
-    for (int trace = 0; trace < 4; trace++) begin
-      set_plan((trace == 3) ? 0.35 : 0.0, 1.0);
-      drive_trace();
-      drive_idle(5);
+  endfunction
+
+  // A good word of the given seed at zero shift whose raw correlation peaks 2 or more lags away
+  function automatic bit speckle_word(gate_result_t result, int seed_index);
+    longint key;
+    key = trace_key(result.epoch, result.trace);
+    return speckle_counted.exists(key) && speckle_counted[key] == seed_index && result.flag <= 1 &&
+           (result.raw_peak >= 2 || result.raw_peak <= -2);
+  endfunction
+
+  function automatic int speckle_words(int seed_index);
+    int words;
+    words = 0;
+    foreach (expected[key]) begin
+      if (speckle_word(expected[key], seed_index)) words++;
+    end
+    return words;
+  endfunction
+
+  // Reads a list such as 1,5,14 into the speckle seeds.
+  function automatic bit read_speckle_seeds(string text);
+    int seeds[$];
+    int first;
+    first = 0;
+    for (int index = 0; index <= text.len(); index++) begin
+      if (index == text.len() || text[index] == ",") begin
+        string entry;
+        entry = text.substr(first, index - 1);
+        if (entry.len() == 0 || entry.len() > 9) return 0;
+        for (int place = 0; place < entry.len(); place++) begin
+          if (entry[place] < "0" || entry[place] > "9") return 0;
+        end
+        seeds.push_back(entry.atoi());
+        first = index + 1;
+      end
+    end
+    speckle_seeds = seeds;
+    return 1;
+  endfunction
+
+  // Starts a new speckle pattern after a sample reset, which clears S.
+  task automatic new_speckle_pattern();
+    make_speckle(1500.0, 0.11);
+    add_speckles();
+    assert_smp_reset();
+    #(RESET_NS);
+    release_smp_reset();
+  endtask
+
+  // Repeats the sample side of start_up with a negative skew, called on a negedge of clk_smp.
+  // The host reset is left out, but the pairs run on until its release would be, so that a later seed
+  // drives exactly the pairs of a run of its own, from the same draws and in the same cycles.
+  task automatic restart_sample_side(real length_ns, real host_lag_ns);
+    realtime host_release;
+    host_release = $realtime + 0.2 + length_ns + host_lag_ns;
+    #0.2;
+    assert_smp_reset();
+    fork
+      begin
+        #(length_ns);
+        release_smp_reset();
+      end
+    join_none
+    #0.1;
+    while (!rst_smp_n || $realtime < host_release) drive_cycle(signal_random.below(2) == 0, noise_pair(), 0);
+  endtask
+
+  // Each seed is counted on its own words. A pattern that finds too few of them is followed by a new one,
+  // up to SPECKLE_PATTERNS for each seed. The choice rests on the count of words alone, never on how many
+  // of them are misled.
+  task automatic run_speckle();
+    $display("speckle: bright speckles at the window edges with zero shift report no shift");
+    foreach (speckle_seeds[index]) begin
+      if (speckle_seeds.size() > 1) $display("speckle: seed %0d", speckle_seeds[index]);
+
+      // Take the seed's own stimulus
+      if (index == 0) begin
+        add_speckles();
+        start_up(SPECKLE_RESET_NS, SPECKLE_SKEW_NS);
+      end else begin
+        signal_random = new(64'(speckle_seeds[index]));
+        make_speckle(1500.0, 0.11);
+        add_speckles();
+        restart_sample_side(SPECKLE_RESET_NS, -SPECKLE_SKEW_NS);
+      end
+
+      for (int pattern = 1; pattern <= SPECKLE_PATTERNS; pattern++) begin
+        idle_until_ready(3);
+        for (int trace = 0; trace < 4; trace++) begin
+          if (trace == 1 || trace == 2) speckle_counted[trace_key(model.epoch, model.trace_count)] = index;
+          set_plan((trace == 3) ? 0.35 : 0.0, 1.0);
+          drive_trace();
+          drive_idle(5);
+        end
+        drive_idle(300);
+        $display("speckle: %0d words after speckle pattern %0d", speckle_words(index), pattern);
+        if (speckle_words(index) >= SPECKLE_WORDS) break;
+        if (pattern < SPECKLE_PATTERNS) new_speckle_pattern();
+      end
     end
-    drive_idle(300);
   endtask
 
   // Fade traces, enough for S to reach -32768 in steps of 1 - LANES/2 and then -LANES/2
@@ -1047,8 +1151,9 @@
   // Median threshold margin of the faint gates in their last measurement
   function automatic int faint_median();
     int margins[$];
+    // Margins are in 1/64 and scores in 1/4096, so a dead gate's margin lies at or below NO_SCORE / 64.
     for (int gate = FAINT_FIRST; gate <= FAINT_LAST; gate++) begin
-      if (model.last_margin[gate] > NO_SCORE) margins.push_back(model.last_margin[gate]);
+      if (model.last_margin[gate] > NO_SCORE / 64) margins.push_back(model.last_margin[gate]);
     end
     if (margins.size() == 0) return -64;
     margins.sort();
@@ -1595,22 +1700,27 @@
              model.count_accepted, model.count_ignored);
     case (test_name)
       "speckle": begin
-        int misled;
-        int followed;
-        misled = 0;
-        followed = 0;
-        foreach (expected[key]) begin
-          gate_result_t result;
-          result = expected[key];
-          if ((result.trace == 1 || result.trace == 2) && result.flag <= 1 && (result.raw_peak >= 2 || result.raw_peak <= -2)) begin
-            misled++;
-            if (result.reported >= 128 || result.reported <= -128) followed++;
+        foreach (speckle_seeds[index]) begin
+          int misled;
+          int followed;
+          string seed_text;
+          misled = 0;
+          followed = 0;
+          foreach (expected[key]) begin
+            gate_result_t result;
+            result = expected[key];
+            if (speckle_word(result, index)) begin
+              misled++;
+              if (result.reported >= 128 || result.reported <= -128) followed++;
+            end
           end
+          seed_text = (speckle_seeds.size() > 1) ? $sformatf(" at seed %0d", speckle_seeds[index]) : "";
+          if (speckle_seeds.size() > 1) $display("speckle: seed %0d", speckle_seeds[index]);
+          $display("speckle: %0d words at zero shift whose raw correlation peaks 2 or more lags away, %0d of them report half a sample or more",
+                   misled, followed);
+          require(misled >= SPECKLE_WORDS, {"too few bright speckles mislead a raw correlation peak", seed_text});
+          require(followed * 20 <= misled, {"more than 1 in 20 of those words follow the bright speckle", seed_text});
         end
-        $display("speckle: %0d words at zero shift whose raw correlation peaks 2 or more lags away, %0d of them report half a sample or more",
-                 misled, followed);
-        require(misled >= 100, "too few bright speckles mislead a raw correlation peak");
-        require(followed * 20 <= misled, "more than 1 in 20 of those words follow the bright speckle");
       end
       "fades": begin
         string octaves;
@@ -1727,6 +1837,16 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    errors = 0;
+
+    // One speckle run may check several seeds in turn, the first of them from the start.
+    if ($value$plusargs("speckle_seeds=%s", seed_list)) begin
+      if (test_name != "speckle") report_error("stimulus: +speckle_seeds is for the speckle run alone");
+      else if ($test$plusargs("seed=")) report_error("stimulus: give +seed or +speckle_seeds, not both");
+      else if (!read_speckle_seeds(seed_list)) report_error({"stimulus: +speckle_seeds wants seeds such as 1,5,14, not ", seed_list});
+      else seed = speckle_seeds[0];
+    end
+    if (speckle_seeds.size() == 0) speckle_seeds.push_back(seed);
     if (!$value$plusargs("show_gate=%d", show_gate)) show_gate = -1;
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
     host_period_ns = 20.0;
@@ -1734,7 +1854,7 @@
     signal_random = new(64'(seed));
     traffic_random = new(64'(seed) + 64'd1000);
     stressed = test_name == "backpressure" || test_name == "resets";
-    watchdog_ns = 2.5e6;
+    watchdog_ns = 2.5e6 * real'(speckle_seeds.size());
 
     rst_smp_n = 1;
     rst_host_n = 1;
@@ -1747,7 +1867,6 @@
     test_mode = 0;
     scan_en = 0;
     scan_in = 0;
-    errors = 0;
     checks_on = 0;
     receive_epoch = 0;
     ready_mode = READY_HIGH;
