`timescale 1ps/1fs

module oddrx2f_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  real period = 1.0e6 / 245.76;
  logic eclk = 1'b0;
  real edge_time = 0.0;

  always begin
    edge_time += period / 2.0;
    #(edge_time - $realtime);
    eclk = ~eclk;
  end

  logic sclk = 1'b0;
  always @(posedge eclk) sclk <= ~sclk;

  logic reset = 1'b0;
  logic [3:0] word = '0;
  int word_count = 0;
  logic q;

  ODDRX2F dut (.SCLK(sclk), .ECLK(eclk), .RST(reset), .D3(word[3]), .D2(word[2]),
               .D1(word[1]), .D0(word[0]), .Q(q));

  // word n is sampled at SCLK edge n
  function automatic logic [3:0] pattern(input int index);
    return 4'(index * 7 + 3);
  endfunction

  real sclk_time [0:255];
  always @(posedge sclk) begin
    if (word_count < 256) sclk_time[word_count] = $realtime;
    word_count <= word_count + 1;
    word <= pattern(word_count + 1);
  end

  initial word = pattern(0);

  // bit k of word n is on Q from sclk_time[n] + period * (1 + k / 2)
  bit ok;
  logic [3:0] expected;

  initial begin
    repeat (8) @(posedge sclk);
    ok = 1'b1;
    for (int n = 10; n < 60; n++) begin
      wait (word_count > n);
      expected = pattern(n);
      for (int k = 0; k < 4; k++) begin
        #(sclk_time[n] + period * (1.0 + k / 2.0) + period / 4.0 - $realtime);
        if (q !== expected[k]) begin
          ok = 1'b0;
          $display("word %0d bit %0d: got %b", n, k, q);
        end
      end
    end
    check(ok, "D0 first, one ECLK cycle after SCLK");

    $display("oddrx2f: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "oddrx2f: failed");
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "oddrx2f: time-out");
  end

endmodule
