`timescale 1ps/1fs

module link_tb;
  import seginus_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 20)
        $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // lane skew in bits, and the test's own faults
  int skew [5] = '{0, 5, 22, 13, 37};
  int crc_fault_frame = 30;
  int number_fault_frame = 46;
  int sync_fault_frame = 60;
  real stop_time = 45.3e6;
  real stop_length = 3.0e6;
  real link_reset_time = 75.0e6;
  int idle_frame = 132;
  int idle_run_frame = 140;
  int idle_run_length = 4;
  real loop_reset_time = 110.0e6;
  real end_time = 135.0e6;
  localparam logic [15:0] FIRST_NUMBER = 16'hFFE0;

  initial begin
    if ($test$plusargs("wide_skew"))
      skew[4] = 70;
    if ($test$plusargs("no_stop"))
      stop_length = 0.0;
  end

  // idle slots carry no sync word and all-zero bits on every lane
  function automatic bit idle(input int index);
    return index == idle_frame || (index >= idle_run_frame && index < idle_run_frame + idle_run_length);
  endfunction

  // board clocks
  real link_period = 1.0e6 / 122.88;
  real cleaner_period = 1.0e6 / 122.88;
  real adc_period = 1.0e6 / 122.88;
  bit  link_run = 1'b1;
  logic link_clk_p = 1'b0;
  logic cleaner_clk_p = 1'b0;
  logic adc_clk_p = 1'b0;

  initial forever begin
    if (link_run) begin
      #(link_period / 2.0);
      link_clk_p = !link_clk_p;
    end else begin
      link_clk_p = 1'b0;
      wait (link_run);
    end
  end

  real cleaner_phase = 1234.5;

  initial begin
    void'($value$plusargs("cleaner_phase=%f", cleaner_phase));
    #(cleaner_phase + 1.0);
    forever #(cleaner_period / 2.0) cleaner_clk_p = !cleaner_clk_p;
  end

  initial begin
    #777.0;
    forever #(adc_period / 2.0) adc_clk_p = !adc_clk_p;
  end

  // transmitter
  function automatic logic [15:0] crc_bits(input logic [15:0] crc, input logic [287:0] data);
    logic [15:0] next;
    next = crc;
    for (int k = 287; k >= 0; k--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[k]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  function automatic logic [15:0] pattern_i(input logic [7:0] frame, input int row, input int stream);
    return {frame, 1'b0, 3'(row), 1'b1, 3'(stream)};
  endfunction

  function automatic logic [15:0] pattern_q(input logic [7:0] frame, input int row, input int stream);
    return {~frame, 1'b1, 3'(stream), 1'b0, 3'(row)};
  endfunction

  function automatic logic [319:0] build_frame(input int index, input int lane);
    logic [15:0]  number;
    logic [255:0] data;
    logic [15:0]  crc;
    if (idle(index))
      return '0;
    number = FIRST_NUMBER + 16'(index);
    if (index == number_fault_frame && lane == 3)
      number = number + 16'd1;
    for (int j = 0; j < 8; j++)
      data[255 - 32 * j -: 32] = {pattern_i(number[7:0], lane, j), pattern_q(number[7:0], lane, j)};
    crc = crc_bits(16'hFFFF, {number, 16'h0000, data});
    if (index == crc_fault_frame && lane == 2)
      data[100] = !data[100];
    return {(index == sync_fault_frame && lane == 1) ? 16'hF629 : 16'hF628, number, 16'h0000, data, crc};
  endfunction

  logic [4:0]   link_data_p = '0;
  longint       bit_count = 0;
  logic [319:0] lane_frame [5];
  int           lane_index [5] = '{-1, -1, -1, -1, -1};
  real          sent_time [int];
  int           sent_last = -1;

  always @(posedge link_clk_p) begin
    for (int k = 0; k < 4; k++) begin
      #(k == 0 ? link_period / 8.0 : link_period / 4.0);
      for (int lane = 0; lane < 5; lane++) begin
        longint position;
        int index;
        position = bit_count + longint'(k) - longint'(skew[lane]);
        if (position < 0)
          link_data_p[lane] = 1'b0;
        else begin
          index = int'(position / 320);
          if (index != lane_index[lane]) begin
            lane_frame[lane] = build_frame(index, lane);
            lane_index[lane] = index;
          end
          if (lane == 0 && position % 320 == 0) begin
            sent_time[index] = $realtime;
            sent_last = index;
          end
          link_data_p[lane] = lane_frame[lane][319 - int'(position % 320)];
        end
      end
    end
    bit_count += 4;
  end

  // device
  logic [3:0] reset_request = '0;
  logic link_eclk, link_clk, dac_eclk, dpd_clk, marker_clk, loop_clk, host_clk, adc_clk;
  logic link_rst, loop_rst, dpd_rst, adc_rst, host_rst, power_on, loop_por, dpd_por;
  logic [2:0] clock_status;
  logic [3:0] domain_in_reset;

  clocks #(.POWER_ON_CYCLES(64)) clocks (.*);

  logic        marker_toggle;
  logic [7:0]  marker_frame;
  logic        link_locked;
  logic        link_cfg_valid = 1'b0;
  logic        link_cfg_write = 1'b0;
  logic [15:0] link_cfg_addr = '0;
  logic [31:0] link_cfg_wdata = '0;
  logic        link_cfg_ready;
  logic [31:0] link_cfg_rdata;
  tick_t       stream_word;
  logic        stream_strobe;
  logic        loop_cfg_valid = 1'b0;
  logic        loop_cfg_write = 1'b0;
  logic [15:0] loop_cfg_addr = '0;
  logic [31:0] loop_cfg_wdata = '0;
  logic        loop_cfg_ready;
  logic [31:0] loop_cfg_rdata;

  link dut (.*);

  // register access
  task automatic link_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] data);
    @(posedge link_clk);
    link_cfg_valid <= 1'b1;
    link_cfg_write <= write;
    link_cfg_addr <= address;
    link_cfg_wdata <= value;
    @(posedge link_clk);
    link_cfg_valid <= 1'b0;
    data = 'x;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (link_cfg_ready) begin
        data = link_cfg_rdata;
        break;
      end
      @(posedge link_clk);
    end
    check(!$isunknown(data), $sformatf("link register %h answered", address));
  endtask

  task automatic loop_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] data);
    @(posedge loop_clk);
    loop_cfg_valid <= 1'b1;
    loop_cfg_write <= write;
    loop_cfg_addr <= address;
    loop_cfg_wdata <= value;
    @(posedge loop_clk);
    loop_cfg_valid <= 1'b0;
    data = 'x;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (loop_cfg_ready) begin
        data = loop_cfg_rdata;
        break;
      end
      @(posedge loop_clk);
    end
    check(!$isunknown(data), $sformatf("loop register %h answered", address));
  endtask

  // sent frame with a given low byte, the newest one
  function automatic int sent_index(input logic [7:0] frame);
    for (int index = sent_last; index > sent_last - 256 && index >= 0; index--)
      if (8'(FIRST_NUMBER + 16'(index)) == frame)
        return index;
    return -1;
  endfunction

  // reader output
  int   since_strobe = 0;
  bit   strobes_started = 1'b0;
  int   row = 0;
  bit   playing = 1'b0;
  int   last_played = -1;
  logic [7:0] last_number;
  bit   numbered = 1'b0;
  int   data_frames = 0;
  int   gap_frames_seen = 0;
  bit   crc_fault_seen = 1'b0;
  real  latency_low = 1.0e12;
  real  latency_high = 0.0;
  int   opens = 0;
  int   closes = 0;
  real  close_time [$];
  real  open_time [$];
  bit   was_open = 1'b0;

  always @(posedge loop_clk) begin
    if (loop_rst) begin
      since_strobe = 0;
      strobes_started = 1'b0;
      playing = 1'b0;
      numbered = 1'b0;
    end else begin
      since_strobe++;
      if (stream_strobe) begin
        if (strobes_started)
          check(since_strobe == 12, $sformatf("strobe spacing %0d", since_strobe));
        strobes_started = 1'b1;
        since_strobe = 0;
        check(!$isunknown(stream_word), "stream word known");
        check(stream_word.bank == '0, "bank zero");

        if (stream_word.frame_start) begin
          if (playing)
            check(row == 5, $sformatf("data frame of %0d rows", row));
          row = 0;
          playing = !stream_word.gap;

          // a filler frame takes the number after the frame before it
          if (numbered && stream_word.gap)
            check(stream_word.frame == last_number + 8'd1,
                  $sformatf("filler %h after frame %h", stream_word.frame, last_number));
          numbered = numbered || !stream_word.gap;
          last_number = stream_word.frame;
          if (!stream_word.gap) begin
            int index;
            real latency;
            index = sent_index(stream_word.frame);
            check(index >= 0 && index >= sent_last - 3,
                  $sformatf("frame %h is recent (sent %0d, newest %0d)", stream_word.frame, index, sent_last));
            check(index > last_played, $sformatf("frame %h follows the last played", stream_word.frame));
            if (index >= 0) begin
              latency = $realtime - sent_time[index];
              if (latency < latency_low) latency_low = latency;
              if (latency > latency_high) latency_high = latency;
              last_played = index;
              latency = $realtime - commit_time[stream_word.frame];
              if (latency < buffer_low) buffer_low = latency;
              if (latency > buffer_high) buffer_high = latency;
            end
            data_frames++;
          end else begin
            int index;
            gap_frames_seen++;
            index = sent_index(stream_word.frame);
            if (index == crc_fault_frame) begin
              crc_fault_seen = 1'b1;
              check(dut.reader.open, "reader open while the bad frame plays");
            end
          end
        end

        for (int s = 0; s < STREAMS; s++)
          if (stream_word.gap)
            check(stream_word.i[s] == '0 && stream_word.q[s] == '0, "filler is zero");
          else
            check(stream_word.i[s] == pattern_i(stream_word.frame, row, s) &&
                  stream_word.q[s] == pattern_q(stream_word.frame, row, s),
                  $sformatf("frame %h row %0d stream %0d data %h %h", stream_word.frame, row, s,
                            stream_word.i[s], stream_word.q[s]));
        row++;
      end
    end

    if (dut.reader.open && !was_open) begin
      opens++;
      open_time.push_back($realtime);
    end
    if (!dut.reader.open && was_open) begin
      closes++;
      close_time.push_back($realtime);
    end
    was_open = dut.reader.open;
  end

  // commit times by frame number, for the buffer latency
  real commit_time [256];
  real buffer_low = 1.0e12;
  real buffer_high = 0.0;

  always @(posedge link_clk)
    if (dut.receiver.commit) begin
      int index;
      commit_time[dut.receiver.ended_number[7:0]] = $realtime;
      index = sent_index(dut.receiver.ended_number[7:0]);
      check(index >= sent_last - 2 && dut.receiver.ended_number == FIRST_NUMBER + 16'(index) && !idle(index) &&
            index != sync_fault_frame && index != number_fault_frame,
            $sformatf("commit of frame %h (sent %0d, newest %0d)", dut.receiver.ended_number, index, sent_last));
    end

  // falls of the frame lock outside the link reset
  int lock_falls = 0;
  logic lock_last = 1'b0;

  always @(posedge link_clk) begin
    if (lock_last && !link_locked && !link_rst)
      lock_falls++;
    lock_last = link_locked;
  end

  // commit pointer seen by the reader moves one gray step at a time
  logic [3:0] gray_last = '0;
  int         commits = 0;

  always @(posedge loop_clk) begin
    logic [3:0] gray;
    gray = dut.commit_gray;
    if (gray != gray_last) begin
      check($countones(gray ^ gray_last) == 1, $sformatf("gray step %b to %b", gray_last, gray));
      commits++;
    end
    gray_last = gray;
  end

  // marker
  int   marker_cycles = 0;
  int   markers = 0;
  logic marker_last = 1'b0;
  logic [7:0] marker_previous;

  always @(posedge link_clk) begin
    marker_cycles++;
    if (marker_toggle != marker_last) begin
      if (markers > 0 && link_locked && !link_rst) begin
        check(marker_cycles == 80, $sformatf("marker period %0d", marker_cycles));
        check(marker_frame == marker_previous + 8'd1 || marker_frame == marker_previous + 8'd2,
              $sformatf("marker frame %h after %h", marker_frame, marker_previous));
      end
      check(sent_index(marker_frame) >= sent_last - 1 && !idle(sent_index(marker_frame)),
            $sformatf("marker frame %h is current", marker_frame));
      markers++;
      marker_cycles = 0;
      marker_previous = marker_frame;
    end
    marker_last = marker_toggle;
  end

  // scenario
  logic [31:0] value;
  int          opens_before;
  int          closes_before;
  int          falls_before;

  initial begin
    wait (dut.reader.open === 1'b1);
    $display("reader open at %0.2f us", $realtime / 1.0e6);

    // single bad frame
    wait (sent_last == crc_fault_frame + 4);
    @(posedge link_clk);
    link_access(1'b0, 16'h0001, '0, value);
    check(value == 1, $sformatf("CRC_ERRORS %0d after one bad frame", value));
    link_access(1'b1, 16'h0001, '0, value);
    link_access(1'b0, 16'h0001, '0, value);
    check(value == 0, "CRC_ERRORS cleared by a write");
    check(closes == 0, "no loss from a single bad frame");
    link_access(1'b0, 16'h0000, '0, value);
    check(value == 32'h0000_1F01, $sformatf("LINK_STATUS %h", value));
    link_access(1'b0, 16'h0003, '0, value);
    check(value[15:0] == FIRST_NUMBER + 16'(sent_last - 1) || value[15:0] == FIRST_NUMBER + 16'(sent_last - 2),
          $sformatf("LAST_FRAME %h", value));
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 0, "unowned link address reads zero");

    // frame number mismatch on one lane: loss and reopen
    closes_before = closes;
    wait (sent_last == number_fault_frame + 8);
    check(closes == closes_before + 1, "frame number mismatch closes the reader once");
    check(dut.reader.open, "reader reopened after the mismatch");

    // sync word missing on one lane: not committed, loss and reopen
    closes_before = closes;
    falls_before = lock_falls;
    wait (sent_last == sync_fault_frame + 6);
    check(closes == closes_before + 1, "missing sync word closes the reader once");
    check(lock_falls == falls_before + 1, "missing sync word drops the frame lock once");
    check(dut.reader.open, "reader reopened after the missing sync word");

    // link clock stopped mid-frame
    if (stop_length > 0.0) begin
      wait ($realtime >= stop_time);
      link_run = 1'b0;
      $display("link clock stopped at %0.2f us", $realtime / 1.0e6);
      #(stop_length);
      // frames are numbered by their slot in time, so the stop skips numbers
      bit_count += 4 * longint'(stop_length / link_period);
      link_run = 1'b1;
      closes_before = closes;
      opens_before = opens;
      #(8.0e6);
      check(dut.reader.open, "reader reopened after the link clock returned");
      check(opens == opens_before + 1, "one reopen after the clock stop");
      check(open_time[open_time.size() - 1] - close_time[close_time.size() - 1] > 0.0, "reopen follows the loss");
    end

    // link reset alone
    wait ($realtime >= link_reset_time);
    reset_request[0] = 1'b1;
    #(1.0e6);
    reset_request[0] = 1'b0;
    @(negedge link_rst);
    @(posedge link_clk);
    link_access(1'b0, 16'h0002, '0, value);
    check(value == 0, "FRAMES cleared by the link reset and read in the first cycles");
    #(8.0e6);
    check(dut.reader.open, "reader reopened after the link reset");

    // one idle slot, then four
    closes_before = closes;
    falls_before = lock_falls;
    wait (sent_last == idle_frame + 6);
    check(closes == closes_before + 1, "an idle slot closes the reader once");
    check(lock_falls == falls_before + 1, "an idle slot drops the frame lock once");
    check(dut.reader.open, "reader reopened after an idle slot");
    closes_before = closes;
    wait (sent_last == idle_run_frame + idle_run_length + 10);
    check(closes == closes_before + 1, "four idle slots close the reader once");
    check(dut.reader.open && link_locked, "reader reopened and frame lock back after four idle slots");

    // loop reset alone
    wait ($realtime >= loop_reset_time);
    reset_request[1] = 1'b1;
    #(0.5e6);
    reset_request[1] = 1'b0;
    @(negedge loop_rst);
    loop_access(1'b0, 16'h0001, '0, value);
    check(value <= 1, $sformatf("GAP_FRAMES %0d just after the loop reset", value));
    #(8.0e6);
    check(dut.reader.open, "reader reopened after the loop reset");
    loop_access(1'b0, 16'h0000, '0, value);
    check(value == 1, "LOOP_STATUS open");
    loop_access(1'b0, 16'h0002, '0, value);
    check(value == 0, "unowned loop address reads zero");

    wait ($realtime >= end_time);
    check(crc_fault_seen, "bad frame played as filler with its own number");
    check(data_frames > 100, $sformatf("%0d data frames", data_frames));
    check(latency_high - latency_low < 12.0 * 1.0e6 / 92.16 + 1000.0,
          $sformatf("latency from %0.1f to %0.1f ns", latency_low / 1.0e3, latency_high / 1.0e3));
    $display("frames played %0d, filler %0d, commits %0d, markers %0d, opens %0d, closes %0d",
             data_frames, gap_frames_seen, commits, markers, opens, closes);
    $display("first bit to reader output: %0.1f to %0.1f ns", latency_low / 1.0e3, latency_high / 1.0e3);
    $display("commit to reader output: %0.1f to %0.1f ns", buffer_low / 1.0e3, buffer_high / 1.0e3);
    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link_tb FAILED");
    $display("link_tb PASSED");
    $finish;
  end

  initial begin
    #(end_time + 20.0e6);
    $fatal(1, "link_tb timed out");
  end

endmodule
