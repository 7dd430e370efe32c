// Burst capture into the ping-pong buffer
//
// We compare the oldest queued window with the minislot number of every
// minislot start, begin a burst on its start minislot and write its symbols
// into a free half until minislot start + length begins or 1,024 symbols are
// in. The half then goes to the core with the burst's descriptor. A window
// that is late, or that finds no free half, is dropped and the next one is
// compared at the same symbol in the following cycle, until a new symbol
// arrives.

module uqa_capture (
  input  logic        rx_clk,
  input  logic        capw_clk,
  input  logic        rst_n,
  input  logic        clear,

  // receiver port
  input  logic        rx_valid,
  input  logic [11:0] rx_i,
  input  logic [11:0] rx_q,
  input  logic        rx_ms_start,
  input  logic [31:0] rx_minislot,

  // window queue, head entry
  input  logic        win_valid,
  input  logic [69:0] win_data,
  output logic        win_take,

  // descriptor queue
  output logic        desc_valid,
  output logic [35:0] desc_data,

  // half ownership
  input  logic [1:0]  done_seen,
  output logic [1:0]  full,
  output logic        busy,

  // events
  output logic        ev_late,
  output logic        ev_overrun,
  output logic        ev_long,

  // writer clock
  output logic        wake,
  output logic [3:0]  wr_csb,
  output logic [8:0]  wr_addr,
  output logic [23:0] wr_data
);

  localparam logic [10:0] MAX_SYMBOLS = 11'd1024;

  // port registers
  logic        sym_valid;
  logic [11:0] sym_i;
  logic [11:0] sym_q;
  logic        sym_start;
  logic [31:0] sym_minislot;

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (rx_valid) begin
      sym_i <= rx_i;
      sym_q <= rx_q;
      sym_start <= rx_ms_start;
      sym_minislot <= rx_minislot;
    end
  end

  // burst state
  logic        active;
  logic        half;
  logic        last_half;
  logic [5:0]  modem;
  logic [13:0] sid;
  logic [3:0]  iuc;
  logic [31:0] end_minislot;
  logic [10:0] count;
  logic        compare_pending;
  logic        head_ready;

  // window fields
  logic [5:0]  win_modem;
  logic [13:0] win_sid;
  logic [3:0]  win_iuc;
  logic [31:0] win_start;
  logic [13:0] win_length;

  assign {win_modem, win_sid, win_iuc, win_start, win_length} = win_data;

  // end of the current burst, checked once per symbol
  logic        end_reached;
  logic        at_limit;
  logic        ends;
  logic        cut;
  logic        still_active;

  assign end_reached = sym_start && ($signed(sym_minislot - end_minislot) >= 32'sd0);
  assign at_limit = count == MAX_SYMBOLS;
  assign ends = !clear && sym_valid && active && (end_reached || at_limit);
  assign cut = ends && !end_reached;
  assign still_active = active && !ends;

  // head window against this minislot
  logic        compare;
  logic [31:0] head_delta;
  logic        head_arrived;
  logic        head_exact;
  logic        late;
  logic        begin_try;
  logic [1:0]  free;
  logic        new_half;
  logic        start_burst;
  logic        overrun;

  assign compare = !clear && win_valid && head_ready && (sym_valid ? sym_start : compare_pending);
  assign head_delta = sym_minislot - win_start;
  assign head_arrived = !head_delta[31];
  assign head_exact = head_delta == '0;
  assign late = compare && head_arrived && (still_active || !head_exact);
  assign begin_try = compare && !still_active && head_exact;

  assign free[0] = !full[0] && !done_seen[0] && !(active && !half);
  assign free[1] = !full[1] && !done_seen[1] && !(active && half);
  assign new_half = last_half ? !free[0] : free[1];
  assign start_burst = begin_try && (free != 2'b00);
  assign overrun = begin_try && (free == 2'b00);
  assign win_take = late || begin_try;

  // the window must have been visible a cycle earlier, when it opened the
  // writer's clock gate
  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
      compare_pending <= 1'b0;
    end else begin
      head_ready <= win_valid;
      compare_pending <= win_take;
    end
  end

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      full <= 2'b00;
      last_half <= 1'b1;
    end else if (clear) begin
      active <= 1'b0;
      full <= 2'b00;
      last_half <= 1'b1;
    end else begin
      active <= still_active || start_burst;
      full[0] <= (full[0] && !done_seen[0]) || (ends && !half);
      full[1] <= (full[1] && !done_seen[1]) || (ends && half);
      if (start_burst) begin
        last_half <= new_half;
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (start_burst) begin
      half <= new_half;
      modem <= win_modem;
      sid <= win_sid;
      iuc <= win_iuc;
      end_minislot <= win_start + {18'd0, win_length};
    end
  end

  // handover
  assign busy = active;
  assign desc_valid = ends;
  assign desc_data = {modem, sid, iuc, count, half};

  assign ev_late = late;
  assign ev_overrun = overrun;
  assign ev_long = cut;

  // writer
  logic        write;
  logic        write_half;
  logic [9:0]  write_index;

  assign write = (sym_valid && still_active && !clear) || start_burst;
  assign write_half = still_active ? half : new_half;
  assign write_index = still_active ? count[9:0] : 10'd0;
  assign wake = active || win_valid;

  always_ff @(posedge capw_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_csb <= 4'b1111;
    end else if (write) begin
      wr_csb <= ~(4'b0001 << {write_half, write_index[9]});
    end else begin
      wr_csb <= 4'b1111;
    end
  end

  always_ff @(posedge capw_clk) begin
    if (write) begin
      wr_addr <= write_index[8:0];
      wr_data <= {sym_i, sym_q};
      count <= {1'b0, write_index} + 11'd1;
    end
  end

endmodule
