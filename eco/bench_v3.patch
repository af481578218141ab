--- a/tb/baq_tb.sv
+++ b/tb/baq_tb.sv
@@ -910,6 +910,7 @@
     for (int g = 0; g < CARRIERS; g++) begin
       term_check(64 + g);
     end
+    reset_behind_drop();
   endtask
 
   task automatic run_reset_fabric();
@@ -1039,6 +1040,66 @@
     model.wave_words[200] = data;
   endtask
 
+  // Main resets a few cycles behind a dropped slot start, with every counter read after each. Counters are
+  // cleared by the main reset alone, so an event in flight when it asserts must not be counted after it.
+  task automatic reset_behind_drop();
+    logic [31:0] status;
+    reg_write(ADDR_CONTROL, 32'h0);
+    wait_cycles(300);
+    for (int offset = 0; offset < 12; offset++) begin
+      int p;
+      p = offset % 4;
+      force_slot[p] = make_slot(4 * p + offset % 3, 200 + offset, 0, 5, 0.0, 0);
+      force_cycle[p] = cycle + 2;
+      wait_cycles(2 + offset);
+      #1.3;
+      main_reset_assert();
+      #(RESET_MIN_NS);
+      rst_n = 1'b1;
+      recover();
+      counters_check();
+      reg_read(ADDR_STATUS, status);
+      if (status[2:0] !== 3'b110) fail($sformatf("STATUS %h after the main reset %0d cycles behind a drop", status,
+                                                 offset));
+    end
+    reg_write(ADDR_CONTROL, 32'h1);
+  endtask
+
+  // After a main reset a terminal read waits for the sweep. A fabric reset abandons it while the clk domain still
+  // serves it, and the next access to the clk domain must wait for that and then be served.
+  task automatic abandoned_read();
+    logic [31:0] data;
+    int          response;
+    int          waits;
+    int          tries;
+    pulse_resets(1, 0, RESET_MIN_NS);
+    tries = 0;
+    do begin
+      reg_read(ADDR_STATUS, data);
+      tries++;
+    end while (data[0] && tries < 20);
+    if (data[0] || data[2]) fail($sformatf("bench: STATUS %h, expected the sweep still running", data));
+    fork
+      begin
+        ahb(0, ADDR_TERM + 12'(8 * 40), '0, 3'd2, data, response, waits);
+        if (response != 2) fail($sformatf("terminal read across the fabric reset ended with response %0d", response));
+      end
+      begin
+        repeat (6) @(posedge hclk);
+        #5.0;
+        fabric_reset_assert();
+        #(RESET_MIN_NS);
+        fabric_reset_release();
+      end
+    join
+    repeat (2) @(posedge hclk);
+    reg_read(ADDR_STATUS, data);
+    if (data[2]) fail("bench: the sweep ended before the access after the fabric reset");
+    reg_expect(ADDR_SLOTS, 32'(model.count_slots));
+    recover();
+    counters_check();
+  endtask
+
   task automatic run_reset_min();
     logic [31:0] data;
     int          response;
@@ -1125,6 +1186,7 @@
     end
     wait_idle(20000);
     counters_check();
+    abandoned_read();
   endtask
 
   task automatic run_terminal();
@@ -1392,6 +1454,7 @@
       $display("updates one cycle after a miss of their terminal: %0d", bypass_updates);
     end
     counters_check();
+    miss_limit_traffic(shift);
   endtask
 
   // Two pairs of slots, each of one terminal: a missed slot on partition 2j, and a missed or detected one on partition
@@ -1512,6 +1575,71 @@
     end
   endtask
 
+  // A valid terminal misses five slots while the miss limit changes under traffic: limit 3 for two misses, 0 for two
+  // more and 5 for the last, which clears the terminal. The first and fourth slots hold a burst too weak for the
+  // threshold. Each new limit is written once the miss before it is described, and a detected burst on carrier 3 of
+  // every partition streams meanwhile.
+  task automatic miss_limit_traffic(int shift);
+    int          limits[5];
+    bit          weak_burst[5];
+    int          terminal;
+    longint      base;
+    longint      written;
+    baq_slot     miss[5];
+    baq_slot     traffic[4];
+    term_state_t expected;
+    limits = '{3, 3, 0, 0, 5};
+    weak_burst = '{1, 0, 0, 1, 0};
+    terminal = 129;
+    reg_write(ADDR_AVERAGING, 32'(16 * limits[0] + shift));
+    wait_cycles(2 * COPY_CYCLES);
+    expected = '{valid: 1, misses: 0, freq: 2 * 4096, timing: 640, quality: 40, count: 5};
+    term_write(terminal, expected);
+
+    base = sample_now() + 20;
+    for (int k = 0; k < 5; k++) begin
+      int g;
+      g = 4 * (k % 4) + 1 + k / 4;
+      if (weak_burst[k]) begin
+        miss[k] = make_slot(g, terminal, 0, rng.range(0, 63), 2.0 + random_bins(0.2), 1, AMPLITUDE_WEAK);
+      end else begin
+        miss[k] = make_slot(g, terminal, 0, 0, 0.0, 0);
+      end
+      carriers[g].add(miss[k], base + MISS_SPACING * 2 * k);
+    end
+    foreach (traffic[p]) begin
+      traffic[p] = make_slot(4 * p + 3, 130 + p, 0, rng.range(0, 63), random_bins(0.4));
+      carriers[4 * p + 3].add(traffic[p], base + 100);
+    end
+
+    written = -NEVER;
+    for (int k = 0; k < 5; k++) begin
+      while (!miss[k].seen) @(posedge clk);
+      wait_cycles(QUEUE_SLACK);
+      if (miss[k].desc_cycle < written + COPY_CYCLES) begin
+        fail($sformatf("bench: miss %0d of terminal %0d came %0d cycles after the limit was written", k + 1, terminal,
+                       miss[k].desc_cycle - written));
+      end
+      if (k < 4 && limits[k + 1] != limits[k]) begin
+        reg_write(ADDR_AVERAGING, 32'(16 * limits[k + 1] + shift));
+        written = cycle;
+      end
+      if (weak_burst[k] && miss[k].detect) begin
+        fail($sformatf("bench: weak burst %0d of terminal %0d was detected", k + 1, terminal));
+      end
+      if (!model.term_known(terminal)) fail($sformatf("bench: terminal %0d is no longer predicted", terminal));
+      expected = term_missed(expected, limits[k]);
+      term_expect(terminal, expected, $sformatf("after miss %0d at limit %0d under traffic", k + 1, limits[k]));
+    end
+    wait_idle(20000);
+    foreach (traffic[p]) begin
+      if (!traffic[p].detect) fail($sformatf("bench: traffic burst of carrier %0d was missed", 4 * p + 3));
+    end
+    reg_expect(ADDR_AVERAGING, 32'(16 * limits[4] + shift));
+    term_expect(terminal, expected, "after the traffic");
+    counters_check();
+  endtask
+
   // a run of one carrier a cycle after each burst puts a ring write in every cycle near the release
   task automatic run_ring_release();
     bring_up(200.0);
@@ -1861,6 +1989,12 @@
       end
     end
     if (model.events_certain < CARRIERS) fail("bench: fewer overruns than second bursts");
+    $display("overruns: %0d refined frequencies checked against blocks read after the ring came round",
+             model.pilots_lapped);
+    if (model.pilots_lapped != model.pilots_unchecked) begin
+      fail($sformatf("bench: %0d of %0d bursts with blocks written over were not predicted", model.pilots_unchecked -
+                     model.pilots_lapped, model.pilots_unchecked));
+    end
   endtask
 
   // In every partition carrier 1 takes the engine alone, and carriers 0 and 2 have invalid slots ready during its
@@ -1955,6 +2089,55 @@
       term_check(220 + p);
     end
     counters_check();
+    busy_order();
+  endtask
+
+  // Carrier 1 of every partition takes the engine alone with a detected burst, whose pilot blocks keep the pilot
+  // engine busy through the next picks. Carriers 0 and 2 have slots ready during its job, carrier 0 first: one of an
+  // invalid waveform and one missed slot of a valid waveform. The engine takes carrier 2 next. In partitions 0 and 2
+  // the invalid slot is on carrier 2 and goes at once, and in partitions 1 and 3 it is on carrier 0 and waits for
+  // the whole job of the missed slot, so a pick out of order moves its descriptor by a valid job.
+  task automatic busy_order();
+    baq_slot busy[4];
+    baq_slot invalid[4];
+    baq_slot missed[4];
+    longint  base;
+    longint  windows;
+    windows = model.order_windows;
+    base = sample_now() + 40;
+    for (int p = 0; p < 4; p++) begin
+      int first;
+      int second;
+      first = p % 2 == 0 ? 4 * p : 4 * p + 2;
+      second = p % 2 == 0 ? 4 * p + 2 : 4 * p;
+      busy[p] = make_slot(4 * p + 1, 184 + p, 0, rng.range(0, 63), random_bins(0.4));
+      missed[p] = make_slot(first, 188 + p, 0, 0, 0.0, 0);
+      invalid[p] = make_slot(second, 192 + p, 12, 5, 0.0, 0);
+      carriers[4 * p + 1].add(busy[p], base);
+      carriers[4 * p].add(p % 2 == 0 ? missed[p] : invalid[p], base + 40);
+      carriers[4 * p + 2].add(p % 2 == 0 ? invalid[p] : missed[p], base + 80);
+    end
+    foreach (busy[p]) begin
+      if (busy[p].s0 != base || missed[p].s0 > base + 80 || invalid[p].s0 > base + 80) begin
+        fail($sformatf("bench: slots of u_part%0d start at %0d, %0d and %0d, planned from %0d", p, busy[p].s0,
+                       missed[p].s0, invalid[p].s0, base));
+      end
+    end
+    wait_idle(20000);
+
+    foreach (busy[p]) begin
+      if (!busy[p].detect) begin
+        fail($sformatf("bench: the burst of u_part%0d was missed, so its pilot engine stayed idle", p));
+      end
+      if (!invalid[p].order_window || invalid[p].order_visible || !missed[p].taken) begin
+        fail($sformatf("bench: the picks of u_part%0d were not placed while its pilot engine was busy", p));
+      end else if ((p % 2 == 0) != (invalid[p].take_early < missed[p].take_early)) begin
+        fail($sformatf("bench: the picks of u_part%0d were placed against the planned order", p));
+      end
+    end
+    $display("acquisition order with the pilot engine busy: %0d invalid slots held to their picks, %0d cycles %s",
+             model.order_windows - windows, model.order_wait, "at most after the latest pick");
+    counters_check();
   endtask
 
   // test selection
--- a/tb/baq_model.sv
+++ b/tb/baq_model.sv
@@ -38,6 +38,10 @@
   localparam int  SWEEP_CYCLES      = 300;
   localparam int  ORDER_SETTLE      = 16;
 
+  // The pilot engine may hold an invalid slot's record behind blocks of other carriers, at about 28 cycles a block.
+  // The allowance stays far below the shortest valid job, so a pick moved past a valid slot still shows.
+  localparam int  PILOT_WAIT        = 200;
+
   // Ring reads and writes against the port. A word is written in the cycle after its fourth sample is taken, and an
   // overrun counts a few cycles later. A stream word is read after the buffer has given out the word two before
   // it and before its own first sample leaves, three cycles ahead of the east port. Comparisons keep a margin.
@@ -257,6 +261,7 @@
     bit          order_checked;
     baq_slot     order_prev;
     baq_slot     order_next;
+    bit          order_window;
 
     // its stream: the cycle of each sample at the port, the carrier's stream before it, and its setup
     longint      stream_cycle[];
@@ -288,6 +293,7 @@
       order_checked  = 0;
       order_prev     = null;
       order_next     = null;
+      order_window   = 0;
       prev_stream    = null;
       events_done    = 0;
     endfunction
@@ -503,6 +509,8 @@
     longint      release_cycle;
     longint      order_picks;
     longint      order_pairs;
+    longint      order_windows;
+    longint      order_wait;
     longint      stream_end[CARRIERS];
 
     // Overrun events by carrier and alignment, keyed by the ring word written: 2 certain, 1 possible. Reads of
@@ -515,6 +523,10 @@
     longint      pilots_unchecked;
     longint      events_certain;
 
+    // ring laps by pilot block, for blocks read after the ring came round to them
+    longint      pilot_lap[22];
+    longint      pilots_lapped;
+
     // streams
     baq_slot     stream_pending[CARRIERS];
     baq_slot     stream_slot[CARRIERS];
@@ -580,9 +592,12 @@
       release_cycle = 0;
       polls_checked = 0;
       pilots_unchecked = 0;
+      pilots_lapped = 0;
       events_certain = 0;
       order_picks   = 0;
       order_pairs   = 0;
+      order_windows = 0;
+      order_wait    = 0;
       clear_main_state(0);
     endfunction
 
@@ -955,6 +970,7 @@
         engine_free_late[p] = x.take_late + (x.wave_valid ? VALID_JOB_MAX : INVALID_JOB_MAX);
         if (x.wave_valid && x.take_late < release_cycle + SWEEP_CYCLES) engine_free_late[p] += SWEEP_CYCLES;
         if (x.seen && x.desc_cycle - 8 < engine_free_late[p]) engine_free_late[p] = x.desc_cycle - 8;
+        if (x.seen) order_window_check(x);
         if (verbose) begin
           $display("[%0d] u_part%0d picks carrier %0d seq %0d between %0d and %0d", now, p, pick, x.seq, x.take_early,
                    x.take_late);
@@ -1006,6 +1022,35 @@
       end
     endfunction
 
+    // An invalid slot's descriptor follows its pick by the header check and the record path, whether the pilot
+    // engine is busy or not. The upper bound holds only where no stream of the carrier ran after the pick.
+    function void order_window_check(baq_slot s);
+      longint earliest;
+      longint latest;
+      if (s.wave_valid || !s.taken) return;
+      s.order_window = 1;
+      order_windows++;
+      earliest = s.take_early + INVALID_JOB_MIN + 8;
+      latest = s.take_late + INVALID_JOB_MAX + PILOT_WAIT + 12;
+      if (verbose) begin
+        $display("[%0d] acquisition window: carrier %0d seq %0d picked %0d to %0d, descriptor %0d", now, s.carrier,
+                 s.seq, s.take_early, s.take_late, s.desc_cycle);
+      end
+      if (s.desc_cycle < earliest) begin
+        fail($sformatf("u_part%0d took carrier %0d seq %0d by cycle %0d, before its pick at %0d to %0d %s",
+                       s.carrier / 4, s.carrier % 4, s.seq, s.desc_cycle - INVALID_JOB_MIN - 8, s.take_early,
+                       s.take_late, "by the acquisition order"));
+      end
+      if (stream_end[s.carrier] + 8 < s.take_early && s.desc_cycle - s.take_late > order_wait) begin
+        order_wait = s.desc_cycle - s.take_late;
+      end
+      if (stream_end[s.carrier] + 8 < s.take_early && s.desc_cycle > latest) begin
+        fail($sformatf("u_part%0d took carrier %0d seq %0d after cycle %0d, past its pick at %0d to %0d %s",
+                       s.carrier / 4, s.carrier % 4, s.seq, latest - INVALID_JOB_MAX - PILOT_WAIT - 12, s.take_early,
+                       s.take_late, "by the acquisition order"));
+      end
+    endfunction
+
     function bit arrived(int g, longint n);
       return n < received[g] && n >= received[g] - HISTORY;
     endfunction
@@ -1197,6 +1242,7 @@
           real xi;
           real xq;
           sample_at(g, n0 + 2 * (64 + j * w.spacing + k), xi, xq);
+          if (pilot_lap[j] != 0) sample_at(g, n0 + 2 * (64 + j * w.spacing + k) + pilot_lap[j], xi, xq);
           if (abs_real(xi) > 63.0 || abs_real(xq) > 63.0) exact = 0;
         end
       end
@@ -1226,6 +1272,7 @@
           m = 2 * (64 + j * w.spacing + k);
           index = ((bin * m) % 128 + 128) % 128;
           sample_at(g, n0 + m, xi, xq);
+          if (pilot_lap[j] != 0) sample_at(g, n0 + m + pilot_lap[j], xi, xq);
           zi = xi * table_cos[index] + xq * table_sin[index];
           zq = xq * table_cos[index] - xi * table_sin[index];
           qi = symbol_i(w.pilot[k]);
@@ -1262,6 +1309,67 @@
       tolerance_true = blocks > 1 ? tolerance + sum_noise * 64.0 / real'(w.spacing) : 4096.0;
     endfunction
 
+    // A block that the ring came round to before it could be read gives the samples of the next lap. Blocks are
+    // read in order, so every run of lapped blocks up to the last one that the write times allow is tried, and the
+    // refined frequency must match one of them.
+    function void pilots_lap_check(baq_slot s, int tau, int bin, int refined, longint cycle);
+      int     g;
+      longint n0;
+      bit     own_lap[22];
+      bit     next_lap[22];
+      longint record_early;
+      bit     held;
+      int     mixes;
+      bit     matched;
+      string  tried;
+      g = s.carrier;
+      n0 = s.s0 + tau;
+      for (int j = 0; j < s.wave.blocks; j++) begin
+        longint first;
+        longint last;
+        first = n0 + 2 * (64 + j * s.wave.spacing);
+        last = first + 15;
+        own_lap[j] = !written_over(g, first, last, arrival[g][last % HISTORY]);
+        next_lap[j] = arrived(g, last + 2048) && written_over(g, first, last, cycle - 9) &&
+                      !written_over(g, first + 2048, last + 2048, cycle - 9);
+      end
+
+      // A record is held where the write was more than a lap past the start when it could first leave, and then
+      // only its last block is read from the next lap.
+      record_early = arrival[g][(n0 + s.samples() - 1) % HISTORY];
+      if (stream_end[g] - POP_TO_PORT > record_early) record_early = stream_end[g] - POP_TO_PORT;
+      held = written_over(g, n0 + 16, n0 + 16, record_early);
+      mixes = 0;
+      matched = 0;
+      tried = "";
+      for (int lapped = held ? s.wave.blocks - 1 : s.wave.blocks; lapped >= 0; lapped--) begin
+        bit  possible;
+        real estimate;
+        real tolerance;
+        real tolerance_true;
+        possible = 1;
+        for (int j = 0; j < 22; j++) begin
+          pilot_lap[j] = j >= lapped && j < s.wave.blocks ? 2048 : 0;
+          if (j < s.wave.blocks && !(j >= lapped ? next_lap[j] : own_lap[j])) possible = 0;
+        end
+        if (held && lapped != s.wave.blocks - 1) possible = 0;
+        if (!possible) continue;
+        pilots(g, n0, bin, s.wave, s.noise, estimate, tolerance, tolerance_true);
+        mixes++;
+        if (abs_real(real'(refined) - estimate) <= tolerance) matched = 1;
+        tried = {tried, $sformatf(" %0.1f +- %0.1f (from block %0d)", estimate, tolerance, lapped)};
+      end
+      for (int j = 0; j < 22; j++) pilot_lap[j] = 0;
+      if (mixes == 0) return;
+      pilots_lapped++;
+      if (verbose) $display("[%0d] carrier %0d slot %0d: refined frequency %0d from lapped blocks,%s", cycle, g, s.seq,
+                            refined, tried);
+      if (!matched) begin
+        fail($sformatf("carrier %0d waveform %0d bin %0d refined frequency %0d from blocks written over, model%s", g,
+                       s.waveform, bin, refined, tried));
+      end
+    endfunction
+
     // seeds that the slot may have used: every update queued before its first window
     // was in, and at most those whose descriptors came before its own
     function void seed_candidates(baq_slot s, ref int first, ref int last);
@@ -1374,6 +1482,7 @@
       if (engine_slot[g / 4] == s && cycle - 8 < engine_free_late[g / 4]) engine_free_late[g / 4] = cycle - 8;
       order_check(s);
       order_check(s.order_next);
+      order_window_check(s);
       s.detect = detect;
       s.tau_measured = tau;
       s.bin = bin;
@@ -1543,6 +1652,7 @@
                                             s.s0 + tau + 2 * (64 + (s.wave.blocks - 1) * s.wave.spacing + 8) - 1,
                                             cycle - 9)) begin
         pilots_unchecked++;
+        pilots_lap_check(s, tau, bin, refined, cycle);
         if (verbose) $display("[%0d] carrier %0d slot %0d: pilot blocks written over, refined frequency not checked",
                               cycle, g, s.seq);
       end else if (detect && matched) begin
