diff --git a/tb/baq_model.sv b/tb/baq_model.sv
index 7d2ef02..93d888f 100644
--- a/tb/baq_model.sv
+++ b/tb/baq_model.sv
@@ -237,6 +237,7 @@ package baq_model_pkg;
     int          tau_measured;
     int          bin;
     int          refined;
+    int          quality;
     int          seed_count;
     int          seed_used;
 
@@ -642,7 +643,6 @@ package baq_model_pkg;
       c.threshold  = reg_threshold & 32'hffff;
       c.avg_shift  = reg_averaging & 3;
       c.miss_limit = (reg_averaging >> 4) & 7;
-      if (c.miss_limit == 0) c.miss_limit = 1;
       return c;
     endfunction
 
@@ -1306,7 +1306,9 @@ package baq_model_pkg;
         n.count  = !s.valid ? 1 : s.count < 63 ? s.count + 1 : 63;
       end else begin
         n.misses = s.misses + 1;
-        if (n.misses >= limit) begin
+        if (limit == 0 && n.misses > 7) begin
+          n.misses = 7;
+        end else if (limit != 0 && n.misses >= limit) begin
           n.valid  = 0;
           n.misses = 0;
         end
@@ -1376,6 +1378,7 @@ package baq_model_pkg;
       s.tau_measured = tau;
       s.bin = bin;
       s.refined = refined;
