// Register port, register-domain side of the request and answer handshake
module uqa_regport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_from_core,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        irq,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        req_level,
  output logic        req_we,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ans_level,
  input  logic [31:0] ans_rdata
);

  logic request_seen;
  logic answer_seen;
  logic wait_drop;
  logic start;
  logic answer;

  // Port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= reg_req;
    end
  end

  // Level crossings
  uqa_sync #(.WIDTH(1), .STAGES(3)) u_answer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ans_level),
    .q     (answer_seen)
  );

  uqa_sync #(.WIDTH(1), .STAGES(2)) u_irq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (irq),
    .q     (reg_irq)
  );

  // Handshake
  // A request is raised while the core is in reset too, and the core serves it
  // once its reset ends. Only the answer waits for the clear to fall, because the
  // answer level seen during a core reset may be left over from before it. The
  // host drops reg_req within a cycle of reg_ack, long before the answer level
  // falls, so a request is never started twice.
  assign start = request_seen && !req_level && !wait_drop;
  assign answer = req_level && answer_seen && !clear_from_core;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_level <= 1'b0;
      wait_drop <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (answer) begin
        req_level <= 1'b0;
      end
      if (answer) begin
        wait_drop <= 1'b1;
      end else if (!answer_seen) begin
        wait_drop <= 1'b0;
      end
      reg_ack <= answer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      req_we <= reg_we;
      req_addr <= reg_addr;
      req_wdata <= reg_wdata;
    end
    if (answer) begin
      reg_rdata <= ans_rdata;
    end
  end

endmodule
