module dsp_multiply #(
  parameter int A_WIDTH = 18,
  parameter int B_WIDTH = 18
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  // One product with its input and output registers inside the MULT18X18D.
  // yosys and nextpnr do not move fabric registers into the DSP, and a
  // combinational multiplier (3.07 ns) leaves too little of the 164 MHz
  // period for the routes on both sides. nextpnr does not time the path
  // between the DSP's own registers, which is the 3.07 ns multiplier alone.
`ifdef SYNTHESIS
  logic [17:0] a_wide;
  logic [17:0] b_wide;
  logic [35:0] p;

  assign a_wide = 18'(a);
  assign b_wide = 18'(b);

  MULT18X18D #(
    .REG_INPUTA_CLK   ("CLK0"),
    .REG_INPUTA_CE    ("CE0"),
    .REG_INPUTA_RST   ("RST0"),
    .REG_INPUTB_CLK   ("CLK0"),
    .REG_INPUTB_CE    ("CE0"),
    .REG_INPUTB_RST   ("RST0"),
    .REG_OUTPUT_CLK   ("CLK0"),
    .REG_OUTPUT_CE    ("CE0"),
    .REG_OUTPUT_RST   ("RST0"),
    .GSR              ("DISABLED"),
    .RESETMODE        ("SYNC")
  ) multiplier (
    .A0(a_wide[0]), .A1(a_wide[1]), .A2(a_wide[2]), .A3(a_wide[3]), .A4(a_wide[4]), .A5(a_wide[5]),
    .A6(a_wide[6]), .A7(a_wide[7]), .A8(a_wide[8]), .A9(a_wide[9]), .A10(a_wide[10]), .A11(a_wide[11]),
    .A12(a_wide[12]), .A13(a_wide[13]), .A14(a_wide[14]), .A15(a_wide[15]), .A16(a_wide[16]), .A17(a_wide[17]),
    .B0(b_wide[0]), .B1(b_wide[1]), .B2(b_wide[2]), .B3(b_wide[3]), .B4(b_wide[4]), .B5(b_wide[5]),
    .B6(b_wide[6]), .B7(b_wide[7]), .B8(b_wide[8]), .B9(b_wide[9]), .B10(b_wide[10]), .B11(b_wide[11]),
    .B12(b_wide[12]), .B13(b_wide[13]), .B14(b_wide[14]), .B15(b_wide[15]), .B16(b_wide[16]), .B17(b_wide[17]),
    .C0(1'b0), .C1(1'b0), .C2(1'b0), .C3(1'b0), .C4(1'b0), .C5(1'b0), .C6(1'b0), .C7(1'b0), .C8(1'b0),
    .C9(1'b0), .C10(1'b0), .C11(1'b0), .C12(1'b0), .C13(1'b0), .C14(1'b0), .C15(1'b0), .C16(1'b0), .C17(1'b0),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(rst),
    .P0(p[0]), .P1(p[1]), .P2(p[2]), .P3(p[3]), .P4(p[4]), .P5(p[5]),
    .P6(p[6]), .P7(p[7]), .P8(p[8]), .P9(p[9]), .P10(p[10]), .P11(p[11]),
    .P12(p[12]), .P13(p[13]), .P14(p[14]), .P15(p[15]), .P16(p[16]), .P17(p[17]),
    .P18(p[18]), .P19(p[19]), .P20(p[20]), .P21(p[21]), .P22(p[22]), .P23(p[23]),
    .P24(p[24]), .P25(p[25]), .P26(p[26]), .P27(p[27]), .P28(p[28]), .P29(p[29]),
    .P30(p[30]), .P31(p[31]), .P32(p[32]), .P33(p[33]), .P34(p[34]), .P35(p[35])
  );

  assign product = (A_WIDTH + B_WIDTH)'(p);
`else
  logic signed [A_WIDTH-1:0] a_held;
  logic signed [B_WIDTH-1:0] b_held;

  always_ff @(posedge clk)
    if (rst) begin
      a_held <= '0;
      b_held <= '0;
      product <= '0;
    end else begin
      a_held <= a;
      b_held <= b;
      product <= a_held * b_held;
    end
`endif

endmodule
