// Out-of-context stand-in for the IDDRX1F. nextpnr places an IDDRX1F only
// beside a top-level pad, so here the pin is taken by two fabric registers and
// the paths out of the input cell are timed from a fabric register.
module IDDRX1F (
  input  logic D,
  input  logic SCLK,
  input  logic RST,
  output logic Q0,
  output logic Q1
);

  always_ff @(posedge SCLK)
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= Q1;
      Q1 <= D;
    end

endmodule
