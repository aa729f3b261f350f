`timescale 1ns/1ps

module and_add_tb;
  logic [6:0] a, b, sum, difference;
  logic       en;
  int         errors = 0;

  cfr_and_add #(.WIDTH(7)) adder (.a(a), .b(b), .en(en), .sum(sum));
  cfr_and_add #(.WIDTH(7), .SUBTRACT(1'b1)) subtracter (.a(a), .b(b), .en(en), .sum(difference));

  initial begin
    for (int i = 0; i < 256 * 128; i++) begin
      {en, a, b} = 15'(i);
      #1;
      if (sum !== 7'(a + (b & {7{en}})))
        errors++;
      if (difference !== 7'(a - (b & {7{en}})))
        errors++;
    end
    $display("and_add errors %0d", errors);
    $finish;
  end
endmodule
