`timescale 1ns / 1ps

module scan_result #(
  parameter int  CHAINS = 1,
  parameter real SHIFT_PERIOD = 40.0
) (
  input logic [CHAINS-1:0] done,
  input int                errors [CHAINS]
);

  int traced;
  int longest;
  int total;

  initial begin
    if (!$value$plusargs("chains=%d", traced) || traced != CHAINS) begin
      $error("the trace found %0d chains, the testbench drives %0d", traced, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      if ($value$plusargs($sformatf("chain%0d_length=%%d", chain), length) && length > longest) begin
        longest = length;
      end
    end
  end

  // five segments of the longest chain, with room to spare
  initial begin
    #1;
    #((5 * (longest + 16) + 100) * SHIFT_PERIOD);
    $error("shift did not finish: chains done %b", done);
    $display("SCAN FAIL");
    $finish;
  end

  initial begin
    wait (&done);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += errors[chain];
    end
    if (total == 0) begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end else begin
      $error("%0d faults in shift", total);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
