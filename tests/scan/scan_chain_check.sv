`timescale 1ns / 1ps

module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output int   errors
);

  int length;
  int inverted;
  int segment;
  int position;
  int cycles;
  int measured;
  int unknown;
  int flipped;
  int compared;
  logic expected;
  bit stream [];

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    errors = 0;
    measured = -1;
    unknown = 0;
    flipped = 0;
    compared = 0;
    if (!$value$plusargs($sformatf("chain%0d_length=%%d", CHAIN), length) || length < 1) begin
      $display("chain %0d: no traced length", CHAIN);
      errors = 1;
      done = 1'b1;
    end else begin
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", CHAIN), inverted)) begin
        inverted = 0;
      end

      // stream: zeros, ones, walking one, walking zero, zeros to unload
      segment = length + 16;
      cycles = 5 * segment;
      stream = new[cycles];
      for (int k = 0; k < cycles; k++) begin
        position = k % segment;
        case (k / segment)
          0: stream[k] = 1'b0;
          1: stream[k] = 1'b1;
          2: stream[k] = (position % 9) == ((position / 9) % 9);
          3: stream[k] = (position % 7) != ((position / 7) % 7);
          default: stream[k] = 1'b0;
        endcase
      end
    end
  end

  // scan_in changes and scan_out is read on the falling edge, half a period
  // away from the shift edge
  initial begin
    wait (length > 0);
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk);
      if (k >= length) begin
        expected = stream[k - length] ^ inverted[0];
        compared++;
        if ($isunknown(scan_out)) begin
          unknown++;
        end else if (scan_out !== expected) begin
          flipped++;
        end

        // the first one after the flush with zeros gives the length
        if (measured < 0 && k >= segment && scan_out === ~inverted[0]) begin
          measured = k - segment;
        end
      end
      scan_in = stream[k];
    end

    if (measured != length) begin
      errors++;
    end
    errors += unknown + flipped;
    $display("chain %0d: traced %0d flops, measured %0d, %0d bits compared, %0d unknown, %0d wrong",
             CHAIN, length, measured, compared, unknown, flipped);
    done = 1'b1;
  end

endmodule
