`timescale 1ps/1fs

module pll_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // reference
  real ref_period = 1.0e6 / 122.88;
  bit  ref_run = 1'b1;
  logic clk_ref = 1'b0;
  real ref_edge = 0.0;

  always begin
    wait (ref_run);
    ref_edge += ref_period / 2.0;
    #(ref_edge - $realtime);
    if (ref_run) clk_ref = ~clk_ref;
    else begin
      clk_ref = 1'b0;
      wait (ref_run);
      ref_edge = $realtime;
    end
  end

  logic clk_op, clk_os, clk_os2, clk_os3, lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2),
    .CLKOP_DIV(3), .CLKOP_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(7),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(6), .CLKOS3_FPHASE(4),
    .FEEDBK_PATH("CLKOP")
  ) dut (
    .CLKI(clk_ref), .CLKFB(clk_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_op), .CLKOS(clk_os), .CLKOS2(clk_os2), .CLKOS3(clk_os3),
    .LOCK(lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // second pll with the link's settings and its dynamic phase port
  logic [1:0] phase_select = 2'b00;
  logic phase_direction = 1'b0;
  logic phase_step = 1'b0;
  logic link_op, link_os, link_os2, link_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2),
    .CLKOP_DIV(3), .CLKOP_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(6), .CLKOS2_FPHASE(4),
    .FEEDBK_PATH("CLKOP"), .DPHASE_SOURCE("ENABLED")
  ) stepped (
    .CLKI(clk_ref), .CLKFB(link_op), .PHASESEL1(phase_select[1]), .PHASESEL0(phase_select[0]),
    .PHASEDIR(phase_direction), .PHASESTEP(phase_step), .PHASELOADREG(1'b0), .STDBY(1'b0),
    .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(link_op), .CLKOS(link_os), .CLKOS2(link_os2), .CLKOS3(),
    .LOCK(link_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  real link_op_rise = 0.0, link_os_rise = 0.0, link_os2_rise = 0.0;
  real link_os_period = 0.0, link_os_shortest = 1.0e9, link_os_longest = 0.0;
  real link_os_high = 0.0, link_os_high_shortest = 1.0e9;

  always @(posedge link_op) link_op_rise = $realtime;
  always @(posedge link_os2) link_os2_rise = $realtime;
  always @(posedge link_os) begin
    link_os_period = $realtime - link_os_rise;
    link_os_rise = $realtime;
    if (link_lock) begin
      if (link_os_period < link_os_shortest) link_os_shortest = link_os_period;
      if (link_os_period > link_os_longest) link_os_longest = link_os_period;
    end
  end
  always @(negedge link_os) begin
    link_os_high = $realtime - link_os_rise;
    if (link_lock && link_os_high < link_os_high_shortest) link_os_high_shortest = link_os_high;
  end

  // one pulse of 8 ns, with the select set 8 ns ahead
  task automatic pulse_step(input logic [1:0] select, input logic direction);
    phase_select = select;
    phase_direction = direction;
    #8000;
    phase_step = 1'b1;
    #8000;
    phase_step = 1'b0;
    #8000;
  endtask

  // CLKOS and CLKOS2 against CLKOP, folded into one CLKOS period
  function automatic real fold(input real value, input real period);
    real result;
    result = value;
    while (result < 0.0) result += period;
    while (result >= period) result -= period;
    return result;
  endfunction

  task automatic measure_link(output real os_phase, output real os2_phase);
    repeat (4) @(posedge link_os2);
    #1;
    os_phase = fold(link_os_rise - link_op_rise, 3 * vco);
    os2_phase = fold(link_os2_rise - link_os_rise, 6 * vco);
  endtask

  real os_start, os2_start, os_now, os2_now;
  bit  steps_done = 1'b0;

  initial begin
    wait (link_lock === 1'b1);
    #100000;
    measure_link(os_start, os2_start);
    check(near(os_start, 0.0, 1.0) || near(os_start, 3 * vco, 1.0), "link CLKOS with CLKOP before any step");
    check(near(os2_start, 1.5 * vco, 1.0), "link CLKOS2 1.5 VCO cycles after CLKOS before any step");
    link_os_shortest = 1.0e9;
    link_os_longest = 0.0;
    link_os_high_shortest = 1.0e9;

    // twelve delay steps of CLKOS, one eighth each
    for (int k = 1; k <= 12; k++) begin
      pulse_step(2'b00, 1'b0);
      measure_link(os_now, os2_now);
      check(near(os_now, fold(k * vco / 8.0, 3 * vco), 1.0),
            $sformatf("CLKOS %0.1f ps after CLKOP after %0d delay steps", os_now, k));
    end
    check(near(link_os_longest, 3 * vco + vco / 8.0, 1.0) && near(link_os_shortest, 3 * vco, 1.0),
          $sformatf("delay steps stretch one CLKOS period each, %0.1f to %0.1f ps",
                    link_os_shortest, link_os_longest));
    check(link_os_high_shortest > 1.5 * vco - 1.0, "no short CLKOS pulse during the delay steps");

    // the same steps of CLKOS2 restore the relation between the two
    for (int k = 1; k <= 12; k++)
      pulse_step(2'b01, 1'b0);
    measure_link(os_now, os2_now);
    check(near(os2_now, 1.5 * vco, 1.0), "CLKOS2 stepped with CLKOS keeps its place");

    // advance steps move back
    link_os_shortest = 1.0e9;
    for (int k = 1; k <= 4; k++)
      pulse_step(2'b00, 1'b1);
    measure_link(os_now, os2_now);
    check(near(os_now, fold(8 * vco / 8.0, 3 * vco), 1.0), "CLKOS back by four advance steps");
    check(near(link_os_shortest, 3 * vco - vco / 8.0, 1.0), "an advance step shortens one CLKOS period");
    check(link_lock === 1'b1, "lock held through the steps");
    steps_done = 1'b1;
  end

  // edge times
  real ref_rise = 0.0, op_rise = 0.0, os_rise = 0.0, os2_rise = 0.0, os3_rise = 0.0;
  real op_period = 0.0, os_period = 0.0, os2_period = 0.0, os3_period = 0.0;
  int  op_edges = 0;

  always @(posedge clk_ref) ref_rise = $realtime;
  always @(posedge clk_op) begin op_period = $realtime - op_rise; op_rise = $realtime; op_edges++; end
  always @(posedge clk_os) begin os_period = $realtime - os_rise; os_rise = $realtime; end
  always @(posedge clk_os2) begin os2_period = $realtime - os2_rise; os2_rise = $realtime; end
  always @(posedge clk_os3) begin os3_period = $realtime - os3_rise; os3_rise = $realtime; end

  function automatic bit near(input real a, input real b, input real tolerance);
    return (a - b) < tolerance && (b - a) < tolerance;
  endfunction

  real vco;
  real grid;
  real lock_time;
  real start_time;
  int  edges;

  initial begin
    vco = ref_period / 6.0;

    // lock time
    wait (lock === 1'b1);
    lock_time = $realtime;
    check(lock_time > 255 * ref_period && lock_time < 260 * ref_period, "lock after 256 reference cycles");

    // periods and phases
    @(posedge clk_ref);
    #1000;
    check(near(op_period, 3 * vco, 1.0), "CLKOP period 245.76 MHz");
    check(near(os_period, 8 * vco, 1.0), "CLKOS period 92.16 MHz");
    check(near(os2_period, 12 * vco, 1.0), "CLKOS2 period 61.44 MHz");
    check(near(os3_period, 6 * vco, 1.0), "CLKOS3 period 122.88 MHz");
    check(near(op_rise, ref_rise, 1.0), "CLKOP aligned to CLKI");
    @(posedge clk_os3);
    #1;
    check(near(os3_rise - ref_rise, 1.5 * vco, 1.0), "CLKOS3 phase 1.5 VCO cycles");

    // common edge of CLKOS and CLKOS2 every 24 VCO cycles
    @(posedge clk_os2);
    #1;
    check(near(os_rise, os2_rise, 1.0) || near(os2_rise - os_rise, 4 * vco, 1.0), "CLKOS and CLKOS2 share the VCO grid");
    grid = (os_rise - ref_rise) / (2.0 * vco);
    check(near(grid, $rtoi(grid + 1000.5) - 1000, 1.0e-3), "CLKOS at zero phase lies on the reference grid");

    // frequency step tracked without losing lock, after the phase steps
    wait (steps_done);
    ref_period = ref_period * (1.0 + 50.0e-6);
    repeat (20) @(posedge clk_ref);
    #1000;
    check(lock === 1'b1, "lock held over a 50 ppm step");
    check(near(op_period, ref_period / 2.0, 0.01), "CLKOP follows a 50 ppm step");
    check(near(op_rise, ref_rise, 1.0), "CLKOP aligned after the step");

    // loss of reference, holdover
    ref_run = 1'b0;
    start_time = $realtime;
    wait (lock === 1'b0);
    check($realtime - start_time < 3.1 * ref_period, "lock drops within 3.1 reference cycles");
    edges = op_edges;
    #(20 * ref_period);
    check(op_edges - edges > 30, "outputs run on in holdover");

    // relock
    ref_run = 1'b1;
    start_time = $realtime;
    wait (lock === 1'b1);
    check($realtime - start_time < 262 * ref_period, "relock within 262 cycles");
    @(posedge clk_ref);
    #1000;
    check(near(op_rise, ref_rise, 1.0), "CLKOP aligned after relock");

    // loss without holdover
    dut.holdover = 1'b0;
    ref_run = 1'b0;
    wait (lock === 1'b0);
    #(4 * ref_period);
    edges = op_edges;
    #(20 * ref_period);
    check(op_edges == edges, "outputs stop without holdover");
    check(clk_op === 1'b0, "stopped output is low");
    ref_run = 1'b1;
    wait (lock === 1'b1);
    #(4 * ref_period);
    check(op_edges > edges, "outputs restart");

    $display("pll: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "pll: failed");
    $finish;
  end

  initial begin
    #100us;
    $fatal(1, "pll: time-out");
  end

endmodule
