// Self-checking top-level testbench of uqa, played from the vectors of tests/gen_cases.py
`timescale 1ns/1ps

module uqa_tb;

  localparam real RX_PERIOD = 24.414;
  localparam real REG_PERIOD = 40.0;
  localparam int PROGRAM_SIZE = 8192;
  localparam int STREAM_SIZE = 16384;
  localparam int GRANT_SIZE = 1024;
  localparam int HOST_TIMEOUT = 64;
  localparam int REPORT_LIMIT = 40;

  // Command opcodes
  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_RUN = 8'h02;
  localparam logic [7:0] OP_END = 8'h03;
  localparam logic [7:0] OP_NOTE = 8'h04;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_READ_EITHER = 8'h12;
  localparam logic [7:0] OP_READ_ADD = 8'h13;
  localparam logic [7:0] OP_SUM_CHECK = 8'h14;
  localparam logic [7:0] OP_POLL = 8'h15;
  localparam logic [7:0] OP_POLL_AT_LEAST = 8'h16;
  localparam logic [7:0] OP_SELECT = 8'h17;
  localparam logic [7:0] OP_READ_SELECTED = 8'h18;
  localparam logic [7:0] OP_REQUEST = 8'h19;
  localparam logic [7:0] OP_ANSWER = 8'h1A;
  localparam logic [7:0] OP_READ_AT_LEAST = 8'h1B;
  localparam logic [7:0] OP_IDLE_ADDRESS = 8'h1C;
  localparam logic [7:0] OP_READ_AT_MOST = 8'h1D;
  localparam logic [7:0] OP_WAIT_NS = 8'h20;
  localparam logic [7:0] OP_WAIT_SYMBOL = 8'h21;
  localparam logic [7:0] OP_WAIT_TAKEN = 8'h22;
  localparam logic [7:0] OP_WAIT_EDGE = 8'h23;
  localparam logic [7:0] OP_TAKEN_RANGE = 8'h24;
  localparam logic [7:0] OP_GRANT = 8'h25;
  localparam logic [7:0] OP_CONTINUE = 8'h26;
  localparam logic [7:0] OP_READY_WITHIN = 8'h27;
  localparam logic [7:0] OP_RESET_ON = 8'h30;
  localparam logic [7:0] OP_RESET_OFF = 8'h31;
  localparam logic [7:0] OP_IRQ = 8'h40;
  localparam logic [7:0] OP_FIGURE_EQ = 8'h50;
  localparam logic [7:0] OP_FIGURE = 8'h51;
  localparam logic [7:0] OP_MER = 8'h52;
  localparam logic [7:0] OP_FLAT_DELAY = 8'h53;

  // Register map
  localparam logic [15:0] EQ_CYCLES = 16'h0013;
  localparam logic [15:0] EQ_DECISIONS = 16'h0014;
  localparam logic [15:0] RECORD_BASE = 16'h8000;

  // Clocks and resets
  real clk_period = 12.5;
  real rx_period = RX_PERIOD;
  real reg_period = REG_PERIOD;
  real rx_offset = 3.7;
  real reg_offset = 7.3;
  bit clocks_on = 1'b0;
  bit scan_mode = 1'b0;
  logic clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // Receiver port
  logic rx_valid = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic rx_ms_start = 1'b0;
  logic [31:0] rx_minislot = '0;

  // Allocation port
  logic alloc_valid = 1'b0;
  logic alloc_ready;
  logic [63:0] alloc_entry = '0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Test pins
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  uqa dut (
    .clk(clk),
    .rst_n(rst_n),
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .rx_valid(rx_valid),
    .rx_i(rx_i),
    .rx_q(rx_q),
    .rx_ms_start(rx_ms_start),
    .rx_minislot(rx_minislot),
    .alloc_valid(alloc_valid),
    .alloc_ready(alloc_ready),
    .alloc_entry(alloc_entry),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators: unrelated start offsets, or all three in phase in scan mode
  initial begin
    wait (clocks_on);
    #0.9;
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(rx_offset);
    forever begin
      rx_clk = 1'b1;
      #(rx_period / 2.0);
      rx_clk = 1'b0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    wait (clocks_on);
    #(reg_offset);
    forever begin
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  // Error log
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR at %0t ps: %s", $time, message);
    else if (errors == REPORT_LIMIT + 1) $display("ERROR: further errors not shown");
  endtask

  // Vectors
  string test_name = "";
  logic [127:0] program_words [0:PROGRAM_SIZE-1];
  logic [39:0] stream [0:STREAM_SIZE-1];
  logic [95:0] grants [0:GRANT_SIZE-1];
  int stream_length = 0;
  int grant_count = 0;
  int step = 0;

  // Shared timebase: symbols presented and allocations taken
  bit traffic_on = 1'b0;
  int symbols_sent = 0;
  int allocations_taken = 0;
  int grants_released = 0;
  int stream_released = 0;
  logic [31:0] minislot_next = '0;

  // Receiver stream: each word holds the idle cycles before the symbol, ms_start and I/Q.
  // Idle cycles carry random data so that rx_valid and rx_ms_start qualify it. A symbol
  // with bit 25 set waits for a CONTINUE command, so that the checks of one phase of a
  // run finish before the next phase's traffic starts.
  initial begin : receiver
    int index;
    int idle;
    int holds;
    holds = 0;
    wait (traffic_on);
    for (index = 0; index < stream_length; index++) begin
      if (stream[index][25]) begin
        @(posedge rx_clk);
        #1;
        rx_valid = 1'b0;
        wait (stream_released > holds);
        holds++;
      end
      idle = int'(stream[index][39:32]);
      repeat (idle) begin
        @(posedge rx_clk);
        #1;
        rx_valid = 1'b0;
        rx_ms_start = 1'($urandom);
        rx_i = 12'($urandom);
        rx_q = 12'($urandom);
        rx_minislot = $urandom;
      end
      @(posedge rx_clk);
      #1;
      rx_valid = 1'b1;
      rx_ms_start = stream[index][24];
      rx_i = stream[index][23:12];
      rx_q = stream[index][11:0];
      if (stream[index][24]) begin
        rx_minislot = minislot_next;
        minislot_next = minislot_next + 32'd1;
      end else begin
        rx_minislot = $urandom;
      end
      symbols_sent = index + 1;
    end
    @(posedge rx_clk);
    #1;
    rx_valid = 1'b0;
    rx_ms_start = 1'b0;
  end

  // Allocation stream: each word holds the symbol count at which the entry is offered,
  // or bit 95 set for an entry that waits for a GRANT command.
  initial begin : allocator
    int index;
    int gated;
    gated = 0;
    wait (traffic_on);
    for (index = 0; index < grant_count; index++) begin
      if (grants[index][95]) begin
        wait (grants_released > gated);
        gated++;
      end else begin
        while (symbols_sent < int'(grants[index][94:64])) @(posedge clk);
      end
      if (!alloc_valid) begin
        @(posedge clk);
        #1;
      end
      alloc_valid = 1'b1;
      alloc_entry = grants[index][63:0];
      do @(posedge clk); while (!alloc_ready);
      allocations_taken = index + 1;
      #1;
      alloc_valid = 1'b0;
      alloc_entry = {$urandom, $urandom};
    end
  end

  // Register host: one access at a time, withdrawn by a register-domain reset
  bit host_go = 1'b0;
  bit host_busy = 1'b0;
  bit host_aborted = 1'b0;
  logic host_write = 1'b0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [31:0] host_answer = '0;
  bit idle_fixed = 1'b0;
  logic [15:0] idle_address = '0;
  logic [31:0] idle_data = '0;
  int low_edges = 2;

  always @(posedge reg_clk) begin
    if (!reg_req) low_edges <= low_edges + 1;
    else low_edges <= 0;
  end

  initial begin : register_host
    int waited;
    forever begin
      wait (host_go);
      host_go = 1'b0;
      host_aborted = 1'b0;
      if (low_edges < 1) begin
        @(posedge reg_clk);
        #1;
      end
      reg_we = host_write;
      reg_addr = host_address;
      reg_wdata = host_data;
      reg_req = 1'b1;
      waited = 0;
      forever begin
        @(posedge reg_clk or negedge reg_rst_n);
        if (!reg_rst_n) begin
          host_aborted = 1'b1;
          break;
        end
        if (reg_ack) begin
          host_answer = reg_rdata;
          if (host_write && reg_rdata != 32'd0)
            fail($sformatf("reg_rdata 0x%08h after a write to 0x%04h", reg_rdata, host_address));
          break;
        end
        if (rst_n) waited++;
        if (waited == HOST_TIMEOUT) begin
          fail($sformatf("no reg_ack for 0x%04h within %0d reg_clk cycles", host_address, HOST_TIMEOUT));
          break;
        end
      end
      // The address and data are free once the request is down. A withdrawn request
      // changes them at once, so that a port that takes them after the start shows.
      if (reg_rst_n) #1;
      reg_req = 1'b0;
      reg_we = 1'($urandom);
      reg_addr = idle_fixed ? idle_address : 16'($urandom);
      reg_wdata = idle_fixed ? idle_data : $urandom;
      host_busy = 1'b0;
    end
  end

  task automatic request(input logic write, input logic [15:0] address, input logic [31:0] data);
    wait (!host_busy);
    host_write = write;
    host_address = address;
    host_data = data;
    host_busy = 1'b1;
    host_go = 1'b1;
    #0;
  endtask

  task automatic answer(output logic [31:0] data);
    wait (!host_busy);
    data = host_answer;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    @(posedge reg_clk);
    #1;
    request(1'b1, address, data);
    answer(ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    @(posedge reg_clk);
    #1;
    request(1'b0, address, 32'd0);
    answer(data);
    if (host_aborted) fail($sformatf("read of 0x%04h withdrawn", address));
  endtask

  // Port rules while resets are asserted
  int core_reset_edges = 0;
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  logic ack_last = 1'b0;

  always @(posedge clk) begin
    core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges >= 1 && !rst_n && alloc_ready === 1'b1)
      fail("alloc_ready high during core reset");
  end

  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_edges <= rst_n ? 0 : core_reset_reg_edges + 1;
    ack_last <= reg_ack;
    if (reg_reset_edges >= 1 && !reg_rst_n && (reg_ack !== 1'b0 || reg_irq !== 1'b0))
      fail("reg_ack or reg_irq high during register-domain reset");
    // The core reset reaches the register domain through a synchronizer, so an answer
    // already on its way may still complete in the first cycles. In scan mode the raw
    // reset acts directly.
    if (core_reset_reg_edges >= (scan_mode ? 1 : 3) && !rst_n && reg_ack === 1'b1)
      fail("reg_ack during core reset");
    if (reg_rst_n && reg_ack === 1'b1 && !reg_req)
      fail("reg_ack without a pending request");
    if (reg_rst_n && reg_ack === 1'b1 && ack_last === 1'b1)
      fail("reg_ack high for two cycles");
  end

  // Watchdog
  longint limit_ns = 64'd20_000_000;
  bit limit_set = 1'b0;

  initial begin : watchdog
    wait (limit_set);
    #(limit_ns * 1.0);
    $display("ERROR at %0t ps: watchdog expired at command %0d", $time, step);
    $display("BENCH FAIL");
    $finish;
  end

  // Derived checks
  task automatic figure_eq(input logic [31:0] decisions_expected);
    logic [31:0] decisions;
    logic [31:0] cycles;
    real rate;
    int slot;
    register_read(EQ_DECISIONS, decisions);
    register_read(EQ_CYCLES, cycles);
    if (decisions != decisions_expected)
      fail($sformatf("EQ_DECISIONS %0d, expected %0d", decisions, decisions_expected));
    slot = 0;
    for (int lanes = 4; lanes <= 5; lanes++) begin
      int cycles_per_slot = (24 + lanes - 1) / lanes;
      if (cycles == decisions * cycles_per_slot - cycles_per_slot + 1) slot = cycles_per_slot;
    end
    if (slot == 0)
      fail($sformatf("EQ_CYCLES %0d is not 2 N S - S + 1 for N = %0d and S = 5 or 6", cycles, decisions / 2));
    rate = (cycles == 0) ? 0.0 : decisions * 1000.0 / (cycles * clk_period);
    $display("FIGURE eq_msym_s %0.2f", rate);
  endtask

  task automatic check_mer(input int modem, input int symbol_energy, input int floor_centi_db);
    logic [31:0] energy;
    logic [31:0] info;
    real mer;
    int payload;
    register_read(RECORD_BASE + 16'(32 * modem + 1), energy);
    register_read(RECORD_BASE + 16'(32 * modem + 2), info);
    payload = int'(info[10:0]);
    if (payload == 0 || energy == 0) begin
      fail($sformatf("modem %0d: no payload or energy for MER (0x%08h, 0x%08h)", modem, energy, info));
      return;
    end
    mer = 10.0 * $log10(symbol_energy * 16384.0 * payload / (energy * 1.0));
    $display("modem %0d MER %0.2f dB over %0d symbols", modem, mer, payload);
    if (mer * 100.0 < floor_centi_db)
      fail($sformatf("modem %0d MER %0.2f dB below the floor %0.2f dB", modem, mer, floor_centi_db / 100.0));
  endtask

  task automatic check_flat_delay(input int modem, input int tolerance);
    logic [31:0] word;
    int delay;
    for (int bin = 0; bin < 12; bin++) begin
      register_read(RECORD_BASE + 16'(32 * modem + 6 + bin), word);
      delay = int'($signed(word[31:16]));
      if (delay > tolerance || delay < -tolerance)
        fail($sformatf("modem %0d bin %0d group delay %0d/256 symbol, flat within %0d/256 expected",
                       modem, bin, delay, tolerance));
    end
  endtask

  task automatic set_reset(input int domain, input logic level);
    case (domain)
      0: rst_n = level;
      1: rx_rst_n = level;
      default: reg_rst_n = level;
    endcase
  endtask

  function automatic string figure_name(input int code);
    case (code)
      0: return "capture_overruns";
      default: return $sformatf("figure_%0d", code);
    endcase
  endfunction

  // Command interpreter
  initial begin : control
    logic [127:0] word;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] d;
    logic [31:0] data;
    logic [31:0] sum;
    bit selected;
    bit done;
    int polls;

    sum = '0;
    selected = 1'b0;
    for (int i = 0; i < PROGRAM_SIZE; i++) program_words[i] = '0;
    for (int i = 0; i < STREAM_SIZE; i++) stream[i] = '0;
    for (int i = 0; i < GRANT_SIZE; i++) grants[i] = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh($sformatf("tests/cases/%s.cmd", test_name), program_words);
    word = program_words[0];
    if (word[127:120] != OP_HEADER) begin
      $display("ERROR: tests/cases/%s.cmd does not start with a header", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    scan_mode = word[96];
    if (scan_mode) begin
      clk_period = 50.0;
      rx_period = 50.0;
      reg_period = 50.0;
      rx_offset = 0.9;
      reg_offset = 0.9;
      test_mode = 1'b1;
    end else if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.5;
    end
    clocks_on = 1'b1;
    stream_length = int'(word[95:64]);
    grant_count = int'(word[63:32]);
    limit_ns = longint'(word[31:0]) * 1000;
    limit_set = 1'b1;
    if (stream_length > STREAM_SIZE || grant_count > GRANT_SIZE) begin
      $display("ERROR: vectors of %s exceed the bench arrays", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (stream_length > 0) $readmemh($sformatf("tests/cases/%s.rx", test_name), stream);
    if (grant_count > 0) $readmemh($sformatf("tests/cases/%s.alloc", test_name), grants);
    $display("test %s: %0d symbols, %0d allocations%s", test_name, stream_length, grant_count,
             scan_mode ? ", scan mode with all clocks at 50 ns" : "");

    // Power-up: every domain in reset for a few cycles of the slowest clock
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #300;
    reg_rst_n = 1'b1;
    #17;
    rx_rst_n = 1'b1;
    #11;
    rst_n = 1'b1;

    done = 1'b0;
    for (step = 1; step < PROGRAM_SIZE && !done; step++) begin
      word = program_words[step];
      op = word[127:120];
      a = word[119:96];
      b = word[95:64];
      c = word[63:32];
      d = word[31:0];
      case (op)
        OP_RUN: begin
          minislot_next = b;
          traffic_on = 1'b1;
        end
        OP_END: done = 1'b1;
        OP_NOTE: $display("[%0t ps] step %0d: phase %0d", $time, step, a);
        OP_WRITE: register_write(b[15:0], c);
        OP_READ: begin
          register_read(b[15:0], data);
          if ((data & c) != d)
            fail($sformatf("step %0d: 0x%04h read 0x%08h, expected 0x%08h under mask 0x%08h", step, b[15:0], data, d, c));
        end
        OP_READ_EITHER: begin
          register_read(b[15:0], data);
          if (data != c) $display("[%0t ps] step %0d: 0x%04h reads the second value 0x%08h", $time, step, b[15:0], data);
          if (data != c && data != d)
            fail($sformatf("step %0d: 0x%04h read 0x%08h, expected 0x%08h or 0x%08h", step, b[15:0], data, c, d));
        end
        OP_READ_ADD: begin
          register_read(b[15:0], data);
          $display("[%0t ps] step %0d: 0x%04h reads 0x%08h", $time, step, b[15:0], data);
          sum = sum + ((data >> a[12:8]) & ((32'd1 << a[5:0]) - 32'd1));
        end
        OP_SUM_CHECK: begin
          if (sum != d) fail($sformatf("step %0d: sum of fields %0d, expected %0d", step, sum, d));
          sum = '0;
        end
        OP_READ_AT_LEAST: begin
          register_read(b[15:0], data);
          $display("[%0t ps] step %0d: 0x%04h reads %0d", $time, step, b[15:0], data);
          if (data < d)
            fail($sformatf("step %0d: 0x%04h read %0d, expected at least %0d", step, b[15:0], data, d));
        end
        OP_READ_AT_MOST: begin
          register_read(b[15:0], data);
          $display("[%0t ps] step %0d: 0x%04h reads %0d", $time, step, b[15:0], data);
          if (data > d)
            fail($sformatf("step %0d: 0x%04h read %0d, expected at most %0d", step, b[15:0], data, d));
        end
        OP_IDLE_ADDRESS: begin
          idle_fixed = a[0];
          idle_address = b[15:0];
          idle_data = c;
        end
        OP_POLL, OP_POLL_AT_LEAST: begin
          polls = 0;
          forever begin
            register_read(b[15:0], data);
            if (op == OP_POLL && (data & c) == d) break;
            if (op == OP_POLL_AT_LEAST && data >= d) break;
            polls++;
            if (polls == int'(a)) begin
              fail($sformatf("step %0d: 0x%04h still 0x%08h after %0d polls, waiting for 0x%08h", step, b[15:0], data, polls, d));
              break;
            end
          end
        end
        OP_SELECT: begin
          register_read(b[15:0], data);
          selected = ((data & c) == d);
          $display("[%0t ps] step %0d: 0x%04h read 0x%08h, outcome %0d", $time, step, b[15:0], data, selected);
        end
        OP_READ_SELECTED: begin
          register_read(b[15:0], data);
          if (data != (selected ? c : d))
            fail($sformatf("step %0d: 0x%04h read 0x%08h, expected 0x%08h for outcome %0d", step, b[15:0], data, selected ? c : d, selected));
        end
        OP_REQUEST: request(a[0], b[15:0], c);
        OP_ANSWER: begin
          answer(data);
          if (a[2]) begin
            $display("[%0t ps] step %0d: request %s", $time, step, host_aborted ? "withdrawn" : "answered");
          end else if (a[0]) begin
            if (!host_aborted) fail($sformatf("step %0d: request answered across a register-domain reset", step));
          end else if (host_aborted) begin
            fail($sformatf("step %0d: request withdrawn", step));
          end else if (!a[1] && (data & c) != d) begin
            fail($sformatf("step %0d: answer 0x%08h, expected 0x%08h under mask 0x%08h", step, data, d, c));
          end
        end
        OP_WAIT_NS: #(d * 0.001);
        OP_WAIT_SYMBOL: wait (symbols_sent >= int'(d));
        OP_WAIT_TAKEN: wait (allocations_taken >= int'(d));
        OP_WAIT_EDGE: begin
          case (a[1:0])
            2'd0: @(posedge clk);
            2'd1: @(posedge rx_clk);
            default: @(posedge reg_clk);
          endcase
        end
        OP_TAKEN_RANGE: begin
          if (allocations_taken < int'(c) || allocations_taken > int'(d))
            fail($sformatf("step %0d: %0d allocations taken, expected %0d to %0d", step, allocations_taken, c, d));
        end
        OP_GRANT: grants_released++;
        OP_CONTINUE: stream_released++;
        OP_READY_WITHIN: begin
          polls = 0;
          while (alloc_ready !== 1'b1 && polls < int'(d)) begin
            @(posedge clk);
            #1;
            polls++;
          end
          if (alloc_ready !== 1'b1)
            fail($sformatf("step %0d: alloc_ready still low %0d clk edges after the reset release", step, polls));
        end
        OP_RESET_ON: set_reset(int'(a), 1'b0);
        OP_RESET_OFF: set_reset(int'(a), 1'b1);
        OP_IRQ: begin
          @(posedge reg_clk);
          if (reg_irq !== d[0]) fail($sformatf("step %0d: reg_irq %b, expected %0d", step, reg_irq, d[0]));
        end
        OP_FIGURE_EQ: figure_eq(d);
        OP_FIGURE: begin
          register_read(b[15:0], data);
          $display("FIGURE %s %0d", figure_name(int'(a)), data);
          if (data != d) fail($sformatf("step %0d: %s %0d, expected %0d", step, figure_name(int'(a)), data, d));
        end
        OP_MER: check_mer(int'(b), int'(c), int'(d));
        OP_FLAT_DELAY: check_flat_delay(int'(b), int'(d));
        default: begin
          fail($sformatf("step %0d: unknown command 0x%032h", step, word));
          done = 1'b1;
        end
      endcase
    end

    if (!done) fail("command list has no end");
    if (symbols_sent < stream_length) fail($sformatf("only %0d of %0d symbols sent", symbols_sent, stream_length));
    if (allocations_taken < grant_count) fail($sformatf("only %0d of %0d allocations taken", allocations_taken, grant_count));
    #200;
    if (errors == 0) begin
      $display("test %s: all checks passed at %0t ps", test_name, $time);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