+      s.quality = quality;
 
       if (int'(d[59:52]) != s.terminal) fail($sformatf("carrier %0d terminal %0d, expected %0d", g, d[59:52], s.terminal));
       if (int'(d[49:46]) != s.waveform) fail($sformatf("carrier %0d waveform %0d, expected %0d", g, d[49:46], s.waveform));
diff --git a/tb/baq_tb.sv b/tb/baq_tb.sv
index f0e93e6..e70da72 100644
--- a/tb/baq_tb.sv
+++ b/tb/baq_tb.sv
@@ -23,6 +23,9 @@ module baq_tb;
   localparam int  UPDATE_RELEASE  = 20;
   localparam int  SEED_RELEASE    = 4;
 
+  // spacing of the missed slots in a row, in samples
+  localparam int  MISS_SPACING    = 100;
+
   real         clk_half;
   logic        clk;
   logic        hclk;
@@ -574,6 +577,46 @@ module baq_tb;
     end
   endtask
 
+  function automatic string term_text(logic [47:0] word);
+    return $sformatf("%h (valid %0d, misses %0d, bursts %0d)", word, word[47], word[46:44], word[5:0]);
+  endfunction
+
+  // a terminal word against the one that the run expects, and against the model
+  task automatic term_expect(int t, term_state_t expected, string when);
+    logic [31:0] low;
+    logic [31:0] high;
+    reg_read(ADDR_TERM + 12'(8 * t), low);
+    reg_read(ADDR_TERM + 12'(8 * t + 4), high);
+    if ({high[15:0], low} !== term_pack(expected)) begin
+      fail($sformatf("terminal %0d %s: word %s, expected %s", t, when, term_text({high[15:0], low}),
+                     term_text(term_pack(expected))));
+    end
+    if (model.term_known(t) && term_pack(model.term_latest(t)) !== term_pack(expected)) begin
+      fail($sformatf("bench: model word of terminal %0d %s is %s, expected %s", t, when,
+                     term_text(term_pack(model.term_latest(t))), term_text(term_pack(expected))));
+    end
+  endtask
+
+  // the word after a detected burst, from the fields of its descriptor
+  function automatic term_state_t term_detected(term_state_t s, baq_slot burst, int shift);
+    term_state_t n;
+    n = s;
+    if (s.valid) begin
+      n.freq    = s.freq + ((burst.refined - s.freq) >>> shift);
+      n.timing  = s.timing + ((64 * burst.tau_measured - s.timing) >>> shift);
+      n.quality = s.quality + ((burst.quality - s.quality) >>> shift);
+      n.count   = s.count < 63 ? s.count + 1 : 63;
+    end else begin
+      n.freq    = burst.refined;
+      n.timing  = 64 * burst.tau_measured;
+      n.quality = burst.quality;
+      n.count   = 1;
+    end
+    n.valid  = 1;
+    n.misses = 0;
+    return n;
+  endfunction
+
   task automatic counters_check();
     reg_expect(ADDR_SLOTS, 32'(model.count_slots));
     reg_expect(ADDR_DETECTS, 32'(model.count_detects));
@@ -1145,6 +1188,104 @@ module baq_tb;
     counters_check();
   endtask
 
+  // Three terminals are made valid near +2 bins. Under each limit in turn one of them misses nine slots in a row, one
+  // on each of nine carriers, and its word is read after each miss. The burst after them is found at +5 bins only by
+  // a search around the kept average, and at -3 bins only by one around bin 0.
+  task automatic run_miss_hold();
+    int          limits[3];
+    int          shift;
+    baq_slot     first[3];
+    baq_slot     second[3];
+    term_state_t kept[3];
+    limits = '{0, 1, 7};
+    shift = AVERAGING_DEFAULT & 3;
+    bring_up(200.0);
+    wave_load(0);
+
+    // two detected bursts set each average
+    foreach (limits[round]) begin
+      int  g;
+      real offset_bins;
+      g = 4 * round;
+      offset_bins = 2.0 + random_bins(0.2);
+      first[round] = make_slot(g, 120 + round, 0, rng.range(0, 63), offset_bins);
+      second[round] = make_slot(g, 120 + round, 0, rng.range(0, 63), offset_bins);
+      carriers[g].add(first[round], sample_now() + 20);
+      carriers[g].add(second[round], carriers[g].next_free());
+    end
+    wait_idle(20000);
+    foreach (limits[round]) begin
+      term_state_t expected;
+      if (!first[round].detect || !second[round].detect) begin
+        fail($sformatf("terminal %0d bursts at %0.2f bins: detect %0d %0d", 120 + round, first[round].freq * 64.0,
+                       first[round].detect, second[round].detect));
+      end
+      expected = '{valid: 0, misses: 0, freq: 0, timing: 0, quality: 0, count: 0};
+      expected = term_detected(expected, first[round], shift);
+      expected = term_detected(expected, second[round], shift);
+      term_expect(120 + round, expected, "after two bursts");
+      kept[round] = expected;
+      if (seed_bin(expected) != 2) begin
+        fail($sformatf("bench: terminal %0d averaged at bin %0d", 120 + round, seed_bin(expected)));
+      end
+    end
+
+    foreach (limits[round]) begin
+      int          limit;
+      int          terminal;
+      int          seed;
+      longint      base;
+      baq_slot     miss[9];
+      baq_slot     last;
+      term_state_t expected;
+      limit = limits[round];
+      terminal = 120 + round;
+      reg_write(ADDR_AVERAGING, 32'(16 * limit + shift));
+      reg_expect(ADDR_AVERAGING, 32'(16 * limit + shift));
+      wait_cycles(2 * COPY_CYCLES);
+
+      // nine missed slots across the partitions, and the next burst, whose seed is read after the last update
+      base = sample_now() + 20;
+      for (int k = 0; k < 9; k++) begin
+        int g;
+        g = 4 * (k % 4) + 1 + k / 4;
+        miss[k] = make_slot(g, terminal, 0, 0, 0.0, 0);
+        carriers[g].add(miss[k], base + MISS_SPACING * k);
+      end
+      last = make_slot(4 * round, terminal, 0, rng.range(0, 63), limit == 0 ? 5.0 : -3.0);
+      carriers[4 * round].add(last, carriers[miss[8].carrier].next_free());
+
+      expected = kept[round];
+      for (int k = 0; k < 9; k++) begin
+        // the update may enter the queue a few cycles after its descriptor
+        while (!miss[k].seen) @(posedge clk);
+        wait_cycles(QUEUE_SLACK);
+        expected.misses++;
+        if (limit == 0 && expected.misses > 7) expected.misses = 7;
+        if (limit != 0 && expected.misses >= limit) begin
+          expected.valid = 0;
+          expected.misses = 0;
+        end
+        term_expect(terminal, expected, $sformatf("after miss %0d at limit %0d", k + 1, limit));
+      end
+      wait_idle(20000);
+
+      // the seed of the next burst, and the average that it updates or starts
+      seed = limit == 0 ? seed_bin(kept[round]) : 0;
+      if (!last.detect || last.bin != seed + (limit == 0 ? 3 : -3)) begin
+        fail($sformatf("terminal %0d after the misses at limit %0d: detect %0d bin %0d, expected bin %0d from seed %0d",
+                       terminal, limit, last.detect, last.bin, seed + (limit == 0 ? 3 : -3), seed));
+      end
+      if (!last.exact || last.seed_used != seed) begin
+        fail($sformatf("bench: terminal %0d burst after the misses was not decided exactly at seed %0d", terminal,
+                       seed));
+      end
+      expected = term_detected(expected, last, shift);
+      term_expect(terminal, expected, $sformatf("after the burst that follows the misses at limit %0d", limit));
+    end
+    counters_check();
+  endtask
+
   // a run of one carrier a cycle after each burst puts a ring write in every cycle near the release
   task automatic run_ring_release();
     bring_up(200.0);
@@ -1667,6 +1808,7 @@ module baq_tb;
       "threshold":    begin watchdog_ns = 6.0e5; run_threshold(); end
       "arbitration":  begin watchdog_ns = 6.0e5; run_arbitration(); end
       "overrun":      begin watchdog_ns = 6.0e5; run_overrun(); end
+      "miss_hold":    begin watchdog_ns = 1.0e6; run_miss_hold(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
