// Lifting rotation lane, which multiplies one tap a cycle by exp(j 2 pi n / 24).
// A trivial rotation by j^q leaves a residual of 15 r degrees (r = -2 to 3), and
// three shears (x += a y, y += s x, x += a y) apply it with a = -tan(theta/2) and
// s = sin(theta) in 11 fractional bits. The first stage registers the rotated tap
// and also serves the echo search as its read register (turn 0). Each shear takes
// two stages, the Booth tree and then the carry-propagate adder, so the result
// comes out 7 cycles after the tap.
module uqa_resp_lane (
  input  logic        clk,
  input  logic        enable,
  input  logic [35:0] tap,
  input  logic [4:0]  turn,
  output logic [18:0] first_re,
  output logic [18:0] first_im,
  output logic [18:0] out_re,
  output logic [18:0] out_im
);

  localparam int FRAC  = 11;
  localparam int WIDTH = 30;
  localparam logic [WIDTH-1:0] HALF = WIDTH'(1) << (FRAC - 1);

  // Quarter turns and residual
  logic [1:0]         quarter;
  logic signed [2:0]  residual;
  logic signed [17:0] tap_re;
  logic signed [17:0] tap_im;
  logic signed [18:0] in_re;
  logic signed [18:0] in_im;

  always_comb begin
    if (turn >= 5'd22) begin
      quarter  = 2'd0;
      residual = 3'(turn - 5'd24);
    end else if (turn >= 5'd16) begin
      quarter  = 2'd3;
      residual = 3'(turn - 5'd18);
    end else if (turn >= 5'd10) begin
      quarter  = 2'd2;
      residual = 3'(turn - 5'd12);
    end else if (turn >= 5'd4) begin
      quarter  = 2'd1;
      residual = 3'(turn - 5'd6);
    end else begin
      quarter  = 2'd0;
      residual = 3'(turn);
    end
  end

  assign tap_re = tap[35:18];
  assign tap_im = tap[17:0];

  always_comb begin
    case (quarter)
      2'd1: begin
        in_re = -19'(tap_im);
        in_im = 19'(tap_re);
      end
      2'd2: begin
        in_re = -19'(tap_re);
        in_im = -19'(tap_im);
      end
      2'd3: begin
        in_re = 19'(tap_im);
        in_im = -19'(tap_re);
      end
      default: begin
        in_re = 19'(tap_re);
        in_im = 19'(tap_im);
      end
    endcase
  end

  // Shear coefficients
  function automatic logic signed [11:0] coef_a(input logic signed [2:0] r);
    case (r)
      -3'sd2:  return 12'sd549;
      -3'sd1:  return 12'sd270;
      3'sd1:   return -12'sd270;
      3'sd2:   return -12'sd549;
      3'sd3:   return -12'sd848;
      default: return 12'sd0;
    endcase
  endfunction

  function automatic logic signed [11:0] coef_s(input logic signed [2:0] r);
    case (r)
      -3'sd2:  return -12'sd1024;
      -3'sd1:  return -12'sd530;
      3'sd1:   return 12'sd530;
      3'sd2:   return 12'sd1024;
      3'sd3:   return 12'sd1448;
      default: return 12'sd0;
    endcase
  endfunction

  // Stage 1: trivial rotation
  logic signed [18:0] x0;
  logic signed [18:0] y0;
  logic signed [2:0]  r1;

  always_ff @(posedge clk) begin
    x0 <= in_re;
    y0 <= in_im;
    r1 <= residual;
  end

  assign first_re = x0;
  assign first_im = y0;

  // Stages 2 and 3: x1 = x0 + a y0
  logic [WIDTH-1:0]   shear1_sum;
  logic [WIDTH-1:0]   shear1_carry;
  logic [WIDTH-1:0]   s2_sum;
  logic [WIDTH-1:0]   s2_carry;
  logic signed [18:0] s2_y;
  logic signed [2:0]  s2_r;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]   s3_total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [18:0] x1;
  logic signed [18:0] s3_y;
  logic signed [2:0]  s3_r;

  uqa_resp_booth #(
    .A_WIDTH        (19),
    .B_WIDTH        (12),
    .WIDTH          (WIDTH),
    .EXTRA          (1),
    .SIGNS_IN_EXTRA (1'b1),
    .CONSTANT       (HALF)
  ) u_shear1 (
    .a      (y0),
    .b      (coef_a(r1)),
    .negate (1'b0),
    .extra  (WIDTH'(x0) << FRAC),
    .sum    (shear1_sum),
    .carry  (shear1_carry)
  );

  // Only stage 2 has an enable: it holds the lane still during the echo search
  always_ff @(posedge clk) begin
    if (enable) begin
      s2_sum   <= shear1_sum;
      s2_carry <= shear1_carry;
      s2_y     <= y0;
      s2_r     <= r1;
    end
  end

  assign s3_total = s2_sum + s2_carry;

  always_ff @(posedge clk) begin
    x1   <= s3_total[WIDTH-1:FRAC];
    s3_y <= s2_y;
    s3_r <= s2_r;
  end

  // Stages 4 and 5: y1 = y0 + s x1
  logic [WIDTH-1:0]   shear2_sum;
  logic [WIDTH-1:0]   shear2_carry;
  logic [WIDTH-1:0]   s4_sum;
  logic [WIDTH-1:0]   s4_carry;
  logic signed [18:0] s4_x;
  logic signed [2:0]  s4_r;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]   s5_total;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [18:0] y1;
  logic signed [18:0] s5_x;
  logic signed [2:0]  s5_r;

  uqa_resp_booth #(
    .A_WIDTH        (19),
    .B_WIDTH        (12),
    .WIDTH          (WIDTH),
    .EXTRA          (1),
    .SIGNS_IN_EXTRA (1'b1),
    .CONSTANT       (HALF)
  ) u_shear2 (
    .a      (x1),
    .b      (coef_s(s3_r)),
    .negate (1'b0),
    .extra  (WIDTH'(s3_y) << FRAC),
    .sum    (shear2_sum),
    .carry  (shear2_carry)
  );

  always_ff @(posedge clk) begin
    s4_sum   <= shear2_sum;
    s4_carry <= shear2_carry;
    s4_x     <= x1;
    s4_r     <= s3_r;
  end

  assign s5_total = s4_sum + s4_carry;

  always_ff @(posedge clk) begin
    y1   <= s5_total[WIDTH-1:FRAC];
    s5_x <= s4_x;
    s5_r <= s4_r;
  end

  // Stages 6 and 7: x2 = x1 + a y1
  logic [WIDTH-1:0]   shear3_sum;
  logic [WIDTH-1:0]   shear3_carry;
  logic [WIDTH-1:0]   s6_sum;
  logic [WIDTH-1:0]   s6_carry;
  logic signed [18:0] s6_y;
  // verilator lint_off UNUSEDSIGNAL
  logic [WIDTH-1:0]   s7_total;
  // verilator lint_on UNUSEDSIGNAL

  uqa_resp_booth #(
    .A_WIDTH        (19),
    .B_WIDTH        (12),
    .WIDTH          (WIDTH),
    .EXTRA          (1),
    .SIGNS_IN_EXTRA (1'b1),
    .CONSTANT       (HALF)
  ) u_shear3 (
    .a      (y1),
    .b      (coef_a(s5_r)),
    .negate (1'b0),
    .extra  (WIDTH'(s5_x) << FRAC),
    .sum    (shear3_sum),
    .carry  (shear3_carry)
  );

  always_ff @(posedge clk) begin
    s6_sum   <= shear3_sum;
    s6_carry <= shear3_carry;
    s6_y     <= y1;
  end

  assign s7_total = s6_sum + s6_carry;

  always_ff @(posedge clk) begin
    out_re <= s7_total[WIDTH-1:FRAC];
    out_im <= s6_y;
  end

endmodule
