`timescale 1ps/1fs

module iddrx2f_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // ECLK edges at n * bit_time, the bit n - 1 is on D at edge n
  real bit_time = 1.0e6 / 491.52;
  logic eclk = 1'b0;
  logic sclk = 1'b0;
  logic data = 1'b0;
  int   edge_index = 0;

  function automatic logic pattern(input int index);
    int value;
    value = index * 37 + (index >> 3) * 11;
    return value[2] ^ value[5] ^ value[0];
  endfunction

  always begin
    #(edge_index * bit_time + bit_time / 4.0 - $realtime);
    data = pattern(edge_index);
    #((edge_index + 1) * bit_time - $realtime);
    edge_index++;
    eclk = ~eclk;
  end

  logic sclk_enable = 1'b0;
  always @(posedge eclk)
    if (sclk_enable) sclk <= ~sclk;
    else sclk <= 1'b0;

  logic reset = 1'b0;
  logic align = 1'b0;
  logic q3, q2, q1, q0;

  IDDRX2F dut (.D(data), .SCLK(sclk), .ECLK(eclk), .RST(reset), .ALIGNWD(align),
               .Q3(q3), .Q2(q2), .Q1(q1), .Q0(q0));

  // Q3 is the bit captured at the edge before the SCLK edge
  task automatic expect_words(input int count, input int slip, input string what);
    int edge_at_sclk;
    bit ok = 1'b1;
    repeat (count) begin
      @(posedge sclk);
      edge_at_sclk = edge_index;
      #(bit_time / 8.0);
      if ({q3, q2, q1, q0} !== {pattern(edge_at_sclk - 2 - slip), pattern(edge_at_sclk - 3 - slip),
                                 pattern(edge_at_sclk - 4 - slip), pattern(edge_at_sclk - 5 - slip)})
        ok = 1'b0;
    end
    check(ok, what);
  endtask

  initial begin
    repeat (10) @(posedge eclk);
    sclk_enable <= 1'b1;
    repeat (3) @(posedge sclk);
    expect_words(40, 0, "four newest bits, Q0 oldest");

    // other SCLK phase
    @(posedge sclk);
    sclk_enable <= 1'b0;
    @(posedge eclk);
    sclk_enable <= 1'b1;
    repeat (3) @(posedge sclk);
    expect_words(40, 0, "word follows the SCLK phase");

    // slip by one bit
    @(posedge sclk);
    align <= 1'b1;
    @(posedge sclk);
    align <= 1'b0;
    expect_words(40, 1, "ALIGNWD slips one bit");

    reset = 1'b1;
    #1;
    check({q3, q2, q1, q0} === 4'b0, "reset clears outputs");
    reset = 1'b0;
    repeat (3) @(posedge sclk);
    expect_words(20, 0, "reset clears slip");

    $display("iddrx2f: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "iddrx2f: failed");
    $finish;
  end

  initial begin
    #20us;
    $fatal(1, "iddrx2f: time-out");
  end

endmodule
