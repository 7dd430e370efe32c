// A partner domain's reset as seen here: synchronous clear and acknowledge

module uqa_reset_seen (
  input  logic clk,
  input  logic partner_in_reset,
  input  logic partner_rst_n,
  input  logic test_mode,
  output logic seen,
  output logic clear
);

  // no reset: the level must get through while this domain is in reset too
  uqa_sync #(.WIDTH(1), .STAGES(2)) u_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (partner_in_reset),
    .q     (seen)
  );

  assign clear = test_mode ? !partner_rst_n : seen;

endmodule
