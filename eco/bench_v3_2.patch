--- a/tb/baq_tb.sv
+++ b/tb/baq_tb.sv
@@ -158,6 +158,9 @@
   realtime       ahb_end_time;
   realtime       main_reset_time;
   realtime       main_release_time;
+  realtime       hclk_first;
+  realtime       trace_time [$];
+  bit            trace_flag [$];
   bit            workload_figures;
   int            bypass_updates;
   real           home       [TERMINALS];
@@ -226,6 +229,27 @@
 
   // a release within a nanosecond of an edge may miss it
   always @(posedge rst_n) main_release_time = $realtime;
+  always @(posedge hclk) if (hclk_first == 0.0) hclk_first = $realtime;
+
+  // both resets assert asynchronously (specification, Resets)
+  always @(negedge rst_n) begin
+    if (started && $realtime > 1.0) begin
+      #0.1;
+      if (!rst_n && (desc_valid !== 1'b0 || e_valid[0] !== 1'b0 || e_valid[1] !== 1'b0 || e_valid[2] !== 1'b0 ||
+                     e_valid[3] !== 1'b0)) begin
+        fail("desc_valid or a stream valid still high 0.1 ns after rst_n fell");
+      end
+    end
+  end
+
+  always @(negedge hresetn) begin
+    if (started && $realtime > 1.0) begin
+      #0.1;
+      if (!hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== '0)) begin
+        fail("hreadyout, hresp or hrdata not idle 0.1 ns after hresetn fell");
+      end
+    end
+  end
 
   // west samples, east checks
   always @(posedge clk) begin
@@ -258,6 +282,8 @@
   // From a random start the reset is low without an edge, so the flops clear only at the first clock edge.
   task automatic check_outputs();
     if (cycle == 1) return;
+    // test_mode opens every clock gate, so the outputs follow no functional rule while the clk domain runs in it
+    if (test_mode && rst_n) return;
     if (!rst_n) begin
       if (desc_valid !== 1'b0) fail("desc_valid during the main reset");
       for (int p = 0; p < 4; p++) begin
@@ -452,6 +478,7 @@
       phase_address = haddr;
       phase_write = hwrite;
       phase_ignored = fabric_edges <= 2;
+      if (test_mode) phase_ignored = 0;
       phase_reset = !rst_n;
     end
   endfunction
@@ -911,6 +938,7 @@
       term_check(64 + g);
     end
     reset_behind_drop();
+    reset_in_descriptor();
   endtask
 
   task automatic run_reset_fabric();
@@ -1100,6 +1128,385 @@
     counters_check();
   endtask
 
+  // the first rising edge of hclk after t
+  function automatic realtime hclk_after(realtime t);
+    real period;
+    period = 2.0 * HCLK_HALF;
+    return hclk_first + period * $floor((t - hclk_first) / period + 1.0 + 1.0e-6);
+  endfunction
+
+  // STATUS read in every hclk cycle from the next edge on, for the given number of edges. trace_flag[i] is bit 0
+  // of the read whose address phase is at trace_time[i].
+  task automatic status_trace(int edges);
+    trace_time.delete();
+    trace_flag.delete();
+    #1.0;
+    hsel   <= 1'b1;
+    haddr  <= ADDR_STATUS;
+    htrans <= 2'b10;
+    hwrite <= 1'b0;
+    hsize  <= 3'd2;
+    for (int i = 0; i <= edges; i++) begin
+      @(posedge hclk);
+      if (i > 0) begin
+        if (hreadyout !== 1'b1 || hresp !== 1'b0 || $isunknown(hrdata)) begin
+          fail($sformatf("STATUS read in a row ended with hreadyout %b, hresp %b, data %h", hreadyout, hresp, hrdata));
+        end
+        trace_flag.push_back(hrdata[0]);
+      end
+      if (i < edges) trace_time.push_back($realtime);
+      if (i == edges - 1) begin
+        #1.0;
+        ahb_idle();
+      end
+    end
+  endtask
+
+  // index of the read from which every read of the trace gives bit 0 = value, or -1
+  function automatic int trace_change(bit value);
+    int first;
+    first = -1;
+    foreach (trace_flag[i]) begin
+      if (trace_flag[i] == value && first < 0) first = i;
+      if (trace_flag[i] != value) first = -1;
+    end
+    return first;
+  endfunction
+
+  // A STATUS read with its address phase at the hclk edge at, and a clk-domain read of WAVE[201] at the next edge.
+  // A read returns bit 0 as it is in its data phase, and that value decides the access at the next edge
+  // (specification, Resets).
+  task automatic status_then_access(realtime at, bit flag_expected, int response_expected, string where,
+                                    bit data_checked = 1);
+    logic [31:0] status;
+    logic [31:0] data;
+    int          response;
+    int          waits;
+    if (at - 2.0 * HCLK_HALF + 1.0 > $realtime) #(at - 2.0 * HCLK_HALF + 1.0 - $realtime);
+    hsel   <= 1'b1;
+    haddr  <= ADDR_STATUS;
+    htrans <= 2'b10;
+    hwrite <= 1'b0;
+    hsize  <= 3'd2;
+    @(posedge hclk);
+    if ($realtime - at > 0.01 || at - $realtime > 0.01) begin
+      fail($sformatf("bench: STATUS address phase at %0.2f, not %0.2f", $realtime, at));
+    end
+    #1.0;
+    haddr  <= ADDR_WAVE + 12'(4 * 201);
+    @(posedge hclk);
+    status = hrdata;
+    if (hreadyout !== 1'b1 || hresp !== 1'b0) fail($sformatf("STATUS read before an access ended with hresp %b", hresp));
+    #1.0;
+    ahb_idle();
+    waits = 0;
+    forever begin
+      @(posedge hclk);
+      if (hreadyout === 1'b1) break;
+      waits++;
+      if (waits > AHB_WAIT_LIMIT) begin
+        fail("access after a STATUS read never ends");
+        return;
+      end
+    end
+    response = hresp === 1'b1 ? 1 : 0;
+    data = hrdata;
+    if (status[0] !== flag_expected || response != response_expected ||
+        (response == 0 && data_checked && data !== model.wave_words[201])) begin
+      fail($sformatf("%s: STATUS bit 0 read %b, expected %b, then the access ended with response %0d, data %h, expected response %0d",
+                     where, status[0], flag_expected, response, data, response_expected));
+    end
+  endtask
+
+  // Transfers at the fourth and fifth hclk edge after the fabric reset rises (specification, Resets). STATUS bit 0
+  // reads 0 from the fourth, and clk-domain accesses end with ERROR there and are served from the fifth. A read of
+  // STATUS at the third edge gives 1 and an access at the fourth ERROR, and one at the fourth gives 0 and an access
+  // at the fifth is served.
+  task automatic fabric_release_edges();
+    logic [31:0] data;
+    int          response;
+    int          waits;
+    fabric_reset_pulse();
+    repeat (3) @(posedge hclk);
+    reg_expect(ADDR_STATUS, 32'h0, 32'h1);
+    fabric_reset_pulse();
+    repeat (3) @(posedge hclk);
+    ahb(0, ADDR_WAVE + 12'(4 * 201), '0, 3'd2, data, response, waits);
+    if (response != 1) fail($sformatf("clk-domain read at the fourth edge gave response %0d, expected ERROR", response));
+    fabric_reset_pulse();
+    repeat (3) @(posedge hclk);
+    ahb(1, ADDR_WAVE + 12'(4 * 201), 32'h89ab_cdef, 3'd2, data, response, waits);
+    if (response != 1) fail($sformatf("clk-domain write at the fourth edge gave response %0d, expected ERROR", response));
+    fabric_reset_pulse();
+    repeat (4) @(posedge hclk);
+    ahb(0, ADDR_WAVE + 12'(4 * 201), '0, 3'd2, data, response, waits);
+    if (response != 0 || data !== 32'h0123_4567) begin
+      fail($sformatf("clk-domain read at the fifth edge gave %h, response %0d", data, response));
+    end
+    fabric_reset_pulse();
+    repeat (4) @(posedge hclk);
+    reg_write(ADDR_WAVE + 12'(4 * 201), 32'h0246_8ace);
+    reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0246_8ace);
+    reg_write(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
+    fabric_reset_pulse();
+    ahb(0, ADDR_ID, '0, 3'd2, data, response, waits);
+    if (response != 0 || data !== 32'h0) fail($sformatf("read at the first edge gave %h, response %0d", data, response));
+    fabric_reset_pulse();
+    @(posedge hclk);
+    ahb(1, ADDR_THRESHOLD, 32'h55, 3'd2, data, response, waits);
+    if (response != 0) fail($sformatf("write at the second edge ended with response %0d", response));
+    reg_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
+    for (int edges = 0; edges < 2; edges++) begin
+      fabric_reset_pulse();
+      repeat (edges) @(posedge hclk);
+      ahb(0, ADDR_WAVE + 12'(4 * 201), '0, 3'd2, data, response, waits);
+      if (response != 0 || data !== 32'h0) begin
+        fail($sformatf("clk-domain read at edge %0d gave %h, response %0d", edges + 1, data, response));
+      end
+    end
+    fabric_reset_pulse();
+    status_then_access(hclk_after($realtime) + 4.0 * HCLK_HALF, 1, 1, "third edge after the fabric reset");
+    fabric_reset_pulse();
+    status_then_access(hclk_after($realtime) + 6.0 * HCLK_HALF, 0, 0, "fourth edge after the fabric reset");
+
+    // The handshake is idle again for an access at the fifth edge after a fabric reset that abandoned a clk-domain
+    // read of another word in one of its first wait states, and the access gets its own word (specification, Resets).
+    for (int edges = 1; edges <= 4; edges++) begin
+      fork
+        begin
+          ahb(0, ADDR_WAVE + 12'(4 * 200), '0, 3'd2, data, response, waits);
+          if (response != 2) fail($sformatf("read across the fabric reset ended with response %0d", response));
+        end
+        begin
+          repeat (edges) @(posedge hclk);
+          #5.0;
+          fabric_reset_assert();
+          #(RESET_MIN_NS);
+          fabric_reset_release(0);
+        end
+      join
+      repeat (4) @(posedge hclk);
+      ahb(0, ADDR_WAVE + 12'(4 * 201), '0, 3'd2, data, response, waits);
+      if (response != 0 || data !== 32'h0123_4567) begin
+        fail($sformatf("clk-domain read at the fifth edge after a read abandoned in wait state %0d gave %h, response %0d",
+                       edges, data, response));
+      end
+    end
+    recover();
+  endtask
+
+  // rst_n falls delay_ns after an hclk edge. Reads return STATUS bit 0 set from the second hclk edge after it, and
+  // an access at that edge ends with ERROR (specification, Resets). A fall within a nanosecond of the next edge may
+  // miss it.
+  task automatic flag_rise(real delay_ns, int mode, inout real worst_ns, inout int trials);
+    realtime edge_time;
+    realtime expected;
+    realtime seen;
+    bit      window;
+    int      index;
+    @(posedge hclk);
+    edge_time = $realtime;
+    expected = edge_time + 4.0 * HCLK_HALF;
+    window = delay_ns > 2.0 * HCLK_HALF - 1.0;
+    fork
+      begin
+        #(delay_ns);
+        main_reset_assert();
+      end
+      begin
+        if (mode == 0) status_trace(5);
+        else if (mode == 1) status_then_access(expected, 1, 1, "edge where STATUS bit 0 rises");
+        else status_then_access(expected - 2.0 * HCLK_HALF, 0, 1, "edge before STATUS bit 0 rises");
+      end
+    join
+    if (mode != 0) return;
+    index = trace_change(1);
+    seen = index > 0 ? trace_time[index] : 0.0;
+    if (index <= 0 || !(seen - expected < 0.01 && expected - seen < 0.01) &&
+        !(window && seen - expected - 2.0 * HCLK_HALF < 0.01 && expected + 2.0 * HCLK_HALF - seen < 0.01)) begin
+      fail($sformatf("STATUS bit 0 rose at %0.2f ns (trace index %0d) for rst_n falling at %0.2f, expected at %0.2f",
+                     seen, index, main_reset_time, expected));
+    end else if (seen - main_reset_time > 4.0 * HCLK_HALF + (window ? 1.0 : 0.0)) begin
+      fail($sformatf("STATUS bit 0 rose %0.2f ns after rst_n fell", seen - main_reset_time));
+    end
+    if (!window && seen - main_reset_time > worst_ns) worst_ns = seen - main_reset_time;
+    trials++;
+  endtask
+
+  // rst_n rises delay_ns after a clk edge whose successor clk_edges on comes phase_ns to phase_ns + 0.5 ns after an
+  // hclk edge. That successor sets the flag, the third clk edge after the rise or the first in test_mode. Reads
+  // return STATUS bit 0 clear from the second hclk edge after it, and accesses are served from the edge after
+  // (specification, Resets). A release or a flag change within a nanosecond of the next edge of the clock that
+  // samples it may miss that edge, and the edge after takes it.
+  task automatic flag_fall(real phase_ns, real delay_ns, int mode, int clk_edges, inout real worst_ns, inout int trials);
+    realtime edge_time;
+    realtime third;
+    realtime expected;
+    realtime seen;
+    realtime release_time;
+    realtime allowed [$];
+    real     period;
+    real     phase;
+    bit      window;
+    bit      matched;
+    int      index;
+    int      edges;
+    period = 2.0 * clk_half;
+    if (main_reset_time + RESET_MIN_NS > $realtime) #(main_reset_time + RESET_MIN_NS - $realtime);
+    edges = 0;
+    do begin
+      @(posedge clk);
+      edge_time = $realtime;
+      third = edge_time + real'(clk_edges) * period;
+      phase = third - hclk_after(third) + 2.0 * HCLK_HALF;
+      edges++;
+      if (edges > 1000) begin
+        fail($sformatf("bench: no clk edge %0.2f ns after an hclk edge", phase_ns));
+        return;
+      end
+    end while (phase < phase_ns || phase >= phase_ns + 0.5);
+    expected = hclk_after(third) + 2.0 * HCLK_HALF;
+    allowed.push_back(expected);
+    if (hclk_after(third) - third < 1.0) allowed.push_back(expected + 2.0 * HCLK_HALF);
+    if (delay_ns > period - 1.0) begin
+      allowed.push_back(hclk_after(third + period) + 2.0 * HCLK_HALF);
+      if (hclk_after(third + period) - third - period < 1.0) begin
+        allowed.push_back(hclk_after(third + period) + 4.0 * HCLK_HALF);
+      end
+    end
+    window = allowed.size() > 1;
+    fork
+      begin
+        #(delay_ns);
+        release_time = $realtime;
+        rst_n = 1'b1;
+      end
+      begin
+        if (mode == 0) status_trace(7);
+        else if (mode == 1) status_then_access(expected - 2.0 * HCLK_HALF, 1, 1, "edge before STATUS bit 0 falls");
+        else status_then_access(expected, 0, 0, "edge where STATUS bit 0 falls");
+      end
+    join
+    if (mode != 0) return;
+    index = trace_change(0);
+    seen = index > 0 ? trace_time[index] : 0.0;
+    matched = 0;
+    foreach (allowed[i]) begin
+      if (seen - allowed[i] < 0.01 && allowed[i] - seen < 0.01) matched = 1;
+    end
+    if (index <= 0 || !matched) begin
+      fail($sformatf("STATUS bit 0 fell at %0.2f ns (trace index %0d) for rst_n rising at %0.2f, expected at %0.2f",
+                     seen, index, release_time, expected));
+    end else if (seen - release_time > real'(clk_edges) * period + 4.0 * HCLK_HALF + (window ? 1.0 : 0.0)) begin
+      fail($sformatf("STATUS bit 0 fell %0.2f ns after rst_n rose", seen - release_time));
+    end
+    if (!window && seen - release_time > worst_ns) worst_ns = seen - release_time;
+    trials++;
+  endtask
+
+  // STATUS bit 0 around main resets at phases of rst_n against both clocks, to each bound
+  task automatic status_flag_sweep();
+    real rise_delays [9] = '{0.1, 2.5, 5.0, 7.5, 10.0, 12.5, 15.0, 17.5, 19.6};
+    real fall_phases [9] = '{0.05, 2.5, 5.0, 7.5, 10.0, 12.5, 15.0, 17.5, 19.55};
+    real fall_delays [3] = '{0.1, 4.3, 8.3};
+    real rise_worst;
+    real fall_worst;
+    int  rise_trials;
+    int  fall_trials;
+    rise_worst = 0.0;
+    fall_worst = 0.0;
+    rise_trials = 0;
+    fall_trials = 0;
+    for (int i = 0; i < 27; i++) begin
+      flag_rise(rise_delays[i % 9], 0, rise_worst, rise_trials);
+      flag_fall(fall_phases[i % 9], fall_delays[i / 9], 0, 3, fall_worst, fall_trials);
+    end
+    for (int mode = 1; mode <= 2; mode++) begin
+      flag_rise(0.1, mode, rise_worst, rise_trials);
+      flag_fall(0.05, 0.1, mode, 3, fall_worst, fall_trials);
+      flag_rise(10.0, mode, rise_worst, rise_trials);
+      flag_fall(10.0, 4.3, mode, 3, fall_worst, fall_trials);
+    end
+    $display("[%0d] STATUS bit 0 set at most %0.2f ns after rst_n falls in %0d traces (bound %0.1f), clear at most %0.2f ns after it rises in %0d (bound %0.1f)",
+             cycle, rise_worst, rise_trials, 4.0 * HCLK_HALF, fall_worst, fall_trials, 6.0 * clk_half + 4.0 * HCLK_HALF);
+    if (rise_worst < 4.0 * HCLK_HALF - 1.0) fail($sformatf("bench: the rise sweep reached %0.2f ns only", rise_worst));
+    if (fall_worst < 6.0 * clk_half + 4.0 * HCLK_HALF - 1.0) begin
+      fail($sformatf("bench: the fall sweep reached %0.2f ns only", fall_worst));
+    end
+    recover();
+    counters_check();
+  endtask
+
+  // In test_mode the reset synchronizers pass their resets straight through (specification, Resets). After the
+  // fabric reset a transfer at the first edge is served, STATUS bit 0 reads 0 from the second and clk-domain accesses
+  // are served from the third. After the main reset the bit clears at the second hclk edge after the first clk edge.
+  // Resets change test_mode only while they are asserted, where either path gives the same reset. The open clock
+  // gates reload the read data registers in every cycle, so only responses are compared.
+  task automatic test_mode_resets();
+    logic [31:0] data;
+    int          response;
+    int          waits;
+    real         worst;
+    int          trials;
+    for (int step = 0; step < 3; step++) begin
+      @(posedge hclk);
+      #5.0;
+      fabric_reset_assert();
+      test_mode = 1'b1;
+      #(RESET_MIN_NS);
+      fabric_reset_release(0);
+      if (step == 0) begin
+        ahb(0, ADDR_ID, '0, 3'd2, data, response, waits);
+        if (response != 0 || data !== ID_VALUE) begin
+          fail($sformatf("read at the first edge in test_mode gave %h, response %0d", data, response));
+        end
+      end else begin
+        status_then_access(hclk_after($realtime) + 2.0 * HCLK_HALF * real'(step - 1), step == 1, step == 1 ? 1 : 0,
+                           $sformatf("edge %0d after the fabric reset in test_mode", step), 0);
+      end
+    end
+    worst = 0.0;
+    trials = 0;
+    main_reset_assert();
+    flag_fall(0.05, 0.1, 0, 1, worst, trials);
+    main_reset_assert();
+    flag_fall(10.0, 4.3, 0, 1, worst, trials);
+    main_reset_assert();
+    fabric_reset_assert();
+    #(RESET_MIN_NS / 2.0);
+    test_mode = 1'b0;
+    #(RESET_MIN_NS / 2.0);
+    rst_n = 1'b1;
+    fabric_reset_release();
+    recover();
+    counters_check();
+  endtask
+
+  // A main reset 1 ns after the clk edge that raises the first descriptor of detected bursts, one on each partition,
+  // whose streams start in that cycle. Both resets assert asynchronously, so the valid outputs fall with it
+  // (specification, Resets).
+  task automatic reset_in_descriptor();
+    longint deadline;
+    wave_load(0);
+    for (int p = 0; p < 4; p++) begin
+      carriers[4 * p + 1].add(make_slot(4 * p + 1, 160 + p, 0, rng.range(0, 63), random_bins(3.0)), sample_now() + 20);
+    end
+    deadline = cycle + 20000;
+    do begin
+      @(posedge clk);
+      #1.0;
+      if (cycle > deadline) begin
+        fail("bench: no descriptor within 20000 cycles");
+        return;
+      end
+    end while (desc_valid !== 1'b1);
+    main_reset_assert();
+    #(RESET_MIN_NS);
+    rst_n = 1'b1;
+    recover();
+    counters_check();
+  endtask
+
   task automatic run_reset_min();
     logic [31:0] data;
     int          response;
@@ -1142,6 +1549,7 @@
     repeat (4) @(posedge hclk);
     reg_expect(ADDR_STATUS, 32'h0, 32'h1);
     reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
+    fabric_release_edges();
     recover();
     reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
 
@@ -1187,6 +1595,8 @@
     wait_idle(20000);
     counters_check();
     abandoned_read();
+    status_flag_sweep();
+    test_mode_resets();
   endtask
 
   task automatic run_terminal();
