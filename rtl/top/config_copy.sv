module config_copy (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        main_ready_sync,
  input  logic        fabric_ready_sync,

  input  logic        reg_enable,
  input  logic [15:0] reg_threshold,
  input  logic [1:0]  reg_avg_shift,
  input  logic [2:0]  reg_miss_limit,

  output logic        copy_current,
  output logic        cfg_enable,
  output logic [15:0] cfg_threshold,
  output logic [1:0]  cfg_avg_shift,
  output logic [2:0]  cfg_miss_limit
);

  logic [21:0] snapshot;
  logic        snapshot_loaded;
  logic        snapshot_clk;
  logic        copy_req;
  logic        copy_acknowledged;

  logic        copy_request;
  logic [21:0] copy_data;
  logic        copy_ack;
  logic        apply_clk;

  // the snapshot is taken while req is low and held while it is high
  baq_clock_gate u_snapshot_gate (
    .clk         (hclk),
    .enable      (!copy_req && !snapshot_loaded),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      snapshot <= '0;
    end else begin
      snapshot <= {reg_enable, reg_threshold, reg_avg_shift, reg_miss_limit};
    end
  end

  // a new snapshot after every acknowledged copy, and while the clk domain is in reset
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      snapshot_loaded <= 1'b0;
    end else if (copy_acknowledged || !main_ready_sync) begin
      snapshot_loaded <= 1'b0;
    end else if (!copy_req) begin
      snapshot_loaded <= 1'b1;
    end
  end

  handshake_request u_request (
    .clk          (hclk),
    .rst_n        (hrst_n),
    .start        (snapshot_loaded),
    .peer_ready   (main_ready_sync),
    .ack_async    (copy_ack),
    .req          (copy_req),
    .acknowledged (copy_acknowledged)
  );

  // clk side
  handshake_response #(
    .WIDTH (22)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .peer_ready  (fabric_ready_sync),
    .req_async   (copy_req),
    .data_async  (snapshot),
    .respond     (copy_request),
    .request     (copy_request),
    .data        (copy_data),
    .ack         (copy_ack)
  );

  baq_clock_gate u_apply_gate (
    .clk         (clk),
    .enable      (copy_request),
    .test_enable (test_enable),
    .gated_clk   (apply_clk)
  );

  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_threshold  <= '0;
      cfg_avg_shift  <= '0;
      cfg_miss_limit <= '0;
    end else begin
      cfg_threshold  <= copy_data[20:5];
      cfg_avg_shift  <= copy_data[4:3];
      cfg_miss_limit <= copy_data[2:0];
    end
  end

  // enable only once a copy has arrived since both domains left reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_current <= 1'b0;
      cfg_enable   <= 1'b0;
    end else if (!fabric_ready_sync) begin
      copy_current <= 1'b0;
      cfg_enable   <= 1'b0;
    end else if (copy_request) begin
      copy_current <= 1'b1;
      cfg_enable   <= copy_data[21];
    end
  end

endmodule
