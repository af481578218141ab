`timescale 1ns / 1ps

module baq_tb;
  import baq_model_pkg::*;

  localparam real HCLK_HALF      = 10.0;
  localparam real RESET_MIN_NS   = 160.0;
  localparam int  AHB_WAIT_LIMIT = 400;
  localparam int  THRESHOLD_LOW  = 32;
  localparam real AMPLITUDE      = 88.0;

  // These amplitudes decide clear of the model's margin within 0.4 bin of a searched bin. A weak burst passes
  // THRESHOLD_LOW and fails the default, and a locked-out burst 12 bins from its seed stays below the default.
  localparam real AMPLITUDE_WEAK  = 8.0;
  localparam real AMPLITUDE_BELOW = 9.0;
  localparam real AMPLITUDE_ABOVE = 20.0;
  localparam real AMPLITUDE_LOCK  = 20.0;
  localparam int  DENSE_SAMPLES  = 56;
  localparam int  THRESHOLD_PROBE = 2048;

  // cycles from an hclk edge to the release of the samples that complete the missed slots and the windows of the
  // load round, so that four seeds enter the terminal queue just ahead of four updates
  localparam int  UPDATE_RELEASE  = 20;
  localparam int  SEED_RELEASE    = 4;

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
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [9:0]  scan_in;
  wire  [9:0]  scan_out;

  // the only slave on the bus
  assign hready = hreadyout;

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
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  baq_model      model;
  baq_carrier    carriers [CARRIERS];
  baq_port_sched sched    [4];
  baq_random     rng;
  logic [31:0]   wave_file [256];
  string         test_name;
  longint        cycle;
  real           watchdog_ns;
  bit            started;
  bit            rst_high_before;
  int            ahb_max_wait;
  realtime       ahb_end_time;
  realtime       main_reset_time;
  realtime       main_release_time;
  bit            workload_figures;
  real           home       [TERMINALS];
  bit            home_drawn [TERMINALS];

  // west port overrides: a slot start in a chosen cycle, and runs of one carrier a cycle
  baq_slot       force_slot    [4];
  longint        force_cycle   [4];
  int            force_offset  [4];
  longint        dense_trigger [CARRIERS];
  int            dense_phase   [CARRIERS];
  bit            dense_armed   [CARRIERS];
  int            dense_left    [4];
  longint        hold_index    [CARRIERS];
  longint        hold_until    [CARRIERS];

  // fabric port monitor
  int            fabric_edges;
  bit            data_phase;
  logic [11:0]   phase_address;
  bit            phase_write;
  bit            phase_ignored;
  bit            phase_reset;
  logic [31:0]   memory_word   [2];
  bit            memory_known  [2];

  // outputs between transfers
  logic [15:0]   held_iq       [4];
  logic [1:0]    held_carrier  [4];
  logic [63:0]   held_desc;

  // driven in one cycle, taken at the next edge
  int            drive_carrier [4];
  longint        drive_index   [4];
  logic [15:0]   drive_iq      [4];
  baq_slot       drive_start   [4];

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks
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
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  initial begin
    #0.5;
    #(watchdog_ns);
    $display("[%0d] ERROR watchdog after %0.0f ns", cycle, watchdog_ns);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // a release within a nanosecond of an edge may miss it
  always @(posedge rst_n) main_release_time = $realtime;

  // west samples, east checks
  always @(posedge clk) begin
    if (started) begin
      cycle = cycle + 1;
      model.now = cycle;

      if (rst_n && !rst_high_before) begin
        model.main_reset_release(cycle, $realtime - main_release_time < 1.0);
        for (int p = 0; p < 4; p++) begin
          if (force_offset[p] > 0) begin
            force_cycle[p] = cycle + force_offset[p] - 1;
            force_offset[p] = -1;
          end
        end
      end
      rst_high_before = rst_n;

      for (int p = 0; p < 4; p++) begin
        if (drive_carrier[p] >= 0) begin
          model.capture(4 * p + drive_carrier[p], drive_index[p], drive_iq[p], drive_start[p], cycle, rst_n);
        end
      end

      check_outputs();
      drive_inputs();
    end
  end

  // From a random start the reset is low without an edge, so the flops clear only at the first clock edge.
  task automatic check_outputs();
    if (cycle == 1) return;
    if (!rst_n) begin
      if (desc_valid !== 1'b0) fail("desc_valid during the main reset");
      for (int p = 0; p < 4; p++) begin
        if (e_valid[p] !== 1'b0) fail($sformatf("e%0d_valid during the main reset", p));
        held_iq[p] = '0;
        held_carrier[p] = '0;
      end
      held_desc = '0;
      check_held();
      return;
    end
    if ($isunknown(desc_valid)) fail("desc_valid unknown");
    for (int p = 0; p < 4; p++) begin
      if ($isunknown({e_valid[p], e_first[p], e_last[p]})) fail($sformatf("stream %0d control unknown", p));
    end
    if (desc_valid === 1'b1) begin
      model.descriptor(cycle, desc_data);
      held_desc = desc_data;
    end
    for (int p = 0; p < 4; p++) begin
      if (e_valid[p] === 1'b1) begin
        model.stream_sample(4 * p + e_carrier[p], e_iq[p], e_first[p], e_last[p], cycle);
        held_iq[p] = e_iq[p];
        held_carrier[p] = e_carrier[p];
      end
    end
    check_held();
    model.end_cycle(cycle);
  endtask

  // between transfers the data outputs keep the last one, or 0 since the main reset
  function automatic void check_held();
    if (desc_valid !== 1'b1 && desc_data !== held_desc) begin
      fail($sformatf("desc_data %h between descriptors, expected %h", desc_data, held_desc));
    end
    for (int p = 0; p < 4; p++) begin
      if (e_valid[p] !== 1'b1 && {e_iq[p], e_carrier[p]} !== {held_iq[p], held_carrier[p]}) begin
        fail($sformatf("e%0d_iq %h carrier %0d between samples, expected %h carrier %0d", p, e_iq[p], e_carrier[p],
                       held_iq[p], held_carrier[p]));
      end
      if (e_valid[p] !== 1'b1 && (e_first[p] !== 1'b0 || e_last[p] !== 1'b0)) begin
        fail($sformatf("e%0d_first or e%0d_last high between samples", p, p));
      end
    end
  endfunction

  task automatic drive_inputs();
    for (int p = 0; p < 4; p++) begin
      int          c;
      int          g;
      logic [15:0] iq;
      baq_slot     start;

      for (int k = 0; k < 4; k++) begin
        g = 4 * p + k;
        if (dense_trigger[g] >= 0 && carriers[g].count >= dense_trigger[g]) begin
          dense_armed[g] = 1;
          dense_trigger[g] = -1;
      hold_index[g] = -1;
        end
        if (dense_armed[g] && dense_left[p] == 0 && cycle % 4 == dense_phase[g]) begin
          dense_armed[g] = 0;
          dense_left[p] = DENSE_SAMPLES;
          sched[p].dense[k] = 1;
        end
      end

      if (force_slot[p] != null && cycle == force_cycle[p]) begin
        c = force_slot[p].carrier % 4;
        carriers[force_slot[p].carrier].place(force_slot[p]);
        force_slot[p] = null;
      end else begin
        for (int k = 0; k < 4; k++) begin
          g = 4 * p + k;
          if (hold_index[g] >= 0 && carriers[g].count >= hold_index[g] && cycle >= hold_until[g]) hold_index[g] = -1;
          sched[p].active[k] = hold_index[g] < 0 || carriers[g].count < hold_index[g];
        end
        c = sched[p].pick(cycle);
      end
      drive_carrier[p] = c;

      // idle cycles carry junk that must be ignored
      if (c < 0) begin
        w_valid[p]      <= 1'b0;
        w_slot_start[p] <= 1'(rng.next());
        w_iq[p]         <= 16'(rng.next());
        w_carrier[p]    <= 2'(rng.next());
        w_terminal[p]   <= 8'(rng.next());
        w_waveform[p]   <= 4'(rng.next());
        continue;
      end

      g = 4 * p + c;
      drive_index[p] = carriers[g].count;
      carriers[g].next(iq, start);
      drive_iq[p] = iq;
      drive_start[p] = start;
      w_valid[p]      <= 1'b1;
      w_carrier[p]    <= 2'(c);
      w_iq[p]         <= iq;
      w_slot_start[p] <= start != null;
      w_terminal[p]   <= start != null ? 8'(start.terminal) : 8'(rng.next());
      w_waveform[p]   <= start != null ? 4'(start.waveform) : 4'(rng.next());
      if (sched[p].dense[c]) begin
        dense_left[p]--;
        if (dense_left[p] == 0) sched[p].dense[c] = 0;
      end
    end
  endtask

  // every first sample comes with its own descriptor, and every detected descriptor with its first sample
  for (genvar p = 0; p < 4; p++) begin : g_first
    assert property (@(posedge clk) disable iff (!rst_n || !started)
        e_valid[p] && e_first[p] |-> desc_valid && desc_data[51] && desc_data[63:62] == 2'(p) &&
                                     desc_data[61:60] == e_carrier[p])
      else fail($sformatf("e%0d_first without its descriptor in the same cycle", p));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !started)
      desc_valid && desc_data[51] |->
        (desc_data[63:62] == 2'd0 && e_valid[0] && e_first[0] && e_carrier[0] == desc_data[61:60]) ||
        (desc_data[63:62] == 2'd1 && e_valid[1] && e_first[1] && e_carrier[1] == desc_data[61:60]) ||
        (desc_data[63:62] == 2'd2 && e_valid[2] && e_first[2] && e_carrier[2] == desc_data[61:60]) ||
        (desc_data[63:62] == 2'd3 && e_valid[3] && e_first[3] && e_carrier[3] == desc_data[61:60]))
    else fail("detected descriptor without the first sample of its stream");

  // no transfer is taken while the fabric reset is asserted
  always @(posedge hclk) begin
    if (started && $realtime > 2.0 * HCLK_HALF && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail("hreadyout low or ERROR during the fabric reset");
    end
    if (started && hresetn && $isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
    if (started && $realtime > 2.0 * HCLK_HALF) watch_hrdata();
  end

  // Read data in every hclk cycle. A memory (0 for the waveform table, 1 for the terminal state) answers a write
  // with the word of its latest read, which becomes unknown when a read of it ends without data.
  function automatic int memory_of(logic [11:0] address);
    return address >= ADDR_TERM ? 1 : address >= ADDR_WAVE ? 0 : -1;
  endfunction

  function automatic void watch_hrdata();
    int          memory;
    logic [31:0] expected;
    bit          known;
    // an access that the main reset meets may answer with the word from before it
    if (!rst_n) begin
      memory_word = '{2{32'h0}};
      memory_known = '{2{1'b1}};
      if (data_phase) phase_reset = 1;
    end
    if (!hresetn) begin
      if (data_phase && memory_of(phase_address) >= 0 && !phase_write) memory_known[memory_of(phase_address)] = 0;
      data_phase = 0;
      fabric_edges = 0;
      if (hrdata !== '0) fail($sformatf("hrdata %h during the fabric reset", hrdata));
      return;
    end
    fabric_edges++;

    known = 1;
    expected = '0;
    if (data_phase && hreadyout === 1'b1) begin
      memory = memory_of(phase_address);
      if (phase_ignored || hresp !== 1'b0) begin
        if (memory >= 0 && !phase_write && !phase_ignored) memory_known[memory] = 0;
      end else if (!phase_write) begin
        known = 0;
        if (memory >= 0) begin
          memory_word[memory] = hrdata;
          memory_known[memory] = !phase_reset;
        end
      end else if (phase_reset) begin
        known = 0;
      end else if (memory >= 0) begin
        expected = memory_word[memory];
        known = memory_known[memory];
      end
      data_phase = 0;
    end
    if (known && hrdata !== expected) begin
      fail($sformatf("hrdata %h, expected %h%s", hrdata, expected,
                     data_phase ? $sformatf(" in a wait state at %h", phase_address) : ""));
    end

    if (hsel === 1'b1 && hready === 1'b1 && htrans[1] === 1'b1) begin
      data_phase = 1;
      phase_address = haddr;
      phase_write = hwrite;
      phase_ignored = fabric_edges <= 2;
      phase_reset = !rst_n;
    end
  endfunction

  // AHB-Lite master
  task automatic ahb_idle();
    hsel   <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hsize  <= 3'd2;
    haddr  <= '0;
  endtask

  // Inputs change 1 ns after an edge. A nonblocking write made right at the edge by a resumed task
  // reaches the DUT's flops at that same edge in Verilator.
  // response: 0 OKAY, 1 ERROR, 2 ended by the fabric reset, 3 no response
  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata, input logic [2:0] size,
                     output logic [31:0] rdata, output int response, output int waits);
    bit error_first;
    rdata = 'x;
    waits = 0;
    #1.0;
    hsel   <= 1'b1;
    haddr  <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize  <= size;
    @(posedge hclk or negedge hresetn);
    if (!hresetn) begin
      ahb_idle();
      response = 2;
      return;
    end
    #1.0;
    ahb_idle();
    hwdata <= wdata;
    error_first = 0;
    forever begin
      @(posedge hclk or negedge hresetn);
      if (!hresetn) begin
        response = 2;
        return;
      end
      if (hreadyout === 1'b1) begin
        ahb_end_time = $realtime;
        response = hresp === 1'b1 ? 1 : 0;
        rdata = hrdata;
        if (response == 1 && !error_first) fail($sformatf("ERROR at %h without its first cycle", address));
        break;
      end
      if (hresp === 1'b1) error_first = 1;
      else if (error_first) fail($sformatf("ERROR at %h withdrawn", address));
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail($sformatf("transfer at %h never ends", address));
        response = 3;
        return;
      end
    end
    if (waits > ahb_max_wait) ahb_max_wait = waits;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    int          response;
    int          waits;
    ahb(1, address, data, 3'd2, rdata, response, waits);
    if (response != 0) begin
      fail($sformatf("write %h to %h ended with response %0d", data, address, response));
      return;
    end
    model.register_write(address, data, cycle);
    if (address >= ADDR_WAVE && address < ADDR_TERM) model.wave_write((address - ADDR_WAVE) / 4, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int response;
    int waits;
    ahb(0, address, '0, 3'd2, data, response, waits);
    if (response != 0) fail($sformatf("read of %h ended with response %0d", address, response));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under %h", address, data, expected, mask));
    end
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
    logic [31:0] rdata;
    int          response;
    int          waits;
    ahb(write, address, data, size, rdata, response, waits);
    if (response != 1) fail($sformatf("%s of %h size %0d ended with response %0d, expected ERROR",
                                      write ? "write" : "read", address, size, response));
  endtask

  task automatic wait_status(logic [31:0] bits, int limit_hclk = 2000);
    logic [31:0] data;
    int          tries;
    tries = 0;
    forever begin
      reg_read(ADDR_STATUS, data);
      if ((data & bits) == bits && !data[0]) break;
      repeat (4) @(posedge hclk);
      tries += 8;
      if (tries > limit_hclk) begin
        fail($sformatf("STATUS stays %h, waiting for %h", data, bits));
        return;
      end
    end
    if (bits[1]) model.cfg_settled(cycle);
  endtask

  task automatic wave_load(int w, int words = 6);
    for (int i = 1; i < words; i++) begin
      reg_write(ADDR_WAVE + 12'(4 * (16 * w + i)), wave_file[16 * w + i]);
    end
    reg_write(ADDR_WAVE + 12'(64 * w), wave_file[16 * w]);
  endtask

  task automatic term_write(int t, term_state_t s);
    logic [47:0] word;
    word = term_pack(s);
    reg_write(ADDR_TERM + 12'(8 * t), word[31:0]);
    reg_write(ADDR_TERM + 12'(8 * t + 4), {16'h0, word[47:32]});
    model.term_write(t, s, cycle);
  endtask

  task automatic term_check(int t);
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] expected;
    if (!model.term_known(t)) return;
    reg_read(ADDR_TERM + 12'(8 * t), low);
    reg_read(ADDR_TERM + 12'(8 * t + 4), high);
    expected = term_pack(model.term_latest(t));
    if ({high[15:0], low} !== expected) begin
      fail($sformatf("terminal %0d word %h, expected %h", t, {high[15:0], low}, expected));
    end
  endtask

  task automatic counters_check();
    reg_expect(ADDR_SLOTS, 32'(model.count_slots));
    reg_expect(ADDR_DETECTS, 32'(model.count_detects));
    reg_expect(ADDR_MISSES, 32'(model.count_misses));
    reg_expect(ADDR_WAVE_ERRORS, 32'(model.count_wave_errors));
    reg_expect(ADDR_DROPPED, 32'(model.count_dropped));
    overruns_read();
    model.overrun_settle();
  endtask

  // the counter is sampled somewhere between the address phase and the end of the read
  task automatic overruns_read();
    logic [31:0] data;
    longint      start;
    start = cycle;
    reg_read(ADDR_OVERRUNS, data);
    model.overrun_poll(start, cycle, data);
  endtask

  // slots
  function automatic baq_waveform table_wave(int w);
    logic [31:0] words[16];
    baq_waveform result;
    for (int i = 0; i < 16; i++) begin
      words[i] = $isunknown(model.wave_words[16 * w + i]) ? wave_file[16 * w + i] : model.wave_words[16 * w + i];
    end
    result = new(words);
    return result;
  endfunction

  function automatic baq_slot make_slot(int g, int terminal, int w, int tau, real offset_bins, bit burst = 1,
                                        real amplitude = AMPLITUDE);
    baq_slot     s;
    baq_waveform wave;
    wave = table_wave(w);
    s = new(g, terminal, w, wave, tau, offset_bins / 64.0, amplitude, carriers[g].noise, burst);
    return s;
  endfunction

  function automatic longint sample_now();
    longint latest;
    latest = 0;
    foreach (carriers[g]) begin
      if (carriers[g].count > latest) latest = carriers[g].count;
    end
    return latest;
  endfunction

  function automatic bit plans_busy();
    foreach (carriers[g]) begin
      if (carriers[g].busy()) return 1;
    end
    return 0;
  endfunction

  function automatic real random_bins(real limit);
    return (2.0 * rng.uniform() - 1.0) * limit;
  endfunction

  // one frequency for every burst of a terminal, drawn at its first burst
  function automatic real home_bins(int terminal);
    if (!home_drawn[terminal]) begin
      home[terminal] = random_bins(3.0);
      home_drawn[terminal] = 1;
    end
    return home[terminal];
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(longint limit);
    longint deadline;
    int     quiet;
    deadline = cycle + limit;
    quiet = 0;
    while (quiet < 16) begin
      @(posedge clk);
      if (model.idle() && !plans_busy()) quiet++;
      else quiet = 0;
      if (cycle > deadline) begin
        fail("traffic did not drain");
        return;
      end
    end
  endtask

  task automatic wait_started(baq_slot s);
    while (s.status == 0) @(posedge clk);
  endtask

  // resets
  task automatic main_reset_assert();
    main_reset_time = $realtime;
    rst_n = 1'b0;
    model.main_reset_assert(cycle);
  endtask

  task automatic fabric_reset_assert();
    hresetn = 1'b0;
    model.fabric_reset_assert(cycle);
    ahb_idle();
  endtask

  // The slave ignores transfers at the first two hclk edges after the release, so a master leaves them idle.
  task automatic fabric_reset_release(bit idle = 1);
    hresetn = 1'b1;
    model.fabric_reset_release(cycle);
    if (idle) repeat (2) @(posedge hclk);
  endtask

  // asserted and released 5 ns after an hclk edge
  task automatic fabric_reset_pulse();
    @(posedge hclk);
    #5.0;
    fabric_reset_assert();
    #(RESET_MIN_NS);
    fabric_reset_release(0);
  endtask

  task automatic recover();
    wait_status(32'h6);
  endtask

  task automatic bring_up(real length_ns);
    #(length_ns);
    rst_n = 1'b1;
    fabric_reset_release();
    reg_expect(ADDR_ID, ID_VALUE);
    recover();
    reg_expect(ADDR_ID, ID_VALUE);
  endtask

  function automatic void expect_figure_zero(string name, longint value);
    $display("FIGURE %s %0d", name, value);
    if (value != 0) fail($sformatf("%s is %0d", name, value));
  endfunction

  // runs

  task automatic run_workload();
    int     pattern[5];
    int     taus[5];
    longint base;
    longint first_cycle;
    pattern = '{1, 0, 0, 1, 0};
    bring_up(200.0);
    wave_load(0);
    wave_load(1);

    // longest to shortest on every carrier at once, with the tightest timing offsets
    base = sample_now() + 40;
    first_cycle = cycle;
    // every partition gets seeds of 1 to 3 bins on both sides once its terminals are valid
    for (int g = 0; g < CARRIERS; g++) begin
      real offset_bins;
      real magnitudes[3];
      magnitudes = '{0.9, 1.8, 2.7};
      offset_bins = (g % 2 == 0 ? 1.0 : -1.0) * magnitudes[(g + g / 4) % 3] + random_bins(0.2);
      taus = '{63, 0, rng.range(0, 63), 63, 0};
      for (int k = 0; k < 5; k++) begin
        carriers[g].add(make_slot(g, 32 + g, pattern[k], taus[k], offset_bins), base);
      end
    end
    wait_idle(80000);
    counters_check();
    for (int g = 0; g < CARRIERS; g++) begin
      term_check(32 + g);
    end
    for (int p = 0; p < 4; p++) begin
      bit positive;
      bit negative;
      positive = 0;
      negative = 0;
      foreach (model.exact_seeds[p][i]) begin
        if (model.exact_seeds[p][i] > 0) positive = 1;
        if (model.exact_seeds[p][i] < 0) negative = 1;
      end
      if (!positive || !negative) fail($sformatf("bench: u_part%0d decided no slot exactly at a nonzero seed of each sign", p));
    end
    $display("FIGURE cycles %0d", cycle - first_cycle);
    workload_figures = 1;
  endtask

  task automatic run_reset_main();
    logic [31:0] data;
    int          response;
    int          waits;
    longint      deadline;
    baq_slot     weak_slot[CARRIERS];
    bring_up(200.0);
    wave_load(0);
    wave_load(2);
    reg_write(ADDR_THRESHOLD, THRESHOLD_LOW);
    for (int g = 0; g < CARRIERS; g++) begin
      if (g % 4 == 3) continue;
      carriers[g].add(make_slot(g, 64 + g, 0, rng.range(0, 63), random_bins(3.0)), sample_now() + 20);
    end

    // the main reset alone, while bursts stream
    deadline = cycle + 20000;
    while (model.samples_streamed < 300 && cycle < deadline) @(posedge clk);
    if (model.samples_streamed < 300) fail("no stream before the main reset");
    #1.7;
    main_reset_assert();
    force_slot[2] = make_slot(11, 90, 0, 5, 0.0);
    force_cycle[2] = cycle + 12;

    // the register file answers, the clk-domain resources end with ERROR
    repeat (3) @(posedge hclk);
    reg_expect(ADDR_STATUS, 32'h1, 32'h7);
    expect_error(1, ADDR_WAVE + 12'(4 * 6), 32'h1234_5678, 3'd2);
    expect_error(0, ADDR_WAVE + 12'(4 * 1), '0, 3'd2);
    expect_error(0, ADDR_SLOTS, '0, 3'd2);
    expect_error(1, ADDR_TERM + 12'(8 * 5), 32'h5555_aaaa, 3'd2);
    expect_error(0, ADDR_TERM + 12'(8 * 5 + 4), '0, 3'd2);
    reg_expect(ADDR_THRESHOLD, THRESHOLD_LOW);

    // slot starts at the fourth edge after the release are discarded, at the fifth they are dropped
    force_slot[0] = make_slot(3, 91, 0, 5, 0.0);
    force_offset[0] = 3;
    force_slot[1] = make_slot(7, 92, 0, 5, 0.0);
    force_offset[1] = 4;
    @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;

    // a clk-domain access in the first cycle: ERROR, or the word that the table kept
    ahb(0, ADDR_WAVE + 12'(4 * 1), '0, 3'd2, data, response, waits);
    $display("[%0d] access after the main reset: response %0d data %h", cycle, response, data);
    if (response == 0 && data !== wave_file[1]) fail($sformatf("WAVE[1] read %h after the reset", data));
    if (response > 1) fail("access after the main reset did not end");
    recover();
    reg_expect(ADDR_THRESHOLD, THRESHOLD_LOW);
    reg_expect(ADDR_STATUS, 32'h6, 32'h7);
    reg_expect(ADDR_DROPPED, 32'h1);

    // the reset cleared the waveform flags but kept the table
    term_write(95, '{valid: 1, misses: 1, freq: 2 * 4096, timing: 640, quality: 3, count: 9});
    carriers[8].add(make_slot(8, 95, 0, 12, 1.0), sample_now() + 20);
    carriers[13].add(make_slot(13, 96, 2, 40, -1.0), sample_now() + 20);
    wait_idle(20000);
    term_check(95);
    term_check(96);
    reg_write(ADDR_WAVE, wave_file[0]);
    reg_write(ADDR_WAVE + 12'(64 * 2), wave_file[32]);

    // weak bursts pass the kept threshold and would fail the default one
    for (int g = 0; g < CARRIERS; g++) begin
      weak_slot[g] = make_slot(g, 64 + g, g % 2 == 0 ? 0 : 2, rng.range(0, 63), random_bins(0.4), 1, AMPLITUDE_WEAK);
      carriers[g].add(weak_slot[g], sample_now() + 20);
    end
    wait_idle(20000);
    foreach (weak_slot[g]) begin
      if (!weak_slot[g].detect) fail($sformatf("weak burst of carrier %0d missed at the kept threshold", g));
    end
    counters_check();
    for (int g = 0; g < CARRIERS; g++) begin
      term_check(64 + g);
    end
  endtask

  task automatic run_reset_fabric();
    longint latest_start;
    baq_slot in_flight[$];
    bring_up(200.0);
    wave_load(0);
    wave_load(1);
    reg_write(ADDR_THRESHOLD, THRESHOLD_NEVER);
    reg_write(ADDR_AVERAGING, 32'h21);
    for (int g = 0; g < CARRIERS; g++) begin
      baq_slot s;
      if (g % 4 == 3) continue;
      s = make_slot(g, 100 + g, 1, rng.range(0, 63), random_bins(3.0));
      carriers[g].add(s, sample_now() + 20);
      in_flight.push_back(s);
    end

    // the fabric reset alone, after the decisions and before the bursts end
    latest_start = 0;
    foreach (in_flight[i]) begin
      wait_started(in_flight[i]);
      if (in_flight[i].start_cycle > latest_start) latest_start = in_flight[i].start_cycle;
    end
    while (cycle < latest_start + 7000) @(posedge clk);
    #1.1;
    fabric_reset_assert();
    force_slot[0] = make_slot(3, 110, 0, 5, 0.0);
    force_cycle[0] = cycle + 12;
    force_slot[1] = make_slot(7, 111, 0, 5, 0.0);
    force_cycle[1] = cycle + 16;

    // a write held on the bus during the reset is not taken
    hsel   <= 1'b1;
    haddr  <= ADDR_THRESHOLD;
    htrans <= 2'b10;
    hwrite <= 1'b1;
    hwdata <= 32'h0000_0003;
    repeat (10) @(posedge hclk);
    #1.0;
    ahb_idle();
    #2.0;
    fabric_reset_release(0);

    // a write at the first edge is ignored, a read at the third is served and sees the defaults
    begin
      logic [31:0] data;
      int          response;
      int          waits;
      ahb(1, ADDR_THRESHOLD, 32'h0000_0003, 3'd2, data, response, waits);
      if (response != 0) fail($sformatf("write at the first edge after the fabric reset ended with %0d", response));
    end
    reg_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    reg_expect(ADDR_AVERAGING, AVERAGING_DEFAULT);
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT);
    recover();
    wait_idle(20000);
    reg_expect(ADDR_DROPPED, 32'h2);

    // the default threshold is in force: bursts a little below it are missed, a little above it detected
    in_flight.delete();
    for (int g = 0; g < CARRIERS; g++) begin
      baq_slot s;
      s = make_slot(g, 100 + g, 0, rng.range(0, 63), random_bins(0.4), 1,
                    g % 2 == 0 ? AMPLITUDE_BELOW : AMPLITUDE_ABOVE);
      carriers[g].add(s, sample_now() + 20);
      in_flight.push_back(s);
    end
    wait_idle(20000);
    foreach (in_flight[g]) begin
      if (in_flight[g].detect != (g % 2)) fail($sformatf("carrier %0d detect %0d at the default threshold", g,
                                                         in_flight[g].detect));
    end
    counters_check();
    for (int g = 0; g < CARRIERS; g++) begin
      term_check(100 + g);
    end
  endtask

  task automatic pulse_resets(bit main, bit fabric, real length_ns);
    #(20.0 * rng.uniform());
    if (main) main_reset_assert();
    if (fabric) fabric_reset_assert();
    #(length_ns);
    if (main) rst_n = 1'b1;
    if (fabric) fabric_reset_release();
  endtask

  // a reset in a chosen cycle of a write that crosses to the clk domain
  task automatic reset_in_transfer(int kind, int offset, real delay_ns);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    int          response;
    int          waits;
    realtime     end_time;
    old_value = model.wave_words[200];
    new_value = rng.next();
    @(posedge hclk);
    #1.0;
    fork
      ahb(1, ADDR_WAVE + 12'(4 * 200), new_value, 3'd2, data, response, waits);
      begin
        @(posedge hclk);
        repeat (offset) @(posedge hclk);
        #(delay_ns);
        if (kind != 1) main_reset_assert();
        if (kind != 0) fabric_reset_assert();
        #(RESET_MIN_NS);
        if (kind != 1) rst_n = 1'b1;
        if (kind != 0) fabric_reset_release();
      end
    join
    end_time = ahb_end_time;
    recover();
    reg_read(ADDR_WAVE + 12'(4 * 200), data);
    $display("[%0d] reset %0d in cycle %0d of a transfer: response %0d, word %s", cycle, kind, offset, response,
             data === new_value ? "written" : data === old_value ? "kept" : "corrupted");
    if (response == 0 && data !== new_value) fail("write ended OKAY but did not take effect");

    // STATUS bit 0 rises within three hclk cycles of rst_n falling, and a transfer still pending then ends with ERROR
    if (kind == 0 && response == 0 && end_time > main_reset_time + 3.0 * 2.0 * HCLK_HALF) begin
      fail($sformatf("write ended OKAY %0.1f ns after rst_n fell", end_time - main_reset_time));
    end
    if (data !== new_value && data !== old_value) fail($sformatf("word 200 is %h after a reset", data));
    if (response == 3) fail("transfer hung across a reset");
    model.wave_words[200] = data;
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    int          response;
    int          waits;
    int          transfer;

    // both together from the start state, at the minimum length
    bring_up(RESET_MIN_NS);
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT);

    pulse_resets(1, 0, RESET_MIN_NS);
    recover();
    pulse_resets(0, 1, RESET_MIN_NS);
    recover();
    reg_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    pulse_resets(1, 1, RESET_MIN_NS);
    recover();

    // transfers at the first and second hclk edge after the fabric reset are ignored, those from the third are served,
    // and clk-domain resources answer ERROR at the third and fourth while the main-reset flag settles
    reg_write(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
    fabric_reset_pulse();
    @(posedge hclk);
    ahb(0, ADDR_ID, '0, 3'd2, data, response, waits);
    if (response != 0 || data !== 32'h0) fail($sformatf("read at the second edge gave %h, response %0d", data, response));
    fabric_reset_pulse();
    ahb(1, ADDR_WAVE + 12'(4 * 201), 32'h89ab_cdef, 3'd2, data, response, waits);
    if (response != 0) fail($sformatf("write at the first edge ended with response %0d", response));
    reg_write(ADDR_THRESHOLD, 32'h77);
    reg_expect(ADDR_THRESHOLD, 32'h77);
    fabric_reset_pulse();
    repeat (2) @(posedge hclk);
    ahb(0, ADDR_WAVE + 12'(4 * 201), '0, 3'd2, data, response, waits);
    if (response != 1) fail($sformatf("clk-domain read at the third edge gave response %0d, expected ERROR", response));
    reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
    fabric_reset_pulse();
    repeat (2) @(posedge hclk);
    reg_expect(ADDR_STATUS, 32'h1, 32'h1);
    fabric_reset_pulse();
    repeat (4) @(posedge hclk);
    reg_expect(ADDR_STATUS, 32'h0, 32'h1);
    reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);
    recover();
    reg_expect(ADDR_WAVE + 12'(4 * 201), 32'h0123_4567);

    // the held low half of a terminal word survives the fabric reset and not the main reset
    reg_write(ADDR_TERM + 12'(8 * 72), 32'hcafe_f00d);
    pulse_resets(0, 1, RESET_MIN_NS);
    recover();
    reg_write(ADDR_TERM + 12'(8 * 72 + 4), 32'h0000_8123);
    model.term_write(72, term_unpack(48'h8123_cafe_f00d), cycle);
    term_check(72);
    reg_write(ADDR_TERM + 12'(8 * 73), 32'h1234_5678);
    pulse_resets(1, 0, RESET_MIN_NS);
    recover();
    reg_write(ADDR_TERM + 12'(8 * 73 + 4), 32'h0000_0456);
    model.term_write(73, term_unpack(48'h0456_0000_0000), cycle);
    term_check(73);

    // each cycle of a transfer to the clk domain
    model.wave_words[200] = rng.next();
    ahb(1, ADDR_WAVE + 12'(4 * 200), model.wave_words[200], 3'd2, data, response, transfer);
    if (response != 0) fail("write of WAVE[200] failed");
    $display("[%0d] a write to the clk domain takes %0d wait states", cycle, transfer);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= transfer + 1; offset++) begin
        reset_in_transfer(kind, offset, 1.0 + 2.5 * real'(offset % 7));
      end
    end

    // The request crosses to the clk domain in the first hclk cycles of a transfer. The fabric reset is swept
    // across them again in 2 ns steps, because the phase of the two clocks decides which clk edge sees it.
    for (int offset = 0; offset < 4; offset++) begin
      for (int step = 0; step < 10; step++) begin
        reset_in_transfer(1, offset, 0.5 + 2.0 * real'(step));
      end
    end

    // traffic after all of it
    wave_load(0);
    wave_load(3);
    for (int g = 0; g < CARRIERS; g++) begin
      carriers[g].add(make_slot(g, 140 + g, g % 2 == 0 ? 0 : 3, rng.range(0, 63), random_bins(3.0)), sample_now() + 20);
    end
    wait_idle(20000);
    counters_check();
  endtask

  task automatic run_terminal();
    baq_slot a;
    baq_slot b;
    baq_slot b2;
    baq_slot b3;
    baq_slot offset[3];
    baq_slot lock[3];
    baq_slot midway[3];
    longint  base;
    bring_up(200.0);
    for (int w = 0; w < 8; w++) begin
      wave_load(w);
    end
    reg_write(ADDR_AVERAGING, 32'h20);
    term_write(10, '{valid: 1, misses: 0, freq: 0, timing: 2048, quality: 0, count: 3});
    term_write(30, '{valid: 1, misses: 0, freq: 12 * 4096, timing: 0, quality: 0, count: 5});

    // One terminal on four partitions: b ends before a, b3 starts where a ends, b2 after a's descriptor.
    // The update of b may come before the seed read of a, six bins away, so a is marked as a jump.
    base = sample_now() + 40;
    a  = make_slot(0, 10, 1, 20, 3.1);
    b  = make_slot(4, 10, 0, 30, -2.9);
    b3 = make_slot(12, 10, 0, 10, 6.2);
    b2 = make_slot(8, 10, 0, 40, 6.2);
    a.jump = 1;
    carriers[0].add(a, base);
    carriers[4].add(b, base + 100);
    carriers[12].add(b3, base + 20 + 1550);
    carriers[8].add(b2, base + 20 + 1550 + 300);

    // a terminal at +3 bins, then beyond the first search
    offset[0] = make_slot(1, 20, 0, 17, 3.1);
    offset[1] = make_slot(1, 20, 0, 45, 3.1);
    offset[2] = make_slot(1, 20, 0, 5, 6.2);
    // a terminal whose seed is 12 bins off
    lock[0] = make_slot(5, 30, 0, 33, 0.2, 1, AMPLITUDE_LOCK);
    lock[1] = make_slot(5, 30, 0, 8, 0.2, 1, AMPLITUDE_LOCK);
    lock[2] = make_slot(5, 30, 0, 51, 0.2, 1, AMPLITUDE_LOCK);
    lock[0].jump = 1;
    lock[1].jump = 1;
    for (int k = 0; k < 3; k++) begin
      carriers[1].add(offset[k], carriers[1].next_free() + 300);
      carriers[5].add(lock[k], carriers[5].next_free() + 300);
    end

    // frequencies midway between two bins, held to the true frequency by the model
    midway[0] = make_slot(9, 40, 1, 25, 1.5);
    midway[1] = make_slot(9, 40, 0, 60, 1.5);
    midway[2] = make_slot(9, 40, 2, 3, 2.5);
    carriers[9].add(midway[0], base);
    carriers[9].add(midway[1], carriers[9].next_free() + 300);
    carriers[9].add(midway[2], carriers[9].next_free() + 300);

    // first bursts of new terminals
    for (int g = 0; g < CARRIERS; g++) begin
      real offset_bins;
      if (g % 4 < 2 && g != 13) continue;
      offset_bins = random_bins(3.0);
      for (int k = 0; k < 2; k++) begin
        carriers[g].add(make_slot(g, 50 + g, 2 + (g + k) % 6, rng.range(0, 63), offset_bins),
                        carriers[g].next_free() + 300);
      end
    end

    wait_idle(60000);
    if (b.seed_count != 1 || b.bin != -3) fail($sformatf("seed of b: %0d candidates, bin %0d", b.seed_count, b.bin));
    if (b3.seed_count != 1 || b3.bin != 6) fail($sformatf("seed of b3: %0d candidates, bin %0d", b3.seed_count, b3.bin));
    if (a.bin != 3 || b2.bin != 6) fail($sformatf("bins of a and b2: %0d %0d", a.bin, b2.bin));
    if (offset[0].bin != 3 || offset[1].bin != 3 || offset[1].seed_used != 3 || offset[2].bin != 6 ||
        offset[2].seed_used != 3) begin
      fail($sformatf("offset terminal bins %0d %0d %0d", offset[0].bin, offset[1].bin, offset[2].bin));
    end
    if (lock[0].detect || lock[1].detect || !lock[2].detect || lock[2].seed_used != 0) begin
      fail($sformatf("lock-out detects %0d %0d %0d", lock[0].detect, lock[1].detect, lock[2].detect));
    end
    foreach (midway[k]) begin
      if (!midway[k].detect || midway[k].bin != int'(midway[k].freq * 64.0 - 0.5) &&
          midway[k].bin != int'(midway[k].freq * 64.0 + 0.5)) begin
        fail($sformatf("midway burst %0d detect %0d bin %0d", k, midway[k].detect, midway[k].bin));
      end
    end
    $display("seed candidates: a %0d, b %0d, b2 %0d, b3 %0d", a.seed_count, b.seed_count, b2.seed_count, b3.seed_count);
    foreach (carriers[g]) begin
      term_check(50 + g);
    end
    term_check(10);
    term_check(20);
    term_check(30);
    term_check(40);
    term_check(200);
    counters_check();
  endtask

  // a run of one carrier a cycle after each burst puts a ring write in every cycle near the release
  task automatic run_ring_release();
    bring_up(200.0);
    wave_load(0);
    for (int round = 0; round < 2; round++) begin
      longint base;
      base = sample_now() + 40;
      for (int g = 0; g < CARRIERS; g++) begin
        baq_slot s;
        longint  s0;
        int      position;
        int      tau;
        s0 = base + 300 * (g % 4);
        if (carriers[g].next_free() > s0) s0 = carriers[g].next_free();
        position = (g + 2 * round) % 4;
        tau = 4 * rng.range(0, 14) + int'(((position - s0 - 1080) % 4 + 4) % 4);
        s = make_slot(g, 160 + g, 0, tau, home_bins(160 + g));
        carriers[g].add(s, s0);
        dense_trigger[g] = s0 + tau + 1080 - 8;
        dense_phase[g] = 2 * round;
      end
      wait_idle(30000);
    end
    counters_check();
  endtask

  task automatic run_waveform();
    logic [31:0] data;
    baq_slot     held;
    bring_up(200.0);

    // register defaults and error responses
    reg_expect(ADDR_CONTROL, CONTROL_DEFAULT);
    reg_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    reg_expect(ADDR_AVERAGING, AVERAGING_DEFAULT);
    reg_expect(ADDR_STATUS, 32'h6, 32'h7);
    expect_error(1, ADDR_THRESHOLD, 32'h7, 3'd0);
    expect_error(1, ADDR_THRESHOLD, 32'h7, 3'd1);
    expect_error(0, ADDR_ID, '0, 3'd1);
    reg_expect(ADDR_THRESHOLD, THRESHOLD_DEFAULT);
    expect_error(0, 12'h014, '0, 3'd2);
    expect_error(1, 12'h0fc, 32'h1, 3'd2);
    expect_error(0, 12'h118, '0, 3'd2);
    expect_error(1, 12'h200, 32'h1, 3'd2);
    expect_error(0, 12'h3fc, '0, 3'd2);
    for (int w = 0; w < 8; w++) begin
      if (w != 2) wave_load(w);
    end
    reg_write(ADDR_WAVE + 12'(64 * 2), wave_file[32]);
    for (int i = 1; i < 10; i++) begin
      reg_write(ADDR_WAVE + 12'(4 * (32 + i)), wave_file[32 + i]);
    end
    expect_error(1, ADDR_WAVE + 12'(4 * 3), 32'hffff_ffff, 3'd0);
    expect_error(0, ADDR_WAVE + 12'(4 * 3), '0, 3'd1);
    reg_expect(ADDR_WAVE + 12'(4 * 3), wave_file[3]);
    reg_expect(ADDR_WAVE, wave_file[0]);
    reg_expect(ADDR_WAVE + 12'(64 * 5), wave_file[80]);

    // read-only registers refuse writes
    expect_error(1, ADDR_ID, 32'h0, 3'd2);
    expect_error(1, ADDR_STATUS, 32'h0, 3'd2);
    for (int i = 0; i < 6; i++) begin
      expect_error(1, ADDR_SLOTS + 12'(4 * i), 32'h5, 3'd2);
    end
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h6, 32'h7);
    counters_check();

    // a low half alone is held, and the next high half of any terminal takes it
    reg_write(ADDR_TERM + 12'(8 * 70), 32'hdead_beef);
    reg_expect(ADDR_TERM + 12'(8 * 70), 32'h0);
    reg_write(ADDR_TERM + 12'(8 * 74 + 4), 32'h0000_0042);
    model.term_write(74, term_unpack({16'h0042, 32'hdead_beef}), cycle);
    term_check(74);
    term_check(70);
    term_write(70, '{valid: 0, misses: 2, freq: -5000, timing: 77, quality: 200, count: 63});
    term_check(70);
    term_write(60, '{valid: 1, misses: 0, freq: 4096, timing: 1000, quality: 10, count: 4});
    term_write(61, '{valid: 1, misses: 3, freq: -8192, timing: 64, quality: 0, count: 1});

    // headers that break the rules make their waveforms invalid
    reg_write(ADDR_WAVE + 12'(64 * 10), {wave_file[160][31:15], 5'd23, 10'd540});
    reg_write(ADDR_WAVE + 12'(64 * 11), {wave_file[176][31:15], 5'd2, 10'd776});
    reg_write(ADDR_WAVE + 12'(64 * 13), {wave_file[208][31:16], 1'b1, 5'd22, 10'd740});
    reg_write(ADDR_WAVE + 12'(64 * 14), {wave_file[224][31:15], 5'd0, 10'd600});
    reg_write(ADDR_WAVE + 12'(64 * 15), {wave_file[240][31:15], 5'd0, 10'd900});
    carriers[12].add(make_slot(12, 62, 10, 4, 0.0), sample_now() + 20);
    carriers[12].add(make_slot(12, 62, 11, 4, 0.0), 0);
    carriers[13].add(make_slot(13, 63, 13, 4, 0.0), sample_now() + 20);
    carriers[13].add(make_slot(13, 63, 14, 4, 0.0), 0);
    carriers[14].add(make_slot(14, 64, 15, 4, 0.0), sample_now() + 20);

    // waveform 12 was never written
    for (int g = 0; g < CARRIERS; g++) begin
      int w;
      if (g >= 12 && g <= 14) continue;
      w = g == 0 || g == 5 ? 12 : g % 8 == 2 ? 0 : g % 8;
      carriers[g].add(make_slot(g, g == 0 ? 60 : g == 5 ? 61 : 180 + g, w, rng.range(0, 63), home_bins(180 + g)),
                      sample_now() + 20);
    end

    // table and terminal accesses while the slots run
    repeat (200) @(posedge hclk);
    for (int i = 1; i < 16; i++) begin
      reg_write(ADDR_WAVE + 12'(4 * (16 * 9 + i)), wave_file[16 * 9 + i]);
    end
    reg_write(ADDR_WAVE + 12'(64 * 9), wave_file[16 * 9]);
    for (int i = 0; i < 16; i++) begin
      reg_expect(ADDR_WAVE + 12'(4 * (16 * 9 + i)), wave_file[16 * 9 + i]);
    end
    for (int i = 0; i < 6; i++) begin
      reg_expect(ADDR_WAVE + 12'(4 * i), wave_file[i]);
    end
    term_write(71, '{valid: 1, misses: 0, freq: 123, timing: 4000, quality: 255, count: 0});
    term_check(71);
    term_check(60);
    term_check(70);

    // the preamble of waveform 2 is replaced by the one kept in its words 6 to 9
    for (int i = 1; i < 5; i++) begin
      reg_write(ADDR_WAVE + 12'(4 * (32 + i)), wave_file[32 + 5 + i]);
    end
    wait_idle(20000);
    term_check(60);
    term_check(61);

    // A third slot start while two wait for their records is dropped, on every carrier. The single slot after
    // the first round makes the second one start in the other entry of each carrier's slot queue.
    begin
      baq_slot crowd[2][CARRIERS][3];
      for (int round = 0; round < 2; round++) begin
        for (int g = 0; g < CARRIERS; g++) begin
          longint s0;
          s0 = carriers[g].next_free() + 20;
          crowd[round][g][0] = make_slot(g, 224 + g, 0, 40, 1.0);
          crowd[round][g][1] = make_slot(g, 224 + g, 0, 0, 1.0, 0);
          crowd[round][g][2] = make_slot(g, 224 + g, 0, 0, 1.0, 0);
          carriers[g].add(crowd[round][g][0], s0);
          carriers[g].place_at(crowd[round][g][1], s0 + 12);
          carriers[g].place_at(crowd[round][g][2], s0 + 24);
          if (round == 0) begin
            carriers[g].add(make_slot(g, 224 + g, 0, rng.range(0, 63), 1.0), carriers[g].next_free() + 12);
          end
        end
        wait_idle(30000);
      end
      foreach (crowd[round, g]) begin
        if (crowd[round][g][1].status != 1 || crowd[round][g][2].status != 2 ||
            crowd[round][g][1].tau_measured != 28) begin
          fail($sformatf("crowded slots of carrier %0d, round %0d: status %0d %0d, second tau %0d", g, round,
                         crowd[round][g][1].status, crowd[round][g][2].status, crowd[round][g][1].tau_measured));
        end
      end
    end

    // slot starts while the enable is clear are dropped
    reg_write(ADDR_CONTROL, 32'h0);
    wait_cycles(2 * COPY_CYCLES);
    held = make_slot(3, 190, 0, 5, 0.0);
    carriers[3].add(held, sample_now() + 20);
    carriers[7].add(make_slot(7, 191, 0, 5, 0.0), sample_now() + 20);
    carriers[14].add(make_slot(14, 192, 0, 5, 0.0), sample_now() + 20);
    wait_cycles(20 * 6 + 100);
    wait_started(held);
    reg_write(ADDR_CONTROL, 32'h1);
    wait_idle(20000);
    wait_cycles(2 * COPY_CYCLES);

    // the new waveforms are fetched
    for (int g = 0; g < CARRIERS; g++) begin
      carriers[g].add(make_slot(g, 180 + g, g % 2 == 0 ? 9 : 2, rng.range(0, 63), home_bins(180 + g)),
                      sample_now() + 20);
    end
    wait_idle(20000);
    counters_check();
    term_check(60);
    term_check(61);
    for (int g = 0; g < CARRIERS; g++) begin
      term_check(180 + g);
    end
    $display("FIGURE ahb_max_wait %0d", ahb_max_wait);
  endtask

  // Noise-free bursts found at bin 0 leave only the CORDIC in the error of the refined frequency. Bursts of twenty
  // blocks a third of a bin away from bin 0 check the slope factor, and weak bursts of two blocks each block phase.
  task automatic run_refined();
    int waves[3];
    real amplitudes[3];
    waves = '{10, 2, 2};
    amplitudes = '{44.0, 10.0, 10.0};
    bring_up(200.0);
    wave_load(2);
    wave_load(10);
    reg_write(ADDR_THRESHOLD, THRESHOLD_LOW);
    foreach (carriers[g]) carriers[g].noise = 0;
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < CARRIERS; g++) begin
        real offset_bins;
        offset_bins = round == 0 ? (g % 2 == 0 ? 1.0 : -1.0) * (0.3 + 0.1 * rng.uniform()) : random_bins(0.4);
        carriers[g].add(make_slot(g, 240 + g, waves[round], rng.range(0, 63), offset_bins, 1, amplitudes[round]),
                        carriers[g].next_free() + 20);
      end
    end
    wait_idle(40000);
    counters_check();
    for (int g = 0; g < CARRIERS; g++) begin
      term_check(240 + g);
    end
  endtask

  // peak level E[24:9] of a noise-free slot built from the carrier's random state `start`
  function automatic int window_level(int g, baq_slot s, int b0, real amplitude, int unsigned start);
    logic [15:0] window[WINDOW];
    longint      peak;
    int          peak_tau;
    int          peak_r;
    s.amplitude = amplitude;
    carriers[g].rng.state = start;
    s.build(carriers[g].rng);
    for (int m = 0; m < WINDOW; m++) begin
      window[m] = m < s.tau ? 16'h0 : s.burst[m - s.tau];
    end
    model.acquire_window(window, b0, s.wave, peak, peak_tau, peak_r);
    return int'((peak >> 9) & 65535);
  endfunction

  // The amplitude is bisected for each random state to the step where the level reaches the threshold, and the
  // slot takes the amplitude just above or just below it. The carrier's state is left where it was, so that the
  // slot is built again with the same samples when it is planned.
  function automatic baq_slot tuned_slot(int g, int terminal, int w, int b0, bit above);
    baq_slot     s;
    int unsigned start;
    s = make_slot(g, terminal, w, rng.range(0, 63), real'(b0) + random_bins(0.3));
    start = carriers[g].rng.state;
    for (int attempt = 0; attempt < 40; attempt++) begin
      real low;
      real high;
      real chosen;
      low = 4.0;
      high = 64.0;
      for (int step = 0; step < 16; step++) begin
        real middle;
        middle = (low + high) / 2.0;
        if (window_level(g, s, b0, middle, start) >= THRESHOLD_PROBE) high = middle;
        else low = middle;
      end
      chosen = above ? high : low;
      if (window_level(g, s, b0, chosen, start) == (above ? THRESHOLD_PROBE : THRESHOLD_PROBE - 1)) begin
        carriers[g].rng.state = start;
        return s;
      end
      carriers[g].rng.state = start;
      void'(carriers[g].rng.next());
      start = carriers[g].rng.state;
    end
    fail($sformatf("bench: no slot of carrier %0d reaches the level next to the threshold", g));
    return s;
  endfunction

  // Noise-free slots whose peak level E[24:9] is the threshold or one below it, at seeds of 1 to 4 bins on both
  // sides. Each decision turns on one unit of E[9], so that an error of one LSB in the derotation or the
  // combination shows in the detect bit far more often than in the quality.
  task automatic run_threshold();
    baq_slot probe[3][CARRIERS];
    int      target[3][CARRIERS];
    int      seed[3][CARRIERS];
    bring_up(200.0);
    wave_load(0);
    wave_load(1);
    reg_write(ADDR_THRESHOLD, THRESHOLD_PROBE);
    foreach (carriers[g]) carriers[g].noise = 0;
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < CARRIERS; g++) begin
        seed[round][g] = (g % 2 == 0 ? 1 : -1) * (1 + (g / 2 + round) % 4);
        term_write(96 + 16 * round + g, '{valid: 1, misses: 0, freq: seed[round][g] * 4096, timing: 0, quality: 0,
                                          count: 1});
      end
    end
    wait_cycles(2 * COPY_CYCLES);

    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < CARRIERS; g++) begin
        target[round][g] = THRESHOLD_PROBE - (g + round) % 2;
        probe[round][g] = tuned_slot(g, 96 + 16 * round + g, round % 2, seed[round][g],
                                     target[round][g] == THRESHOLD_PROBE);
        carriers[g].add(probe[round][g], carriers[g].next_free() + 20);
      end
    end
    wait_idle(60000);

    foreach (probe[round, g]) begin
      baq_slot s;
      s = probe[round][g];
      if (s.status != 1 || !s.exact) begin
        fail($sformatf("bench: carrier %0d round %0d slot was not decided by the exact model", g, round));
      end else if (s.detect != (target[round][g] >= THRESHOLD_PROBE)) begin
        fail($sformatf("carrier %0d round %0d seed %0d level %0d: detect %0d", g, round, seed[round][g],
                       target[round][g], s.detect));
      end
    end
    counters_check();
  endtask

  // Each carrier gets a second slot 300 to 390 samples after its first, far closer than the slot spacing, so that the
  // second burst is set up while the first one streams, with the other three carriers streaming too. The ring
  // write then reaches the second burst's first word again, a lap later, before the first stream ends. OVERRUNS is
  // read all along, and the second streams carry the newer samples of the words written over.
  task automatic run_overrun();
    baq_slot first[CARRIERS];
    baq_slot second[CARRIERS];
    longint  base;
    bit      done;
    int      polls;
    bring_up(200.0);
    wave_load(0);
    wave_load(8);

    base = sample_now() + 40;
    foreach (carriers[g]) begin
      longint s0;
      first[g] = make_slot(g, 224 + g, 8, 10, home_bins(224 + g));
      carriers[g].add(first[g], base + 30 * (g % 4));
      second[g] = make_slot(g, 240 + g, 0, 10, home_bins(240 + g));
      s0 = first[g].s0 + 300 + 30 * (g % 4);
      while ((((s0 + 10 - model.ring_base[g]) >> 6) & 1) == 0) s0++;
      carriers[g].place_at(second[g], s0);
    end

    done = 0;
    polls = 0;
    fork
      begin
        wait_idle(40000);
        done = 1;
      end
      while (!done) begin
        overruns_read();
        polls++;
      end
    join
    counters_check();
    $display("overruns: %0d certain events, %0d reads of OVERRUNS checked, %0d refined frequencies left unchecked",
             model.events_certain, model.polls_checked, model.pilots_unchecked);
    foreach (second[g]) begin
      if (!second[g].detect || second[g].setup_late >= model.word_time(g, 0, model.word_of(g, 0, second[g].s0 + 10) + 512)) begin
        fail($sformatf("bench: the second burst of carrier %0d was not set up before the ring came round", g));
      end
    end
    if (model.events_certain < CARRIERS) fail("bench: fewer overruns than second bursts");
  endtask

  // In every partition carrier 1 takes the engine alone, and carriers 0 and 2 have invalid slots ready during its
  // job, carrier 0 first. The engine then takes carrier 2 before carrier 0, which the descriptors show. Carrier 1
  // has no burst, so that no pilot work holds back the records of the invalid slots.
  task automatic run_arbitration();
    baq_slot     lone[4];
    baq_slot     early[4];
    baq_slot     late[4];
    baq_slot     update[4];
    longint      base;
    longint      finish;
    longint      address_cycle;
    int          target;
    logic [47:0] word;
    term_state_t written;
    bring_up(200.0);
    wave_load(0);

    base = sample_now() + 40;
    for (int p = 0; p < 4; p++) begin
      lone[p] = make_slot(4 * p + 1, 200 + p, 0, 0, 0.0, 0);
      early[p] = make_slot(4 * p, 204 + p, 12, 5, 0.0, 0);
      late[p] = make_slot(4 * p + 2, 208 + p, 12, 5, 0.0, 0);
      carriers[4 * p + 1].add(lone[p], base);
      carriers[4 * p].add(early[p], base + 40);
      carriers[4 * p + 2].add(late[p], base + 80);
    end
    wait_idle(20000);
    for (int p = 0; p < 4; p++) begin
      if (late[p].order_next != early[p] || !early[p].order_checked) begin
        fail($sformatf("bench: the acquisition order of u_part%0d was not predicted", p));
      end
    end

    // The longest busy spell of the terminal queue: a seed from every partition and then an update from every
    // partition, one a cycle. Carrier 0 of each partition holds back the sample that completes its missed slot, and
    // carrier 1 the one that completes its window, until chosen cycles after an hclk edge. The write of TERM_HI
    // reaches the clk domain as the seeds enter the queue, and must wait for the update of its terminal, which comes
    // last in the round. The release offsets are set for these latencies, and the descriptor cycles are checked.
    finish = 0;
    foreach (carriers[g]) begin
      if (carriers[g].next_free() + 1300 > finish) finish = carriers[g].next_free() + 1300;
    end
    target = 217;
    written = '{valid: 1, misses: 0, freq: 3 * 4096, timing: 100, quality: 50, count: 7};
    term_write(target, '{valid: 1, misses: 2, freq: -4096, timing: 900, quality: 9, count: 30});
    word = term_pack(written);
    reg_write(ADDR_TERM + 12'(8 * target), word[31:0]);
    for (int p = 0; p < 4; p++) begin
      baq_slot seeded;
      longint  last;
      last = finish + ((model.ring_base[4 * p] + 3 - finish) % 4 + 4) % 4;
      update[p] = make_slot(4 * p, 216 + p, 0, 0, 0.0, 0);
      carriers[4 * p].add(update[p], last - 63 - update[p].samples());
      hold_index[4 * p] = last;
      hold_until[4 * p] = NEVER;
      last = finish + ((model.ring_base[4 * p + 1] + 3 - finish) % 4 + 4) % 4;
      seeded = make_slot(4 * p + 1, 220 + p, 0, 0, 0.0, 0);
      carriers[4 * p + 1].add(seeded, last - 189);
      hold_index[4 * p + 1] = last;
      hold_until[4 * p + 1] = NEVER;
    end
    while (carriers[0].count < finish || carriers[1].count < finish) @(posedge clk);
    repeat (20) @(posedge clk);
    @(posedge hclk);
    for (int p = 0; p < 4; p++) begin
      hold_until[4 * p] = cycle + UPDATE_RELEASE;
      hold_until[4 * p + 1] = cycle + SEED_RELEASE;
    end
    repeat (20) @(posedge hclk);
    fork
      begin
        reg_write(ADDR_TERM + 12'(8 * target + 4), {16'h0, word[47:32]});
        model.term_write(target, written, cycle);
      end
      begin
        while (!data_phase) @(posedge hclk);
        address_cycle = cycle;
      end
    join
    wait_idle(20000);
    foreach (update[p]) begin
      if (update[p].desc_cycle < address_cycle + 12 || update[p].desc_cycle > address_cycle + 16 ||
          (p != target - 216 && update[p].desc_cycle > update[target - 216].desc_cycle)) begin
        fail($sformatf("bench: update of terminal %0d at %0d, %0d cycles after the AHB address phase", 216 + p,
                       update[p].desc_cycle, update[p].desc_cycle - address_cycle));
      end
    end
    for (int p = 0; p < 4; p++) begin
      term_check(216 + p);
      term_check(220 + p);
    end
    counters_check();
  endtask

  // test selection
  initial begin
    model = new();
    rng = new(32'h5eed_0001);
    cycle = 0;
    started = 0;
    rst_high_before = 0;
    ahb_max_wait = 0;
    workload_figures = 0;
    watchdog_ns = 2.0e6;
    // The simulator clears a register only on an edge of its reset, and a
    // synchronized reset may start low from a random state. Both resets fall
    // after time 0 with test_mode high, which passes them straight through
    // every reset synchronizer, so that every register sees the edge.
    scan_en = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b1;
    hresetn = 1'b1;
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.5;
    test_mode = 1'b0;
    scan_in = '0;
    hwdata = '0;
    ahb_idle();
    for (int p = 0; p < 4; p++) begin
      sched[p] = new(p);
      force_slot[p] = null;
      force_cycle[p] = -1;
      force_offset[p] = -1;
      dense_left[p] = 0;
      drive_carrier[p] = -1;
      w_valid[p] = 1'b0;
      w_slot_start[p] = 1'b0;
      w_iq[p] = '0;
      w_carrier[p] = '0;
      w_terminal[p] = '0;
      w_waveform[p] = '0;
    end
    for (int g = 0; g < CARRIERS; g++) begin
      carriers[g] = new(g, 32'h9e37_79b9 * (g + 1));
      dense_trigger[g] = -1;
      hold_index[g] = -1;
      dense_phase[g] = 0;
      dense_armed[g] = 0;
    end
    for (int t = 0; t < TERMINALS; t++) begin
      home_drawn[t] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      held_iq[p] = '0;
      held_carrier[p] = '0;
    end
    held_desc = '0;
    fabric_edges = 0;
    data_phase = 0;
    memory_word = '{2{32'h0}};
    memory_known = '{2{1'b1}};
    $readmemh("tests/cases/baq_waveforms.hex", wave_file);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    model.main_reset_assert(0);
    model.fabric_reset_assert(0);
    started = 1;

    case (test_name)
      "workload":     begin watchdog_ns = 1.0e6; run_workload(); end
      "reset_main":   begin watchdog_ns = 6.0e5; run_reset_main(); end
      "reset_fabric": begin watchdog_ns = 6.0e5; run_reset_fabric(); end
      "reset_min":    begin watchdog_ns = 6.0e5; run_reset_min(); end
      "terminal":     begin watchdog_ns = 8.0e5; run_terminal(); end
      "ring_release": begin watchdog_ns = 6.0e5; run_ring_release(); end
      "waveform":     begin watchdog_ns = 9.0e5; run_waveform(); end
      "refined":      begin watchdog_ns = 6.0e5; run_refined(); end
      "threshold":    begin watchdog_ns = 6.0e5; run_threshold(); end
      "arbitration":  begin watchdog_ns = 6.0e5; run_arbitration(); end
      "overrun":      begin watchdog_ns = 6.0e5; run_overrun(); end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    model.close(cycle);
    if (workload_figures) begin
      expect_figure_zero("lost_samples", model.lost_samples);
      expect_figure_zero("missed_bursts", model.missed_bursts);
    end
    for (int p = 0; p < 4; p++) begin
      string seeds;
      seeds = "";
      foreach (model.exact_seeds[p][i]) seeds = {seeds, $sformatf(" %0d", model.exact_seeds[p][i])};
      $display("exact decisions of u_part%0d at seed bins%s", p, seeds);
    end
    $display("acquisition order: %0d picks placed, %0d pairs of descriptors checked", model.order_picks,
             model.order_pairs);
    $display("%s: %0d cycles, %0d bursts, %0d descriptors, %0d samples streamed, %0d errors", test_name, cycle,
             model.bursts, model.descriptors, model.samples_streamed, model.errors);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", model.errors);
    end
  end

endmodule
