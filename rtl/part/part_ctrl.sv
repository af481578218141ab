module part_ctrl (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             slot_valid,
  input  logic             slot_dropped,
  input  logic [1:0]       slot_carrier,
  input  logic [10:0]      slot_s0,
  input  logic [7:0]       slot_terminal,
  input  logic [3:0]       slot_waveform,
  input  logic [3:0][10:0] ring_fill,

  output logic             wave_req,
  output logic [7:0]       wave_addr,
  input  logic             wave_valid,
  input  logic [31:0]      wave_data,

  output logic             seed_req,
  output logic [1:0]       seed_carrier,
  output logic [7:0]       seed_terminal,
  input  logic             seed_valid,
  input  logic [1:0]       seed_tag,
  input  logic [6:0]       seed_data,

  input  logic [15:0]      cfg_threshold,
  output logic [15:0]      threshold,

  output logic             corr_start,
  output logic [1:0]       job_carrier,
  output logic [10:0]      job_base,
  output logic [6:0]       job_seed_bin,
  output logic [127:0]     job_preamble,
  input  logic             corr_busy,

  input  logic             res_valid,
  input  logic [5:0]       res_tau,
  input  logic [6:0]       res_bin,
  input  logic [7:0]       res_quality,
  input  logic             res_detect,

  output logic             pj_valid,
  output logic [1:0]       pj_carrier,
  output logic             pj_detect,
  output logic             pj_wave_error,
  output logic [10:0]      pj_n0,
  output logic [10:0]      pj_s0,
  output logic [6:0]       pj_bin,
  output logic [15:0]      pj_pattern,
  output logic [4:0]       pj_count,
  output logic             pj_spacing,
  output logic [9:0]       pj_length,
  output logic [7:0]       pj_terminal,
  output logic [3:0]       pj_waveform,
  output logic [5:0]       pj_tau,
  output logic [7:0]       pj_quality,
  input  logic [3:0]       pj_done,

  output logic             st_valid,
  output logic [1:0]       st_carrier,
  output logic [10:0]      st_n0,
  output logic [10:0]      st_count,

  input  logic             overrun,

  output logic             evt_slot,
  output logic             evt_detect,
  output logic             evt_miss,
  output logic             evt_wave_error,
  output logic             evt_dropped,
  output logic             evt_overrun
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_FETCH,
    S_FETCH_WAIT,
    S_SEED,
    S_SEED_WAIT,
    S_START,
    S_RUN,
    S_ISSUE
  } job_state_t;

  localparam logic [10:0] WINDOW = 11'd190;

  logic                  test_enable;

  logic                  wave_valid_q;
  logic [31:0]           wave_data_q;
  logic                  seed_valid_q;
  logic [1:0]            seed_tag_q;
  logic [6:0]            seed_data_q;

  logic [3:0]            push;
  logic                  push_full;
  logic [3:0][1:0]       queue_count;
  logic [3:0]            write_ptr;
  logic [3:0]            read_ptr;
  logic [3:0][1:0]       entry_load;
  logic [3:0][1:0]       entry_clk;
  logic [3:0][1:0][10:0] entry_s0;
  logic [3:0][1:0][7:0]  entry_terminal;
  logic [3:0][1:0][3:0]  entry_waveform;
  logic [3:0][1:0][10:0] entry_distance;
  logic [3:0][1:0]       window_ready;

  logic [3:0]            pilot_open;
  logic [3:0]            candidate;
  logic [1:0]            rotation;
  logic                  pick;
  logic [1:0]            pick_carrier;

  job_state_t            state;
  logic [2:0]            word;
  logic                  word_taken;
  logic                  header_invalid;
  logic                  header_ok;
  logic [4:0]            header_count;
  logic [9:0]            header_length;
  logic [9:0]            header_span;
  logic                  wave_error;
  logic                  seed_taken;

  logic                  pick_clk;
  logic [5:0]            word_load;
  logic [5:0]            word_clk;
  logic                  seed_clk;
  logic                  result_clk;

  logic [10:0]           job_s0;
  logic [7:0]            job_terminal;
  logic [3:0]            job_waveform;
  logic [9:0]            job_length;
  logic [4:0]            job_count;
  logic                  job_spacing;
  logic [15:0]           job_pattern;
  logic [5:0]            job_tau;
  logic [6:0]            job_bin;
  logic [7:0]            job_quality;
  logic                  job_detect;
  logic [10:0]           job_n0;

  assign test_enable = scan_en | test_mode;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_valid_q <= 1'b0;
      wave_data_q  <= '0;
      seed_valid_q <= 1'b0;
      seed_tag_q   <= '0;
      seed_data_q  <= '0;
      threshold    <= '0;
    end else begin
      wave_valid_q <= wave_valid;
      wave_data_q  <= wave_data;
      seed_valid_q <= seed_valid;
      seed_tag_q   <= seed_tag;
      seed_data_q  <= seed_data;
      threshold    <= cfg_threshold;
    end
  end

  // slot queues, two entries per carrier
  assign push_full = queue_count[slot_carrier] == 2'd2;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      push[c] = slot_valid && !push_full && (slot_carrier == c[1:0]);
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_queue
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign entry_load[c][e] = push[c] && (write_ptr[c] == e[0]);

      baq_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[c][e]),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[c][e])
      );

      logic [10:0] slot_base;
      logic [7:0]  slot_term;
      logic [3:0]  slot_wave;

      always_ff @(posedge entry_clk[c][e] or negedge rst_n) begin
        if (!rst_n) begin
          slot_base <= '0;
          slot_term <= '0;
          slot_wave <= '0;
        end else begin
          slot_base <= slot_s0;
          slot_term <= slot_terminal;
          slot_wave <= slot_waveform;
        end
      end

      assign entry_s0[c][e]       = slot_base;
      assign entry_terminal[c][e] = slot_term;
      assign entry_waveform[c][e] = slot_wave;

      // the distance wraps, so it is read only in its lower half; the flag
      // holds the result in case the slot waits longer than that
      assign entry_distance[c][e] = ring_fill[c] - entry_s0[c][e];

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window_ready[c][e] <= 1'b0;
        end else if (entry_load[c][e]) begin
          window_ready[c][e] <= 1'b0;
        end else if (!entry_distance[c][e][10] && (entry_distance[c][e] >= WINDOW)) begin
          window_ready[c][e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      write_ptr   <= '0;
      read_ptr    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (push[c]) begin
          write_ptr[c] <= !write_ptr[c];
        end
        if (pick && (pick_carrier == c[1:0])) begin
          read_ptr[c] <= !read_ptr[c];
        end
        queue_count[c] <= queue_count[c] + {1'b0, push[c]} - {1'b0, pick && (pick_carrier == c[1:0])};
      end
    end
  end

  // dispatch in rotation
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate[c] = (queue_count[c] != '0) && window_ready[c][read_ptr[c]] && !pilot_open[c];
    end
  end

  always_comb begin
    pick         = 1'b0;
    pick_carrier = rotation;
    for (int k = 3; k >= 0; k--) begin
      if (candidate[rotation + k[1:0]]) begin
        pick         = (state == S_IDLE) && !corr_busy;
        pick_carrier = rotation + k[1:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (pick) begin
      rotation <= pick_carrier + 2'd1;
    end
  end

  // job sequence
  assign word_taken     = (state == S_FETCH_WAIT) && wave_valid_q;
  assign header_invalid = word_taken && (word == 3'd0) && !header_ok;

  // header rules
  assign header_count   = wave_data_q[14:10];
  assign header_length  = wave_data_q[9:0];
  assign header_span    = wave_data_q[15] ? {header_count - 5'd1, 5'd0} : {1'b0, header_count - 5'd1, 4'd0};
  assign header_ok      = wave_data_q[31]
                          && (header_count != 5'd0)
                          && (header_count <= 5'd22)
                          && (header_length >= 10'd540)
                          && (header_length <= 10'd775)
                          && ({1'b0, header_span} + 11'd72 <= {1'b0, header_length});
  assign seed_taken     = (state == S_SEED_WAIT) && seed_valid_q && (seed_tag_q == job_carrier);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= S_IDLE;
      word       <= '0;
      wave_error <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (pick) begin
            state      <= S_FETCH;
            word       <= '0;
            wave_error <= 1'b0;
          end
        end
        S_FETCH: begin
          state <= S_FETCH_WAIT;
        end
        S_FETCH_WAIT: begin
          if (header_invalid) begin
            state      <= S_ISSUE;
            wave_error <= 1'b1;
          end else if (word_taken && (word == 3'd5)) begin
            state <= S_SEED;
          end else if (word_taken) begin
            state <= S_FETCH;
            word  <= word + 3'd1;
          end
        end
        S_SEED: begin
          state <= S_SEED_WAIT;
        end
        S_SEED_WAIT: begin
          if (seed_taken) begin
            state <= S_START;
          end
        end
        S_START: begin
          state <= S_RUN;
        end
        S_RUN: begin
          if (res_valid) begin
            state <= S_ISSUE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_open <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if ((state == S_ISSUE) && (job_carrier == c[1:0])) begin
          pilot_open[c] <= 1'b1;
        end else if (pj_done[c]) begin
          pilot_open[c] <= 1'b0;
        end
      end
    end
  end

  // job registers
  baq_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (test_enable),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_carrier  <= '0;
      job_s0       <= '0;
      job_terminal <= '0;
      job_waveform <= '0;
    end else begin
      job_carrier  <= pick_carrier;
      job_s0       <= entry_s0[pick_carrier][read_ptr[pick_carrier]];
      job_terminal <= entry_terminal[pick_carrier][read_ptr[pick_carrier]];
      job_waveform <= entry_waveform[pick_carrier][read_ptr[pick_carrier]];
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_word
    assign word_load[i] = word_taken && (word == i[2:0]);

    baq_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[i]),
      .test_enable (test_enable),
      .gated_clk   (word_clk[i])
    );
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      job_length  <= '0;
      job_count   <= '0;
      job_spacing <= 1'b0;
    end else begin
      job_length  <= wave_data_q[9:0];
      job_count   <= wave_data_q[14:10];
      job_spacing <= wave_data_q[15];
    end
  end

  for (genvar i = 1; i < 5; i++) begin : g_preamble
    logic [31:0] preamble_word;

    always_ff @(posedge word_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        preamble_word <= '0;
      end else begin
        preamble_word <= wave_data_q;
      end
    end

    assign job_preamble[32*i-1 -: 32] = preamble_word;
  end

  always_ff @(posedge word_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      job_pattern <= '0;
    end else begin
      job_pattern <= wave_data_q[15:0];
    end
  end

  baq_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_taken),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_seed_bin <= '0;
    end else begin
      job_seed_bin <= seed_data_q;
    end
  end

  baq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((state == S_RUN) && res_valid),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_tau     <= '0;
      job_bin     <= '0;
      job_quality <= '0;
      job_detect  <= 1'b0;
      job_n0      <= '0;
    end else begin
      job_tau     <= res_tau;
      job_bin     <= res_bin;
      job_quality <= res_quality;
      job_detect  <= res_detect;
      job_n0      <= job_s0 + {5'd0, res_tau};
    end
  end

  // correlator job
  assign corr_start = state == S_START;
  assign job_base   = job_s0;

  // pilot job and stream setup
  assign pj_valid      = state == S_ISSUE;
  assign pj_carrier    = job_carrier;
  assign pj_detect     = job_detect && !wave_error;
  assign pj_wave_error = wave_error;
  assign pj_n0         = job_n0;
  assign pj_s0         = job_s0;
  assign pj_bin        = pj_detect ? job_bin : '0;
  assign pj_pattern    = job_pattern;
  assign pj_count      = job_count;
  assign pj_spacing    = job_spacing;
  assign pj_length     = job_length;
  assign pj_terminal   = job_terminal;
  assign pj_waveform   = job_waveform;
  assign pj_tau        = pj_detect ? job_tau : '0;
  assign pj_quality    = pj_detect ? job_quality : '0;

  assign st_valid   = pj_valid && pj_detect;
  assign st_carrier = job_carrier;
  assign st_n0      = job_n0;
  assign st_count   = {job_length, 1'b0};

  // partition output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_req       <= 1'b0;
      wave_addr      <= '0;
      seed_req       <= 1'b0;
      seed_carrier   <= '0;
      seed_terminal  <= '0;
      evt_slot       <= 1'b0;
      evt_detect     <= 1'b0;
      evt_miss       <= 1'b0;
      evt_wave_error <= 1'b0;
      evt_dropped    <= 1'b0;
      evt_overrun    <= 1'b0;
    end else begin
      wave_req       <= state == S_FETCH;
      seed_req       <= state == S_SEED;
      evt_slot       <= slot_valid && !push_full;
      evt_detect     <= pj_valid && pj_detect;
      evt_miss       <= pj_valid && !pj_detect && !wave_error;
      evt_wave_error <= pj_valid && wave_error;
      evt_dropped    <= slot_dropped || (slot_valid && push_full);
      evt_overrun    <= overrun;
      if (state == S_FETCH) begin
        wave_addr <= {job_waveform, 1'b0, word};
      end
      if (state == S_SEED) begin
        seed_carrier  <= job_carrier;
        seed_terminal <= job_terminal;
      end
    end
  end

endmodule
