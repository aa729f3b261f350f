`timescale 1ps/1fs

module clkdivf_tb;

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

  logic reset_direct = 1'b1;
  logic reset_request = 1'b1;
  logic reset_flop = 1'b1;
  logic use_flop = 1'b0;
  logic reset;
  logic align = 1'b0;
  logic sclk;

  // release through a flop on ECLK, as the design does
  always @(posedge eclk) reset_flop <= reset_request;
  assign reset = use_flop ? reset_flop : reset_direct;

  CLKDIVF #(.DIV("2.0")) dut (.CLKI(eclk), .RST(reset), .ALIGNWD(align), .CDIVX(sclk));

  real eclk_rise = 0.0, sclk_rise = 0.0, sclk_period = 0.0;
  always @(posedge eclk) eclk_rise = $realtime;
  always @(posedge sclk) begin sclk_period = $realtime - sclk_rise; sclk_rise = $realtime; end

  function automatic bit near(input real a, input real b);
    return (a - b) < 1.0 && (b - a) < 1.0;
  endfunction

  real first_eclk;
  real earlier;

  initial begin
    repeat (5) @(posedge eclk);
    check(sclk === 1'b0, "output low in reset");

    // release between edges, output rises on the next ECLK edge
    #(period / 3.0);
    reset_direct = 1'b0;
    @(posedge eclk);
    first_eclk = $realtime;
    #1;
    check(sclk === 1'b1 && near(sclk_rise, first_eclk), "first rise on first ECLK edge after release");
    repeat (4) @(posedge sclk);
    #1;
    check(near(sclk_period, 2.0 * period), "divide by two");

    // release from a flop on ECLK, same instant as an edge
    reset_direct = 1'b1;
    #1;
    check(sclk === 1'b0, "asynchronous reset");
    use_flop = 1'b1;
    #(period / 4.0);
    reset_request = 1'b0;
    @(negedge reset);
    @(posedge eclk);
    first_eclk = $realtime;
    #1;
    check(near(sclk_rise, first_eclk), "release on an edge takes effect at the next edge");

    // one slip per ALIGNWD pulse
    @(posedge sclk);
    #1;
    earlier = sclk_rise;
    #(period / 4.0);
    align = 1'b1;
    @(posedge sclk);
    #(period / 4.0);
    align = 1'b0;
    #1;
    check(near(sclk_rise - earlier, 3.0 * period), "ALIGNWD slips one ECLK cycle");
    @(posedge sclk);
    #1;
    check(near(sclk_period, 2.0 * period), "period restored after slip");

    $display("clkdivf: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clkdivf: failed");
    $finish;
  end

  initial begin
    #10us;
    $fatal(1, "clkdivf: time-out");
  end

endmodule
