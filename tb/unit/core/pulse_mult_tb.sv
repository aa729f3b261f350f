`timescale 1ns/1ps

module pulse_mult_tb;
  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic signed [11:0] c;
  logic        [11:0] h;
  logic signed [23:0] product;
  logic signed [23:0] expected [2];
  int                 errors = 0;

  cfr_pulse_mult dut (.clk(clk), .rst(rst), .c(c), .h(h), .product(product));

  always #1 clk = ~clk;

  initial begin
    @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < 200000; i++) begin
      c = 12'($urandom);
      h = 12'($urandom);
      if (i % 97 == 0)
        c = -12'sd2048;
      if (i % 89 == 0)
        h = 12'h800;
      expected[1] = expected[0];
      expected[0] = 24'(c) * 24'(signed'(h));
      @(negedge clk);
      if (i >= 2 && product !== expected[1])
        errors++;
    end
    $display("pulse_mult errors %0d", errors);
    $finish;
  end
endmodule
