--- a/tb/baq_tb.sv
+++ b/tb/baq_tb.sv
@@ -38,6 +38,10 @@
   localparam int  PAIR_SPACING    = 40;
   localparam int  PAIR_TAU        = 20;
 
+  // clk edges of a table write's data phase after which the main reset falls
+  localparam int  EDGE_FIRST      = 1;
+  localparam int  EDGE_LAST       = 16;
+
   real         clk_half;
   logic        clk;
   logic        hclk;
@@ -1127,6 +1131,105 @@
     counters_check();
   endtask
 
+  task automatic wave_expect(int index);
+    logic [31:0] data;
+    reg_read(ADDR_WAVE + 12'(4 * index), data);
+    if (data !== model.wave_words[index]) begin
+      fail($sformatf("WAVE[%0d] is %h, expected %h", index, data, model.wave_words[index]));
+    end
+  endtask
+
+  // a write of one table word, with the main reset asserted a fraction of a cycle after a chosen clk edge of its data
+  // phase, never on an edge. The word must be the old or the new one afterwards, and the rest of its waveform and
+  // every header as they were.
+  task automatic reset_in_table_write(int index, int edges, real fraction);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [31:0] data;
+    int          response;
+    int          waits;
+    realtime     end_time;
+    old_value = model.wave_words[index];
+    new_value = rng.next();
+    if (new_value === old_value) new_value = ~old_value;
+    @(posedge hclk);
+    #1.0;
+    fork
+      ahb(1, ADDR_WAVE + 12'(4 * index), new_value, 3'd2, data, response, waits);
+      begin
+        @(posedge hclk);
+        repeat (edges) @(posedge clk);
+        #(2.0 * clk_half * fraction);
+        main_reset_assert();
+        #(RESET_MIN_NS);
+        rst_n = 1'b1;
+      end
+    join
+    end_time = ahb_end_time;
+    recover();
+
+    // the word, the rest of its waveform and every header, before the headers are written again
+    reg_read(ADDR_WAVE + 12'(4 * index), data);
+    $display("[%0d] main reset %0.1f cycle after clk edge %0d of the data phase of WAVE[%0d]: response %0d, word %s",
+             cycle, fraction, edges, index, response,
+             data === new_value ? "written" : data === old_value ? "kept" : "corrupted");
+    if (response == 0 && data !== new_value) begin
+      fail($sformatf("write of WAVE[%0d] ended OKAY but did not take effect", index));
+    end
+    if (response == 0 && end_time > main_reset_time + 3.0 * 2.0 * HCLK_HALF) begin
+      fail($sformatf("write of WAVE[%0d] ended OKAY %0.1f ns after rst_n fell", index, end_time - main_reset_time));
+    end
+    if (response == 3) fail("transfer hung across a reset");
+    if (data !== new_value && data !== old_value) begin
+      fail($sformatf("WAVE[%0d] is %h after a reset in its write of %h, and was %h", index, data, new_value,
+                     old_value));
+    end
+    model.wave_words[index] = data;
+    for (int i = 16 * (index / 16); i < 16 * (index / 16) + 16; i++) begin
+      if (i != index) wave_expect(i);
+    end
+    for (int w = 0; w < 16; w++) begin
+      if (w != index / 16) wave_expect(16 * w);
+    end
+
+    // the reset cleared every valid flag
+    for (int w = 0; w < 16; w++) begin
+      reg_write(ADDR_WAVE + 12'(64 * w), model.wave_words[16 * w]);
+    end
+  endtask
+
+  // the main reset is swept across the cycles in which a table write crosses to the clk domain and reaches the
+  // memory, at four points between edges, so that some falls meet the write held in the memory wrapper. Each write
+  // goes to a preamble word of another waveform, and the whole table is read at the end.
+  task automatic run_reset_edge();
+    real fractions[4];
+    int  count;
+    fractions = '{0.2, 0.4, 0.7, 0.9};
+    bring_up(200.0);
+    for (int w = 0; w < 16; w++) begin
+      wave_load(w, 16);
+    end
+    count = 0;
+    for (int edges = EDGE_FIRST; edges <= EDGE_LAST; edges++) begin
+      foreach (fractions[step]) begin
+        reset_in_table_write(16 * ((5 + 3 * count) % 16) + 1 + (count + 1) % 4, edges, fractions[step]);
+        count++;
+      end
+    end
+
+    // every word after all of it
+    for (int i = 0; i < 256; i++) begin
+      wave_expect(i);
+    end
+
+    // bursts of two swept waveforms
+    for (int g = 0; g < CARRIERS; g++) begin
+      carriers[g].add(make_slot(g, 140 + g, g % 2 == 0 ? 5 : 8, rng.range(0, 63), random_bins(3.0)), sample_now() + 20);
+    end
+    wait_idle(20000);
+    counters_check();
+  endtask
+
   task automatic run_terminal();
     baq_slot a;
     baq_slot b;
@@ -2038,6 +2141,7 @@
       "arbitration":  begin watchdog_ns = 6.0e5; run_arbitration(); end
       "overrun":      begin watchdog_ns = 6.0e5; run_overrun(); end
       "miss_hold":    begin watchdog_ns = 2.0e6; run_miss_hold(); end
+      "reset_edge":   begin watchdog_ns = 2.0e6; run_reset_edge(); end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
