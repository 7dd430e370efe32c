// Core side of the capture buffer handshake, one level per half
//
// done[h] rises when the equalizer takes the descriptor of half h and falls
// once the equalizer has released the half and capture has dropped full[h].
// Raising it at the take rather than at the release keeps a half protected
// after a receiver reset, which clears full[h] while the half is still read.
// done[h] may only fall after full[h] has been seen high, or after the
// receiver reset that cleared it, so a short burst cannot finish the
// handshake before capture has seen it.

module uqa_half_owner (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       take,
  input  logic       take_half,
  input  logic       release_pulse,
  input  logic       release_half,
  input  logic [1:0] full_seen,
  output logic [1:0] done
);

  logic [1:0] held;
  logic [1:0] seen;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic taken;
    logic released;
    logic finish;

    assign taken = take && (take_half == h[0]);
    assign released = release_pulse && (release_half == h[0]);
    assign finish = done[h] && !held[h] && seen[h] && !full_seen[h];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[h] <= 1'b0;
        seen[h] <= 1'b0;
        done[h] <= 1'b0;
      end else begin
        if (taken) begin
          held[h] <= 1'b1;
        end else if (released) begin
          held[h] <= 1'b0;
        end

        if (finish) begin
          seen[h] <= 1'b0;
        end else if (done[h] && (full_seen[h] || clear)) begin
          seen[h] <= 1'b1;
        end

        if (taken) begin
          done[h] <= 1'b1;
        end else if (finish) begin
          done[h] <= 1'b0;
        end
      end
    end
  end

endmodule
