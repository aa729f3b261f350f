`timescale 1ps/1fs

module clocks_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  function automatic bit near(input real value, input real target, input real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // board clocks, each can stop and restart with a new phase
  real reference = 1.0e6 / 122.88;
  real vco = reference / 6.0;
  bit  link_run = 1'b1;
  bit  cleaner_run = 1'b1;
  bit  adc_run = 1'b1;
  real cleaner_delay = 0.0;
  real link_delay = 0.0;
  logic link_clk_p = 1'b0;
  logic cleaner_clk_p = 1'b0;
  logic adc_clk_p = 1'b0;
  real link_ref_rise = 0.0;
  real cleaner_ref_rise = 0.0;

  initial forever begin
    if (link_run) begin
      #(reference / 2.0);
      link_clk_p = !link_clk_p;
      if (link_clk_p) link_ref_rise = $realtime;
    end else begin
      link_clk_p = 1'b0;
      wait (link_run);
      #(link_delay);
    end
  end

  initial begin
    #321.0;
    forever begin
      if (cleaner_run) begin
        #(reference / 2.0);
        cleaner_clk_p = !cleaner_clk_p;
        if (cleaner_clk_p) cleaner_ref_rise = $realtime;
      end else begin
        cleaner_clk_p = 1'b0;
        wait (cleaner_run);
        #(cleaner_delay);
      end
    end
  end

  initial begin
    #1000.0;
    forever begin
      if (adc_run)
        #(reference / 2.0) adc_clk_p = !adc_clk_p;
      else begin
        adc_clk_p = 1'b0;
        wait (adc_run);
      end
    end
  end

  logic [3:0] reset_request = '0;
  logic link_phase_step = 1'b0;
  logic link_phase_select = 1'b0;
  logic link_eclk, link_clk, dac_eclk, dpd_clk, marker_clk, loop_clk, host_clk, adc_clk;
  logic link_rst, loop_rst, dpd_rst, adc_rst, host_rst, power_on, loop_por, dpd_por;
  logic [2:0] clock_status;
  logic [3:0] domain_in_reset;

  clocks #(.POWER_ON_CYCLES(64)) dut (.*);

  // edge times and periods
  real dpd_rise = 0.0, marker_rise = 0.0, link_rise = 0.0;
  real period [string];
  real last_rise [string];

  task automatic track(input string name);
    if (last_rise.exists(name))
      period[name] = $realtime - last_rise[name];
    last_rise[name] = $realtime;
  endtask

  always @(posedge dpd_clk) begin dpd_rise = $realtime; track("dpd_clk"); end
  always @(posedge marker_clk) begin marker_rise = $realtime; track("marker_clk"); end
  always @(posedge link_clk) begin link_rise = $realtime; track("link_clk"); end
  always @(posedge loop_clk) track("loop_clk");
  always @(posedge host_clk) track("host_clk");
  always @(posedge dac_eclk) track("dac_eclk");
  always @(posedge link_eclk) track("link_eclk");

  // phase of a divided clock against its reference, folded into one period
  function automatic real fold(input real value);
    real result;
    result = value;
    while (result < 0.0) result += reference;
    while (result >= reference) result -= reference;
    return result;
  endfunction

  real dpd_phase [$];
  real link_phase [$];

  task automatic measure_phases();
    repeat (20) @(posedge marker_clk);
    @(posedge dpd_clk);
    #1.0;
    check(near(fold(marker_rise - dpd_rise), 1.5 * vco, 5.0),
          $sformatf("marker_clk %0.1f ps after dpd_clk", fold(marker_rise - dpd_rise)));
    dpd_phase.push_back(fold(dpd_rise - cleaner_ref_rise));
    @(posedge link_clk);
    #1.0;
    link_phase.push_back(fold(link_rise - link_ref_rise));
  endtask

  task automatic expect_resets(input logic [4:0] expected, input string when);
    check({host_rst, adc_rst, dpd_rst, loop_rst, link_rst} === expected,
          $sformatf("resets %b, expected %b, %s", {host_rst, adc_rst, dpd_rst, loop_rst, link_rst},
                    expected, when));
  endtask

  initial begin
    // power-on
    #(1.0e6);
    expect_resets(5'b11111, "during power-on");
    check(power_on === 1'b1, "power-on asserted");
    check(loop_por === 1'b1 && dpd_por === 1'b1, "power-on asserted in loop_clk and dpd_clk");
    wait (power_on === 1'b0);
    #(3.0e6);
    expect_resets(5'b00000, "after power-on");
    check(loop_por === 1'b0 && dpd_por === 1'b0, "power-on released in loop_clk and dpd_clk");
    check(clock_status === 3'b111, $sformatf("clock status %b", clock_status));
    check(domain_in_reset === 4'b0000, $sformatf("domains in reset %b", domain_in_reset));

    check(near(period["link_clk"], reference, 2.0), "link_clk 122.88 MHz");
    check(near(period["dpd_clk"], reference, 2.0), "dpd_clk 122.88 MHz");
    check(near(period["marker_clk"], reference, 2.0), "marker_clk 122.88 MHz");
    check(near(period["loop_clk"], reference * 4.0 / 3.0, 2.0), "loop_clk 92.16 MHz");
    check(near(period["host_clk"], reference * 2.0, 2.0), "host_clk 61.44 MHz");
    check(near(period["dac_eclk"], reference / 2.0, 2.0), "dac_eclk 245.76 MHz");
    check(near(period["link_eclk"], reference / 2.0, 2.0), "link edge clock 245.76 MHz");
    measure_phases();

    // each host request resets its own domain only
    for (int domain = 0; domain < 4; domain++) begin
      logic [4:0] expected;
      expected = 5'(1 << domain);
      @(posedge host_clk);
      reset_request[domain] = 1'b1;
      #(200.0e3);
      expect_resets(expected, $sformatf("host request %0d", domain));
      repeat (3) @(posedge host_clk);
      check(domain_in_reset === 4'(expected), $sformatf("domain %0d reported in reset", domain));
      reset_request[domain] = 1'b0;
      #(200.0e3);
      expect_resets(5'b00000, $sformatf("host request %0d released", domain));
    end

    // relock at several phases of each reference
    for (int trial = 0; trial < 6; trial++) begin
      cleaner_delay = 1000.0 * trial + 137.0;
      link_delay = 1300.0 * trial + 59.0;
      cleaner_run = 1'b0;
      link_run = 1'b0;
      #(100.0e3);
      expect_resets(5'b00111, "both references lost");
      cleaner_run = 1'b1;
      link_run = 1'b1;
      wait (loop_rst === 1'b0 && link_rst === 1'b0 && dpd_rst === 1'b0);
      #(4.0e6);
      check(power_on === 1'b0 && loop_por === 1'b0 && dpd_por === 1'b0, "power-on stays released");
      expect_resets(5'b00000, $sformatf("relock trial %0d", trial));
      measure_phases();
    end

    foreach (dpd_phase[k])
      check(near(dpd_phase[k], dpd_phase[0], 5.0),
            $sformatf("dpd_clk phase %0.1f ps after relock %0d, first %0.1f ps", dpd_phase[k], k, dpd_phase[0]));
    foreach (link_phase[k])
      check(near(link_phase[k], link_phase[0], 5.0),
            $sformatf("link_clk phase %0.1f ps after relock %0d, first %0.1f ps", link_phase[k], k, link_phase[0]));

    // link clock loss touches the link domain alone
    link_run = 1'b0;
    #(100.0e3);
    expect_resets(5'b00001, "link clock lost");
    check(clock_status[0] === 1'b0, "link lock reported lost");
    link_run = 1'b1;
    wait (link_rst === 1'b0);
    expect_resets(5'b00000, "link clock back");

    // adc clock loss touches the adc domain alone
    adc_run = 1'b0;
    #(3.0e6);
    expect_resets(5'b01000, "adc clock lost");
    check(clock_status[2] === 1'b0, "adc clock reported inactive");
    adc_run = 1'b1;
    #(4.0e6);
    expect_resets(5'b00000, "adc clock back");
    check(clock_status === 3'b111, "all clocks reported good");

    $display("dpd_clk phase against the cleaner reference: %0.1f ps, link_clk against the link reference: %0.1f ps",
             dpd_phase[0], link_phase[0]);
    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "clocks_tb FAILED");
    $display("clocks_tb PASSED");
    $finish;
  end

  initial begin
    #(200.0e6);
    $fatal(1, "clocks_tb timed out");
  end

endmodule
