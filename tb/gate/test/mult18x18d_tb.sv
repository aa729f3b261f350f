`timescale 1ps/1ps

module mult18x18d_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic signed [17:0] a = '0, b = '0;
  logic [35:0] p_direct, p_registered;

  always #5000 clk = ~clk;

  MULT18X18D #() direct (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(rst),
    .P0(p_direct[0]), .P1(p_direct[1]), .P2(p_direct[2]), .P3(p_direct[3]), .P4(p_direct[4]), .P5(p_direct[5]), .P6(p_direct[6]), .P7(p_direct[7]), .P8(p_direct[8]), .P9(p_direct[9]), .P10(p_direct[10]), .P11(p_direct[11]), .P12(p_direct[12]), .P13(p_direct[13]), .P14(p_direct[14]), .P15(p_direct[15]), .P16(p_direct[16]), .P17(p_direct[17]), .P18(p_direct[18]), .P19(p_direct[19]), .P20(p_direct[20]), .P21(p_direct[21]), .P22(p_direct[22]), .P23(p_direct[23]), .P24(p_direct[24]), .P25(p_direct[25]), .P26(p_direct[26]), .P27(p_direct[27]), .P28(p_direct[28]), .P29(p_direct[29]), .P30(p_direct[30]), .P31(p_direct[31]), .P32(p_direct[32]), .P33(p_direct[33]), .P34(p_direct[34]), .P35(p_direct[35])
  );
  MULT18X18D #(.REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"), .RESETMODE("SYNC")) registered (
    .A0(a[0]), .A1(a[1]), .A2(a[2]), .A3(a[3]), .A4(a[4]), .A5(a[5]), .A6(a[6]), .A7(a[7]), .A8(a[8]), .A9(a[9]), .A10(a[10]), .A11(a[11]), .A12(a[12]), .A13(a[13]), .A14(a[14]), .A15(a[15]), .A16(a[16]), .A17(a[17]),
    .B0(b[0]), .B1(b[1]), .B2(b[2]), .B3(b[3]), .B4(b[4]), .B5(b[5]), .B6(b[6]), .B7(b[7]), .B8(b[8]), .B9(b[9]), .B10(b[10]), .B11(b[11]), .B12(b[12]), .B13(b[13]), .B14(b[14]), .B15(b[15]), .B16(b[16]), .B17(b[17]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(rst),
    .P0(p_registered[0]), .P1(p_registered[1]), .P2(p_registered[2]), .P3(p_registered[3]), .P4(p_registered[4]), .P5(p_registered[5]), .P6(p_registered[6]), .P7(p_registered[7]), .P8(p_registered[8]), .P9(p_registered[9]), .P10(p_registered[10]), .P11(p_registered[11]), .P12(p_registered[12]), .P13(p_registered[13]), .P14(p_registered[14]), .P15(p_registered[15]), .P16(p_registered[16]), .P17(p_registered[17]), .P18(p_registered[18]), .P19(p_registered[19]), .P20(p_registered[20]), .P21(p_registered[21]), .P22(p_registered[22]), .P23(p_registered[23]), .P24(p_registered[24]), .P25(p_registered[25]), .P26(p_registered[26]), .P27(p_registered[27]), .P28(p_registered[28]), .P29(p_registered[29]), .P30(p_registered[30]), .P31(p_registered[31]), .P32(p_registered[32]), .P33(p_registered[33]), .P34(p_registered[34]), .P35(p_registered[35])
  );

  // products of the last operands, two clocks behind for the registered one
  logic signed [35:0] history [3];
  int errors = 0;

  initial begin
    repeat (2) @(posedge clk);
    #1000 rst = 1'b0;
    for (int step = 0; step < 200; step++) begin
      @(negedge clk);
      a = 18'($urandom);
      b = 18'($urandom);
      if (step == 5) begin a = -18'sd131072; b = -18'sd131072; end
      #1;
      if ($signed(p_direct) !== a * b) errors++;
      history[2] = history[1];
      history[1] = history[0];
      history[0] = a * b;
      @(posedge clk);
      #1;
      if (step > 3 && $signed(p_registered) !== history[1]) errors++;
    end
    check(errors == 0, $sformatf("%0d products wrong", errors));
    $display("mult18x18d: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "mult18x18d: failed");
    $finish;
  end

endmodule
