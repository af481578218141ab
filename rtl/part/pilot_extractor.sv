module pilot_extractor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             pj_valid,
  input  logic [1:0]       pj_carrier,
  input  logic             pj_detect,
  input  logic             pj_wave_error,
  input  logic [10:0]      pj_n0,
  input  logic [10:0]      pj_s0,
  input  logic [6:0]       pj_bin,
  input  logic [15:0]      pj_pattern,
  input  logic [4:0]       pj_count,
  input  logic             pj_spacing,
  input  logic [9:0]       pj_length,
  input  logic [7:0]       pj_terminal,
  input  logic [3:0]       pj_waveform,
  input  logic [5:0]       pj_tau,
  input  logic [7:0]       pj_quality,
  output logic [3:0]       pj_done,

  input  logic [3:0][10:0] ring_fill,
  output logic [1:0]       pilot_carrier,
  output logic             pilot_rd_req,
  output logic [8:0]       pilot_rd_addr,
  input  logic             pilot_rd_gnt,
  input  logic             pilot_rd_valid,
  input  logic [63:0]      pilot_rd_data,

  input  logic [3:0]       stream_busy,
  input  logic [3:0]       prefetch_ready,
  output logic             launch_last,
  output logic [1:0]       launch_carrier,

  input  logic             rec_grant,
  output logic             rec_valid,
  output logic             rec_last,
  output logic [54:0]      rec_data
);

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_SETUP,
    ENGINE_FETCH,
    ENGINE_ALIGN
  } engine_state_t;

  typedef struct packed {
    logic        detect;
    logic        wave_error;
    logic [10:0] base;
    logic [10:0] final_need;
    logic [6:0]  bin;
    logic [15:0] pattern;
    logic [4:0]  last_index;
    logic        spacing;
    logic [7:0]  terminal;
    logic [3:0]  waveform;
    logic [5:0]  tau;
    logic [7:0]  quality;
  } job_t;

  logic               test_enable;

  logic               grant_q;
  logic               grant_delay;
  logic               start_slot;

  job_t               new_job;
  logic               new_detect;
  logic [3:0]         job_load;
  logic [3:0]         job_clk;
  job_t               job [4];
  logic [3:0]         active;
  logic [3:0][4:0]    block_index;

  engine_state_t      state;
  logic [1:0]         select;
  logic               select_active;
  logic               select_detect;
  logic               select_wave_error;
  logic               select_spacing;
  logic [10:0]        select_base;
  logic [10:0]        select_final_need;
  logic [5:0]         select_bin;
  logic [15:0]        select_pattern;
  logic [4:0]         select_last_index;
  logic [4:0]         select_index;
  logic [10:0]        select_fill;
  logic               select_busy;
  logic               select_prefetch;
  logic [10:0]        block_offset;
  logic               on_last;
  logic [10:0]        need;
  logic [10:0]        distance;
  logic               in_ring;
  logic               final_ok;
  logic               pick;
  logic               picked;
  logic [10:0]        first_sample;
  logic [5:0]         start_rotation;
  logic               setup_fetch;

  logic [2:0]         requests_left;
  logic               granted;
  logic [2:0]         return_index;
  logic               lane_odd;
  logic               straddle;
  logic               take_lower;
  logic               take_upper;
  logic [15:0]        lower_lane;
  logic [15:0]        upper_lane;
  logic               hold_clk;
  logic [15:0]        held_sample;
  logic               held_pending;
  logic               feed_valid;
  logic [15:0]        feed_sample;
  logic [5:0]         rotation;
  logic [5:0]         rotation_step;

  logic               rotated_valid;
  logic signed [8:0]  rotated_i;
  logic signed [8:0]  rotated_q;
  logic [2:0]         symbol;
  logic [2:0]         next_symbol;
  logic [1:0]         pilot_symbol;
  logic signed [9:0]  signed_i;
  logic signed [9:0]  signed_q;
  logic signed [9:0]  crossed_i;
  logic signed [9:0]  crossed_q;
  logic signed [10:0] term_i;
  logic signed [10:0] term_q;
  logic               accumulate_enable;
  logic               accumulate_clk;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic               block_done;

  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic [11:0]        cordic_phase;
  logic [1:0]         record_carrier;
  logic [4:0]         record_index;
  logic               record_last;
  logic               record_detect;

  logic               phase_valid;
  logic               phase_last;
  logic [11:0]        phase;
  logic               launch_detect;
  logic               launch_wave_error;
  logic               launch_spacing;
  logic [7:0]         launch_terminal;
  logic [3:0]         launch_waveform;
  logic [5:0]         launch_tau;
  logic [6:0]         launch_bin;
  logic [7:0]         launch_quality;
  logic               launch_clk;
  logic [54:0]        record;

  assign test_enable = scan_en | test_mode;

  // grant rhythm
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_q     <= 1'b0;
      grant_delay <= 1'b0;
    end else begin
      grant_q     <= rec_grant;
      grant_delay <= grant_q;
    end
  end

  // phase_valid rises 27 cycles after the CORDIC start, three more than a
  // multiple of four, so a start in the cycle after a registered grant puts
  // the phase register in a grant cycle and the record in the next one
  assign start_slot = grant_delay;

  // job contexts
  assign new_detect = pj_detect && !pj_wave_error;

  always_comb begin
    new_job.detect     = new_detect;
    new_job.wave_error = pj_wave_error;
    new_job.base       = new_detect ? pj_n0 : pj_s0;
    new_job.final_need = {pj_length, 1'b0} + (new_detect ? 11'h7ff : 11'd63);
    new_job.bin        = pj_bin;
    new_job.pattern    = pj_pattern;
    new_job.last_index = pj_count - 5'd1;
    new_job.spacing    = pj_spacing;
    new_job.terminal   = pj_terminal;
    new_job.waveform   = pj_waveform;
    new_job.tau        = pj_tau;
    new_job.quality    = pj_quality;
  end

  for (genvar c = 0; c < 4; c++) begin : g_job
    job_t stored_job;

    assign job_load[c] = pj_valid && (pj_carrier == c);

    baq_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_load[c]),
      .test_enable (test_enable),
      .gated_clk   (job_clk[c])
    );

    always_ff @(posedge job_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        stored_job <= '0;
      end else begin
        stored_job <= new_job;
      end
    end

    assign job[c] = stored_job;
  end

  // job progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= '0;
      block_index <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (job_load[c]) begin
          active[c]      <= 1'b1;
          block_index[c] <= '0;
        end else if (cordic_start && (select == 2'(c))) begin
          active[c]      <= !on_last;
          block_index[c] <= block_index[c] + 5'd1;
        end
      end
    end
  end

  // context read port
  // the idle engine scans the carriers in turn and a busy one reads its own,
  // so one set of readiness logic serves all four
  assign select_active     = active[select];
  assign select_detect     = job[select].detect;
  assign select_wave_error = job[select].wave_error;
  assign select_spacing    = job[select].spacing;
  assign select_base       = job[select].base;
  assign select_final_need = job[select].final_need;
  assign select_bin        = job[select].bin[5:0];
  assign select_pattern    = job[select].pattern;
  assign select_last_index = job[select].last_index;
  assign select_index      = block_index[select];
  assign select_fill       = ring_fill[select];
  assign select_busy       = stream_busy[select];
  assign select_prefetch   = prefetch_ready[select];

  // block readiness
  assign block_offset = select_spacing ? {select_index, 6'd0} : {1'b0, select_index, 5'd0};
  assign on_last      = !select_detect || (select_index == select_last_index);
  assign need         = on_last ? select_final_need : block_offset + 11'd142;
  assign distance     = select_fill - select_base;
  assign in_ring      = distance > need;
  assign final_ok     = !select_busy && (select_wave_error || (in_ring && (select_prefetch || !select_detect)));
  assign pick         = (state == ENGINE_IDLE) && !picked && select_active && (on_last ? final_ok : in_ring);

  // block engine
  assign first_sample   = select_base + 11'd128 + block_offset;
  assign start_rotation = select_spacing ? {select_bin[0] & select_index[0], 5'd0} : {select_bin[1:0] * select_index[1:0], 4'd0};
  assign setup_fetch    = (state == ENGINE_SETUP) && select_detect;
  assign block_done     = rotated_valid && (symbol == 3'd7);
  assign cordic_start   = (state == ENGINE_ALIGN) && start_slot && !cordic_busy;

  // a carrier found ready is taken one cycle later, after the scan has moved
  // on, so the engine steps back to it (its context cannot change meanwhile)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= ENGINE_IDLE;
      select <= '0;
      picked <= 1'b0;
    end else begin
      picked <= pick;
      case (state)
        ENGINE_IDLE: begin
          if (picked) begin
            state  <= ENGINE_SETUP;
            select <= select - 2'd1;
          end else begin
            select <= select + 2'd1;
          end
        end
        ENGINE_SETUP: begin
          state <= select_detect ? ENGINE_FETCH : ENGINE_ALIGN;
        end
        ENGINE_FETCH: begin
          if (block_done) begin
            state <= ENGINE_ALIGN;
          end
        end
        default: begin
          if (cordic_start) begin
            state  <= ENGINE_IDLE;
            select <= select + 2'd1;
          end
        end
      endcase
    end
  end

  assign pilot_carrier = select;

  // ring reads, spaced so that no two words return in adjacent cycles
  assign granted = pilot_rd_req && pilot_rd_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_rd_req  <= 1'b0;
      pilot_rd_addr <= '0;
      requests_left <= '0;
    end else if (setup_fetch) begin
      pilot_rd_req  <= 1'b1;
      pilot_rd_addr <= first_sample[10:2];
      requests_left <= first_sample[1] ? 3'd5 : 3'd4;
    end else if (granted) begin
      pilot_rd_req  <= 1'b0;
      pilot_rd_addr <= pilot_rd_addr + 9'd1;
      requests_left <= requests_left - 3'd1;
    end else begin
      pilot_rd_req  <= requests_left != 3'd0;
    end
  end

  // sample feed
  // a block that starts in the upper half of a word spans five words, of which
  // the first gives only its upper sample and the last only its lower one
  assign take_lower = !(straddle && (return_index == 3'd0));
  assign take_upper = !(straddle && (return_index == 3'd4));
  assign lower_lane = lane_odd ? pilot_rd_data[31:16] : pilot_rd_data[15:0];
  assign upper_lane = lane_odd ? pilot_rd_data[63:48] : pilot_rd_data[47:32];

  baq_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (pilot_rd_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sample <= '0;
    end else begin
      held_sample <= upper_lane;
    end
  end

  assign feed_valid  = pilot_rd_valid || held_pending;
  assign feed_sample = held_pending ? held_sample : (take_lower ? lower_lane : upper_lane);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_index  <= '0;
      lane_odd      <= 1'b0;
      straddle      <= 1'b0;
      held_pending  <= 1'b0;
      rotation      <= '0;
      rotation_step <= '0;
    end else if (setup_fetch) begin
      return_index  <= '0;
      lane_odd      <= first_sample[0];
      straddle      <= first_sample[1];
      rotation      <= start_rotation;
      rotation_step <= select_bin;
    end else begin
      if (pilot_rd_valid) begin
        return_index <= return_index + 3'd1;
      end
      held_pending <= pilot_rd_valid && take_lower && take_upper;
      if (feed_valid) begin
        rotation <= rotation + rotation_step;
      end
    end
  end

  // derotation by the measured bin
  // symbols are two samples apart, so the phase is even and counts in units
  // of 2/128 cycle
  baq_derotator u_derotator (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (feed_valid),
    .in_iq     (feed_sample),
    .phase     ({rotation, 1'b0}),
    .out_valid (rotated_valid),
    .out_i     (rotated_i),
    .out_q     (rotated_q)
  );

  // correlation with the pilot pattern
  assign next_symbol  = symbol + 3'd1;
  assign signed_i     = pilot_symbol[0] ? -10'(rotated_i) : 10'(rotated_i);
  assign signed_q     = pilot_symbol[1] ? -10'(rotated_q) : 10'(rotated_q);
  assign crossed_i    = pilot_symbol[1] ? 10'(rotated_i) : -10'(rotated_i);
  assign crossed_q    = pilot_symbol[0] ? -10'(rotated_q) : 10'(rotated_q);
  assign term_i       = 11'(signed_i) + 11'(signed_q);
  assign term_q       = 11'(crossed_q) + 11'(crossed_i);

  assign accumulate_enable = setup_fetch || rotated_valid;

  baq_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate_enable),
    .test_enable (test_enable),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol       <= '0;
      pilot_symbol <= '0;
      sum_i        <= '0;
      sum_q        <= '0;
    end else if (setup_fetch) begin
      symbol       <= '0;
      pilot_symbol <= select_pattern[1:0];
      sum_i        <= '0;
      sum_q        <= '0;
    end else begin
      symbol       <= next_symbol;
      pilot_symbol <= select_pattern[{next_symbol, 1'b0} +: 2];
      sum_i        <= sum_i + 14'(term_i);
      sum_q        <= sum_q + 14'(term_q);
    end
  end

  // phase
  baq_cordic u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (cordic_start),
    .in_i        (sum_i),
    .in_q        (sum_q),
    .busy        (cordic_busy),
    .done        (cordic_done),
    .phase       (cordic_phase)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_carrier <= '0;
      record_index   <= '0;
      record_last    <= 1'b0;
      record_detect  <= 1'b0;
    end else if (cordic_start) begin
      record_carrier <= select;
      record_index   <= select_index;
      record_last    <= on_last;
      record_detect  <= select_detect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_last  <= 1'b0;
      phase       <= '0;
    end else begin
      phase_valid <= cordic_done;
      phase_last  <= cordic_done && record_last;
      if (cordic_done) begin
        phase <= record_detect ? cordic_phase : 12'd0;
      end
    end
  end

  // record launch
  assign launch_detect     = job[record_carrier].detect;
  assign launch_wave_error = job[record_carrier].wave_error;
  assign launch_spacing    = job[record_carrier].spacing;
  assign launch_terminal   = job[record_carrier].terminal;
  assign launch_waveform   = job[record_carrier].waveform;
  assign launch_tau        = job[record_carrier].tau;
  assign launch_bin        = job[record_carrier].bin;
  assign launch_quality    = job[record_carrier].quality;

  always_comb begin
    record       = '0;
    record[1:0]  = record_carrier;
    record[6:2]  = record_index;
    record[18:7] = phase;
    record[54]   = launch_spacing;
    if (phase_last) begin
      record[26:19] = launch_terminal;
      record[30:27] = launch_waveform;
      record[31]    = launch_detect;
      record[32]    = launch_wave_error;
    end
    if (phase_last && launch_detect) begin
      record[38:33] = launch_tau;
      record[45:39] = launch_bin;
      record[53:46] = launch_quality;
    end
  end

  baq_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (test_enable),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else begin
      rec_data <= record;
    end
  end

  assign launch_carrier = rec_data[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid   <= 1'b0;
      rec_last    <= 1'b0;
      launch_last <= 1'b0;
      pj_done     <= '0;
    end else begin
      rec_valid   <= phase_valid;
      rec_last    <= phase_valid && phase_last;
      launch_last <= phase_valid && phase_last && record_detect;
      for (int c = 0; c < 4; c++) begin
        pj_done[c] <= phase_valid && phase_last && (record_carrier == 2'(c));
      end
    end
  end

endmodule
