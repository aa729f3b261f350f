// CDIVX rises on the first CLKI rising edge after RST is released, so the
// output phase is set by the cycle in which RST falls. A rising edge on
// ALIGNWD holds CDIVX for one extra CLKI cycle.
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  initial
    if (DIV != "2.0")
      $fatal(1, "%m: DIV %s is not modelled", DIV);

  logic divided = 1'b0;
  logic align_last = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      divided <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last))
        divided <= ~divided;
    end

  assign CDIVX = divided;

endmodule
