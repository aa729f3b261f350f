`timescale 1ps/1fs

module iddrx1f_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // SCLK edges at n * half, bit n - 1 is on D at edge n
  real half = 1.0e6 / 122.88 / 2.0;
  logic sclk = 1'b0;
  logic data = 1'b0;
  int   edge_index = 0;

  function automatic logic pattern(input int index);
    int value;
    value = index * 13 + (index >> 2) * 5;
    return value[1] ^ value[4];
  endfunction

  always begin
    #(edge_index * half + half / 2.0 - $realtime);
    data = pattern(edge_index);
    #((edge_index + 1) * half - $realtime);
    edge_index++;
    sclk = ~sclk;
  end

  logic q0, q1;
  IDDRX1F dut (.D(data), .SCLK(sclk), .RST(1'b0), .Q0(q0), .Q1(q1));

  int at;
  bit ok;

  initial begin
    repeat (4) @(posedge sclk);
    ok = 1'b1;
    repeat (50) begin
      @(posedge sclk);
      at = edge_index;
      #(half / 4.0);
      if (q1 !== pattern(at - 2) || q0 !== pattern(at - 3)) ok = 1'b0;
    end
    check(ok, "Q0 rising-edge bit, Q1 falling-edge bit");

    $display("iddrx1f: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "iddrx1f: failed");
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "iddrx1f: time-out");
  end

endmodule
