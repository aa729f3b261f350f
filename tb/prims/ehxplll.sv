// Behavioural PLL for simulation. The VCO is re-anchored on every phase
// detector edge, so the outputs follow the reference with no loop dynamics
// and no static phase error. CLKFB is assumed to carry the output named by
// FEEDBK_PATH with zero delay. Times are in ps.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // run-time knobs for the testbench
  int  lock_cycles = 256;
  bit  holdover = 1'b1;
  real lock_tolerance = 1.0e-3;

  function automatic int output_div(input int index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  // zero phase is CPHASE = DIV - 1
  function automatic real output_phase(input int index);
    case (index)
      0: return CLKOP_CPHASE - (CLKOP_DIV - 1) + CLKOP_FPHASE / 8.0;
      1: return CLKOS_CPHASE - (CLKOS_DIV - 1) + CLKOS_FPHASE / 8.0;
      2: return CLKOS2_CPHASE - (CLKOS2_DIV - 1) + CLKOS2_FPHASE / 8.0;
      default: return CLKOS3_CPHASE - (CLKOS3_DIV - 1) + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit output_enabled(input int index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // verilator lint_off WIDTHEXPAND
  function automatic int feedback_index();
    if (FEEDBK_PATH == "CLKOP" || FEEDBK_PATH == "INT_OP") return 0;
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") return 1;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") return 2;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") return 3;
    return -1;
  endfunction
  // verilator lint_on WIDTHEXPAND

  localparam int FB = feedback_index();
  localparam int VCO_PER_PFD = CLKFB_DIV * output_div(FB < 0 ? 0 : FB);

  // unsupported settings
  initial begin
    if (FB < 0)
      $fatal(1, "%m: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" ||
        OUTDIVIDER_MUXC != "DIVC" || OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "%m: output divider cascading is not modelled");
    if (CLKOP_TRIM_DELAY != 0 || CLKOS_TRIM_DELAY != 0)
      $fatal(1, "%m: output trim delay is not modelled");
    if (CLKI_DIV < 1 || CLKFB_DIV < 1)
      $fatal(1, "%m: divider below 1");
    for (int i = 0; i < 4; i++)
      if (output_enabled(i) && (output_div(i) < 1 || output_div(i) > 128))
        $fatal(1, "%m: output %0d divider %0d out of range", i, output_div(i));
  end

  // reference monitor
  logic in_reset;
  assign in_reset = (PLLRST_ENA == "ENABLED" && RST === 1'b1) ||
                    (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  int  divide_count = 0;
  int  pfd_edges = 0;
  int  stable_count = 0;
  real pfd_time = 0.0;
  real pfd_period = 0.0;
  bit  running = 1'b0;
  bit  locked = 1'b0;
  bit  range_checked = 1'b0;
  int  generation = 0;
  real anchor_time = 0.0;
  real anchor_count = 0.0;
  real vco_period = 1.0;

  always @(posedge CLKI or posedge in_reset) begin
    if (in_reset) begin
      divide_count = 0;
      pfd_edges = 0;
      stable_count = 0;
      running = 1'b0;
      locked = 1'b0;
    end else if (++divide_count >= CLKI_DIV) begin
      real now, period;
      now = $realtime;
      divide_count = 0;
      period = now - pfd_time;
      pfd_time = now;
      pfd_edges++;

      if (pfd_edges >= 2) begin
        if (pfd_edges >= 3 && (period > pfd_period * (1.0 + lock_tolerance) ||
                               period < pfd_period * (1.0 - lock_tolerance))) begin
          stable_count = 0;
          locked = 1'b0;
        end else if (stable_count < lock_cycles) begin
          stable_count++;
        end
        pfd_period = period;
        vco_period = period / VCO_PER_PFD;

        // restart every divider on the first measured edge
        if (!running || pfd_edges == 2) begin
          anchor_count = 0.0;
          generation++;
          running = 1'b1;
        end else begin
          anchor_count += VCO_PER_PFD;
        end
        anchor_time = now;

        if (stable_count >= lock_cycles && !locked) begin
          locked = 1'b1;
          if (!range_checked) begin
            real vco_mhz;
            range_checked = 1'b1;
            vco_mhz = 1.0e6 / vco_period;
            if (vco_mhz < 400.0 || vco_mhz > 800.0)
              $error("%m: VCO at %0.3f MHz is outside 400 to 800 MHz", vco_mhz);
          end
        end
      end
    end
  end

  // verilator lint_off ZERODLY

  // loss of reference
  always begin
    wait (pfd_edges >= 2 && !in_reset);
    #(0.5 * pfd_period);
    if ($realtime - pfd_time > 2.5 * pfd_period && pfd_edges >= 2) begin
      pfd_edges = 0;
      stable_count = 0;
      locked = 1'b0;
      if (!holdover)
        running = 1'b0;
    end
  end

  // Dynamic phase: each PHASESTEP pulse moves the output that PHASESEL names
  // (0 CLKOS, 1 CLKOS2, 2 CLKOS3, 3 CLKOP) by one eighth of a VCO cycle, later
  // for PHASEDIR low, at the falling edge of the pulse. A step of the
  // feedback output moves every other output the opposite way.
  int  step_offset [4] = '{0, 0, 0, 0};
  int  step_count = 0;
  real select_time = -1.0e9;
  real step_rise = -1.0e9;

  always @(PHASESEL1 or PHASESEL0 or PHASEDIR)
    select_time = $realtime;

  always @(posedge PHASESTEP)
    step_rise = $realtime;

  always @(negedge PHASESTEP)
    if ($realtime > 0.0) begin
      int index;
      if (DPHASE_SOURCE != "ENABLED")
        $error("%m: PHASESTEP pulse with DPHASE_SOURCE disabled");
      if ($realtime - step_rise < 5000.0)
        $error("%m: PHASESTEP high for %0.0f ps, under 5 ns", $realtime - step_rise);
      if (step_rise - select_time < 5000.0)
        $error("%m: PHASESEL or PHASEDIR changed %0.0f ps before PHASESTEP, under 5 ns",
               step_rise - select_time);
      index = {PHASESEL1, PHASESEL0} == 2'b11 ? 0 : int'({PHASESEL1, PHASESEL0}) + 1;
      step_offset[index] += PHASEDIR ? -1 : 1;
      step_count++;
    end

  // the model keeps no register for PHASELOADREG
  always @(posedge PHASELOADREG)
    if ($realtime > 0.0)
      $error("%m: PHASELOADREG is not modelled");

  // output dividers
  for (genvar index = 0; index < 4; index++) begin : divider
    localparam int DIV = output_div(index);
    localparam bit ENABLED = output_enabled(index);
    logic q = 1'b0;
    real offset;
    real position;
    real edge_count;
    real last_count;
    real rise_time;
    real shift;
    real last_shift;
    int  last_generation;

    initial begin
      offset = output_phase(index) - output_phase(FB);
      last_generation = -1;
      last_count = 0.0;
      last_shift = 0.0;
    end

    // a step since the last edge moves the next edge by the step alone
    if (ENABLED) always begin
      int used_generation;
      int used_steps;
      wait (running);
      used_generation = generation;
      used_steps = step_count;
      shift = (step_offset[index] - step_offset[FB]) / 8.0;
      position = anchor_count + ($realtime - anchor_time) / vco_period;
      edge_count = $ceil((position - offset - shift) / DIV + 1.0e-6) * DIV + offset + shift;
      if (used_generation == last_generation)
        edge_count = last_count + DIV + shift - last_shift;
      rise_time = anchor_time + (edge_count - anchor_count) * vco_period;
      if (rise_time > $realtime)
        #(rise_time - $realtime);
      if (running && used_generation == generation && used_steps == step_count) begin
        q = 1'b1;
        last_count = edge_count;
        last_shift = shift;
        last_generation = used_generation;
        #(DIV * vco_period / 2.0);
        q = 1'b0;
      end
    end
  end

  // verilator lint_on ZERODLY

  assign CLKOP = divider[0].q;
  assign CLKOS = divider[1].q;
  assign CLKOS2 = divider[2].q;
  assign CLKOS3 = divider[3].q;
  assign CLKINTFB = FB == 0 ? divider[0].q : FB == 1 ? divider[1].q :
                    FB == 2 ? divider[2].q : divider[3].q;
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;

endmodule
