// Wallace reduction of ROWS addends to a sum and a carry row (modulo 2^WIDTH)
module uqa_resp_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int LEFT   = ROWS % 3;
  localparam int NEXT   = 2 * GROUPS + LEFT;

  if (ROWS == 1) begin : g_one
    assign sum   = rows;
    assign carry = '0;
  end else if (ROWS == 2) begin : g_two
    assign sum   = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : g_reduce
    logic [NEXT*WIDTH-1:0] level;

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] twice;
      assign a        = rows[(3*g)*WIDTH +: WIDTH];
      assign b        = rows[(3*g+1)*WIDTH +: WIDTH];
      assign c        = rows[(3*g+2)*WIDTH +: WIDTH];
      assign twice    = ((a & b) | (a & c) | (b & c)) << 1;
      assign level[(2*g)*WIDTH +: WIDTH]   = a ^ b ^ c;
      assign level[(2*g+1)*WIDTH +: WIDTH] = twice;
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign level[(2*GROUPS+r)*WIDTH +: WIDTH] = rows[(3*GROUPS+r)*WIDTH +: WIDTH];
    end

    uqa_resp_csa_tree #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (level),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
