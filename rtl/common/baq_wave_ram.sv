module baq_wave_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic        rvalid,
  output logic [31:0] rdata
);

  logic        req_q;
  logic        write_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;
  logic        read_done;
  logic [31:0] dout;

  // registered address and control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      req_q   <= req;
      write_q <= write;
      if (req) begin
        addr_q  <= addr;
        wdata_q <= wdata;
      end
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (req_q),
    .A_WEN       (req_q & write_q),
    .A_REN       (req_q & ~write_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // read data registered before any logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      rvalid    <= 1'b0;
      rdata     <= '0;
    end else begin
      read_done <= req_q & ~write_q;
      rvalid    <= read_done;
      if (read_done) begin
        rdata <= dout;
      end
    end
  end

endmodule
