module cfr_and_add #(
  parameter int WIDTH    = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             en,
  output logic [WIDTH-1:0] sum
);

`ifdef SYNTHESIS
  // carry cells are instantiated because the gating of b then sits in their
  // own lookup tables, which halves the cost of a partial-product row
  localparam int CELLS = (WIDTH + 1) / 2;

  logic [2*CELLS-1:0] a_wide, b_wide, s_wide;
  logic [CELLS:0]     carry;
  always_comb begin
    a_wide = '0;
    b_wide = '0;
    a_wide[WIDTH-1:0] = a;
    b_wide[WIDTH-1:0] = b;
  end
  assign carry[0] = SUBTRACT;

  // D = 1 selects the upper half of INIT, which propagates a ^ (b & en), or
  // a ^ ~(b & en) with a carry in of 1 to subtract. The lower nibble gives
  // generate = a, which is exact in all four cases.
  localparam logic [15:0] INIT = SUBTRACT ? 16'h95AA : 16'h6AAA;

  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0    (INIT),
      .INIT1    (INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) carry_cell (
      .CIN (carry[k]),
      .A0  (a_wide[2*k]),
      .B0  (b_wide[2*k]),
      .C0  (en),
      .D0  (1'b1),
      .A1  (a_wide[2*k+1]),
      .B1  (b_wide[2*k+1]),
      .C1  (en),
      .D1  (1'b1),
      .S0  (s_wide[2*k]),
      .S1  (s_wide[2*k+1]),
      .COUT(carry[k+1])
    );
  end

  assign sum = s_wide[WIDTH-1:0];
`else
  assign sum = SUBTRACT ? a - (b & {WIDTH{en}}) : a + (b & {WIDTH{en}});
`endif

endmodule

`ifdef SYNTHESIS
`ifndef CARRY_CELL_MODEL
// the carry cell as a black box for synthesis, whose primitive library has
// no declaration of it. A simulation with the cell's own model defines
// CARRY_CELL_MODEL.
(* blackbox *)
module CCU2C #(
  parameter [15:0] INIT0     = 16'h0000,
  parameter [15:0] INIT1     = 16'h0000,
  parameter        INJECT1_0 = "YES",
  parameter        INJECT1_1 = "YES"
) (
  input  logic CIN,
  input  logic A0,
  input  logic B0,
  input  logic C0,
  input  logic D0,
  input  logic A1,
  input  logic B1,
  input  logic C1,
  input  logic D1,
  output logic S0,
  output logic S1,
  output logic COUT
);
endmodule
`endif
`endif
