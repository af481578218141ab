module correlator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   start,
  input  logic [1:0]             job_carrier,
  input  logic [10:0]            job_base,
  input  logic signed [6:0]      job_seed_bin,
  input  logic [127:0]           job_preamble,
  output logic                   busy,
  output logic [1:0]             corr_carrier,
  output logic                   corr_rd_req,
  output logic [8:0]             corr_rd_addr,
  input  logic                   corr_rd_gnt,
  input  logic                   corr_rd_valid,
  input  logic [63:0]            corr_rd_data,
  input  logic                   search_done,
  output logic                   search_start,
  output logic signed [6:0]      search_seed_bin,
  output logic                   segment_valid,
  output logic [2:0]             segment_index,
  output logic [5:0]             segment_base,
  output logic                   segment_last,
  output logic [LANES*26-1:0]    segment_sums
);

  localparam int WINDOW      = LANES + LANES % 2;
  localparam int PAIRS       = WINDOW / 2;
  localparam int GROUP_PAIRS = PAIRS + 63;
  localparam int GROUPS      = (64 + LANES - 1) / LANES;
  localparam int SPAN        = WINDOW + 126;
  // five words cover the read latency with room for writes that take the port first
  localparam int DEPTH       = 5;

  localparam logic [3:0]  LAST_GROUP      = 4'(GROUPS - 1);
  localparam logic [6:0]  LAST_PAIR       = 7'(GROUP_PAIRS - 1);
  localparam logic [6:0]  FIRST_STEP_PAIR = 7'(PAIRS - 1);
  localparam logic [10:0] LANE_STRIDE     = 11'(LANES);
  localparam logic [10:0] SPAN_END        = 11'(SPAN - 1);

  logic              test_enable;
  logic              accept;

  logic              issue_active;
  logic [3:0]        issue_group;
  logic [10:0]       issue_base;
  logic [10:0]       issue_next_base;
  logic [8:0]        issue_end_word;
  logic [8:0]        issue_word;
  logic              issue_granted;
  logic [2:0]        in_flight;

  logic [63:0]       buffer_word [DEPTH];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [2:0]        read_pointer_next;
  logic [2:0]        buffer_count;
  logic [DEPTH-1:0]  buffer_write;
  logic [DEPTH-1:0]  buffer_clk;

  logic              unpack_active;
  logic [3:0]        unpack_group;
  logic [10:0]       unpack_base;
  logic [10:0]       unpack_next_base;
  logic [6:0]        pair_count;
  logic [1:0]        position;
  logic [1:0]        position_next;
  logic [63:0]       head_word;
  logic [15:0]       next_sample;
  logic              emit;
  logic              first_pair;
  logic              group_end;
  logic              pop;
  logic [15:0]       carry_sample;
  logic [15:0]       sample_first;
  logic [15:0]       sample_second;
  logic [6:0]        group_phase;
  logic [6:0]        pair_phase;
  logic [6:0]        second_phase;
  logic [6:0]        group_step;
  logic [6:0]        pair_step;

  logic              rotated_valid;
  logic signed [8:0] rotated_first_i;
  logic signed [8:0] rotated_first_q;
  logic signed [8:0] rotated_second_i;
  logic signed [8:0] rotated_second_q;

  logic              pair_valid;
  logic signed [9:0] pair_u [2];
  logic signed [9:0] pair_v [2];
  logic signed [9:0] window_u [WINDOW-2];
  logic signed [9:0] window_v [WINDOW-2];
  logic              window_clk;
  logic [6:0]        window_pair;
  logic [3:0]        window_group;
  logic [5:0]        window_base;

  logic              step;
  logic [5:0]        step_index;
  logic [5:0]        next_symbol_index;
  logic [1:0]        next_symbol;
  logic              first_symbol;
  logic              lane_clk;
  logic signed [9:0] lane_u [LANES];
  logic signed [9:0] lane_v [LANES];
  logic signed [12:0] lane_i [LANES];
  logic signed [12:0] lane_q [LANES];

  assign test_enable = scan_en | test_mode;
  assign accept = start & ~busy;
  assign corr_carrier = job_carrier;
  assign search_seed_bin = job_seed_bin;

  // job state; the datapath starts on search_start, a cycle after start, to keep
  // the start pulse out of the long next-state paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= accept;
      if (accept) begin
        busy <= 1'b1;
      end else if (search_done) begin
        busy <= 1'b0;
      end
    end
  end

  // ring reads, one group after the other
  assign issue_next_base = issue_base + LANE_STRIDE;
  assign issue_end_word = 9'((issue_base + SPAN_END) >> 2);
  assign corr_rd_req = issue_active & (in_flight + buffer_count < 3'(DEPTH));
  assign corr_rd_addr = issue_word;
  assign issue_granted = corr_rd_req & corr_rd_gnt;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      issue_group  <= '0;
      issue_base   <= '0;
      issue_word   <= '0;
    end else if (search_start) begin
      issue_active <= 1'b1;
      issue_group  <= '0;
      issue_base   <= job_base;
      issue_word   <= job_base[10:2];
    end else if (issue_granted) begin
      if (issue_word != issue_end_word) begin
        issue_word <= issue_word + 9'd1;
      end else if (issue_group == LAST_GROUP) begin
        issue_active <= 1'b0;
      end else begin
        issue_group <= issue_group + 4'd1;
        issue_base  <= issue_next_base;
        issue_word  <= issue_next_base[10:2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 3'(issue_granted) - 3'(corr_rd_valid);
    end
  end

  // read buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic [63:0] word;

    assign buffer_write[entry] = corr_rd_valid & (write_pointer == 3'(entry));

    baq_clock_gate u_gate (
      .clk         (clk),
      .enable      (buffer_write[entry]),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk[entry])
    );

    always_ff @(posedge buffer_clk[entry] or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= corr_rd_data;
      end
    end

    assign buffer_word[entry] = word;
  end

  assign read_pointer_next = (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;

  always_comb begin
    head_word = '0;
    next_sample = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (read_pointer == 3'(entry)) begin
        head_word = buffer_word[entry];
      end
      if (read_pointer_next == 3'(entry)) begin
        next_sample = buffer_word[entry][15:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      buffer_count  <= '0;
    end else begin
      if (corr_rd_valid) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      buffer_count <= buffer_count + 3'(corr_rd_valid) - 3'(pop);
    end
  end

  // two samples a cycle from the buffered words
  assign first_pair = pair_count == 7'd0;
  assign group_end = pair_count == LAST_PAIR;
  assign emit = unpack_active & (buffer_count != 3'd0) & ~((position == 2'd3) & first_pair & (buffer_count == 3'd1));
  assign unpack_next_base = unpack_base + LANE_STRIDE;
  assign position_next = position + 2'd1;

  // a pair that straddles two words takes the last sample of the first from carry_sample,
  // so the first word leaves the buffer early and frees its slot for the next read
  always_comb begin
    if (position != 2'd3) begin
      sample_first  = head_word[16*position +: 16];
      sample_second = head_word[16*position_next +: 16];
    end else if (first_pair) begin
      sample_first  = head_word[63:48];
      sample_second = next_sample;
    end else begin
      sample_first  = carry_sample;
      sample_second = head_word[15:0];
    end
  end

  always_comb begin
    pop = 1'b0;
    if (emit) begin
      case (position)
        2'd0:    pop = group_end;
        2'd1:    pop = 1'b1;
        2'd2:    pop = 1'b1;
        default: pop = first_pair | group_end;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_sample <= '0;
    end else if (emit & (position == 2'd1)) begin
      carry_sample <= head_word[63:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_active <= 1'b0;
      unpack_group  <= '0;
      unpack_base   <= '0;
      pair_count    <= '0;
      position      <= '0;
    end else if (search_start) begin
      unpack_active <= 1'b1;
      unpack_group  <= '0;
      unpack_base   <= job_base;
      pair_count    <= '0;
      position      <= job_base[1:0];
    end else if (emit) begin
      if (group_end) begin
        if (unpack_group == LAST_GROUP) begin
          unpack_active <= 1'b0;
        end
        unpack_group <= unpack_group + 4'd1;
        unpack_base  <= unpack_next_base;
        pair_count   <= '0;
        position     <= unpack_next_base[1:0];
      end else begin
        pair_count <= pair_count + 7'd1;
        position   <= position + 2'd2;
      end
    end
  end

  // seed rotation, b0 * m modulo 128
  assign group_step = 7'(job_seed_bin * 7'(LANES));
  assign pair_step = 7'(job_seed_bin) << 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_phase  <= '0;
      pair_phase   <= '0;
      second_phase <= '0;
    end else if (search_start) begin
      group_phase  <= '0;
      pair_phase   <= '0;
      second_phase <= 7'(job_seed_bin);
    end else if (emit) begin
      if (group_end) begin
        group_phase  <= group_phase + group_step;
        pair_phase   <= group_phase + group_step;
        second_phase <= group_phase + group_step + 7'(job_seed_bin);
      end else begin
        pair_phase   <= pair_phase + pair_step;
        second_phase <= second_phase + pair_step;
      end
    end
  end

  baq_derotator u_derotator_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (emit),
    .in_iq     (sample_first),
    .phase     (pair_phase),
    .out_valid (rotated_valid),
    .out_i     (rotated_first_i),
    .out_q     (rotated_first_q)
  );

  baq_derotator u_derotator_second (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (emit),
    .in_iq     (sample_second),
    .phase     (second_phase),
    .out_valid (),
    .out_i     (rotated_second_i),
    .out_q     (rotated_second_q)
  );

  // y * (1 - j) as u + jv, so that each lane only adds or subtracts u or v
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_u[0]  <= '0;
      pair_v[0]  <= '0;
      pair_u[1]  <= '0;
      pair_v[1]  <= '0;
    end else begin
      pair_valid <= rotated_valid;
      pair_u[0]  <= 10'(rotated_first_i) + 10'(rotated_first_q);
      pair_v[0]  <= 10'(rotated_first_q) - 10'(rotated_first_i);
      pair_u[1]  <= 10'(rotated_second_i) + 10'(rotated_second_q);
      pair_v[1]  <= 10'(rotated_second_q) - 10'(rotated_second_i);
    end
  end

  // sliding window, two samples a cycle
  baq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < WINDOW - 2; index++) begin
        window_u[index] <= '0;
        window_v[index] <= '0;
      end
    end else begin
      for (int index = 0; index < WINDOW - 4; index++) begin
        window_u[index] <= window_u[index+2];
        window_v[index] <= window_v[index+2];
      end
      window_u[WINDOW-4] <= pair_u[0];
      window_v[WINDOW-4] <= pair_v[0];
      window_u[WINDOW-3] <= pair_u[1];
      window_v[WINDOW-3] <= pair_v[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pair  <= '0;
      window_group <= '0;
      window_base  <= '0;
    end else if (search_start) begin
      window_pair  <= '0;
      window_group <= '0;
      window_base  <= '0;
    end else if (pair_valid) begin
      if (window_pair == LAST_PAIR) begin
        window_pair  <= '0;
        window_group <= window_group + 4'd1;
        window_base  <= window_base + 6'(LANES);
      end else begin
        window_pair <= window_pair + 7'd1;
      end
    end
  end

  // lanes, one timing hypothesis each
  assign step = pair_valid & (window_pair >= FIRST_STEP_PAIR);
  assign step_index = 6'(window_pair - FIRST_STEP_PAIR);
  assign next_symbol_index = step_index + 6'd1;

  assign next_symbol = job_preamble[{next_symbol_index, 1'b0} +: 2];

  assign first_symbol = step_index[2:0] == 3'd0;

  baq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [1:0]         symbol;
    logic               swap;
    logic signed [9:0]  term_i;
    logic signed [9:0]  term_q;
    logic signed [12:0] base_i;
    logic signed [12:0] base_q;

    if (lane < WINDOW - 2) begin : g_stored
      assign lane_u[lane] = window_u[lane];
      assign lane_v[lane] = window_v[lane];
    end else begin : g_live
      assign lane_u[lane] = pair_u[lane-(WINDOW-2)];
      assign lane_v[lane] = pair_v[lane-(WINDOW-2)];
    end

    // each lane keeps its own copy of the preamble symbol of its next step,
    // because a shared register fanning out to every lane misses the cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        symbol <= '0;
      end else if (search_start) begin
        symbol <= job_preamble[1:0];
      end else if (step) begin
        symbol <= next_symbol;
      end
    end

    // y * conj(p) is a quarter turn of u + jv
    assign swap = symbol[0] ^ symbol[1];
    assign term_i = swap ? lane_v[lane] : lane_u[lane];
    assign term_q = swap ? lane_u[lane] : lane_v[lane];
    assign base_i = first_symbol ? 13'sd0 : lane_i[lane];
    assign base_q = first_symbol ? 13'sd0 : lane_q[lane];

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_i[lane] <= '0;
        lane_q[lane] <= '0;
      end else begin
        lane_i[lane] <= symbol[1] ? base_i - 13'(term_i) : base_i + 13'(term_i);
        lane_q[lane] <= symbol[0] ? base_q - 13'(term_q) : base_q + 13'(term_q);
      end
    end

    assign segment_sums[26*lane +: 13]    = lane_i[lane];
    assign segment_sums[26*lane+13 +: 13] = lane_q[lane];
  end

  // a segment sum stands in the lanes for the cycle after its eighth symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_valid <= 1'b0;
      segment_index <= '0;
      segment_base  <= '0;
      segment_last  <= 1'b0;
    end else begin
      segment_valid <= step & (step_index[2:0] == 3'd7);
      segment_index <= step_index[5:3];
      segment_base  <= window_base;
      segment_last  <= (window_group == LAST_GROUP) & (step_index == 6'd63);
    end
  end

endmodule
