`timescale 1ns / 1ps

module baq_probe_tb;
  import baq_model_pkg::*;

  localparam int LATENCY = 9;

  real         clk_half;
  logic        clk;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;

  logic [15:0] w_iq         [4];
  logic [1:0]  w_carrier    [4];
  logic        w_valid      [4];
  logic        w_slot_start [4];
  logic [7:0]  w_terminal   [4];
  logic [3:0]  w_waveform   [4];

  wire  [15:0] e_iq      [4];
  wire  [1:0]  e_carrier [4];
  wire         e_valid   [4];
  wire         e_first   [4];
  wire         e_last    [4];
  wire         desc_valid;
  wire  [63:0] desc_data;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [9:0]  scan_out;

  baq_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .w0_iq         (w_iq[0]),
    .w0_carrier    (w_carrier[0]),
    .w0_valid      (w_valid[0]),
    .w0_slot_start (w_slot_start[0]),
    .w0_terminal   (w_terminal[0]),
    .w0_waveform   (w_waveform[0]),
    .w1_iq         (w_iq[1]),
    .w1_carrier    (w_carrier[1]),
    .w1_valid      (w_valid[1]),
    .w1_slot_start (w_slot_start[1]),
    .w1_terminal   (w_terminal[1]),
    .w1_waveform   (w_waveform[1]),
    .w2_iq         (w_iq[2]),
    .w2_carrier    (w_carrier[2]),
    .w2_valid      (w_valid[2]),
    .w2_slot_start (w_slot_start[2]),
    .w2_terminal   (w_terminal[2]),
    .w2_waveform   (w_waveform[2]),
    .w3_iq         (w_iq[3]),
    .w3_carrier    (w_carrier[3]),
    .w3_valid      (w_valid[3]),
    .w3_slot_start (w_slot_start[3]),
    .w3_terminal   (w_terminal[3]),
    .w3_waveform   (w_waveform[3]),
    .e0_iq         (e_iq[0]),
    .e0_carrier    (e_carrier[0]),
    .e0_valid      (e_valid[0]),
    .e0_first      (e_first[0]),
    .e0_last       (e_last[0]),
    .e1_iq         (e_iq[1]),
    .e1_carrier    (e_carrier[1]),
    .e1_valid      (e_valid[1]),
    .e1_first      (e_first[1]),
    .e1_last       (e_last[1]),
    .e2_iq         (e_iq[2]),
    .e2_carrier    (e_carrier[2]),
    .e2_valid      (e_valid[2]),
    .e2_first      (e_first[2]),
    .e2_last       (e_last[2]),
    .e3_iq         (e_iq[3]),
    .e3_carrier    (e_carrier[3]),
    .e3_valid      (e_valid[3]),
    .e3_first      (e_first[3]),
    .e3_last       (e_last[3]),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hreadyout),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out)
  );

  // last pilot phase, correlator start and decision of every instance
  wire       last_phase [4];
  wire [1:0] last_carrier [4];
  wire       correlator_start [4];
  wire       combiner_done [4];
  wire [1:0] grant_phase;

  assign grant_phase = dut.grant_count;
  assign last_phase[0] = dut.u_part0.u_pilot_extractor.phase_valid && dut.u_part0.u_pilot_extractor.phase_last;
  assign last_phase[1] = dut.u_part1.u_pilot_extractor.phase_valid && dut.u_part1.u_pilot_extractor.phase_last;
  assign last_phase[2] = dut.u_part2.u_pilot_extractor.phase_valid && dut.u_part2.u_pilot_extractor.phase_last;
  assign last_phase[3] = dut.u_part3.u_pilot_extractor.phase_valid && dut.u_part3.u_pilot_extractor.phase_last;
  assign last_carrier[0] = dut.u_part0.u_pilot_extractor.record_carrier;
  assign last_carrier[1] = dut.u_part1.u_pilot_extractor.record_carrier;
  assign last_carrier[2] = dut.u_part2.u_pilot_extractor.record_carrier;
  assign last_carrier[3] = dut.u_part3.u_pilot_extractor.record_carrier;
  assign correlator_start[0] = dut.u_part0.u_correlator.start;
  assign correlator_start[1] = dut.u_part1.u_correlator.start;
  assign correlator_start[2] = dut.u_part2.u_correlator.start;
  assign correlator_start[3] = dut.u_part3.u_correlator.start;
  assign combiner_done[0] = dut.u_part0.u_bin_combiner.res_valid;
  assign combiner_done[1] = dut.u_part1.u_bin_combiner.res_valid;
  assign combiner_done[2] = dut.u_part2.u_bin_combiner.res_valid;
  assign combiner_done[3] = dut.u_part3.u_bin_combiner.res_valid;

  baq_carrier    carriers [CARRIERS];
  baq_port_sched sched    [4];
  logic [31:0]   wave_file [256];
  longint        cycle;
  bit            started;
  int            errors;

  // per global carrier: index of each probe burst's last sample, samples seen
  // at the port, grant phase of each burst's end and cycle of its last pilot phase
  longint        last_sample [CARRIERS][$];
  longint        port_count  [CARRIERS];
  int            end_phase   [CARRIERS][$];
  longint        phase_cycle [CARRIERS][$];
  int            phase_grant [CARRIERS][$];

  // per instance and grant phase of the burst's end
  int            latency_low   [4][4];
  int            latency_high  [4][4];
  int            latency_count [4][4];
  bit            register_phase [4][4];
  longint        start_cycles [4][$];
  int            correlator_worst [4];
  int            correlator_limit;
  int            lanes;

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  initial begin
    real period;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period)) period = 8.7;
    clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    hclk = 0;
    #3.3;
    forever #10.0 hclk = ~hclk;
  end

  initial begin
    #2.0e6;
    fail("watchdog");
    $fatal(1, "PROBE FAIL");
  end

  always @(posedge clk) begin
    if (started) begin
      cycle = cycle + 1;

      // end of each probe burst at the west port
      for (int p = 0; p < 4; p++) begin
        int g;
        if (w_valid[p] !== 1'b1) continue;
        g = 4 * p + int'(w_carrier[p]);
        if (last_sample[g].size() > 0 && port_count[g] == last_sample[g][0]) begin
          void'(last_sample[g].pop_front());
          end_phase[g].push_back(int'(grant_phase));
        end
        port_count[g]++;
      end

      for (int p = 0; p < 4; p++) begin
        if (last_phase[p] === 1'b1) begin
          phase_cycle[4 * p + int'(last_carrier[p])].push_back(cycle);
          phase_grant[4 * p + int'(last_carrier[p])].push_back(int'(grant_phase));
        end
        if (correlator_start[p] === 1'b1) start_cycles[p].push_back(cycle);
        if (combiner_done[p] === 1'b1) begin
          if (start_cycles[p].size() == 0) begin
            fail($sformatf("u_part%0d decision without a correlator start", p));
          end else begin
            longint length;
            length = cycle - start_cycles[p].pop_front();
            if (length > correlator_worst[p]) correlator_worst[p] = int'(length);
          end
        end
      end

      if (desc_valid === 1'b1) begin
        int g;
        int p;
        g = int'(desc_data[63:60]);
        p = g / 4;
        if (!desc_data[51]) begin
          fail($sformatf("carrier %0d: burst not detected", g));
        end else if (phase_cycle[g].size() == 0 || end_phase[g].size() == 0) begin
          fail($sformatf("carrier %0d: descriptor without a burst end and last pilot phase", g));
        end else begin
          int latency;
          int k;
          latency = int'(cycle - phase_cycle[g].pop_front());
          k = end_phase[g].pop_front();
          register_phase[p][phase_grant[g].pop_front()] = 1;
          $display("descriptor of carrier %0d: burst end in grant phase %0d, latency %0d cycles", g, k, latency);
          if (latency_count[p][k] == 0 || latency < latency_low[p][k]) latency_low[p][k] = latency;
          if (latency_count[p][k] == 0 || latency > latency_high[p][k]) latency_high[p][k] = latency;
          latency_count[p][k]++;
        end
      end

      for (int p = 0; p < 4; p++) begin
        int          c;
        logic [15:0] iq;
        baq_slot     start;
        c = sched[p].pick(cycle);
        w_valid[p] <= c >= 0;
        if (c < 0) continue;
        carriers[4 * p + c].next(iq, start);
        w_carrier[p]    <= 2'(c);
        w_iq[p]         <= iq;
        w_slot_start[p] <= start != null;
        w_terminal[p]   <= start != null ? 8'(start.terminal) : 8'h0;
        w_waveform[p]   <= start != null ? 4'(start.waveform) : 4'h0;
      end
    end
  end

  // inputs change 1 ns after an edge, so that a resumed task never races the DUT's flops
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    #1.0;
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hsize  <= 3'd2;
    @(posedge hclk);
    #1.0;
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwdata <= data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) fail($sformatf("write to %h ended with ERROR", address));
  endtask

  // capture cycles of the next samples of one carrier, from a copy of the port schedule
  function automatic void predict(int p, int c, longint first, int count, ref longint arrival[64]);
    baq_port_sched copy;
    longint        next_index;
    longint        at;
    copy = sched[p].copy();
    next_index = carriers[4 * p + c].count;
    at = cycle;
    while (next_index < first + count) begin
      int k;
      at++;
      k = copy.pick(at);
      if (k == c) begin
        if (next_index >= first) arrival[next_index - first] = at + 1;
        next_index++;
      end
    end
  endfunction

  // one burst on every carrier, each carrier of a partition ending in another grant phase
  task automatic round(int waveform, int terminal_base);
    longint base;
    base = carriers[0].count + 40;
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        baq_waveform wave;
        baq_slot     s;
        logic [31:0] words[16];
        longint      s0;
        longint      arrival[64];
        int          tau;
        int          g;
        g = 4 * p + c;
        for (int i = 0; i < 16; i++) begin
          words[i] = wave_file[16 * waveform + i];
        end
        wave = new(words);
        s0 = base + 200 * c;
        if (carriers[g].next_free() > s0) s0 = carriers[g].next_free();
        predict(p, c, s0 + 2 * wave.length - 1, 64, arrival);
        tau = 0;
        while (tau < 63 && arrival[tau] % 4 != c) tau++;
        s = new(g, terminal_base + g, waveform, wave, tau, real'(c - 2) / 64.0, 88.0, 2, 1);
        carriers[g].add(s, s0);
        last_sample[g].push_back(s.s0 + tau + 2 * wave.length - 1);
      end
    end
    while (carriers[0].busy() || carriers[15].busy() || carriers[3].busy() || carriers[12].busy()) @(posedge clk);
    repeat (8000) @(posedge clk);
  endtask

  initial begin
    started = 0;
    cycle = 0;
    errors = 0;

    // job budget of the lane count in use
    lanes = dut.u_part0.LANES;
    case (lanes)
      4:       correlator_limit = 1150;
      8:       correlator_limit = 600;
      default: begin
        correlator_limit = 0;
        fail($sformatf("no job budget is stated for LANES = %0d", lanes));
      end
    endcase
    rst_n = 1'b0;
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    haddr = '0;
    hwdata = '0;
    for (int p = 0; p < 4; p++) begin
      sched[p] = new(p);
      w_valid[p] = 1'b0;
      w_slot_start[p] = 1'b0;
      w_iq[p] = '0;
      w_carrier[p] = '0;
      w_terminal[p] = '0;
      w_waveform[p] = '0;
      correlator_worst[p] = 0;
      for (int k = 0; k < 4; k++) begin
        latency_count[p][k] = 0;
        register_phase[p][k] = 0;
      end
    end
    for (int g = 0; g < CARRIERS; g++) begin
      carriers[g] = new(g, 32'h51ed_270b * (g + 3));
      port_count[g] = 0;
    end
    $readmemh("tests/cases/baq_waveforms.hex", wave_file);
    started = 1;
    #200.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (400) @(posedge hclk);

    // waveforms 0 and 3, the second with one pilot block
    foreach (wave_file[i]) begin
      if (i < 64 && i % 16 < 6 && i % 16 != 0) ahb_write(ADDR_WAVE + 12'(4 * i), wave_file[i]);
    end
    ahb_write(ADDR_WAVE, wave_file[0]);
    ahb_write(ADDR_WAVE + 12'(64 * 3), wave_file[48]);
    repeat (200) @(posedge hclk);

    round(0, 0);
    round(3, 16);

    for (int g = 0; g < CARRIERS; g++) begin
      if (last_sample[g].size() > 0 || end_phase[g].size() > 0 || phase_cycle[g].size() > 0) begin
        fail($sformatf("carrier %0d: burst without a descriptor", g));
      end
    end

    // latency by instance and grant phase of the burst's end
    $display("LATENCY instance   phase 0  phase 1  phase 2  phase 3   phase at the last pilot");
    for (int p = 0; p < 4; p++) begin
      string line;
      string registered;
      line = $sformatf("LATENCY u_part%0d ", p);
      registered = "";
      for (int k = 0; k < 4; k++) begin
        if (latency_count[p][k] == 0) begin
          line = {line, "        -"};
          fail($sformatf("u_part%0d had no burst ending in grant phase %0d", p, k));
        end else if (latency_low[p][k] == latency_high[p][k]) begin
          line = {line, $sformatf("%9s", $sformatf("%0d (%0d)", latency_high[p][k], latency_count[p][k]))};
        end else begin
          line = {line, $sformatf("%9s", $sformatf("%0d-%0d (%0d)", latency_low[p][k], latency_high[p][k], latency_count[p][k]))};
        end
        if (latency_count[p][k] > 0 && (latency_low[p][k] != LATENCY || latency_high[p][k] != LATENCY)) begin
          fail($sformatf("u_part%0d, grant phase %0d: latency %0d to %0d cycles, %0d expected", p, k, latency_low[p][k], latency_high[p][k], LATENCY));
        end
        if (register_phase[p][k]) registered = {registered, $sformatf(" %0d", k)};
      end
      $display("%s  %s", line, registered);
    end

    for (int p = 0; p < 4; p++) begin
      $display("CORRELATOR u_part%0d worst %0d cycles, limit %0d at %0d lanes", p, correlator_worst[p], correlator_limit, lanes);
      if (correlator_worst[p] == 0) fail($sformatf("u_part%0d: no correlator job measured", p));
      if (correlator_worst[p] > correlator_limit) fail($sformatf("u_part%0d: correlator took %0d cycles", p, correlator_worst[p]));
    end
    if (errors == 0) begin
      $display("PROBE PASS");
      $finish;
    end else begin
      $fatal(1, "PROBE FAIL");
    end
  end

endmodule
