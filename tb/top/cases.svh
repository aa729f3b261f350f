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

task automatic case_stall();
  int first;
  bring_up(FULL);
  traffic(20us);
  first = frame_after(2.0 * FRAME_TIME);
  disturbed = 1'b1;
  tx.idle_from = first;
  tx.idle_count = 1;
  traffic(60us);
  first = frame_after(2.0 * FRAME_TIME);
  disturbed = 1'b1;
  tx.idle_from = first;
  tx.idle_count = 4;
  traffic(60us);
  check(release_count == 3, $sformatf("%0d releases, expected 3", release_count));
  check(enable_falls == 2, $sformatf("enables fell %0d times, expected 2", enable_falls));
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

// one access right after a reset: completes with the value or is refused
task automatic probe_access(input int domain, input bit expect_value, input string what);
  logic [31:0] value, error;
  clear_errors();
  case (domain)
    0: read(LINK_STATUS, value);
    1: read(CFR2_T, value);
    2: read(HOLD_FRAMES, value);
    default: read(NCO_FREQ, value);
  endcase
  read(ERROR, error);
  if (error[0]) begin
    check(value == 0, $sformatf("%s: refused access reads %h, expected zero", what, value));
    check(!expect_value, $sformatf("%s: access refused after the domain was ready", what));
  end else begin
    case (domain)
      0: check((value & ~32'h1F01) == 0, $sformatf("%s: LINK_STATUS %h", what, value));
      1: check(value == 32'h1234 || (!expect_value && value == 0), $sformatf("%s: CFR_T of pass 2 reads %h", what, value));
      2: check(value == 16, $sformatf("%s: HOLD_FRAMES reads %0d", what, value));
      default: check(value == 32'h1234_5678 || (!expect_value && value == 0),
                     $sformatf("%s: NCO_FREQ reads %h", what, value));
    endcase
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

task automatic case_reset(input int domain);
  logic [31:0] value;
  real start;
  int releases_before;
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
  wait_ready(100.0e6);
  restore_probe_register(domain);
  probe_access(domain, 1'b1, "access after the domain is ready");
  // a dpd reset clears the enable mask
  if (domain == 2)
    write(PA_ENABLE_MASK, 32'hFF);
  traffic(40us);
  if (domain == 3) begin
    check(release_count == releases_before && enable_falls == 0, "an adc reset leaves the transmit path alone");
  end else begin
    check(release_count == releases_before + 1, $sformatf("%0d releases after the reset, expected one",
                                                          release_count - releases_before));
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

task automatic run_case(input string name);
  case (name)
    "normal": case_normal();
    "crc": case_crc();
    "stall": case_stall();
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
    default: $fatal(1, "unknown case %s", name);
  endcase
endtask
