module handshake_request (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic peer_ready,
  input  logic ack_async,
  output logic req,
  output logic acknowledged
);

  logic       ack_sync;
  logic       ready;
  logic [1:0] quiet_cycles;

  // reset to 1, so that a new request waits for a low acknowledge after reset
  baq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_async),
    .sync_out (ack_sync)
  );

  // req stays low for two cycles with the peer up and ack low, so the peer
  // sees it low even when the peer has just left reset
  assign ready        = !req && quiet_cycles == 2'd2;
  assign acknowledged = req && ack_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (req) begin
      req <= !ack_sync && peer_ready;
    end else begin
      req <= start && ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_cycles <= '0;
    end else if (req || ack_sync || !peer_ready) begin
      quiet_cycles <= '0;
    end else if (quiet_cycles != 2'd2) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

endmodule
