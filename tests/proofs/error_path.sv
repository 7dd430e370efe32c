// Error path of the equalizer, for the proof of mutant 11 (verification
// document, Mutants that survive)

// Rules that the equalizer keeps around its error path. An error is loaded
// two cycles after its decision with no decision between, except in the
// first slot of a burst. The error of that slot may be anything, because
// the update pipelines see zero data while they hold it and no energy is
// summed from it.
module uqa_eq_error_rules (
  input  logic clk,
  input  logic first,
  input  logic decide_load,
  input  logic error_load,
  input  logic square_load,
  input  logic energy_load,
  input  logic data_zero,
  output logic broken
);

  logic decide_q;
  logic decide_qq;
  logic stale;
  logic square_second;
  logic square_stale;
  logic data_zero_q;

  always_ff @(posedge clk) begin
    decide_q <= decide_load;
    decide_qq <= decide_q;
    if (error_load) begin
      stale <= first;
    end
    square_second <= square_load;
    if (square_load || square_second) begin
      square_stale <= stale;
    end
    data_zero_q <= data_zero;
  end

  // broken rules
  assign broken = (error_load && !first && !(decide_qq && !decide_q))
                  || (stale && !data_zero_q)
                  || (energy_load && square_stale);

endmodule

// Slicer and update pipelines of a four-lane equalizer. Every output reads 0
// once a rule has been broken, so the miter counts only runs that keep them.
module uqa_eq_error_path #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               first,
  input  logic               feedback_load,
  input  logic               output_load,
  input  logic               decide_load,
  input  logic               error_load,
  input  logic               square_load,
  input  logic               energy_load,
  input  logic               energy_clear,
  input  logic [35:0]        acc_sum_real,
  input  logic [35:0]        acc_carry_real,
  input  logic [35:0]        acc_sum_imag,
  input  logic [35:0]        acc_carry_imag,
  input  logic signed [25:0] feedback_real,
  input  logic signed [25:0] feedback_imag,
  input  logic signed [22:0] loop_real,
  input  logic signed [22:0] loop_imag,
  input  logic               training,
  input  logic [1:0]         preamble,
  input  logic [1:0]         mod,
  input  logic [23:0]        lane_data [LANES],
  input  logic [3:0]         lane_shift [LANES],
  input  logic [35:0]        lane_tap [LANES],
  input  logic [7:0]         symbol_data [2],
  input  logic [3:0]         symbol_shift [2],
  input  logic [35:0]        symbol_tap [2],
  output logic [7:0]         decision,
  output logic [31:0]        energy,
  output logic [35:0]        lane_updated [LANES],
  output logic [35:0]        symbol_updated [2]
);

  logic [7:0]  decision_raw;
  logic [31:0] energy_raw;
  logic [9:0]  error_next;
  logic [35:0] lane_raw [LANES];
  logic [35:0] symbol_raw [2];
  logic        data_zero;
  logic        broken;
  logic        broken_before;
  logic        kept;

  uqa_eq_slicer u_slicer (
    .clk            (clk),
    .feedback_load  (feedback_load),
    .output_load    (output_load),
    .decide_load    (decide_load),
    .error_load     (error_load),
    .square_load    (square_load),
    .energy_load    (energy_load),
    .energy_clear   (energy_clear),
    .acc_sum_real   (acc_sum_real),
    .acc_carry_real (acc_carry_real),
    .acc_sum_imag   (acc_sum_imag),
    .acc_carry_imag (acc_carry_imag),
    .feedback_real  (feedback_real),
    .feedback_imag  (feedback_imag),
    .loop_real      (loop_real),
    .loop_imag      (loop_imag),
    .training       (training),
    .preamble       (preamble),
    .mod            (mod),
    .decision       (decision_raw),
    .error_next     (error_next),
    .energy         (energy_raw)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    uqa_eq_update #(.XW(12), .PRESHIFT(0), .SUBTRACT(1'b0)) u_update (
      .clk        (clk),
      .data_real  (lane_data[lane][23:12]),
      .data_imag  (lane_data[lane][11:0]),
      .shift      (lane_shift[lane]),
      .error_load (error_load),
      .error_next (error_next),
      .tap        (lane_tap[lane]),
      .updated    (lane_raw[lane])
    );
  end

  for (genvar unit = 0; unit < 2; unit++) begin : feedback_units
    uqa_eq_update #(.XW(4), .PRESHIFT(7), .SUBTRACT(1'b1)) u_update (
      .clk        (clk),
      .data_real  (symbol_data[unit][7:4]),
      .data_imag  (symbol_data[unit][3:0]),
      .shift      (symbol_shift[unit]),
      .error_load (error_load),
      .error_next (error_next),
      .tap        (symbol_tap[unit]),
      .updated    (symbol_raw[unit])
    );
  end

  always_comb begin
    data_zero = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      data_zero &= (lane_data[lane] == '0);
    end
    for (int unit = 0; unit < 2; unit++) begin
      data_zero &= (symbol_data[unit] == '0);
    end
  end

  uqa_eq_error_rules u_rules (
    .clk         (clk),
    .first       (first),
    .decide_load (decide_load),
    .error_load  (error_load),
    .square_load (square_load),
    .energy_load (energy_load),
    .data_zero   (data_zero),
    .broken      (broken)
  );

  always_ff @(posedge clk) begin
    broken_before <= broken_before || broken;
  end

  assign kept = !broken_before && !broken;

  always_comb begin
    decision = kept ? decision_raw : '0;
    energy = kept ? energy_raw : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_updated[lane] = kept ? lane_raw[lane] : '0;
    end
    for (int unit = 0; unit < 2; unit++) begin
      symbol_updated[unit] = kept ? symbol_raw[unit] : '0;
    end
  end

endmodule

// The equalizer with the rules read from inside it. The output rises in any
// cycle in which a rule is broken.
module uqa_eq_error_env (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         desc_valid,
  input  logic [35:0]  desc_data,
  input  logic [23:0]  cap_rd_data,
  input  logic [31:0]  pre_rd_data,
  input  logic [21:0]  prof_a,
  input  logic [11:0]  prof_b,
  input  logic [4:0]   main_tap,
  input  logic         eq_upd_ready,
  input  logic [3:0]   snap_index,
  input  logic         snap_ready,
  output logic         broken
);

  logic [5:0] zero;

  uqa_eq #(.LANES(4)) u_eq (
    .clk              (clk),
    .rst_n            (rst_n),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_ready       (),
    .half_release     (),
    .half_release_idx (),
    .cap_rd_en        (),
    .cap_rd_half      (),
    .cap_rd_addr      (),
    .cap_rd_data      (cap_rd_data),
    .pre_rd_en        (),
    .pre_rd_addr      (),
    .pre_rd_data      (pre_rd_data),
    .prof_iuc         (),
    .prof_a           (prof_a),
    .prof_b           (prof_b),
    .main_tap         (main_tap),
    .eq_upd_valid     (),
    .eq_upd_data      (),
    .eq_upd_ready     (eq_upd_ready),
    .snap_valid       (),
    .snap_index       (snap_index),
    .snap_data        (),
    .snap_main        (),
    .snap_modem       (),
    .snap_sid         (),
    .snap_ready       (snap_ready),
    .busy             (),
    .ev_short         (),
    .ev_burst         (),
    .eq_cycles        (),
    .eq_decisions     ()
  );

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign zero[lane] = (u_eq.lanes[lane].u_update.data_real == '0)
                        && (u_eq.lanes[lane].u_update.data_imag == '0);
  end

  for (genvar unit = 0; unit < 2; unit++) begin : feedback_units
    assign zero[4+unit] = (u_eq.feedback_units[unit].u_update.data_real == '0)
                          && (u_eq.feedback_units[unit].u_update.data_imag == '0);
  end

  uqa_eq_error_rules u_rules (
    .clk         (clk),
    .first       (u_eq.slot_now.init),
    .decide_load (u_eq.u_slicer.decide_load),
    .error_load  (u_eq.u_slicer.error_load),
    .square_load (u_eq.u_slicer.square_load),
    .energy_load (u_eq.u_slicer.energy_load),
    .data_zero   (&zero),
    .broken      (broken)
  );

endmodule
