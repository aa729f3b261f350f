module clocks #(
  parameter int POWER_ON_CYCLES = 4096,
  parameter int LINK_SAMPLE_PHASE = 0
) (
  input  logic       link_clk_p,
  input  logic       cleaner_clk_p,
  input  logic       adc_clk_p,

  input  logic [3:0] reset_request,

  // left pll phase port, link_clk registers
  input  logic       link_phase_step,
  input  logic       link_phase_select,

  output logic       link_eclk,
  output logic       link_clk,
  output logic       dac_eclk,
  output logic       dpd_clk,
  output logic       marker_clk,
  output logic       loop_clk,
  output logic       host_clk,
  output logic       adc_clk,

  output logic       link_rst,
  output logic       loop_rst,
  output logic       dpd_rst,
  output logic       adc_rst,
  output logic       host_rst,

  output logic       power_on,
  output logic       loop_por,
  output logic       dpd_por,
  output logic [2:0] clock_status,
  output logic [3:0] domain_in_reset
);

  // phases in eighths of a 737.28 MHz VCO cycle, with CLKOP at two whole
  // cycles as the common origin
  localparam int ORIGIN = 16;
  localparam int LINK_EDGE = ORIGIN + LINK_SAMPLE_PHASE;
  localparam int LINK_RELEASE = LINK_EDGE + 12;
  localparam int MARKER = ORIGIN + 12;

  // left pll, link edge clock and link_clk
  logic left_feedback;
  logic left_edge;
  logic left_release_pll;
  logic left_release_clk;
  logic left_lock;

  // unused pll outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "122.88", FREQUENCY_PIN_CLKOP = "245.76",
     FREQUENCY_PIN_CLKOS = "245.76", FREQUENCY_PIN_CLKOS2 = "122.88" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(2),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(ORIGIN / 8),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(3),
    .CLKOS_CPHASE(LINK_EDGE / 8),
    .CLKOS_FPHASE(LINK_EDGE % 8),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(LINK_RELEASE / 8),
    .CLKOS2_FPHASE(LINK_RELEASE % 8),
    .DPHASE_SOURCE("ENABLED")
  ) left_pll (
    .CLKI(link_clk_p),
    .CLKFB(left_feedback),
    .PHASESEL1(1'b0),
    .PHASESEL0(link_phase_select),
    .PHASEDIR(1'b0),
    .PHASESTEP(link_phase_step),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(left_feedback),
    .CLKOS(left_edge),
    .CLKOS2(left_release_pll),
    .CLKOS3(),
    .LOCK(left_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic left_hold, left_hold_reset;

  // the release clock goes out on a primary clock net, so that its flops can
  // sit beside the divider without a fabric clock route
  DCCA left_release_buffer (.CLKI(left_release_pll), .CE(1'b1), .CLKO(left_release_clk));

  divider_release left_release (
    .clk(left_release_clk),
    .lock(left_lock),
    .hold(left_hold),
    .hold_reset(left_hold_reset)
  );

  ECLKSYNCB left_sync (
    .ECLKI(left_edge),
    .STOP(1'b0),
    .ECLKO(link_eclk)
  );

  CLKDIVF #(.DIV("2.0")) left_divider (
    .CLKI(link_eclk),
    .RST(left_hold),
    .ALIGNWD(1'b0),
    .CDIVX(link_clk)
  );

  // right pll, dac edge clock, dpd_clk, loop_clk, host_clk, marker_clk
  logic right_edge;
  logic right_lock;

  /* verilator lint_off PINCONNECTEMPTY */
  (* FREQUENCY_PIN_CLKI = "122.88", FREQUENCY_PIN_CLKOP = "245.76",
     FREQUENCY_PIN_CLKOS = "92.16", FREQUENCY_PIN_CLKOS2 = "61.44",
     FREQUENCY_PIN_CLKOS3 = "122.88" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(2),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(ORIGIN / 8),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(8),
    .CLKOS_CPHASE(ORIGIN / 8),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(12),
    .CLKOS2_CPHASE(ORIGIN / 8),
    .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOS3_DIV(6),
    .CLKOS3_CPHASE(MARKER / 8),
    .CLKOS3_FPHASE(MARKER % 8)
  ) right_pll (
    .CLKI(cleaner_clk_p),
    .CLKFB(right_edge),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(right_edge),
    .CLKOS(loop_clk),
    .CLKOS2(host_clk),
    .CLKOS3(marker_clk),
    .LOCK(right_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic right_hold, right_hold_reset;

  divider_release right_release (
    .clk(marker_clk),
    .lock(right_lock),
    .hold(right_hold),
    .hold_reset(right_hold_reset)
  );

  ECLKSYNCB right_sync (
    .ECLKI(right_edge),
    .STOP(1'b0),
    .ECLKO(dac_eclk)
  );

  CLKDIVF #(.DIV("2.0")) right_divider (
    .CLKI(dac_eclk),
    .RST(right_hold),
    .ALIGNWD(1'b0),
    .CDIVX(dpd_clk)
  );

  assign adc_clk = adc_clk_p;

  // power-on, counted in host_clk once the right pll has locked
  logic [1:0] host_lock;
  logic [$clog2(POWER_ON_CYCLES)-1:0] power_on_count;
  logic power_on_state;

  initial begin
    host_lock = '0;
    power_on_count = '0;
    power_on_state = 1'b1;
  end

  always_ff @(posedge host_clk or negedge right_lock)
    if (!right_lock)
      host_lock <= '0;
    else
      host_lock <= {host_lock[0], 1'b1};

  always_ff @(posedge host_clk) begin
    if (power_on_count != '1 && host_lock[1])
      power_on_count <= power_on_count + 1'b1;
    power_on_state <= power_on_count != '1;
  end

  assign power_on = power_on_state;

  // adc clock activity
  logic adc_active;

  clock_activity adc_monitor (
    .watched_clk(adc_clk),
    .clk(host_clk),
    .rst(host_rst),
    .active(adc_active)
  );

  // domain resets
  domain_reset #(.GLOBAL(1)) host_reset (
    .clk(host_clk),
    .hold(power_on_state),
    .rst(host_rst)
  );

  domain_reset #(.GLOBAL(1)) link_reset (
    .clk(link_clk),
    .hold(power_on_state || !left_lock || left_hold_reset || reset_request[0]),
    .rst(link_rst)
  );

  domain_reset #(.GLOBAL(1)) loop_reset (
    .clk(loop_clk),
    .hold(power_on_state || !right_lock || reset_request[1]),
    .rst(loop_rst)
  );

  domain_reset #(.GLOBAL(1)) dpd_reset (
    .clk(dpd_clk),
    .hold(power_on_state || !right_lock || right_hold_reset || reset_request[2]),
    .rst(dpd_rst)
  );

  domain_reset #(.GLOBAL(1)) adc_reset (
    .clk(adc_clk),
    .hold(power_on_state || !adc_active || reset_request[3]),
    .rst(adc_rst)
  );

  // power-on in the core domains
  domain_reset loop_power_on (
    .clk(loop_clk),
    .hold(power_on_state),
    .rst(loop_por)
  );

  domain_reset dpd_power_on (
    .clk(dpd_clk),
    .hold(power_on_state),
    .rst(dpd_por)
  );

  // status for the host
  logic [1:0] host_left_lock;
  logic [3:0] reset_meta;
  logic [3:0] reset_sync;

  initial host_left_lock = '0;

  always_ff @(posedge host_clk or negedge left_lock)
    if (!left_lock)
      host_left_lock <= '0;
    else
      host_left_lock <= {host_left_lock[0], 1'b1};

  always_ff @(posedge host_clk) begin
    reset_meta <= {adc_rst, dpd_rst, loop_rst, link_rst};
    reset_sync <= reset_meta;
  end

  assign clock_status = {adc_active, host_lock[1], host_left_lock[1]};
  assign domain_in_reset = reset_sync;

endmodule
