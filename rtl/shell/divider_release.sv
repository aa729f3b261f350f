module divider_release (
  input  logic clk,
  input  logic lock,
  output logic run
);

  logic [1:0] lock_sync;
  logic       run_state;

  initial begin
    lock_sync = '0;
    run_state = 1'b0;
  end

  always_ff @(posedge clk or negedge lock)
    if (!lock)
      lock_sync <= '0;
    else
      lock_sync <= {lock_sync[0], 1'b1};

  // release on the falling edge, midway between two edge clock rising edges
  // of fixed parity, so the divider starts in the same phase after every lock
  always_ff @(negedge clk or negedge lock)
    if (!lock)
      run_state <= 1'b0;
    else
      run_state <= lock_sync[1];

  assign run = run_state;

endmodule
