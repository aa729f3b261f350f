module divider_release (
  input  logic clk,
  input  logic lock,
  output logic hold,
  output logic hold_reset
);

  // the chain carries the hold level, so that no LUT sits before or after the
  // last flop and the placement step can move it beside the divider
  logic [1:0] hold_sync;
  logic       hold_state;

  initial begin
    hold_sync = '1;
    hold_state = 1'b1;
  end

  always_ff @(posedge clk or negedge lock)
    if (!lock)
      hold_sync <= '1;
    else
      hold_sync <= {hold_sync[0], 1'b0};

  // release on the falling edge, midway between two edge clock rising edges
  // of fixed parity, so the divider starts in the same phase after every lock
  always_ff @(negedge clk or negedge lock)
    if (!lock)
      hold_state <= 1'b1;
    else
      hold_state <= hold_sync[1];

  // The same level for the domain reset holds, from a chain of its own.
  // hold_state is fixed beside the divider at the edge of the device, and
  // from there the hold of the dpd domain took 5.30 ns against its 5.08 ns
  // bound (run record Routed runs, run 21), while a copy fed from hold_sync
  // would stretch the half-cycle path instead. The chain has no asynchronous
  // set, because synthesis merges an exact twin of hold_sync. A loss of lock
  // reaches the holds directly, and the divider gives no edge while it is
  // held, so a chain left low by a stopped clock releases no domain early.
  logic [1:0] reset_sync_replica;
  logic       hold_replica;

  initial begin
    reset_sync_replica = '1;
    hold_replica = 1'b1;
  end

  always_ff @(posedge clk)
    reset_sync_replica <= {reset_sync_replica[0], !lock};

  always_ff @(negedge clk)
    hold_replica <= reset_sync_replica[1];

  assign hold = hold_state;
  assign hold_reset = hold_replica;

endmodule
