`timescale 1ns / 1ps

module baq_top_scan_tb;

  localparam int CHAINS = 10;
  localparam real SHIFT_PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int                errors [CHAINS];

  // the tester drives the same shift clock into both clock ports
  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // shift with the resets held inactive and every functional input at 0
  baq_top dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .w0_iq          (16'h0000),
    .w0_carrier     (2'b00),
    .w0_valid       (1'b0),
    .w0_slot_start  (1'b0),
    .w0_terminal    (8'h00),
    .w0_waveform    (4'h0),
    .w1_iq          (16'h0000),
    .w1_carrier     (2'b00),
    .w1_valid       (1'b0),
    .w1_slot_start  (1'b0),
    .w1_terminal    (8'h00),
    .w1_waveform    (4'h0),
    .w2_iq          (16'h0000),
    .w2_carrier     (2'b00),
    .w2_valid       (1'b0),
    .w2_slot_start  (1'b0),
    .w2_terminal    (8'h00),
    .w2_waveform    (4'h0),
    .w3_iq          (16'h0000),
    .w3_carrier     (2'b00),
    .w3_valid       (1'b0),
    .w3_slot_start  (1'b0),
    .w3_terminal    (8'h00),
    .w3_waveform    (4'h0),
    .e0_iq          (),
    .e0_carrier     (),
    .e0_valid       (),
    .e0_first       (),
    .e0_last        (),
    .e1_iq          (),
    .e1_carrier     (),
    .e1_valid       (),
    .e1_first       (),
    .e1_last        (),
    .e2_iq          (),
    .e2_carrier     (),
    .e2_valid       (),
    .e2_first       (),
    .e2_last        (),
    .e3_iq          (),
    .e3_carrier     (),
    .e3_valid       (),
    .e3_first       (),
    .e3_last        (),
    .desc_valid     (),
    .desc_data      (),
    .hclk           (clk),
    .hresetn        (1'b1),
    .hsel           (1'b0),
    .haddr          (12'h000),
    .htrans         (2'b00),
    .hwrite         (1'b0),
    .hsize          (3'b000),
    .hwdata         (32'h0000_0000),
    .hready         (1'b1),
    .hreadyout      (),
    .hresp          (),
    .hrdata         (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clk     (clk),
      .scan_in (scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done    (done[chain]),
      .errors  (errors[chain])
    );
  end

  scan_result #(.CHAINS(CHAINS), .SHIFT_PERIOD(SHIFT_PERIOD)) u_result (
    .done  (done),
    .errors(errors)
  );

endmodule
