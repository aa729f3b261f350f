module dsp_check_tb;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic signed [16:0] a1 = '0;
  logic signed [16:0] b1 = '0;
  logic signed [15:0] a2 = '0;
  logic signed [17:0] b2 = '0;
  logic signed [33:0] p1;
  logic signed [33:0] p2;

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) wide_a (.clk, .rst, .a(a1), .b(b1), .product(p1));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) wide_b (.clk, .rst, .a(a2), .b(b2), .product(p2));

  // one line per cycle, compared between the two builds of dsp_multiply
  int seed = 7;
  bit bad;

  initial begin
    bad = $test$plusargs("bad_expected") != 0;
    for (int k = 0; k < 4000; k++) begin
      #5 clk = 1'b1;
      #1 $display("%0d %0d %0d", k, (bad && k == 1000) ? p1 ^ 34'd1 : p1, p2);
      #4 clk = 1'b0;
      rst = k < 3 || (k >= 2000 && k < 2003);
      a1 = 17'($random(seed));
      b1 = 17'($random(seed));
      a2 = 16'($random(seed));
      b2 = 18'($random(seed));
      if (k % 50 == 0) begin
        a1 = -17'sd65536;
        b1 = -17'sd65536;
        a2 = -16'sd32768;
        b2 = -18'sd131072;
      end
    end
    $finish;
  end
endmodule
