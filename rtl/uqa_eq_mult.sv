// Radix-4 Booth multiplier reduced to carry-save form
module uqa_eq_mult #(
  parameter int AW = 18,
  parameter int BW = 13,
  parameter int PW = 31
) (
  input  logic signed [AW-1:0] multiplicand,
  input  logic signed [BW-1:0] multiplier,
  output logic [PW-1:0]        sum,
  output logic [PW-1:0]        carry
);

  localparam int DIGITS = (BW + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth(int rows);
    int count;
    int depth;
    count = rows;
    depth = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      depth++;
    end
    return depth;
  endfunction

  // Every partial product has its sign bit inverted, and this constant takes
  // back the 2^AW that the inversion adds to each row.
  function automatic logic [PW-1:0] sign_offset();
    logic [PW-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total + (PW'(1) << (AW + 2 * digit));
    end
    return ~total + PW'(1);
  endfunction

  localparam int DEPTH = tree_depth(ROWS);
  localparam logic [PW-1:0] OFFSET = sign_offset();

  logic signed [2*DIGITS-1:0] extended;
  logic [2*DIGITS:0]          recode;
  logic [PW-1:0]              negate_bits;
  logic [PW-1:0]              rows [DEPTH+1][ROWS];

  assign extended = multiplier;
  assign recode = {extended, 1'b0};

  // partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0]  bits;
    logic        one;
    logic        two;
    logic        negative;
    logic [AW:0] magnitude;
    logic [AW:0] partial;

    assign bits = recode[2*digit+2:2*digit];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
    assign negative = bits[2];
    assign magnitude = one ? {multiplicand[AW-1], multiplicand} : (two ? {multiplicand, 1'b0} : '0);
    assign partial = magnitude ^ {(AW+1){negative}};
    assign negate_bits[2*digit] = negative;
    assign negate_bits[2*digit+1] = 1'b0;
    assign rows[0][digit] = PW'({~partial[AW], partial[AW-1:0]}) << (2 * digit);
  end

  for (genvar bit_index = 2 * DIGITS; bit_index < PW; bit_index++) begin : upper
    assign negate_bits[bit_index] = 1'b0;
  end

  // The negate bits sit below bit 2*DIGITS and the offset above bit AW, so an OR merges them.
  assign rows[0][DIGITS] = OFFSET | negate_bits;

  // carry-save tree
  for (genvar level = 0; level < DEPTH; level++) begin : tree
    localparam int COUNT = rows_after(ROWS, level);
    for (genvar group = 0; group < COUNT / 3; group++) begin : compress
      logic [PW-1:0] first;
      logic [PW-1:0] second;
      logic [PW-1:0] third;
      assign first = rows[level][3*group];
      assign second = rows[level][3*group+1];
      assign third = rows[level][3*group+2];
      assign rows[level+1][2*group] = first ^ second ^ third;
      assign rows[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end
    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign rows[level+1][2*(COUNT/3)+rest] = rows[level][3*(COUNT/3)+rest];
    end
  end

  assign sum = rows[DEPTH][0];
  assign carry = rows[DEPTH][1];

endmodule
