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
index f0e93e6..7d0d336 100644
--- a/tb/baq_tb.sv
+++ b/tb/baq_tb.sv
@@ -23,6 +23,21 @@ module baq_tb;
   localparam int  UPDATE_RELEASE  = 20;
   localparam int  SEED_RELEASE    = 4;
 
+  // spacing of the missed slots in a row, in samples
+  localparam int  MISS_SPACING    = 100;
+
+  // Release of the samples that complete a pair of slots on partitions 0 and 1, so that both records leave in one round
+  // of grants: the first at PAIR_PHASE cycles after a cycle of partition 0's descriptors, modulo 4, and the second
+  // PAIR_MISS or PAIR_BURST cycles after it. A detected burst's last record takes longer from that sample than a missed
+  // slot's. Each offset lies inside a window of four that gives descriptors one cycle apart (-1 to 2 and -13 to -10).
+  // The pair on partitions 2 and 3 follows PAIR_SPACING cycles later, plus the two between the grants of partitions 0
+  // and 2. The burst of a pair has a fixed timing offset.
+  localparam int  PAIR_PHASE      = 0;
+  localparam int  PAIR_MISS       = 1;
+  localparam int  PAIR_BURST      = -11;
+  localparam int  PAIR_SPACING    = 40;
+  localparam int  PAIR_TAU        = 20;
+
   real         clk_half;
   logic        clk;
   logic        hclk;
@@ -144,6 +159,7 @@ module baq_tb;
   realtime       main_reset_time;
   realtime       main_release_time;
   bit            workload_figures;
+  int            bypass_updates;
   real           home       [TERMINALS];
   bit            home_drawn [TERMINALS];
 
@@ -157,6 +173,8 @@ module baq_tb;
   int            dense_left    [4];
   longint        hold_index    [CARRIERS];
   longint        hold_until    [CARRIERS];
+  longint        rehold_index  [CARRIERS];
+  longint        rehold_until  [CARRIERS];
 
   // fabric port monitor
   int            fabric_edges;
@@ -314,7 +332,11 @@ module baq_tb;
       end else begin
         for (int k = 0; k < 4; k++) begin
           g = 4 * p + k;
-          if (hold_index[g] >= 0 && carriers[g].count >= hold_index[g] && cycle >= hold_until[g]) hold_index[g] = -1;
+          if (hold_index[g] >= 0 && carriers[g].count >= hold_index[g] && cycle >= hold_until[g]) begin
+            hold_index[g] = rehold_index[g];
+            hold_until[g] = rehold_until[g];
+            rehold_index[g] = -1;
+          end
           sched[p].active[k] = hold_index[g] < 0 || carriers[g].count < hold_index[g];
         end
         c = sched[p].pick(cycle);
@@ -574,6 +596,59 @@ module baq_tb;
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
+  // the word after a missed slot
+  function automatic term_state_t term_missed(term_state_t s, int limit);
+    term_state_t n;
+    n = s;
+    n.misses++;
+    if (limit == 0 && n.misses > 7) n.misses = 7;
+    if (limit != 0 && n.misses >= limit) begin
+      n.valid  = 0;
+      n.misses = 0;
+    end
+    return n;
+  endfunction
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
@@ -1145,6 +1220,298 @@ module baq_tb;
     counters_check();
   endtask
 
