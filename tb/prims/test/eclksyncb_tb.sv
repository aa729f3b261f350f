`timescale 1ps/1fs

module eclksyncb_tb;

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

  logic stop = 1'b0;
  logic out;
  ECLKSYNCB dut (.ECLKI(eclk), .STOP(stop), .ECLKO(out));

  real rise = 0.0, fall = 0.0;
  real shortest = 1.0e9;
  int  rises = 0;
  always @(posedge out) begin rise = $realtime; rises++; end
  always @(negedge out) begin
    fall = $realtime;
    if (fall - rise < shortest) shortest = fall - rise;
  end

  int earlier;

  initial begin
    repeat (4) @(posedge eclk);
    #(period / 4.0);
    stop = 1'b1;
    #(2.0 * period);
    earlier = rises;
    #(10.0 * period);
    check(rises == earlier && out === 1'b0, "stopped low");
    #(period / 4.0);
    stop = 1'b0;
    #(10.0 * period);
    check(rises > earlier, "restarted");
    check(shortest > period / 2.0 - 1.0, "no runt pulse");

    $display("eclksyncb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "eclksyncb: failed");
    $finish;
  end

endmodule
