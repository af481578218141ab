module baq_derotator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [15:0]       in_iq,
  input  logic [6:0]        phase,
  output logic              out_valid,
  output logic signed [8:0] out_i,
  output logic signed [8:0] out_q
);

  logic signed [7:0]  table_cos;
  logic signed [7:0]  table_sin;
  logic [3:0]         digit_one_i;
  logic [3:0]         digit_two_i;
  logic [3:0]         digit_negative_i;
  logic [3:0]         digit_one_q;
  logic [3:0]         digit_two_q;
  logic [3:0]         digit_negative_q;
  logic               stage_valid;
  logic [3:0]         stage_one_i;
  logic [3:0]         stage_two_i;
  logic [3:0]         stage_negative_i;
  logic [3:0]         stage_one_q;
  logic [3:0]         stage_two_q;
  logic [3:0]         stage_negative_q;
  logic signed [7:0]  stage_cos;
  logic signed [7:0]  stage_sin;
  logic signed [16:0] partial_i [8];
  logic signed [16:0] partial_q [8];
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  baq_rotation_table u_table (
    .phase (phase),
    .cos   (table_cos),
    .sin   (table_sin)
  );

  // radix-4 Booth digits of the sample, ready before the table value
  for (genvar digit = 0; digit < 4; digit++) begin : g_digit
    logic [2:0] bits_i;
    logic [2:0] bits_q;

    if (digit == 0) begin : g_low
      assign bits_i = {in_iq[9:8], 1'b0};
      assign bits_q = {in_iq[1:0], 1'b0};
    end else begin : g_high
      assign bits_i = in_iq[8+2*digit-1 +: 3];
      assign bits_q = in_iq[2*digit-1 +: 3];
    end

    assign digit_one_i[digit] = bits_i[1] ^ bits_i[0];
    assign digit_two_i[digit] = (bits_i == 3'b100) | (bits_i == 3'b011);
    assign digit_negative_i[digit] = bits_i[2] & ~(bits_i[1] & bits_i[0]);
    assign digit_one_q[digit] = bits_q[1] ^ bits_q[0];
    assign digit_two_q[digit] = (bits_q == 3'b100) | (bits_q == 3'b011);
    assign digit_negative_q[digit] = bits_q[2] & ~(bits_q[1] & bits_q[0]);
  end

  // sample digits and rotation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid      <= 1'b0;
      stage_one_i      <= '0;
      stage_two_i      <= '0;
      stage_negative_i <= '0;
      stage_one_q      <= '0;
      stage_two_q      <= '0;
      stage_negative_q <= '0;
      stage_cos        <= '0;
      stage_sin        <= '0;
    end else begin
      stage_valid      <= in_valid;
      stage_one_i      <= digit_one_i;
      stage_two_i      <= digit_two_i;
      stage_negative_i <= digit_negative_i;
      stage_one_q      <= digit_one_q;
      stage_two_q      <= digit_two_q;
      stage_negative_q <= digit_negative_q;
      stage_cos        <= table_cos;
      stage_sin        <= table_sin;
    end
  end

  // partial products: xi * cos + xq * sin and xq * cos - xi * sin
  for (genvar digit = 0; digit < 4; digit++) begin : g_partial
    logic signed [9:0] cos_i;
    logic signed [9:0] sin_i;
    logic signed [9:0] cos_q;
    logic signed [9:0] sin_q;

    assign cos_i = stage_one_i[digit] ? 10'(stage_cos) : stage_two_i[digit] ? 10'(stage_cos) <<< 1 : 10'sd0;
    assign sin_i = stage_one_i[digit] ? 10'(stage_sin) : stage_two_i[digit] ? 10'(stage_sin) <<< 1 : 10'sd0;
    assign cos_q = stage_one_q[digit] ? 10'(stage_cos) : stage_two_q[digit] ? 10'(stage_cos) <<< 1 : 10'sd0;
    assign sin_q = stage_one_q[digit] ? 10'(stage_sin) : stage_two_q[digit] ? 10'(stage_sin) <<< 1 : 10'sd0;

    assign partial_i[2*digit]   = (stage_negative_i[digit] ? -17'(cos_i) : 17'(cos_i)) <<< (2 * digit);
    assign partial_i[2*digit+1] = (stage_negative_q[digit] ? -17'(sin_q) : 17'(sin_q)) <<< (2 * digit);
    assign partial_q[2*digit]   = (stage_negative_q[digit] ? -17'(cos_q) : 17'(cos_q)) <<< (2 * digit);
    assign partial_q[2*digit+1] = (stage_negative_i[digit] ? 17'(sin_i) : -17'(sin_i)) <<< (2 * digit);
  end

  // x * exp(-j * angle), rounded half up
  assign sum_i = partial_i[0] + partial_i[1] + partial_i[2] + partial_i[3] + partial_i[4] + partial_i[5] + partial_i[6] + partial_i[7] + 17'sd64;
  assign sum_q = partial_q[0] + partial_q[1] + partial_q[2] + partial_q[3] + partial_q[4] + partial_q[5] + partial_q[6] + partial_q[7] + 17'sd64;

  // both sums stay within 9 bits after the shift because |x| < 182
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i     <= '0;
      out_q     <= '0;
    end else begin
      out_valid <= stage_valid;
      out_i     <= sum_i[15:7];
      out_q     <= sum_q[15:7];
    end
  end

endmodule
