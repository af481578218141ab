module wave_table (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      wave_req,
  input  logic [3:0][7:0] wave_addr,
  output logic [3:0]      wave_valid,
  output logic [31:0]     wave_data,

  input  logic            ahb_req,
  input  logic            ahb_write,
  input  logic [7:0]      ahb_addr,
  input  logic [31:0]     ahb_wdata,
  output logic            ahb_done,
  output logic [31:0]     ahb_rdata
);

  logic [3:0]  fetch_pending;
  logic [7:0]  fetch_addr [4];
  logic [1:0]  fetch_turn;
  logic        fetch_pick_valid;
  logic [1:0]  fetch_pick;
  logic        fetch_issue;

  logic        ahb_turn;
  logic [15:0] wave_ready;

  logic        ram_req;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic        ram_rvalid;
  logic [31:0] ram_rdata;

  logic [3:1]  stage_fetch;
  logic [3:1][1:0] stage_part;
  logic [3:1]  stage_header;
  logic [3:1]  stage_flag;

  // partition fetches, at most one outstanding each
  for (genvar part = 0; part < 4; part++) begin : g_fetch_request
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fetch_pending[part] <= 1'b0;
        fetch_addr[part]    <= '0;
      end else if (wave_req[part]) begin
        fetch_pending[part] <= 1'b1;
        fetch_addr[part]    <= wave_addr[part];
      end else if (fetch_issue && fetch_pick == 2'(part)) begin
        fetch_pending[part] <= 1'b0;
      end
    end
  end

  always_comb begin
    fetch_pick_valid = 1'b0;
    fetch_pick       = fetch_turn;
    for (int offset = 3; offset >= 0; offset--) begin
      if (fetch_pending[fetch_turn + 2'(offset)]) begin
        fetch_pick_valid = 1'b1;
        fetch_pick       = fetch_turn + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_turn <= '0;
    end else if (fetch_issue) begin
      fetch_turn <= fetch_pick + 2'd1;
    end
  end

  // ahb first, in the cycle after its request, then fetches in rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_turn <= 1'b0;
    end else begin
      ahb_turn <= ahb_req;
    end
  end

  assign fetch_issue = fetch_pick_valid && !ahb_turn;
  assign ram_req     = ahb_turn || fetch_issue;
  assign ram_write   = ahb_turn && ahb_write;
  assign ram_addr    = ahb_turn ? ahb_addr : fetch_addr[fetch_pick];

  baq_wave_ram u_ram (
    .clk    (clk),
    .rst_n  (rst_n),
    .req    (ram_req),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ahb_wdata),
    .rvalid (ram_rvalid),
    .rdata  (ram_rdata)
  );

  // waveform valid flags, set by a write of the header word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_ready <= '0;
    end else if (ram_write && ahb_addr[3:0] == 4'd0) begin
      wave_ready[ahb_addr[7:4]] <= 1'b1;
    end
  end

  // the flag travels with the read so that the header and its flag agree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_fetch  <= '0;
      stage_part   <= '0;
      stage_header <= '0;
      stage_flag   <= '0;
    end else begin
      stage_fetch  <= {stage_fetch[2:1], fetch_issue};
      stage_part   <= {stage_part[2:1], fetch_pick};
      stage_header <= {stage_header[2:1], ram_addr[3:0] == 4'd0};
      stage_flag   <= {stage_flag[2:1], wave_ready[ram_addr[7:4]]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wave_valid <= '0;
      wave_data  <= '0;
    end else begin
      wave_valid <= stage_fetch[3] ? 4'(1 << stage_part[3]) : 4'd0;
      if (stage_fetch[3]) begin
        wave_data <= {stage_header[3] ? stage_flag[3] : ram_rdata[31], ram_rdata[30:0]};
      end
    end
  end

  // a write is answered when it takes the port, a read with its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_done  <= 1'b0;
      ahb_rdata <= '0;
    end else begin
      ahb_done <= ram_write || (ram_rvalid && !stage_fetch[3]);
      if (ram_rvalid && !stage_fetch[3]) begin
        ahb_rdata <= ram_rdata;
      end
    end
  end

endmodule
