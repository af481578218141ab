`timescale 1ns / 1ps

module baq_part_scan_tb;

  localparam int CHAINS = 2;
  localparam real SHIFT_PERIOD = 40.0;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] done;
  int                errors [CHAINS];

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  // shift with the resets held inactive and every functional input at 0
  baq_part dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .w_iq          (16'h0000),
    .w_carrier     (2'b00),
    .w_valid       (1'b0),
    .w_slot_start  (1'b0),
    .w_terminal    (8'h00),
    .w_waveform    (4'h0),
    .e_iq          (),
    .e_carrier     (),
    .e_valid       (),
    .e_first       (),
    .e_last        (),
    .rec_grant     (1'b0),
    .rec_valid     (),
    .rec_last      (),
    .rec_data      (),
    .seed_req      (),
    .seed_carrier  (),
    .seed_terminal (),
    .seed_valid    (1'b0),
    .seed_tag      (2'b00),
    .seed_data     (7'h00),
    .wave_req      (),
    .wave_addr     (),
    .wave_valid    (1'b0),
    .wave_data     (32'h0000_0000),
    .cfg_enable    (1'b0),
    .cfg_threshold (16'h0000),
    .evt_slot      (),
    .evt_detect    (),
    .evt_miss      (),
    .evt_wave_error(),
    .evt_dropped   (),
    .evt_overrun   ()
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
