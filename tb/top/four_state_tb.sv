// Power-up in four-state simulation: the control outputs must be known
// once the domains are out of reset, and stay known through the training,
// the release and traffic.
module four_state_tb
  import bench_pkg::*;
#(
  parameter int VARIANT = 0
);

  logic        link_clk_p;
  logic [4:0]  link_data_p;
  logic        adc_clk_p;
  logic [6:0]  adc_data_p;
  logic        cleaner_clk_p;
  wire  [15:0] dac_data_p;
  wire  [3:0]  dac_clk_p;
  logic        spi_sclk, spi_cs_n, spi_mosi;
  wire         spi_miso;
  wire  [7:0]  pa_enable;

  seginus_top dut (
    .link_clk_p, .link_data_p, .adc_clk_p, .adc_data_p, .cleaner_clk_p,
    .dac_data_p, .dac_clk_p, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .pa_enable
  );

  link_tx tx (.link_clk_p, .link_data_p);
  clock_cleaner cleaner (.reference(link_clk_p), .clock(cleaner_clk_p));
  adc_tx adc (.loop_i(16'sd0), .loop_q(16'sd0), .adc_clk_p, .adc_data_p);
  spi_host host (.spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso);

  // registers
  localparam logic [23:0] ID = 24'h000000;
  localparam logic [23:0] VARIANT_ADDRESS = 24'h000001;
  localparam logic [23:0] STATUS = 24'h000003;
  localparam logic [23:0] LINK_STATUS = 24'h010000;
  localparam logic [23:0] LINK_TRAIN = 24'h010005;
  localparam logic [23:0] DPD_STATUS = 24'h030000;
  localparam logic [23:0] PA_ENABLE_MASK = 24'h030007;
  localparam logic [23:0] RELEASE_FRAME = 24'h030008;

  // The image trains 12 sampling positions of at most 16 + 12 frames each
  // before frame lock, and arms after 16 held markers.
  localparam real LOCK_LIMIT = 12.0 * (16 + 12) * FRAME_TIME + 20.0e6;
  localparam real ARM_LIMIT = 16.0 * FRAME_TIME + 20.0e6;
  localparam real TRAFFIC_LIMIT = 40.0e6;
  localparam int  TRAFFIC_TICKS = 200;
  // 200 us for the power-on, 40 us for the last reads
  localparam real RUN_LIMIT = 200.0e6 + LOCK_LIMIT + ARM_LIMIT + TRAFFIC_LIMIT + 40.0e6;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (%0.3f us)", what, $realtime / 1.0e6);
    end
  endtask

  // unknown outputs, sampled at every dac edge clock edge and every change
  // of an output once the domains are out of reset
  int samples = 0;
  int unknown_pa = 0;
  int unknown_miso = 0;
  int unknown_clock = 0;
  int unknown_data = 0;
  bit watching = 1'b0;

  always @(dut.dac_eclk or pa_enable or spi_miso or dac_clk_p or dac_data_p)
    if (watching) begin
      samples++;
      if ($isunknown(pa_enable)) unknown_pa++;
      if ($isunknown(spi_miso)) unknown_miso++;
      if ($isunknown(dac_clk_p)) unknown_clock++;
      if ($isunknown(dac_data_p)) unknown_data++;
    end

  // released ticks at the dac pins
  int ticks_nonzero [4];
  real first_tick = 0.0;

  for (genvar d = 0; d < 4; d++) begin : dac
    dac_rx #(.INDEX(d)) rx (.data(dac_data_p[4 * d +: 4]), .clock(dac_clk_p[d]));

    initial ticks_nonzero[d] = 0;

    always @(rx.tick_count) begin
      logic [63:0] words;
      words = rx.tick_words[(rx.tick_count - 1) % 4096];
      if (!$isunknown(words) && words != 0) begin
        if (ticks_nonzero[d] == 0 && first_tick == 0.0) first_tick = $realtime;
        ticks_nonzero[d]++;
      end
    end
  end

  function automatic bit traffic_seen(input int ticks);
    for (int d = 0; d < 4; d++)
      if (ticks_nonzero[d] < ticks) return 1'b0;
    return 1'b1;
  endfunction

  logic [31:0] value;
  bit  locked;
  real released_at;
  real start;

  task automatic report();
    check(unknown_pa == 0, $sformatf("pa_enable unknown in %0d of %0d samples", unknown_pa, samples));
    check(unknown_miso == 0, $sformatf("spi_miso unknown in %0d of %0d samples", unknown_miso, samples));
    check(unknown_clock == 0, $sformatf("dac_clk_p unknown in %0d of %0d samples", unknown_clock, samples));
    check(unknown_data == 0, $sformatf("dac_data_p unknown in %0d of %0d samples", unknown_data, samples));
    $display("four_state_tb variant %s: unknown samples pa_enable %0d, spi_miso %0d, dac_clk_p %0d, dac_data_p %0d of %0d",
             VARIANT ? "B" : "A", unknown_pa, unknown_miso, unknown_clock, unknown_data, samples);
    $display("four_state_tb variant %s: non-zero dac ticks %0d %0d %0d %0d", VARIANT ? "B" : "A",
             ticks_nonzero[0], ticks_nonzero[1], ticks_nonzero[2], ticks_nonzero[3]);
    $display("four_state_tb variant %s: %0d passed, %0d failed", VARIANT ? "B" : "A", passed, failed);
    if (failed != 0) $fatal(1, "four_state_tb: failed");
    $finish;
  endtask

  task automatic bring_up();
    // identity and enables
    host.read(ID, value);
    check(value === 32'h5345_4731, $sformatf("ID reads %h", value));
    host.read(VARIANT_ADDRESS, value);
    check(value === 32'(VARIANT), $sformatf("VARIANT reads %h, expected %0d", value, VARIANT));
    host.write(PA_ENABLE_MASK, 32'hFF);
    host.read(PA_ENABLE_MASK, value);
    check(value === 32'hFF, $sformatf("PA_ENABLE_MASK reads %h", value));

    // frame lock after the training
    do host.read(LINK_STATUS, value);
    while (value[0] !== 1'b1 && $realtime - released_at < LOCK_LIMIT);
    check(value[0] === 1'b1, $sformatf("LINK_STATUS %h, no frame lock %0.1f us after the resets",
                                      value, ($realtime - released_at) / 1.0e6));
    locked = value[0] === 1'b1;
    host.read(LINK_TRAIN, value);
    check(value[31] === 1'b1, $sformatf("LINK_TRAIN %h, training not in use", value));
    if (!locked || value[31] !== 1'b1) return;
    $display("frame lock seen at %0.3f us, LINK_TRAIN %h", $realtime / 1.0e6, value);
    $fflush();

    // release armed
    start = $realtime;
    do host.read(DPD_STATUS, value);
    while (value[0] !== 1'b1 && $realtime - start < ARM_LIMIT);
    check(value[0] === 1'b1, $sformatf("DPD_STATUS %h, release not armed %0.1f us after frame lock",
                                      value, ($realtime - start) / 1.0e6));
    if (value[0] !== 1'b1) return;
    $display("release armed seen at %0.3f us", $realtime / 1.0e6);
    $fflush();

    // traffic at the pins
    start = $realtime;
    while (!traffic_seen(TRAFFIC_TICKS) && $realtime - start < TRAFFIC_LIMIT) #(1us);
    check(traffic_seen(TRAFFIC_TICKS), $sformatf("fewer than %0d non-zero ticks on a dac within %0.1f us",
                                                 TRAFFIC_TICKS, TRAFFIC_LIMIT / 1.0e6));
    $display("first non-zero dac tick at %0.3f us", first_tick / 1.0e6);
    check(pa_enable === 8'hFF, $sformatf("pa_enable %b with traffic", pa_enable));
    host.read(DPD_STATUS, value);
    check(value[0] === 1'b1 && value[4] === 1'b1, $sformatf("DPD_STATUS %h, armed with enables up", value));
    host.read(LINK_STATUS, value);
    check(value[0] === 1'b1, $sformatf("LINK_STATUS %h with traffic", value));
    host.read(STATUS, value);
    check(value[3:0] === 4'h0, $sformatf("STATUS %h with traffic", value));
    host.read(RELEASE_FRAME, value);
    $display("release frame %0d, pa_enable %b at %0.3f us", value[7:0], pa_enable, $realtime / 1.0e6);
  endtask

  initial begin
    wait (dut.dpd_rst === 1'b0 && dut.host_rst === 1'b0 && dut.loop_rst === 1'b0 && dut.link_rst === 1'b0 &&
          dut.adc_rst === 1'b0);
    released_at = $realtime;
    $display("domains out of reset at %0.3f us", released_at / 1.0e6);
    $fflush();
    @(posedge dut.dpd_clk);
    @(posedge dut.dpd_clk);
    watching = 1'b1;
    check(!$isunknown(pa_enable) && pa_enable == 0, $sformatf("pa_enable %b after reset", pa_enable));
    check(!$isunknown(spi_miso) && spi_miso == 0, $sformatf("spi_miso %b after reset", spi_miso));
    check(!$isunknown(dac_clk_p), $sformatf("dac_clk_p %b after reset", dac_clk_p));
    check(!$isunknown(dac_data_p), $sformatf("dac_data_p %h after reset", dac_data_p));
    bring_up();
    report();
  end

  initial begin
    #(RUN_LIMIT);
    check(1'b0, $sformatf("time-out after %0.1f us", RUN_LIMIT / 1.0e6));
    report();
  end

endmodule
