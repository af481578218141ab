module regression (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic [3:0]       rec_valid,
  input  logic [3:0]       rec_last,
  input  logic [3:0][54:0] rec_data,

  output logic             slope_valid,
  output logic [3:0]       slope_carrier,
  output logic [21:0]      slope,
  output logic [35:0]      slope_summary
);

  logic               record_valid;
  logic               record_last;
  logic [54:0]        record;
  logic [1:0]         record_partition;
  logic [3:0]         record_carrier;
  logic [4:0]         record_index;
  logic [11:0]        record_phase;
  logic               record_first;

  logic signed [16:0] context_u   [16];
  logic signed [20:0] context_s1  [16];
  logic signed [23:0] context_num [16];
  logic signed [16:0] previous_u;
  logic signed [20:0] previous_s1;
  logic signed [23:0] previous_num;
  logic [11:0]        phase_step;
  logic signed [16:0] next_u;

  logic               unwrap_valid;
  logic               unwrap_last;
  logic [3:0]         unwrap_carrier;
  logic [4:0]         unwrap_index;
  logic signed [16:0] unwrap_u;
  logic signed [20:0] unwrap_s1;
  logic signed [23:0] unwrap_offset;
  logic [35:0]        unwrap_summary;
  logic               unwrap_clk;

  logic signed [21:0] index_times_u;
  logic signed [20:0] next_s1;
  logic signed [23:0] next_num;
  logic [24:0]        factor;

  logic               sum_valid;
  logic               sum_last;
  logic [3:0]         sum_carrier;
  logic signed [16:0] sum_u;
  logic signed [20:0] sum_s1;
  logic signed [23:0] sum_num;
  logic [24:0]        sum_factor;
  logic [35:0]        sum_summary;
  logic               sum_clk;
  logic               sum_last_clk;

  logic               product_valid;
  logic [3:0]         product_carrier;
  logic signed [35:0] product_high;
  logic signed [36:0] product_low;
  logic [35:0]        product_summary;
  logic               product_clk;

  logic signed [48:0] slope_total;
  logic               slope_clk;

  // merge the four transport pipes
  assign record_valid = |rec_valid;
  assign record_last  = |rec_last;
  assign record       = rec_data[0] | rec_data[1] | rec_data[2] | rec_data[3];

  always_comb begin
    record_partition = 2'd0;
    for (int part = 1; part < 4; part++) begin
      if (rec_valid[part]) begin
        record_partition = 2'(part);
      end
    end
  end

  assign record_carrier = {record_partition, record[1:0]};
  assign record_index   = record[6:2];
  assign record_phase   = record[18:7];
  assign record_first   = record_index == 5'd0;

  // context read and unwrap
  assign previous_u   = context_u[record_carrier];
  assign previous_s1  = context_s1[record_carrier];
  assign previous_num = context_num[record_carrier];
  assign phase_step   = record_phase - previous_u[11:0];
  assign next_u       = record_first ? 17'(record_phase) : previous_u + 17'($signed(phase_step));

  baq_clock_gate u_unwrap_gate (
    .clk         (clk),
    .enable      (record_valid),
    .test_enable (test_enable),
    .gated_clk   (unwrap_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_valid <= 1'b0;
      unwrap_last  <= 1'b0;
    end else begin
      unwrap_valid <= record_valid;
      unwrap_last  <= record_last;
    end
  end

  always_ff @(posedge unwrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_carrier <= '0;
      unwrap_index   <= '0;
      unwrap_u       <= '0;
      unwrap_s1      <= '0;
      unwrap_offset  <= '0;
      unwrap_summary <= '0;
    end else begin
      unwrap_carrier <= record_carrier;
      unwrap_index   <= record_index;
      unwrap_u       <= next_u;
      unwrap_s1      <= record_first ? '0 : previous_s1;
      unwrap_offset  <= record_first ? '0 : previous_num - 24'(previous_s1);
      unwrap_summary <= record[54:19];
    end
  end

  // num(j) = num(j-1) - s1(j-1) + j * u(j) equals 2 * s2 - j * s1 for N = j + 1,
  // and its first difference is taken in the unwrap stage
  assign index_times_u = $signed({1'b0, unwrap_index}) * unwrap_u;
  assign next_s1       = unwrap_s1 + 21'(unwrap_u);
  assign next_num      = unwrap_offset + 24'(index_times_u);

  // contexts are written from the sum registers, which keeps the adders off their load,
  // since the next record of a carrier reads them four cycles later at the earliest
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_context
    logic               context_clk;
    logic signed [16:0] stored_u;
    logic signed [20:0] stored_s1;
    logic signed [23:0] stored_num;

    baq_clock_gate u_context_gate (
      .clk         (clk),
      .enable      (sum_valid && sum_carrier == 4'(carrier)),
      .test_enable (test_enable),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_u   <= '0;
        stored_s1  <= '0;
        stored_num <= '0;
      end else begin
        stored_u   <= sum_u;
        stored_s1  <= sum_s1;
        stored_num <= sum_num;
      end
    end

    assign context_u[carrier]   = stored_u;
    assign context_s1[carrier]  = stored_s1;
    assign context_num[carrier] = stored_num;
  end

  slope_table u_slope_table (
    .index  (unwrap_index),
    .factor (factor)
  );

  baq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (unwrap_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  baq_clock_gate u_sum_last_gate (
    .clk         (clk),
    .enable      (unwrap_valid & unwrap_last),
    .test_enable (test_enable),
    .gated_clk   (sum_last_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= unwrap_valid;
      sum_last  <= unwrap_valid & unwrap_last;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_carrier <= '0;
      sum_u       <= '0;
      sum_s1      <= '0;
      sum_num     <= '0;
    end else begin
      sum_carrier <= unwrap_carrier;
      sum_u       <= unwrap_u;
      sum_s1      <= next_s1;
      sum_num     <= next_num;
    end
  end

  always_ff @(posedge sum_last_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_factor  <= '0;
      sum_summary <= '0;
    end else begin
      sum_factor  <= factor;
      sum_summary <= unwrap_summary;
    end
  end

  // slope product, first stage, split at factor bit 13
  baq_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_last),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sum_last;
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_carrier <= '0;
      product_high    <= '0;
      product_low     <= '0;
      product_summary <= '0;
    end else begin
      product_carrier <= sum_carrier;
      product_high    <= sum_num * $signed({1'b0, sum_factor[24:13]});
      product_low     <= sum_num * $signed({1'b0, sum_factor[12:0]});
      product_summary <= sum_summary;
    end
  end

  // slope product, second stage, rounded to 8 fractional bits
  assign slope_total = (49'(product_high) <<< 13) + 49'(product_low) + 49'sd32768;

  baq_clock_gate u_slope_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (slope_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_valid <= 1'b0;
    end else begin
      slope_valid <= product_valid;
    end
  end

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      slope_carrier <= '0;
      slope         <= '0;
      slope_summary <= '0;
    end else begin
      slope_carrier <= product_carrier;
      slope         <= 22'(slope_total >>> 16);
      slope_summary <= product_summary;
    end
  end

endmodule
