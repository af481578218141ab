module baq_cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [13:0] in_i,
  input  logic [13:0] in_q,
  output logic        busy,
  output logic        done,
  output logic [11:0] phase
);

  // four guard bits keep the error near one LSB down to |P| = 256, and 19
  // bits hold the CORDIC gain on a full-scale input
  localparam int GUARD = 4;
  localparam int WIDTH = 19;

  logic                    load;
  logic                    running;
  logic                    add_step;
  logic [3:0]              iteration;
  logic                    last_iteration;
  logic                    shift_enable;
  logic                    shift_clk;
  logic                    vector_enable;
  logic                    vector_clk;

  logic signed [WIDTH-1:0] start_x;
  logic signed [WIDTH-1:0] start_y;
  logic [15:0]             start_angle;

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0]             angle;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic                    same_sign;
  logic                    toward;
  logic [WIDTH-1:0]        x_term;
  logic [WIDTH-1:0]        y_term;
  logic [15:0]             step_angle;

  // iteration count
  // each iteration takes a shift cycle and an add cycle, because the variable
  // shift and a 19-bit add do not fit one clock at the slow corner
  assign last_iteration = iteration == 4'd11;

  // the inputs load in the cycle after start, from a register, to keep the
  // start decode out of the adders, so they must hold for that cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load      <= 1'b0;
      running   <= 1'b0;
      add_step  <= 1'b0;
      iteration <= '0;
      done      <= 1'b0;
    end else begin
      load <= start;
      done <= running && add_step && last_iteration;
      if (load) begin
        running   <= 1'b1;
        add_step  <= 1'b0;
        iteration <= '0;
      end else if (running) begin
        add_step <= !add_step;
        if (add_step) begin
          running   <= !last_iteration;
          iteration <= iteration + 4'd1;
        end
      end
    end
  end

  assign busy = load || running || done;

  // a vector in the left half plane is turned onto the negative x axis from
  // half a cycle, which needs no negation, and the extra half LSB rounds the
  // phase by truncation
  assign start_x     = {{(WIDTH - 14 - GUARD){in_i[13]}}, in_i, {GUARD{1'b0}}};
  assign start_y     = {{(WIDTH - 14 - GUARD){in_q[13]}}, in_q, {GUARD{1'b0}}};
  assign start_angle = {in_i[13], 11'd0, 4'd8};

  // arctangent of 2^-i in 2^-16 cycle
  always_comb begin
    case (iteration)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      default: step_angle = 16'd0;
    endcase
  end

  // shift cycle
  assign x_shifted    = x >>> iteration;
  assign y_shifted    = y >>> iteration;
  assign same_sign    = x[WIDTH-1] == y[WIDTH-1];
  assign shift_enable = running && !add_step;

  baq_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      toward <= 1'b0;
      x_term <= '0;
      y_term <= '0;
    end else begin
      toward <= same_sign;
      x_term <= same_sign ? ~x_shifted : x_shifted;
      y_term <= same_sign ? y_shifted : ~y_shifted;
    end
  end

  // add cycle, vectoring towards the x axis
  assign vector_enable = load || (running && add_step);

  baq_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_enable),
    .test_enable (test_enable),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      x     <= '0;
      y     <= '0;
      angle <= '0;
    end else if (load) begin
      x     <= start_x;
      y     <= start_y;
      angle <= start_angle;
    end else begin
      x     <= x + y_term + WIDTH'(!toward);
      y     <= y + x_term + WIDTH'(toward);
      angle <= toward ? angle + step_angle : angle - step_angle;
    end
  end

  assign phase = angle[15:4];

endmodule
