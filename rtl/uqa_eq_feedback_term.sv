// Complex feedback tap times a decision, as shifts and adds
module uqa_eq_feedback_term (
  input  logic [35:0]        tap,
  input  logic [7:0]         symbol,
  output logic signed [22:0] product_real,
  output logic signed [22:0] product_imag
);

  logic signed [17:0] tap_real;
  logic signed [17:0] tap_imag;
  logic [2:0]         real_low;
  logic [2:0]         real_high;
  logic [2:0]         imag_low;
  logic [2:0]         imag_high;
  logic [22:0]        rows_real [4];
  logic [22:0]        rows_imag [4];
  logic [3:0]         carries_real;
  logic [3:0]         carries_imag;

  // One radix-4 Booth digit (-2 to 2) of a decision selects 0, the tap or
  // twice the tap. A negative row is in ones' complement and returns its +1
  // as a carry.
  function automatic logic [22:0] row(logic signed [17:0] value, logic [2:0] bits, logic upper,
                                      logic flip, output logic carry);
    logic               one;
    logic               two;
    logic               negative;
    logic signed [22:0] wide;
    one = bits[1] ^ bits[0];
    two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    negative = (bits[2] ^ flip) & (one | two);
    wide = value;
    wide = wide <<< {upper, two};
    if (!(one | two)) begin
      wide = '0;
    end
    carry = negative;
    return wide ^ {23{negative}};
  endfunction

  assign tap_real = tap[35:18];
  assign tap_imag = tap[17:0];
  assign real_low = {symbol[5:4], 1'b0};
  assign real_high = symbol[7:5];
  assign imag_low = {symbol[1:0], 1'b0};
  assign imag_high = symbol[3:1];

  // real: br ar - bi ai, imaginary: br ai + bi ar
  always_comb begin
    rows_real[0] = row(tap_real, real_low, 1'b0, 1'b0, carries_real[0]);
    rows_real[1] = row(tap_real, real_high, 1'b1, 1'b0, carries_real[1]);
    rows_real[2] = row(tap_imag, imag_low, 1'b0, 1'b1, carries_real[2]);
    rows_real[3] = row(tap_imag, imag_high, 1'b1, 1'b1, carries_real[3]);
    rows_imag[0] = row(tap_real, imag_low, 1'b0, 1'b0, carries_imag[0]);
    rows_imag[1] = row(tap_real, imag_high, 1'b1, 1'b0, carries_imag[1]);
    rows_imag[2] = row(tap_imag, real_low, 1'b0, 1'b0, carries_imag[2]);
    rows_imag[3] = row(tap_imag, real_high, 1'b1, 1'b0, carries_imag[3]);
  end

  assign product_real = rows_real[0] + rows_real[1] + rows_real[2] + rows_real[3]
                      + 23'(carries_real[0]) + 23'(carries_real[1]) + 23'(carries_real[2]) + 23'(carries_real[3]);
  assign product_imag = rows_imag[0] + rows_imag[1] + rows_imag[2] + rows_imag[3]
                      + 23'(carries_imag[0]) + 23'(carries_imag[1]) + 23'(carries_imag[2]) + 23'(carries_imag[3]);

endmodule
