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

  // Lane skew in bits, and the test's own faults. Every lock trains the
  // sampling phase first, so each event after a lock comes one training gap
  // later than it would without training.
  localparam int TRAIN_GAP = 300;
  localparam real TRAIN_TIME = TRAIN_GAP * 320 * 1.0e6 / 491.52;
  int skew [5] = '{0, 5, 22, 13, 37};
  int crc_fault_frame = 30 + TRAIN_GAP;
  int number_fault_frame = 46 + TRAIN_GAP;
  int sync_fault_frame = 60 + TRAIN_GAP;
  int pair_frame = 66 + TRAIN_GAP;
  int triple_frame = 74 + TRAIN_GAP;
  real stop_time = 58.3e6 + 2.0 * TRAIN_TIME;
  real stop_length = 3.0e6;
  real link_reset_time = 75.0e6 + 3.0 * TRAIN_TIME;
  int idle_frame = 132 + 4 * TRAIN_GAP;
  int idle_run_frame = 140 + 4 * TRAIN_GAP;
  int idle_run_length = 4;
  real loop_reset_time = 110.0e6 + 5.0 * TRAIN_TIME;
  real end_time = 135.0e6 + 5.0 * TRAIN_TIME;
  localparam logic [15:0] FIRST_NUMBER = 16'hFFE0;

  // The eye: a bit whose sampling instant falls within eye_window around its
  // transition is taken at random. tx_phase delays every transition.
  real eye_window = 0.0;
  real tx_phase = 0.0;
  string train_case = "";
  string slot_case = "";

  initial begin
    if ($test$plusargs("wide_skew"))
      skew[4] = 70;
    if ($test$plusargs("no_stop"))
      stop_length = 0.0;
    void'($value$plusargs("eye_window=%f", eye_window));
    void'($value$plusargs("tx_phase=%f", tx_phase));
    void'($value$plusargs("train_case=%s", train_case));
    void'($value$plusargs("slot_case=%s", slot_case));
    // a training or slot case runs without the fault schedule
    if (train_case != "" || slot_case != "") begin
      crc_fault_frame = -100;
      number_fault_frame = -100;
      sync_fault_frame = -100;
      pair_frame = -100;
      triple_frame = -100;
      idle_frame = -100;
      idle_run_frame = -100;
    end
  end

  // idle slots carry no sync word and all-zero bits on every lane
  function automatic bit idle(input int index);
    return index == idle_frame || (index >= idle_run_frame && index < idle_run_frame + idle_run_length);
  endfunction

  // Missed slots: a sync word bit error on one lane, a lane carrying another
  // frame number, or a bit error in one lane's frame number. The pair stays
  // under the loss count and the triple reaches it, with the faults on
  // different lanes so that no aligner gives up its lane.
  function automatic int sync_fault_lanes(input int index);
    case (index)
      sync_fault_frame: return 5'b00010;
      pair_frame: return 5'b00001;
      triple_frame: return 5'b01000;
      triple_frame + 1: return 5'b10000;
      triple_frame + 2: return 5'b00001;
      default: return 0;
    endcase
  endfunction

  function automatic bit number_error(input int index, input int lane);
    return index == pair_frame + 1 && lane == 2;
  endfunction

  function automatic bit missed(input int index);
    return idle(index) || sync_fault_lanes(index) != 0 || index == number_fault_frame || index == pair_frame + 1;
  endfunction

  // the third missed slot in a row and the idle slots after it are never committed
  function automatic bit bridged(input int index);
    return missed(index) && index != triple_frame + 2 && !(index >= idle_run_frame + 2 && idle(index));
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
    int           sync_lanes;
    if (idle(index))
      return '0;
    sync_lanes = sync_fault_lanes(index);
    number = FIRST_NUMBER + 16'(index);
    if (index == number_fault_frame && lane == 3)
      number = number + 16'd1;
    for (int j = 0; j < 8; j++)
      data[255 - 32 * j -: 32] = {pattern_i(number[7:0], lane, j), pattern_q(number[7:0], lane, j)};
    crc = crc_bits(16'hFFFF, {number, 16'h0000, data});
    if (index == crc_fault_frame && lane == 2)
      data[100] = !data[100];
    if (number_error(index, lane))
      number[9] = !number[9];
    return {sync_lanes[lane] ? 16'hF629 : 16'hF628, number, 16'h0000, data, crc};
  endfunction

  logic [4:0]   link_data_p = '0;
  longint       bit_count = 0;
  logic [319:0] lane_frame [5];
  int           lane_index [5] = '{-1, -1, -1, -1, -1};
  real          sent_time [int];
  int           sent_last = -1;

  // Each reference edge starts the four bits that follow it, and their
  // transitions can run past the next edge, so each edge gets its own process.
  function automatic logic lane_bit(input longint first, input int k, input int lane);
    longint position;
    int index;
    position = first + longint'(k) - longint'(skew[lane]);
    if (position < 0)
      return 1'b0;
    index = int'(position / 320);
    if (index != lane_index[lane]) begin
      lane_frame[lane] = build_frame(index, lane);
      lane_index[lane] = index;
    end
    if (lane == 0 && position % 320 == 0) begin
      sent_time[index] = $realtime;
      sent_last = index;
    end
    return lane_frame[lane][319 - int'(position % 320)];
  endfunction

  always @(posedge link_clk_p) begin
    longint first;
    first = bit_count;
    bit_count += 4;
    fork
      begin
        real window;
        window = eye_window;
        #(tx_phase + link_period / 8.0 - window / 2.0);
        for (int k = 0; k < 4; k++) begin
          logic [4:0] next;
          for (int lane = 0; lane < 5; lane++)
            next[lane] = lane_bit(first, k, lane);
          if (window > 0.0) begin
            for (int lane = 0; lane < 5; lane++)
              if (next[lane] != link_data_p[lane])
                link_data_p[lane] = 1'($urandom);
            #(window);
          end
          link_data_p = next;
          if (k < 3)
            #(link_period / 4.0 - window);
        end
      end
    join_none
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
  logic        link_phase_step;
  logic        link_phase_select;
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
                             output logic [31:0] data, input bit owned = 1'b1);
    bit answered;
    // the request changes on the falling edge, clear of the sampling edge
    @(negedge link_clk);
    link_cfg_valid = 1'b1;
    link_cfg_write = write;
    link_cfg_addr = address;
    link_cfg_wdata = value;
    @(negedge link_clk);
    link_cfg_valid = 1'b0;
    data = '0;
    answered = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (link_cfg_ready) begin
        data = link_cfg_rdata;
        answered = 1'b1;
        break;
      end
      data |= link_cfg_rdata;
      @(negedge link_clk);
    end
    check(answered == owned, $sformatf("link register %h answered: %0d", address, answered));
  endtask

  task automatic loop_access(input bit write, input logic [15:0] address, input logic [31:0] value,
                             output logic [31:0] data, input bit owned = 1'b1);
    bit answered;
    // the request changes on the falling edge, clear of the sampling edge
    @(negedge loop_clk);
    loop_cfg_valid = 1'b1;
    loop_cfg_write = write;
    loop_cfg_addr = address;
    loop_cfg_wdata = value;
    @(negedge loop_clk);
    loop_cfg_valid = 1'b0;
    data = '0;
    answered = 1'b0;
    for (int cycle = 0; cycle < 16; cycle++) begin
      if (loop_cfg_ready) begin
        data = loop_cfg_rdata;
        answered = 1'b1;
        break;
      end
      data |= loop_cfg_rdata;
      @(negedge loop_clk);
    end
    check(answered == owned, $sformatf("loop register %h answered: %0d", address, answered));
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
  bit   bridged_played [int];
  bit   bridged_committed [int];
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
            if (index >= 0 && bridged(index)) begin
              bridged_played[index] = 1'b1;
              check(dut.reader.open, $sformatf("reader open while bridged slot %0d plays", index));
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
      commit_time[dut.receiver.slot_number[7:0]] = $realtime;
      index = sent_index(dut.receiver.slot_number[7:0]);
      check(index >= sent_last - 2 && dut.receiver.slot_number == FIRST_NUMBER + 16'(index) &&
            (!missed(index) || bridged(index)),
            $sformatf("commit of frame %h (sent %0d, newest %0d)", dut.receiver.slot_number, index, sent_last));
      if (missed(index)) begin
        check(!dut.receiver.commit_good, $sformatf("bridged slot %0d committed as bad", index));
        check(!bridged_committed.exists(index), $sformatf("bridged slot %0d committed once", index));
        bridged_committed[index] = 1'b1;
      end
    end

  // falls of the frame lock outside the link reset
  int lock_falls = 0;
  logic lock_last = 1'b0;

  always @(posedge link_clk) begin
    if (lock_last && !link_locked && !link_rst)
      lock_falls++;
    lock_last = link_locked;
  end

  // A fall away from every link_clk edge comes from the asynchronous clear.
  // The pll drops its lock on its own polling grid, which can meet the last
  // link_clk edge, so a fall with the link reset already high counts too.
  real link_edge_time = 0.0;
  real lock_fall_time = 0.0;
  bit  lock_fell_between_edges = 1'b0;

  always @(posedge link_clk)
    link_edge_time = $realtime;

  always @(negedge link_locked) begin
    lock_fall_time = $realtime;
    lock_fell_between_edges = $realtime > link_edge_time || link_rst === 1'b1;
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
        check(marker_frame == marker_previous + 8'd1, $sformatf("marker frame %h after %h", marker_frame, marker_previous));
      end
      check(sent_index(marker_frame) >= sent_last - 1 &&
            (!missed(sent_index(marker_frame)) || bridged(sent_index(marker_frame))),
            $sformatf("marker frame %h is current", marker_frame));
      markers++;
      marker_cycles = 0;
      marker_previous = marker_frame;
    end
    marker_last = marker_toggle;
  end

  // trained position that the eye calls for: the middle of the longest run
  // of positions whose sampling instant lies outside the window, the lower
  // of two middles, with the run counted cyclically and every position of a
  // fully open eye in one run from position 0
  function automatic real fold_interval(input real value);
    real result;
    result = value;
    while (result < 0.0) result += link_period / 4.0;
    while (result >= link_period / 4.0) result -= link_period / 4.0;
    return result;
  endfunction

  task automatic expected_training(input real phase, input real window, output int middle,
                                   output int length, output logic [11:0] map);
    real transition;
    int  start;
    transition = fold_interval(phase + link_period / 8.0);
    for (int k = 0; k < 12; k++) begin
      real distance;
      distance = fold_interval(k * link_period / 48.0 - transition);
      if (link_period / 4.0 - distance < distance)
        distance = link_period / 4.0 - distance;
      map[k] = distance >= window / 2.0;
    end
    length = 0;
    start = 0;
    if (map == '1)
      length = 12;
    else
      for (int first = 0; first < 12; first++)
        if (map[first] && !map[(first + 11) % 12]) begin
          int run;
          run = 0;
          while (map[(first + run) % 12])
            run++;
          if (run > length) begin
            length = run;
            start = first;
          end
        end
    middle = (start + (length - 1) / 2) % 12;
  endtask

  logic [31:0] train_value;
  int          train_middle;
  int          train_length;
  logic [11:0] train_map;
  int          train_falls;
  real         train_start;
  int          train_reads;
  int          train_changes;
  bit          train_locked_seen = 1'b0;

  always @(posedge link_clk)
    if (link_locked)
      train_locked_seen = 1'b1;

  task automatic check_training(input string what, input real phase, input real window);
    expected_training(phase, window, train_middle, train_length, train_map);
    link_access(1'b0, 16'h0005, '0, train_value);
    $display("%s: LINK_TRAIN %h, expected position %0d of %0d passing, map %b", what, train_value,
             train_middle, train_length, train_map);
    check(train_value[31], $sformatf("%s: trained", what));
    check(train_value[3:0] == 4'(train_middle),
          $sformatf("%s: trained position %0d, the middle of the open window is %0d", what, train_value[3:0],
                    train_middle));
    check(train_value[7:4] == 4'(train_length),
          $sformatf("%s: %0d passing positions, expected %0d", what, train_value[7:4], train_length));
    check(train_value[19:8] == train_map, $sformatf("%s: passing map %b, expected %b", what, train_value[19:8],
                                                   train_map));
  endtask

  task automatic wait_lock(input real limit, input string what);
    real start;
    start = $realtime;
    while (!link_locked && $realtime - start < limit)
      @(posedge link_clk);
    check(link_locked, $sformatf("%s: frame lock within %0.0f us", what, limit / 1.0e6));
  endtask

  task automatic wait_train_fails(input int count, input real limit, input string what);
    real start;
    logic [31:0] fails;
    start = $realtime;
    fails = '0;
    do begin
      #(1.0e6);
      if (!link_rst)
        link_access(1'b0, 16'h0006, '0, fails);
    end while (fails < count && $realtime - start < limit);
    check(fails == count, $sformatf("%s: TRAIN_FAILS %0d, expected %0d", what, fails, count));
  endtask

  // a failed training reports the map that the eye calls for
  task automatic check_failed_map(input string what);
    logic [31:0] reading;
    link_access(1'b0, 16'h0005, '0, reading);
    $display("%s: LINK_TRAIN %h, expected %0d passing, map %b", what, reading, train_length, train_map);
    check(!reading[31], $sformatf("%s: LINK_TRAIN %h not trained", what, reading));
    check(reading[7:4] == 4'(train_length),
          $sformatf("%s: %0d passing positions, expected %0d", what, reading[7:4], train_length));
    check(reading[19:8] == train_map, $sformatf("%s: passing map %b, expected %b", what, reading[19:8], train_map));
    check($countones(reading[19:8]) == int'(reading[7:4]),
          $sformatf("%s: passing map %b holds the %0d passing positions", what, reading[19:8], reading[7:4]));
  endtask

  initial if (train_case != "") begin
    case (train_case)
      // trained position in the middle of the open window
      "eye": begin
        wait_lock(400.0e6, "eye");
        check_training("eye", tx_phase, eye_window);
        train_falls = lock_falls;
        #(40 * 320 * 1.0e6 / 491.52);
        check(link_locked && lock_falls == train_falls, "eye: frame lock holds at the trained position");
        link_access(1'b0, 16'h0001, '0, train_value);
        check(train_value == 0, $sformatf("eye: CRC_ERRORS %0d at the trained position", train_value));
        link_access(1'b0, 16'h0006, '0, train_value);
        check(train_value == 0, $sformatf("eye: TRAIN_FAILS %0d", train_value));
      end

      // an eye under three positions leaves the link down and counts the
      // failure, and the link comes up once the eye opens
      "narrow": begin
        #(450.0e6);
        check(!train_locked_seen, "narrow: no frame lock with a narrow eye");
        link_access(1'b0, 16'h0006, '0, train_value);
        check(train_value >= 1, $sformatf("narrow: TRAIN_FAILS %0d", train_value));
        link_access(1'b0, 16'h0005, '0, train_value);
        check(!train_value[31] && train_value[7:4] < 3,
              $sformatf("narrow: LINK_TRAIN %h not trained, under three passing", train_value));
        link_access(1'b0, 16'h0000, '0, train_value);
        check(!train_value[0], "narrow: LINK_STATUS without frame lock");
        eye_window = 600.0;
        wait_lock(800.0e6, "narrow, opened");
        check_training("narrow, opened", tx_phase, eye_window);
        link_access(1'b0, 16'h0006, '0, train_value);
        check(train_value >= 1, $sformatf("narrow: TRAIN_FAILS %0d kept", train_value));
        link_access(1'b1, 16'h0006, '0, train_value);
        link_access(1'b0, 16'h0006, '0, train_value);
        check(train_value == 0, "narrow: TRAIN_FAILS cleared by a write");
      end

      // LINK_TRAIN keeps the map of a failed training through the next one
      "narrow-map": begin
        expected_training(tx_phase, eye_window, train_middle, train_length, train_map);
        check(train_length > 0 && train_length < 3,
              $sformatf("narrow-map: the eye leaves %0d positions, under three", train_length));
        wait_train_fails(1, 450.0e6, "narrow-map, first training");
        check_failed_map("narrow-map, first training");

        // read every 2 us until the next training fails too
        train_start = $realtime;
        train_reads = 0;
        train_changes = 0;
        do begin
          #(2.0e6);
          link_access(1'b0, 16'h0005, '0, train_value);
          train_reads++;
          if (train_value[31] || train_value[7:4] != 4'(train_length) || train_value[19:8] != train_map) begin
            if (train_changes == 0)
              $display("narrow-map: LINK_TRAIN %h %0.1f us into the next training", train_value,
                       ($realtime - train_start) / 1.0e6);
            train_changes++;
          end
          link_access(1'b0, 16'h0006, '0, train_value);
        end while (train_value == 1 && $realtime - train_start < 300.0e6);
        check(train_value == 2, $sformatf("narrow-map: TRAIN_FAILS %0d after the second training", train_value));
        check(train_changes == 0,
              $sformatf("narrow-map: LINK_TRAIN kept the failed map in %0d of %0d reads during the next training",
                        train_reads - train_changes, train_reads));
        check_failed_map("narrow-map, second training");
        check(!train_locked_seen, "narrow-map: no frame lock with a narrow eye");

        // the eye opens as the third training starts
        eye_window = 700.0;
        wait_lock(400.0e6, "narrow-map, opened");
        check_training("narrow-map, opened", tx_phase, eye_window);
      end

      // a transmitter phase jump into the window loses frame lock, and the
      // link trains again to the new middle
      "retrain": begin
        wait_lock(400.0e6, "retrain, first lock");
        check_training("retrain, first lock", tx_phase, eye_window);
        train_falls = lock_falls;
        #(20.0e6);
        tx_phase = tx_phase + 1300.0;
        wait (lock_falls == train_falls + 1);
        wait_lock(400.0e6, "retrain, second lock");
        check_training("retrain, second lock", tx_phase, eye_window);
        check(lock_falls == train_falls + 1, "retrain: one loss of frame lock");
        #(20.0e6);
        check(link_locked && lock_falls == train_falls + 1, "retrain: frame lock holds after retraining");
      end

      default:
        check(1'b0, $sformatf("unknown training case %s", train_case));
    endcase
    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link_tb FAILED");
    $display("link_tb PASSED");
    $finish;
  end

  // scenario
  logic [31:0] value;
  int          opens_before;
  int          closes_before;
  int          falls_before;
  real         triple_loss;
  real         idle_loss;

  initial if (train_case == "" && slot_case == "") begin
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
    check(value == 0, $sformatf("MISSED_SLOTS %h before any missed slot", value));
    link_access(1'b0, 16'h0007, '0, value, 1'b0);
    check(value == 0, "unowned link address reads zero");

    // a lane with another frame number: bridged, no loss
    closes_before = closes;
    falls_before = lock_falls;
    wait (sent_last == number_fault_frame + 4);
    check(closes == closes_before, "a lane with another frame number does not close the reader");
    check(lock_falls == falls_before, "a lane with another frame number keeps the frame lock");
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 32'h0000_0001, $sformatf("MISSED_SLOTS %h after the number mismatch", value));

    // sync word bit error on one lane: bridged, no loss
    wait (sent_last == sync_fault_frame + 3);
    check(closes == closes_before, "a sync word error does not close the reader");
    check(lock_falls == falls_before, "a sync word error keeps the frame lock");
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 32'h0002_0002, $sformatf("MISSED_SLOTS %h after the sync word error", value));
    link_access(1'b0, 16'h0001, '0, value);
    check(value == 0, $sformatf("CRC_ERRORS %0d, bridged slots are not counted", value));

    // two missed slots in a row, the second with a frame number bit error
    wait (sent_last == pair_frame + 4);
    check(closes == closes_before, "two missed slots in a row do not close the reader");
    check(lock_falls == falls_before, "two missed slots in a row keep the frame lock");
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 32'h0003_0004, $sformatf("MISSED_SLOTS %h after two missed slots", value));
    link_access(1'b1, 16'h0004, '0, value);
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 0, "MISSED_SLOTS cleared by a write");

    // three missed slots in a row: the third clears the lock
    wait (sent_last == triple_frame + 10 + TRAIN_GAP);
    check(closes == closes_before + 1, "three missed slots in a row close the reader once");
    check(lock_falls == falls_before + 1, "three missed slots in a row drop the frame lock once");
    // at the commit point of the third slot, its first bit plus 0.817 us
    check(lock_fall_time - sent_time[triple_frame + 2] > 0.6e6 && lock_fall_time - sent_time[triple_frame + 2] < 0.9e6,
          $sformatf("lock lost %0.1f ns after the third missed slot began",
                    (lock_fall_time - sent_time[triple_frame + 2]) / 1.0e3));
    triple_loss = lock_fall_time - sent_time[triple_frame + 2];
    check(dut.reader.open && link_locked, "reader reopened and frame lock back after three missed slots");
    link_access(1'b0, 16'h0004, '0, value);
    check(value == 32'h0019_0003, $sformatf("MISSED_SLOTS %h after three missed slots", value));

    // link clock stopped mid-frame
    if (stop_length > 0.0) begin
      // the stop falls at a fixed time, so its place in the frame and
      // against the clock edges does not depend on the events before it
      wait ($realtime >= stop_time - 1.0e6);
      #(stop_time - $realtime);
      link_run = 1'b0;
      $display("link clock stopped at %0.2f us", $realtime / 1.0e6);
      #(1.0e6);
      check(!link_locked, "frame lock low while the link clock is stopped");
      check(lock_fell_between_edges, "frame lock cleared asynchronously by the link reset");
      check($realtime - link_edge_time > 0.5e6, "link_clk stopped");
      $display("frame lock fell %0.1f ns after the stop, last link_clk edge %0.1f ns after it",
               (lock_fall_time - stop_time) / 1.0e3, (link_edge_time - stop_time) / 1.0e3);
      #(stop_length - 1.0e6);
      // frames are numbered by their slot in time, so the stop skips numbers
      bit_count += 4 * longint'(stop_length / link_period);
      link_run = 1'b1;
      closes_before = closes;
      opens_before = opens;
      #(8.0e6 + TRAIN_TIME);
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
    #(8.0e6 + TRAIN_TIME);
    check(dut.reader.open, "reader reopened after the link reset");

    // one idle slot is bridged, four stop the lock at the third
    closes_before = closes;
    falls_before = lock_falls;
    wait (sent_last == idle_frame + 6);
    check(closes == closes_before, "an idle slot does not close the reader");
    check(lock_falls == falls_before, "an idle slot keeps the frame lock");
    wait (sent_last == idle_run_frame + idle_run_length + 10 + TRAIN_GAP);
    check(closes == closes_before + 1, "four idle slots close the reader once");
    check(lock_falls == falls_before + 1, "four idle slots drop the frame lock once");
    check(lock_fall_time - sent_time[idle_run_frame + 2] > 0.6e6 && lock_fall_time - sent_time[idle_run_frame + 2] < 0.9e6,
          $sformatf("lock lost %0.1f ns after the third idle slot began",
                    (lock_fall_time - sent_time[idle_run_frame + 2]) / 1.0e3));
    idle_loss = lock_fall_time - sent_time[idle_run_frame + 2];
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
    loop_access(1'b0, 16'h0002, '0, value, 1'b0);
    check(value == 0, "unowned loop address reads zero");

    wait ($realtime >= end_time);
    check(crc_fault_seen, "bad frame played as filler with its own number");
    foreach (sent_time[index])
      if (bridged(index)) begin
        check(bridged_committed.exists(index), $sformatf("missed slot %0d bridged", index));
        check(bridged_played.exists(index), $sformatf("bridged slot %0d played as filler", index));
      end
    check(data_frames > 100, $sformatf("%0d data frames", data_frames));
    check(latency_high - latency_low < 12.0 * 1.0e6 / 92.16 + 1000.0,
          $sformatf("latency from %0.1f to %0.1f ns", latency_low / 1.0e3, latency_high / 1.0e3));
    $display("frames played %0d, filler %0d, commits %0d, markers %0d, opens %0d, closes %0d",
             data_frames, gap_frames_seen, commits, markers, opens, closes);
    $display("first bit to reader output: %0.1f to %0.1f ns", latency_low / 1.0e3, latency_high / 1.0e3);
    $display("commit to reader output: %0.1f to %0.1f ns", buffer_low / 1.0e3, buffer_high / 1.0e3);
    $display("lock lost after the third missed slot began: %0.1f ns (three faults), %0.1f ns (idle)",
             triple_loss / 1.0e3, idle_loss / 1.0e3);
    $display("%0d checks passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "link_tb FAILED");
    $display("link_tb PASSED");
    $finish;
  end

  // missed slots that clear frame lock, counted in MISSED_SLOTS
  real slot_loss;
  int  slot_start;

  initial if (slot_case != "") begin
    case (slot_case)
      "loss": begin
        // six idle slots: the aligners give up their lanes in the third
        wait_lock(400.0e6, "idle");
        slot_start = sent_last;
        wait (sent_last == slot_start + 20);
        link_access(1'b1, 16'h0004, '0, value);
        link_access(1'b0, 16'h0004, '0, value);
        check(value == 0, "idle: MISSED_SLOTS cleared by a write");
        falls_before = lock_falls;
        idle_run_length = 6;
        idle_run_frame = sent_last + 4;
        wait (sent_last == idle_run_frame + idle_run_length + 4);
        check(lock_falls == falls_before + 1, "idle: six idle slots drop the frame lock once");
        slot_loss = lock_fall_time - sent_time[idle_run_frame + 2];
        check(slot_loss > 0.6e6 && slot_loss < 0.9e6,
              $sformatf("idle: lock lost %0.1f ns after the third idle slot began", slot_loss / 1.0e3));
        link_access(1'b0, 16'h0004, '0, value);
        $display("idle: frame lock fell %0.1f ns after the third missed slot began, MISSED_SLOTS %h", slot_loss / 1.0e3,
                 value);
        check(value == 32'h001F_0003, $sformatf("idle: MISSED_SLOTS %h after six idle slots", value));

        // sync word errors on three lanes in a row: every aligner keeps its lane
        wait_lock(400.0e6, "triple");
        slot_start = sent_last;
        wait (sent_last == slot_start + 20);
        link_access(1'b1, 16'h0004, '0, value);
        link_access(1'b0, 16'h0004, '0, value);
        check(value == 0, "triple: MISSED_SLOTS cleared by a write");
        falls_before = lock_falls;
        triple_frame = sent_last + 4;
        wait (sent_last == triple_frame + 7);
        check(lock_falls == falls_before + 1, "triple: three missed slots in a row drop the frame lock once");
        slot_loss = lock_fall_time - sent_time[triple_frame + 2];
        check(slot_loss > 0.6e6 && slot_loss < 0.9e6,
              $sformatf("triple: lock lost %0.1f ns after the third missed slot began", slot_loss / 1.0e3));
        link_access(1'b0, 16'h0004, '0, value);
        $display("triple: frame lock fell %0.1f ns after the third missed slot began, MISSED_SLOTS %h", slot_loss / 1.0e3,
                 value);
        check(value == 32'h0019_0003, $sformatf("triple: MISSED_SLOTS %h after three missed slots", value));
      end

      default:
        check(1'b0, $sformatf("unknown slot case %s", slot_case));
    endcase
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
