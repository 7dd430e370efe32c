// Radix-4 Booth multiplier reduced to carry-save form, so that sum + carry equals
// (negate ? -a*b : a*b) + the extra rows + CONSTANT modulo 2^WIDTH. The partial
// products use the inverted sign bit, and their sign corrections and every
// negation's +1 are folded into one constant and one sparse row. With
// SIGNS_IN_EXTRA set, the sparse row is merged into the first extra row, whose
// low B_WIDTH - 1 bits must then be zero.
module uqa_resp_booth #(
  parameter int               A_WIDTH        = 19,
  parameter int               B_WIDTH        = 16,
  parameter int               WIDTH          = 34,
  parameter int               EXTRA          = 1,
  parameter bit               SIGNS_IN_EXTRA = 1'b0,
  parameter logic [WIDTH-1:0] CONSTANT       = '0
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  input  logic                      negate,
  input  logic [EXTRA*WIDTH-1:0]    extra,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  localparam int DIGITS = B_WIDTH / 2;
  localparam int SPARSE = SIGNS_IN_EXTRA ? 0 : 1;
  localparam int ROWS   = DIGITS + SPARSE + EXTRA + 1;

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = CONSTANT;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] FOLDED = correction();

  logic [B_WIDTH:0]      b_ext;
  logic [WIDTH-1:0]      signs;
  logic [ROWS*WIDTH-1:0] rows;

  assign b_ext = {b, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic             one;
    logic             two;
    logic             minus;
    logic [A_WIDTH:0] pick;
    logic [A_WIDTH:0] term;

    assign one   = b_ext[2*i+1] ^ b_ext[2*i];
    assign two   = (b_ext[2*i+2] & ~b_ext[2*i+1] & ~b_ext[2*i]) | (~b_ext[2*i+2] & b_ext[2*i+1] & b_ext[2*i]);
    assign minus = b_ext[2*i+2] ^ negate;
    assign pick  = one ? {a[A_WIDTH-1], a} : (two ? {a, 1'b0} : '0);
    assign term  = pick ^ {(A_WIDTH+1){minus}};

    assign rows[i*WIDTH +: WIDTH] = WIDTH'({~term[A_WIDTH], term[A_WIDTH-1:0]}) << (2 * i);
  end

  always_comb begin
    signs = '0;
    for (int i = 0; i < DIGITS; i++) begin
      signs[2*i] = b_ext[2*i+2] ^ negate;
    end
  end

  assign rows[DIGITS*WIDTH +: WIDTH] = FOLDED;

  if (SIGNS_IN_EXTRA) begin : g_merged
    assign rows[(DIGITS+1)*WIDTH +: WIDTH] = extra[WIDTH-1:0] | signs;
    if (EXTRA > 1) begin : g_rest
      assign rows[(DIGITS+2)*WIDTH +: (EXTRA-1)*WIDTH] = extra[EXTRA*WIDTH-1:WIDTH];
    end
  end else begin : g_sparse
    assign rows[(DIGITS+1)*WIDTH +: WIDTH]       = signs;
    assign rows[(DIGITS+2)*WIDTH +: EXTRA*WIDTH] = extra;
  end

  uqa_resp_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
