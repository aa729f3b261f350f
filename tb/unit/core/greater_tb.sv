`timescale 1ns/1ps

module greater_tb;
  logic [6:0]  a, b;
  logic [33:0] wide_a, wide_b;
  logic        greater, wide_greater;
  int          errors = 0;

  cfr_greater #(.WIDTH(7)) short_compare (.a(a), .b(b), .greater(greater));
  cfr_greater #(.WIDTH(34)) long_compare (.a(wide_a), .b(wide_b), .greater(wide_greater));

  initial begin
    for (int i = 0; i < 128 * 128; i++) begin
      {a, b} = 14'(i);
      wide_a = {$urandom, $urandom};
      wide_b = i % 7 == 0 ? wide_a : i % 5 == 0 ? wide_a + 34'd1 : {$urandom, $urandom};
      #1;
      if (greater !== (a > b))
        errors++;
      if (wide_greater !== (wide_a > wide_b))
        errors++;
    end
    $display("greater errors %0d", errors);
    $finish;
  end
endmodule