+  // Three terminals are made valid near +2 bins. Under each limit in turn one of them misses nine slots in a row, one
+  // on each of nine carriers, and its word is read after each miss. The burst after them is found at +5 bins only by
+  // a search around the kept average, and at -3 bins only by one around bin 0. Pairs of updates of one terminal one
+  // cycle apart follow, whose second update reads the word from the bypass.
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
+        expected = term_missed(expected, limit);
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
+
+    // Pairs of updates one cycle apart, the second through the bypass. Under limit 0 a valid terminal with seven
+    // misses misses again and detects a burst 3 bins below its average, and an invalid terminal misses twice. Then
+    // that terminal misses and detects a burst, and an invalid one with six misses misses twice. Under limit 1 a valid
+    // and an invalid terminal each miss and detect a burst.
+    begin
+      int          limits[3];
+      int          terminals[3][2];
+      bit          detects[3][2];
+      real         offsets[3][2];
+      int          follow[3];
+      int          sides[3][2];
+      term_state_t word[int];
+      limits = '{0, 0, 1};
+      terminals = '{'{124, 125}, '{125, 126}, '{127, 128}};
+      detects = '{'{1, 0}, '{1, 0}, '{1, 1}};
+      offsets = '{'{-1.0, 0.0}, '{-3.0, 0.0}, '{-1.0, 2.0}};
+      follow = '{1, 2, 2};
+      sides = '{'{1, 0}, '{-1, -1}, '{-1, 1}};
+      word[124] = '{valid: 1, misses: 7, freq: 2 * 4096, timing: 1280, quality: 60, count: 12};
+      word[125] = '{valid: 0, misses: 0, freq: 0, timing: 0, quality: 0, count: 0};
+      word[126] = '{valid: 0, misses: 6, freq: 5 * 4096, timing: 700, quality: 30, count: 9};
+      word[127] = '{valid: 1, misses: 0, freq: 2 * 4096, timing: 2000, quality: 80, count: 20};
+      word[128] = '{valid: 0, misses: 3, freq: 3 * 4096, timing: 300, quality: 20, count: 2};
+      foreach (word[t]) term_write(t, word[t]);
+
+      foreach (limits[round]) begin
+        int          limit;
+        int          terminal[2];
+        bit          detect[2];
+        real         offset_bins[2];
+        int          side[2];
+        baq_slot     miss[2];
+        baq_slot     second[2];
+        term_state_t expected[2];
+        limit = limits[round];
+        if (round == 0 || limit != limits[round - 1]) begin
+          reg_write(ADDR_AVERAGING, 32'(16 * limit + shift));
+          reg_expect(ADDR_AVERAGING, 32'(16 * limit + shift));
+          wait_cycles(2 * COPY_CYCLES);
+        end
+        for (int j = 0; j < 2; j++) begin
+          terminal[j] = terminals[round][j];
+          detect[j] = detects[round][j];
+          offset_bins[j] = offsets[round][j] + (detect[j] ? random_bins(0.2) : 0.0);
+          side[j] = sides[round][j];
+        end
+        bypass_pairs(terminal, detect, offset_bins, miss, second);
+
+        for (int j = 0; j < 2; j++) begin
+          string kind;
+          kind = "miss";
+          if (detect[j]) kind = "detected burst";
+          expected[j] = word[terminal[j]];
+          if (detect[j]) begin
+            if (!second[j].detect || second[j].bin != int'(offsets[round][j])) begin
+              fail($sformatf("terminal %0d burst after its miss: detect %0d bin %0d, expected bin %0d", terminal[j],
+                             second[j].detect, second[j].bin, int'(offsets[round][j])));
+            end
+            if (second[j].exact && second[j].seed_used != seed_bin(word[terminal[j]])) begin
+              fail($sformatf("bench: terminal %0d burst after its miss decided at seed %0d", terminal[j],
+                             second[j].seed_used));
+            end
+          end
+
+          // in the order of the descriptors, so that a pair that misses its timing fails only on that
+          if (second[j].desc_cycle > miss[j].desc_cycle) expected[j] = term_missed(expected[j], limit);
+          expected[j] = detect[j] ? term_detected(expected[j], second[j], shift) : term_missed(expected[j], limit);
+          if (second[j].desc_cycle < miss[j].desc_cycle) expected[j] = term_missed(expected[j], limit);
+          term_expect(terminal[j], expected[j], $sformatf("after a miss and a %s one cycle later at limit %0d", kind,
+                                                          limit));
+        end
+        follow_bursts(follow[round], terminal, side, shift, expected);
+        for (int j = 0; j < 2; j++) begin
+          word[terminal[j]] = expected[j];
+        end
+      end
+      if (bypass_updates != 6) fail($sformatf("bench: %0d of 6 updates took the bypass", bypass_updates));
+      $display("updates one cycle after a miss of their terminal: %0d", bypass_updates);
+    end
+    counters_check();
+  endtask
+
+  // Two pairs of slots, each of one terminal: a missed slot on partition 2j, and a missed or detected one on partition
+  // 2j + 1. Carrier 3 of each partition holds back the sample that completes its slot, and the two are released so that
+  // both records leave in one round of grants. The descriptors of a pair are then one cycle apart, and with no other
+  // update in the queue the second update is read two cycles before the first one is written, so it takes the bypass.
+  task automatic bypass_pairs(int terminal[2], bit detect[2], real offset_bins[2], output baq_slot miss[2],
+                              output baq_slot second[2]);
+    int      carrier[4];
+    longint  last[4];
+    longint  finish;
+    longint  release_at;
+    baq_slot prime[4];
+    foreach (carrier[k]) begin
+      carrier[k] = 4 * k + 3;
+    end
+
+    // The idle pilot engine scans the carriers in turn, so the carrier that it served last decides how soon it sees a
+    // record ready. A slot of an invalid waveform on carrier 3 of every partition sets it, and gives the grant rhythm.
+    foreach (carrier[k]) begin
+      prime[k] = make_slot(carrier[k], 123, 12, 0, 0.0, 0);
+      carriers[carrier[k]].place_at(prime[k], carriers[carrier[k]].count + 8);
+    end
+    foreach (prime[k]) begin
+      while (!prime[k].seen) @(posedge clk);
+    end
+
+    finish = 0;
+    foreach (carrier[k]) begin
+      if (carriers[carrier[k]].next_free() + 1300 > finish) finish = carriers[carrier[k]].next_free() + 1300;
+    end
+    foreach (carrier[k]) begin
+      int      g;
+      int      j;
+      baq_slot s;
+      longint  completed;
+      g = carrier[k];
+      j = k / 2;
+      last[k] = finish + ((model.ring_base[g] + 3 - finish) % 4 + 4) % 4;
+      if (k % 2 == 1 && detect[j]) begin
+        s = make_slot(g, terminal[j], 0, PAIR_TAU, offset_bins[j]);
+        carriers[g].add(s, last[k] - PAIR_TAU - s.samples() + 1);
+        completed = s.s0 + s.tau + s.samples() - 1;
+      end else begin
+        s = make_slot(g, terminal[j], 0, 0, 0.0, 0);
+        carriers[g].add(s, last[k] - 63 - s.samples());
+        completed = s.s0 + 63 + s.samples();
+      end
+      if (completed != last[k]) fail($sformatf("bench: slot of carrier %0d completed by sample %0d, planned %0d", g,
+                                               completed, last[k]));
+      if (k % 2 == 0) miss[j] = s;
+      else second[j] = s;
+      hold_index[g] = last[k];
+      hold_until[g] = NEVER;
+    end
+
+    // Each carrier gives only the completing sample until both pairs are done, so that no ring write of carrier 3
+    // meets the reads of the last pilot block.
+    foreach (carrier[k]) begin
+      while (carriers[carrier[k]].count < last[k]) @(posedge clk);
+    end
+    release_at = cycle + 20;
+    release_at += ((prime[0].desc_cycle + PAIR_PHASE - release_at) % 4 + 4) % 4;
+    for (int j = 0; j < 2; j++) begin
+      hold_until[carrier[2 * j]] = release_at + (PAIR_SPACING + 2) * j;
+      hold_until[carrier[2 * j + 1]] = release_at + (PAIR_SPACING + 2) * j + (detect[j] ? PAIR_BURST : PAIR_MISS);
+    end
+    foreach (carrier[k]) begin
+      rehold_index[carrier[k]] = last[k] + 1;
+      rehold_until[carrier[k]] = release_at + 300;
+    end
+    for (int j = 0; j < 2; j++) begin
+      while (!miss[j].seen || !second[j].seen) @(posedge clk);
+    end
+    wait_cycles(QUEUE_SLACK);
+
+    // the timing that puts the second update of each pair on the bypass
+    for (int j = 0; j < 2; j++) begin
+      string kind;
+      kind = "miss";
+      if (detect[j]) kind = "detected burst";
+      $display("[%0d] terminal %0d: descriptors of a miss and a %s in cycles %0d and %0d", cycle, terminal[j], kind,
+               miss[j].desc_cycle, second[j].desc_cycle);
+      if (second[j].desc_cycle != miss[j].desc_cycle + 1) begin
+        fail($sformatf("bench: terminal %0d descriptors %0d cycles apart, so the second update does not take the bypass",
+                       terminal[j], second[j].desc_cycle - miss[j].desc_cycle));
+      end else begin
+        bypass_updates++;
+      end
+    end
+    if (miss[1].desc_cycle < second[0].desc_cycle + 8) begin
+      fail($sformatf("bench: the two pairs of terminals %0d and %0d share the queue", terminal[0], terminal[1]));
+    end
+  endtask
+
+  // The next burst of each terminal, made 3 bins on one side of the seed that its word gives. A search around a seed
+  // on the other side, or around bin 0 where the word is valid, finds it 8 bins away or not at all.
+  task automatic follow_bursts(int count, int terminal[2], int side[2], int shift, ref term_state_t expected[2]);
+    baq_slot next[2];
+    int      seed[2];
+    for (int j = 0; j < count; j++) begin
+      seed[j] = seed_bin(expected[j]);
+      next[j] = make_slot(8 * j + 3, terminal[j], 0, rng.range(0, 63), real'(seed[j] + 3 * side[j]));
+      carriers[8 * j + 3].add(next[j], carriers[8 * j + 3].next_free() + 20);
+    end
+    wait_idle(20000);
+    for (int j = 0; j < count; j++) begin
+      if (!next[j].detect || next[j].bin != seed[j] + 3 * side[j]) begin
+        fail($sformatf("terminal %0d after its pair of updates: detect %0d bin %0d, expected bin %0d from seed %0d",
+                       terminal[j], next[j].detect, next[j].bin, seed[j] + 3 * side[j], seed[j]));
+      end
+      if (!next[j].exact || next[j].seed_used != seed[j]) begin
+        fail($sformatf("bench: terminal %0d burst after its pair of updates was not decided exactly at seed %0d",
+                       terminal[j], seed[j]));
+      end
+      expected[j] = term_detected(expected[j], next[j], shift);
+      term_expect(terminal[j], expected[j], "after the burst that follows its pair of updates");
+    end
+  endtask
+
   // a run of one carrier a cycle after each burst puts a ring write in every cycle near the release
   task automatic run_ring_release();
     bring_up(200.0);
@@ -1599,6 +1966,7 @@ module baq_tb;
     rst_high_before = 0;
     ahb_max_wait = 0;
     workload_figures = 0;
+    bypass_updates = 0;
     watchdog_ns = 2.0e6;
     // The simulator clears a register only on an edge of its reset, and a
     // synchronized reset may start low from a random state. Both resets fall
@@ -1634,6 +2002,8 @@ module baq_tb;
       carriers[g] = new(g, 32'h9e37_79b9 * (g + 1));
       dense_trigger[g] = -1;
       hold_index[g] = -1;
+      rehold_index[g] = -1;
+      rehold_until[g] = 0;
       dense_phase[g] = 0;
       dense_armed[g] = 0;
     end
@@ -1667,6 +2037,7 @@ module baq_tb;
       "threshold":    begin watchdog_ns = 6.0e5; run_threshold(); end
       "arbitration":  begin watchdog_ns = 6.0e5; run_arbitration(); end
       "overrun":      begin watchdog_ns = 6.0e5; run_overrun(); end
+      "miss_hold":    begin watchdog_ns = 2.0e6; run_miss_hold(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
