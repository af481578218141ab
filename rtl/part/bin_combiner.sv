module bin_combiner #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         cfg_threshold,
  input  logic                search_start,
  input  logic signed [6:0]   search_seed_bin,
  input  logic                segment_valid,
  input  logic [2:0]          segment_index,
  input  logic [5:0]          segment_base,
  input  logic                segment_last,
  input  logic [LANES*26-1:0] segment_sums,
  output logic                res_valid,
  output logic [5:0]          res_tau,
  output logic signed [6:0]   res_bin,
  output logic [7:0]          res_quality,
  output logic                res_detect
);

  // lanes are drained UNITS at a time through the energy units, so set j works
  // j segments behind the correlator and the sets reach their last segment in turn
  localparam int UNITS = (LANES >= 8) ? 2 : 1;
  localparam int SETS  = (LANES + UNITS - 1) / UNITS;

  logic              test_enable;
  logic              flush_event;
  logic              advance;
  logic [3:0]        flush_left;
  logic [2:0]        since_advance;
  logic              stage_clk;

  logic              tag_valid [SETS];
  logic [2:0]        tag_index [SETS];
  logic [5:0]        tag_base [SETS];
  logic              tag_last [SETS];

  logic              pass_active;
  logic [2:0]        pass_bin;
  logic [2:0]        next_pass_bin;
  logic [2:0]        next_bin_code;
  logic signed [2:0] pass_r;
  logic              final_pass [SETS];
  logic              odd_advance;

  logic [25:0]       c_value [LANES];
  logic [25:0]       d_input [LANES];
  logic signed [15:0] sum_i [LANES];
  logic signed [15:0] sum_q [LANES];
  logic [LANES-1:0]  d_request;

  logic [25:0]       d_source;
  logic [LANES-1:0]  d_target_sum;
  logic [LANES-1:0]  d_target_product;
  logic signed [13:0] d_sum;
  logic signed [13:0] d_difference;
  logic signed [21:0] d_product_i;
  logic signed [21:0] d_product_q;
  logic signed [21:0] d_rounded_i;
  logic signed [21:0] d_rounded_q;
  logic [25:0]       d_result;

  logic signed [15:0] candidate_i [UNITS];
  logic signed [15:0] candidate_q [UNITS];
  logic              candidate_valid [UNITS];
  logic [5:0]        candidate_tau;
  logic              drain_end;

  logic signed [15:0] energy_x_i [UNITS];
  logic signed [15:0] energy_x_q [UNITS];
  logic              energy_x_valid [UNITS];
  logic [5:0]        energy_x_tau;
  logic signed [2:0] energy_x_r;
  logic              energy_x_end;
  logic signed [13:0] scaled_i [UNITS];
  logic signed [13:0] scaled_q [UNITS];
  logic signed [13:0] high_product_i [UNITS];
  logic signed [13:0] high_product_q [UNITS];
  logic signed [13:0] cross_product_i [UNITS];
  logic signed [13:0] cross_product_q [UNITS];
  logic signed [15:0] low_product_i [UNITS];
  logic signed [15:0] low_product_q [UNITS];
  logic [13:0]       power_high [UNITS];
  logic signed [14:0] power_cross [UNITS];
  logic [14:0]       power_low [UNITS];
  logic              power_valid [UNITS];
  logic [5:0]        power_tau;
  logic signed [2:0] power_r;
  logic              power_end;
  logic [27:0]       energy [UNITS];
  logic              energy_valid [UNITS];
  logic [5:0]        energy_tau;
  logic signed [2:0] energy_r;
  logic              energy_end;

  logic [27:0]       pick_energy;
  logic [5:0]        pick_tau;
  logic              pick_valid;
  logic [27:0]       peak_energy_candidate;
  logic [5:0]        peak_tau_candidate;
  logic signed [2:0] peak_r_candidate;
  logic              peak_candidate_valid;
  logic              peak_candidate_end;
  logic              peak_valid;
  logic [27:0]       peak_energy;
  logic [5:0]        peak_tau;
  logic signed [2:0] peak_r;
  logic              peak_update;
  logic              result_pending;

  assign test_enable = scan_en | test_mode;

  // advances: one per segment sum, then one every 8 cycles until the last set has its last segment
  assign flush_event = (flush_left != 4'd0) & (since_advance == 3'd7);
  assign advance = segment_valid | flush_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_left    <= '0;
      since_advance <= '0;
    end else begin
      if (advance) begin
        since_advance <= '0;
      end else if (since_advance != 3'd7) begin
        since_advance <= since_advance + 3'd1;
      end
      if (segment_valid & segment_last) begin
        flush_left <= 4'(SETS - 1);
      end else if (flush_event) begin
        flush_left <= flush_left - 4'd1;
      end
    end
  end

  // segment tags, entry j for set j
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int set = 0; set < SETS; set++) begin
        tag_valid[set] <= 1'b0;
        tag_index[set] <= '0;
        tag_base[set]  <= '0;
        tag_last[set]  <= 1'b0;
      end
    end else if (search_start) begin
      for (int set = 0; set < SETS; set++) begin
        tag_valid[set] <= 1'b0;
      end
    end else if (advance) begin
      tag_valid[0] <= segment_valid;
      tag_index[0] <= segment_index;
      tag_base[0]  <= segment_base;
      tag_last[0]  <= segment_last;
      for (int set = 1; set < SETS; set++) begin
        tag_valid[set] <= tag_valid[set-1];
        tag_index[set] <= tag_index[set-1];
        tag_base[set]  <= tag_base[set-1];
        tag_last[set]  <= tag_last[set-1];
      end
    end
  end

  // every set passes its 8 bins through its adders in the 8 cycles after an advance;
  // odd_advance follows the segment parity of set 0, also through the flush
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_bin    <= '0;
      odd_advance <= 1'b0;
    end else if (advance) begin
      pass_active <= 1'b1;
      pass_bin    <= '0;
      odd_advance <= segment_valid ? segment_index[0] : ~odd_advance;
    end else if (pass_active) begin
      pass_bin <= pass_bin + 3'd1;
      if (pass_bin == 3'd7) begin
        pass_active <= 1'b0;
      end
    end
  end

  // the twiddle controls are registered one bin ahead, so the tags that the next
  // bin will see are taken before the advance moves them
  assign next_pass_bin = advance ? 3'd0 : pass_bin + 3'd1;

  // ring order of the bins: -4, -2, 0, 2, -3, -1, 1, 3, so a pass needs D only in its second half
  always_comb begin
    case (next_pass_bin)
      3'd0:    next_bin_code = 3'd4;
      3'd1:    next_bin_code = 3'd6;
      3'd2:    next_bin_code = 3'd0;
      3'd3:    next_bin_code = 3'd2;
      3'd4:    next_bin_code = 3'd5;
      3'd5:    next_bin_code = 3'd7;
      3'd6:    next_bin_code = 3'd1;
      default: next_bin_code = 3'd3;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_r <= '0;
    end else begin
      pass_r <= signed'(next_bin_code);
    end
  end

  baq_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  for (genvar set = 0; set < SETS; set++) begin : g_set
    logic [2:0] next_index;
    logic [2:0] twiddle;
    logic       keep;
    logic       use_d;
    logic       take_swap;
    logic       negate_i;
    logic       negate_q;
    logic       ring_clk;

    if (set == 0) begin : g_first_tag
      assign next_index = advance ? segment_index : tag_index[0];
    end else begin : g_later_tag
      assign next_index = advance ? tag_index[set-1] : tag_index[set];
    end

    // exp(-j * 2 * pi * r * s / 8): odd powers use D = C * (1 - j) * 181 / 256, then a quarter turn
    assign twiddle = 3'(next_bin_code * next_index);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        keep      <= 1'b0;
        use_d     <= 1'b0;
        take_swap <= 1'b0;
        negate_i  <= 1'b0;
        negate_q  <= 1'b0;
      end else begin
        keep      <= next_index != 3'd0;
        use_d     <= twiddle[0];
        take_swap <= twiddle[1];
        negate_i  <= twiddle[2];
        negate_q  <= twiddle[1] ^ twiddle[2];
      end
    end

    assign final_pass[set] = pass_active & tag_valid[set] & (tag_index[set] == 3'd7);

    baq_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (pass_active & tag_valid[set]),
      .test_enable (test_enable),
      .gated_clk   (ring_clk)
    );

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      localparam int LANE = set * UNITS + unit;

      // D of the set's own odd segment first, then D for the next segment of the
      // other sets, whose passes alternate between odd and even segments
      localparam int D_SLOT = (set == 0) ? unit : (set % 2 == 1) ? ((set + 1) / 2) * UNITS + unit : ((set - 2) / 2) * UNITS + unit;

      if (LANE < LANES) begin : g_lane
        logic [25:0]        stage [set+1];
        logic [31:0]        ring [8];
        logic [25:0]        d_register;
        logic signed [12:0] value_i;
        logic signed [12:0] value_q;
        logic signed [12:0] operand_i;
        logic signed [12:0] operand_q;
        logic signed [15:0] head_i;
        logic signed [15:0] head_q;
        logic               d_clk;

        // segment sums waiting for this set
        always_ff @(posedge stage_clk or negedge rst_n) begin
          if (!rst_n) begin
            for (int entry = 0; entry <= set; entry++) begin
              stage[entry] <= '0;
            end
          end else begin
            stage[0] <= segment_sums[26*LANE +: 26];
            for (int entry = 1; entry <= set; entry++) begin
              stage[entry] <= stage[entry-1];
            end
          end
        end

        assign c_value[LANE] = stage[set];

        if (set == 0) begin : g_current
          assign d_request[LANE] = pass_active & odd_advance & (pass_bin == 3'(D_SLOT));
          assign d_input[LANE] = stage[0];
        end else begin : g_next
          assign d_request[LANE] = pass_active & (odd_advance == (set % 2 == 1)) & (pass_bin == 3'(D_SLOT));
          assign d_input[LANE] = stage[set-1];
        end

        baq_clock_gate u_d_gate (
          .clk         (clk),
          .enable      (d_target_product[LANE]),
          .test_enable (test_enable),
          .gated_clk   (d_clk)
        );

        always_ff @(posedge d_clk or negedge rst_n) begin
          if (!rst_n) begin
            d_register <= '0;
          end else begin
            d_register <= d_result;
          end
        end

        // one bin a cycle through the adder at the head of the ring
        assign value_i = use_d ? d_register[12:0] : c_value[LANE][12:0];
        assign value_q = use_d ? d_register[25:13] : c_value[LANE][25:13];
        assign operand_i = take_swap ? value_q : value_i;
        assign operand_q = take_swap ? value_i : value_q;
        assign head_i = keep ? ring[0][15:0] : 16'sd0;
        assign head_q = keep ? ring[0][31:16] : 16'sd0;
        assign sum_i[LANE] = negate_i ? head_i - 16'(operand_i) : head_i + 16'(operand_i);
        assign sum_q[LANE] = negate_q ? head_q - 16'(operand_q) : head_q + 16'(operand_q);

        always_ff @(posedge ring_clk or negedge rst_n) begin
          if (!rst_n) begin
            for (int entry = 0; entry < 8; entry++) begin
              ring[entry] <= '0;
            end
          end else begin
            for (int entry = 0; entry < 7; entry++) begin
              ring[entry] <= ring[entry+1];
            end
            ring[7] <= {sum_q[LANE], sum_i[LANE]};
          end
        end
      end
    end
  end

  // twiddle multiplier, one lane a cycle, rounded half away from zero
  always_comb begin
    d_source = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (d_request[lane]) begin
        d_source = d_source | d_input[lane];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_target_sum     <= '0;
      d_target_product <= '0;
      d_sum            <= '0;
      d_difference     <= '0;
      d_product_i      <= '0;
      d_product_q      <= '0;
    end else begin
      d_target_sum     <= d_request;
      d_target_product <= d_target_sum;
      d_sum            <= 14'(signed'(d_source[12:0])) + 14'(signed'(d_source[25:13]));
      d_difference     <= 14'(signed'(d_source[25:13])) - 14'(signed'(d_source[12:0]));
      d_product_i      <= d_sum * 22'sd181;
      d_product_q      <= d_difference * 22'sd181;
    end
  end

  assign d_rounded_i = d_product_i + (d_product_i[21] ? 22'sd127 : 22'sd128);
  assign d_rounded_q = d_product_q + (d_product_q[21] ? 22'sd127 : 22'sd128);
  assign d_result = {d_rounded_q[20:8], d_rounded_i[20:8]};

  // final values of the set in its last pass go to the energy units
  always_comb begin
    drain_end = 1'b0;
    candidate_tau = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      candidate_i[unit] = '0;
      candidate_q[unit] = '0;
      candidate_valid[unit] = 1'b0;
    end
    for (int set = 0; set < SETS; set++) begin
      if (final_pass[set]) begin
        candidate_tau = tag_base[set] + 6'(set * UNITS);
        for (int unit = 0; unit < UNITS; unit++) begin
          if (set * UNITS + unit < LANES) begin
            candidate_i[unit] = candidate_i[unit] | sum_i[set*UNITS+unit];
            candidate_q[unit] = candidate_q[unit] | sum_q[set*UNITS+unit];
            candidate_valid[unit] = 7'(tag_base[set]) + 7'(set * UNITS + unit) < 7'd64;
          end
        end
      end
    end
    drain_end = final_pass[SETS-1] & tag_last[SETS-1] & (pass_bin == 3'd7);
  end

  // energy of X after the shift by 2, whose 14 bits never reach the 16-bit saturation;
  // each square is split as (128 h + l)^2 so that the sum spreads over two stages
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_square
    logic signed [6:0]  high_i;
    logic signed [6:0]  high_q;
    logic signed [7:0]  low_i;
    logic signed [7:0]  low_q;

    assign scaled_i[unit] = energy_x_i[unit][15:2];
    assign scaled_q[unit] = energy_x_q[unit][15:2];
    assign high_i = scaled_i[unit][13:7];
    assign high_q = scaled_q[unit][13:7];
    assign low_i = {1'b0, scaled_i[unit][6:0]};
    assign low_q = {1'b0, scaled_q[unit][6:0]};
    assign high_product_i[unit] = high_i * high_i;
    assign high_product_q[unit] = high_q * high_q;
    assign cross_product_i[unit] = high_i * low_i;
    assign cross_product_q[unit] = high_q * low_q;
    assign low_product_i[unit] = low_i * low_i;
    assign low_product_q[unit] = low_q * low_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        energy_x_i[unit]     <= '0;
        energy_x_q[unit]     <= '0;
        energy_x_valid[unit] <= 1'b0;
        power_high[unit]     <= '0;
        power_cross[unit]    <= '0;
        power_low[unit]      <= '0;
        power_valid[unit]    <= 1'b0;
        energy[unit]         <= '0;
        energy_valid[unit]   <= 1'b0;
      end
      energy_x_tau <= '0;
      energy_x_r   <= '0;
      energy_x_end <= 1'b0;
      power_tau    <= '0;
      power_r      <= '0;
      power_end    <= 1'b0;
      energy_tau   <= '0;
      energy_r     <= '0;
      energy_end   <= 1'b0;
    end else begin
      for (int unit = 0; unit < UNITS; unit++) begin
        energy_x_i[unit]     <= candidate_i[unit];
        energy_x_q[unit]     <= candidate_q[unit];
        energy_x_valid[unit] <= candidate_valid[unit];
        power_high[unit]     <= 14'(high_product_i[unit]) + 14'(high_product_q[unit]);
        power_cross[unit]    <= 15'(cross_product_i[unit]) + 15'(cross_product_q[unit]);
        power_low[unit]      <= 15'(low_product_i[unit]) + 15'(low_product_q[unit]);
        power_valid[unit]    <= energy_x_valid[unit];
        energy[unit]         <= (28'(power_high[unit]) << 14) + (28'(power_cross[unit]) <<< 8) + 28'(power_low[unit]);
        energy_valid[unit]   <= power_valid[unit];
      end
      energy_x_tau <= candidate_tau;
      energy_x_r   <= pass_r;
      energy_x_end <= drain_end;
      power_tau    <= energy_x_tau;
      power_r      <= energy_x_r;
      power_end    <= energy_x_end;
      energy_tau   <= power_tau;
      energy_r     <= power_r;
      energy_end   <= power_end;
    end
  end

  // peak search: units hold increasing tau, so equal energies keep the lower unit
  always_comb begin
    pick_energy = '0;
    pick_tau = '0;
    pick_valid = 1'b0;
    for (int unit = UNITS - 1; unit >= 0; unit--) begin
      if (energy_valid[unit] & (~pick_valid | (energy[unit] >= pick_energy))) begin
        pick_energy = energy[unit];
        pick_tau = energy_tau + 6'(unit);
        pick_valid = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_energy_candidate <= '0;
      peak_tau_candidate    <= '0;
      peak_r_candidate      <= '0;
      peak_candidate_valid  <= 1'b0;
      peak_candidate_end    <= 1'b0;
    end else begin
      peak_energy_candidate <= pick_energy;
      peak_tau_candidate    <= pick_tau;
      peak_r_candidate      <= energy_r;
      peak_candidate_valid  <= pick_valid;
      peak_candidate_end    <= energy_end;
    end
  end

  // candidates arrive in rising tau, so only a tie at the same tau can move the peak to a smaller r
  assign peak_update = peak_candidate_valid & (~peak_valid | (peak_energy_candidate > peak_energy) | ((peak_energy_candidate == peak_energy) & (peak_tau_candidate == peak_tau) & (peak_r_candidate < peak_r)));
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid  <= 1'b0;
      peak_energy <= '0;
      peak_tau    <= '0;
      peak_r      <= '0;
    end else if (search_start) begin
      peak_valid <= 1'b0;
    end else if (peak_update) begin
      peak_valid  <= 1'b1;
      peak_energy <= peak_energy_candidate;
      peak_tau    <= peak_tau_candidate;
      peak_r      <= peak_r_candidate;
    end
  end

  // decision, a cycle after the last candidate has reached the peak
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending <= 1'b0;
      res_valid      <= 1'b0;
      res_tau        <= '0;
      res_bin        <= '0;
      res_quality    <= '0;
      res_detect     <= 1'b0;
    end else begin
      result_pending <= peak_candidate_end;
      res_valid      <= result_pending;
      if (result_pending) begin
        res_tau     <= peak_tau;
        res_bin     <= search_seed_bin + 7'(peak_r);
        res_quality <= peak_energy[24:17];
        res_detect  <= peak_energy[24:9] >= cfg_threshold;
      end
    end
  end

endmodule
