`timescale 1ps/1fs

module release_tb #(
  parameter int VARIANT = 0
);
  import seginus_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // clocks
  // dpd_clk is dac_eclk / 2 and marker_clk toggles on the falling dac_eclk
  // edges, so it rises a quarter of a dpd cycle after dpd_clk.
  localparam real DPD_PERIOD = 1.0e6 / 122.88;
  localparam real LOOP_PERIOD = DPD_PERIOD * 4.0 / 3.0;
  localparam real HOST_PERIOD = DPD_PERIOD * 2.0;
  localparam real FRAME_PERIOD = DPD_PERIOD * 80.0;

  logic dac_eclk = 1'b0;
  logic dpd_clk = 1'b0;
  logic marker_clk = 1'b0;
  logic loop_clk = 1'b0;
  logic host_clk = 1'b0;

  initial begin
    real edge_time = 0.0;
    forever begin
      edge_time += DPD_PERIOD / 4.0;
      #(edge_time - $realtime);
      dac_eclk = ~dac_eclk;
    end
  end

  always @(posedge dac_eclk) dpd_clk <= ~dpd_clk;
  always @(negedge dac_eclk) marker_clk <= ~marker_clk;

  initial begin
    real edge_time = 1234.5;
    #(edge_time);
    forever begin
      loop_clk = ~loop_clk;
      edge_time += LOOP_PERIOD / 2.0;
      #(edge_time - $realtime);
    end
  end

  initial
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;

  // resets
  logic dpd_rst = 1'b1;
  logic loop_rst = 1'b1;
  logic host_rst = 1'b1;

  // link markers
  // Frame f starts at LINK_START + f * FRAME_PERIOD + link_shift. The shift
  // sets the marker phase against dpd_clk.
  localparam real LINK_START = DPD_PERIOD * 12.25;

  real  link_shift = 0.0;
  bit   link_running = 1'b1;
  logic marker_toggle = 1'b0;
  logic [7:0] marker_frame = '0;
  logic link_locked = 1'b0;

  function automatic real frame_time(input int frame);
    return LINK_START + frame * FRAME_PERIOD;
  endfunction

  initial begin
    int frame = 0;
    forever begin
      #(frame_time(frame) + link_shift - $realtime);
      if (link_running) begin
        marker_toggle = ~marker_toggle;
        marker_frame = 8'(frame);
      end
      frame++;
    end
  end

  // loop side
  // Tick k is written upstream after the marker of its frame. The window is
  // the marker to reader figure of the link chapter plus the interpolator and
  // both passes in loop cycles.
  real upstream_early;
  real upstream_late;
  real upstream;
  real upstream_next;

  // +bad_expected takes the core latency of the other variant, so the bench
  // must fail
  initial begin
    bit bad;
    int core_cycles;
    bad = $test$plusargs("bad_expected") != 0;
    core_cycles = ((VARIANT == 0) ^ bad) ? 318 : 219;
    upstream_early = 1134.0e3 + core_cycles * LOOP_PERIOD;
    upstream_late = 1263.0e3 + core_cycles * LOOP_PERIOD;
    upstream = (upstream_early + upstream_late) / 2.0;
    upstream_next = upstream;
  end

  tick_t loop_tick;
  logic  loop_strobe = 1'b0;
  bit    loop_running = 1'b1;
  int    loop_phase = 0;

  function automatic tick_t make_tick(input int index);
    tick_t tick;
    tick = '0;
    tick.frame = 8'(index / 20);
    tick.frame_start = index % 20 == 0;
    for (int s = 0; s < STREAMS; s++) begin
      tick.i[s] = 16'((index % 8192) + 256 * s);
      tick.q[s] = 16'(-(index % 4096) - s);
    end
    return tick;
  endfunction

  always @(posedge loop_clk) begin
    loop_strobe <= 1'b0;
    if (!loop_rst) begin
      loop_phase <= (loop_phase == 2) ? 0 : loop_phase + 1;
      if (loop_phase == 0) begin
        // the tick due now, so the stream keeps its place across pauses
        int due;
        due = int'($floor(($realtime - LINK_START - upstream) / (DPD_PERIOD * 4.0)));
        if (due >= 0) begin
          loop_tick <= make_tick(due);
          loop_strobe <= loop_running;
        end
      end
    end
  end

  // register port
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ready;
  logic [31:0] cfg_rdata;

  // the bench drives and samples on the falling dpd_clk edge
  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    @(negedge dpd_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = value;
    @(negedge dpd_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    while (!cfg_ready)
      @(negedge dpd_clk);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    @(negedge dpd_clk);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = address;
    @(negedge dpd_clk);
    cfg_valid = 1'b0;
    while (!cfg_ready)
      @(negedge dpd_clk);
    value = cfg_rdata;
  endtask

  // device
  logic        seq_mute_req = 1'b0;
  logic        seq_muted;
  tick_t       pd_in_tick;
  logic        pd_in_strobe;
  logic        pd_in_released;
  tick_t       pd_out_tick;
  logic        pd_out_strobe;
  logic        pd_out_released;
  logic [7:0]  pd_out_bank;
  logic [7:0]  pa_enable;
  logic [15:0] dac_data;
  logic [3:0]  dac_clock;

  dpd_path #(.VARIANT(VARIANT)) dut (
    .loop_clk,
    .loop_rst,
    .loop_tick,
    .loop_strobe,
    .dpd_clk,
    .dpd_rst,
    .marker_clk,
    .dac_eclk,
    .marker_toggle,
    .marker_frame,
    .link_locked,
    .host_clk,
    .host_rst,
    .dpd_we        (1'b0),
    .dpd_addr      (14'd0),
    .dpd_wdata     (34'd0),
    .seq_mute_req,
    .seq_muted,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ready,
    .cfg_rdata,
    .pd_in_tick,
    .pd_in_strobe,
    .pd_in_released,
    .pd_out_tick,
    .pd_out_strobe,
    .pd_out_released,
    .pd_out_bank,
    .pa_enable,
    .dac_data,
    .dac_clock
  );

  // release watch
  real release_time = -1.0;
  int  release_tick = -1;
  bit  was_released = 1'b0;

  function automatic int absolute_frame(input logic [7:0] low, input real at);
    int frame;
    frame = int'($floor((at - LINK_START) / FRAME_PERIOD));
    while (frame % 256 != int'(low))
      frame--;
    return frame;
  endfunction

  // release_time is the rising edge that starts the first released cycle
  always @(negedge dpd_clk)
    if (pd_in_strobe) begin
      if (pd_in_released && !was_released) begin
        release_time = $realtime - DPD_PERIOD / 2.0;
        release_tick = 20 * absolute_frame(pd_in_tick.frame, $realtime);
      end
      was_released = pd_in_released;
    end

  // DAC 0 pins
  real  word_time = 0.0;
  int   watch_tick = -1;
  real  watch_time = -1.0;
  int   last_word0 = 0;
  int   word_index = -1;
  logic clock_level_last = 1'b0;

  // Each pair carries four bits of a word per dpd cycle, one per dac_eclk
  // edge, and the rising clock pair marks word 0.
  int edge_count = 0;
  logic [3:0] nibble [5];
  logic [2:0] nibble_index = '0;

  // frame clock shape
  // Every rising edge starts a high phase of exactly eight bits, at least 16
  // bits after the one before. A longer spacing is a restart.
  real  restart_edges [$];
  real  last_active = 0.0;
  bit   clock_watch = 1'b0;
  int   clock_broken = 0;
  int   bits_since_rise = 1000;
  int   high_run = 0;

  always @(posedge dac_eclk or negedge dac_eclk) begin
    if (dac_data != '0 || dac_clock != '0)
      last_active = $realtime;
    if (clock_watch && dac_clock != '0 && dac_clock != '1)
      clock_broken++;
    if (dac_clock[0] && !clock_level_last) begin
      if (bits_since_rise != 16)
        restart_edges.push_back($realtime);
      if (clock_watch && bits_since_rise < 16)
        clock_broken++;
      bits_since_rise = 0;
      high_run = 0;
    end
    if (!dac_clock[0] && clock_level_last && clock_watch && high_run != 8)
      clock_broken++;
    if (dac_clock[0])
      high_run++;
    if (bits_since_rise < 1000)
      bits_since_rise++;
  end

  function automatic bit restart_at(input real at);
    foreach (restart_edges[k])
      if (restart_edges[k] - at < 100.0 && at - restart_edges[k] < 100.0)
        return 1'b1;
    return 1'b0;
  endfunction

  always @(posedge dac_eclk or negedge dac_eclk) begin
    nibble[0] = {dac_data[0], nibble[0][3:1]};
    nibble[1] = {dac_data[1], nibble[1][3:1]};
    nibble[2] = {dac_data[2], nibble[2][3:1]};
    nibble[3] = {dac_data[3], nibble[3][3:1]};
    nibble[4] = {dac_clock[0], nibble[4][3:1]};
    if (dac_clock[0] && !clock_level_last) begin
      word_index = 0;
      word_time = $realtime;
      edge_count = 0;
    end
    clock_level_last = dac_clock[0];
    if (word_index >= 0) begin
      edge_count++;
      if (edge_count == 4) begin
        logic [15:0] word;
        edge_count = 0;
        word = {nibble[3], nibble[2], nibble[1], nibble[0]};
        if (word_index == 0)
          last_word0 = int'(word);
        word_index++;
        if (word_index == 4 && last_word0 == watch_tick && watch_time < 0.0)
          watch_time = word_time;
      end
    end
  end

  // scenario helpers
  task automatic wait_release(input int limit_us, output bit ok);
    real start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < limit_us * 1.0e6) begin
      @(negedge dpd_clk);
      if (release_time > start) begin
        ok = 1'b1;
        return;
      end
    end
  endtask

  function automatic bit same(input real a, input real b);
    return (a - b < 10.0) && (b - a < 10.0);
  endfunction

  // latency of the release from the start of the frame it carries
  function automatic real release_latency();
    return release_time - frame_time(release_tick / 20);
  endfunction

  task automatic lock_once(input real shift, input logic [1:0] nominal, output real latency,
                           output logic [31:0] status);
    bit ok;
    logic [31:0] value;
    link_shift = shift;
    @(negedge dpd_clk);
    dpd_rst = 1'b1;
    upstream = upstream_next;
    repeat (8) @(negedge dpd_clk);
    dpd_rst = 1'b0;
    repeat (4) @(negedge dpd_clk);
    register_write(16'h0006, 32'(nominal));
    register_write(16'h0002, 32'd4);
    register_write(16'h0007, 32'hFF);
    wait_release(40, ok);
    check(ok, $sformatf("release at shift %0.0f ps", shift));
    latency = ok ? release_latency() : -1.0;
    register_read(16'h0000, status);
    register_read(16'h0008, value);
    $display("lock at %0.1f us: status %h, RELEASE_FRAME %0d, frame %0d, latency %0.2f cycles", $realtime / 1.0e6,
             status, value, release_tick / 20, latency / DPD_PERIOD);
    check(value[7:0] == 8'(release_tick / 20), "RELEASE_FRAME names the released frame");
    check(release_tick % 20 == 0, "release starts on a frame start");
  endtask

  // FIFO fill at the release, head included, with the reset delay of the
  // variant at one end of the upstream window
  localparam int FILL_LOW = 13;
  localparam int FILL_HIGH = 17;

  task automatic fill_at(input real at, input string what);
    real unused_latency;
    logic [31:0] status;
    logic [31:0] value;
    upstream_next = at;
    lock_once(0.1 * DPD_PERIOD, 2'd0, unused_latency, status);
    register_read(16'h0009, value);
    $display("%s upstream %0.3f us: RELEASE_FILL %0d", what, at / 1.0e6, value);
    check(value >= FILL_LOW && value <= FILL_HIGH, $sformatf("RELEASE_FILL %0d with the %s upstream latency", value, what));
    #(5.0e6);
    register_read(16'h0000, status);
    check(status[0] && !status[1], $sformatf("still running 5 us after the release, %s upstream", what));
    register_read(16'h0003, value);
    check(value == 32'd0, $sformatf("no slip, %s upstream", what));
    register_read(16'h0004, value);
    check(value == 32'd0, $sformatf("no loss, %s upstream", what));
  endtask

  // the reset delay of the other variant must fail here: the FIFO overflows
  // in variant B and the frame start comes too late in variant A
  task automatic other_delay();
    bit ok;
    logic [31:0] value;
    @(negedge dpd_clk);
    dpd_rst = 1'b1;
    repeat (8) @(negedge dpd_clk);
    dpd_rst = 1'b0;
    repeat (4) @(negedge dpd_clk);
    register_read(16'h0001, value);
    check(value == (VARIANT == 0 ? 32'd636 : 32'd504), $sformatf("reset RELEASE_DELAY %0d", value));
    register_write(16'h0001, VARIANT == 0 ? 32'd504 : 32'd636);
    register_write(16'h0002, 32'd4);
    wait_release(20, ok);
    check(!ok, "no release with the other variant's delay");
    register_read(16'h0004, value);
    check(value != 32'd0, "the other variant's delay counts losses");
  endtask

  logic [31:0] status;
  logic [31:0] value;
  real latency_nominal;
  real latency;
  real pin_delay;
  real pin_delay_first;

  initial begin
    repeat (20) @(negedge dpd_clk);
    host_rst = 1'b0;
    loop_rst = 1'b0;
    link_locked = 1'b1;

    fill_at(upstream_early, "early");
    fill_at(upstream_late, "late");
    other_delay();
    upstream_next = (upstream_early + upstream_late) / 2.0;

    // several marker phases within one quarter of the nominal phase 0
    lock_once(0.1 * DPD_PERIOD, 2'd0, latency_nominal, status);
    check(status[0] && !status[3], "armed without guard flag at +0.1 cycle");
    $display("release latency %0.1f ns, %0.2f dpd cycles", latency_nominal / 1000.0,
             latency_nominal / DPD_PERIOD);

    // pins follow the release by a fixed delay
    watch_tick = (release_tick + 60) % 8192;
    watch_time = -1.0;
    #(3.0e6);
    pin_delay_first = watch_time - (release_time + 60 * 4 * DPD_PERIOD);
    check(watch_time > 0.0, "released tick seen at the DAC 0 pins");
    $display("release to DAC 0 frame clock edge %0.2f ns, %0.2f dpd cycles", pin_delay_first / 1000.0,
             pin_delay_first / DPD_PERIOD);
    check(pa_enable == 8'hFF, "enables up while running");
    register_read(16'h0000, status);
    check(status[4] && !status[1], "enables up and not muted");

    foreach (shift_case[k]) begin
      lock_once(shift_case[k] * DPD_PERIOD, 2'd0, latency, status);
      check(same(latency, latency_nominal), $sformatf("same release cycle at %0.2f cycle", shift_case[k]));
      check(!status[3], $sformatf("no guard flag at %0.2f cycle", shift_case[k]));
      watch_tick = (release_tick + 60) % 8192;
      watch_time = -1.0;
      #(3.0e6);
      pin_delay = watch_time - (release_time + 60 * 4 * DPD_PERIOD);
      check(same(pin_delay, pin_delay_first), "same pin delay after the lock");
      check(restart_at(release_time + pin_delay_first), "frame clock restarts at the release");
    end

    // inside the guard band: same cycle on the early side, next cycle beyond
    lock_once(0.37 * DPD_PERIOD, 2'd0, latency, status);
    check(status[3], "guard flag at +0.37 cycle");
    check(same(latency, latency_nominal), "+0.37 cycle resolves to the nominal cycle");
    lock_once(0.62 * DPD_PERIOD, 2'd0, latency, status);
    check(status[3], "guard flag at +0.62 cycle");
    check(same(latency, latency_nominal + DPD_PERIOD), "+0.62 cycle resolves to the next cycle");

    // the nominal phase moves the decision point
    lock_once(0.62 * DPD_PERIOD, 2'd3, latency, status);
    check(!status[3], "no guard flag at +0.62 cycle with nominal phase 3");
    register_read(16'h0005, value);
    check(value == 32'd3, "MARKER_PHASE reads quarter 3");

    // slip: markers move by one dpd cycle while running
    lock_once(0.1 * DPD_PERIOD, 2'd0, latency, status);
    #(5.0e6);
    link_shift = 1.1 * DPD_PERIOD;
    begin
      bit ok;
      real slip_start;
      slip_start = $realtime;
      fork
        begin
          wait (pa_enable == 8'h00);
          check($realtime - slip_start < 3.0e6, "enables drop within 3 us of the slip");
        end
        begin
          #(3.0e6);
        end
      join_any
      disable fork;
      register_read(16'h0003, value);
      check(value == 32'd1, "SLIP_COUNT counts the slip");
      wait_release(40, ok);
      check(ok, "re-armed after the slip");
      check(same(release_latency(), latency_nominal + DPD_PERIOD), "re-armed one cycle later");
    end

    // loss: the link stops for 5 us
    #(3.0e6);
    begin
      bit ok;
      real loss_start;
      register_read(16'h0004, value);
      check(value == 32'd0, "LOSS_COUNT clear before the loss");
      link_running = 1'b0;
      loss_start = $realtime;
      wait (pa_enable == 8'h00);
      check($realtime - loss_start < 10.0e6, "enables drop within 10 us of the loss");
      $display("enables dropped %0.2f us after the last marker", ($realtime - loss_start) / 1.0e6);
      register_read(16'h0000, status);
      check(status[1] && !status[0], "muted and disarmed during the loss");
      #(5.0e6);
      link_running = 1'b1;
      wait_release(40, ok);
      check(ok, "re-armed after the loss");
      check(same(release_latency(), latency_nominal + DPD_PERIOD), "same latency after the loss");
      #(1.0e6);
      check(restart_at(release_time + pin_delay_first), "frame clock restarts at the release after the loss");
      register_read(16'h0004, value);
      check(value == 32'd1, "LOSS_COUNT counts the loss");
    end

    // loop stops: underflow counts as a loss
    #(3.0e6);
    begin
      bit ok;
      loop_running = 1'b0;
      wait (pa_enable == 8'h00);
      register_read(16'h0004, value);
      check(value == 32'd2, "underflow counted as a loss");
      loop_running = 1'b1;
      wait_release(40, ok);
      check(ok, "re-armed after the underflow");
    end

    // sequenced reset handshake
    // The reset follows seq_muted at once, so any wire frame still in the
    // formatters would be cut.
    #(3.0e6);
    clock_watch = 1'b1;
    seq_mute_req = 1'b1;
    wait (seq_muted);
    begin
      real muted_at;
      muted_at = $realtime;
      repeat (3) @(posedge dpd_clk);
      check(last_active < muted_at, "pins quiet when seq_muted rises");
    end
    dpd_rst = 1'b1;
    check(pa_enable == 8'h00, "enables down when seq_muted rises");
    #1000;
    check(pa_enable == 8'h00 && seq_muted, "enables held low in reset");
    repeat (8) @(negedge dpd_clk);
    dpd_rst = 1'b0;
    register_read(16'h0000, status);
    check(status[1] && !status[4], "muted, enables down");
    register_write(16'h0002, 32'd4);
    register_write(16'h0007, 32'hFF);
    #(20.0e6);
    register_read(16'h0000, status);
    check(!status[0], "no arming while the request is held");
    seq_mute_req = 1'b0;
    begin
      bit ok;
      wait_release(40, ok);
      check(ok, "re-armed after the sequenced reset");
    end
    #(1.0e6);
    check(restart_at(release_time + pin_delay_first), "frame clock restarts at the release after the reset");
    clock_watch = 1'b0;
    check(clock_broken == 0, $sformatf("%0d broken frame clock patterns around the sequenced reset", clock_broken));

    $display("release_%s: %0d passed, %0d failed", VARIANT == 0 ? "a" : "b", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "release_tb failed");
    $finish;
  end

  real shift_case [4] = '{-0.2, -0.05, 0.2, 0.24};

  initial begin
    #(2.0e9);
    $fatal(1, "release_tb timed out");
  end

endmodule
