// cycle-level stand-in for the ODDRX2F: holds the nibble taken at each SCLK edge
module ODDRX2F (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  input  logic D2,
  input  logic D3,
  output logic Q
);

  logic [3:0] nibble /* verilator public_flat_rd */;

  always_ff @(posedge SCLK)
    nibble <= RST ? 4'b0000 : {D3, D2, D1, D0};

  assign Q = nibble[0] ^ ECLK;

endmodule
