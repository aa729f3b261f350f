module cfr_phase (
  input  logic clk,
  input  logic rst,
  input  logic in_tick,
  output logic load
);

  // the pass keeps several copies of this strobe because one would fan out
  // to thousands of flip-flops and miss the clock. Each copy counts on its
  // own feedback, so synthesis does not merge them.
  // A load follows phase 1, and phase comes back to 1 only through 2 and 0,
  // so loads are at least three cycles apart; the pass relies on that.
  logic [1:0] phase, next;
  assign next = in_tick || phase == 2'd2 ? 2'd0 : phase + 2'd1;

  always_ff @(posedge clk)
    if (rst) begin
      phase <= '0;
      load <= 1'b0;
    end else begin
      phase <= next;
      load <= next == 2'd2;
    end

endmodule
