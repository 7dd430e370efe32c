// Integration smoke test of the uqa top level
`timescale 1ns/1ps

module uqa_top_tb;

  localparam int SYMBOLS_PER_MINISLOT = 16;
  localparam int BURST_MINISLOTS = 4;
  localparam int BURST_SYMBOLS = SYMBOLS_PER_MINISLOT * BURST_MINISLOTS;
  localparam logic [13:0] SID = 14'h0abc;
  localparam logic [3:0] IUC = 4'd1;

  logic        clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic        rx_ms_start = 1'b0;
  logic [31:0] rx_minislot = '0;
  logic        alloc_valid = 1'b0;
  logic        alloc_ready;
  logic [63:0] alloc_entry = '0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  // asynchronous clocks with unrelated start offsets
  initial begin
    #3.1;
    forever #6.25 clk = !clk;
  end

  initial begin
    #1.7;
    forever #12.207 rx_clk = !rx_clk;
  end

  initial begin
    #7.3;
    forever #20 reg_clk = !reg_clk;
  end

  uqa dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .rx_valid    (rx_valid),
    .rx_i        (rx_i),
    .rx_q        (rx_q),
    .rx_ms_start (rx_ms_start),
    .rx_minislot (rx_minislot),
    .alloc_valid (alloc_valid),
    .alloc_ready (alloc_ready),
    .alloc_entry (alloc_entry),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // receiver: one QPSK symbol (+-4 u) in 8 rx_clk cycles
  int          symbol_count = 0;
  int          phase = 0;
  logic [15:0] lfsr = 16'hace1;
  logic [23:0] sent [int];

  always @(posedge rx_clk) begin
    phase <= (phase + 1) % 8;
    rx_valid <= phase == 0;
    if (phase == 0) begin
      rx_i <= lfsr[0] ? -12'sd512 : 12'sd512;
      rx_q <= lfsr[1] ? -12'sd512 : 12'sd512;
      sent[symbol_count] = {lfsr[0] ? -12'sd512 : 12'sd512, lfsr[1] ? -12'sd512 : 12'sd512};
      rx_ms_start <= symbol_count % SYMBOLS_PER_MINISLOT == 0;
      rx_minislot <= 32'(symbol_count / SYMBOLS_PER_MINISLOT);
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      symbol_count <= symbol_count + 1;
    end
  end

  int errors = 0;

  task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got 0x%08h, expected 0x%08h", what, got, expected);
      errors++;
    end else begin
      $display("ok   %s = 0x%08h", what, got);
    end
  endtask

  task automatic reg_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > 200) begin
        $fatal(1, "FAIL register access 0x%04h never acknowledged", addr);
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    @(posedge reg_clk);
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, '0, rdata);
  endtask

  task automatic poll(input logic [15:0] addr, input int shift, input logic [31:0] expected);
    logic [31:0] value;
    int tries;
    tries = 0;
    do begin
      reg_read(addr, value);
      tries++;
      if (tries > 400) begin
        $fatal(1, "FAIL register 0x%04h never reached 0x%0h (last 0x%08h)", addr, expected, value);
      end
    end while ((value >> shift) != expected);
  endtask

  int first_symbol;
  logic [31:0] value;

  initial begin
    #200;
    rst_n = 1'b1;
    rx_rst_n = 1'b1;
    reg_rst_n = 1'b1;

    // block identity and configuration
    reg_read(16'h0000, value);
    check("ID", value, 32'h5551_4131);
    reg_write(16'h0100, {1'b1, 17'd0, SID});
    reg_write(16'h0101, 32'h1 << IUC);
    reg_write(16'h0040 + 2 * IUC, 32'h0);
    reg_write(16'h0041 + 2 * IUC, {20'd0, 4'd4, 4'd4, 4'd0});
    reg_write(16'h0001, 32'h0000_0601);

    // one allocation, three minislots ahead
    @(posedge clk);
    first_symbol = (symbol_count / SYMBOLS_PER_MINISLOT + 3) * SYMBOLS_PER_MINISLOT;
    alloc_valid <= 1'b1;
    alloc_entry <= {SID, IUC, 32'(first_symbol / SYMBOLS_PER_MINISLOT), 14'(BURST_MINISLOTS)};
    do @(posedge clk); while (!alloc_ready);
    alloc_valid <= 1'b0;

    // equalizer update, then the response update
    poll(16'h0011, 0, 1);
    poll(16'h8000, 16, 1);

    reg_read(16'h8000, value);
    check("SUMMARY", value, 32'h0001_0001);
    reg_read(16'h8002, value);
    check("LAST_INFO", value, {5'd0, 11'(BURST_SYMBOLS), 1'b0, IUC, 11'(BURST_SYMBOLS)});
    reg_read(16'h8004, value);
    check("TOTAL_SYMBOLS", value, 32'(BURST_SYMBOLS));
    reg_read(16'h8005, value);
    check("REFLECTION main tap", {27'd0, value[28:24]}, 32'd6);

    // capture buffer through the debug read
    for (int i = 0; i < BURST_SYMBOLS; i += 9) begin
      reg_read(16'h2000 + 16'(i), value);
      check($sformatf("CAPTURE[0][%0d]", i), value, {8'd0, sent[first_symbol + i]});
    end

    // counters
    reg_read(16'h0008, value);
    check("CNT_ALLOC", value, 32'd1);
    reg_read(16'h0009, value);
    check("CNT_MATCH", value, 32'd1);
    reg_read(16'h000C, value);
    check("CNT_OVERRUN", value, 32'd0);
    reg_read(16'h000E, value);
    check("CNT_SHORT", value, 32'd0);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
