module desc_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        slope_valid,
  input  logic [3:0]  slope_carrier,
  input  logic [21:0] slope,
  input  logic [35:0] slope_summary,

  output logic        update_valid,
  output logic [7:0]  update_terminal,
  output logic        update_detect,
  output logic [17:0] update_frequency,
  output logic [5:0]  update_timing,
  output logic [7:0]  update_quality,

  output logic        desc_valid,
  output logic [63:0] desc_data
);

  logic [7:0]         terminal;
  logic [3:0]         waveform;
  logic               detect;
  logic               wave_error;
  logic [5:0]         timing;
  logic signed [6:0]  bin;
  logic [7:0]         quality;
  logic               spacing;

  logic signed [15:0] slope_per_symbol;
  logic signed [19:0] frequency_sum;
  logic [17:0]        frequency;
  logic [6:0]         sequence_number [16];
  logic [63:0]        descriptor;

  logic               assembled_valid;
  logic [63:0]        assembled;
  logic               assembled_clk;
  logic               east_clk;

  // last record fields
  assign terminal   = slope_summary[7:0];
  assign waveform   = slope_summary[11:8];
  assign detect     = slope_summary[12];
  assign wave_error = slope_summary[13];
  assign timing     = slope_summary[19:14];
  assign bin        = $signed(slope_summary[26:20]);
  assign quality    = slope_summary[34:27];
  assign spacing    = slope_summary[35];

  // refined frequency, saturated to 18 bits
  assign slope_per_symbol = spacing ? 16'($signed(slope) >>> 7) : 16'($signed(slope) >>> 6);
  assign frequency_sum    = 20'($signed({bin, 12'd0})) + 20'(slope_per_symbol);

  always_comb begin
    if (frequency_sum > 20'sd131071) begin
      frequency = 18'h1ffff;
    end else if (frequency_sum < -20'sd131072) begin
      frequency = 18'h20000;
    end else begin
      frequency = frequency_sum[17:0];
    end
  end

  // slot sequence numbers
  for (genvar carrier = 0; carrier < 16; carrier++) begin : g_sequence
    logic       sequence_clk;
    logic [6:0] count;

    baq_clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (slope_valid && slope_carrier == 4'(carrier)),
      .test_enable (test_enable),
      .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 7'd1;
      end
    end

    assign sequence_number[carrier] = count;
  end

  // assembly
  always_comb begin
    descriptor        = '0;
    descriptor[63:60] = slope_carrier;
    descriptor[59:52] = terminal;
    descriptor[51]    = detect;
    descriptor[50]    = wave_error;
    descriptor[49:46] = waveform;
    descriptor[6:0]   = sequence_number[slope_carrier];
    if (detect) begin
      descriptor[45:40] = timing;
      descriptor[39:33] = bin;
      descriptor[32:15] = frequency;
      descriptor[14:7]  = quality;
    end
  end

  baq_clock_gate u_assembled_gate (
    .clk         (clk),
    .enable      (slope_valid),
    .test_enable (test_enable),
    .gated_clk   (assembled_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled_valid <= 1'b0;
    end else begin
      assembled_valid <= slope_valid;
    end
  end

  always_ff @(posedge assembled_clk or negedge rst_n) begin
    if (!rst_n) begin
      assembled <= '0;
    end else begin
      assembled <= descriptor;
    end
  end

  // terminal update, none for an invalid waveform
  assign update_valid     = assembled_valid & ~assembled[50];
  assign update_terminal  = assembled[59:52];
  assign update_detect    = assembled[51];
  assign update_frequency = assembled[32:15];
  assign update_timing    = assembled[45:40];
  assign update_quality   = assembled[14:7];

  // east output register
  baq_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (assembled_valid),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= assembled_valid;
    end
  end

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_data <= '0;
    end else begin
      desc_data <= assembled;
    end
  end

endmodule
