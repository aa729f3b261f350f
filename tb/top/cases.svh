// cases of the top-level testbench, selected by +case=name

localparam int TRIM = 1;
localparam int PASS1 = 2;
localparam int PASS2 = 4;
localparam int FULL = TRIM | PASS1 | PASS2;

task automatic expect_counts(input int slips, input int losses, input string what);
  logic [31:0] value;
  read(SLIP_COUNT, value);
  check(value[15:0] == slips, $sformatf("%s: SLIP_COUNT %0d, expected %0d", what, value[15:0], slips));
  read(LOSS_COUNT, value);
  check(value[15:0] == losses, $sformatf("%s: LOSS_COUNT %0d, expected %0d", what, value[15:0], losses));
endtask

task automatic expect_release_frame();
  logic [31:0] value;
  read(RELEASE_FRAME, value);
  check(release_count > 0 && value[7:0] == releases[release_count - 1].frame[7:0],
        $sformatf("RELEASE_FRAME %0d names the observed release", value[7:0]));
endtask

// first frame not yet planned that starts at least a margin from now
function automatic int frame_after(input real margin);
  int frame;
  real start;
  frame = recorded + 1;
  start = frame_wire[recorded % HISTORY] + FRAME_TIME;
  while (start < $realtime + margin) begin
    frame++;
    start += FRAME_TIME;
  end
  return frame;
endfunction

// wire time of a frame that is not planned yet
function automatic real wire_after(input int frame);
  return frame_wire[recorded % HISTORY] + (frame - recorded) * FRAME_TIME;
endfunction

