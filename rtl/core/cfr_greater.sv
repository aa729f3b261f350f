module cfr_greater #(
  parameter int WIDTH = 34
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater
);

`ifdef SYNTHESIS
  // a > b is the carry out of a + ~b, taken from carry cells so that the
  // inversion of b costs no logic of its own
  localparam int CELLS = (WIDTH + 1) / 2;

  // a padding bit adds 0 + ~0, which passes the carry on unchanged
  logic [2*CELLS-1:0] a_wide, b_wide;
  logic [CELLS:0]     carry;
  always_comb begin
    a_wide = '0;
    b_wide = '0;
    a_wide[WIDTH-1:0] = a;
    b_wide[WIDTH-1:0] = b;
  end
  assign carry[0] = 1'b0;

  // D = 1 selects propagate a ^ ~b from the upper half of INIT, and the
  // lower nibble gives generate = a
  for (genvar k = 0; k < CELLS; k++) begin : g_cell
    CCU2C #(
      .INIT0    (16'h99AA),
      .INIT1    (16'h99AA),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) carry_cell (
      .CIN (carry[k]),
      .A0  (a_wide[2*k]),
      .B0  (b_wide[2*k]),
      .C0  (1'b0),
      .D0  (1'b1),
      .A1  (a_wide[2*k+1]),
      .B1  (b_wide[2*k+1]),
      .C1  (1'b0),
      .D1  (1'b1),
      .S0  (),
      .S1  (),
      .COUT(carry[k+1])
    );
  end

  // a last cell with propagate 0 brings the carry out to the fabric
  CCU2C #(
    .INIT0    (16'h0000),
    .INIT1    (16'h0000),
    .INJECT1_0("NO"),
    .INJECT1_1("NO")
  ) carry_out (
    .CIN (carry[CELLS]),
    .A0  (1'b0),
    .B0  (1'b0),
    .C0  (1'b0),
    .D0  (1'b0),
    .A1  (1'b0),
    .B1  (1'b0),
    .C1  (1'b0),
    .D1  (1'b0),
    .S0  (greater),
    .S1  (),
    .COUT()
  );
`else
  assign greater = a > b;
`endif

endmodule
