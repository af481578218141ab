`timescale 1ns / 1ps

module baq_xprop_tb;

  localparam real CLK_PERIOD = 8.70;
  localparam real HCLK_PERIOD = 20.0;
  localparam real HCLK_OFFSET = 3.1;
  localparam real RESET_LENGTH = 160.0;
  localparam int  RUN_CYCLES = 1200;
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'bx;
  logic        hresetn = 1'bx;
  logic        checking = 1'b0;

  logic [3:0][15:0] e_iq;
  logic [3:0][1:0]  e_carrier;
  logic [3:0]       e_valid;
  logic [3:0]       e_first;
  logic [3:0]       e_last;
  logic             desc_valid;
  logic [63:0]      desc_data;
  logic             hreadyout;
  logic             hresp;
  logic [31:0]      hrdata;
  logic [9:0]       scan_out;

  int  faults = 0;
  int  checked_edges = 0;
  bit  unknown_at_start = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Idle inputs: no samples, no slot starts, no AHB transfer and no test.
  // The data beside a low valid or an idle transfer is left unknown, since
  // nothing outside defines it.
  baq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .w0_iq          ('x),
    .w0_carrier     ('x),
    .w0_valid       (1'b0),
    .w0_slot_start  (1'b0),
    .w0_terminal    ('x),
    .w0_waveform    ('x),
    .w1_iq          ('x),
    .w1_carrier     ('x),
    .w1_valid       (1'b0),
    .w1_slot_start  (1'b0),
    .w1_terminal    ('x),
    .w1_waveform    ('x),
    .w2_iq          ('x),
    .w2_carrier     ('x),
    .w2_valid       (1'b0),
    .w2_slot_start  (1'b0),
    .w2_terminal    ('x),
    .w2_waveform    ('x),
    .w3_iq          ('x),
    .w3_carrier     ('x),
    .w3_valid       (1'b0),
    .w3_slot_start  (1'b0),
    .w3_terminal    ('x),
    .w3_waveform    ('x),
    .e0_iq          (e_iq[0]),
    .e0_carrier     (e_carrier[0]),
    .e0_valid       (e_valid[0]),
    .e0_first       (e_first[0]),
    .e0_last        (e_last[0]),
    .e1_iq          (e_iq[1]),
    .e1_carrier     (e_carrier[1]),
    .e1_valid       (e_valid[1]),
    .e1_first       (e_first[1]),
    .e1_last        (e_last[1]),
    .e2_iq          (e_iq[2]),
    .e2_carrier     (e_carrier[2]),
    .e2_valid       (e_valid[2]),
    .e2_first       (e_first[2]),
    .e2_last        (e_last[2]),
    .e3_iq          (e_iq[3]),
    .e3_carrier     (e_carrier[3]),
    .e3_valid       (e_valid[3]),
    .e3_first       (e_first[3]),
    .e3_last        (e_last[3]),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (1'b0),
    .haddr          ('x),
    .htrans         (2'b00),
    .hwrite         (1'bx),
    .hsize          ('x),
    .hwdata         ('x),
    .hready         (1'b1),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (10'h000),
    .scan_out       (scan_out)
  );

  function automatic void fault(string message);
    faults++;
    if (faults <= REPORT_LIMIT) begin
      $display("%0.1f ns: %s", $realtime, message);
    end
  endfunction

  // resets from an unknown start, then released together at the minimum length
  initial begin
    repeat (3) @(posedge clk);
    #(CLK_PERIOD / 3);
    unknown_at_start = $isunknown({e_valid, e_first, e_last, desc_valid, hreadyout, hresp});
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      repeat (2) @(posedge clk);
      repeat (2) @(posedge hclk);
    join
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    if (!unknown_at_start) begin
      $error("the outputs were known before reset, so the run shows nothing");
    end else if (faults == 0) begin
      $display("XPROP PASS: %0d edges checked", checked_edges);
    end else begin
      $error("%0d faults", faults);
    end
    if (!unknown_at_start || faults != 0) begin
      $display("XPROP FAIL");
    end
    $finish;
  end

  // clk-domain outputs
  always @(negedge clk) begin
    if (checking) begin
      checked_edges++;
      if ($isunknown(desc_valid)) begin
        fault($sformatf("desc_valid is %b", desc_valid));
      end else if (desc_valid) begin
        fault("desc_valid is high with idle inputs");
        if ($isunknown(desc_data)) begin
          fault($sformatf("desc_data is %h while desc_valid is high", desc_data));
        end
      end
      for (int part = 0; part < 4; part++) begin
        if ($isunknown({e_valid[part], e_first[part], e_last[part]})) begin
          fault($sformatf("e%0d valid, first, last are %b%b%b", part, e_valid[part], e_first[part], e_last[part]));
        end else if (e_valid[part]) begin
          fault($sformatf("e%0d_valid is high with idle inputs", part));
          if ($isunknown({e_iq[part], e_carrier[part]})) begin
            fault($sformatf("e%0d_iq, e%0d_carrier are %h, %b while e%0d_valid is high",
                            part, part, e_iq[part], e_carrier[part], part));
          end
        end
      end
    end
  end

  // hclk-domain outputs
  always @(negedge hclk) begin
    if (checking) begin
      checked_edges++;
      if ($isunknown({hreadyout, hresp})) begin
        fault($sformatf("hreadyout, hresp are %b%b", hreadyout, hresp));
      end
    end
  end

endmodule
