// Reset synchronizer: asynchronous assertion, release after two flops

module uqa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan reaches the flops through the raw reset
  assign rst_n_out = test_mode ? rst_n : stage[1];

endmodule
