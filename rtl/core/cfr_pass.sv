module cfr_pass
  import seginus_pkg::*;
#(
  parameter int VARIANT = 0,
  parameter int PASS    = 0
) (
  input  logic        loop_clk,
  input  logic        loop_rst,

  input  logic        in_tick,
  input  tick_t       in,
  output logic        out_tick,
  output tick_t       out,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata,

  input  logic        host_clk,
  input  logic        pred_we,
  input  logic [13:0] pred_addr,
  input  logic [33:0] pred_wdata
);

  localparam int ANTENNAS = VARIANT == 0 ? 8 : 4;
  localparam int RATE     = VARIANT == 0 ? 1 : 2;
  localparam int LANES    = 3;
  localparam int SCALERS  = VARIANT == 0 ? 3 : 2;

  // ticks a sample waits in the delay line, behind the sample history of the
  // peak search, before the pulse groups take it
  localparam int HISTORY = 11;
  localparam int DELAY   = VARIANT == 0 ? 16 : 7;

  typedef struct packed {
    logic [7:0] frame;
    logic       frame_start;
    logic       gap;
    logic       enable;
  } side_t;

  // a pass is idle once this many ticks have entered since the last enabled
  // one, more than its latency in either variant
  localparam int IDLE_TICKS = 40;

  // registers

  localparam logic [15:0] BASE  = 16'h0100 * 16'(PASS + 1);
  localparam logic [15:0] SCALE = 16'h1000 + 16'h0100 * 16'(PASS);

  logic        enable;
  logic [16:0] threshold;
  logic [31:0] threshold_sq;
  logic [4:0]  shift;
  logic [31:0] peaks_found, peaks_dropped;
  logic [7:0]  enable_frame;
  logic        enable_changed, enable_taken, idle;
  logic [11:0] pulse_centre;
  logic [3:0]  found_count, dropped_count;
  logic        read_hit;
  logic [31:0] read_word;

  logic hit_ctrl, hit_t, hit_t2, hit_k, hit_dropped, hit_peaks, hit_state, hit_pulse, hit_scale;
  always_comb begin
    hit_ctrl    = cfg_addr == BASE;
    hit_t       = cfg_addr == BASE + 16'h01;
    hit_t2      = cfg_addr == BASE + 16'h02;
    hit_k       = cfg_addr == BASE + 16'h03;
    hit_dropped = cfg_addr == BASE + 16'h04;
    hit_peaks   = cfg_addr == BASE + 16'h05;
    hit_state   = cfg_addr == BASE + 16'h06;
    hit_pulse   = cfg_addr >= BASE + 16'h10 && cfg_addr <= BASE + 16'h20;
    hit_scale   = cfg_addr[15:8] == SCALE[15:8];
  end

  // the settings that the ticks use change only while the pass is idle, and
  // a write to them at any other time is left unanswered
  logic write_ctrl, write_setting, refused, write_pulse, write_scale, pulse_is_centre;
  assign write_ctrl = cfg_valid && cfg_write;
  assign write_setting = write_ctrl && (hit_t2 || hit_k || hit_pulse || hit_scale);
  assign refused = write_setting && !idle;
  assign pulse_is_centre = cfg_addr[7:0] == 8'h20;
  assign write_pulse = write_ctrl && idle && hit_pulse && !pulse_is_centre;
  assign write_scale = write_ctrl && idle && hit_scale;

  logic [11:0] pulse_readback [16];
  always_ff @(posedge loop_clk)
    if (write_pulse)
      pulse_readback[cfg_addr[3:0]] <= cfg_wdata[11:0];

  // hc[16] keeps its value through a loop reset like the rest of the pulse
  // and the scale table, which are memories without a reset
  initial pulse_centre = '0;

  always_ff @(posedge loop_clk)
    if (!loop_rst && write_ctrl && idle && hit_pulse && pulse_is_centre)
      pulse_centre <= cfg_wdata[11:0];

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      enable <= 1'b0;
      threshold <= '0;
      threshold_sq <= '0;
      shift <= '0;
      peaks_found <= '0;
      peaks_dropped <= '0;
      cfg_ready <= 1'b0;
      read_hit <= 1'b0;
    end else begin
      peaks_found <= peaks_found + 32'(found_count);
      peaks_dropped <= peaks_dropped + 32'(dropped_count);
      if (write_ctrl) begin
        if (hit_ctrl)    enable <= cfg_wdata[0];
        if (hit_t)       threshold <= cfg_wdata[16:0];
        if (hit_t2 && idle) threshold_sq <= cfg_wdata;
        if (hit_k && idle)  shift <= cfg_wdata[4:0];
        if (hit_dropped)    peaks_dropped <= '0;
        if (hit_peaks)      peaks_found <= '0;
      end

      cfg_ready <= cfg_valid && !refused && (hit_ctrl || hit_t || hit_t2 || hit_k || hit_dropped ||
                                             hit_peaks || hit_state || hit_pulse || hit_scale);
      read_hit <= cfg_valid && !cfg_write && (hit_ctrl || hit_t || hit_t2 || hit_k || hit_dropped ||
                                              hit_peaks || hit_state || hit_pulse);
    end

  // The read word is selected by the low address bits in every cycle and
  // masked by the registered hit at the port, so that the full decode drives
  // one flip-flop instead of the reset of the read data.
  always_ff @(posedge loop_clk)
    if (cfg_addr[5:4] != 2'd0)
      read_word <= {20'd0, pulse_is_centre ? pulse_centre : pulse_readback[cfg_addr[3:0]]};
    else
      case (cfg_addr[2:0])
        3'd0:    read_word <= {31'd0, enable};
        3'd1:    read_word <= {15'd0, threshold};
        3'd2:    read_word <= threshold_sq;
        3'd3:    read_word <= {27'd0, shift};
        3'd4:    read_word <= peaks_dropped;
        3'd5:    read_word <= peaks_found;
        default: read_word <= {enable_changed, 21'd0, idle, enable_taken, enable_frame};
      endcase

  assign cfg_rdata = read_hit ? read_word : '0;

  // every aligned bank loads in the last cycle of a tick, from a load strobe
  // of its own stream, antenna group or field, so that no strobe spreads over
  // the pass. A counter per bank group gives the strobes of that group. The
  // start powers take two counters of their own, one for each half of the
  // antennas, because the allocation copy also reaches the contexts and
  // missed the clock with them (run record Routed runs, run 21).
  localparam int ALLOC_GROUPS = 4;

  logic [STREAMS-1:0]      load_front, load_peak, load_history;
  logic [1:0]              load_side, load_pulse, load_power;
  logic [ALLOC_GROUPS-1:0] load_alloc;
  logic [STREAMS:0]        load_line;
  logic                    load_out;

  cfr_phase #(.COPIES(STREAMS)) front_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_front));
  cfr_phase #(.COPIES(2)) side_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_side));
  cfr_phase #(.COPIES(STREAMS)) peak_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_peak));
  cfr_phase #(.COPIES(STREAMS)) history_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_history));
  cfr_phase #(.COPIES(ALLOC_GROUPS)) alloc_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_alloc));
  cfr_phase #(.COPIES(STREAMS + 1)) line_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_line));
  cfr_phase #(.COPIES(2)) pulse_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_pulse));
  cfr_phase out_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_out));

  for (genvar half = 0; half < 2; half++) begin : g_power_phase
    cfr_phase power_phase (.clk(loop_clk), .rst(loop_rst), .in_tick(in_tick), .load(load_power[half]));
  end

  // input bank

  logic [STREAMS-1:0][31:0] x_in;
  logic [STREAMS-1:0]       bank_in;
  side_t                    side_in;
  logic                     started;

  // the enable is taken on the first tick of a frame and travels with the
  // ticks, so every stage sees the bit of the sample that it works on
  logic       enable_next;
  logic [5:0] since_enabled;
  logic       quiet;

  assign enable_next = in.frame_start ? enable : side_in.enable;
  assign enable_taken = side_in.enable;
  assign idle = !enable && quiet;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      x_in <= '0;
      bank_in <= '0;
      side_in <= '{frame: 8'd0, frame_start: 1'b0, gap: 1'b1, enable: 1'b0};
      started <= 1'b0;
    end else if (in_tick) begin
      for (int s = 0; s < STREAMS; s++)
        x_in[s] <= {in.i[s], in.q[s]};
      bank_in <= in.bank;
      side_in <= '{frame: in.frame, frame_start: in.frame_start, gap: in.gap, enable: enable_next};
      started <= 1'b1;
    end

  // frame of the last change, and the ticks since the last enabled one
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      enable_frame <= '0;
      enable_changed <= 1'b0;
      since_enabled <= 6'(IDLE_TICKS);
      quiet <= 1'b1;
    end else begin
      if (in_tick && enable_next != side_in.enable) begin
        enable_frame <= in.frame;
        enable_changed <= 1'b1;
      end
      if (in_tick && enable_next)
        since_enabled <= '0;
      else if (in_tick && since_enabled != 6'(IDLE_TICKS))
        since_enabled <= since_enabled + 6'd1;
      quiet <= since_enabled == 6'(IDLE_TICKS) && !(in_tick && enable_next);
    end

  // sideband in step with the sample history. Ticks before the first input
  // are marked so that none of them, pulse tails included, leaves the pass.
  localparam int SIDE = STREAMS + $bits(side_t) + 1;

  localparam int SIDE_HALF = (HISTORY + 4) / 2;

  logic [SIDE-1:0] side_history [HISTORY + 3];
  always_ff @(posedge loop_clk)
    if (loop_rst)
      for (int k = 0; k < HISTORY + 3; k++)
        side_history[k] <= '0;
    else begin
      if (load_side[0])
        side_history[0] <= {bank_in, side_in, started};
      for (int k = 1; k < HISTORY + 3; k++)
        if (load_side[k / SIDE_HALF])
          side_history[k] <= side_history[k-1];
    end

  // table address

  logic [LANES-1:0][STREAMS-1:0][7:0] lane_address;
  logic [STREAMS-1:0][7:0]            address_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_address
    cfr_address_lane #(.FIRST(3 * lane)) address_lane (
      .clk        (loop_clk),
      .rst        (loop_rst),
      .in_tick    (in_tick),
      .x          (x_in),
      .address_new(lane_address[lane])
    );
  end

  always_comb
    for (int s = 0; s < STREAMS; s++)
      address_new[s] = lane_address[s / 3][s];

  // aligned banks in front of the predictor, and the older sample of each
  // antenna, which in variant B is the odd sample of the tick before or the
  // even one of the same tick
  logic [STREAMS-1:0][31:0] x_held, x_held2, x_pred, x_older_bank, x_older;
  logic [STREAMS-1:0]       bank_held, bank_held2;
  logic [STREAMS-1:0][7:0]  address, address_older_next;

  always_comb
    for (int s = 0; s < STREAMS; s++)
      if (VARIANT == 0) begin
        address_older_next[s] = address[s];
        x_older[s] = x_older_bank[s];
      end else if (s % 2 == 0) begin
        address_older_next[s] = address[s + 1];
        x_older[s] = x_older_bank[s + 1];
      end else begin
        address_older_next[s] = address_new[s - 1];
        x_older[s] = x_pred[s - 1];
      end

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      x_held <= '0;
      x_held2 <= '0;
      bank_held <= '0;
      bank_held2 <= '0;
      x_pred <= '0;
      x_older_bank <= '0;
      address <= '0;
    end else
      for (int s = 0; s < STREAMS; s++)
        if (load_front[s]) begin
          x_held[s] <= x_in[s];
          x_held2[s] <= x_held[s];
          bank_held[s] <= bank_in[s];
          bank_held2[s] <= bank_held[s];
          x_pred[s] <= x_held2[s];
          x_older_bank[s] <= x_pred[s];
          address[s] <= address_new[s];
        end

  // predictor tables, read once per tick at the bank edge

  logic [STREAMS-1:0][33:0] gain0, gain1;

  // The table write takes one host_clk register per group of three streams,
  // so that the bus from the host band does not reach every table of both
  // passes. The write lands one cycle later, which no read can see: only the
  // shadow bank is written, and it is first read after the swap has crossed
  // the SWAP_TAG bridge and waited for a frame_start tick, many host_clk
  // cycles after the last write of the job.
  logic [LANES-1:0]       pred_we_replica = '0;
  logic [LANES-1:0][12:0] pred_addr_replica = '0;
  logic [LANES-1:0][33:0] pred_wdata_replica = '0;

  always_ff @(posedge host_clk)
    for (int group = 0; group < LANES; group++) begin
      pred_we_replica[group] <= pred_we && pred_addr[13] == 1'(PASS);
      pred_addr_replica[group] <= pred_addr[12:0];
      pred_wdata_replica[group] <= pred_wdata;
    end

  for (genvar s = 0; s < STREAMS; s++) begin : g_table
    logic [33:0] tap0 [512];
    logic [33:0] tap1 [512];

    initial
      for (int k = 0; k < 512; k++) begin
        tap0[k] = {17'(GAIN_UNITY), 17'd0};
        tap1[k] = '0;
      end

    logic        write_here;
    logic [12:0] write_address;
    logic [33:0] write_data;
    assign write_address = pred_addr_replica[s / 3];
    assign write_data = pred_wdata_replica[s / 3];
    assign write_here = pred_we_replica[s / 3] && write_address[12:10] == 3'(s);

    always_ff @(posedge host_clk)
      if (write_here && !write_address[9])
        tap0[write_address[8:0]] <= write_data;

    always_ff @(posedge host_clk)
      if (write_here && write_address[9])
        tap1[write_address[8:0]] <= write_data;

    always_ff @(posedge loop_clk)
      if (load_front[s]) begin
        gain0[s] <= tap0[{bank_held2[s], address_new[s]}];
        gain1[s] <= tap1[{bank_held2[s], address_older_next[s]}];
      end
  end

  // predictor and |p|^2

  logic [LANES-1:0][STREAMS-1:0][33:0] lane_power;
  logic [STREAMS-1:0][33:0]            power_new;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_predict
    cfr_predict_lane #(.FIRST(3 * lane)) predict_lane (
      .clk      (loop_clk),
      .rst      (loop_rst),
      .in_tick  (in_tick),
      .x        (x_pred),
      .x_older  (x_older),
      .gain0    (gain0),
      .gain1    (gain1),
      .power_new(lane_power[lane])
    );
  end

  always_comb
    for (int s = 0; s < STREAMS; s++)
      power_new[s] = lane_power[s / 3][s];

  // peak search

  typedef struct packed {
    logic above;
    logic rise1;
    logic rise2;
  } flags_t;

  logic [STREAMS-1:0][33:0] power_bank [4];
  flags_t [STREAMS-1:0]     flags [3];
  flags_t [STREAMS-1:0]     compared;

  // the banks change only at a load, so functions of them are registered in
  // the middle of the tick and taken at the next load, which gives the
  // comparators and the decision a full cycle each
  for (genvar s = 0; s < STREAMS; s++) begin : g_compare
    logic [33:0] back1, back2;
    if (VARIANT == 0) begin : g_a
      assign back1 = power_bank[1][s];
      assign back2 = power_bank[2][s];
    end else if (s % 2 == 0) begin : g_even
      assign back1 = power_bank[1][s + 1];
      assign back2 = power_bank[1][s];
    end else begin : g_odd
      assign back1 = power_bank[0][s - 1];
      assign back2 = power_bank[1][s];
    end

    // A copy of the threshold beside each stream's comparators, because the
    // register itself sits at the decode and took 9.34 ns to reach the
    // farthest stream (run record Routed runs, run 21). The threshold is
    // written only while the pass is idle, so every tick that the copy, one
    // cycle behind, compares in that cycle is a disabled one, and the enable
    // is written in a later bus transaction.
    logic [31:0] threshold_replica;
    always_ff @(posedge loop_clk)
      if (loop_rst)
        threshold_replica <= '0;
      else
        threshold_replica <= threshold_sq;

    logic above, rise1, rise2;
    cfr_greater #(.WIDTH(34)) compare_t2 (.a(power_bank[0][s]), .b({2'b00, threshold_replica}), .greater(above));
    cfr_greater #(.WIDTH(34)) compare1 (.a(power_bank[0][s]), .b(back1), .greater(rise1));
    cfr_greater #(.WIDTH(34)) compare2 (.a(power_bank[0][s]), .b(back2), .greater(rise2));

    always_ff @(posedge loop_clk)
      if (loop_rst)
        compared[s] <= '0;
      else
        compared[s] <= '{above: above, rise1: rise1, rise2: rise2};
  end

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      for (int k = 0; k < 4; k++)
        power_bank[k] <= '0;
      for (int k = 0; k < 3; k++)
        flags[k] <= '0;
    end else
      for (int s = 0; s < STREAMS; s++)
        if (load_peak[s]) begin
          power_bank[0][s] <= power_new[s];
          for (int k = 1; k < 4; k++)
            power_bank[k][s] <= power_bank[k-1][s];
          flags[0][s] <= compared[s];
          for (int k = 1; k < 3; k++)
            flags[k][s] <= flags[k-1][s];
        end

  // The sample history sits in distributed RAM, one memory per stream with
  // its own pointers, because a single write pointer spread over all of them
  // missed the clock at full size. It is not cleared by a reset, because no
  // tick written before the reset is marked started, so none of it leaves the
  // pass.
  localparam int PEAK_TAP = VARIANT == 0 ? 6 : 5;

  logic [STREAMS-1:0][31:0] x_peak, x_last;

  for (genvar s = 0; s < STREAMS; s++) begin : g_history
    logic [31:0] history [16];
    logic [3:0]  write_replica, peak_replica, last_replica;

    always_ff @(posedge loop_clk)
      if (load_history[s])
        history[write_replica] <= x_pred[s];

    always_ff @(posedge loop_clk)
      if (loop_rst) begin
        write_replica <= '0;
        peak_replica <= -4'(PEAK_TAP + 1);
        last_replica <= -4'(HISTORY);
      end else if (load_history[s]) begin
        write_replica <= write_replica + 4'd1;
        peak_replica <= peak_replica + 4'd1;
        last_replica <= last_replica + 4'd1;
      end

    // Both taps are read into registers in every cycle. Loads are at least
    // three cycles apart, so the cycle before a load already reads what the
    // load cycle would.
    always_ff @(posedge loop_clk) begin
      x_peak[s] <= history[peak_replica];
      x_last[s] <= history[last_replica];
    end
  end

  // candidates of this tick, sample T-2 in variant A and both samples of
  // tick T-1 in variant B
  logic [ANTENNAS-1:0] peak_even, peak_odd;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      peak_even <= '0;
      peak_odd <= '0;
    end else
    for (int a = 0; a < ANTENNAS; a++)
      if (VARIANT == 0) begin
        peak_even[a] <= flags[2][a].above && flags[2][a].rise1 && flags[2][a].rise2 &&
                       !flags[1][a].rise1 && !flags[0][a].rise2;
        peak_odd[a] <= 1'b0;
      end else begin
        peak_even[a] <= flags[1][2*a].above && flags[1][2*a].rise1 && flags[1][2*a].rise2 &&
                       !flags[1][2*a+1].rise1 && !flags[0][2*a].rise2;
        peak_odd[a] <= flags[1][2*a+1].above && flags[1][2*a+1].rise1 && flags[1][2*a+1].rise2 &&
                      !flags[0][2*a].rise1 && !flags[0][2*a+1].rise2;
      end

  // allocation, one decision per antenna and tick, on the enable of the
  // candidate's own tick
  side_t candidate_side;
  assign candidate_side = side_t'(side_history[PEAK_TAP + 3][$bits(side_t):1]);


  logic [ANTENNAS-1:0][CONTEXTS-1:0][5:0] remaining;
  logic [ANTENNAS-1:0][CONTEXTS-1:0][1:0] free;

  // free[a][j][p] is set when context j may take a peak of parity p
  always_ff @(posedge loop_clk)
    if (loop_rst)
      free <= '1;
    else
      for (int a = 0; a < ANTENNAS; a++)
        for (int j = 0; j < CONTEXTS; j++)
          free[a][j] <= {remaining[a][j] <= 6'd1, remaining[a][j] == 6'd0};
  logic [ANTENNAS-1:0]                    start, start_parity, start_context;
  logic [ANTENNAS-1:0][33:0]              start_power;
  logic [ANTENNAS-1:0][31:0]              start_x;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      remaining <= '0;
      start <= '0;
      start_parity <= '0;
      start_context <= '0;
      start_x <= '0;
      found_count <= '0;
      dropped_count <= '0;
    end else begin
      logic [3:0] found, dropped;
      found = '0;
      dropped = '0;
      for (int a = 0; a < ANTENNAS; a++) begin
        logic peak, parity, free0, free1;
        peak = candidate_side.enable && (peak_even[a] || peak_odd[a]);
        parity = peak_odd[a];
        free0 = free[a][0][parity];
        free1 = free[a][1][parity];
        if (load_alloc[a / (ANTENNAS / ALLOC_GROUPS)]) begin
          start[a] <= peak && (free0 || free1);
          start_parity[a] <= parity;
          start_context[a] <= !free0;
          if (VARIANT == 0) begin
            start_x[a] <= x_peak[a];
          end else begin
            start_x[a] <= x_peak[2*a + int'(parity)];
          end
          // a context is busy for exactly PULSE_TAPS samples after its peak
          for (int j = 0; j < CONTEXTS; j++) begin
            logic take;
            take = peak && (j == 0 ? free0 : free1 && !free0);
            if (take)
              remaining[a][j] <= 6'(PULSE_TAPS - RATE) + 6'(parity);
            else if (remaining[a][j] > 6'(RATE))
              remaining[a][j] <= remaining[a][j] - 6'(RATE);
            else
              remaining[a][j] <= '0;
          end
        end
        found = found + 4'(peak);
        dropped = dropped + 4'(peak && !free0 && !free1);
      end

      found_count <= load_alloc[0] ? found : '0;
      dropped_count <= load_alloc[0] ? dropped : '0;
    end

  // the power of each start, loaded with the allocation from a load copy of
  // its own half of the antennas
  always_ff @(posedge loop_clk)
    if (loop_rst)
      start_power <= '0;
    else
      for (int a = 0; a < ANTENNAS; a++)
        if (load_power[a / (ANTENNAS / 2)]) begin
          if (VARIANT == 0) begin
            start_power[a] <= power_bank[3][a];
          end else begin
            start_power[a] <= power_bank[2][2*a + int'(peak_odd[a])];
          end
        end

  // scaling, with the scale table in one memory per two lanes

  logic [SCALERS-1:0][7:0]                scale_index;
  logic [SCALERS-1:0][11:0]               scale_value;
  logic [SCALERS-1:0][ANTENNAS-1:0][11:0] lane_amp_i, lane_amp_q;

  // the write shares port A with the lane 0 read, so the table is written
  // only while the pass is disabled, and a read that meets the write on the
  // other port needs no defined result, which lets one EBR serve both lanes
  logic [7:0]  scale_a0;
  logic [11:0] scale_read0, scale_read1;
  (* no_rw_check *) logic [11:0] scale_copy0 [256];
  assign scale_a0 = write_scale ? cfg_addr[7:0] : scale_index[0];

  always_ff @(posedge loop_clk) begin
    if (write_scale)
      scale_copy0[scale_a0] <= cfg_wdata[11:0];
    scale_read0 <= scale_copy0[scale_a0];
  end

  always_ff @(posedge loop_clk)
    scale_read1 <= scale_copy0[scale_index[1]];

  assign scale_value[0] = scale_read0;
  assign scale_value[1] = scale_read1;

  if (SCALERS > 2) begin : g_scale_copy
    logic [11:0] scale_copy1 [256];
    logic [7:0]  scale_a1;
    logic [11:0] scale_read2;
    assign scale_a1 = write_scale ? cfg_addr[7:0] : scale_index[2];
    always_ff @(posedge loop_clk) begin
      if (write_scale)
        scale_copy1[scale_a1] <= cfg_wdata[11:0];
      scale_read2 <= scale_copy1[scale_a1];
    end
    assign scale_value[2] = scale_read2;
  end

  for (genvar lane = 0; lane < SCALERS; lane++) begin : g_scale
    cfr_scale_lane #(.FIRST(3 * lane), .ANTENNAS(ANTENNAS)) scale_lane (
      .clk         (loop_clk),
      .rst         (loop_rst),
      .in_tick     (in_tick),
      .threshold_sq(threshold_sq),
      .shift       (shift),
      .power       (start_power),
      .x           (start_x),
      .index       (scale_index[lane]),
      .scale       (scale_value[lane]),
      .amp_i       (lane_amp_i[lane]),
      .amp_q       (lane_amp_q[lane])
    );
  end

  // start events wait in step with the scaling lanes
  logic [ANTENNAS-1:0] go [3];
  logic [ANTENNAS-1:0] go_parity [3];
  logic [ANTENNAS-1:0] go_context [3];

  always_ff @(posedge loop_clk)
    if (loop_rst)
      for (int k = 0; k < 3; k++) begin
        go[k] <= '0;
        go_parity[k] <= '0;
        go_context[k] <= '0;
      end
    else
      for (int a = 0; a < ANTENNAS; a++)
        if (load_alloc[a * ALLOC_GROUPS / ANTENNAS]) begin
          go[0][a] <= start[a];
          go_parity[0][a] <= start_parity[a];
          go_context[0][a] <= start_context[a];
          for (int k = 1; k < 3; k++) begin
            go[k][a] <= go[k-1][a];
            go_parity[k][a] <= go_parity[k-1][a];
            go_context[k][a] <= go_context[k-1][a];
          end
        end

  // pulse contexts

  logic [ANTENNAS-1:0][CONTEXTS-1:0][6:0]  position;

  // tap and amplitude of each stream and context for the next tick, the tap
  // folded onto hc[0..16]
  logic [STREAMS-1:0][CONTEXTS-1:0]        tap_live;
  logic [STREAMS-1:0][CONTEXTS-1:0][4:0]   tap_fold;
  logic [STREAMS-1:0][CONTEXTS-1:0][11:0]  amp_i, amp_q;

  // In variant B a context freed by an even peak can take an odd peak exactly
  // 33 samples later, and then the even sample of the starting tick still
  // carries tap 32 of the old pulse. The even stream therefore keeps the old
  // tap and amplitude for that tick and copies the new amplitude from the odd
  // stream in the next one.
  //
  // The next position and taps depend only on registers that change at a
  // load, and loads are at least three cycles apart, so they are worked out
  // in two registered steps between loads and the load takes the result.
  logic [ANTENNAS-1:0][CONTEXTS-1:0][6:0] position_next;
  logic [ANTENNAS-1:0][CONTEXTS-1:0]      begin_next, odd_start_next;
  logic [STREAMS-1:0][CONTEXTS-1:0][6:0]  tap_next;
  logic [STREAMS-1:0][CONTEXTS-1:0]       tap_live_next;
  logic [STREAMS-1:0][CONTEXTS-1:0][4:0]  tap_fold_next;

  always_ff @(posedge loop_clk)
    for (int a = 0; a < ANTENNAS; a++)
      for (int j = 0; j < CONTEXTS; j++) begin
        logic signed [6:0] next, old;
        logic              begin_pulse, odd_start;
        begin_pulse = go[2][a] && go_context[2][a] == 1'(j);
        odd_start = begin_pulse && go_parity[2][a];
        old = $signed(position[a][j]) + $signed(7'(RATE));
        if (begin_pulse)
          next = go_parity[2][a] ? -7'sd1 : 7'sd0;
        else if ($signed(position[a][j]) < 7'sd40)
          next = old;
        else
          next = $signed(position[a][j]);
        position_next[a][j] <= next;
        begin_next[a][j] <= begin_pulse;
        odd_start_next[a][j] <= odd_start;
        for (int odd = 0; odd < RATE; odd++)
          tap_next[RATE * a + odd][j] <= odd_start && odd == 0 ? old : next + 7'(odd);
      end

  always_ff @(posedge loop_clk)
    for (int s = 0; s < STREAMS; s++)
      for (int j = 0; j < CONTEXTS; j++) begin
        logic signed [6:0] k;
        k = signed'(tap_next[s][j]);
        tap_live_next[s][j] <= k >= 7'sd0 && k <= 7'sd32;
        tap_fold_next[s][j] <= k <= 7'sd16 ? 5'(k) : 5'(7'sd32 - k);
      end

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      position <= {ANTENNAS * CONTEXTS {7'sd40}};
      tap_live <= '0;
      tap_fold <= '0;
      amp_i <= '0;
      amp_q <= '0;
    end else
      for (int a = 0; a < ANTENNAS; a++)
        if (load_pulse[a / (ANTENNAS / 2)]) begin
          position[a] <= position_next[a];
          for (int odd = 0; odd < RATE; odd++) begin
            tap_live[RATE * a + odd] <= tap_live_next[RATE * a + odd];
            tap_fold[RATE * a + odd] <= tap_fold_next[RATE * a + odd];
          end
          for (int j = 0; j < CONTEXTS; j++)
            for (int odd = 0; odd < RATE; odd++) begin
              int s;
              s = RATE * a + odd;
              if (begin_next[a][j] && !(odd_start_next[a][j] && odd == 0)) begin
                amp_i[s][j] <= lane_amp_i[a / 3][a];
                amp_q[s][j] <= lane_amp_q[a / 3][a];
              end else if (RATE == 2 && odd == 0 && !begin_next[a][j]) begin
                amp_i[s][j] <= amp_i[RATE * a + RATE - 1][j];
                amp_q[s][j] <= amp_q[RATE * a + RATE - 1][j];
              end
            end
        end

  // pulse groups of three streams, fed from the delay line

  // The delay line is one memory per stream and one for the sideband, each
  // with its own pointers and load strobe, because one pair of pointers over
  // the whole line drove the read select of every bit across the pass.
  logic [STREAMS-1:0][31:0] line_x;
  logic [SIDE-1:0]          line_side;

  for (genvar s = 0; s < STREAMS; s++) begin : g_line
    logic [31:0] line [16];
    logic [3:0]  write_replica, read_replica;

    always_ff @(posedge loop_clk)
      if (load_line[s])
        line[write_replica] <= x_last[s];

    assign line_x[s] = line[read_replica];

    always_ff @(posedge loop_clk)
      if (loop_rst) begin
        write_replica <= '0;
        read_replica <= 4'(16 - DELAY);
      end else if (load_line[s]) begin
        write_replica <= write_replica + 4'd1;
        read_replica <= read_replica + 4'd1;
      end
  end

  logic [SIDE-1:0] line [16];
  logic [3:0]      line_wp, line_rp;
  logic [4:0]      line_fill;

  always_ff @(posedge loop_clk)
    if (load_line[STREAMS])
      line[line_wp] <= side_history[HISTORY+2];

  assign line_side = line[line_rp];

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      line_wp <= '0;
      line_rp <= 4'(16 - DELAY);
      line_fill <= '0;
    end else if (load_line[STREAMS]) begin
      line_wp <= line_wp + 4'd1;
      line_rp <= line_rp + 4'd1;
      if (line_fill != 5'(DELAY))
        line_fill <= line_fill + 5'd1;
    end

  // One copy of the full flag per stream, so that the enable of the delayed
  // bank is not one net over the whole pass. The fill changes only at a load,
  // so the copy taken in every cycle is current at the next one. Each copy
  // holds itself once set, which the fill does too, so that synthesis sees
  // eight different registers and does not merge them.
  logic [STREAMS-1:0] full_replica;

  always_ff @(posedge loop_clk)
    if (loop_rst)
      full_replica <= '0;
    else
      for (int s = 0; s < STREAMS; s++)
        full_replica[s] <= full_replica[s] || line_fill == 5'(DELAY);

  logic [STREAMS-1:0][31:0] x_delayed;
  logic [STREAMS-1:0]       bank_delayed [4];
  side_t                    side_delayed [4];
  logic                     valid_delayed [4];

  // copies of the last valid flag, one per stream, for the enable of the
  // output bank
  logic [STREAMS-1:0]       valid_replica;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      x_delayed <= '0;
      for (int k = 0; k < 4; k++) begin
        bank_delayed[k] <= '0;
        side_delayed[k] <= '{frame: 8'd0, frame_start: 1'b0, gap: 1'b1, enable: 1'b0};
        valid_delayed[k] <= 1'b0;
      end
      valid_replica <= '0;
    end else if (load_out) begin
      for (int s = 0; s < STREAMS; s++)
        if (full_replica[s])
          x_delayed[s] <= line_x[s];
      if (full_replica[0])
        {bank_delayed[0], side_delayed[0], valid_delayed[0]} <= line_side;
      for (int k = 1; k < 4; k++) begin
        bank_delayed[k] <= bank_delayed[k-1];
        side_delayed[k] <= side_delayed[k-1];
        valid_delayed[k] <= valid_delayed[k-1];
      end
      valid_replica <= {STREAMS{valid_delayed[2]}};
    end

  logic [LANES-1:0][STREAMS-1:0][31:0] group_y;
  logic [STREAMS-1:0][31:0]            y_new;

  // one registered copy of the pulse write for each group, because the
  // groups spread over the pass and the write would otherwise cross it in
  // the decode cycle
  logic [LANES-1:0]       pulse_we_replica;
  logic [LANES-1:0][3:0]  pulse_addr_replica;
  logic [LANES-1:0][11:0] pulse_wdata_replica;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      pulse_we_replica <= '0;
      pulse_addr_replica <= '0;
      pulse_wdata_replica <= '0;
    end else
      for (int group = 0; group < LANES; group++) begin
        pulse_we_replica[group] <= write_pulse;
        pulse_addr_replica[group] <= cfg_addr[3:0];
        pulse_wdata_replica[group] <= cfg_wdata[11:0];
      end

  for (genvar group = 0; group < LANES; group++) begin : g_pulse
    cfr_pulse_group #(.FIRST(3 * group)) pulse_group (
      .clk         (loop_clk),
      .rst         (loop_rst),
      .in_tick     (in_tick),
      .enable      (side_delayed[0].enable),
      .pulse_we    (pulse_we_replica[group]),
      .pulse_addr  (pulse_addr_replica[group]),
      .pulse_wdata (pulse_wdata_replica[group]),
      .pulse_centre(pulse_centre),
      .tap_live    (tap_live),
      .tap_fold    (tap_fold),
      .amp_i       (amp_i),
      .amp_q       (amp_q),
      .x           (x_delayed),
      .y_new       (group_y[group])
    );
  end

  always_comb
    for (int s = 0; s < STREAMS; s++)
      y_new[s] = group_y[s / 3][s];

  // output bank

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      out_tick <= 1'b0;
      out <= '0;
      out.gap <= 1'b1;
    end else begin
      out_tick <= load_out && valid_delayed[3];
      for (int s = 0; s < STREAMS; s++)
        if (load_out && valid_replica[s]) begin
          out.i[s] <= y_new[s][31:16];
          out.q[s] <= y_new[s][15:0];
        end
      if (load_out && valid_delayed[3]) begin
        out.bank <= bank_delayed[3];
        out.frame <= side_delayed[3].frame;
        out.frame_start <= side_delayed[3].frame_start;
        out.gap <= side_delayed[3].gap;
      end
    end

endmodule
