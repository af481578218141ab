module record_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        part_rec_valid,
  input  logic        part_rec_last,
  input  logic [54:0] part_rec_data,
  output logic        rec_valid,
  output logic        rec_last,
  output logic [54:0] rec_data,

  input  logic [15:0] part_iq,
  input  logic [1:0]  part_carrier,
  input  logic        part_valid,
  input  logic        part_first,
  input  logic        part_last,
  output logic [15:0] east_iq,
  output logic [1:0]  east_carrier,
  output logic        east_valid,
  output logic        east_first,
  output logic        east_last
);

  logic        edge_rec_valid;
  logic        edge_rec_last;
  logic [54:0] edge_rec_data;
  logic        edge_rec_clk;
  logic [15:0] edge_iq;
  logic [1:0]  edge_carrier;
  logic        edge_valid;
  logic        edge_first;
  logic        edge_last;
  logic        edge_stream_clk;
  logic        east_stream_clk;

  // record, first register at the partition edge
  baq_clock_gate u_edge_rec_gate (
    .clk         (clk),
    .enable      (part_rec_valid),
    .test_enable (test_enable),
    .gated_clk   (edge_rec_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_rec_valid <= 1'b0;
      edge_rec_last  <= 1'b0;
    end else begin
      edge_rec_valid <= part_rec_valid;
      edge_rec_last  <= part_rec_valid & part_rec_last;
    end
  end

  always_ff @(posedge edge_rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_rec_data <= '0;
    end else begin
      edge_rec_data <= part_rec_data;
    end
  end

  // record, second register at the regression
  // an idle slot carries zeros, so the regression merges the four pipes with an or
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_last  <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= edge_rec_valid;
      rec_last  <= edge_rec_last;
      rec_data  <= edge_rec_valid ? edge_rec_data : '0;
    end
  end

  // stream, transport register
  baq_clock_gate u_edge_stream_gate (
    .clk         (clk),
    .enable      (part_valid),
    .test_enable (test_enable),
    .gated_clk   (edge_stream_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
      edge_first <= 1'b0;
      edge_last  <= 1'b0;
    end else begin
      edge_valid <= part_valid;
      edge_first <= part_valid & part_first;
      edge_last  <= part_valid & part_last;
    end
  end

  always_ff @(posedge edge_stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_iq      <= '0;
      edge_carrier <= '0;
    end else begin
      edge_iq      <= part_iq;
      edge_carrier <= part_carrier;
    end
  end

  // stream, east output register
  baq_clock_gate u_east_stream_gate (
    .clk         (clk),
    .enable      (edge_valid),
    .test_enable (test_enable),
    .gated_clk   (east_stream_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_first <= 1'b0;
      east_last  <= 1'b0;
    end else begin
      east_valid <= edge_valid;
      east_first <= edge_first;
      east_last  <= edge_last;
    end
  end

  always_ff @(posedge east_stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_iq      <= '0;
      east_carrier <= '0;
    end else begin
      east_iq      <= edge_iq;
      east_carrier <= edge_carrier;
    end
  end

endmodule
