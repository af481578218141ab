module term_avg (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic [1:0]      cfg_avg_shift,
  input  logic [2:0]      cfg_miss_limit,

  input  logic            update_valid,
  input  logic [7:0]      update_terminal,
  input  logic            update_detect,
  input  logic [17:0]     update_frequency,
  input  logic [5:0]      update_timing,
  input  logic [7:0]      update_quality,

  input  logic [3:0]      seed_req,
  input  logic [3:0][1:0] seed_carrier,
  input  logic [3:0][7:0] seed_terminal,
  output logic [3:0]      seed_valid,
  output logic [1:0]      seed_tag,
  output logic [6:0]      seed_data,

  input  logic            ahb_req,
  input  logic            ahb_write,
  input  logic [8:0]      ahb_addr,
  input  logic [31:0]     ahb_wdata,
  output logic            ahb_done,
  output logic [31:0]     ahb_rdata,

  output logic            sweep_done
);

  localparam int unsigned QUEUE_DEPTH = 20;
  localparam int unsigned AHB_PATIENCE = 40;

  // a seed entry keeps its partition and carrier in the quality field
  typedef struct packed {
    logic        seed;
    logic [7:0]  terminal;
    logic        detect;
    logic [17:0] frequency;
    logic [5:0]  timing;
    logic [7:0]  quality;
  } entry_t;

  logic [7:0]   sweep_address;

  logic [3:0]   seed_pending;
  logic [1:0]   pending_carrier  [4];
  logic [7:0]   pending_terminal [4];
  logic [1:0]   seed_turn;
  logic         seed_pick_valid;
  logic [1:0]   seed_pick;

  entry_t       queue [QUEUE_DEPTH];
  entry_t       new_entry;
  entry_t       head;
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [4:0]   queue_count;
  logic         queue_full;
  logic         queue_empty;
  logic         enqueue;
  logic         enqueue_seed;

  logic         ahb_low_write;
  logic         ahb_pending;
  logic [5:0]   ahb_wait;
  logic         ahb_first;
  logic         ahb_issue;
  logic [31:0]  held_low;

  logic [2:0]   reserve;
  logic         queue_issue;
  logic         read_issue;
  logic         ram_req;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [47:0]  ram_wdata;
  logic         ram_rvalid;
  logic [47:0]  ram_rdata;

  logic [2:1]   stage_valid;
  logic [3:1]   stage_ahb;
  entry_t       stage1_entry;
  entry_t       stage2_entry;
  logic         stage1_high;
  logic         stage2_high;
  logic         stage1_clk;
  logic         stage2_clk;
  logic         stage3_clk;
  entry_t       issued_entry;
  logic         issued_high;

  logic         history1_valid;
  logic [7:0]   history1_terminal;
  logic [47:0]  history1_word;
  logic         history2_valid;
  logic [7:0]   history2_terminal;
  logic [47:0]  history2_word;
  logic         history1_clk;
  logic         history2_clk;

  entry_t       resolved;
  logic         resolved_high;
  logic         resolve_seed;
  logic         resolve_ahb;
  logic [47:0]  stored;
  logic         stored_valid;
  logic [2:0]   stored_misses;
  logic signed [17:0] stored_frequency;
  logic [11:0]  stored_timing;
  logic [7:0]   stored_quality;
  logic [5:0]   stored_bursts;

  logic [1:0]   shift;
  logic signed [18:0] frequency_delta;
  logic signed [12:0] timing_delta;
  logic signed [8:0]  quality_delta;
  logic [17:0]  frequency_average;
  logic [11:0]  timing_average;
  logic [7:0]   quality_average;
  logic [3:0]   miss_count;
  logic [2:0]   miss_limit;
  logic [47:0]  updated_word;

  logic signed [6:0]  rounded_bin;
  logic [6:0]   seed_bin;
  logic         seed_clk;

  // reset sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_done    <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 8'd1;
      sweep_done    <= sweep_address == 8'd255;
    end
  end

  // seed requests wait here until they enter the queue
  for (genvar part = 0; part < 4; part++) begin : g_seed_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        seed_pending[part]     <= 1'b0;
        pending_carrier[part]  <= '0;
        pending_terminal[part] <= '0;
      end else if (seed_req[part]) begin
        seed_pending[part]     <= 1'b1;
        pending_carrier[part]  <= seed_carrier[part];
        pending_terminal[part] <= seed_terminal[part];
      end else if (enqueue_seed && seed_pick == 2'(part)) begin
        seed_pending[part] <= 1'b0;
      end
    end
  end

  always_comb begin
    seed_pick_valid = 1'b0;
    seed_pick       = seed_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (seed_pending[seed_turn + 2'(offset)]) begin
        seed_pick_valid = 1'b1;
        seed_pick       = seed_turn + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_turn <= '0;
    end else if (enqueue_seed) begin
      seed_turn <= seed_pick + 2'd1;
    end
  end

  // queue of updates and seeds, updates first when both arrive
  assign queue_full   = queue_count == 5'(QUEUE_DEPTH);
  assign queue_empty  = queue_count == 5'd0;
  assign enqueue_seed = !update_valid && seed_pick_valid && !queue_full;
  assign enqueue      = (update_valid && !queue_full) || enqueue_seed;

  always_comb begin
    new_entry = '0;
    if (update_valid) begin
      new_entry.terminal  = update_terminal;
      new_entry.detect    = update_detect;
      new_entry.frequency = update_frequency;
      new_entry.timing    = update_timing;
      new_entry.quality   = update_quality;
    end else begin
      new_entry.seed     = 1'b1;
      new_entry.terminal = pending_terminal[seed_pick];
      new_entry.quality  = {4'd0, seed_pick, pending_carrier[seed_pick]};
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic   entry_clk;
    entry_t entry;

    baq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (enqueue && write_pointer == 5'(slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= new_entry;
      end
    end

    assign queue[slot] = entry;
  end

  // the guard keeps the read defined for pointer values that never occur
  assign head = read_pointer < 5'(QUEUE_DEPTH) ? queue[read_pointer] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer == 5'(QUEUE_DEPTH - 1) ? 5'd0 : write_pointer + 5'd1;
      end
      if (queue_issue) begin
        read_pointer <= read_pointer == 5'(QUEUE_DEPTH - 1) ? 5'd0 : read_pointer + 5'd1;
      end
      queue_count <= queue_count + 5'(enqueue) - 5'(queue_issue);
    end
  end

  // a write of the low half only fills the holding register
  assign ahb_low_write = ahb_req && ahb_write && !ahb_addr[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_low <= '0;
    end else if (ahb_low_write) begin
      held_low <= ahb_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_pending <= 1'b0;
      ahb_wait    <= '0;
    end else if (ahb_req && !ahb_low_write) begin
      ahb_pending <= 1'b1;
      ahb_wait    <= '0;
    end else if (ahb_issue) begin
      ahb_pending <= 1'b0;
    end else if (ahb_pending && ahb_wait != 6'(AHB_PATIENCE)) begin
      ahb_wait <= ahb_wait + 6'd1;
    end
  end

  // the port goes to a reserved update write, the sweep, then ahb or the queue
  // an ahb write also waits until no update is between its read and its write
  assign ahb_first   = ahb_pending && (queue_empty || ahb_wait == 6'(AHB_PATIENCE));
  assign ahb_issue   = ahb_first && sweep_done && !reserve[0] && (!ahb_write || reserve[2:1] == 2'b00);
  assign queue_issue = !queue_empty && !ahb_first && sweep_done && !reserve[0];
  assign read_issue  = queue_issue || (ahb_issue && !ahb_write);

  always_comb begin
    ram_req   = 1'b0;
    ram_write = 1'b0;
    ram_addr  = '0;
    ram_wdata = '0;
    if (reserve[0]) begin
      ram_req   = 1'b1;
      ram_write = 1'b1;
      ram_addr  = resolved.terminal;
      ram_wdata = updated_word;
    end else if (!sweep_done) begin
      ram_req   = 1'b1;
      ram_write = 1'b1;
      ram_addr  = sweep_address;
    end else if (ahb_issue) begin
      ram_req   = 1'b1;
      ram_write = ahb_write;
      ram_addr  = ahb_addr[8:1];
      ram_wdata = {ahb_wdata[15:0], held_low};
    end else if (queue_issue) begin
      ram_req  = 1'b1;
      ram_addr = head.terminal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve <= '0;
    end else begin
      reserve <= {queue_issue && !head.seed, reserve[2:1]};
    end
  end

  baq_term_ram u_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (ram_req),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rvalid (ram_rvalid),
    .rdata  (ram_rdata)
  );

  // reads in flight, aligned with the registered sram word
  always_comb begin
    issued_entry = head;
    issued_high  = ahb_addr[0];
    if (!queue_issue) begin
      issued_entry          = '0;
      issued_entry.terminal = ahb_addr[8:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_ahb   <= '0;
    end else begin
      stage_valid <= {stage_valid[1], read_issue};
      stage_ahb   <= {stage_ahb[2:1], ahb_issue && !ahb_write};
    end
  end

  baq_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  baq_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  baq_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_entry <= '0;
      stage1_high  <= 1'b0;
    end else begin
      stage1_entry <= issued_entry;
      stage1_high  <= issued_high;
    end
  end

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_entry <= '0;
      stage2_high  <= 1'b0;
    end else begin
      stage2_entry <= stage1_entry;
      stage2_high  <= stage1_high;
    end
  end

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      resolved      <= '0;
      resolved_high <= 1'b0;
    end else begin
      resolved      <= stage2_entry;
      resolved_high <= stage2_high;
    end
  end

  // ahb reads enter with the seed bit clear
  assign resolve_seed = ram_rvalid && resolved.seed;
  assign resolve_ahb  = ram_rvalid && stage_ahb[3];

  // update writes of the last two cycles, which the sram read could not see
  baq_clock_gate u_history1_gate (
    .clk         (clk),
    .enable      (reserve[0]),
    .test_enable (test_enable),
    .gated_clk   (history1_clk)
  );

  baq_clock_gate u_history2_gate (
    .clk         (clk),
    .enable      (history1_valid),
    .test_enable (test_enable),
    .gated_clk   (history2_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_valid <= 1'b0;
      history2_valid <= 1'b0;
    end else begin
      history1_valid <= reserve[0];
      history2_valid <= history1_valid;
    end
  end

  always_ff @(posedge history1_clk or negedge rst_n) begin
    if (!rst_n) begin
      history1_terminal <= '0;
      history1_word     <= '0;
    end else begin
      history1_terminal <= resolved.terminal;
      history1_word     <= updated_word;
    end
  end

  always_ff @(posedge history2_clk or negedge rst_n) begin
    if (!rst_n) begin
      history2_terminal <= '0;
      history2_word     <= '0;
    end else begin
      history2_terminal <= history1_terminal;
      history2_word     <= history1_word;
    end
  end

  always_comb begin
    if (history1_valid && history1_terminal == resolved.terminal) begin
      stored = history1_word;
    end else if (history2_valid && history2_terminal == resolved.terminal) begin
      stored = history2_word;
    end else begin
      stored = ram_rdata;
    end
  end

  assign stored_valid     = stored[47];
  assign stored_misses    = stored[46:44];
  assign stored_frequency = $signed(stored[43:26]);
  assign stored_timing    = stored[25:14];
  assign stored_quality   = stored[13:6];
  assign stored_bursts    = stored[5:0];

  // new terminal word, one cycle from the stored word
  assign shift           = stored_valid ? cfg_avg_shift : 2'd0;
  assign frequency_delta = 19'($signed(resolved.frequency)) - 19'(stored_frequency);
  assign timing_delta    = $signed({1'b0, resolved.timing, 6'd0}) - $signed({1'b0, stored_timing});
  assign quality_delta   = $signed({1'b0, resolved.quality}) - $signed({1'b0, stored_quality});

  assign frequency_average = stored[43:26] + 18'(frequency_delta >>> shift);
  assign timing_average    = stored_timing + 12'(timing_delta >>> shift);
  assign quality_average   = stored_quality + 8'(quality_delta >>> shift);

  assign miss_count = {1'b0, stored_misses} + 4'd1;
  assign miss_limit = cfg_miss_limit == 3'd0 ? 3'd1 : cfg_miss_limit;

  always_comb begin
    if (resolved.detect) begin
      updated_word = {1'b1, 3'd0, frequency_average, timing_average, quality_average, stored_bursts};
      if (!stored_valid) begin
        updated_word[5:0] = 6'd1;
      end else if (stored_bursts != 6'd63) begin
        updated_word[5:0] = stored_bursts + 6'd1;
      end
    end else if (miss_count >= {1'b0, miss_limit}) begin
      updated_word = {1'b0, 3'd0, stored[43:0]};
    end else begin
      updated_word = {stored_valid, miss_count[2:0], stored[43:0]};
    end
  end

  // seed bin, rounded half away from zero and limited to -28 to 27
  assign rounded_bin = 7'((19'(stored_frequency) + (stored_frequency < 0 ? 19'sd2047 : 19'sd2048)) >>> 12);

  always_comb begin
    if (!stored_valid) begin
      seed_bin = 7'd0;
    end else if (rounded_bin < -7'sd28) begin
      seed_bin = 7'(-28);
    end else if (rounded_bin > 7'sd27) begin
      seed_bin = 7'd27;
    end else begin
      seed_bin = rounded_bin;
    end
  end

  baq_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (resolve_seed),
    .test_enable (test_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_valid <= '0;
    end else begin
      seed_valid <= resolve_seed ? 4'(1 << resolved.quality[3:2]) : 4'd0;
    end
  end

  always_ff @(posedge seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_tag  <= '0;
      seed_data <= '0;
    end else begin
      seed_tag  <= resolved.quality[1:0];
      seed_data <= seed_bin;
    end
  end

  // ahb answers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_done  <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      ahb_done <= ahb_low_write || (ahb_issue && ahb_write) || resolve_ahb;
      if (resolve_ahb) begin
        ahb_rdata <= resolved_high ? {16'd0, stored[47:32]} : stored[31:0];
      end
    end
  end

endmodule
