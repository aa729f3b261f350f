// Flip-flops whose data input is a literal constant after synthesis: the
// first stage of a release synchronizer, a sticky flag and a flop with an
// asynchronous set. held keeps plain data on DI and a constant reset.
module constant_flops_case (
  input  logic       clk,
  input  logic       rst,
  input  logic       arm,
  input  logic [3:0] data,
  output logic       ready,
  output logic       armed,
  output logic       idle,
  output logic [3:0] held
);

  logic [1:0] release_sync;

  always_ff @(posedge clk or posedge rst)
    if (rst) release_sync <= '0;
    else release_sync <= {release_sync[0], 1'b1};

  always_ff @(posedge clk or posedge rst)
    if (rst) armed <= 1'b0;
    else if (arm) armed <= 1'b1;

  always_ff @(posedge clk or posedge rst)
    if (rst) idle <= 1'b1;
    else idle <= 1'b0;

  always_ff @(posedge clk)
    held <= data ^ {3'b0, armed};

  assign ready = release_sync[1];

endmodule
