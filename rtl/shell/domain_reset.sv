module domain_reset #(
  parameter bit GLOBAL = 0
) (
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

  // a domain reset reaches tens of thousands of flip-flops, so it goes out on a
  // primary clock net, which reaches every slice's reset input without using
  // fabric routing
  if (GLOBAL) begin : g_global
    DCCA buffer (.CLKI(chain[1]), .CE(1'b1), .CLKO(rst));
  end else begin : g_local
    assign rst = chain[1];
  end

endmodule
