module domain_reset (
  input  logic clk,
  input  logic hold,
  output logic rst
);

  logic [1:0] chain;

  initial chain = '1;

  always_ff @(posedge clk or posedge hold)
    if (hold)
      chain <= '1;
    else
      chain <= {chain[0], 1'b0};

  assign rst = chain[1];

endmodule
