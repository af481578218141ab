module ring_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        wr_req,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data,

  input  logic        stream_rd_req,
  input  logic [8:0]  stream_rd_addr,
  output logic        stream_rd_gnt,
  output logic        stream_rd_valid,

  input  logic        pilot_rd_req,
  input  logic [8:0]  pilot_rd_addr,
  output logic        pilot_rd_gnt,
  output logic        pilot_rd_valid,

  input  logic        corr_rd_req,
  input  logic [8:0]  corr_rd_addr,
  output logic        corr_rd_gnt,
  output logic        corr_rd_valid,

  output logic [63:0] rd_data
);

  logic       ram_req;
  logic       ram_write;
  logic [8:0] ram_addr;
  logic       ram_rvalid;

  logic [2:0] owner_d1;
  logic [2:0] owner_d2;
  logic [2:0] owner_d3;

  // port priority
  assign stream_rd_gnt = stream_rd_req && !wr_req;
  assign pilot_rd_gnt  = pilot_rd_req && !wr_req && !stream_rd_req;
  assign corr_rd_gnt   = corr_rd_req && !wr_req && !stream_rd_req && !pilot_rd_req;

  assign ram_req   = wr_req || stream_rd_req || pilot_rd_req || corr_rd_req;
  assign ram_write = wr_req;

  always_comb begin
    if (wr_req) begin
      ram_addr = wr_addr;
    end else if (stream_rd_req) begin
      ram_addr = stream_rd_addr;
    end else if (pilot_rd_req) begin
      ram_addr = pilot_rd_addr;
    end else begin
      ram_addr = corr_rd_addr;
    end
  end

  baq_ring_ram u_ring (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (ram_req),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (wr_data),
    .rvalid (ram_rvalid),
    .rdata  (rd_data)
  );

  // read owner, aligned with the wrapper latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_d1 <= '0;
      owner_d2 <= '0;
      owner_d3 <= '0;
    end else begin
      owner_d1 <= {corr_rd_gnt, pilot_rd_gnt, stream_rd_gnt};
      owner_d2 <= owner_d1;
      owner_d3 <= owner_d2;
    end
  end

  assign stream_rd_valid = ram_rvalid && owner_d3[0];
  assign pilot_rd_valid  = ram_rvalid && owner_d3[1];
  assign corr_rd_valid   = ram_rvalid && owner_d3[2];

endmodule
