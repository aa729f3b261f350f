module cfr_phase #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              in_tick,
  output logic [COPIES-1:0] load
);

  // the pass keeps several copies of this strobe because one would fan out
  // to thousands of flip-flops and miss the clock. Each counter runs on its
  // own feedback, and its strobes are replica registers, so synthesis merges
  // neither.
  // A load follows phase 1, and phase comes back to 1 only through 2 and 0,
  // so loads are at least three cycles apart; the pass relies on that.
  logic [1:0] phase, next;
  assign next = in_tick || phase == 2'd2 ? 2'd0 : phase + 2'd1;

  logic [COPIES-1:0] load_replica;
  always_ff @(posedge clk)
    if (rst) begin
      phase <= '0;
      load_replica <= '0;
    end else begin
      phase <= next;
      load_replica <= {COPIES{next == 2'd2}};
    end

  assign load = load_replica;

endmodule
