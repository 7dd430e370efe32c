// Behavioural two-port SRAM with the timing of the kit's OpenRAM macros

module sram_model #(
  parameter int ABITS = 9
) (
  input  logic             clk,
  input  logic             csb0,
  input  logic             web0,
  input  logic [ABITS-1:0] addr0,
  input  logic [31:0]      din0,
  output logic [31:0]      dout0,
  input  logic             csb1,
  input  logic [ABITS-1:0] addr1,
  output logic [31:0]      dout1
);

  localparam logic [31:0] POISON = 32'hDEAD_0BAD;

  logic [31:0]      mem [1 << ABITS];
  logic             csb0_q = 1'b1;
  logic             web0_q = 1'b1;
  logic [ABITS-1:0] addr0_q;
  logic [31:0]      din0_q;
  logic             csb1_q = 1'b1;
  logic [ABITS-1:0] addr1_q;
  int               collisions = 0;

  // Inputs are sampled at the rising edge, reads and writes happen at the falling
  // edge after it, and read data hold only until just after the next rising edge.
  // A read that meets a write of the same word at one falling edge returns poison,
  // as the macro gives no defined result there.
  always @(posedge clk or negedge clk) begin
    if (clk) begin
      csb0_q <= csb0;
      web0_q <= web0;
      addr0_q <= addr0;
      din0_q <= din0;
      csb1_q <= csb1;
      addr1_q <= addr1;
      dout0 <= POISON;
      dout1 <= POISON;
    end else begin
      if (!csb1_q) begin
        if (!csb0_q && !web0_q && addr0_q == addr1_q) begin
          dout1 <= POISON;
          collisions <= collisions + 1;
        end else begin
          dout1 <= mem[addr1_q];
        end
      end
      if (!csb0_q && web0_q) begin
        dout0 <= mem[addr0_q];
      end
      if (!csb0_q && !web0_q) begin
        mem[addr0_q] <= din0_q;
      end
    end
  end

endmodule