// peaks the design found against the model, for pass p
task automatic expect_peaks(input int pass);
  logic [31:0] value;
  longint found;
  found = 0;
  for (int antenna = 0; antenna < (VARIANT ? 4 : 8); antenna++)
    found += seginus_model_count(model, pass, antenna, 0);
  read(CFR_BASE + 24'h100 * (pass - 1) + 5, value);
  $display("pass %0d: %0d peaks in the design, %0d in the model so far", pass, value, found);
  check(value > 0, $sformatf("pass %0d found peaks", pass));
endtask

task automatic case_normal();
  logic [31:0] value;
  bring_up(FULL);
  traffic(200us);
  expect_peaks(1);
  expect_peaks(2);
  expect_counts(0, 0, "normal");
  expect_release_frame();
  read(CRC_ERRORS, value);
  check(value == 0, "no CRC errors");
  read(DPD_STATUS, value);
  check(value[0] && value[4], $sformatf("DPD_STATUS %h armed with enables up", value));
  check(pa_enable == 8'hFF, "all enables up");
  check(release_count == 1 && enable_falls == 0, "one release, enables never fell");
  check_host_registers();
endtask

task automatic case_crc();
  logic [31:0] value;
  int first;
  bring_up(FULL);
  traffic(20us);
  first = frame_after(2.0 * FRAME_TIME);
  tx.inject_crc_error(first, 5'b00100);
  tx.inject_crc_error(first + 30, 5'b11111);
  tx.inject_crc_error(first + 60, 5'b00001);
  tx.inject_crc_error(first + 61, 5'b10000);
  traffic(100us);
  read(CRC_ERRORS, value);
  check(value == 4, $sformatf("CRC_ERRORS %0d, expected 4", value));
  expect_counts(0, 0, "crc");
  check(release_count == 1 && enable_falls == 0, "bad frames neither re-arm nor drop the enables");
endtask

// link clock and data stopped in mid-frame and restarted
task automatic case_link_loss();
  real stop;
  int releases_before;
  bring_up(FULL);
  traffic(30us);
  stop = wire_after(frame_after(3.0 * FRAME_TIME)) + 0.37 * FRAME_TIME;
  tx.stop_from = stop;
  tx.stop_until = stop + 5us;
  #(stop - $realtime);
  disturbed = 1'b1;
  releases_before = release_count;
  #(10us);
  check(pa_enable == 0, "enables low 10 us after the loss");
  check(last_nonzero < stop + 10us, $sformatf("outputs at zero %0.3f us after the loss",
                                               (last_nonzero - stop) / 1.0e6));
  check(release_count == releases_before, "no release before relock");
  #(RELOCK_TRAINING);
  traffic(60us);
  check(release_count == releases_before + 1, "one release after relock");
  check(pa_enable == 8'hFF, "enables up after relock");
  expect_counts(0, 1, "link loss");
  expect_release_frame();
endtask

// drifting link and ADC clocks, wandering cleaner
task automatic case_drift();
  tx.ppm = 30.0;
  adc.ppm = -45.0;
  cleaner.wander_amplitude = 400.0;
  cleaner.wander_period = 37.0e6;
  bring_up(FULL);
  traffic(250us);
  expect_counts(0, 0, "drift");
  check(release_count == 1 && enable_falls == 0, "one release, enables never fell");
endtask

// cleaner moved by 10 ns at 500 ppm after lock
task automatic case_frequency_step();
  bring_up(FULL);
  traffic(30us);
  disturbed = 1'b1;
  cleaner.slew_ppm = 500.0;
  cleaner.target_offset = cleaner.target_offset + 10000.0;
  traffic(120us);
  begin
    logic [31:0] value;
    read(SLIP_COUNT, value);
    check(value[15:0] >= 1, $sformatf("SLIP_COUNT %0d after a 10 ns cleaner move", value[15:0]));
  end
  check(release_count >= 2, "re-armed after the move");
  check(pa_enable == 8'hFF, "enables up after re-arming");
  expect_release_frame();
endtask

// domain resets through RESET_CTRL in mid-traffic
localparam logic [23:0] LINK_STATUS = 24'h010000;
localparam logic [23:0] CFR2_T = 24'h020201;
localparam logic [23:0] NCO_FREQ = 24'h040000;

function automatic logic [23:0] probe_address(input int domain);
  case (domain)
    0: return LINK_STATUS;
    1: return CFR2_T;
    2: return HOLD_FRAMES;
    default: return NCO_FREQ;
  endcase
endfunction

function automatic bit probe_value_ok(input int domain, input logic [31:0] value, input bit expect_value);
  case (domain)
    0: return (value & ~32'h1F01) == 0;
    1: return value == 32'h1234 || (!expect_value && value == 0);
    2: return value == 16;
    default: return value == 32'h1234_5678 || (!expect_value && value == 0);
  endcase
endfunction

// one access right after a reset: completes with the value or is refused
task automatic probe_access(input int domain, input bit expect_value, input string what);
  logic [31:0] value, error;
  clear_errors();
  read(probe_address(domain), value);
  read(ERROR, error);
  if (error[0]) begin
    check(value == 0, $sformatf("%s: refused access reads %h, expected zero", what, value));
    check(!expect_value, $sformatf("%s: access refused after the domain was ready", what));
  end else begin
    check(probe_value_ok(domain, value, expect_value),
          $sformatf("%s: %h reads %h", what, probe_address(domain), value));
  end
endtask

// a register of the domain with a known value, written again after its reset
task automatic restore_probe_register(input int domain);
  case (domain)
    1: write(CFR2_T, 32'h1234);
    3: write(NCO_FREQ, 32'h1234_5678);
    default: ;
  endcase
endtask

// back to traffic once every domain is ready: the probe register known, and
// for a transmit domain the release seen at the pins
task automatic after_reset(input int domain, input int releases);
  real start;
  restore_probe_register(domain);
  // a dpd reset clears the enable mask
  if (domain == 2)
    write(PA_ENABLE_MASK, 32'hFF);
`ifndef GATE
  if (domain != 3) begin
    start = $realtime;
    while (release_checked < releases && $realtime - start < 200.0e6) #(1us);
    check(release_checked == releases, $sformatf("%0d releases at the pins, expected %0d", release_checked,
                                                 releases));
  end
`endif
endtask

`ifndef GATE
// An access aimed at one host_clk cycle of a reset's end. The reset is held
// while the frame is shifted up to its last edge. A stopped link clock holds
// the link reset and a stopped adc clock the adc reset. A loop or dpd reset
// ends within a frame, so it is requested with the link reset in one
// RESET_CTRL write and kept at its mute step, with the sequencer's copy of
// the mute answer held low, until the link domain is out of reset again.
// The last edge is given so that the host port decodes the access aim
// cycles after the first cycle in which domain_in_reset is low, counted from
// an anchor cycle: the fall of reset_request at the end of the hold count
// (loop, dpd), the restart of the link clock (link), or the end of the window
// in which the adc clock is seen again (adc). The latencies are corrected on
// a miss. loop_clk runs at one and a half times host_clk, so the lag from the
// anchor to domain_in_reset is kept for even and odd host cycles.
localparam int AIM_TRIES = 5;
localparam int ACTIVITY_WINDOW = 64;

// first guesses of the lag: the relock takes 256 cycles of the phase
// detector and the divider start, and the adc reset ends two cycles after
// the window that raises the activity flag
localparam int RELOCK_LAG = 131;
localparam int ACTIVITY_LAG = 2;

function automatic string domain_name(input int domain);
  case (domain)
    0: return "link";
    1: return "loop";
    2: return "dpd";
    default: return "adc";
  endcase
endfunction

int aim_latency = 4;
int aim_lag [4][2];

// link clock and data stopped from the middle of the next frame not planned
task automatic stop_link_clock();
  real stop;
  stop = wire_after(frame_after(2.0 * FRAME_TIME)) + 0.5 * FRAME_TIME;
  tx.stop_from = stop;
  tx.stop_until = 1.0e30;
  #(stop - $realtime);
endtask

// back at the start of the next frame not planned
task automatic restart_link_clock(output real restart);
  restart = wire_after(frame_after(2.0 * FRAME_TIME));
  tx.stop_until = restart;
endtask

task automatic wait_in_reset(input int domain);
  longint start;
  start = host_cycle;
  while (!`PROBE_IN_RESET[domain] && host_cycle - start < 8192) @(negedge `PROBE_HOST_CLK);
  check(`PROBE_IN_RESET[domain], $sformatf("%s domain in reset with its clock stopped", domain_name(domain)));
endtask

task automatic aimed_access(input int domain, input int aim, input int releases_before, inout int resets);
  bit write_access;
  string kind;
  logic [23:0] address;
  logic [31:0] wdata, value, error, written;
  longint start, anchor, edge_cycle, reset_low, decode;
  logic [23:0] decoded;
  logic in_reset, far_reset;
  int offset;
  bit hit, refused, must_refuse;
  string outcome;
  real restart;

  // a write to a register that the reset clears shows whether it landed,
  // and the link has no such register, so its access is a read
  write_access = domain != 0;
  kind = "write";
  if (!write_access) kind = "read";
  address = domain == 2 ? PA_ENABLE_MASK : probe_address(domain);
  case (domain)
    1: wdata = 32'h2345;
    2: wdata = 32'hFF;
    default: wdata = 32'h2345_6789;
  endcase
  must_refuse = aim < 0 || domain == 1 || domain == 2;
  hit = 1'b0;
  for (int attempt = 1; attempt <= AIM_TRIES && !hit; attempt++) begin
    clear_errors();
    if (domain == 3) begin
      adc.stopped = 1'b1;
      wait_in_reset(3);
    end else begin
      disturbed = 1'b1;
      stop_link_clock();
      wait_in_reset(0);
    end
    if (domain == 1 || domain == 2) hold_mute_answer(1'b1);
    write(RESET_CTRL, domain == 1 || domain == 2 ? 32'h1 | 32'(1 << domain) : 32'(1 << domain));
    if (write_access) host.open_write(address, wdata);
    else host.open_read(address);

    case (domain)
      0: begin
        restart_link_clock(restart);
        while ($realtime < restart) @(negedge `PROBE_HOST_CLK);
        anchor = host_cycle;
      end
      3: begin
        adc.stopped = 1'b0;
        start = host_cycle;
        do @(negedge `PROBE_HOST_CLK);
        while (!`PROBE_ADC_WINDOW_GOOD && host_cycle - start < 8192);
        check(`PROBE_ADC_WINDOW_GOOD, "adc clock seen again");
        anchor = host_cycle + ACTIVITY_WINDOW;
      end
      default: begin
        // the answer goes back once the link domain is out of reset, and the
        // request falls at the end of the HOLD count of this domain's step
        restart_link_clock(restart);
        start = host_cycle;
        do @(negedge `PROBE_HOST_CLK);
        while (`PROBE_IN_RESET[0] && host_cycle - start < 8192);
        check(!`PROBE_IN_RESET[0], "link domain out of reset after the restart");
        hold_mute_answer(1'b0);
        start = host_cycle;
        do @(negedge `PROBE_HOST_CLK);
        while (!(`PROBE_SEQ_HOLDING && `PROBE_SEQ_DOMAIN == domain) && host_cycle - start < 8192);
        check(`PROBE_SEQ_HOLDING && `PROBE_SEQ_DOMAIN == domain,
              $sformatf("%s reset reached its hold count", domain_name(domain)));
        anchor = host_cycle + `PROBE_HOLD_CYCLES + 1 - longint'(`PROBE_SEQ_HELD);
      end
    endcase
    edge_cycle = anchor + aim_lag[domain][anchor[0]] + aim - aim_latency;
    while (host_cycle < edge_cycle) @(negedge `PROBE_HOST_CLK);
    host.close_access(value);
    decode = decode_cycle;
    decoded = decode_address;
    in_reset = decode_in_reset[domain];
    far_reset = decode_far_reset[domain];
    resets++;

    // back in idle within the bridge time-out, so never hung
    start = host_cycle;
    while (!`PROBE_BUS_IDLE && host_cycle - start < 2048) @(negedge `PROBE_HOST_CLK);
    check(`PROBE_BUS_IDLE, $sformatf("bus idle again after the aimed %s access", domain_name(domain)));
    read(ERROR, error);
    refused = error[0];

    reset_low = in_reset_high[domain] + 1;
    offset = int'(decode - reset_low);
    check(decoded == address, $sformatf("aimed decode of %h, expected %h", decoded, address));
    aim_latency = int'(decode - edge_cycle);
    if (domain == 1 || domain == 2) anchor = request_high[domain] + 1;
    aim_lag[domain][anchor[0]] = int'(reset_low - anchor);
    wait_ready(100.0e6);
    if (write_access) read(address, written);
    after_reset(domain, releases_before + resets);

    hit = offset == aim;
    if (!hit) begin
      $display("aimed %s access to %h at offset %0d missed, offset %0d (try %0d)", domain_name(domain), address,
               aim, offset, attempt);
      continue;
    end

    // the cycle before the first low one follows the far reset's own fall
    if (aim < 0)
      check(in_reset && !far_reset, $sformatf("%s reset: decoded with the far reset %b and domain_in_reset %b",
                                              domain_name(domain), far_reset, in_reset));
    check(refused || !must_refuse, $sformatf("aimed %s access at offset %0d accepted", domain_name(domain), aim));
    if (write_access) begin
      if (refused)
        check(written == 0, $sformatf("refused write to %h landed, reads %h", address, written));
      else
        check(written == wdata, $sformatf("write to %h reads back %h, expected %h", address, written, wdata));
      outcome = refused ? $sformatf("refused with ERROR bit 0, reads back %h", written)
                        : $sformatf("completed, reads back %h", written);
    end else begin
      if (refused)
        check(value == 0, $sformatf("refused read of %h returned %h", address, value));
      else
        check(probe_value_ok(domain, value, 1'b0), $sformatf("read of %h returned %h", address, value));
      outcome = refused ? $sformatf("refused with ERROR bit 0, data %h", value)
                        : $sformatf("completed, data %h", value);
    end
    $display("aimed %s %s of %h: offset %0d (try %0d, edge to decode %0d cycles, anchor to domain_in_reset %0d), %s",
             domain_name(domain), kind, address, offset, attempt, aim_latency, aim_lag[domain][anchor[0]], outcome);
  end
  check(hit, $sformatf("aimed %s access reached offset %0d within %0d tries", domain_name(domain), aim, AIM_TRIES));

  // later accesses work
  probe_access(domain, 1'b1, "access after the aimed one");
endtask
`endif

task automatic case_reset(input int domain);
  logic [31:0] value;
  real start;
  int releases_before;
  int resets;
  // each reset clears the registers of its own domain, so the processing
  // that the case keeps is the part that survives it
  case (domain)
    1: bring_up(TRIM);
    2: bring_up(PASS1 | PASS2);
    default: bring_up(FULL);
  endcase
  restore_probe_register(domain);
  traffic(30us);
  releases_before = release_count;
  if (domain != 3) disturbed = 1'b1;
  write(RESET_CTRL, 32'(1 << domain));

  // an access as soon as the request is written
  probe_access(domain, 1'b0, "access during the reset");

  // the request clears when done, then STATUS shows the domain ready
  start = $realtime;
  forever begin
    read(RESET_CTRL, value);
    if (value[domain] == 0 || $realtime - start > 100.0e6) break;
  end
  check(value[domain] == 0, "RESET_CTRL cleared by the sequencer");
  start = $realtime;
  forever begin
    read(STATUS, value);
    if (value[domain] == 0 || $realtime - start > 100.0e6) break;
  end
  probe_access(domain, 1'b0, "access right after STATUS shows the reset ended");
  resets = 1;
  wait_ready(100.0e6);
  after_reset(domain, releases_before + resets);
  probe_access(domain, 1'b1, "access after the domain is ready");

  // accesses aimed at the first cycle with domain_in_reset low, and at the
  // cycle before it, each with a reset of its own
`ifndef GATE
  case (domain)
    0: aim_lag[domain] = '{2{RELOCK_LAG}};
    3: aim_lag[domain] = '{2{ACTIVITY_LAG}};
    default: aim_lag[domain] = '{2{int'(in_reset_high[domain] - request_high[domain])}};
  endcase
  aimed_access(domain, 0, releases_before, resets);
  aimed_access(domain, -1, releases_before, resets);
`endif

  traffic(40us);
  if (domain == 3) begin
    check(release_count == releases_before && enable_falls == 0, "an adc reset leaves the transmit path alone");
  end else begin
    check(release_count == releases_before + resets,
          $sformatf("%0d releases after %0d resets", release_count - releases_before, resets));
    check(pa_enable == 8'hFF, "enables up again");
  end
  check(accesses_in_reset == 0, $sformatf("%0d register transfers reached a domain in reset", accesses_in_reset));
endtask

// table swap in traffic: shadow tables differ, the model swaps on the
// frame where the tags flip
task automatic case_swap();
  logic [31:0] value;
  int table_i [4][256], table_q [4][256];
  real start;
  int mask;

  wait_ready(200.0e6);
  clear_errors();
  open_config();
  set_trim(2, 16000, 1000);
  set_cfr(1, 14000, 22, 32);

  // predistorter shadow bank 1 of streams 0 and 3
  for (int tap = 0; tap < 4; tap++)
    for (int k = 0; k < 256; k++) begin
      table_i[tap][k] = tap == 0 ? 16384 : 0;
      table_q[tap][k] = 0;
    end
  set_dpd_entries(0, 0, 1, 40, 40, 13000, 2500, table_i, table_q);
  set_dpd_entries(0, 1, 1, 30, 20, 2000, -1500, table_i, table_q);
  write_dpd_config(0, 1, table_i, table_q);
  for (int tap = 0; tap < 4; tap++)
    for (int k = 0; k < 256; k++) begin
      table_i[tap][k] = tap == 0 ? 16384 : 0;
      table_q[tap][k] = 0;
    end
  set_dpd_entries(3, 0, 1, 50, 40, 15000, -4000, table_i, table_q);
  write_dpd_config(3, 1, table_i, table_q);

  // pass 1 predictor of stream 0, tap 0, bank 1 through the expander
  write(EXP_COEF + 0, 32'd15000);
  write(EXP_COEF + 1, 32'd800);
  write(EXP_COEF + 2, 32'hFFFF_F000 & 32'hFF_FFFF);
  write(EXP_COEF + 3, 32'd0);
  write(EXP_COEF + 4, 32'd0);
  write(EXP_COEF + 5, 32'd0);
  write(EXP_CTRL, 32'h8000_0000);
  $fdisplay(config_file, "cfr1 poly 0 0 1 15000 800 -4096 0 0 0");
  start = $realtime;
  forever begin
    read(STATUS, value);
    if (!value[6] || $realtime - start > 300.0e6) break;
  end
  check(!value[6], "expander finished");
  read(ERROR, value);
  check(value == 0, $sformatf("no refusal while loading the shadow bank (ERROR %h)", value));
  close_config();
  write(PA_ENABLE_MASK, 32'hFF);
  tx.idle_count = tx.planned + 1;
  wait_armed(100.0e6);
  traffic(30us);

  write(SWAP_REQ, 32'b0000_1001);
  start = $realtime;
  forever begin
    read(STATUS, value);
    if (!value[5] || $realtime - start > 100.0e6) break;
  end
  check(!value[5], "swap released");
  mask = VARIANT ? 8'h0F : 8'h09;
  expect_read(LIVE_BANK, 32'hFF, mask, "LIVE_BANK after the swap");
  read(SWAP_FRAME, value);
  check(swaps.size() == 1, $sformatf("%0d bank flips seen, expected one", swaps.size()));
  if (swaps.size() > 0) begin
    check(swaps[0].mask == mask, $sformatf("streams %b flipped, expected %b", swaps[0].mask, mask));
    check(value[31] && value[7:0] == swaps[0].frame[7:0], $sformatf("SWAP_FRAME %h names the flip frame", value));
  end
  read(ERROR, value);
  check(value == 0, $sformatf("ERROR %h after the swap", value));
  traffic(60us);
  check(release_count == 1 && enable_falls == 0, "the swap neither re-arms nor drops the enables");
endtask

// resets at several link-to-cleaner phases, one in the guard band
task automatic relock_latency(output real measured, output logic [31:0] status, output logic [31:0] phase);
  int target;
  real start;
  target = release_count + 1;
  start = $realtime;
  while ((release_count < target || release_checked < target) && $realtime - start < 200.0e6) #(1us);
  check(release_checked >= target, "re-armed after the relock");
  measured = latency;
  read(DPD_STATUS, status);
  read(MARKER_PHASE, phase);
endtask

task automatic link_relock();
  real stop;
  stop = wire_after(frame_after(2.0 * FRAME_TIME)) + 0.5 * FRAME_TIME;
  tx.stop_from = stop;
  tx.stop_until = stop + 3us;
  #(stop - $realtime);
  disturbed = 1'b1;
endtask

task automatic case_phases();
  real latencies [3];
  logic [31:0] status, phase;
  int quarter;
  bit guard_seen;
  real offsets [5];
  real start;

  bring_up(PASS1 | PASS2);
  traffic(20us);
  read(MARKER_PHASE, phase);
  quarter = phase[1:0];
  // a cleaner moved later makes the marker arrive earlier in dpd_clk
  offsets[0] = cleaner.target_offset + 2034.5;
  offsets[1] = cleaner.target_offset + 4069.0;
  offsets[2] = cleaner.target_offset + 2034.5 * ((quarter + 2) % 4) + 500.0;
  offsets[3] = offsets[2] + 700.0;
  offsets[4] = offsets[2] + 1400.0;
  guard_seen = 1'b0;
  cleaner.slew_ppm = 500.0;

  for (int step = 0; step < 5; step++) begin
    if (step >= 3 && guard_seen) break;

    // move the board phase; a slip on the way re-arms
    disturbed = 1'b1;
    cleaner.target_offset = offsets[step];
    start = $realtime;
    while (cleaner.offset != cleaner.target_offset && $realtime - start < 100.0e6) #(1us);
    #(20us);
    while (release_checked < release_count && $realtime - start < 200.0e6) #(1us);
    disturbed = 1'b0;

    // three locks at this phase: link, dpd reset, link
    link_relock();
    relock_latency(latencies[0], status, phase);
    disturbed = 1'b1;
    write(RESET_CTRL, 32'h4);
    relock_latency(latencies[1], status, phase);
    write(PA_ENABLE_MASK, 32'hFF);
    link_relock();
    relock_latency(latencies[2], status, phase);

    $display("phase step %0d: cleaner %0.0f ps, marker quarter %0d, guard %0d, latency %0.3f %0.3f %0.3f ns",
             step, cleaner.offset, phase[1:0], status[3], latencies[0] / 1000.0, latencies[1] / 1000.0,
             latencies[2] / 1000.0);
    check(latencies[1] - latencies[0] < 100.0 && latencies[0] - latencies[1] < 100.0 &&
          latencies[2] - latencies[0] < 100.0 && latencies[0] - latencies[2] < 100.0,
          $sformatf("phase step %0d: same release cycle over three locks", step));
    if (status[3]) guard_seen = 1'b1;
  end
  check(guard_seen, "a marker phase inside the guard band raised the flag");
endtask

// netlist smoke test: the link signal through the image, pins only
task automatic show_status();
  logic [31:0] value;
  logic [23:0] addresses [10];
  addresses = '{24'h010000, 24'h010001, 24'h010002, 24'h020000, 24'h020001, 24'h030000, 24'h030003,
                24'h030004, 24'h030005, 24'h030008};
  foreach (addresses[index]) begin
    read(addresses[index], value);
    $display("register %h: %h", addresses[index], value);
  end
endtask

task automatic case_gate();
  logic [31:0] value;
  event_t release_event;
  bring_up(TRIM);
  // the netlist has no probes, so the release is read back at once, before
  // the status dump moves the frame count past the byte's range
  read(RELEASE_FRAME, value);
  release_event.frame = widen(value[7:0], number_of(recorded - 8)) & 16'hFFFF;
  release_event.ordinal = -1;
  release_event.mask = '0;
  releases.push_back(release_event);
  release_time.push_back($realtime);
  release_count++;
  model_stale = 1'b1;
  $display("release at frame %0d read back", release_event.frame);
  show_status();
  traffic(60us);
  show_status();
  expect_counts(0, 0, "gate");
  check(pa_enable == 8'hFF, "all enables up");
endtask

`ifndef GATE
// a swap set as the controller widens it to whole antennas in variant B
function automatic logic [7:0] swap_set(input logic [7:0] streams);
  logic [7:0] widened;
  widened = streams;
  if (VARIANT != 0)
    for (int antenna = 0; antenna < 4; antenna++)
      if (streams[2 * antenna +: 2] != 0) widened[2 * antenna +: 2] = 2'b11;
  return widened;
endfunction

task automatic wait_status_clear(input int bit_number, input real limit, input string what);
  logic [31:0] value;
  real start;
  start = $realtime;
  do read(STATUS, value);
  while (value[bit_number] && $realtime - start < limit);
  check(!value[bit_number], $sformatf("%s within %0.0f us (STATUS %h)", what, limit / 1.0e6, value));
endtask

task automatic start_expander(input int coefficients [6]);
  for (int k = 0; k < 6; k++) write(EXP_COEF + 24'(k), 32'(coefficients[k]) & 32'hFF_FFFF);
  write(EXP_CTRL, 32'h8000_0000);
endtask

task automatic expect_swap(input int number, input logic [7:0] streams, input logic [7:0] live, input string what);
  logic [31:0] value;
  expect_read(LIVE_BANK, 32'hFF, 32'(live), $sformatf("%s: LIVE_BANK", what));
  check(swaps.size() == number + 1, $sformatf("%s: %0d bank flips seen, expected %0d", what, swaps.size(),
                                              number + 1));
  if (swaps.size() == number + 1) begin
    check(swaps[number].mask == streams, $sformatf("%s: streams %b flipped, expected %b", what, swaps[number].mask,
                                                   streams));
    read(SWAP_FRAME, value);
    check(value[31] && value[7:0] == swaps[number].frame[7:0],
          $sformatf("%s: SWAP_FRAME %h names the flip at frame %0d", what, value, swaps[number].frame));
  end
  check(last_bank == live, $sformatf("%s: tags %b at the pass 1 input", what, last_bank));
endtask

// host reset during an expander job
task automatic case_host_reset_expand();
  logic [31:0] value;
  int cut [6], loaded [6];
  int writes;
  logic [7:0] live;
  cut = '{9000, 4000, 6000, 0, 0, 0};
  loaded = '{16000, -600, -3000, 900, -800, 0};

  wait_ready(200.0e6);
  clear_errors();
  open_config();
  set_cfr(1, 14000, 22, 32);
  $fdisplay(config_file, "cfr1 poly 0 0 1 %0d %0d %0d %0d %0d %0d", loaded[0], loaded[1], loaded[2], loaded[3],
            loaded[4], loaded[5]);
  close_config();
  write(PA_ENABLE_MASK, 32'hFF);
  tx.idle_count = tx.planned + 1;
  wait_armed(100.0e6);
  traffic(20us);

  // reset while the write strobe of entry 128 is high, a quarter cycle in
  writes = table_writes;
  start_expander(cut);
  wait (table_writes == writes + 128);
  @(posedge dut.pred_we);
  #(4ns);
  host_reset(1us);
  check(table_writes == writes + 129, $sformatf("%0d entries written before the reset", table_writes - writes));

  wait_ready(100.0e6);
  read(STATUS, value);
  check(value[6:5] == 0, $sformatf("STATUS %h after the host reset: expander idle, no swap pending", value));
  expect_read(LIVE_BANK, 32'hFF, 0, "LIVE_BANK kept over the host reset");
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after the host reset");
  check(table_writes == writes + 129, "no table write after the host reset");
  traffic(20us);

  // a new job, then the swap
  writes = table_writes;
  start_expander(loaded);
  expander_refusals();
  wait_status_clear(6, 300.0e6, "second expander job finished");
  check(table_writes == writes + 256, $sformatf("second job wrote %0d entries", table_writes - writes));
  write(SWAP_REQ, 32'h01);
  wait_status_clear(5, 100.0e6, "swap released");
  live = swap_set(8'h01);
  expect_swap(0, live, live, "swap after the host reset");
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after the swap");
  traffic(40us);
  check(release_count == 1 && enable_falls == 0, "the host reset neither re-arms nor drops the enables");
endtask

// loop reset between a swap request and its release
task automatic case_loop_reset_swap();
  logic [31:0] value;
  int table_i [4][256], table_q [4][256];
  int tags_before;
  logic [7:0] first, second;
  real start;

  wait_ready(200.0e6);
  clear_errors();
  open_config();
  set_trim(2, 16000, 1000);
  foreach (table_i[tap, k]) begin
    table_i[tap][k] = tap == 0 ? 16384 : 0;
    table_q[tap][k] = 0;
  end
  set_dpd_entries(0, 0, 1, 40, 8, 13000, 2500, table_i, table_q);
  write_dpd_config(0, 1, table_i, table_q);
  foreach (table_i[tap, k]) begin
    table_i[tap][k] = tap == 0 ? 16384 : 0;
    table_q[tap][k] = 0;
  end
  set_dpd_entries(3, 0, 1, 44, 8, 15000, -4000, table_i, table_q);
  write_dpd_config(3, 1, table_i, table_q);
  close_config();
  write(PA_ENABLE_MASK, 32'hFF);
  tx.idle_count = tx.planned + 1;
  wait_armed(100.0e6);
  traffic(20us);

  // A swap completes within one SPI frame, so the sequenced loop reset is
  // held at its mute step, with the tick grid stopped and the loop still up,
  // while the swap is requested.
  disturbed = 1'b1;
  hold_mute_answer(1'b1);
  write(RESET_CTRL, 32'h2);
  write(SWAP_REQ, 32'h01);
  first = swap_set(8'h01);
  read(STATUS, value);
  check(value[5] && value[4:0] == 5'h10, $sformatf("swap pending before the loop reset (STATUS %h)", value));
  check(swaps.size() == 1 && last_bank == first, $sformatf("tags %b flipped before the loop reset", last_bank));
  pending_refusals(first);

  tags_before = tags_after_reset;
  hold_mute_answer(1'b0);
  start = $realtime;
  do read(RESET_CTRL, value);
  while (value[1] && $realtime - start < 100.0e6);
  check(!value[1], "RESET_CTRL cleared by the sequencer");
  wait_ready(100.0e6);
  expect_read(LIVE_BANK, 32'hFF, 32'(first), "LIVE_BANK over the loop reset");
  check(tags_after_reset == tags_before + 1 && tag_after_reset == first,
        $sformatf("first tick after the loop reset tagged %b", tag_after_reset));
  check(swaps.size() == 1, $sformatf("%0d bank flips seen over the loop reset, expected one", swaps.size()));
  wait_status_clear(5, 100.0e6, "swap released after the loop reset");
  read(SWAP_FRAME, value);
  check(value[31], $sformatf("SWAP_FRAME %h valid after the loop reset", value));
  wait_armed(100.0e6);
  traffic(30us);

  // a following swap
  write(SWAP_REQ, 32'h08);
  wait_status_clear(5, 100.0e6, "second swap released");
  second = first | swap_set(8'h08);
  expect_swap(1, swap_set(8'h08), second, "second swap");
  traffic(30us);
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after both swaps");
  check(release_count == 2, $sformatf("%0d releases, expected two", release_count));
  check(accesses_in_reset == 0, $sformatf("%0d register transfers reached a domain in reset", accesses_in_reset));
endtask

// capture loopback
localparam logic [23:0] CAP_CTRL = 24'h030200;
localparam logic [23:0] CAP_REF_STATUS = 24'h030201;
localparam logic [23:0] OBS_CTRL = 24'h040001;
localparam logic [23:0] CAP_DELAY = 24'h040002;
localparam logic [23:0] CAP_STATUS = 24'h040003;
localparam logic [23:0] CAP_OBS = 24'h200000;
localparam logic [23:0] CAP_REF = 24'h210000;
localparam int RECORD = 8192;
localparam int WINDOW = 32;

task automatic capture(input int delay, output int ticks, output int samples);
  logic [31:0] reference, observation;
  real start;
  write(CAP_DELAY, 32'(delay));
  write(CAP_CTRL, VARIANT != 0 ? 32'h35 : 32'h25);
  read(CAP_REF_STATUS, reference);
  check(reference[30] && !reference[31], $sformatf("reference capture running after the trigger (%h)", reference));
  start = $realtime;
  do begin
    read(CAP_REF_STATUS, reference);
    read(CAP_STATUS, observation);
  end while (!(reference[31] && observation[31]) && $realtime - start < 1.0e9);
  check(reference[31:30] == 2'b10 && observation[31:30] == 2'b10,
        $sformatf("both captures done (CAP_REF_STATUS %h, CAP_STATUS %h)", reference, observation));
  ticks = reference[15:0];
  samples = observation[15:0];
  $display("capture with delay %0d: reference from tick %0d, trigger at sample %0d", delay, ticks, samples);
endtask

// history position of a window of the reference record, matched exactly
function automatic int history_match(input logic [31:0] words [WINDOW]);
  int oldest;
  bit same;
  oldest = loop_samples > LOOP_HISTORY ? loop_samples - LOOP_HISTORY : 0;
  for (int position = loop_samples - WINDOW; position >= oldest; position--) begin
    same = 1'b1;
    for (int k = 0; k < WINDOW && same; k++)
      if (loop_history[(position + k) % LOOP_HISTORY] != words[k]) same = 1'b0;
    if (same) return position;
  end
  return -1;
endfunction

// history sample at a fractional position, by a cubic through four samples
function automatic void history_at(input real position, output real sample_i, output real sample_q);
  int base;
  real fraction;
  real weight [4];
  logic [31:0] word;
  base = int'($floor(position));
  fraction = position - base;
  weight[0] = -fraction * (fraction - 1.0) * (fraction - 2.0) / 6.0;
  weight[1] = (fraction + 1.0) * (fraction - 1.0) * (fraction - 2.0) / 2.0;
  weight[2] = -(fraction + 1.0) * fraction * (fraction - 2.0) / 2.0;
  weight[3] = (fraction + 1.0) * fraction * (fraction - 1.0) / 6.0;
  sample_i = 0.0;
  sample_q = 0.0;
  for (int k = 0; k < 4; k++) begin
    word = loop_history[(base - 1 + k) % LOOP_HISTORY];
    sample_i += weight[k] * real'($signed(word[31:16]));
    sample_q += weight[k] * real'($signed(word[15:0]));
  end
endfunction

// Normalized complex correlation of an observation window with the history
// from a fractional position. Its phase is free because the NCO phase is.
function automatic real correlation_at(input logic [31:0] words [WINDOW], input real position);
  real cross_i, cross_q, energy_observed, energy_history, observed_i, observed_q, history_i, history_q;
  cross_i = 0.0;
  cross_q = 0.0;
  energy_observed = 0.0;
  energy_history = 0.0;
  for (int k = 0; k < WINDOW; k++) begin
    observed_i = real'($signed(words[k][31:16]));
    observed_q = real'($signed(words[k][15:0]));
    history_at(position + k, history_i, history_q);
    cross_i += observed_i * history_i + observed_q * history_q;
    cross_q += observed_q * history_i - observed_i * history_q;
    energy_observed += observed_i * observed_i + observed_q * observed_q;
    energy_history += history_i * history_i + history_q * history_q;
  end
  if (energy_observed <= 0.0 || energy_history <= 0.0) return 0.0;
  return $sqrt((cross_i * cross_i + cross_q * cross_q) / (energy_observed * energy_history));
endfunction

// History position of a window of the observation record. The best whole
// sample is refined to the best 1/32 sample within one sample of it, which
// is the least-squares delay against the interpolated history.
function automatic real history_fit(input logic [31:0] words [WINDOW], input int low, input int high,
                                    output real quality);
  real best, score, position;
  if (low < loop_samples - LOOP_HISTORY + 2) low = loop_samples - LOOP_HISTORY + 2;
  if (low < 2) low = 2;
  if (high > loop_samples - WINDOW - 3) high = loop_samples - WINDOW - 3;
  quality = 0.0;
  best = 0.0;
  for (int offset = low; offset <= high; offset++) begin
    score = correlation_at(words, real'(offset));
    if (score > quality) begin
      quality = score;
      best = offset;
    end
  end
  position = best;
  for (int step = -32; step <= 32; step++) begin
    score = correlation_at(words, position + step / 32.0);
    if (score > quality) begin
      quality = score;
      best = position + step / 32.0;
    end
  end
  return best;
endfunction

// lag of the observation record behind the reference record at one window,
// in samples of the captured rate
task automatic record_lag(input int first, output real lag, output int position);
  logic [31:0] reference [WINDOW], observation [WINDOW];
  real quality;
  for (int k = 0; k < WINDOW; k++) read(CAP_REF + 24'(first + k), reference[k]);
  for (int k = 0; k < WINDOW; k++) read(CAP_OBS + 24'(first + k), observation[k]);
  position = history_match(reference);
  check(position >= 0, $sformatf("reference samples %0d to %0d found in the dac output", first, first + WINDOW - 1));
  lag = 1.0e9;
  if (position < 0) return;
  lag = history_fit(observation, position - 256, position + 64, quality) - position;
  check(quality > 0.9, $sformatf("observation samples %0d to %0d correlate with the dac output (%0.3f)", first,
                                 first + WINDOW - 1, quality));
  position -= first;
  $display("window at %0d: reference at history %0d, observation lag %0.3f, correlation %0.4f", first, position, lag,
           quality);
endtask

task automatic case_capture_loopback();
  int ticks [2], samples [2], position [2], windows [3];
  int delay, rate, samples_between, ticks_between;
  real lag, first_lag, predicted;
  windows = '{0, RECORD / 2 - WINDOW / 2, RECORD - WINDOW};
  rate = VARIANT != 0 ? 2 : 1;

  // the adc clock runs exactly on frequency, so that the two captures share
  // one time base
  adc.ppm = 0.0;
  adc.mode = 2;
  adc.loop_delay = 8;
  adc.loop_gain = 3000;
  loopback = 1'b1;
  bring_up(TRIM);
  write(NCO_FREQ, 32'h4000_0000);
  write(OBS_CTRL, VARIANT != 0 ? 32'd0 : 32'd1);
  traffic(10us);

  // the loop delay, measured with no observation delay
  capture(0, ticks[0], samples[0]);
  record_lag(0, first_lag, position[0]);
  delay = -int'($floor(first_lag + 0.5));
  $display("loop delay %0.3f samples, observation delay set to %0d", -first_lag, delay);
  check(delay > 0 && delay < 256, $sformatf("loop delay %0d samples", delay));
  if (delay <= 0 || delay >= 256) return;

  // with the delay set the records hold the same samples, up to the
  // placement that the two start counts give
  capture(delay, ticks[1], samples[1]);
  samples_between = (samples[1] - samples[0]) & 16'hFFFF;
  ticks_between = (ticks[1] - ticks[0]) & 16'hFFFF;
  predicted = first_lag + delay + samples_between - rate * ticks_between;
  $display("predicted lag %0.3f samples", predicted);
  check(predicted < 1.5 && predicted > -1.5, $sformatf("records within one sample and the trigger crossing (%0.3f)",
                                                       predicted));
  // The fit of a fractional delay over one window scatters by up to a
  // quarter sample in variant B, so whole samples are told apart at half a
  // sample.
  foreach (windows[number]) begin
    record_lag(windows[number], lag, position[1]);
    check(lag - predicted < 0.5 && predicted - lag < 0.5,
          $sformatf("window at %0d: observation lag %0.3f against %0.3f from the start counts", windows[number], lag,
                    predicted));
    if (number == 0) position[0] = position[1];
    check(position[1] == position[0], $sformatf("window at %0d: reference record continuous", windows[number]));
  end
endtask

// frozen histogram against the model
localparam logic [23:0] MON_CTRL = 24'h030100;
localparam logic [23:0] HISTOGRAM = 24'h034000;
localparam int GAP_FRAMES = 12;

function automatic int histogram_bin(input int sample_i, input int sample_q);
  longint energy;
  longint root;
  energy = (longint'(sample_i) * sample_i + longint'(sample_q) * sample_q) >> 12;
  root = longint'($sqrt(real'(energy)));
  while (root * root > energy) root--;
  while ((root + 1) * (root + 1) <= energy) root++;
  return root > 511 ? 511 : int'(root);
endfunction

// tick of the design at the predistorter output, counted from the first frame
function automatic int output_tick();
  return frame_of(stage_current[3]) * 20 + stage_position[3];
endfunction

// bins of one stream for one tick as the model gives it, -1 when not there
function automatic int model_bin(input int tick, input int stream);
  int index;
  index = store_index(number_of(tick / 20), tick % 20);
  if (expected_frame[index] != (number_of(tick / 20) & 16'hFFFF)) return -1;
  return histogram_bin(expected_dpd[index][2 * stream], expected_dpd[index][2 * stream + 1]);
endfunction

// A write is placed in a run of bad frames, whose filler makes the output
// quiet, so that the tick at which it takes effect does not change the
// counts. The tick at the predistorter output when the write ended is kept
// to show that it landed there.
task automatic write_in_gap(input logic [23:0] address, input logic [31:0] value, input real delay,
                            output int first_frame, output int landing);
  real effect, lead;
  first_frame = frame_after(2.0 * FRAME_TIME);
  for (int frame = first_frame; frame < first_frame + GAP_FRAMES; frame++) tx.inject_crc_error(frame, 5'b00001);
  effect = wire_after(first_frame + GAP_FRAMES / 2) + delay;
  // the write lands after the last bit of a 72-bit frame
  lead = effect - $realtime - 144.0 * host.half_period;
  check(lead >= 0.0, $sformatf("MON_CTRL write started %0.3f us before its gap", lead / 1.0e6));
  if (lead > 0.0) #(lead);
  write(address, value);
  landing = output_tick();
endtask

// longest run of ticks in bin 0 within a gap
function automatic void quiet_run(input int first_frame, input int streams [2], output int first, output int last);
  int run_first, bin;
  bit quiet;
  first = 0;
  last = -1;
  run_first = -1;
  for (int tick = first_frame * 20; tick <= (first_frame + GAP_FRAMES) * 20; tick++) begin
    quiet = tick < (first_frame + GAP_FRAMES) * 20;
    foreach (streams[number]) begin
      bin = quiet ? model_bin(tick, streams[number]) : -1;
      if (bin != 0) quiet = 1'b0;
    end
    if (quiet && run_first < 0) run_first = tick;
    if (!quiet && run_first >= 0) begin
      if (tick - run_first > last - first + 1) begin
        first = run_first;
        last = tick - 1;
      end
      run_first = -1;
    end
  end
endfunction

task automatic case_frozen_histogram();
  logic [31:0] value;
  int streams [2];
  longint expected [2][512];
  int gap_frame [2], landing [2], quiet_first [2], quiet_last [2];
  int peak [2], top, bin, frame;
  real delay, start;
  streams = '{2, 7};

  // a small signal keeps the histogram within the bins that are read
  bench_pkg::stimulus_scale = 1536;
  bring_up(TRIM);
  write(MON_CTRL, 32'h400);
  traffic(10us);

  // wire time of a frame to its first tick at the predistorter output
  do @(posedge dut.dpd_clk);
  while (!(dut.pd_out_strobe && dut.pd_out_released && dut.pd_out.frame_start));
  frame = frame_of(widen(dut.pd_out.frame, current_frame - 8) & 16'hFFFF);
  delay = $realtime - frame_wire[frame % HISTORY];
  $display("frame %0d reaches the predistorter output %0.3f us after its wire time", number_of(frame), delay / 1.0e6);

  // run, read while not frozen, freeze
  write_in_gap(MON_CTRL, 32'h100, delay, gap_frame[0], landing[0]);
  traffic(10us);
  clear_errors();
  expect_read(HISTOGRAM + 24'h400 * streams[0] + 24'd40, 32'hFFFF_FFFF, 0, "histogram read while not frozen");
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after the read while not frozen");
  traffic(10us);
  write_in_gap(MON_CTRL, 32'h300, delay, gap_frame[1], landing[1]);
  start = $realtime;
  while (recorded < gap_frame[1] + GAP_FRAMES + 8 && $realtime - start < 100.0e6) #(1us);
  void'(model_reach(number_of(gap_frame[1] + GAP_FRAMES + 4), 0));

  // Counts from the model between the quiet runs. The quiet ticks may add
  // to bin 0 only.
  for (int gap = 0; gap < 2; gap++) begin
    quiet_run(gap_frame[gap], streams, quiet_first[gap], quiet_last[gap]);
    $display("gap %0d: quiet ticks %0d to %0d, write ended at tick %0d", gap, quiet_first[gap], quiet_last[gap],
             landing[gap]);
    check(quiet_last[gap] - quiet_first[gap] >= 100,
          $sformatf("gap %0d: %0d quiet ticks", gap, quiet_last[gap] - quiet_first[gap] + 1));
    check(landing[gap] - 40 >= quiet_first[gap] && landing[gap] + 10 <= quiet_last[gap],
          $sformatf("gap %0d: MON_CTRL write at tick %0d lands among the quiet ticks", gap, landing[gap]));
  end
  foreach (streams[number]) begin
    for (int k = 0; k < 512; k++) expected[number][k] = 0;
    for (int tick = quiet_last[0] + 1; tick < quiet_first[1]; tick++) begin
      bin = model_bin(tick, streams[number]);
      if (bin < 0) begin
        check(1'b0, $sformatf("model tick %0d missing", tick));
        break;
      end
      expected[number][bin]++;
    end
    peak[number] = 1;
    for (int k = 1; k < 512; k++) if (expected[number][k] > expected[number][peak[number]]) peak[number] = k;
  end

  // occupied bins of the first stream, largest of the second
  top = 511;
  while (top > 0 && expected[0][top] == 0) top--;
  check(top > 8, $sformatf("expected counts reach bin %0d", top));
  for (int k = 0; k <= top + 2; k++) begin
    read(HISTOGRAM + 24'h400 * streams[0] + 24'(2 * k), value);
    if (k == 0)
      check(value >= expected[0][0] && value <= expected[0][0] + quiet_last[0] - quiet_first[0] + quiet_last[1] -
            quiet_first[1] + 2, $sformatf("stream %0d bin 0: %0d, expected %0d plus quiet ticks", streams[0], value,
                                          expected[0][0]));
    else
      check(value == expected[0][k], $sformatf("stream %0d bin %0d: %0d, expected %0d", streams[0], k, value,
                                               expected[0][k]));
  end
  expect_read(HISTOGRAM + 24'h400 * streams[0] + 24'(2 * peak[0] + 1), 32'hFFFF_FFFF, 0, "count bits 35:32");
  expect_read(HISTOGRAM + 24'h400 * streams[0] + 24'(2 * 511), 32'hFFFF_FFFF, 0, "bin 511");
  for (int k = peak[1] - 3; k <= peak[1] + 3; k++)
    if (k >= 0) expect_read(HISTOGRAM + 24'h400 * streams[1] + 24'(2 * k), 32'hFFFF_FFFF, 32'(expected[1][k]),
                $sformatf("stream %0d bin %0d", streams[1], k));

  // the frozen counts hold while traffic runs on
  expect_read(HISTOGRAM + 24'h400 * streams[0] + 24'(2 * peak[0]), 32'hFFFF_FFFF, 32'(expected[0][peak[0]]),
              "frozen count after the reads");
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after the histogram reads");
endtask
`endif

// trim writes in traffic: TRIM_I and TRIM_Q of a stream land in different
// frames, and each frame at the predistorter output takes the values written
// before it, which the model takes on the same frames
task automatic case_trim();
  logic [31:0] value;
  int taken;
  bring_up(FULL);
  traffic(20us);
  taken = trims.size();
  write(TRIM_I + 3, 32'd12000);
  write(TRIM_Q + 3, 32'(-4000) & 32'h1FFFF);
  traffic(10us);
  write(TRIM_Q + 0, 32'd3000);
  write(TRIM_I + 6, 32'(-16384) & 32'h1FFFF);
  write(TRIM_Q + 6, 32'd777);
  traffic(30us);
  expect_read(TRIM_I + 3, 32'h1FFFF, 32'd12000, "TRIM_I 3");
  expect_read(TRIM_Q + 6, 32'h1FFFF, 32'd777, "TRIM_Q 6");
  check(trims.size() - taken == 5, $sformatf("%0d trim changes taken in traffic, expected 5", trims.size() - taken));
  check(release_count == 1 && enable_falls == 0, "one release, enables never fell");
endtask

task automatic run_case(input string name);
  case (name)
    "normal": case_normal();
    "crc": case_crc();
    "link_loss": case_link_loss();
    "drift": case_drift();
    "frequency_step": case_frequency_step();
    "reset_link": case_reset(0);
    "reset_loop": case_reset(1);
    "reset_dpd": case_reset(2);
    "reset_adc": case_reset(3);
    "swap": case_swap();
    "phases": case_phases();
    "gate": case_gate();
    "trim": case_trim();
`ifndef GATE
    "stall": case_stall();
    "host_reset_expand": case_host_reset_expand();
    "loop_reset_swap": case_loop_reset_swap();
    "capture_loopback": case_capture_loopback();
    "frozen_histogram": case_frozen_histogram();
    "link_errors": case_link_errors();
    "pass_enable": case_pass_enable();
`endif
    default: $fatal(1, "unknown case %s", name);
  endcase
endtask

// host registers: the edges of the map, read-only and write-only registers
// and the read-back of the expander coefficients
task automatic check_host_registers();
  logic [31:0] value;
  logic [23:0] unowned [4];
  logic [23:0] write_only [3];
  logic [31:0] coefficients [6];
  unowned = '{24'h00000B, 24'h000017, 24'h050000, 24'h3F0000};
  write_only = '{SWAP_REQ, EXP_CTRL, DPD_TABLE + 24'h0001};
  coefficients = '{32'h5A7F_FFFF, 32'h0080_0000, 32'hA512_3456, 32'h00FE_DCBA, 32'h0000_0001, 32'hFFFF_FFFF};

  clear_errors();
  foreach (unowned[index]) begin
    read(unowned[index], value);
    check(value == 0, $sformatf("read of unowned address %h returned %h", unowned[index], value));
    expect_read(ERROR, 32'h1F, 32'h01, $sformatf("ERROR after the read of unowned address %h", unowned[index]));
    if (index == 0) begin
      write(ERROR, 32'h0);
      expect_read(ERROR, 32'h1F, 32'h01, "ERROR bit 0 kept by a write of zero");
    end
    write(ERROR, 32'h1);
    expect_read(ERROR, 32'h1F, 32'h00, "ERROR bit 0 cleared by a write of one");
  end
  write(24'h050001, 32'h1234);
  expect_read(ERROR, 32'h1F, 32'h01, "ERROR after a write to an unowned address");
  clear_errors();

  // a write to a read-only register is ignored
  write(ID, 32'h0);
  write(24'h000001, 32'(VARIANT == 0));
  write(STATUS, 32'hFFFF_FFFF);
  expect_read(ID, 32'hFFFF_FFFF, 32'h5345_4731, "ID after a write");
  expect_read(24'h000001, 32'hFFFF_FFFF, VARIANT, "VARIANT after a write");
  expect_read(STATUS, 32'h7F, 32'h10, "STATUS after a write");
  expect_read(RESET_CTRL, 32'hFFFF_FFFF, 0, "RESET_CTRL with no reset requested");

  foreach (write_only[index])
    expect_read(write_only[index], 32'hFFFF_FFFF, 0, "write-only register");
  expect_read(ERROR, 32'h1F, 32'h00, "ERROR after the writes to read-only registers and the write-only reads");

  // 24-bit signed coefficients, bits 31:24 of the write ignored
  foreach (coefficients[k]) write(EXP_COEF + 24'(k), coefficients[k]);
  foreach (coefficients[k])
    expect_read(EXP_COEF + 24'(k), 32'hFFFF_FFFF, 32'(signed'(coefficients[k][23:0])),
                $sformatf("expander coefficient %0d", k));
  expect_read(ERROR, 32'h1F, 32'h00, "ERROR after the coefficient writes");
endtask

`ifndef GATE
int   dpd_table_writes = 0;
logic [13:0] dpd_table_address;

always @(posedge dut.host_clk)
  if (dut.dpd_we) begin
    dpd_table_writes++;
    dpd_table_address = dut.dpd_addr;
  end

// refusals while the expander writes stream 0 (table swap chapter, S7)
task automatic expander_refusals();
  logic [31:0] value;
  read(STATUS, value);
  check(value[6] && !value[5], $sformatf("expander busy, no swap pending before the refusals (STATUS %h)", value));
  clear_errors();
  write(EXP_CTRL, 32'h8000_0002);
  expect_read(ERROR, 32'h1F, 32'h08, "second expander start while busy");
  clear_errors();
  write(SWAP_REQ, 32'h01);
  expect_read(ERROR, 32'h1F, 32'h02, "swap of the stream that the expander writes");
  expect_read(LIVE_BANK, 32'hFF, 0, "LIVE_BANK after the refused swap");
  read(STATUS, value);
  check(value[6] && !value[5], $sformatf("expander still busy, no swap pending (STATUS %h)", value));
  clear_errors();
endtask

// refusals while the swap of antenna 0 is held pending (S6 and two swaps)
task automatic pending_refusals(input logic [7:0] live);
  logic [31:0] value;
  logic [23:0] entry;
  int writes_before;
  bit pending;

  clear_errors();
  write(SWAP_REQ, 32'h10);
  expect_read(ERROR, 32'h1F, 32'h02, "second swap while one is pending");
  expect_read(LIVE_BANK, 32'hFF, 32'(live), "LIVE_BANK after the refused second swap");
  clear_errors();

  // stream 1 is pending only in variant B, as the other stream of antenna 0
  for (int stream = 0; stream < 2; stream++) begin
    pending = live[stream];
    entry = DPD_TABLE + 24'(2 * ((4 * stream + 1) * 256 + 77));
    writes_before = dpd_table_writes;
    write(entry, 32'h0_1234);
    expect_read(ERROR, 32'h1F, 32'h00, $sformatf("DPD_TABLE I word of stream %0d", stream));
    write(entry + 1, 32'h1_5678);
    expect_read(ERROR, 32'h1F, pending ? 32'h04 : 32'h00, $sformatf("DPD_TABLE Q word of stream %0d, %s", stream,
                                                                      pending ? "pending" : "not pending"));
    check(dpd_table_writes == writes_before + (pending ? 0 : 1),
          $sformatf("stream %0d: %0d predistorter table writes", stream, dpd_table_writes - writes_before));
    if (!pending)
      check(dpd_table_address == {3'(stream), 2'd1, !live[stream], 8'd77},
            $sformatf("stream %0d: entry written at %h", stream, dpd_table_address));
    clear_errors();
  end

  writes_before = table_writes;
  write(EXP_CTRL, 32'h8000_0000);
  expect_read(ERROR, 32'h1F, 32'h08, "expander start on a pending stream");
  read(STATUS, value);
  check(!value[6] && value[5], $sformatf("expander idle, swap still pending (STATUS %h)", value));
  check(table_writes == writes_before, "no predictor write after the refused start");
  clear_errors();
endtask
`endif

`ifndef GATE
// bit errors and missed slots on the link
localparam logic [23:0] MISSED_SLOTS = 24'h010004;
localparam logic [23:0] GAP_FRAMES_REGISTER = 24'h020001;

// reader outcome of the frame sent in a slot: 1 filler, 0 data, -1 not played
function automatic int played_as(input int frame);
  for (int row = played.size() - 1; row >= 0 && row >= played.size() - 2000; row--)
    if ((played[row].frame & 16'hFFFF) == number_of(frame)) return int'(played[row].gap);
  return -1;
endfunction

// link registers against the missed slots so far
task automatic expect_missed(input int missed, input int lanes, input string what);
  logic [31:0] value;
  read(MISSED_SLOTS, value);
  check(value[15:0] == missed && value[20:16] == lanes,
        $sformatf("%s: MISSED_SLOTS %h, expected %0d slots, lanes %b", what, value, missed, 5'(lanes)));
endtask

task automatic expect_link_registers(input int fillers, input string what);
  logic [31:0] value;
  read(GAP_FRAMES_REGISTER, value);
  check(value == fillers, $sformatf("%s: GAP_FRAMES %0d, expected %0d", what, value, fillers));
  read(CRC_ERRORS, value);
  check(value == 0, $sformatf("%s: CRC_ERRORS %0d, bridged slots are not counted", what, value));
  read(LINK_STATUS, value);
  check(value[0], $sformatf("%s: LINK_STATUS %h with frame lock", what, value));
endtask

// Missed slots that frame lock bridges: each is one filler frame in its own
// place, the ramp only closes around it as the model has it, and nothing re-arms.
task automatic bridged_slots(input int first, input int count, input int missed, input int lanes, input string what);
  int fillers_before, releases_before, falls_before, free_before, exact_before;
  fillers_before = filler_frames_played;
  releases_before = release_count;
  falls_before = enable_falls;
  free_before = ticks_free;
  exact_before = ticks_exact;
  #(wire_after(first + count) + 12us - $realtime);
  check(filler_frames_played == fillers_before + count,
        $sformatf("%s: %0d filler frames played, expected %0d", what, filler_frames_played - fillers_before, count));
  for (int frame = first - 1; frame <= first + count; frame++)
    check(played_as(frame) == (frame >= first && frame < first + count),
          $sformatf("%s: frame %0d played as %0d", what, number_of(frame), played_as(frame)));
  check(ticks_free == free_before && ticks_exact > exact_before + 300,
        $sformatf("%s: %0d dac ticks exact since the error, none ramp-free", what, ticks_exact - exact_before));
  check(release_count == releases_before && enable_falls == falls_before && pa_enable == 8'hFF,
        $sformatf("%s: no re-arm, enables high", what));
  expect_missed(missed, lanes, what);
endtask

// Missed slots up to the loss count: lock lost, ramp to zero and enables low
// within 10 us of the end of the last framed slot, then re-armed at the
// same latency.
task automatic lost_slots(input int first, input int losses, input string what);
  real framed_end;
  int releases_before;
  releases_before = release_count;
  framed_end = wire_after(first);
  #(framed_end - $realtime);
  disturbed = 1'b1;
  #(framed_end + 10us - $realtime);
  check(pa_enable == 0 && enable_fall > framed_end,
        $sformatf("%s: enables low 10 us after the last framed slot", what));
  check(last_nonzero < framed_end + 10us, $sformatf("%s: outputs at zero %0.3f us after the last framed slot",
                                                    what, (last_nonzero - framed_end) / 1.0e6));
  $display("%s: outputs at zero %0.3f us, enables low %0.3f us after the last framed slot ended", what,
           (last_nonzero - framed_end) / 1.0e6, (enable_fall - framed_end) / 1.0e6);
  #(RELOCK_TRAINING);
  traffic(40us);
  check(release_count == releases_before + 1 && release_checked == release_count,
        $sformatf("%s: %0d releases after the loss, expected one", what, release_count - releases_before));
  check(latency - latency_first < 1000.0 && latency_first - latency < 1000.0,
        $sformatf("%s: latency %0.3f ns after the re-arm, %0.3f ns before", what, latency / 1000.0,
                  latency_first / 1000.0));
  check(pa_enable == 8'hFF, $sformatf("%s: enables up after the re-arm", what));
  expect_counts(0, losses, what);
endtask

task automatic case_link_errors();
  logic [31:0] value;
  int first;
  bring_up(FULL);
  write(GAP_FRAMES_REGISTER, 0);
  traffic(10us);

  // one damaged sync word, then one damaged frame number on lane 0, which
  // the numbers of the other lanes are compared against
  first = frame_after(2.0 * FRAME_TIME);
  tx.inject_sync_error(first, 5'b01000);
  bridged_slots(first, 1, 1, 5'b01000, "sync word error on lane 3");
  first = frame_after(2.0 * FRAME_TIME);
  tx.inject_number_error(first, 5'b00001);
  bridged_slots(first, 1, 2, 5'b01000, "frame number error on lane 0");

  // two missed slots in a row, the most that lock bridges
  first = frame_after(2.0 * FRAME_TIME);
  tx.inject_sync_error(first, 5'b00010);
  tx.inject_number_error(first + 1, 5'b10000);
  bridged_slots(first, 2, 4, 5'b01010, "two missed slots");
  first = frame_after(2.0 * FRAME_TIME);
  tx.idle_from = first;
  tx.idle_count = 2;
  bridged_slots(first, 2, 6, 5'b11111, "two idle slots");
  expect_link_registers(6, "bridged slots");
  expect_counts(0, 0, "bridged slots");

  // The third missed slot in a row clears frame lock. Each lane misses its
  // sync word once, so the lanes stay aligned and the loss count decides.
  write(MISSED_SLOTS, 0);
  first = frame_after(2.0 * FRAME_TIME);
  tx.inject_sync_error(first, 5'b00100);
  tx.inject_sync_error(first + 1, 5'b00001);
  tx.inject_sync_error(first + 2, 5'b01000);
  lost_slots(first, 1, "three missed slots");
  read(MISSED_SLOTS, value);
  check(value == 32'h000D_0003, $sformatf("three missed slots: MISSED_SLOTS %h, expected 000d0003", value));

  // A silent transmitter: the lanes give up at their fourth missed sync word,
  // which stops the deskew near the end of the third slot.
  write(MISSED_SLOTS, 0);
  first = frame_after(2.0 * FRAME_TIME);
  tx.idle_from = first;
  tx.idle_count = 6;
  lost_slots(first, 2, "six idle slots");
  read(MISSED_SLOTS, value);
  $display("six idle slots: MISSED_SLOTS %h", value);
  check((value[15:0] == 2 || value[15:0] == 3) && value[20:16] == 5'b11111,
        $sformatf("six idle slots: MISSED_SLOTS %h, expected two or three slots on every lane", value));

  // traffic after both losses
  write(GAP_FRAMES_REGISTER, 0);
  traffic(10us);
  expect_missed(value[15:0], 5'b11111, "after the losses");
  expect_link_registers(0, "after the losses");
  check(enable_falls == 2, $sformatf("enables fell %0d times, expected 2", enable_falls));
endtask

// One idle slot is bridged under frame lock. Four in a row clear it at the
// third, and the release re-arms at the latency of the first.
task automatic case_stall();
  logic [31:0] value;
  int first;
  bring_up(FULL);
  write(MISSED_SLOTS, 0);
  traffic(20us);

  first = frame_after(2.0 * FRAME_TIME);
  tx.idle_from = first;
  tx.idle_count = 1;
  bridged_slots(first, 1, 1, 5'b11111, "one idle slot");
  expect_counts(0, 0, "one idle slot");

  first = frame_after(2.0 * FRAME_TIME);
  tx.idle_from = first;
  tx.idle_count = 4;
  lost_slots(first, 1, "four idle slots");
  read(MISSED_SLOTS, value);
  check((value[15:0] == 3 || value[15:0] == 4) && value[20:16] == 5'b11111,
        $sformatf("four idle slots: MISSED_SLOTS %h, expected three or four slots on every lane", value));
  check(release_count == 2, $sformatf("%0d releases, expected 2", release_count));
  check(enable_falls == 1, $sformatf("enables fell %0d times, expected 1", enable_falls));
endtask
`endif

`ifndef GATE
// CFR pass enables toggled in traffic
localparam real LOOP_PERIOD = 1.0e6 / 92.16;

// Changes of CFR_CTRL bit 0 and frame starts at each pass input, in loop_clk
// edges. A change made at edge c is taken at the first frame start after c.
longint loop_edge = 0;
real    frame_start_time [2] = '{0.0, 0.0};
logic   control_seen [2] = '{1'b0, 1'b0};
longint control_edge [2];
real    control_time [2];
bit     control_waiting [2] = '{1'b0, 1'b0};
int     taken_frame [2];
int     taken_offset [2];
int     takes [2] = '{0, 0};

always @(posedge dut.loop_clk) begin
  logic control [2];
  bit strobe [2];
  seginus_pkg::tick_t tick [2];
  loop_edge++;
  control = '{`PROBE_PASS1_CTRL, `PROBE_PASS2_CTRL};
  strobe = '{`PROBE_PASS1_STROBE, `PROBE_PASS2_STROBE};
  tick = '{`PROBE_PASS1_TICK, `PROBE_PASS2_TICK};
  for (int pass = 0; pass < 2; pass++) begin
    if (control[pass] !== control_seen[pass]) begin
      control_seen[pass] = control[pass];
      control_edge[pass] = loop_edge - 1;
      control_time[pass] = $realtime - LOOP_PERIOD;
      control_waiting[pass] = 1'b1;
    end
    if (strobe[pass] && tick[pass].frame_start) begin
      frame_start_time[pass] = $realtime;
      if (control_waiting[pass]) begin
        taken_frame[pass] = widen(tick[pass].frame, current_frame);
        taken_offset[pass] = int'(loop_edge - control_edge[pass]);
        control_waiting[pass] = 1'b0;
        takes[pass]++;
      end
    end
  end
end

function automatic real frame_start_after(input int pass, input real earliest);
  real start;
  start = frame_start_time[pass];
  while (start < earliest) start += 60.0 * LOOP_PERIOD;
  return start;
endfunction

// CS rise to the register change, measured at every toggle
real enable_latency = 300000.0;
int  landed_offsets [$];

// One CFR_CTRL write whose register change is aimed at `offset` loop_clk
// edges before a frame start at the pass input: 1 is the last edge that is
// taken by that frame, 60 the frame start edge itself, taken one frame later.
task automatic toggle_enable(input int pass, input bit on, input int offset);
  logic [31:0] ignored, state;
  real target, close, start;
  int index, previous;
  string what;
  index = pass - 1;
  previous = takes[index];
  what = $sformatf("pass %0d enable %0d", pass, on);
  host.open_write(CFR_BASE + 24'h100 * (pass - 1), 32'(on));
  target = frame_start_after(index, $realtime + enable_latency + (offset + 10) * LOOP_PERIOD) - offset * LOOP_PERIOD -
           enable_latency;
  #(target - $realtime);
  close = $realtime;
  host.close_access(ignored);
  start = $realtime;
  while (takes[index] == previous && $realtime - start < 5us) #(100ns);
  check(takes[index] == previous + 1, $sformatf("%s: taken once at the pass input", what));
  if (takes[index] != previous + 1) return;
  enable_latency = control_time[index] - close;
  landed_offsets.push_back(taken_offset[index]);
  $display("%s: register changed %0.1f ns after the CS rise, %0d edges before the frame start (aimed %0d), frame %0d",
           what, enable_latency / 1000.0, taken_offset[index], offset, taken_frame[index]);

  // the change the model was given is the one taken
  check(enables.size() > 0 && enables[enables.size() - 1].frame == taken_frame[index] &&
        enables[enables.size() - 1].mask[1:0] == {1'(index), on},
        $sformatf("%s: the model takes the change at frame %0d", what, taken_frame[index]));
  read(CFR_BASE + 24'h100 * (pass - 1) + 24'h6, state);
  check(state[7:0] == taken_frame[index][7:0] && state[8] == on && state[31] && !(on && state[9]),
        $sformatf("%s: CFR_STATE %h names frame %0d", what, state, taken_frame[index]));
endtask

// a setting write that the specification refuses while the pass is not idle
task automatic refused_setting(input logic [23:0] address, input bit readable, input logic [31:0] value,
                               input string what);
  logic [31:0] previous, readback, error;
  if (readable) read(address, previous);
  clear_errors();
  write(address, value);
  read(ERROR, error);
  check(error[0], $sformatf("%s: write to %h refused with ERROR bit 0 (ERROR %h)", what, address, error));
  if (readable) begin
    read(address, readback);
    check(readback == previous, $sformatf("%s: %h reads %h after the refused write, expected %h", what, address, readback,
                                     previous));
  end
endtask

// the same write while the pass is idle lands, and the old value is put back
task automatic idle_setting(input logic [23:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
  logic [31:0] previous, readback, error;
  read(address, previous);
  clear_errors();
  write(address, value);
  read(address, readback);
  check((readback & mask) == (value & mask), $sformatf("%s: %h reads %h while idle, expected %h", what, address,
                                                    readback & mask, value & mask));
  write(address, previous);
  read(address, readback);
  check(readback == previous, $sformatf("%s: %h reads %h after the restore, expected %h", what, address, readback, previous));
  read(ERROR, error);
  check(error == 0, $sformatf("%s: ERROR %h after the writes while idle", what, error));
endtask

task automatic case_pass_enable();
  logic [31:0] value;
  logic [23:0] pass1, pass2;
  bit near, missed;
  pass1 = CFR_BASE;
  pass2 = CFR_BASE + 24'h100;
  bring_up(FULL);
  traffic(10us);

  // settings of a running pass are refused
  refused_setting(pass1 + 24'h2, 1'b1, 32'd150_000_000, "pass 1 CFR_T2 while enabled");
  refused_setting(pass2 + 24'h3, 1'b1, 32'd9, "pass 2 CFR_K while enabled");
  refused_setting(pass1 + 24'h20, 1'b1, 32'd100, "pass 1 CFR_PULSE centre while enabled");
  refused_setting(CFR_SCALE + 24'h100, 1'b0, 32'd4095, "pass 2 CFR_SCALE entry 0 while enabled");

  // enables toggled at both ends of a frame and inside it
  toggle_enable(1, 1'b0, 1);
  toggle_enable(2, 1'b0, 60);
  toggle_enable(1, 1'b1, 60);
  toggle_enable(2, 1'b1, 1);
  toggle_enable(1, 1'b0, 31);
  toggle_enable(2, 1'b0, 2);

  // both passes idle: settings land, no peak is counted
  read(pass2 + 24'h6, value);
  check(value[9], $sformatf("pass 2 idle once disabled (CFR_STATE %h)", value));
  idle_setting(pass1 + 24'h2, 32'd150_000_000, 32'hFFFF_FFFF, "pass 1 CFR_T2");
  idle_setting(pass2 + 24'h3, 32'd9, 32'h1F, "pass 2 CFR_K");
  idle_setting(pass2 + 24'h13, 32'd100, 32'hFFF, "pass 2 CFR_PULSE 3");
  write(pass1 + 24'h5, 0);
  write(pass2 + 24'h5, 0);
  traffic(5us);
  expect_read(pass1 + 24'h5, 32'hFFFF_FFFF, 0, "pass 1 CFR_PEAKS while disabled");
  expect_read(pass2 + 24'h5, 32'hFFFF_FFFF, 0, "pass 2 CFR_PEAKS while disabled");

  toggle_enable(1, 1'b1, 59);
  toggle_enable(2, 1'b1, 17);
  traffic(5us);

  toggle_enable(2, 1'b0, 44);
  toggle_enable(1, 1'b0, 1);
  toggle_enable(1, 1'b1, 3);
  toggle_enable(2, 1'b1, 60);
  traffic(10us);
  expect_peaks(1);
  expect_peaks(2);

  // the aims reached both sides of a frame start
  near = 1'b0;
  missed = 1'b0;
  foreach (landed_offsets[number]) begin
    if (landed_offsets[number] <= 2) near = 1'b1;
    if (landed_offsets[number] >= 59) missed = 1'b1;
  end
  check(near && missed, $sformatf("changes landed within two edges before a frame start (%0d) and at or after one (%0d)",
                                  near, missed));
  expect_read(ERROR, 32'hFFFF_FFFF, 0, "ERROR after the toggles");
  expect_counts(0, 0, "pass enable");
  check(release_count == 1 && enable_falls == 0, "one release, enables never fell");
endtask
`endif
