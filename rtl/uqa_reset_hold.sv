// Domain reset, held until every partner domain acknowledges it
//
// The raw reset asserts the local reset at once. Release goes through a
// two-flop synchronizer and then waits until every partner's acknowledge has
// stayed high for HOLD cycles in a row. HOLD covers the acknowledge round
// trip, so an acknowledge left over from a reset that has just ended cannot
// release a second, short reset early.

module uqa_reset_hold #(
  parameter int PARTNERS = 1,
  parameter int HOLD = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [PARTNERS-1:0] partner_ack,
  output logic                in_reset,
  output logic                local_rst_n
);

  localparam int CW = $clog2(HOLD + 1);

  logic                release_n;
  logic [PARTNERS-1:0] ack;
  logic [CW-1:0]       steady;

  uqa_reset_sync u_release (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (release_n)
  );

  // no reset on the acknowledge flops, so two domains in reset at once
  // still see each other
  uqa_sync #(.WIDTH(PARTNERS), .STAGES(2)) u_ack (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (partner_ack),
    .q     (ack)
  );

  // acknowledge steady for HOLD cycles
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      steady <= '0;
    end else if (!(&ack)) begin
      steady <= '0;
    end else if (steady != CW'(HOLD)) begin
      steady <= steady + 1'b1;
    end
  end

  // level seen by the partners, and the local reset
  always_ff @(posedge clk or negedge release_n) begin
    if (!release_n) begin
      in_reset <= 1'b1;
    end else if (steady == CW'(HOLD)) begin
      in_reset <= 1'b0;
    end
  end

  assign local_rst_n = test_mode ? rst_n : !in_reset;

endmodule
