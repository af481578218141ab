package baq_model_pkg;

  localparam int  CARRIERS        = 16;
  localparam int  TERMINALS       = 256;
  localparam int  HISTORY         = 16384;
  localparam int  WINDOW          = 191;
  localparam real PI              = 3.141592653589793;
  localparam real SAMPLE_CYCLES   = 5.75;

  // a register write reaches the clk domain within 2 us
  localparam int  COPY_CYCLES     = 230;

  // updates enter the seed queue a few cycles around their descriptor
  localparam int  QUEUE_SLACK     = 4;

  // a slot start counts against records given up to here before a descriptor
  localparam int  RECORD_CYCLES   = 12;

  // latest decision: four carriers of 16 groups of 72 cycles at 4 lanes, plus the combiner
  localparam int  DECISION_CYCLES = 5000;

  // derotation error per sample (table and rounding), in LSB of magnitude
  localparam real DEROTATE_ERROR  = 2.0;
  localparam real TABLE_GAIN      = 127.0 / 128.0;

  // acquisition engine, in cycles. A slot is ready a few cycles after the ring word that completes its window, or
  // after the last record of the carrier's previous slot (its descriptor less eight cycles). A job runs from the
  // pick to the decision, or to the header check for an invalid waveform, and seeds wait for the sweep.
  localparam longint NEVER          = 64'h3fff_ffff_ffff_ffff;
  localparam int  READY_EARLY       = 1;
  localparam int  READY_LATE        = 8;
  localparam int  RECORD_EARLY      = -10;
  localparam int  RECORD_LATE       = -2;
  localparam int  VALID_JOB_MIN     = 1120;
  localparam int  VALID_JOB_MAX     = 1220;
  localparam int  INVALID_JOB_MIN   = 6;
  localparam int  INVALID_JOB_MAX   = 40;
  localparam int  SWEEP_CYCLES      = 300;
  localparam int  ORDER_SETTLE      = 16;

  // Ring reads and writes against the port. A word is written in the cycle after its fourth sample is taken, and an
  // overrun counts a few cycles later. A stream word is read after the buffer has given out the word two before
  // it and before its own first sample leaves, three cycles ahead of the east port. Comparisons keep a margin.
  localparam int  RING_MARGIN       = 4;
  localparam int  POP_TO_PORT       = 3;
  localparam int  COUNT_LATE        = 20;

  // weights of E[9] (threshold) and E[17] (quality)
  localparam real ENERGY_STEP     = 512.0;
  localparam real QUALITY_STEP    = 131072.0;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CONTROL     = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD   = 12'h008;
  localparam logic [11:0] ADDR_AVERAGING   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS      = 12'h010;
  localparam logic [11:0] ADDR_SLOTS       = 12'h100;
  localparam logic [11:0] ADDR_DETECTS     = 12'h104;
  localparam logic [11:0] ADDR_MISSES      = 12'h108;
  localparam logic [11:0] ADDR_WAVE_ERRORS = 12'h10C;
  localparam logic [11:0] ADDR_DROPPED     = 12'h110;
  localparam logic [11:0] ADDR_OVERRUNS    = 12'h114;
  localparam logic [11:0] ADDR_WAVE        = 12'h400;
  localparam logic [11:0] ADDR_TERM        = 12'h800;

  localparam logic [31:0] ID_VALUE            = 32'h4241_5130;
  localparam int          CONTROL_DEFAULT     = 32'h1;
  localparam int          THRESHOLD_DEFAULT   = 32'h100;
  localparam int          THRESHOLD_NEVER     = 32'h7fff;
  localparam int          AVERAGING_DEFAULT   = 32'h42;

  typedef struct {
    bit valid;
    int misses;
    int freq;
    int timing;
    int quality;
    int count;
  } term_state_t;

  typedef struct {
    longint earliest;
    longint latest;
    bit     enable;
    int     threshold;
    int     avg_shift;
    int     miss_limit;
  } cfg_t;

  function automatic logic [47:0] term_pack(term_state_t s);
    logic [47:0] w;
    w[47]    = s.valid;
    w[46:44] = 3'(s.misses);
    w[43:26] = 18'(s.freq);
    w[25:14] = 12'(s.timing);
    w[13:6]  = 8'(s.quality);
    w[5:0]   = 6'(s.count);
    return w;
  endfunction

  function automatic term_state_t term_unpack(logic [47:0] w);
    term_state_t s;
    s.valid   = w[47];
    s.misses  = int'(w[46:44]);
    s.freq    = int'($signed(w[43:26]));
    s.timing  = int'(w[25:14]);
    s.quality = int'(w[13:6]);
    s.count   = int'(w[5:0]);
    return s;
  endfunction

  function automatic int round_bin(int freq);
    int magnitude;
    int bin;
    magnitude = freq < 0 ? -freq : freq;
    bin = (magnitude + 2048) / 4096;
    bin = freq < 0 ? -bin : bin;
    if (bin < -28) bin = -28;
    if (bin > 27) bin = 27;
    return bin;
  endfunction

  function automatic int seed_bin(term_state_t s);
    return s.valid ? round_bin(s.freq) : 0;
  endfunction

  function automatic int round_half_away(real x);
    return x < 0.0 ? -$rtoi(0.5 - x) : $rtoi(x + 0.5);
  endfunction

  function automatic real abs_real(real x);
    return x < 0.0 ? -x : x;
  endfunction

  function automatic real clamp_asin(real x);
    return x >= 1.0 ? PI / 2.0 : $asin(x);
  endfunction

  class baq_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 32'h2545_f491 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction
  endclass

  class baq_waveform;
    int       length;
    int       blocks;
    int       spacing;
    bit [1:0] preamble[64];
    bit [1:0] pilot[8];

    function new(logic [31:0] words[16]);
      length  = int'(words[0][9:0]);
      blocks  = int'(words[0][14:10]);
      spacing = words[0][15] ? 32 : 16;
      for (int k = 0; k < 64; k++) begin
        preamble[k] = words[1 + k / 16][2 * (k % 16) +: 2];
      end
      for (int k = 0; k < 8; k++) begin
        pilot[k] = words[5][2 * k +: 2];
      end
    endfunction

    function bit [1:0] symbol(int k, baq_random rng);
      int offset;
      if (k < 64) return preamble[k];
      offset = k - 64;
      if (offset / spacing < blocks && offset % spacing < 8) return pilot[offset % spacing];
      return 2'(rng.next());
    endfunction
  endclass

  function automatic real symbol_i(bit [1:0] s);
    return s[0] ? -1.0 : 1.0;
  endfunction

  function automatic real symbol_q(bit [1:0] s);
    return s[1] ? -1.0 : 1.0;
  endfunction

  function automatic logic [7:0] saturate(real x);
    int value;
    value = $rtoi(x < 0.0 ? x - 0.5 : x + 0.5);
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  typedef struct {
    longint start;
    longint finish;
    longint value;
  } poll_t;

  class baq_slot;
    int          carrier;
    int          terminal;
    int          waveform;
    longint      s0;
    int          tau;
    real         freq;
    real         amplitude;
    real         phase;
    int          noise;
    bit          has_burst;
    baq_waveform wave;
    logic [15:0] burst[];

    // set when the slot start is taken at the port
    longint      start_cycle;
    int          status;
    bit          wave_valid;
    int          seq;

    // set by its descriptor
    bit          seen;
    longint      desc_cycle;
    bit          detect;
    int          tau_measured;
    int          bin;
    int          refined;
    int          seed_count;
    int          seed_used;

    // set for a burst placed on purpose more than 3.5 bins from its seed
    bit          jump;

    // set when its decision was checked against the exact model
    bit          exact;

    // acquisition order: the carrier's previous accepted slot, the pick as the model places it, and the
    // invalid slots picked just before and after it whose descriptors show the order
    baq_slot     prev_slot;
    bit          taken;
    longint      take_early;
    longint      take_late;
    bit          order_visible;
    bit          order_checked;
    baq_slot     order_prev;
    baq_slot     order_next;

    // its stream: the cycle of each sample at the port, the carrier's stream before it, and its setup
    longint      stream_cycle[];
    baq_slot     prev_stream;
    longint      setup_early;
    longint      setup_late;
    bit          events_done;

    function new(int carrier, int terminal, int waveform, baq_waveform wave, int tau, real freq,
                 real amplitude, int noise, bit has_burst);
      this.carrier   = carrier;
      this.terminal  = terminal;
      this.waveform  = waveform;
      this.wave      = wave;
      this.tau       = tau;
      this.freq      = freq;
      this.amplitude = amplitude;
      this.noise     = noise;
      this.has_burst = has_burst;
      status         = 0;
      seen           = 0;
      seed_used      = 0;
      jump           = 0;
      exact          = 0;
      seed_count     = 0;
      prev_slot      = null;
      taken          = 0;
      order_visible  = 0;
      order_checked  = 0;
      order_prev     = null;
      order_next     = null;
      prev_stream    = null;
      events_done    = 0;
    endfunction

    function int samples();
      return 2 * wave.length;
    endfunction

    // two samples a symbol, the odd one halfway between its neighbours
    function void build(baq_random rng);
      bit [1:0] symbols[];
      int       length;
      length = wave.length;
      phase = 2.0 * PI * rng.uniform();
      symbols = new[length];
      for (int k = 0; k < length; k++) begin
        symbols[k] = wave.symbol(k, rng);
      end
      burst = new[2 * length];
      for (int i = 0; i < 2 * length; i++) begin
        real si;
        real sq;
        real angle;
        real ri;
        real rq;
        int  k;
        k = i / 2;
        si = symbol_i(symbols[k]);
        sq = symbol_q(symbols[k]);
        if (i % 2 == 1) begin
          si = k + 1 < length ? (si + symbol_i(symbols[k + 1])) / 2.0 : si / 2.0;
          sq = k + 1 < length ? (sq + symbol_q(symbols[k + 1])) / 2.0 : sq / 2.0;
        end
        angle = 2.0 * PI * freq / 2.0 * real'(i) + phase;
        ri = amplitude * (si * $cos(angle) - sq * $sin(angle)) + real'(rng.range(-noise, noise));
        rq = amplitude * (si * $sin(angle) + sq * $cos(angle)) + real'(rng.range(-noise, noise));
        burst[i] = {saturate(ri), saturate(rq)};
      end
    endfunction
  endclass

  // samples of one carrier: noise, with the planned slots laid over it
  class baq_carrier;
    int        carrier;
    longint    count;
    int        noise;
    baq_random rng;
    baq_slot   plan[$];
    longint    last_s0;
    int        last_samples;

    function new(int carrier, int unsigned seed);
      this.carrier = carrier;
      count        = 0;
      noise        = 2;
      rng          = new(seed);
      last_s0      = -1000000;
      last_samples = 0;
    endfunction

    // a slot at or after sample `earliest`, kept 2L + 64 samples behind the previous one
    function void add(baq_slot slot, longint earliest);
      longint s0;
      s0 = earliest > count + 4 ? earliest : count + 4;
      if (s0 < last_s0 + last_samples + 64) s0 = last_s0 + last_samples + 64;
      slot.s0 = s0;
      slot.carrier = carrier;
      if (slot.has_burst) slot.build(rng);
      last_s0 = s0;
      last_samples = slot.samples();
      plan.push_back(slot);
    endfunction

    // a slot start in the very next sample of this carrier
    function void place(baq_slot slot);
      int position;
      slot.s0 = count;
      slot.carrier = carrier;
      if (slot.has_burst) slot.build(rng);
      position = 0;
      while (position < plan.size() && plan[position].s0 < count) position++;
      plan.insert(position, slot);
      if (count + slot.samples() > last_s0 + last_samples) begin
        last_s0 = count;
        last_samples = slot.samples();
      end
    endfunction

    // a slot start at a chosen sample, spacing rule or not
    function void place_at(baq_slot slot, longint s0);
      int position;
      slot.s0 = s0;
      slot.carrier = carrier;
      if (slot.has_burst) slot.build(rng);
      position = 0;
      while (position < plan.size() && plan[position].s0 < s0) position++;
      plan.insert(position, slot);
    endfunction

    function longint next_free();
      longint free;
      free = last_s0 + last_samples + 64;
      return free > count + 4 ? free : count + 4;
    endfunction

    function bit busy();
      return plan.size() != 0;
    endfunction

    function void next(output logic [15:0] iq, output baq_slot start);
      longint n;
      n = count;
      start = null;
      iq = {8'(rng.range(-noise, noise)), 8'(rng.range(-noise, noise))};
      foreach (plan[i]) begin
        if (plan[i].s0 == n) start = plan[i];
        if (plan[i].has_burst && n >= plan[i].s0 + plan[i].tau && n < plan[i].s0 + plan[i].tau + plan[i].samples()) begin
          iq = plan[i].burst[n - plan[i].s0 - plan[i].tau];
        end
      end
      while (plan.size() != 0 && n >= plan[0].s0 + 63 + plan[0].samples()) begin
        void'(plan.pop_front());
      end
      count++;
    endfunction
  endclass

  // one sample a cycle at most, each carrier at one sample in 5.75 cycles on average
  class baq_port_sched;
    real due[4];
    bit  active[4];
    bit  dense[4];

    function new(int part);
      for (int c = 0; c < 4; c++) begin
        due[c]    = 1.0 + 1.4375 * real'(c) + 0.25 * real'(part);
        active[c] = 1;
        dense[c]  = 0;
      end
    endfunction

    function int pick(longint cycle);
      int best;
      best = -1;
      for (int c = 0; c < 4; c++) begin
        if (active[c] && dense[c]) begin
          best = c;
          break;
        end
      end
      if (best < 0) begin
        for (int c = 0; c < 4; c++) begin
          if (active[c] && due[c] <= real'(cycle) && (best < 0 || due[c] < due[best])) best = c;
        end
      end
      if (best >= 0) due[best] += SAMPLE_CYCLES;
      return best;
    endfunction

    function baq_port_sched copy();
      baq_port_sched other;
      other = new(0);
      other.due = due;
      other.active = active;
      other.dense = dense;
      return other;
    endfunction
  endclass

  class baq_model;
    logic [31:0] wave_words[256];
    bit          wave_flag[16];

    // register file and its copies in the clk domain
    int          reg_control;
    int          reg_threshold;
    int          reg_averaging;
    cfg_t        cfg_log[$];

    // terminal states after each update, from the last sweep on
    term_state_t term_state[TERMINALS][$];
    longint      term_cycle[TERMINALS][$];
    bit          term_unknown[TERMINALS];

    // samples as the partitions took them
    logic [15:0] history[CARRIERS][HISTORY];
    longint      arrival[CARRIERS][HISTORY];
    longint      received[CARRIERS];

    baq_slot     expect_desc[CARRIERS][$];
    longint      crowded[CARRIERS][$];
    int          slot_sequence[CARRIERS];
    bit          in_reset;
    longint      accept_from;

    // ring words count from the first sample after the main reset, or from the next one where that sample came
    // at the edge that the reset's synchronizer leaves open
    bit          accept_sure;
    bit          ring_base_set[CARRIERS];
    longint      ring_base[CARRIERS];
    bit          ring_base_alt[CARRIERS];

    // acquisition order by partition: slots not yet picked, the carriers that may have been picked last, and when
    // the engine is free again
    baq_slot     order_queue[CARRIERS][$];
    baq_slot     last_accepted[CARRIERS];
    bit          order_tracking[4];
    bit [3:0]    order_last[4];
    longint      engine_free_early[4];
    longint      engine_free_late[4];
    baq_slot     engine_slot[4];
    baq_slot     order_visible_last[4];
    longint      release_cycle;
    longint      order_picks;
    longint      order_pairs;
    longint      stream_end[CARRIERS];

    // Overrun events by carrier and alignment, keyed by the ring word written: 2 certain, 1 possible. Reads of
    // OVERRUNS wait until every stream that they may have seen has ended.
    baq_slot     streams[CARRIERS][$];
    byte         event_kind[2 * CARRIERS][longint];
    longint      event_time[2 * CARRIERS][longint];
    poll_t       polls[$];
    longint      polls_checked;
    longint      pilots_unchecked;
    longint      events_certain;

    // streams
    baq_slot     stream_pending[CARRIERS];
    baq_slot     stream_slot[CARRIERS];
    int          stream_position[CARRIERS];

    // event counts since the main reset
    longint      count_slots;
    longint      count_detects;
    longint      count_misses;
    longint      count_wave_errors;
    longint      count_dropped;

    // results
    longint      lost_samples;
    longint      missed_bursts;
    longint      bursts;
    longint      descriptors;
    longint      samples_streamed;
    int          errors;
    int          notes;
    bit          verbose;
    longint      now;

    real         table_cos[128];
    real         table_sin[128];
    int          rotation_cos[128];
    int          rotation_sin[128];

    // slots decided by the exact model, with their seed bins, by partition
    longint      exact_slots;
    int          exact_seeds[4][$];

    function new();
      for (int i = 0; i < 128; i++) begin
        table_cos[i] = $cos(2.0 * PI * real'(i) / 128.0);
        table_sin[i] = $sin(2.0 * PI * real'(i) / 128.0);
        rotation_cos[i] = round_half_away(127.0 * table_cos[i]);
        rotation_sin[i] = round_half_away(127.0 * table_sin[i]);
      end
      exact_slots = 0;
      for (int i = 0; i < 256; i++) begin
        wave_words[i] = 'x;
      end
      for (int g = 0; g < CARRIERS; g++) begin
        received[g] = 0;
        stream_pending[g] = null;
        stream_slot[g] = null;
      end
      reg_control   = CONTROL_DEFAULT;
      reg_threshold = THRESHOLD_DEFAULT;
      reg_averaging = AVERAGING_DEFAULT;
      lost_samples  = 0;
      missed_bursts = 0;
      bursts        = 0;
      descriptors   = 0;
      samples_streamed = 0;
      errors        = 0;
      notes         = 0;
      verbose       = $test$plusargs("verbose");
      in_reset      = 1;
      accept_from   = 0;
      accept_sure   = 1;
      release_cycle = 0;
      polls_checked = 0;
      pilots_unchecked = 0;
      events_certain = 0;
      order_picks   = 0;
      order_pairs   = 0;
      clear_main_state(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) $display("[%0d] ERROR %s", now, message);
    endfunction

    function void note(string message);
      notes++;
      if (notes <= 40) $display("[%0d] NOTE %s", now, message);
    endfunction

    function void clear_main_state(longint cycle);
      term_state_t zero;
      zero = '{valid: 0, misses: 0, freq: 0, timing: 0, quality: 0, count: 0};
      for (int t = 0; t < TERMINALS; t++) begin
        term_state[t].delete();
        term_cycle[t].delete();
        term_state[t].push_back(zero);
        term_cycle[t].push_back(cycle);
        term_unknown[t] = 0;
      end
      for (int g = 0; g < CARRIERS; g++) begin
        expect_desc[g].delete();
        crowded[g].delete();
        slot_sequence[g] = 0;
        stream_pending[g] = null;
        stream_slot[g] = null;
        ring_base_set[g] = 0;
        streams[g].delete();
        event_kind[2 * g].delete();
        event_kind[2 * g + 1].delete();
        event_time[2 * g].delete();
        event_time[2 * g + 1].delete();
        order_queue[g].delete();
        last_accepted[g] = null;
        stream_end[g] = -NEVER;
      end
      for (int p = 0; p < 4; p++) begin
        order_tracking[p] = 0;
      end
      for (int w = 0; w < 16; w++) begin
        wave_flag[w] = 0;
      end
      count_slots       = 0;
      count_detects     = 0;
      count_misses      = 0;
      count_wave_errors = 0;
      count_dropped     = 0;
    endfunction

    function cfg_t cfg_from_registers(longint earliest, longint latest, bit enable);
      cfg_t c;
      c.earliest   = earliest;
      c.latest     = latest;
      c.enable     = enable & reg_control[0];
      c.threshold  = reg_threshold & 32'hffff;
      c.avg_shift  = reg_averaging & 3;
      c.miss_limit = (reg_averaging >> 4) & 7;
      if (c.miss_limit == 0) c.miss_limit = 1;
      return c;
    endfunction

    // configurations that may be in force at some cycle of [first, last]
    function void cfg_window(longint first, longint last, ref cfg_t found[$]);
      found.delete();
      for (int i = 0; i < cfg_log.size(); i++) begin
        bit superseded;
        superseded = 0;
        for (int j = i + 1; j < cfg_log.size(); j++) begin
          if (cfg_log[j].latest <= first) superseded = 1;
        end
        if (!superseded && cfg_log[i].earliest <= last) found.push_back(cfg_log[i]);
      end
    endfunction

    // a status read showed the copy current, so every earlier change has arrived
    function void cfg_settled(longint cycle);
      foreach (cfg_log[i]) begin
        if (cfg_log[i].latest > cycle) cfg_log[i].latest = cycle;
        if (cfg_log[i].earliest > cycle) cfg_log[i].earliest = cycle;
      end
    endfunction

    // resets
    function void main_reset_assert(longint cycle);
      if (polls.size() != 0) note($sformatf("%0d reads of OVERRUNS left unchecked by the main reset", polls.size()));
      polls.delete();
      foreach (stream_slot[g]) begin
        if (stream_slot[g] != null) note($sformatf("carrier %0d stream cut by the main reset", g));
      end
      clear_main_state(cycle);
      in_reset = 1;
      cfg_log.push_back(cfg_from_registers(cycle, cycle, 0));
    endfunction

    // the copy needs a handshake through two synchronizers after the release
    function void main_reset_release(longint first_edge, bit close = 0);
      in_reset = 0;
      accept_from = first_edge + 4;
      accept_sure = !close;
      release_cycle = first_edge;
      for (int p = 0; p < 4; p++) begin
        order_tracking[p] = 1;
        order_last[p] = 4'b1000;
        engine_free_early[p] = first_edge;
        engine_free_late[p] = first_edge;
        engine_slot[p] = null;
        order_visible_last[p] = null;
      end
      cfg_log.push_back(cfg_from_registers(first_edge + 8, first_edge + COPY_CYCLES, 1));
    endfunction

    function void fabric_reset_assert(longint cycle);
      cfg_t c;
      c = cfg_log[$];
      c.earliest = cycle;
      c.latest = cycle + 10;
      c.enable = 0;
      cfg_log.push_back(c);
      reg_control   = CONTROL_DEFAULT;
      reg_threshold = THRESHOLD_DEFAULT;
      reg_averaging = AVERAGING_DEFAULT;
    endfunction

    function void fabric_reset_release(longint cycle);
      cfg_log.push_back(cfg_from_registers(cycle + 8, cycle + COPY_CYCLES, 1));
    endfunction

    // register writes that ended OKAY
    function void register_write(logic [11:0] address, logic [31:0] data, longint cycle);
      case (address)
        ADDR_CONTROL:   reg_control   = data & 32'h1;
        ADDR_THRESHOLD: reg_threshold = data & 32'hffff;
        ADDR_AVERAGING: reg_averaging = data & 32'h73;
        default: ;
      endcase
      if (address == ADDR_CONTROL || address == ADDR_THRESHOLD || address == ADDR_AVERAGING) begin
        cfg_log.push_back(cfg_from_registers(cycle, cycle + COPY_CYCLES, 1));
      end
    endfunction

    function void wave_write(int index, logic [31:0] data);
      wave_words[index] = data;
      if (index % 16 == 0) wave_flag[index / 16] = 1;
    endfunction

    function bit header_valid(int w);
      logic [31:0] header;
      int          length;
      int          blocks;
      int          spacing;
      header = wave_words[16 * w];
      if ($isunknown(header[15:0])) return 0;
      length  = int'(header[9:0]);
      blocks  = int'(header[14:10]);
      spacing = header[15] ? 32 : 16;
      return blocks >= 1 && blocks <= 22 && length >= 540 && length <= 775 && 64 + (blocks - 1) * spacing + 8 <= length;
    endfunction

    function baq_waveform waveform(int w);
      logic [31:0] words[16];
      baq_waveform result;
      for (int i = 0; i < 16; i++) begin
        words[i] = wave_words[16 * w + i];
      end
      result = new(words);
      return result;
    endfunction

    function void term_write(int t, term_state_t s, longint cycle);
      term_state[t].push_back(s);
      term_cycle[t].push_back(cycle);
      term_unknown[t] = 0;
    endfunction

    function bit term_known(int t);
      return !term_unknown[t];
    endfunction

    function term_state_t term_latest(int t);
      return term_state[t][$];
    endfunction

    // inputs as taken at a clk edge
    function void capture(int g, longint n, logic [15:0] iq, baq_slot start, longint cycle, bit reset_high);
      cfg_t found[$];
      bit   any_on;
      bit   any_off;
      history[g][n % HISTORY] = iq;
      arrival[g][n % HISTORY] = cycle;
      received[g] = n + 1;
      if (!ring_base_set[g] && reset_high && !in_reset && cycle >= accept_from) begin
        ring_base_set[g] = 1;
        ring_base[g] = n;
        ring_base_alt[g] = cycle == accept_from && !accept_sure;
      end
      if (start == null) return;
      start.start_cycle = cycle;
      if (!reset_high || in_reset || cycle < accept_from) begin
        start.status = 3;
        return;
      end
      cfg_window(cycle, cycle, found);
      any_on = 0;
      any_off = 0;
      foreach (found[i]) begin
        if (found[i].enable) any_on = 1;
        else any_off = 1;
      end
      if (any_on && any_off) begin
        fail($sformatf("bench: slot start of carrier %0d at a cycle where the enable is not settled", g));
        start.status = 3;
        return;
      end
      if (any_off) begin
        start.status = 2;
        count_dropped++;
        return;
      end

      // a carrier holds two slots without their record at most
      if (expect_desc[g].size() >= 2) begin
        start.status = 2;
        count_dropped++;
        crowded[g].push_back(cycle);
        return;
      end
      start.status = 1;
      start.seq = slot_sequence[g];
      slot_sequence[g] = (slot_sequence[g] + 1) % 128;
      start.wave_valid = wave_flag[start.waveform] && header_valid(start.waveform);
      count_slots++;
      if (start.has_burst && start.wave_valid) bursts++;
      expect_desc[g].push_back(start);
      start.prev_slot = last_accepted[g];
      last_accepted[g] = start;
      order_queue[g].push_back(start);
    endfunction

    // cycles in which the ring word holding sample n was written, earliest and latest over the alignments,
    // -1 while not written
    function void word_written(int g, longint n, output longint early, output longint late);
      early = -1;
      late = -1;
      if (!ring_base_set[g] || n < ring_base[g] + 1) return;
      for (int k = 0; k <= int'(ring_base_alt[g]); k++) begin
        longint base;
        longint last;
        base = ring_base[g] + k;
        last = base + ((n - base) | 3);
        if (!arrived(g, last)) begin
          late = -1;
          return;
        end
        if (early < 0 || arrival[g][last % HISTORY] < early) early = arrival[g][last % HISTORY];
        if (arrival[g][last % HISTORY] > late) late = arrival[g][last % HISTORY];
      end
    endfunction

    // when a slot became ready, NEVER where it is not known yet
    function void slot_ready(baq_slot s, output longint early, output longint late);
      longint word_early;
      longint word_late;
      longint record;
      word_written(s.carrier, s.s0 + 189, word_early, word_late);
      early = word_early < 0 ? NEVER : word_early + READY_EARLY;
      late = word_late < 0 ? NEVER : word_late + READY_LATE;
      if (s.prev_slot != null) begin
        record = s.prev_slot.seen ? s.prev_slot.desc_cycle : NEVER;
        if (record == NEVER) begin
          late = NEVER;
          if (early < now + RECORD_EARLY) early = now + RECORD_EARLY;
        end else begin
          if (record + RECORD_EARLY > early) early = record + RECORD_EARLY;
          if (late != NEVER && record + RECORD_LATE > late) late = record + RECORD_LATE;
        end
      end
    endfunction

    function bit partition_quiet(int p);
      for (int c = 0; c < 4; c++) begin
        if (expect_desc[4 * p + c].size() != 0) return 0;
      end
      return 1;
    endfunction

    function void order_lose(int p, string why);
      if (verbose) $display("[%0d] order of u_part%0d no longer predicted: %s", now, p, why);
      order_tracking[p] = 0;
      order_visible_last[p] = null;
    endfunction

    // Picks that the rule decides whatever the exact cycles: the model waits until every slot that may be ready
    // when the engine is free is known, and follows the partition only while one carrier is the pick.
    function void order_step(int p);
      if (in_reset) return;
      if (!order_tracking[p]) begin
        if (!partition_quiet(p)) return;
        order_tracking[p] = 1;
        order_last[p] = 4'b1111;
        engine_free_early[p] = now;
        engine_free_late[p] = now;
        engine_slot[p] = null;
        for (int c = 0; c < 4; c++) order_queue[4 * p + c].delete();
        return;
      end
      forever begin
        baq_slot candidate[4];
        longint  ready_early[4];
        longint  ready_late[4];
        longint  first_early;
        longint  first_late;
        longint  pick_early;
        longint  pick_late;
        bit [3:0] possible;
        bit [3:0] certain;
        int      pick;
        int      choice;
        baq_slot x;
        first_early = NEVER;
        first_late = NEVER;
        for (int c = 0; c < 4; c++) begin
          candidate[c] = order_queue[4 * p + c].size() != 0 ? order_queue[4 * p + c][0] : null;
          ready_early[c] = NEVER;
          ready_late[c] = NEVER;
          if (candidate[c] != null) slot_ready(candidate[c], ready_early[c], ready_late[c]);
          if (ready_early[c] < first_early) first_early = ready_early[c];
          if (ready_late[c] < first_late) first_late = ready_late[c];
        end
        if (first_late == NEVER) return;
        pick_early = engine_free_early[p] > first_early ? engine_free_early[p] : first_early;
        pick_late = engine_free_late[p] > first_late ? engine_free_late[p] : first_late;
        if (now <= pick_late + ORDER_SETTLE) return;
        for (int c = 0; c < 4; c++) begin
          possible[c] = ready_early[c] <= pick_late;
          certain[c] = ready_late[c] <= pick_early;
        end
        pick = -1;
        for (int last = 0; last < 4; last++) begin
          int from_possible;
          int from_certain;
          if (!order_last[p][last]) continue;
          from_possible = -1;
          from_certain = -1;
          for (int k = 1; k <= 4; k++) begin
            int c;
            c = (last + k) % 4;
            if (from_possible < 0 && possible[c]) from_possible = c;
            if (from_certain < 0 && certain[c]) from_certain = c;
          end
          choice = $countones(possible) == 1 || from_certain == from_possible ? from_possible : -1;
          if (choice < 0 || (pick >= 0 && choice != pick)) begin
            order_lose(p, $sformatf("possible %b, certain %b, last %b, engine free %0d to %0d", possible, certain,
                                    order_last[p], engine_free_early[p], engine_free_late[p]));
            return;
          end
          pick = choice;
        end

        x = candidate[pick];
        void'(order_queue[4 * p + pick].pop_front());
        x.taken = 1;
        x.take_early = pick_early > ready_early[pick] ? pick_early : ready_early[pick];
        x.take_late = pick_late;
        order_picks++;
        order_last[p] = 4'b0001 << pick;
        engine_slot[p] = x;
        engine_free_early[p] = x.take_early + (x.wave_valid ? VALID_JOB_MIN : INVALID_JOB_MIN);
        engine_free_late[p] = x.take_late + (x.wave_valid ? VALID_JOB_MAX : INVALID_JOB_MAX);
        if (x.wave_valid && x.take_late < release_cycle + SWEEP_CYCLES) engine_free_late[p] += SWEEP_CYCLES;
        if (x.seen && x.desc_cycle - 8 < engine_free_late[p]) engine_free_late[p] = x.desc_cycle - 8;
        if (verbose) begin
          $display("[%0d] u_part%0d picks carrier %0d seq %0d between %0d and %0d", now, p, pick, x.seq, x.take_early,
                   x.take_late);
        end

        // An invalid slot shows its pick by its descriptor, unless a stream of its carrier holds that back or the
        // pilot engine may be busy with another slot of the partition.
        if (!x.wave_valid && stream_slot[x.carrier] == null && stream_pending[x.carrier] == null &&
            stream_end[x.carrier] + 8 < x.take_early && pilot_engine_free(p, x)) begin
          x.order_visible = 1;
          x.order_prev = order_visible_last[p];
          if (x.order_prev != null) x.order_prev.order_next = x;
          order_visible_last[p] = x;
          order_check(x);
        end
      end
    endfunction

    // Other slots of the partition that are picked and not yet described use the pilot engine, but a slot without
    // a burst only for its record, once its last sample is in.
    function bit pilot_engine_free(int p, baq_slot x);
      for (int c = 0; c < 4; c++) begin
        foreach (expect_desc[4 * p + c][i]) begin
          baq_slot y;
          longint  record_early;
          longint  record_late;
          y = expect_desc[4 * p + c][i];
          if (y == x || !y.taken || !y.wave_valid) continue;
          if (y.has_burst) return 0;
          word_written(y.carrier, y.s0 + 63 + y.samples(), record_early, record_late);
          if (record_early >= 0 && record_early < x.take_late + INVALID_JOB_MAX + 200) return 0;
        end
      end
      return 1;
    endfunction

    // invalid slots picked one after the other give their descriptors in that order
    function void order_check(baq_slot x);
      if (x == null || x.order_prev == null || x.order_checked || !x.seen || !x.order_prev.seen) return;
      x.order_checked = 1;
      order_pairs++;
      if (verbose) begin
        $display("[%0d] acquisition order: carrier %0d seq %0d at %0d after carrier %0d seq %0d at %0d", now, x.carrier,
                 x.seq, x.desc_cycle, x.order_prev.carrier, x.order_prev.seq, x.order_prev.desc_cycle);
      end
      if (x.desc_cycle < x.order_prev.desc_cycle) begin
        fail($sformatf("u_part%0d took carrier %0d seq %0d before carrier %0d seq %0d, against the acquisition order",
                       x.carrier / 4, x.carrier % 4, x.seq, x.order_prev.carrier % 4, x.order_prev.seq));
      end
    endfunction

    function bit arrived(int g, longint n);
      return n < received[g] && n >= received[g] - HISTORY;
    endfunction

    function void sample_at(int g, longint n, output real i_part, output real q_part);
      logic [15:0] iq;
      iq = history[g][n % HISTORY];
      i_part = real'($signed(iq[15:8]));
      q_part = real'($signed(iq[7:0]));
    endfunction

    // |X| of every timing hypothesis and relative bin, from the samples as taken
    function void acquire(int g, longint s0, int b0, baq_waveform w, ref real magnitude[64][8]);
      for (int tau = 0; tau < 64; tau++) begin
        real cr[8];
        real ci[8];
        for (int s = 0; s < 8; s++) begin
          cr[s] = 0.0;
          ci[s] = 0.0;
        end
        for (int k = 0; k < 64; k++) begin
          int  m;
          int  index;
          real xi;
          real xq;
          real yi;
          real yq;
          real pi_part;
          real pq_part;
          m = tau + 2 * k;
          index = ((b0 * m) % 128 + 128) % 128;
          sample_at(g, s0 + m, xi, xq);
          yi = TABLE_GAIN * (xi * table_cos[index] + xq * table_sin[index]);
          yq = TABLE_GAIN * (xq * table_cos[index] - xi * table_sin[index]);
          pi_part = symbol_i(w.preamble[k]);
          pq_part = symbol_q(w.preamble[k]);
          cr[k / 8] += yi * pi_part + yq * pq_part;
          ci[k / 8] += yq * pi_part - yi * pq_part;
        end
        for (int r = -4; r < 4; r++) begin
          real xr;
          real xi;
          xr = 0.0;
          xi = 0.0;
          for (int s = 0; s < 8; s++) begin
            int index;
            index = ((r * s * 16) % 128 + 128) % 128;
            xr += cr[s] * table_cos[index] + ci[s] * table_sin[index];
            xi += ci[s] * table_cos[index] - cr[s] * table_sin[index];
          end
          magnitude[tau][r + 4] = $sqrt(xr * xr + xi * xi);
        end
      end
    endfunction

    function void acquire_exact(int g, longint s0, int b0, baq_waveform w,
                                output longint peak, output int peak_tau, output int peak_r);
      logic [15:0] window[WINDOW];
      for (int m = 0; m < WINDOW; m++) begin
        window[m] = history[g][(s0 + m) % HISTORY];
      end
      acquire_window(window, b0, w, peak, peak_tau, peak_r);
    endfunction

    // the acquisition arithmetic bit for bit: peak energy, timing and relative bin
    function void acquire_window(logic [15:0] window[WINDOW], int b0, baq_waveform w,
                                 output longint peak, output int peak_tau, output int peak_r);
      peak = -1;
      peak_tau = 0;
      peak_r = 0;
      for (int tau = 0; tau < 64; tau++) begin
        int cr[8];
        int ci[8];
        for (int s = 0; s < 8; s++) begin
          cr[s] = 0;
          ci[s] = 0;
        end

        // derotation and segment sums
        for (int k = 0; k < 64; k++) begin
          logic [15:0] iq;
          int          m;
          int          index;
          int          xi;
          int          xq;
          int          yi;
          int          yq;
          m = tau + 2 * k;
          index = ((b0 * m) % 128 + 128) % 128;
          iq = window[m];
          xi = int'($signed(iq[15:8]));
          xq = int'($signed(iq[7:0]));
          yi = (xi * rotation_cos[index] + xq * rotation_sin[index] + 64) >>> 7;
          yq = (xq * rotation_cos[index] - xi * rotation_sin[index] + 64) >>> 7;
          if (w.preamble[k][0]) begin
            cr[k / 8] -= yi;
            ci[k / 8] -= yq;
          end else begin
            cr[k / 8] += yi;
            ci[k / 8] += yq;
          end
          if (w.preamble[k][1]) begin
            cr[k / 8] -= yq;
            ci[k / 8] += yi;
          end else begin
            cr[k / 8] += yq;
            ci[k / 8] -= yi;
          end
        end

        // combination, shift and energy
        for (int r = -4; r < 4; r++) begin
          int     xr;
          int     xi;
          longint e;
          xr = 0;
          xi = 0;
          for (int s = 0; s < 8; s++) begin
            int pr;
            int pi_part;
            twiddle(cr[s], ci[s], ((r * s) % 8 + 8) % 8, pr, pi_part);
            xr += pr;
            xi += pi_part;
          end
          xr = xr >>> 2;
          xi = xi >>> 2;
          e = longint'(xr) * xr + longint'(xi) * xi;
          if (e > peak) begin
            peak = e;
            peak_tau = tau;
            peak_r = r;
          end
        end
      end
    endfunction

    // product with exp(-j * 2 * pi * index / 8), the diagonal ones at 181/256
    function void twiddle(int cr, int ci, int index, output int pr, output int pi_part);
      case (index)
        0: begin pr = cr; pi_part = ci; end
        2: begin pr = ci; pi_part = -cr; end
        4: begin pr = -cr; pi_part = -ci; end
        6: begin pr = -ci; pi_part = cr; end
        1: begin pr = scale_181(cr + ci); pi_part = scale_181(ci - cr); end
        3: begin pr = scale_181(ci - cr); pi_part = scale_181(-cr - ci); end
        5: begin pr = scale_181(-cr - ci); pi_part = scale_181(cr - ci); end
        default: begin pr = scale_181(cr - ci); pi_part = scale_181(cr + ci); end
      endcase
    endfunction

    function int scale_181(int value);
      int magnitude;
      magnitude = ((value < 0 ? -value : value) * 181 + 128) >>> 8;
      return value < 0 ? -magnitude : magnitude;
    endfunction

    // the shift before squaring drops up to 3 of each component
    function real acquire_margin();
      return 64.0 * $sqrt(2.0) * DEROTATE_ERROR + 16.0 + 3.0 * $sqrt(2.0);
    endfunction

    // E of a point whose |X| is given, after the shift right by 2
    function real energy(real magnitude);
      return magnitude < 0.0 ? 0.0 : magnitude * magnitude / 16.0;
    endfunction

    // refined frequency from the pilot blocks, with its tolerance against the port value
    // and against the frequency the burst was made with
    function void pilots(int g, longint n0, int bin, baq_waveform w, int noise,
                         output real estimate, output real tolerance, output real tolerance_true);
      real    unwrapped[22];
      real    weight;
      real    s1;
      real    s2;
      real    slope;
      real    sum_error;
      real    sum_noise;
      real    block_error;
      int     blocks;
      real    previous;
      bit     exact;
      blocks = w.blocks;

      // At bin 0 the table gives 127 and 0, so a component within 63 comes out of the derotation unchanged
      // and only the CORDIC and the phase rounding are left.
      exact = bin == 0;
      for (int j = 0; j < blocks; j++) begin
        for (int k = 0; k < 8; k++) begin
          real xi;
          real xq;
          sample_at(g, n0 + 2 * (64 + j * w.spacing + k), xi, xq);
          if (abs_real(xi) > 63.0 || abs_real(xq) > 63.0) exact = 0;
        end
      end

      s1 = 0.0;
      s2 = 0.0;
      sum_error = 0.0;
      sum_noise = 0.0;
      previous = 0.0;
      for (int j = 0; j < blocks; j++) begin
        real pr;
        real pi_sum;
        real phase;
        real magnitude;
        real step;
        pr = 0.0;
        pi_sum = 0.0;
        for (int k = 0; k < 8; k++) begin
          int     m;
          int     index;
          real    xi;
          real    xq;
          real    zi;
          real    zq;
          real    qi;
          real    qq;
          m = 2 * (64 + j * w.spacing + k);
          index = ((bin * m) % 128 + 128) % 128;
          sample_at(g, n0 + m, xi, xq);
          zi = xi * table_cos[index] + xq * table_sin[index];
          zq = xq * table_cos[index] - xi * table_sin[index];
          qi = symbol_i(w.pilot[k]);
          qq = symbol_q(w.pilot[k]);
          pr += zi * qi + zq * qq;
          pi_sum += zq * qi - zi * qq;
        end
        phase = $atan2(pi_sum, pr) / (2.0 * PI) * 4096.0;
        if (phase < 0.0) phase += 4096.0;
        magnitude = TABLE_GAIN * $sqrt(pr * pr + pi_sum * pi_sum);
        if (j == 0) begin
          unwrapped[0] = phase;
        end else begin
          step = phase - previous;
          while (step >= 2048.0) step -= 4096.0;
          while (step < -2048.0) step += 4096.0;
          unwrapped[j] = unwrapped[j - 1] + step;
        end
        previous = phase;
        weight = blocks > 1 ? abs_real(6.0 * real'(2 * j - (blocks - 1)) / real'(blocks * (blocks * blocks - 1))) : 0.0;
        block_error = exact ? 0.0 : clamp_asin(8.0 * $sqrt(2.0) * DEROTATE_ERROR / magnitude) * 4096.0 / (2.0 * PI);
        sum_error += weight * (2.0 + block_error);
        sum_noise += weight * clamp_asin(16.0 * (real'(noise) + 0.5) / magnitude) * 4096.0 / (2.0 * PI);
        s1 += unwrapped[j];
        s2 += real'(j) * unwrapped[j];
      end
      if (blocks > 1) begin
        slope = (2.0 * s2 - real'(blocks - 1) * s1) * 6.0 / real'(blocks * (blocks * blocks - 1));
      end else begin
        slope = 0.0;
      end
      estimate = real'(bin) * 4096.0 + slope * 64.0 / real'(w.spacing);
      tolerance = blocks > 1 ? sum_error * 64.0 / real'(w.spacing) + 2.0 : 0.0;
      tolerance_true = blocks > 1 ? tolerance + sum_noise * 64.0 / real'(w.spacing) : 4096.0;
    endfunction

    // seeds that the slot may have used: every update queued before its first window
    // was in, and at most those whose descriptors came before its own
    function void seed_candidates(baq_slot s, ref int first, ref int last);
      longint window_in;
      int     t;
      t = s.terminal;
      window_in = arrival[s.carrier][(s.s0 + 126) % HISTORY];
      first = 0;
      last = 0;
      for (int k = 0; k < term_cycle[t].size(); k++) begin
        if (term_cycle[t][k] + QUEUE_SLACK < window_in) first = k;
        if (term_cycle[t][k] < s.desc_cycle) last = k;
      end
      if (last < first) last = first;
    endfunction

    // a seed that the slot certainly used: one bin over all candidates, of a terminal still predicted
    function void exact_seed(baq_slot s, int first, int last, output bit certain, output int b0);
      certain = term_known(s.terminal);
      b0 = seed_bin(term_state[s.terminal][first]);
      for (int k = first + 1; k <= last; k++) begin
        if (seed_bin(term_state[s.terminal][k]) != b0) certain = 0;
      end
    endfunction

    function term_state_t term_update(term_state_t s, bit detect, int freq, int tau, int quality,
                                      int shift, int limit);
      term_state_t n;
      n = s;
      if (detect) begin
        if (s.valid) begin
          n.freq    = s.freq + ((freq - s.freq) >>> shift);
          n.timing  = s.timing + ((tau * 64 - s.timing) >>> shift);
          n.quality = s.quality + ((quality - s.quality) >>> shift);
        end else begin
          n.freq    = freq;
          n.timing  = tau * 64;
          n.quality = quality;
          n.valid   = 1;
        end
        n.misses = 0;
        n.count  = !s.valid ? 1 : s.count < 63 ? s.count + 1 : 63;
      end else begin
        n.misses = s.misses + 1;
        if (n.misses >= limit) begin
          n.valid  = 0;
          n.misses = 0;
        end
      end
      return n;
    endfunction

    // one descriptor at the east edge
    function void descriptor(longint cycle, logic [63:0] d);
      baq_slot     s;
      int          g;
      bit          detect;
      bit          wave_error;
      int          tau;
      int          bin;
      int          refined;
      int          quality;
      int          first;
      int          last;
      cfg_t        found[$];
      bit          matched;
      bit          quality_ok;
      string       quality_range;
      real         model_quality;
      bit          must_detect;
      string       why;
      longint      decided;
      bit          exact;
      int          exact_b0;
      now = cycle;
      descriptors++;
      g          = int'(d[63:60]);
      detect     = d[51];
      wave_error = d[50];
      tau        = int'(d[45:40]);
      bin        = int'($signed(d[39:33]));
      refined    = int'($signed(d[32:15]));
      quality    = int'(d[14:7]);

      if (in_reset) begin
        fail($sformatf("descriptor %h during the main reset", d));
        return;
      end
      if (stream_slot[g] != null) begin
        fail($sformatf("descriptor of carrier %0d while its stream runs (sample %0d of %0d)",
                       g, stream_position[g], stream_slot[g].samples()));
      end
      if (expect_desc[g].size() == 0) begin
        fail($sformatf("descriptor %h of carrier %0d without an accepted slot", d, g));
        return;
      end
      s = expect_desc[g].pop_front();
      s.seen = 1;

      // the record leaves eight cycles ahead of its descriptor
      while (crowded[g].size() != 0) begin
        if (crowded[g][0] + RECORD_CYCLES >= cycle) begin
          fail($sformatf("bench: slot start of carrier %0d too close to a record to tell whether it was dropped", g));
        end
        void'(crowded[g].pop_front());
      end
      s.desc_cycle = cycle;
      if (engine_slot[g / 4] == s && cycle - 8 < engine_free_late[g / 4]) engine_free_late[g / 4] = cycle - 8;
      order_check(s);
      order_check(s.order_next);
      s.detect = detect;
      s.tau_measured = tau;
      s.bin = bin;
      s.refined = refined;

      if (int'(d[59:52]) != s.terminal) fail($sformatf("carrier %0d terminal %0d, expected %0d", g, d[59:52], s.terminal));
      if (int'(d[49:46]) != s.waveform) fail($sformatf("carrier %0d waveform %0d, expected %0d", g, d[49:46], s.waveform));
      if (int'(d[6:0]) != s.seq) fail($sformatf("carrier %0d sequence %0d, expected %0d", g, d[6:0], s.seq));

      // invalid waveform
      if (!s.wave_valid) begin
        count_wave_errors++;
        if (detect || !wave_error || d[45:7] != 0) begin
          fail($sformatf("carrier %0d slot %0d of invalid waveform %0d gave %h", g, s.seq, s.waveform, d));
        end
        return;
      end
      if (wave_error) fail($sformatf("carrier %0d waveform %0d is valid but the error bit is set", g, s.waveform));
      if (!detect && d[45:7] != 0) fail($sformatf("carrier %0d missed slot with fields 45:7 = %h", g, d[45:7]));

      // the record waits for the burst's last sample, or s0 + 63 + 2L for a missed slot
      begin
        longint needed;
        needed = detect ? s.s0 + tau + s.samples() - 1 : s.s0 + 63 + s.samples();
        if (!arrived(g, needed) || arrival[g][needed % HISTORY] >= cycle) begin
          fail($sformatf("carrier %0d descriptor before sample %0d was taken", g, needed - s.s0));
        end
      end

      // the window must still be in the ring at the decision
      begin
        longint decided;
        decided = decision_late(s, cycle);
        if (written_over(g, s.s0, s.s0 + 189, decided)) begin
          fail($sformatf("bench: the window of carrier %0d slot %0d may be written over before its decision", g, s.seq));
        end
      end

      // decision against every seed and threshold that may have applied
      seed_candidates(s, first, last);
      decided = arrival[g][(s.s0 + 189) % HISTORY] + DECISION_CYCLES;
      cfg_window(s.start_cycle, cycle < decided ? cycle : decided, found);
      matched = 0;
      quality_ok = 0;
      quality_range = "";
      model_quality = 0.0;
      must_detect = 1;
      why = "";
      s.seed_count = 0;
      exact_seed(s, first, last, exact, exact_b0);
      if (exact) begin
        longint peak;
        int     peak_tau;
        int     peak_r;
        bit     can;
        bit     must;
        int     energy_top;
        string  thresholds;
        acquire_exact(g, s.s0, exact_b0, s.wave, peak, peak_tau, peak_r);
        energy_top = int'((peak >> 9) & 65535);
        can = 0;
        must = 1;
        thresholds = "";
        foreach (found[i]) begin
          if (energy_top >= found[i].threshold) can = 1;
          else must = 0;
          thresholds = {thresholds, $sformatf(" %0d", found[i].threshold)};
        end
        matched = 1;
        quality_ok = 1;
        s.seed_count = 1;
        s.seed_used = exact_b0;
        s.exact = 1;
        model_quality = real'(peak) / QUALITY_STEP;
        exact_slots++;
        exact_seeds[g / 4].push_back(exact_b0);
        why = $sformatf(" [exact seed %0d: tau %0d bin %0d E %0d E[24:9] %0d quality %0d, threshold%s]", exact_b0,
                        peak_tau, exact_b0 + peak_r, peak, energy_top, int'(peak >> 17) & 255, thresholds);
        if (s.has_burst && !s.jump && abs_real(s.freq * 64.0 - real'(exact_b0)) > 3.5) begin
          fail($sformatf("bench: carrier %0d terminal %0d burst at %0.2f bins is searched around bin %0d",
                         g, s.terminal, s.freq * 64.0, exact_b0));
        end
        if (detect ? !can : must) begin
          fail($sformatf("carrier %0d slot %0d detect %0d, exact model%s", g, s.seq, detect, why));
        end else if (detect && (tau != peak_tau || bin != exact_b0 + peak_r || quality != (int'(peak >> 17) & 255))) begin
          fail($sformatf("carrier %0d slot %0d tau %0d bin %0d quality %0d, exact model%s", g, s.seq, tau, bin,
                         quality, why));
        end
      end else begin
        int  tried[$];
        for (int k = first; k <= last; k++) begin
          int  b0;
          real magnitude[64][8];
          real peak;
          int  peak_tau;
          int  peak_r;
          bit  seen_before;
          b0 = seed_bin(term_state[s.terminal][k]);
          if (s.has_burst && !s.jump && abs_real(s.freq * 64.0 - real'(b0)) > 3.5) begin
            fail($sformatf("bench: carrier %0d terminal %0d burst at %0.2f bins may be searched around bin %0d",
                           g, s.terminal, s.freq * 64.0, b0));
          end
          seen_before = 0;
          foreach (tried[i]) if (tried[i] == b0) seen_before = 1;
          if (seen_before) continue;
          tried.push_back(b0);
          s.seed_count++;
          acquire(g, s.s0, b0, s.wave, magnitude);
          peak = -1.0;
          peak_tau = 0;
          peak_r = 0;
          for (int t = 0; t < 64; t++) begin
            for (int r = 0; r < 8; r++) begin
              if (magnitude[t][r] > peak) begin
                peak = magnitude[t][r];
                peak_tau = t;
                peak_r = r - 4;
              end
            end
          end
          foreach (found[i]) begin
            real limit;
            bit  can;
            bit  must;
            limit = real'(found[i].threshold) * ENERGY_STEP;
            can  = energy(peak + acquire_margin()) >= limit;
            must = energy(peak - acquire_margin()) >= limit;
            if (!must) must_detect = 0;
            if (detect) begin
              int r;
              r = bin - b0;
              if (can && r >= -4 && r <= 3 &&
                  magnitude[tau][r + 4] >= peak - 2.0 * acquire_margin()) begin
                int floor_quality;
                int ceiling_quality;
                matched = 1;
                s.seed_used = b0;
                floor_quality = $rtoi($floor(energy(magnitude[tau][r + 4] - acquire_margin()) / QUALITY_STEP));
                ceiling_quality = $rtoi($floor(energy(magnitude[tau][r + 4] + acquire_margin()) / QUALITY_STEP));
                model_quality = energy(magnitude[tau][r + 4]) / QUALITY_STEP;
                if (ceiling_quality > 255) ceiling_quality = 255;
                if (quality >= floor_quality && quality <= ceiling_quality) quality_ok = 1;
                quality_range = {quality_range, $sformatf(" %0d to %0d", floor_quality, ceiling_quality)};
                if (s.has_burst && must && magnitude[s.tau][peak_r + 4] < peak - 2.0 * acquire_margin()) begin
                  fail($sformatf("bench: carrier %0d peak at tau %0d, burst made at %0d", g, peak_tau, s.tau));
                end
              end
            end else if (!must) begin
              matched = 1;
              s.seed_used = b0;
            end
            why = {why, $sformatf(" [seed %0d thr %0d: peak tau %0d bin %0d E[24:9] %0.1f]", b0,
                                  found[i].threshold, peak_tau, b0 + peak_r, energy(peak) / ENERGY_STEP)};
          end
        end
      end
      if (!matched) begin
        fail($sformatf("carrier %0d slot %0d detect %0d tau %0d bin %0d, expected%s", g, s.seq, detect, tau, bin, why));
      end
      if (detect && matched && !quality_ok) begin
        fail($sformatf("carrier %0d slot %0d quality %0d, model%s", g, s.seq, quality, quality_range));
      end

      // refined frequency, unless a pilot block may have been read after the ring came round to it
      if (detect && matched && written_over(g, s.s0 + tau + 128,
                                            s.s0 + tau + 2 * (64 + (s.wave.blocks - 1) * s.wave.spacing + 8) - 1,
                                            cycle - 9)) begin
        pilots_unchecked++;
        if (verbose) $display("[%0d] carrier %0d slot %0d: pilot blocks written over, refined frequency not checked",
                              cycle, g, s.seq);
      end else if (detect && matched) begin
        real estimate;
        real tolerance;
        real tolerance_true;
        pilots(g, s.s0 + tau, bin, s.wave, s.noise, estimate, tolerance, tolerance_true);
        if (abs_real(real'(refined) - estimate) > tolerance) begin
          fail($sformatf("carrier %0d waveform %0d bin %0d refined frequency %0d, model %0.1f +- %0.1f", g, s.waveform,
                         bin, refined, estimate, tolerance));
        end
        // A burst outside the searched bins is measured eight bins off, so only bursts whose nearest bin is
        // searched, a quarter bin clear of the alias, are held to the truth.
        if (s.has_burst && s.freq * 64.0 >= real'(s.seed_used) - 4.25 && s.freq * 64.0 <= real'(s.seed_used) + 3.25 &&
            abs_real(real'(refined) - s.freq * 262144.0) > tolerance_true) begin
          fail($sformatf("carrier %0d waveform %0d bin %0d refined frequency %0d, burst made at %0.1f +- %0.1f",
                         g, s.waveform, bin, refined, s.freq * 262144.0, tolerance_true));
        end
      end

      if (verbose) begin
        $display("[%0d] descriptor carrier %0d seq %0d terminal %0d waveform %0d detect %0d tau %0d/%0d bin %0d refined %0d (made at %0.0f) quality %0d (%0.1f) seeds %0d..%0d",
                 cycle, g, s.seq, s.terminal, s.waveform, detect, tau, s.tau, bin, refined, s.freq * 262144.0, quality, model_quality,
                 seed_bin(term_state[s.terminal][first]), seed_bin(term_state[s.terminal][last]));
        $display("[%0d] decision of carrier %0d seq %0d:%s", cycle, g, s.seq, why);
      end
      if (s.has_burst && !detect) missed_bursts++;
      if (detect) count_detects++;
      else count_misses++;

      // terminal update with the averaging in force at the descriptor
      begin
        cfg_t        update_cfg[$];
        term_state_t next;
        cfg_window(cycle, cycle + 50, update_cfg);
        foreach (update_cfg[i]) begin
          if (update_cfg[i].avg_shift != update_cfg[0].avg_shift ||
              update_cfg[i].miss_limit != update_cfg[0].miss_limit) begin
            term_unknown[s.terminal] = 1;
          end
        end
        if (term_unknown[s.terminal]) begin
          note($sformatf("terminal %0d no longer predicted", s.terminal));
        end
        next = term_update(term_state[s.terminal][$], detect, refined, tau, quality,
                           update_cfg[$].avg_shift, update_cfg[$].miss_limit);
        term_state[s.terminal].push_back(next);
        term_cycle[s.terminal].push_back(cycle);
      end

      if (detect) begin
        stream_pending[g] = s;
        s.stream_cycle = new[s.samples()];
        s.prev_stream = streams[g].size() != 0 ? streams[g][$] : null;
        stream_setup(s);
        streams[g].push_back(s);
      end
    endfunction

    // the decision sets the stream up, within the job that the order model placed, and before the descriptor
    function void stream_setup(baq_slot s);
      longint word_early;
      longint word_late;
      word_written(s.carrier, s.s0 + 189, word_early, word_late);
      s.setup_early = (s.taken ? s.take_early : word_early + READY_EARLY) + VALID_JOB_MIN;
      s.setup_late = decision_late(s, s.desc_cycle);
    endfunction

    // latest decision of a slot whose descriptor came in a given cycle
    function longint decision_late(baq_slot s, longint cycle);
      longint late;
      late = cycle - 9;
      if (s.taken) begin
        longint job;
        job = s.take_late + VALID_JOB_MAX;
        if (s.take_late < release_cycle + SWEEP_CYCLES) job += SWEEP_CYCLES;
        if (job < late) late = job;
      end
      return late;
    endfunction

    // whether the ring came round to any of the samples from n_first to n_last by a cycle
    function bit written_over(int g, longint n_first, longint n_last, longint by_cycle);
      for (int a = 0; a <= int'(ring_base_alt[g]); a++) begin
        for (longint k = word_of(g, a, n_first); k <= word_of(g, a, n_last); k++) begin
          if (word_time(g, a, k + 512) <= by_cycle) return 1;
        end
      end
      return 0;
    endfunction

    // absolute ring word of sample n under alignment a, and the cycle in which word w was written, NEVER before that
    function longint word_of(int g, int a, longint n);
      return (n - ring_base[g] - a) >>> 2;
    endfunction

    function longint word_time(int g, int a, longint w);
      longint last;
      last = ring_base[g] + a + 4 * w + 3;
      return arrived(g, last) ? arrival[g][last % HISTORY] : NEVER;
    endfunction

    // when a stream read word k, from the port cycles of its samples and, for the first two words, from its setup,
    // the end of the carrier's previous stream and its descriptor
    function void word_read(baq_slot s, int a, longint k, output longint early, output longint late);
      longint n0;
      longint first;
      longint behind;
      longint own;
      n0 = s.s0 + s.tau_measured;
      first = word_of(s.carrier, a, n0);
      if (k < first + 2) begin
        early = s.setup_early;
        if (s.prev_stream != null && s.prev_stream.stream_cycle[s.prev_stream.samples() - 1] - POP_TO_PORT > early) begin
          early = s.prev_stream.stream_cycle[s.prev_stream.samples() - 1] - POP_TO_PORT;
        end
        late = s.desc_cycle - 8;
        return;
      end
      behind = ring_base[s.carrier] + a + 4 * (k - 2) + 3 - n0;
      own = ring_base[s.carrier] + a + 4 * k - n0;
      if (own < 0) own = 0;
      early = s.stream_cycle[behind] > 0 ? s.stream_cycle[behind] - POP_TO_PORT : NEVER;
      late = s.stream_cycle[own] > 0 ? s.stream_cycle[own] - POP_TO_PORT - 1 : NEVER;
    endfunction

    // the sample that a stream should carry: the one written last into its ring word before the read, either one
    // where the read and the write are too close to tell
    function bit stream_value_ok(baq_slot s, int position, logic [15:0] iq, output logic [15:0] expected);
      int     g;
      longint n;
      bit     ok;
      bit     chosen;
      g = s.carrier;
      n = s.s0 + s.tau_measured + position;
      expected = history[g][n % HISTORY];
      ok = 0;
      chosen = 0;
      for (int a = 0; a <= int'(ring_base_alt[g]); a++) begin
        longint k;
        longint early;
        longint late;
        k = word_of(g, a, n);
        word_read(s, a, k, early, late);
        for (int lap = 0; lap <= 2; lap++) begin
          longint written;
          longint newer;
          written = lap == 0 ? -NEVER : word_time(g, a, k + 512 * lap);
          newer = word_time(g, a, k + 512 * (lap + 1));
          if (written == NEVER || written > late + RING_MARGIN) break;
          if (newer != NEVER && newer + RING_MARGIN < early) continue;
          if (!chosen) expected = history[g][(n + 2048 * lap) % HISTORY];
          chosen = 1;
          if (iq === history[g][(n + 2048 * lap) % HISTORY]) ok = 1;
        end
      end
      return ok;
    endfunction

    // events of an ended stream: the write of word k + 512 while k is the next word that it reads, from its setup on
    function void stream_events(baq_slot s);
      int g;
      g = s.carrier;
      for (int a = 0; a <= int'(ring_base_alt[g]); a++) begin
        longint first;
        longint last;
        first = word_of(g, a, s.s0 + s.tau_measured);
        last = word_of(g, a, s.s0 + s.tau_measured + s.samples() - 1);
        for (longint k = first; k <= last; k++) begin
          longint written;
          longint early;
          longint late;
          longint prev_early;
          longint prev_late;
          bit     certain;
          bit     possible;
          written = word_time(g, a, k + 512);
          if (written == NEVER) continue;
          word_read(s, a, k, early, late);
          certain = written > s.setup_late + RING_MARGIN && written + RING_MARGIN < early;
          possible = written + RING_MARGIN > s.setup_early && written <= late + RING_MARGIN;
          if (k > first) begin
            word_read(s, a, k - 1, prev_early, prev_late);
            certain &= prev_late + RING_MARGIN < written;
            possible &= prev_early < written + RING_MARGIN;
          end
          if (!possible) continue;
          if (!event_kind[2 * g + a].exists(k + 512) || event_kind[2 * g + a][k + 512] < (certain ? 2 : 1)) begin
            event_kind[2 * g + a][k + 512] = certain ? 2 : 1;
            event_time[2 * g + a][k + 512] = written;
          end
        end
      end
      s.events_done = 1;
    endfunction

    function void overrun_poll(longint start, longint finish, longint value);
      poll_t poll;
      poll.start = start;
      poll.finish = finish;
      poll.value = value;
      polls.push_back(poll);
    endfunction

    // range of OVERRUNS that a read between two cycles may give
    function void overrun_range(longint start, longint finish, output longint low, output longint high);
      low = 0;
      high = 0;
      for (int g = 0; g < CARRIERS; g++) begin
        longint carrier_low;
        longint carrier_high;
        carrier_low = NEVER;
        carrier_high = 0;
        for (int a = 0; a <= int'(ring_base_alt[g]); a++) begin
          longint count_low;
          longint count_high;
          count_low = 0;
          count_high = 0;
          foreach (event_kind[2 * g + a][w]) begin
            if (event_kind[2 * g + a][w] == 2 && event_time[2 * g + a][w] + COUNT_LATE < start) count_low++;
            if (event_time[2 * g + a][w] <= finish) count_high++;
          end
          if (count_low < carrier_low) carrier_low = count_low;
          if (count_high > carrier_high) carrier_high = count_high;
        end
        low += carrier_low;
        high += carrier_high;
      end
    endfunction

    // once no stream is open, every read of OVERRUNS so far is held to the events
    function void overrun_settle();
      if (!idle()) return;
      foreach (streams[g]) begin
        foreach (streams[g][i]) begin
          if (!streams[g][i].events_done) stream_events(streams[g][i]);
        end
      end
      events_certain = 0;
      foreach (event_kind[i]) begin
        foreach (event_kind[i][w]) begin
          if (i % 2 == 0 && event_kind[i][w] == 2) events_certain++;
        end
      end
      foreach (polls[i]) begin
        longint low;
        longint high;
        overrun_range(polls[i].start, polls[i].finish, low, high);
        polls_checked++;
        if (polls[i].value < low || polls[i].value > high) begin
          fail($sformatf("OVERRUNS read %0d between cycles %0d and %0d, expected %0d to %0d", polls[i].value,
                         polls[i].start, polls[i].finish, low, high));
        end
      end
      polls.delete();
    endfunction

    // one sample of a stream port
    function void stream_sample(int g, logic [15:0] iq, bit first, bit last, longint cycle);
      baq_slot     s;
      logic [15:0] expected;
      now = cycle;
      if (in_reset) begin
        fail($sformatf("stream sample of carrier %0d during the main reset", g));
        return;
      end
      if (first) begin
        if (stream_slot[g] != null) begin
          fail($sformatf("carrier %0d new stream after %0d of %0d samples", g, stream_position[g],
                         stream_slot[g].samples()));
          lost_samples += stream_slot[g].samples() - stream_position[g];
        end
        if (stream_pending[g] == null || stream_pending[g].desc_cycle != cycle) begin
          fail($sformatf("carrier %0d first sample without its descriptor", g));
          stream_slot[g] = null;
          return;
        end
        stream_slot[g] = stream_pending[g];
        stream_pending[g] = null;
        stream_position[g] = 0;
      end
      if (stream_slot[g] == null) begin
        fail($sformatf("carrier %0d stream sample outside a burst", g));
        return;
      end
      s = stream_slot[g];
      samples_streamed++;
      s.stream_cycle[stream_position[g]] = cycle;
      if (!stream_value_ok(s, stream_position[g], iq, expected)) begin
        lost_samples++;
        fail($sformatf("carrier %0d stream sample %0d is %h, expected %h", g, stream_position[g], iq, expected));
      end
      if (last != (stream_position[g] == s.samples() - 1)) begin
        fail($sformatf("carrier %0d last flag %0d on sample %0d of %0d", g, last, stream_position[g], s.samples()));
      end
      stream_position[g]++;
      if (last) stream_end[g] = cycle;
      if (last || stream_position[g] == s.samples()) begin
        if (!last) lost_samples++;
        stream_slot[g] = null;
      end
    endfunction

    // a descriptor whose first sample did not come in its own cycle
    function void end_cycle(longint cycle);
      now = cycle;
      for (int p = 0; p < 4; p++) begin
        order_step(p);
      end
      foreach (stream_pending[g]) begin
        if (stream_pending[g] != null && stream_pending[g].desc_cycle < cycle) begin
          now = cycle;
          fail($sformatf("carrier %0d descriptor without its first sample", g));
          lost_samples += stream_pending[g].samples();
          stream_pending[g] = null;
        end
      end
    endfunction

    function bit idle();
      foreach (expect_desc[g]) begin
        if (expect_desc[g].size() != 0 || stream_slot[g] != null || stream_pending[g] != null) return 0;
      end
      return 1;
    endfunction

    // bursts and streams still owed at the end of a run
    function void close(longint cycle);
      now = cycle;
      overrun_settle();
      if (polls.size() != 0) fail($sformatf("bench: %0d reads of OVERRUNS never checked", polls.size()));
      foreach (expect_desc[g]) begin
        foreach (expect_desc[g][i]) begin
          fail($sformatf("carrier %0d slot %0d (s0 %0d) got no descriptor", g, expect_desc[g][i].seq,
                         expect_desc[g][i].s0));
          if (expect_desc[g][i].has_burst && expect_desc[g][i].wave_valid) begin
            missed_bursts++;
            lost_samples += expect_desc[g][i].samples();
          end
        end
        if (stream_slot[g] != null) begin
          fail($sformatf("carrier %0d stream ended after %0d of %0d samples", g, stream_position[g],
                         stream_slot[g].samples()));
          lost_samples += stream_slot[g].samples() - stream_position[g];
        end
      end
    endfunction
  endclass

endpackage
