module event_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [3:0]  evt_slot,
  input  logic [3:0]  evt_detect,
  input  logic [3:0]  evt_miss,
  input  logic [3:0]  evt_wave_error,
  input  logic [3:0]  evt_dropped,
  input  logic [3:0]  evt_overrun,

  input  logic        read_req,
  input  logic [2:0]  read_index,
  output logic        read_done,
  output logic [31:0] read_data
);

  logic [5:0][3:0] events;
  logic [31:0]     count [6];

  // in register order: slots, detects, misses, wave errors, dropped, overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= {evt_overrun, evt_dropped, evt_wave_error, evt_miss, evt_detect, evt_slot};
    end
  end

  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
    logic        counter_clk;
    logic [2:0]  increment;
    logic [31:0] total;

    assign increment = 3'(events[counter][0]) + 3'(events[counter][1]) + 3'(events[counter][2]) + 3'(events[counter][3]);

    baq_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (|events[counter]),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= total + 32'(increment);
      end
    end

    assign count[counter] = total;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      read_data <= '0;
    end else begin
      read_done <= read_req;
      if (read_req) begin
        read_data <= read_index < 3'd6 ? count[read_index] : '0;
      end
    end
  end

endmodule
