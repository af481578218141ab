module streamer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             st_valid,
  input  logic [1:0]       st_carrier,
  input  logic [10:0]      st_n0,
  input  logic [10:0]      st_count,

  input  logic             launch_last,
  input  logic [1:0]       launch_carrier,
  output logic [3:0]       prefetch_ready,
  output logic [3:0]       stream_busy,

  output logic [3:0]       rd_req,
  output logic [3:0][8:0]  rd_addr,
  input  logic [3:0]       rd_gnt,
  input  logic [3:0]       rd_valid,
  input  logic [3:0][63:0] rd_data,

  input  logic [3:0]       wr_req,
  input  logic [8:0]       wr_addr,
  output logic             overrun,

  output logic [15:0]      e_iq,
  output logic [1:0]       e_carrier,
  output logic             e_valid,
  output logic             e_first,
  output logic             e_last
);

  typedef enum logic [2:0] {
    IDLE,
    PREFETCH,
    READY,
    RELEASE,
    STREAM
  } stream_state_t;

  localparam int RELEASE_DELAY = 5;

  logic                   test_enable;

  logic [8:0]             setup_last_word;
  logic [8:0]             setup_words;

  logic [3:0]             pend_valid;
  logic [3:0]             pend_load;
  logic [3:0]             pend_clk;
  logic [3:0][8:0]        pend_word;
  logic [3:0][8:0]        pend_words;
  logic [3:0][10:0]       pend_count;
  logic [3:0][1:0]        pend_offset;

  stream_state_t [3:0]    state;
  logic [3:0][8:0]        rd_word;
  logic [3:0][8:0]        words_left;
  logic [3:0][10:0]       samples_left;
  logic [3:0][1:0]        sample_index;

  logic [3:0][1:0][63:0]  buffer;
  logic [3:0][1:0]        buffer_load;
  logic [3:0][1:0]        buffer_clk;
  logic [3:0]             head;
  logic [3:0]             tail;
  logic [3:0][1:0]        held;
  logic [3:0][1:0]        in_flight;

  logic [RELEASE_DELAY:1]      release_valid;
  logic [RELEASE_DELAY:1][1:0] release_carrier;
  logic                        forced;
  logic [1:0]                  forced_carrier;

  logic [3:0]             stream_ready;
  logic [3:0][3:0]        older;
  logic [5:0]             served_later;
  logic [3:0]             oldest;
  logic                   rotation_hit;
  logic [1:0]             rotation_carrier;
  logic                   serve;
  logic [1:0]             serve_carrier;
  logic [3:0]             pop;
  logic [3:0]             pop_word;
  logic [3:0]             pop_last;
  logic [3:0][15:0]       head_sample;
  logic [3:0]             overrun_hit;

  assign test_enable = scan_en | test_mode;

  // setup, held until the carrier's previous stream has ended
  assign setup_last_word = 9'((st_n0 + st_count - 11'd1) >> 2);
  assign setup_words     = setup_last_word - st_n0[10:2] + 9'd1;

  for (genvar c = 0; c < 4; c++) begin : g_pend
    assign pend_load[c] = st_valid && (st_carrier == c[1:0]);

    baq_clock_gate u_pend_gate (
      .clk         (clk),
      .enable      (pend_load[c]),
      .test_enable (test_enable),
      .gated_clk   (pend_clk[c])
    );

    logic [8:0]  first_word;
    logic [8:0]  word_total;
    logic [10:0] sample_total;
    logic [1:0]  first_offset;

    always_ff @(posedge pend_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        first_word   <= '0;
        word_total   <= '0;
        sample_total <= '0;
        first_offset <= '0;
      end else begin
        first_word   <= st_n0[10:2];
        word_total   <= setup_words;
        sample_total <= st_count;
        first_offset <= st_n0[1:0];
      end
    end

    assign pend_word[c]   = first_word;
    assign pend_words[c]  = word_total;
    assign pend_count[c]  = sample_total;
    assign pend_offset[c] = first_offset;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (pend_load[c]) begin
          pend_valid[c] <= 1'b1;
        end else if (state[c] == IDLE) begin
          pend_valid[c] <= 1'b0;
        end
      end
    end
  end

  // ring reads
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rd_req[c]  = (state[c] != IDLE) && (words_left[c] != '0) && ({1'b0, held[c]} + {1'b0, in_flight[c]} < 3'd2);
      rd_addr[c] = rd_word[c];
    end
  end

  // prefetch buffers
  for (genvar c = 0; c < 4; c++) begin : g_buffer
    for (genvar e = 0; e < 2; e++) begin : g_entry
      assign buffer_load[c][e] = rd_valid[c] && (tail[c] == e[0]);

      baq_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (buffer_load[c][e]),
        .test_enable (test_enable),
        .gated_clk   (buffer_clk[c][e])
      );

      logic [63:0] buffer_word;

      always_ff @(posedge buffer_clk[c][e] or negedge rst_n) begin
        if (!rst_n) begin
          buffer_word <= '0;
        end else begin
          buffer_word <= rd_data[c];
        end
      end

      assign buffer[c][e] = buffer_word;
    end

    assign head_sample[c] = buffer[c][head[c]][16 * sample_index[c] +: 16];
  end

  // first sample release, a fixed delay after the last record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid   <= '0;
      release_carrier <= '0;
    end else begin
      release_valid[1]   <= launch_last && (state[launch_carrier] == READY);
      release_carrier[1] <= launch_carrier;
      for (int s = 2; s <= RELEASE_DELAY; s++) begin
        release_valid[s]   <= release_valid[s-1];
        release_carrier[s] <= release_carrier[s-1];
      end
    end
  end

  assign forced         = release_valid[RELEASE_DELAY];
  assign forced_carrier = release_carrier[RELEASE_DELAY];

  // rotation over the streaming carriers, least recently served first
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      stream_ready[c] = (state[c] == STREAM) && (held[c] != '0);
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      oldest[c] = stream_ready[c];
      for (int d = 0; d < 4; d++) begin
        if ((d != c) && stream_ready[d] && !older[c][d]) begin
          oldest[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    rotation_hit     = 1'b0;
    rotation_carrier = '0;
    for (int c = 0; c < 4; c++) begin
      if (oldest[c]) begin
        rotation_hit     = 1'b1;
        rotation_carrier = 2'(c);
      end
    end
  end

  // a release takes the port ahead of the rotation, and then counts as
  // that carrier's turn, so every other carrier still waits four cycles at most
  assign serve         = forced || rotation_hit;
  assign serve_carrier = forced ? forced_carrier : rotation_carrier;

  // service order, one bit for each pair of carriers: set when the lower
  // carrier was served after the higher one, so that reset clears every bit
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        if (c < d) begin
          older[c][d] = !served_later[c * (7 - c) / 2 + d - c - 1];
        end else if (c > d) begin
          older[c][d] = served_later[d * (7 - d) / 2 + c - d - 1];
        end else begin
          older[c][d] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_later <= '0;
    end else if (serve) begin
      for (int c = 0; c < 4; c++) begin
        for (int d = c + 1; d < 4; d++) begin
          if (serve_carrier == 2'(c)) begin
            served_later[c * (7 - c) / 2 + d - c - 1] <= 1'b1;
          end else if (serve_carrier == 2'(d)) begin
            served_later[c * (7 - c) / 2 + d - c - 1] <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      pop[c]      = serve && (serve_carrier == c[1:0]);
      pop_last[c] = samples_left[c] == 11'd1;
      pop_word[c] = pop[c] && ((sample_index[c] == 2'd3) || pop_last[c]);
    end
  end

  // carrier contexts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= {4{IDLE}};
      rd_word      <= '0;
      words_left   <= '0;
      samples_left <= '0;
      sample_index <= '0;
      head         <= '0;
      tail         <= '0;
      held         <= '0;
      in_flight    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        case (state[c])
          IDLE: begin
            if (pend_valid[c]) begin
              state[c]        <= PREFETCH;
              rd_word[c]      <= pend_word[c];
              words_left[c]   <= pend_words[c];
              samples_left[c] <= pend_count[c];
              sample_index[c] <= pend_offset[c];
            end
          end
          PREFETCH: begin
            if (held[c] == 2'd2) begin
              state[c] <= READY;
            end
          end
          READY: begin
            if (launch_last && (launch_carrier == c[1:0])) begin
              state[c] <= RELEASE;
            end
          end
          RELEASE: begin
            if (pop[c]) begin
              state[c] <= STREAM;
            end
          end
          default: begin
            if (pop[c] && pop_last[c]) begin
              state[c] <= IDLE;
            end
          end
        endcase

        if (rd_gnt[c]) begin
          rd_word[c]    <= rd_word[c] + 9'd1;
          words_left[c] <= words_left[c] - 9'd1;
        end

        if (pop[c]) begin
          samples_left[c] <= samples_left[c] - 11'd1;
          sample_index[c] <= pop_word[c] ? 2'd0 : sample_index[c] + 2'd1;
        end

        if (rd_valid[c]) begin
          tail[c] <= !tail[c];
        end

        if (pop_word[c]) begin
          head[c] <= !head[c];
        end

        held[c]      <= held[c] + {1'b0, rd_valid[c]} - {1'b0, pop_word[c]};
        in_flight[c] <= in_flight[c] + {1'b0, rd_gnt[c]} - {1'b0, rd_valid[c]};
      end
    end
  end

  // busy covers only a released stream, because the last record of a burst
  // that is set up but not launched waits for the previous stream alone
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      prefetch_ready[c] = state[c] == READY;
      stream_busy[c]    = (state[c] == RELEASE) || (state[c] == STREAM);
    end
  end

  // overrun of a word that a pending stream still needs
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      overrun_hit[c] = wr_req[c] && (((state[c] != IDLE) && (words_left[c] != '0) && (wr_addr == rd_word[c])) || (pend_valid[c] && (wr_addr == pend_word[c])));
    end
  end

  // partition output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_iq      <= '0;
      e_carrier <= '0;
      e_valid   <= 1'b0;
      e_first   <= 1'b0;
      e_last    <= 1'b0;
      overrun   <= 1'b0;
    end else begin
      e_valid <= serve;
      e_first <= forced;
      e_last  <= serve && pop_last[serve_carrier];
      overrun <= |overrun_hit;
      if (serve) begin
        e_iq      <= head_sample[serve_carrier];
        e_carrier <= serve_carrier;
      end
    end
  end

endmodule
