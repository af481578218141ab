module handshake_response #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             peer_ready,
  input  logic             req_async,
  input  logic [WIDTH-1:0] data_async,
  input  logic             respond,
  output logic             request,
  output logic [WIDTH-1:0] data,
  output logic             ack
);

  typedef enum logic [1:0] {
    IDLE,
    CONFIRM,
    BUSY,
    HOLD
  } state_t;

  state_t     state;
  logic       req_sync;
  logic       req_seen;
  logic       rising;
  logic       pending;
  logic       take;
  logic [1:0] confirm_cycles;
  logic       orphan;
  logic       data_clk;

  // a request held high across a reset of this side is not new, so the
  // synchronizer and the edge detector both reset to 1
  baq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign rising = req_sync && !req_seen;
  assign take   = state == IDLE && (rising || pending) && req_sync && peer_ready;

  // an edge that comes while an abandoned request is still served waits here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending || rising) && req_sync && !take;
    end
  end

  baq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= '0;
    end else begin
      data <= data_async;
    end
  end

  // the data is used only after the peer has been seen up for three more
  // cycles, since a reset of the peer clears it without warning
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      confirm_cycles <= '0;
      request        <= 1'b0;
      orphan         <= 1'b0;
      ack            <= 1'b0;
    end else begin
      request <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            state          <= CONFIRM;
            confirm_cycles <= '0;
          end
        end
        CONFIRM: begin
          if (!req_sync || !peer_ready) begin
            state <= IDLE;
          end else if (confirm_cycles == 2'd2) begin
            state   <= BUSY;
            request <= 1'b1;
            orphan  <= 1'b0;
          end else begin
            confirm_cycles <= confirm_cycles + 2'd1;
          end
        end
        BUSY: begin
          if (respond) begin
            if (orphan || !req_sync) begin
              state <= IDLE;
            end else begin
              state <= HOLD;
              ack   <= 1'b1;
            end
          end else if (!req_sync) begin
            orphan <= 1'b1;
          end
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
