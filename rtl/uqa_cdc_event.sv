// Rare pulse carried across clocks as a toggle
//
// The toggle and the receiving flops have no reset. A reset on either side
// therefore neither invents an event nor loses one that was already sent,
// which keeps the counters in the core exact across a receiver reset. Two
// pulses must be further apart than one destination period.

module uqa_cdc_event (
  input  logic src_clk,
  input  logic pulse,
  input  logic dst_clk,
  output logic event_pulse
);

  logic toggle;
  logic seen;
  logic seen_q;

  always_ff @(posedge src_clk) begin
    if (pulse) begin
      toggle <= !toggle;
    end
  end

  uqa_sync #(.WIDTH(1), .STAGES(2)) u_toggle (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (toggle),
    .q     (seen)
  );

  always_ff @(posedge dst_clk) begin
    seen_q <= seen;
    event_pulse <= seen ^ seen_q;
  end

endmodule
