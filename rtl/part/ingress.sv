module ingress (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic [15:0]      w_iq,
  input  logic [1:0]       w_carrier,
  input  logic             w_valid,
  input  logic             w_slot_start,
  input  logic [7:0]       w_terminal,
  input  logic [3:0]       w_waveform,
  input  logic             cfg_enable,

  output logic [3:0]       wr_req,
  output logic [8:0]       wr_addr,
  output logic [63:0]      wr_data,

  output logic [3:0][10:0] ring_fill,

  output logic             slot_valid,
  output logic             slot_dropped,
  output logic [1:0]       slot_carrier,
  output logic [10:0]      slot_s0,
  output logic [7:0]       slot_terminal,
  output logic [3:0]       slot_waveform
);

  logic [15:0]      iq_q;
  logic [1:0]       carrier_q;
  logic             valid_q;
  logic             slot_start_q;
  logic [7:0]       terminal_q;
  logic [3:0]       waveform_q;
  logic             enable_q;

  logic [3:0][10:0] sample_ptr;
  logic [3:0]       sample_hit;
  logic [10:0]      current_ptr;
  logic             word_done;
  logic             test_enable;

  logic [3:0]       pack_clk;
  logic [3:0][47:0] pack;

  // boundary registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iq_q         <= '0;
      carrier_q    <= '0;
      valid_q      <= 1'b0;
      slot_start_q <= 1'b0;
      terminal_q   <= '0;
      waveform_q   <= '0;
      enable_q     <= 1'b0;
    end else begin
      iq_q         <= w_iq;
      carrier_q    <= w_carrier;
      valid_q      <= w_valid;
      slot_start_q <= w_slot_start;
      terminal_q   <= w_terminal;
      waveform_q   <= w_waveform;
      enable_q     <= cfg_enable;
    end
  end

  // sample pointers
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      sample_hit[c] = valid_q && (carrier_q == c[1:0]);
    end
  end

  assign current_ptr = sample_ptr[carrier_q];
  assign word_done   = valid_q && (current_ptr[1:0] == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ptr <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (sample_hit[c]) begin
          sample_ptr[c] <= sample_ptr[c] + 11'd1;
        end
      end
    end
  end

  // a word is written in the cycle its fourth sample is registered, so the
  // ring holds every sample below the word boundary of the pointer
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      ring_fill[c] = {sample_ptr[c][10:2], 2'b00};
    end
  end

  // packing
  assign test_enable = scan_en | test_mode;

  for (genvar c = 0; c < 4; c++) begin : g_pack
    baq_clock_gate u_pack_gate (
      .clk         (clk),
      .enable      (sample_hit[c]),
      .test_enable (test_enable),
      .gated_clk   (pack_clk[c])
    );

    logic [47:0] pack_word;

    always_ff @(posedge pack_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        pack_word <= '0;
      end else begin
        pack_word <= {iq_q, pack_word[47:16]};
      end
    end

    assign pack[c] = pack_word;
  end

  // ring write
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wr_req[c] = word_done && (carrier_q == c[1:0]);
    end
  end

  assign wr_addr = current_ptr[10:2];
  assign wr_data = {iq_q, pack[carrier_q]};

  // slot capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= 1'b0;
      slot_dropped  <= 1'b0;
      slot_carrier  <= '0;
      slot_s0       <= '0;
      slot_terminal <= '0;
      slot_waveform <= '0;
    end else begin
      slot_valid   <= valid_q && slot_start_q && enable_q;
      slot_dropped <= valid_q && slot_start_q && !enable_q;
      if (valid_q && slot_start_q) begin
        slot_carrier  <= carrier_q;
        slot_s0       <= current_ptr;
        slot_terminal <= terminal_q;
        slot_waveform <= waveform_q;
      end
    end
  end

endmodule
