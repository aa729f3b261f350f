// The output follows the reference grid plus an offset. The offset moves
// toward its target at no more than slew_ppm (0 moves it at once), so a
// frequency step is an offset change at a limited rate. Without reference
// edges the output holds the last period scaled by holdover_ppm, and the
// phase it gained is pulled back at slew_ppm when the reference returns.
module clock_cleaner (
  input  logic reference,
  output logic clock
);

  real target_offset = 0.0;
  real slew_ppm = 0.0;
  real holdover_ppm = 0.0;
  real wander_amplitude = 0.0;
  real wander_period = 1.0e6;
  real nominal_period = 1.0e6 / 122.88;

  real reference_rise = -1.0e30;
  real reference_period;
  real offset = 0.0;
  real last_rise = 0.0;
  bit  present = 1'b0;
  bit  was_present = 1'b0;
  int  reference_edges = 0;

  initial begin
    clock = 1'b0;
    reference_period = nominal_period;
  end

  always @(posedge reference) begin
    if (reference_edges > 0 && $realtime - reference_rise < 1.5 * nominal_period)
      reference_period = $realtime - reference_rise;
    reference_rise = $realtime;
    reference_edges++;
  end

  function automatic real wrap(input real value, input real period);
    while (value > period / 2.0) value -= period;
    while (value <= -period / 2.0) value += period;
    return value;
  endfunction

  initial begin
    real next, goal, step, grid;
    forever begin
      present = reference_edges >= 2 && $realtime - reference_rise < 1.5 * reference_period;

      if (present) begin
        if (!was_present)
          offset = wrap(last_rise + reference_period - reference_rise, reference_period);
        goal = target_offset;
        if (wander_amplitude != 0.0)
          goal += wander_amplitude * $sin(2.0 * 3.14159265358979 * $realtime / wander_period);
        step = slew_ppm * 1.0e-6 * reference_period;
        if (slew_ppm <= 0.0 || (goal - offset < step && offset - goal < step)) offset = goal;
        else if (goal > offset) offset += step;
        else offset -= step;
        grid = reference_rise + offset;
        next = grid + $ceil((last_rise + 0.5 * reference_period - grid) / reference_period) * reference_period;
      end else begin
        next = last_rise + reference_period * (1.0 + holdover_ppm * 1.0e-6);
      end
      was_present = present;

      if (next > $realtime) #(next - $realtime);
      clock = 1'b1;
      last_rise = $realtime;
      #(reference_period / 2.0);
      clock = 1'b0;
    end
  end

endmodule
