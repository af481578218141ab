module ahb_slave (
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        reg_enable,
  output logic [15:0] reg_threshold,
  output logic [1:0]  reg_avg_shift,
  output logic [2:0]  reg_miss_limit,

  output logic        main_ready_sync,
  output logic        fabric_ready_sync,
  input  logic        copy_current,
  input  logic        sweep_done,

  output logic        access_write,
  output logic [10:2] access_addr,
  output logic [31:0] access_wdata,
  output logic        counter_req,
  input  logic        counter_done,
  input  logic [31:0] counter_rdata,
  output logic        wave_req,
  input  logic        wave_done,
  input  logic [31:0] wave_rdata,
  output logic        term_req,
  input  logic        term_done,
  input  logic [31:0] term_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4241_5130;

  typedef enum logic [3:0] {
    IDLE,
    REG_READ,
    REG_WRITE,
    ERROR_FIRST,
    ERROR_SECOND,
    MAIN_LOAD,
    MAIN_WAIT,
    MAIN_CONFIRM,
    MAIN_DONE
  } state_t;

  logic        main_ready;
  logic        fabric_ready;
  logic [1:0]  status_sync;

  state_t      state;
  state_t      next_state;
  logic        transfer;
  logic        word_access;
  logic        local_hit;
  logic        counter_hit;
  logic        main_hit;
  logic        read_only;
  logic        refused;
  logic [11:2] data_addr;
  logic        data_write;
  logic [1:0]  confirm_cycles;
  logic [31:0] local_rdata;

  logic        request_write;
  logic [2:0]  request_target;
  logic [10:2] request_addr;
  logic [31:0] request_wdata;
  logic        request_clk;
  logic        hs_req;
  logic        hs_acknowledged;
  logic [31:0] main_rdata;
  logic        main_rdata_clk;

  logic        access_request;
  logic        access_counter;
  logic        access_wave;
  logic        access_term;
  logic        respond;
  logic [31:0] response_data;
  logic        response_clk;
  logic        hs_ack;

  // each domain tells the other that it is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_ready <= 1'b0;
    end else begin
      main_ready <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      fabric_ready <= 1'b0;
    end else begin
      fabric_ready <= 1'b1;
    end
  end

  baq_sync #(
    .WIDTH (1)
  ) u_main_ready_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (main_ready),
    .sync_out (main_ready_sync)
  );

  baq_sync #(
    .WIDTH (1)
  ) u_fabric_ready_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (fabric_ready),
    .sync_out (fabric_ready_sync)
  );

  baq_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in ({sweep_done, copy_current}),
    .sync_out (status_sync)
  );

  // address phase decode
  assign transfer    = hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign word_access = hsize == 3'd2 && haddr[1:0] == 2'b00;
  assign local_hit   = haddr[11:5] == 7'h00 && haddr[4:2] <= 3'd4;
  assign counter_hit = haddr[11:5] == 7'h08 && haddr[4:2] <= 3'd5;
  assign main_hit    = counter_hit || haddr[11:10] == 2'b01 || haddr[11];
  assign read_only   = counter_hit || (local_hit && (haddr[4:2] == 3'd0 || haddr[4:2] == 3'd4));
  assign refused     = !word_access || !(local_hit || main_hit) || (hwrite && read_only) || (main_hit && !main_ready_sync);

  always_comb begin
    next_state = state;
    case (state)
      ERROR_FIRST: begin
        next_state = ERROR_SECOND;
      end
      MAIN_LOAD: begin
        next_state = main_ready_sync ? MAIN_WAIT : ERROR_FIRST;
      end
      MAIN_WAIT: begin
        if (!main_ready_sync) begin
          next_state = ERROR_FIRST;
        end else if (hs_acknowledged) begin
          next_state = MAIN_CONFIRM;
        end
      end
      MAIN_CONFIRM: begin
        if (!main_ready_sync) begin
          next_state = ERROR_FIRST;
        end else if (confirm_cycles == 2'd2) begin
          next_state = MAIN_DONE;
        end
      end
      default: begin
        if (!transfer) begin
          next_state = IDLE;
        end else if (refused) begin
          next_state = ERROR_FIRST;
        end else if (main_hit) begin
          next_state = MAIN_LOAD;
        end else if (hwrite) begin
          next_state = REG_WRITE;
        end else begin
          next_state = REG_READ;
        end
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      state          <= IDLE;
      data_addr      <= '0;
      data_write     <= 1'b0;
      confirm_cycles <= '0;
    end else begin
      state <= next_state;
      if (transfer && hreadyout) begin
        data_addr  <= haddr[11:2];
        data_write <= hwrite;
      end
      if (state == MAIN_CONFIRM) begin
        confirm_cycles <= confirm_cycles + 2'd1;
      end else begin
        confirm_cycles <= '0;
      end
    end
  end

  assign hreadyout = !(state == ERROR_FIRST || state == MAIN_LOAD || state == MAIN_WAIT || state == MAIN_CONFIRM);
  assign hresp     = state == ERROR_FIRST || state == ERROR_SECOND;

  // register file
  always_ff @(posedge hclk or negedge hrst_n) begin
    if (!hrst_n) begin
      reg_enable     <= 1'b1;
      reg_threshold  <= 16'h0100;
      reg_avg_shift  <= 2'd2;
      reg_miss_limit <= 3'd4;
    end else if (state == REG_WRITE) begin
      case (data_addr[4:2])
        3'd1: begin
          reg_enable <= hwdata[0];
        end
        3'd2: begin
          reg_threshold <= hwdata[15:0];
        end
        3'd3: begin
          reg_avg_shift  <= hwdata[1:0];
          reg_miss_limit <= hwdata[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (data_addr[4:2])
      3'd0: local_rdata = ID_VALUE;
      3'd1: local_rdata = {31'd0, reg_enable};
      3'd2: local_rdata = {16'd0, reg_threshold};
      3'd3: local_rdata = {25'd0, reg_miss_limit, 2'd0, reg_avg_shift};
      default: local_rdata = {29'd0, status_sync, !main_ready_sync};
    endcase
  end

  always_comb begin
    if (state == REG_READ) begin
      hrdata = local_rdata;
    end else if (state == MAIN_DONE) begin
      hrdata = main_rdata;
    end else begin
      hrdata = '0;
    end
  end

  // request to the clk domain, loaded in the first data phase cycle
  baq_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (state == MAIN_LOAD),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      request_write  <= 1'b0;
      request_target <= '0;
      request_addr   <= '0;
      request_wdata  <= '0;
    end else begin
      request_write  <= data_write;
      request_target <= {data_addr[11:8] == 4'h1, data_addr[11:10] == 2'b01, data_addr[11]};
      request_addr   <= data_addr[10:2];
      request_wdata  <= hwdata;
    end
  end

  handshake_request u_request (
    .clk          (hclk),
    .rst_n        (hrst_n),
    .start        (state == MAIN_WAIT),
    .peer_ready   (main_ready_sync),
    .ack_async    (hs_ack),
    .req          (hs_req),
    .acknowledged (hs_acknowledged)
  );

  baq_clock_gate u_main_rdata_gate (
    .clk         (hclk),
    .enable      (state == MAIN_WAIT && hs_acknowledged),
    .test_enable (test_enable),
    .gated_clk   (main_rdata_clk)
  );

  always_ff @(posedge main_rdata_clk or negedge hrst_n) begin
    if (!hrst_n) begin
      main_rdata <= '0;
    end else begin
      main_rdata <= response_data;
    end
  end

  // clk side
  handshake_response #(
    .WIDTH (45)
  ) u_response (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .peer_ready  (fabric_ready_sync),
    .req_async   (hs_req),
    .data_async  ({request_write, request_target, request_addr, request_wdata}),
    .respond     (respond),
    .request     (access_request),
    .data        ({access_write, access_counter, access_wave, access_term, access_addr, access_wdata}),
    .ack         (hs_ack)
  );

  assign counter_req = access_request && access_counter;
  assign wave_req    = access_request && access_wave;
  assign term_req    = access_request && access_term;
  assign respond     = counter_done || wave_done || term_done;

  baq_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_data <= '0;
    end else if (counter_done) begin
      response_data <= counter_rdata;
    end else if (wave_done) begin
      response_data <= wave_rdata;
    end else begin
      response_data <= term_rdata;
    end
  end

endmodule
