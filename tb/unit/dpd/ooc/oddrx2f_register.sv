// Out-of-context stand-in for the ODDRX2F: nextpnr places an ODDRX2F only
// beside a top-level pad, so the four data inputs end in a register here and
// the paths into the serializer are timed as paths into a fabric register.
module ODDRX2F (
  input  logic SCLK,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic ECLK,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);

  logic [3:0] nibble;

  always_ff @(posedge SCLK)
    if (RST)
      nibble <= '0;
    else
      nibble <= {D3, D2, D1, D0};

  assign Q = ^nibble;

endmodule
