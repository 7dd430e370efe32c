// Complex multiply lane: three-multiplier product of a symbol and a tap
module uqa_eq_lane (
  input  logic               clk,
  input  logic signed [11:0] data_real,
  input  logic signed [11:0] data_imag,
  input  logic signed [17:0] tap_real,
  input  logic signed [17:0] tap_imag,
  output logic signed [30:0] product_real,
  output logic signed [30:0] product_imag
);

  logic signed [11:0] data_imag_q;
  logic signed [12:0] data_sum_q;
  logic signed [12:0] data_difference_q;
  logic signed [17:0] tap_real_q;
  logic signed [17:0] tap_imag_q;
  logic signed [18:0] tap_sum_q;

  logic [30:0] common_sum;
  logic [30:0] common_carry;
  logic [30:0] real_sum;
  logic [30:0] real_carry;
  logic [30:0] imag_sum;
  logic [30:0] imag_carry;

  logic [30:0] common_sum_q;
  logic [30:0] common_carry_q;
  logic [30:0] real_sum_q;
  logic [30:0] real_carry_q;
  logic [30:0] imag_sum_q;
  logic [30:0] imag_carry_q;

  // pre-adders
  always_ff @(posedge clk) begin
    data_imag_q <= data_imag;
    data_sum_q <= data_real + data_imag;
    data_difference_q <= data_real - data_imag;
    tap_real_q <= tap_real;
    tap_imag_q <= tap_imag;
    tap_sum_q <= tap_real + tap_imag;
  end

  // partial products and carry-save trees
  uqa_eq_mult #(.AW(19), .BW(12), .PW(31)) u_common (
    .multiplicand (tap_sum_q),
    .multiplier   (data_imag_q),
    .sum          (common_sum),
    .carry        (common_carry)
  );

  uqa_eq_mult #(.AW(18), .BW(13), .PW(31)) u_real (
    .multiplicand (tap_real_q),
    .multiplier   (data_sum_q),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  uqa_eq_mult #(.AW(18), .BW(13), .PW(31)) u_imag (
    .multiplicand (tap_imag_q),
    .multiplier   (data_difference_q),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  always_ff @(posedge clk) begin
    common_sum_q <= common_sum;
    common_carry_q <= common_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // final adders, exact modulo 2^31 because both results fit in 31 bits
  always_ff @(posedge clk) begin
    product_real <= real_sum_q + real_carry_q - common_sum_q - common_carry_q;
    product_imag <= imag_sum_q + imag_carry_q + common_sum_q + common_carry_q;
  end

endmodule
