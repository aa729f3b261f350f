`timescale 1ps/1fs

module clock_cleaner_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  real period = 1.0e6 / 122.88;
  bit  run = 1'b1;
  logic reference = 1'b0;
  real edge_time = 0.0;

  always begin
    edge_time += period;
    #(edge_time - $realtime);
    reference = run;
    #(period / 2.0);
    reference = 1'b0;
  end

  logic clock;
  clock_cleaner cleaner (.reference(reference), .clock(clock));

  real reference_rise = 0.0, clock_rise = 0.0, clock_period = 0.0, shortest = 1.0e9;
  always @(posedge reference) reference_rise = $realtime;
  always @(posedge clock) begin
    clock_period = $realtime - clock_rise;
    if (clock_period < shortest) shortest = clock_period;
    clock_rise = $realtime;
  end

  // phase of the output after the reference, -T/2 to T/2
  function automatic real phase();
    real value;
    value = clock_rise - reference_rise;
    while (value > period / 2.0) value -= period;
    while (value <= -period / 2.0) value += period;
    return value;
  endfunction

  function automatic bit near(input real a, input real b, input real tolerance);
    return (a - b) < tolerance && (b - a) < tolerance;
  endfunction

  real start;

  initial begin
    cleaner.target_offset = 1500.0;
    #(20 * period);
    @(posedge clock);
    #1;
    check(near(phase(), 1500.0, 1.0), "static offset");
    check(near(clock_period, period, 0.01), "locked period");

    // 4 ns at 1000 ppm takes 4 us
    cleaner.slew_ppm = 1000.0;
    cleaner.target_offset = 5500.0 - period;
    start = $realtime;
    #2us;
    @(posedge clock);
    #1;
    check(near(phase(), 1500.0 - 2000.0, 30.0), "slew halfway at 2 us");
    check(near(clock_period, period * (1.0 - 1.0e-3), 0.1), "slew is a 1000 ppm step");
    #3us;
    @(posedge clock);
    #1;
    check(near(phase(), 5500.0 - period, 1.0), "slew complete");

    // holdover at +100 ppm for 10 us, then pull back
    cleaner.holdover_ppm = 100.0;
    run = 1'b0;
    #10us;
    run = 1'b1;
    #(3 * period);
    @(posedge clock);
    #1;
    check(near(phase(), 5500.0 - period + 1000.0, 40.0), "holdover gained 1 ns");
    #2us;
    @(posedge clock);
    #1;
    check(near(phase(), 5500.0 - period, 1.0), "pulled back");
    check(shortest > period * 0.99, "no short cycle");

    // wander
    cleaner.slew_ppm = 0.0;
    cleaner.wander_amplitude = 200.0;
    cleaner.wander_period = 4.0e6;
    #(4.0e6 * ($floor($realtime / 4.0e6) + 1.25) - $realtime);
    @(posedge clock);
    #1;
    check(near(phase(), 5500.0 - period + 200.0 * $sin(2.0 * 3.14159265358979 * clock_rise / 4.0e6), 3.0), "wander follows the sine");

    $display("clock_cleaner: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clock_cleaner: failed");
    $finish;
  end

endmodule
