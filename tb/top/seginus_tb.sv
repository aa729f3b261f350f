`include "probe.svh"

module seginus_tb
  import bench_pkg::*;
#(
  parameter int VARIANT = 0,
  // the identity that the design is built with, from the build flow
  parameter logic [31:0] REVISION       = '0,
  parameter logic [1:0]  REVISION_STATE = 2'b10,
  // frames per position of the link phase training: the image's 16, or
  // fewer in the short set, whose waits would otherwise be mostly training
  parameter int LINK_TRAIN_FRAMES = 16
);

  localparam real DPD_PERIOD = 1.0e6 / 122.88;
  localparam int  FIRST_NUMBER = 16'hFF00;
  localparam real PIN_LAG = 6.0 * 4.0 * 1.0e6 / 122.88;

  // pins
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

`ifdef GATE
  seginus_top dut (
`else
  seginus_top #(.VARIANT(VARIANT), .REVISION(REVISION), .REVISION_STATE(REVISION_STATE),
                .LINK_TRAIN_FRAMES(LINK_TRAIN_FRAMES)) dut (
`endif
    .link_clk_p, .link_data_p, .adc_clk_p, .adc_data_p, .cleaner_clk_p,
    .dac_data_p, .dac_clk_p, .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso, .pa_enable
  );

  // bench models
  logic signed [15:0] adc_loop_i = '0, adc_loop_q = '0;

  link_tx tx (.link_clk_p, .link_data_p);
  clock_cleaner cleaner (.reference(link_clk_p), .clock(cleaner_clk_p));
  adc_tx adc (.loop_i(adc_loop_i), .loop_q(adc_loop_q), .adc_clk_p, .adc_data_p);
  spi_host host (.spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso);

  // dac ticks copied out of the receivers
  localparam int DAC_RING = 4096;
  real  dac_rise [4][DAC_RING];
  logic [63:0] dac_words [4][DAC_RING];
  bit   dac_restart [4][DAC_RING];
  int   dac_count [4];
  int   dac_clock_errors [4];
  int   dac_eye_errors [4];

  for (genvar d = 0; d < 4; d++) begin : dac
    dac_rx #(.INDEX(d)) rx (.data(dac_data_p[4 * d +: 4]), .clock(dac_clk_p[d]));

    initial dac_count[d] = 0;

    always @(rx.tick_count) begin
      int slot;
      slot = (rx.tick_count - 1) % DAC_RING;
      dac_rise[d][slot] = rx.tick_rise[slot];
      dac_words[d][slot] = rx.tick_words[slot];
      dac_restart[d][slot] = rx.tick_restart[slot];
      dac_count[d] = rx.tick_count;
    end

    always @(rx.clock_errors or rx.eye_errors) begin
      dac_clock_errors[d] = rx.clock_errors;
      dac_eye_errors[d] = rx.eye_errors;
    end
  end

  // results
  string case_name = "normal";
  int passed = 0;
  int failed = 0;
  int verbose = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (%0.3f us)", what, $realtime / 1.0e6);
    end
  endtask

  // errors found while running are counted once per kind
  int run_errors [string];

  function automatic void run_error(input string kind, input string detail);
    if (!run_errors.exists(kind)) run_errors[kind] = 0;
    run_errors[kind]++;
    if (run_errors[kind] <= 3)
      $display("ERROR %s: %s (%0.3f us)", kind, detail, $realtime / 1.0e6);
  endfunction

  function automatic int errors_of(input string kind);
    return run_errors.exists(kind) ? run_errors[kind] : 0;
  endfunction

  // enable state, set by the monitor further below
  bit  mask_written = 1'b0;
  real enable_fall = 0.0;
  real enable_rise = 0.0;
  int  enable_falls = 0;
  bit  enable_fall_reset = 1'b0;

  // model state, set by the monitors below
  string model_config = "";
  chandle model = null;
  bit   model_stale = 1'b1;
  int   model_pushed = 0;
  int   model_epoch = -1;

  // frames as sent
  localparam int HISTORY = 8192;
  real frame_wire [HISTORY];
  int  frame_status [HISTORY];
  int  recorded = -1;

  always @(tx.planned)
    while (recorded < tx.planned) begin
      recorded++;
      frame_wire[recorded % HISTORY] = tx.plan_start[recorded % 16] + tx.data_delay + tx.skew[0];
      frame_status[recorded % HISTORY] = tx.plan_status[recorded % 16];
    end

  function automatic int number_of(input int frame);
    return (FIRST_NUMBER + frame) & 16'hFFFF;
  endfunction

  function automatic int frame_of(input int number);
    return (number - FIRST_NUMBER) & 16'hFFFF;
  endfunction

  // full frame number closest to a reference for a low byte
  function automatic int widen(input int low_byte, input int reference);
    int candidate;
    candidate = (reference & ~32'hFF) | low_byte;
    if (candidate - reference > 128) candidate -= 256;
    if (reference - candidate > 128) candidate += 256;
    return candidate;
  endfunction

  // the same for a 16-bit frame number
  function automatic int widen_number(input int number, input int reference);
    int candidate;
    candidate = (reference & ~32'hFFFF) | number;
    if (candidate - reference > 32768) candidate -= 65536;
    if (reference - candidate > 32768) candidate += 65536;
    return candidate;
  endfunction

  // played stream-times, since the last loop reset
  typedef struct packed {
    logic [31:0]      frame;
    int               ordinal;
    logic             start;
    logic             gap;
    logic [7:0][31:0] sample;
  } row_t;

  row_t played [$];

  // Every played frame has an ordinal, because a frame opened after a relock
  // can carry the number of the filler that it cuts short. The expected ticks
  // are kept by frame number and belong to the last frame played with it.
  int frame_ordinals = 0;
  int ordinal_of [int];

  function automatic int ordinal_of_number(input int frame);
    return ordinal_of.exists(frame & 16'hFFFF) ? ordinal_of[frame & 16'hFFFF] : -1;
  endfunction

  // bank flips at the pass 1 input and releases at the predistorter input,
  // with the ordinal of their frame, or -1 to take the frame by number
  typedef struct packed {
    logic [31:0] frame;
    int          ordinal;
    logic [7:0]  mask;
  } event_t;

  event_t swaps [$];
  event_t releases [$];
  int   epoch_swaps = 0;

  // enable changes taken at each pass input, mask bit 0 the enable and bit 1
  // set for pass 2
  event_t enables [$];
  int   epoch_enables = 0;

  // trim changes taken at the predistorter output, which no loop reset clears
  typedef struct packed {
    logic [31:0] frame;
    int          ordinal;
    logic [2:0]  stream;
    logic [16:0] gain_i;
    logic [16:0] gain_q;
  } trim_event_t;

  trim_event_t trims [$];
  int   epoch_trims = 0;
  logic [7:0] last_bank = '0;
  bit   bank_seen = 1'b0;
  bit   last_released = 1'b0;
  real  release_time [$];
  int   release_count = 0;

  int   played_frames = 0;
  int   current_frame = -1;
  int   current_ordinal = -1;
  int   last_data_frame = -(1 << 30);
  bit   epoch_data = 1'b0;
  int   current_rows = 0;
  bit   current_gap = 1'b0;
  int   cut_frames = 0;
  int   low_reopens = 0;
  int   epoch = 0;
  int   data_frames_played = 0;
  int   filler_frames_played = 0;

  // frames played since the loop reset whose start has not reached pass 1
  int   pass1_numbers [$];
  int   pass1_ordinals [$];

  // a filler is cut short at a reopen, a data frame never
  task automatic close_frame();
    if (current_frame < 0) return;
    if (current_rows < 5) begin
      if (!current_gap) run_error("reader", $sformatf("data frame %0d has %0d rows", current_frame, current_rows));
      cut_frames++;
    end
  endtask

`ifndef GATE
  always @(posedge dut.loop_clk) begin
    if (`PROBE_LOOP_RST) begin
      if (played.size() > 0 || current_frame >= 0) begin
        model_finish_epoch();
        played.delete();
        pass1_numbers.delete();
        pass1_ordinals.delete();
        current_frame = -1;
        epoch_data = 1'b0;
        current_rows = 0;
        epoch++;
        epoch_swaps = swaps.size();
        epoch_enables = enables.size();
        epoch_trims = trims.size();
        model_stale = 1'b1;
      end
    end else if (`PROBE_READER_STROBE) begin
      seginus_pkg::tick_t word;
      row_t row;
      int frame, reference;
      bit reopened;
      word = `PROBE_READER_WORD;

      if (word.frame_start) begin
        close_frame();
        // The fillers that follow a loop reset are numbered from the reset,
        // not from the link, so they are placed at least 16 frames below the
        // wire, clear of the frames still on their way to the pins, and the
        // first data frame after them is placed by the wire.
        reference = current_frame >= 0 ? current_frame + 1 : number_of(recorded - 2);
        if (current_frame >= 0 && !epoch_data && !word.gap)
          reference = widen_number(number_of(recorded - 2), reference);
        frame = widen(word.frame, reference);
        while (word.gap && current_frame < 0 && frame > reference - 16 && frame >= 256)
          frame -= 256;
        if (!word.gap) epoch_data = 1'b1;
        // a frame opened after fillers may carry a number no higher than
        // theirs, but it is newer than every data frame played
        reopened = current_frame >= 0 && current_gap && frame > last_data_frame;
        // a filler takes the number after the last one played, which keys
        // its ticks even when the design numbers it otherwise
        if (word.gap && current_frame >= 0 && frame != current_frame + 1 &&
            !((frame > current_frame || reopened) &&
              frame_status[frame_of(frame & 16'hFFFF) % HISTORY] == FRAME_BAD_CRC)) begin
          run_error("reader", $sformatf("filler numbered %0d after frame %0d", frame, current_frame));
          frame = current_frame + 1;
        end
        if (current_frame >= 0 && frame <= current_frame) begin
          if (!reopened) run_error("reader", $sformatf("frame %0d played after %0d", frame, current_frame));
          else low_reopens++;
        end
        if (verbose > 0)
          $display("reader: frame %0d gap %0d (%0.3f us)", frame, word.gap, $realtime / 1.0e6);
        current_frame = frame;
        current_rows = 0;
        current_gap = word.gap;
        if (!word.gap) last_data_frame = frame;
        played_frames++;
        frame_ordinals++;
        current_ordinal = frame_ordinals;
        ordinal_of[frame & 16'hFFFF] = current_ordinal;
        pass1_numbers.push_back(frame);
        pass1_ordinals.push_back(current_ordinal);
        if (word.gap) filler_frames_played++;
        else data_frames_played++;
      end else if (current_frame < 0) begin
        // rows of a frame whose start came before the loop reset ended
        current_frame = -1;
      end

      if (current_frame >= 0) begin
        row.frame = current_frame;
        row.ordinal = current_ordinal;
        row.start = word.frame_start;
        row.gap = word.gap;
        for (int s = 0; s < STREAMS; s++) row.sample[s] = {word.i[s], word.q[s]};
        check_row(row, current_rows);
        played.push_back(row);
        current_rows++;
        if (current_rows > 5)
          run_error("reader", $sformatf("frame %0d has more than five rows", current_frame));
      end
    end
  end

`endif

  // a played row against what was sent
  task automatic check_row(input row_t row, input int position);
    int frame, index;
    frame = frame_of(row.frame & 16'hFFFF);
    index = frame % HISTORY;
    if (row.gap) begin
      if (row.sample != '0) run_error("reader", $sformatf("filler frame %0d with data", row.frame));
    end else if (frame > recorded || frame < recorded - HISTORY + 16) begin
      run_error("reader", $sformatf("data frame %0d was never sent", row.frame));
    end else begin
      if (frame_status[index] != FRAME_GOOD)
        run_error("stale", $sformatf("frame %0d played as data but sent with status %0d", row.frame, frame_status[index]));
      if ($realtime - frame_wire[index] > 4.0 * FRAME_TIME)
        run_error("stale", $sformatf("frame %0d played %0.1f frames after it was sent", row.frame,
                                     ($realtime - frame_wire[index]) / FRAME_TIME));
      for (int s = 0; s < STREAMS; s++)
        if (row.sample[s] !== link_sample(frame, position, s))
          run_error("reader", $sformatf("frame %0d row %0d stream %0d: %h against %h", row.frame, position, s,
                                        row.sample[s], link_sample(frame, position, s)));
    end
  endtask

  // bank tags at the pass 1 input

`ifndef GATE
  bit   tag_after_reset_due = 1'b0;
  logic [7:0] tag_after_reset = '0;
  int   tags_after_reset = 0;

  always @(posedge dut.loop_clk)
    if (`PROBE_LOOP_RST) begin
      tag_after_reset_due = 1'b1;
    end else if (`PROBE_PASS1_STROBE) begin
      seginus_pkg::tick_t tick;
      event_t swap;
      int ordinal;
      tick = `PROBE_PASS1_TICK;
      // the frame starts reach pass 1 in the order played
      ordinal = -1;
      if (tick.frame_start) begin
        while (pass1_numbers.size() > 0 && pass1_numbers[0][7:0] != tick.frame) begin
          void'(pass1_numbers.pop_front());
          void'(pass1_ordinals.pop_front());
        end
        if (pass1_numbers.size() > 0) begin
          void'(pass1_numbers.pop_front());
          ordinal = pass1_ordinals.pop_front();
        end
      end
      if (tag_after_reset_due) begin
        tag_after_reset = tick.bank;
        tags_after_reset++;
        tag_after_reset_due = 1'b0;
      end
      if (bank_seen && tick.bank != last_bank) begin
        if (!tick.frame_start)
          run_error("swap", $sformatf("bank tags changed inside frame %0d", tick.frame));
        swap.frame = widen(tick.frame, current_frame);
        swap.ordinal = ordinal >= 0 ? ordinal : ordinal_of_number(swap.frame);
        swap.mask = tick.bank ^ last_bank;
        swaps.push_back(swap);
        model_stale = 1'b1;
        $display("swap of streams %b at frame %0d (%0.3f us)", swap.mask, swap.frame, $realtime / 1.0e6);
      end
      last_bank = tick.bank;
      bank_seen = 1'b1;
    end

  // enable changes at the pass inputs, each taken on the first tick of a
  // frame
  bit enable_taken [2] = '{1'b0, 1'b0};

  function automatic void take_enable(input int pass, input logic next, input seginus_pkg::tick_t tick);
    event_t change;
    if (next == enable_taken[pass - 1]) return;
    if (!tick.frame_start)
      run_error("enable", $sformatf("pass %0d enable changed inside frame %0d", pass, tick.frame));
    change.frame = widen(tick.frame, current_frame);
    change.ordinal = ordinal_of_number(change.frame);
    change.mask = {6'd0, 1'(pass - 1), next};
    enables.push_back(change);
    enable_taken[pass - 1] = next;
    model_stale = 1'b1;
    $display("pass %0d enable %0d at frame %0d (%0.3f us)", pass, next, change.frame, $realtime / 1.0e6);
  endfunction

  always @(posedge dut.loop_clk)
    if (`PROBE_LOOP_RST) begin
      enable_taken = '{1'b0, 1'b0};
    end else begin
      if (`PROBE_PASS1_STROBE) take_enable(1, `PROBE_PASS1_ENABLE, `PROBE_PASS1_TICK);
      if (`PROBE_PASS2_STROBE) take_enable(2, `PROBE_PASS2_ENABLE, `PROBE_PASS2_TICK);
    end

  // trim changes, taken on the fourth edge after the strobe of the first
  // released tick of a frame at the predistorter output
  int out_frame = 0;

  always @(posedge `PROBE_DPD_CLK)
    if (!`PROBE_DPD_RST) begin
      if (`PROBE_PD_OUT_STROBE && `PROBE_PD_OUT_RELEASED && `PROBE_PD_OUT_TICK.frame_start)
        out_frame = widen(`PROBE_PD_OUT_TICK.frame, current_frame - 8);
      if (`PROBE_TRIM_TAKE)
        for (int s = 0; s < STREAMS; s++)
          if (`PROBE_TRIM_PENDING_I[s] != `PROBE_TRIM_I[s] || `PROBE_TRIM_PENDING_Q[s] != `PROBE_TRIM_Q[s]) begin
            trim_event_t change;
            change = '{frame: out_frame, ordinal: ordinal_of_number(out_frame), stream: 3'(s),
                       gain_i: `PROBE_TRIM_PENDING_I[s],
                       gain_q: `PROBE_TRIM_PENDING_Q[s]};
            trims.push_back(change);
            model_stale = 1'b1;
            $display("trim of stream %0d to %0d %0d at frame %0d (%0.3f us)", s,
                     $signed(change.gain_i), $signed(change.gain_q), out_frame, $realtime / 1.0e6);
          end
    end

  // releases at the predistorter input

  always @(posedge `PROBE_DPD_CLK)
    if (`PROBE_DPD_RST) begin
      last_released = 1'b0;
    end else if (`PROBE_PD_IN_STROBE) begin
      seginus_pkg::tick_t tick;
      event_t release_event;
      tick = `PROBE_PD_IN_TICK;
      if (`PROBE_PD_IN_RELEASED && !last_released) begin
        if (!tick.frame_start)
          run_error("release", $sformatf("release starts inside frame %0d", tick.frame));
        release_event.frame = widen(tick.frame, current_frame - 8);
        release_event.ordinal = ordinal_of_number(release_event.frame);
        release_event.mask = '0;
        releases.push_back(release_event);
        release_time.push_back($realtime);
        release_count++;
        model_stale = 1'b1;
        $display("release at frame %0d (%0.3f us)", release_event.frame, $realtime / 1.0e6);
      end
      last_released = `PROBE_PD_IN_RELEASED;
    end

`else
  // the netlist has no probes: frames are played as sent, from ten
  // frames before the release that the host reads back, filled again when
  // the release is read back because its first ticks may be at the pins by then
  int fed = -1;

  always @(tx.planned, release_count)
    if (release_count > 0) begin
      row_t row;
      int first;
      first = frame_of(releases[0].frame & 16'hFFFF) - 10;
      if (fed < first) fed = first - 1;
      while (fed < recorded - 1) begin
        fed++;
        frame_ordinals++;
        for (int position = 0; position < 5; position++) begin
          row.frame = releases[0].frame - frame_of(releases[0].frame & 16'hFFFF) + fed;
          row.ordinal = frame_ordinals;
          row.start = position == 0;
          row.gap = frame_status[fed % HISTORY] != FRAME_GOOD;
          for (int s = 0; s < STREAMS; s++)
            row.sample[s] = row.gap ? 32'd0 : link_sample(fed, position, s);
          played.push_back(row);
        end
        ordinal_of[row.frame & 16'hFFFF] = frame_ordinals;
      end
    end
`endif

`ifndef GATE
  // stage outputs of the design, kept to locate a mismatch at the pins
  int stage_frame [4][STORE * 20];
  int stage_value [4][STORE * 20][16];
  int stage_position [4];
  int stage_current [4];

  initial
    for (int stage = 0; stage < 4; stage++) begin
      stage_position[stage] = 0;
      stage_current[stage] = -1;
      for (int index = 0; index < STORE * 20; index++) stage_frame[stage][index] = -1;
    end

  function automatic void record_stage(input int stage, input seginus_pkg::tick_t tick);
    int index;
    if (tick.frame_start) begin
      stage_current[stage] = widen(tick.frame, current_frame - 4) & 16'hFFFF;
      stage_position[stage] = 0;
    end
    if (stage_current[stage] < 0 || stage_position[stage] >= 20) return;
    index = store_index(stage_current[stage], stage_position[stage]);
    stage_frame[stage][index] = stage_current[stage];
    for (int s = 0; s < STREAMS; s++) begin
      stage_value[stage][index][2 * s] = int'($signed(tick.i[s]));
      stage_value[stage][index][2 * s + 1] = int'($signed(tick.q[s]));
    end
    stage_position[stage]++;
  endfunction

  always @(posedge dut.loop_clk)
    if (!`PROBE_LOOP_RST) begin
      if (dut.interp_tick) record_stage(0, dut.interp_out);
      if (dut.pass1_tick) record_stage(1, dut.pass1_out);
      if (dut.pass2_tick) record_stage(2, dut.pass2_out);
    end

  always @(posedge `PROBE_DPD_CLK)
    if (!`PROBE_DPD_RST && dut.pd_out_strobe && dut.pd_out_released) record_stage(3, dut.pd_out);
`endif

  // first stage whose output differs from the model for a tick
  function automatic void locate(input int frame, input int position);
`ifndef GATE
    int index, model_value;
    string names [4];
    names = '{"interpolator", "pass 1", "pass 2", "predistorter"};
    index = store_index(frame, position);
    if (!expected_ready(frame, position)) return;
    for (int stage = 0; stage < 4; stage++) begin
      if (stage_frame[stage][index] != (frame & 16'hFFFF)) continue;
      for (int word = 0; word < 16; word++) begin
        model_value = stage == 3 ? expected_dpd[index][word] : expected_stage[stage][index][word];
        if (stage_value[stage][index][word] != model_value) begin
          run_error({"stage ", names[stage]}, $sformatf("frame %0d tick %0d stream %0d %s: design %0d, model %0d",
                                                        frame, position, word / 2, word % 2 ? "Q" : "I",
                                                        stage_value[stage][index][word], model_value));
          return;
        end
      end
    end
`endif
  endfunction

  // bit-exact model
  import "DPI-C" function chandle seginus_model_create(input string path);
  import "DPI-C" function void seginus_model_destroy(input chandle model);
  import "DPI-C" function string seginus_model_error();
  import "DPI-C" function int seginus_model_swap(input chandle model, input int streams);
  import "DPI-C" function int seginus_model_release(input chandle model);
  import "DPI-C" function int seginus_model_enable(input chandle model, input int pass, input int on);
  import "DPI-C" function int seginus_model_trim(input chandle model, input int stream, input int gain_i,
                                                 input int gain_q);
  import "DPI-C" function int seginus_model_push(input chandle model, input int frame, input int frame_start,
                                                 input int gap, input int samples[16]);
  import "DPI-C" function int seginus_model_pull(input chandle model, output int tick[87]);
  import "DPI-C" function longint seginus_model_count(input chandle model, input int pass, input int antenna,
                                                      input int dropped);


  // expected ticks by frame number and position
  localparam int STORE = 1024;
  int   expected_frame [STORE * 20];
  int   expected_ordinal [STORE * 20];
  int   expected_r [STORE * 20];
  bit   expected_released [STORE * 20];
  bit   expected_gap [STORE * 20];
  int   expected_dac [STORE * 20][16];
  int   expected_dpd [STORE * 20][16];
  int   expected_stage [3][STORE * 20][16];

  initial for (int index = 0; index < STORE * 20; index++) expected_frame[index] = -1;

  function automatic int store_index(input int frame, input int position);
    return ((frame & 16'hFFFF) % STORE) * 20 + position;
  endfunction

  // the tick is there, and comes from the last frame played with the number
  function automatic bit expected_ready(input int frame, input int position);
    int index;
    index = store_index(frame, position);
    return expected_frame[index] == (frame & 16'hFFFF) && expected_ordinal[index] == ordinal_of_number(frame);
  endfunction

  // ordinals of the frames pushed whose first tick is not out yet, and the
  // frame and position of the last tick out
  int   model_frames [$];
  int   model_ordinal = -1;
  int   model_tick = 0;

  function automatic void model_fail(input string what);
    run_error("model", $sformatf("%s: %s", what, seginus_model_error()));
  endfunction

  function automatic void model_rebuild();
    if (model != null) seginus_model_destroy(model);
    model = seginus_model_create(model_config);
    if (model == null) begin
      model_fail("create");
      $fatal(1, "the model cannot be created");
    end
    model_pushed = 0;
    model_frames.delete();
    model_ordinal = -1;
    model_tick = 0;
    model_epoch = epoch;
    model_stale = 1'b0;
    // tags flipped before a loop reset hold from the first row after it
    for (int number = 0; number < epoch_swaps; number++)
      if (seginus_model_swap(model, swaps[number].mask) < 0) model_fail("swap");
`ifndef GATE
    // a loop reset clears the enables, which the changes taken since set
    // again, and leaves the trims as they were
    for (int pass = 1; pass <= 2; pass++)
      if (seginus_model_enable(model, pass, 0) < 0) model_fail("enable");
    for (int number = 0; number < epoch_trims; number++)
      if (seginus_model_trim(model, trims[number].stream, int'($signed(trims[number].gain_i)),
                             int'($signed(trims[number].gain_q))) < 0)
        model_fail("trim");
`endif
    // ticks of this epoch are computed again
    foreach (played[row])
      if (played[row].start)
        for (int position = 0; position < 20; position++)
          expected_frame[store_index(played[row].frame, position)] = -1;
  endfunction

  function automatic void model_pull_all();
    int tick [87];
    int index, status;
    forever begin
      status = seginus_model_pull(model, tick);
      if (status < 0) begin
        model_fail("pull");
        return;
      end
      if (status == 0) return;
      if (tick[2] != 0 && model_frames.size() > 0) begin
        model_ordinal = model_frames.pop_front();
        model_tick = 0;
      end
      index = store_index(tick[1], model_tick);
      model_tick++;
      expected_frame[index] = tick[1];
      expected_ordinal[index] = model_ordinal;
      expected_gap[index] = tick[3] != 0;
      expected_released[index] = tick[5] != 0;
      expected_r[index] = tick[6];
      for (int word = 0; word < 16; word++) begin
        expected_dac[index][word] = tick[7 + word];
        expected_dpd[index][word] = tick[23 + word];
        expected_stage[2][index][word] = tick[39 + word];
        expected_stage[1][index][word] = tick[55 + word];
        expected_stage[0][index][word] = tick[71 + word];
      end
    end
  endfunction

  // every row of the epoch that ends, so ticks already past the loop
  // pipeline keep their expected values
  function automatic void model_finish_epoch();
    if (played.size() == 0) return;
    void'(model_reach(played[played.size() - 1].frame, 19));
  endfunction

  function automatic bit event_frame(input event_t event_at, input row_t row);
    if (event_at.ordinal >= 0) return event_at.ordinal == row.ordinal;
    return event_at.frame == row.frame;
  endfunction

  function automatic bit trim_frame(input trim_event_t change, input row_t row);
    if (change.ordinal >= 0) return change.ordinal == row.ordinal;
    return change.frame == row.frame;
  endfunction

  // push played rows until the tick of a frame and position is out
  function automatic bit model_reach(input int frame, input int position);
    int samples [16];
    row_t row;
    if (model == null || model_stale || model_epoch != epoch) model_rebuild();
    while (!expected_ready(frame, position)) begin
      if (model_pushed >= played.size()) return 1'b0;
      row = played[model_pushed];
      if (row.start) begin
        foreach (releases[number])
          if (event_frame(releases[number], row) && seginus_model_release(model) < 0) model_fail("release");
        foreach (swaps[number])
          if (number >= epoch_swaps && event_frame(swaps[number], row) &&
              seginus_model_swap(model, swaps[number].mask) < 0)
            model_fail("swap");
        foreach (enables[number])
          if (number >= epoch_enables && event_frame(enables[number], row) &&
              seginus_model_enable(model, enables[number].mask[1] ? 2 : 1, enables[number].mask[0]) < 0)
            model_fail("enable");
        foreach (trims[number])
          if (number >= epoch_trims && trim_frame(trims[number], row) &&
              seginus_model_trim(model, trims[number].stream, int'($signed(trims[number].gain_i)),
                                 int'($signed(trims[number].gain_q))) < 0)
            model_fail("trim");
        model_frames.push_back(row.ordinal);
      end
      for (int s = 0; s < STREAMS; s++) begin
        samples[2 * s] = int'($signed(row.sample[s][31:16]));
        samples[2 * s + 1] = int'($signed(row.sample[s][15:0]));
      end
      if (seginus_model_push(model, row.frame & 16'hFFFF, row.start, row.gap, samples) < 0) model_fail("push");
      model_pushed++;
      model_pull_all();
    end
    return 1'b1;
  endfunction

  // trim as the host programs it
  int trim_i [8];
  int trim_q [8];

  initial for (int s = 0; s < 8; s++) begin
    trim_i[s] = 16384;
    trim_q[s] = 0;
  end

  function automatic int saturate16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic void ramp_and_trim(input int y [16], input int r, output int z [16]);
    longint out_i, out_q;
    for (int s = 0; s < 8; s++) begin
      out_i = (longint'(y[2 * s]) * r + 16) >>> 5;
      out_q = (longint'(y[2 * s + 1]) * r + 16) >>> 5;
      z[2 * s] = saturate16((out_i * trim_i[s] - out_q * trim_q[s] + 8192) >>> 14);
      z[2 * s + 1] = saturate16((out_i * trim_q[s] + out_q * trim_i[s] + 8192) >>> 14);
    end
  endfunction

  // dac ticks against the model
  real  latency = 0.0;
  real  latency_first = 0.0;
  bit   comparing = 1'b1;
  bit   latency_known = 1'b0;
  real  latency_offset = 0.0;
  real  cleaner_reference = 0.0;
  bit   disturbed = 1'b0;
  int   release_checked = 0;
  int   ticks_checked = 0;
  int   ticks_compared = 0;
  real  first_compared = 0.0;
  real  last_compared = 0.0;
  int   ticks_nonzero = 0;
  int   ticks_exact = 0;
  int   ticks_free = 0;
  int   largest_step = 0;
  int   previous_words [16];
  bit   previous_valid = 1'b0;
  logic [32:0] ramp_set = 33'd1;
  int   last_r = 0;
  real  last_nonzero = 0.0;
  int   latency_tolerance_ps = 100;
  bit   plant_error = 1'b0;

  // latency of a release: the first dac tick at or after its strobe plus
  // a margin, preferring a frame clock restart
  function automatic real cleaner_shift();
    return cleaner.offset - cleaner_reference;
  endfunction

  function automatic real wrap_dpd(input real value);
    while (value > DPD_PERIOD / 2.0) value -= DPD_PERIOD;
    while (value <= -DPD_PERIOD / 2.0) value += DPD_PERIOD;
    return value;
  endfunction

  task automatic take_release(input real rise, input int release_number);
    int frame;
    real measured, expected;
    frame = frame_of(releases[release_number].frame & 16'hFFFF);
    measured = rise - frame_wire[frame % HISTORY];
    if (!latency_known) begin
      latency_first = measured;
      latency_known = 1'b1;
      cleaner_reference = cleaner.offset;
      $display("latency link frame to dac pins %0.3f ns", measured / 1000.0);
      check(measured < 8.0e6, $sformatf("latency %0.3f us under 8 us", measured / 1.0e6));
    end else begin
      // the release lies on the dpd grid, in the cycle nearest the first one
      expected = latency_first + cleaner_shift();
      if (wrap_dpd(measured - expected) > latency_tolerance_ps || wrap_dpd(expected - measured) > latency_tolerance_ps)
        run_error("latency", $sformatf("release %0d: %0.3f ns, off the grid of %0.3f ns", release_number,
                                       measured / 1000.0, expected / 1000.0));
      else if (measured - latency_first > 0.75 * DPD_PERIOD || latency_first - measured > 0.75 * DPD_PERIOD)
        run_error("latency", $sformatf("release %0d: %0.3f ns against %0.3f ns", release_number,
                                       measured / 1000.0, expected / 1000.0));
      else
        $display("latency after release %0d: %0.3f ns", release_number, measured / 1000.0);
    end
    latency = measured;
    latency_offset = cleaner.offset;
    disturbed = 1'b0;
  endtask

  initial begin
    int tick_number;
    real rise, position, slot;
    int frame, tick_in_frame, index;
    int words [16], model_words [16], candidate [16];
    logic [63:0] packed_words;
    bit nonzero, restart, pending_release, match;
    logic [32:0] allowed;

    tick_number = 0;
    forever begin
      wait (dac_count[0] > tick_number && dac_count[1] > tick_number &&
            dac_count[2] > tick_number && dac_count[3] > tick_number);
      rise = dac_rise[0][tick_number % DAC_RING];
      restart = dac_restart[0][tick_number % DAC_RING];
      nonzero = 1'b0;
      for (int d = 0; d < 4; d++) begin
        real other;
        other = dac_rise[d][tick_number % DAC_RING];
        if (other - rise > 1.0 || rise - other > 1.0)
          run_error("dac", $sformatf("dac %0d tick %0d at %0.3f ns against %0.3f ns", d, tick_number,
                                     other / 1000.0, rise / 1000.0));
        packed_words = dac_words[d][tick_number % DAC_RING];
        for (int word = 0; word < 4; word++) begin
          words[4 * d + word] = int'($signed(packed_words[16 * word +: 16]));
          if (words[4 * d + word] != 0) nonzero = 1'b1;
        end
      end
      tick_number++;
      ticks_checked++;
      if (nonzero) begin
        ticks_nonzero++;
        last_nonzero = rise;
        // the ramp is closed when the enables fall, and the pins lag by
        // the formatter latency
        if (pa_enable == 0 && enable_falls > 0 && !enable_fall_reset && rise > enable_fall + PIN_LAG &&
            (release_count == 0 || release_time[release_count - 1] < enable_fall))
          run_error("enable", "non-zero dac sample with the enables down");
      end

      // step between consecutive samples while the enables are up
      if (previous_valid && pa_enable != 0)
        for (int word = 0; word < 16; word++) begin
          int step;
          step = words[word] - previous_words[word];
          if (step < 0) step = -step;
          if (step > largest_step) largest_step = step;
        end
      previous_words = words;
      previous_valid = 1'b1;

      // a release reaches the pins about 43 dpd cycles after its strobe
`ifdef GATE
      // The netlist has no release strobe. The release arms, and raises the
      // enables, before it plays its first tick, which restarts the frame
      // clock, so the first restart after the enables rose is that tick.
      pending_release = 1'b0;
      if (!latency_known && restart && enable_rise > 0.0 && rise > enable_rise) begin
        wait (release_count > 0 && fed >= 0);
        pending_release = 1'b1;
      end
`else
      pending_release = release_checked < release_count &&
                        rise > release_time[release_checked] + 30.0 * DPD_PERIOD &&
                        (restart || rise > release_time[release_checked] + 41.0 * DPD_PERIOD);
`endif
      if (pending_release) begin
        take_release(rise, release_checked);
        release_checked++;
      end

      if (!latency_known) begin
        if (nonzero) run_error("early", "non-zero dac sample before the first release");
        continue;
      end

      // frame and position from the wire time
      position = rise - latency - (cleaner.offset - latency_offset);
      frame = recorded;
      while (frame > 0 && frame_wire[frame % HISTORY] > position + TICK_TIME / 2.0) frame--;
      slot = (position - frame_wire[frame % HISTORY]) / TICK_TIME;
      tick_in_frame = int'($floor(slot + 0.5));
      if (slot - tick_in_frame > 0.25 || tick_in_frame - slot > 0.25) begin
        // between a reset and the next release the grid may move, and the
        // output must be zero
        if (!disturbed || nonzero)
          run_error("grid", $sformatf("dac tick %0.2f ticks into frame %0d", slot, number_of(frame)));
        continue;
      end
      if (tick_in_frame >= 20) begin
        frame++;
        tick_in_frame -= 20;
      end

      if (!model_reach(number_of(frame), tick_in_frame)) begin
        if (nonzero)
          run_error("stale", $sformatf("non-zero dac sample for frame %0d, which was not played", number_of(frame)));
        continue;
      end
      index = store_index(number_of(frame), tick_in_frame);
      ticks_compared++;
      if (ticks_compared == 1) first_compared = rise;
      last_compared = rise;

      // a corrupted expected sample shows that the comparison can fail
      if (plant_error && ticks_compared == 500) expected_dac[index][3] ^= 1;

      if (!disturbed) begin
        ticks_exact++;
        match = 1'b1;
        for (int word = 0; word < 16; word++)
          if (match && words[word] != expected_dac[index][word]) begin
            match = 1'b0;
            run_error("sample", $sformatf("frame %0d tick %0d stream %0d %s: dac %0d against model %0d (r %0d)",
                                          number_of(frame), tick_in_frame, word / 2, word % 2 ? "Q" : "I",
                                          words[word], expected_dac[index][word], expected_r[index]));
            locate(number_of(frame), tick_in_frame);
          end
        last_r = expected_r[index];
        ramp_set = 33'd1 << last_r;
      end else begin
        // any ramp gain that moves by at most one per tick
        ticks_free++;
        for (int word = 0; word < 16; word++) model_words[word] = expected_dpd[index][word];
        allowed = (ramp_set | (ramp_set << 1) | (ramp_set >> 1)) & {33{1'b1}};
        for (int r = 0; r <= 32; r++)
          if (allowed[r]) begin
            ramp_and_trim(model_words, r, candidate);
            for (int word = 0; word < 16; word++)
              if (candidate[word] != words[word]) allowed[r] = 1'b0;
          end
        if (allowed == 0) begin
          run_error("ramp", $sformatf("frame %0d tick %0d: dac %p fits no ramp gain next to %b, model before the ramp %p",
                                      number_of(frame), tick_in_frame, words, ramp_set, model_words));
          ramp_set = {33{1'b1}};
        end else begin
          ramp_set = allowed;
        end
      end
    end
  end

  // no register transfer may reach a domain while it is in reset
  int accesses_in_reset = 0;

`ifndef GATE
  always @(posedge dut.link_clk) if (`PROBE_LINK_RST && dut.link_cfg_valid) accesses_in_reset++;
  always @(posedge dut.loop_clk) if (`PROBE_LOOP_RST && dut.loop_cfg_valid) accesses_in_reset++;
  always @(posedge dut.dpd_clk) if (`PROBE_DPD_RST && dut.dpd_cfg_valid) accesses_in_reset++;
  always @(posedge dut.adc_clk) if (`PROBE_ADC_RST && dut.adc_cfg_valid) accesses_in_reset++;

  // table writes never land in the bank that the ticks read
  int table_writes = 0;

  always @(posedge dut.host_clk) begin
    if (dut.pred_we) begin
      table_writes++;
      if (dut.pred_addr[8] == last_bank[dut.pred_addr[12:10]])
        run_error("live bank", $sformatf("predictor write at %h, bank in use %b", dut.pred_addr, last_bank));
    end
    if (dut.dpd_we && dut.dpd_addr[8] == last_bank[dut.dpd_addr[13:11]])
      run_error("live bank", $sformatf("predistorter write at %h, bank in use %b", dut.dpd_addr, last_bank));
  end

  // The image resets its host domain only at power-on, so a host reset is
  // forced on the reset's own flops, which then release it through their
  // second stage as usual.
  task automatic host_reset(input real length);
    force dut.clocks.host_reset.chain = 2'b11;
    #(length);
    release dut.clocks.host_reset.chain;
  endtask

  // Hide the dpd side's mute answer from the reset sequencer, which then
  // waits with the outputs muted and the tick grid stopped. The flops are
  // written every cycle, so the answer is seen again as soon as it is let go.
  task automatic hold_mute_answer(input bit on);
    if (on) force `PROBE_SEQ_MUTED = 2'b00;
    else release `PROBE_SEQ_MUTED;
  endtask

  // host_clk cycles, numbered at the rising edge and sampled in the middle
  longint      host_cycle = 0;
  longint      request_high [4];
  longint      in_reset_high [4];
  longint      decode_cycle = 0;
  logic [23:0] decode_address;
  logic [3:0]  decode_in_reset;
  logic [3:0]  decode_far_reset;

  always @(posedge `PROBE_HOST_CLK) host_cycle++;

  always @(negedge `PROBE_HOST_CLK) begin
    for (int d = 0; d < 4; d++) begin
      if (`PROBE_RESET_REQUEST[d]) request_high[d] = host_cycle;
      if (`PROBE_IN_RESET[d]) in_reset_high[d] = host_cycle;
    end
    if (`PROBE_BUS_DECODE) begin
      decode_cycle = host_cycle;
      decode_address = `PROBE_BUS_ADDR;
      decode_in_reset = `PROBE_IN_RESET;
      decode_far_reset = {`PROBE_ADC_RST, `PROBE_DPD_RST, `PROBE_LOOP_RST, `PROBE_LINK_RST};
    end
  end
`endif

  // dac 1 looped back to the adc: stream 2 in variant A, antenna 1 (streams
  // 2 and 3 in turn) in variant B
  localparam int LOOP_HISTORY = 1 << 17;
  bit   loopback = 1'b0;
  logic [31:0] loop_history [LOOP_HISTORY];
  int   loop_samples = 0;

  task automatic loop_sample(input logic [15:0] sample_i, input logic [15:0] sample_q);
    adc_loop_i = sample_i;
    adc_loop_q = sample_q;
    loop_history[loop_samples % LOOP_HISTORY] = {sample_i, sample_q};
    loop_samples++;
  endtask

  always @(dac[1].rx.tick_count)
    if (loopback) begin
      logic [63:0] words;
      words = dac[1].rx.tick_words[(dac[1].rx.tick_count - 1) % DAC_RING];
      loop_sample(words[15:0], words[31:16]);
      if (VARIANT != 0) begin
        #(TICK_TIME / 2.0);
        loop_sample(words[47:32], words[63:48]);
      end
    end

  // amplifier enables

  always @(pa_enable) begin
    if (!mask_written && pa_enable != 0)
      run_error("enable", "an enable rose before PA_ENABLE_MASK was written");
    if (pa_enable == 0 && enable_rise > enable_fall) begin
      enable_fall = $realtime;
      enable_falls++;
`ifndef GATE
      enable_fall_reset = `PROBE_DPD_RST;
`endif
    end
    if (pa_enable != 0 && enable_fall >= enable_rise) enable_rise = $realtime;
  end

  // register access
  localparam logic [23:0] ID = 24'h000000;
  localparam logic [23:0] RELEASE = 24'h000008;
  localparam logic [23:0] REVISION_ADDRESS = 24'h000009;
  localparam logic [23:0] REVISION_STATE_ADDRESS = 24'h00000A;
  localparam logic [23:0] RESET_CTRL = 24'h000002;
  localparam logic [23:0] STATUS = 24'h000003;
  localparam logic [23:0] ERROR = 24'h000004;
  localparam logic [23:0] LIVE_BANK = 24'h000005;
  localparam logic [23:0] SWAP_REQ = 24'h000006;
  localparam logic [23:0] SWAP_FRAME = 24'h000007;
  localparam logic [23:0] EXP_COEF = 24'h000010;
  localparam logic [23:0] EXP_CTRL = 24'h000016;
  localparam logic [23:0] CRC_ERRORS = 24'h010001;
  localparam logic [23:0] FRAMES = 24'h010002;
  localparam logic [23:0] CFR_BASE = 24'h020100;
  localparam logic [23:0] CFR_SCALE = 24'h021000;
  localparam logic [23:0] DPD_STATUS = 24'h030000;
  localparam logic [23:0] RELEASE_DELAY = 24'h030001;
  localparam logic [23:0] HOLD_FRAMES = 24'h030002;
  localparam logic [23:0] SLIP_COUNT = 24'h030003;
  localparam logic [23:0] LOSS_COUNT = 24'h030004;
  localparam logic [23:0] MARKER_PHASE = 24'h030005;
  localparam logic [23:0] NOMINAL_PHASE = 24'h030006;
  localparam logic [23:0] PA_ENABLE_MASK = 24'h030007;
  localparam logic [23:0] RELEASE_FRAME = 24'h030008;
  localparam logic [23:0] TRIM_I = 24'h030010;
  localparam logic [23:0] TRIM_Q = 24'h030018;
  localparam logic [23:0] DPD_TABLE = 24'h100000;

  task automatic write(input logic [23:0] address, input logic [31:0] value);
    if (address == PA_ENABLE_MASK) mask_written = 1'b1;
    host.write(address, value);
  endtask

  task automatic read(input logic [23:0] address, output logic [31:0] value);
    host.read(address, value);
  endtask

  task automatic expect_read(input logic [23:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] got;
    host.read(address, got);
    check((got & mask) == (value & mask), $sformatf("%s: %h reads %h, expected %h", what, address, got & mask,
                                                    value & mask));
  endtask

  // every domain out of reset and acknowledged
  task automatic wait_ready(input real limit);
    logic [31:0] value;
    real start;
    start = $realtime;
    forever begin
      host.read(STATUS, value);
      if (value[3:0] == 0 && value[4]) break;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("STATUS %h after %0.1f us", value, limit / 1.0e6));
        break;
      end
    end
  endtask

  task automatic clear_errors();
    write(ERROR, 32'hFFFF_FFFF);
  endtask

  // The release arms only after the link has trained its sampling phase, 12
  // positions of at most LINK_TRAIN_FRAMES + 12 frames each, so its waits
  // allow that much on top.
  localparam real TRAIN_ALLOWANCE = 12.0 * (LINK_TRAIN_FRAMES + 12) * 320.0 * 1.0e6 / 491.52 + 10.0e6;

  // a training of that length with at most one position failing, which the
  // fixed waits after a loss of the link add before the release can re-arm
  localparam real RELOCK_TRAINING = 12.0 * (LINK_TRAIN_FRAMES + 3) * 320.0 * 1.0e6 / 491.52 + 10.0e6;

  task automatic wait_armed(input real limit);
    logic [31:0] value;
    real start;
    start = $realtime + TRAIN_ALLOWANCE;
    forever begin
      host.read(DPD_STATUS, value);
      if (value[0]) break;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("release not armed within %0.1f us", (limit + TRAIN_ALLOWANCE) / 1.0e6));
        break;
      end
    end
  endtask

  // configuration, written to the design and to the model file
  int config_file;
  string config_path;

  task automatic open_config();
    config_path = $sformatf("%s_v%0d.cfg", case_name, VARIANT);
    config_file = $fopen(config_path, "w");
    if (config_file == 0) $fatal(1, "cannot write %s", config_path);
    $fdisplay(config_file, "variant %0d", VARIANT);
  endtask

  task automatic close_config();
    $fclose(config_file);
    model_config = config_path;
    model_stale = 1'b1;
  endtask

  task automatic set_trim(input int stream, input int gain_i, input int gain_q);
    write(TRIM_I + stream, 32'(gain_i));
    write(TRIM_Q + stream, 32'(gain_q));
    trim_i[stream] = gain_i;
    trim_q[stream] = gain_q;
    $fdisplay(config_file, "trim %0d %0d %0d", stream, gain_i, gain_q);
  endtask

  // pass p (1 or 2): threshold, scale entries and pulse
  task automatic set_cfr(input int pass, input int threshold, input int shift, input int scale_entries);
    longint t2;
    int scale [256];
    int pulse [17];
    string line;
    logic [23:0] base;
    base = CFR_BASE + 24'h100 * (pass - 1);
    t2 = longint'(threshold) * threshold;
    for (int k = 0; k < 256; k++) begin
      real value;
      value = 4096.0 * (1.0 - threshold / $sqrt(real'(t2) + (k + 0.5) * (2.0 ** shift)));
      scale[k] = k < scale_entries ? int'(value < 0.0 ? 0.0 : value > 4095.0 ? 4095.0 : value + 0.5) : 0;
    end
    for (int k = 0; k <= 16; k++)
      pulse[k] = int'(1024.0 * (0.54 + 0.46 * $cos(3.14159265358979 * (16 - k) / 17.0)) *
                      (k == 16 ? 1.0 : $sin(3.14159265358979 * 0.35 * (16 - k)) / (3.14159265358979 * 0.35 * (16 - k))) * 0.35);
    write(base + 1, 32'(threshold));
    write(base + 2, 32'(t2));
    write(base + 3, 32'(shift));
    for (int k = 0; k <= 16; k++) write(base + 24'h10 + k, 32'(pulse[k]) & 32'hFFF);
    for (int k = 0; k < scale_entries; k++) write(CFR_SCALE + 24'h100 * (pass - 1) + k, 32'(scale[k]));
    write(base, 32'd1);
    $fdisplay(config_file, "cfr%0d enable 1", pass);
    $fdisplay(config_file, "cfr%0d t %0d", pass, threshold);
    $fdisplay(config_file, "cfr%0d t2 %0d", pass, t2);
    $fdisplay(config_file, "cfr%0d k %0d", pass, shift);
    line = $sformatf("cfr%0d pulse", pass);
    for (int k = 0; k <= 16; k++) line = {line, $sformatf(" %0d", pulse[k])};
    $fdisplay(config_file, "%s", line);
    line = $sformatf("cfr%0d scale", pass);
    for (int k = 0; k < 256; k++) line = {line, $sformatf(" %0d", scale[k])};
    $fdisplay(config_file, "%s", line);
  endtask

  // predistorter table entries of the shadow bank, one complex gain
  task automatic set_dpd_entries(input int stream, input int tap, input int bank, input int first, input int count,
                                 input int gain_i, input int gain_q, inout int table_i [4][256],
                                 inout int table_q [4][256]);
    logic [23:0] address;
    for (int k = first; k < first + count; k++) begin
      address = DPD_TABLE + 24'(2 * ((4 * stream + tap) * 256 + k));
      write(address, 32'(gain_i) & 32'h1FFFF);
      write(address + 1, 32'(gain_q) & 32'h1FFFF);
      table_i[tap][k] = gain_i;
      table_q[tap][k] = gain_q;
    end
  endtask

  task automatic write_dpd_config(input int stream, input int bank, input int table_i [4][256],
                                  input int table_q [4][256]);
    string line;
    for (int tap = 0; tap < 4; tap++) begin
      line = $sformatf("dpd table %0d %0d %0d", stream, tap, bank);
      for (int k = 0; k < 256; k++) line = {line, $sformatf(" %0d %0d", table_i[tap][k], table_q[tap][k])};
      $fdisplay(config_file, "%s", line);
    end
  endtask

  // bring-up shared by every case: the transmitter stays idle until the
  // configuration is written, so the first release sees it complete
  task automatic bring_up(input int processing);
    wait_ready(200.0e6);
    // frames cut by the end of the host reset may have set the frame error
    clear_errors();
    expect_read(ID, 32'hFFFF_FFFF, 32'h5345_4731, "ID");
    expect_read(24'h000001, 32'h1, VARIANT, "VARIANT");
    expect_read(RELEASE, 32'hFFFF_FFFF, 32'h0100, "RELEASE 1.0");
    expect_read(REVISION_ADDRESS, 32'hFFFF_FFFF, REVISION, "REVISION");
    expect_read(REVISION_STATE_ADDRESS, 32'hFFFF_FFFF, 32'(REVISION_STATE), "REVISION_STATE");
    $display("identity: release 1.0, revision %h, state %0d", REVISION, REVISION_STATE);
    open_config();
    if (processing[0]) begin
      set_trim(0, 15000, 2000);
      set_trim(5, 16384, -3000);
    end
    if (processing[1]) set_cfr(1, 14000, 22, 32);
    if (processing[2]) set_cfr(2, 15000, 22, 32);
    close_config();
    write(PA_ENABLE_MASK, 32'hFF);
    tx.idle_count = tx.planned + 1;
    wait_armed(100.0e6);
  endtask

  // the release runs are longer by this factor
  real scale = 1.0;

  task automatic traffic(input real duration);
    #(duration * scale);
  endtask

  // result
  task automatic summary();
    logic [31:0] value;
    // let the last ticks reach the pins
    #(10us);
    check(ticks_compared > 100, $sformatf("%0d dac ticks compared", ticks_compared));
    check(ticks_nonzero > 100, $sformatf("%0d non-zero dac ticks", ticks_nonzero));
    foreach (run_errors[kind]) check(1'b0, $sformatf("%0d errors of kind %s", run_errors[kind], kind));
    for (int d = 0; d < 4; d++) begin
      check(dac_clock_errors[d] == 0, $sformatf("dac %0d frame clock pattern errors %0d", d, dac_clock_errors[d]));
      check(dac_eye_errors[d] == 0, $sformatf("dac %0d eye errors %0d", d, dac_eye_errors[d]));
    end
    check(host.turnaround_errors == 0 && host.idle_errors == 0, "spi turnaround and idle level");
    $display("%s: frames played %0d data, %0d filler, %0d cut, %0d opened at or below the filler before; releases %0d; dac ticks %0d, compared %0d (exact %0d, ramp-free %0d)",
             case_name, data_frames_played, filler_frames_played, cut_frames, low_reopens, release_count,
             ticks_checked, ticks_compared, ticks_exact, ticks_free);
    $display("%s: latency %0.3f ns, largest step with enables up %0d", case_name, latency_first / 1000.0, largest_step);
    if (ticks_compared > 1) begin
      real span;
      span = last_compared - first_compared + TICK_TIME;
      $display("rate %s variant %s: %0d ticks compared in %0.3f us, %0.4f MS/s per stream, %0.3f MS/s in all",
               case_name, VARIANT ? "B" : "A", ticks_compared, span / 1.0e6, ticks_compared / span * 1.0e6,
               8.0 * ticks_compared / span * 1.0e6);
      $display("rate %s variant %s: %0d data frames played, link payload %0.2f Mb/s over the compared span",
               case_name, VARIANT ? "B" : "A", data_frames_played, 1280.0 * ticks_compared / 20.0 / span * 1.0e6);
    end
    $display("seginus_tb %s variant %s: %0d passed, %0d failed", case_name, VARIANT ? "B" : "A", passed, failed);
    if (model != null) seginus_model_destroy(model);
    if (failed != 0) begin
      flush_coverage();
      $fatal(1, "seginus_tb %s: failed", case_name);
    end
    $finish;
  endtask

  import "DPI-C" function void seginus_coverage_flush(input string path);

  function automatic void flush_coverage();
    string path;
    if ($value$plusargs("verilator+coverage+file+%s", path)) seginus_coverage_flush(path);
  endfunction

  `include "cases.svh"

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "normal";
    void'($value$plusargs("verbose=%d", verbose));
    plant_error = $test$plusargs("plant_error");
    if ($test$plusargs("full")) scale = 20.0;
    tx.first_number = FIRST_NUMBER;
    tx.idle_from = 0;
    tx.idle_count = 1 << 30;
    tx.skew[1] = 5.15 * BIT_TIME;
    tx.skew[2] = 22.1 * BIT_TIME;
    tx.skew[3] = 13.2 * BIT_TIME;
    tx.skew[4] = 37.05 * BIT_TIME;
    cleaner.target_offset = 1234.0;
    adc.ppm = -40.0;
    run_case(case_name);
    summary();
  end

  // the release runs stretch every traffic phase, so their limit grows with them
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = $test$plusargs("full") ? 100000.0 : 5000.0;
    #(limit_us * 1.0e6);
    $display("seginus_tb %s variant %s: %0d passed, %0d failed", case_name, VARIANT ? "B" : "A", passed, failed + 1);
    flush_coverage();
    $fatal(1, "seginus_tb %s: time-out after %0.0f us", case_name, limit_us);
  end

endmodule
