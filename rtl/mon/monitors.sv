module monitors
  import seginus_pkg::*;
(
  input  logic        dpd_clk,
  input  logic        dpd_rst,

  input  logic        in_tick,
  /* verilator lint_off UNUSEDSIGNAL */
  input  tick_t       in,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata
);

  // windows above 2^16 could overflow the 48-bit sum at full scale
  function automatic logic [16:0] window_end(input logic [4:0] log2);
    return log2 > 5'd16 ? 17'h0ffff : (17'd1 << log2) - 17'd1;
  endfunction

  // control register
  logic [4:0]  window_log2;
  logic [16:0] window_last;
  logic        histogram_run, histogram_freeze;
  logic        clear_histograms, clear_peaks;
  logic        clearing;
  logic [8:0]  clear_address;

  logic        cfg_control, cfg_state, cfg_power, cfg_histogram;
  logic [2:0]  cfg_stream;
  logic [8:0]  cfg_bin;

  assign cfg_control   = cfg_addr == 16'h0100;
  assign cfg_state     = cfg_addr == 16'h0101;
  assign cfg_power     = cfg_addr >= 16'h0110 && cfg_addr < 16'h0130 && cfg_addr[1:0] != 2'd3;
  assign cfg_histogram = cfg_addr[15:13] == 3'b010;
  assign cfg_stream    = cfg_histogram ? cfg_addr[12:10] : 3'(cfg_addr[5:2] - 4'd4);
  assign cfg_bin       = cfg_addr[9:1];

  // MON_CTRL writes pass a registered strobe and a copy of the data kept
  // beside the control registers
  logic        control_write;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] control_replica;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) control_write <= 1'b0;
    else         control_write <= cfg_valid && cfg_write && cfg_control;
  end

  always_ff @(posedge dpd_clk)
    control_replica <= cfg_wdata[11:0];

  // A write is held until the next tick at the input takes it. Each function
  // then loads it at the stage where that tick reaches it, counted from the
  // tick's strobe in cycle 0: the window end visible from cycle 4, the power
  // window restart at edge 8, the peak clear in cycle 7, run and freeze from
  // cycle 10 and the histogram clear from cycle 13. The tick before meets
  // each of them four cycles earlier, so every function changes between the
  // same two ticks. With no tick for 20 cycles nothing is in the pipeline,
  // and every function takes the write at once, before the next tick.
  logic [11:0] control_held;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] control_taking;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        control_pending, take, take_now;
  logic [10:0] take_pipe;
  logic        window_changes, window_restart;
  logic [4:0]  since_tick;
  logic [15:0] tick_count, taken_tick;
  logic        taken_any;

  assign take     = control_pending && (in_tick || since_tick == 5'd20);
  assign take_now = take && !in_tick;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      control_held    <= {7'd0, 5'd16};
      control_pending <= 1'b0;
      control_taking  <= '0;
      take_pipe       <= '0;
      window_changes  <= 1'b0;
      window_restart  <= 1'b0;
      since_tick      <= 5'd20;
      tick_count      <= '0;
      taken_tick      <= '0;
      taken_any       <= 1'b0;
    end else begin
      if (control_write) begin
        control_held    <= control_replica;
        control_pending <= 1'b1;
      end else if (take) begin
        control_pending <= 1'b0;
      end
      if (take) begin
        control_taking <= control_held;
        window_changes <= control_held[4:0] != window_log2;
        taken_tick     <= tick_count;
        taken_any      <= 1'b1;
      end
      take_pipe      <= {take_pipe[9:0], take && in_tick};
      window_restart <= (take_pipe[4] && window_changes) || (take_now && control_held[4:0] != window_log2);
      if (in_tick)
        tick_count <= tick_count + 16'd1;
      if (in_tick)
        since_tick <= '0;
      else if (since_tick != 5'd20)
        since_tick <= since_tick + 5'd1;
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      window_log2      <= 5'd16;
      window_last      <= window_end(5'd16);
      histogram_run    <= 1'b0;
      histogram_freeze <= 1'b0;
      clear_histograms <= 1'b0;
      clear_peaks      <= 1'b0;
    end else begin
      clear_peaks      <= (take_pipe[5] && control_taking[11]) || (take_now && control_held[11]);
      clear_histograms <= (take_pipe[10] && control_taking[10]) || (take_now && control_held[10]);
      if (take_now) begin
        window_log2      <= control_held[4:0];
        window_last      <= window_end(control_held[4:0]);
        histogram_run    <= control_held[8];
        histogram_freeze <= control_held[9];
      end
      if (take_pipe[2]) begin
        window_log2 <= control_taking[4:0];
        window_last <= window_end(control_taking[4:0]);
      end
      if (take_pipe[8]) begin
        histogram_run    <= control_taking[8];
        histogram_freeze <= control_taking[9];
      end
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clear_histograms) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511)
        clearing <= 1'b0;
    end
  end

  // clear writes four cycles late, in step with the updates
  logic [3:0]      clear_pipe;
  logic [3:0][8:0] clear_address_pipe;
  logic            clear_writing, clear_ending;
  logic [8:0]      clear_write_address;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      clear_pipe         <= '1;
      clear_address_pipe <= '0;
    end else begin
      clear_pipe         <= {clear_pipe[2:0], clearing};
      clear_address_pipe <= {clear_address_pipe[2:0], clear_address};
    end
  end

  assign clear_writing       = clear_pipe[3];
  assign clear_write_address = clear_address_pipe[3];

  // the last clear write (bin 511) meets the first update read after the clear
  assign clear_ending = clear_pipe[3] && !clear_pipe[2];

  // energy per stream, one multiplier over two cycles
  logic [STREAMS-1:0][47:0] power_latched;
  logic [STREAMS-1:0][31:0] peak;
  logic [STREAMS-1:0][35:0] histogram_word;
  logic [8:0]               host_bin;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic               reset_replica, clear_replica, tick_replica, restart_replica;
    logic signed [15:0] sample_i, sample_q, sample_q_held, operand;
    logic signed [31:0] product;
    logic [1:0][31:0]   product_pipe;
    logic [31:0]        energy_partial, energy;
    logic [5:0]         phase;
    logic               energy_valid;

    always_ff @(posedge dpd_clk)
      reset_replica <= dpd_rst;

    // peak clear and window restart, a cycle late with the peaks and sums
    always_ff @(posedge dpd_clk) begin
      if (dpd_rst) begin
        clear_replica   <= 1'b0;
        restart_replica <= 1'b0;
      end else begin
        clear_replica   <= clear_peaks;
        restart_replica <= window_restart;
      end
    end

    // The tick and its sample are taken a cycle late into plain registers of
    // each stream, because the strobe and the predistorter output come from
    // across the device.
    always_ff @(posedge dpd_clk) begin
      if (dpd_rst) tick_replica <= 1'b0;
      else         tick_replica <= in_tick;
    end

    always_ff @(posedge dpd_clk) begin
      sample_i <= in.i[stream];
      sample_q <= in.q[stream];
    end

    always_ff @(posedge dpd_clk) begin
      if (dpd_rst) phase <= '0;
      else         phase <= {phase[4:0], tick_replica};
    end

    // The multiplier sits in a DSP row up to a hundred tiles from the rest of
    // the stream, so its operand comes from a plain register and its product
    // crosses in two, leaving the sum of the squares to local registers. It
    // needs no reset, because its products are taken only in the cycles of a
    // tick.
    always_ff @(posedge dpd_clk) begin
      if (tick_replica)
        sample_q_held <= sample_q;
      operand <= tick_replica ? sample_i : sample_q_held;
    end

    dsp_multiply #(.A_WIDTH(16), .B_WIDTH(16)) square (
      .clk(dpd_clk), .rst(1'b0), .a(operand), .b(operand), .product(product)
    );

    always_ff @(posedge dpd_clk) begin
      product_pipe   <= {product_pipe[0], product};
      energy_partial <= product_pipe[1];
    end

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        energy       <= '0;
        energy_valid <= 1'b0;
      end else begin
        energy_valid <= phase[5];
        if (phase[5])
          energy <= energy_partial + product_pipe[1];
      end
    end

    // mean power
    // The sum runs a cycle behind the energy to keep the count compare out of
    // the enables. The compare is taken in the energy's own cycle, and every
    // window closes on the same tick as without the delay.
    logic [47:0] accumulator;
    logic [16:0] count, window_last_replica;
    logic [31:0] energy_delayed;
    logic        power_valid, window_full;

    always_ff @(posedge dpd_clk)
      window_last_replica <= window_last;

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        energy_delayed <= '0;
        power_valid    <= 1'b0;
        window_full    <= 1'b0;
      end else begin
        energy_delayed <= energy;
        power_valid    <= energy_valid;
        window_full    <= count == window_last_replica;
      end
    end

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        accumulator           <= '0;
        count                 <= '0;
        power_latched[stream] <= '0;
      end else if (restart_replica) begin
        accumulator <= '0;
        count       <= '0;
      end else if (power_valid) begin
        if (window_full) begin
          power_latched[stream] <= accumulator + 48'(energy_delayed);
          accumulator           <= '0;
          count                 <= '0;
        end else begin
          accumulator <= accumulator + 48'(energy_delayed);
          count       <= count + 17'd1;
        end
      end
    end

    // peak hold
    // The peak is updated a cycle behind the energy, as the sum is, and its
    // compare is registered. A clear in the cycle before the compare counts
    // already, because the register does not show it yet.
    logic peak_greater;

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) peak_greater <= 1'b0;
      else               peak_greater <= clear_replica ? energy != 32'd0 : energy > peak[stream];
    end

    always_ff @(posedge dpd_clk) begin
      if (reset_replica || clear_replica)
        peak[stream] <= '0;
      else if (power_valid && peak_greater)
        peak[stream] <= energy_delayed;
    end

    // histogram bin
    // Every root from 512 up lands in bin 511, so the root is taken of the low
    // 18 bits of e >> 12 and the two bits above them only mark the last bin.
    logic [8:0] root, bin;
    logic [7:0] saturated_pipe;
    logic [4:0] bin_valid_pipe;

    isqrt_pipe #(.WIDTH(18)) bin_root (
      .clk(dpd_clk), .value(energy[29:12]), .root(root)
    );

    always_ff @(posedge dpd_clk)
      saturated_pipe <= {saturated_pipe[6:0], energy[31:30] != 2'b00};

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) bin_valid_pipe <= '0;
      else               bin_valid_pipe <= {bin_valid_pipe[3:0], energy_valid};
    end

    assign bin = saturated_pipe[7] ? 9'd511 : root;

    // read-modify-write, one update per four cycles so no forwarding is needed
    // The root takes three cycles more than the count decision, which stays
    // at its own cycle and is carried to the bin. The EBR output is registered
    // in the fabric before the increment, because its clock-to-output delay
    // leaves no time for it. Each write lands four cycles late, and the clear
    // writes are delayed to match.
    logic [35:0] counts [512];
    logic [8:0]  read_address, update_address, write_address;
    logic [35:0] read_data, count_held;
    logic        read_cleared;
    logic [2:0]  counted_pipe;
    logic        update_read, update_write;
    logic        updating;

    assign updating = histogram_run && !histogram_freeze && !clearing;

    // a frozen histogram leaves the read port to the host
    assign read_address = counted_pipe[2] ? bin : host_bin;

    always_ff @(posedge dpd_clk)
      read_data <= counts[read_address];

    // an update read that meets the last clear write takes the cleared value
    always_ff @(posedge dpd_clk)
      if (reset_replica) read_cleared <= 1'b0;
      else               read_cleared <= clear_ending && counted_pipe[2] && bin == 9'd511;

    always_ff @(posedge dpd_clk)
      if (reset_replica || read_cleared) count_held <= '0;
      else                               count_held <= read_data;

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        counted_pipe   <= '0;
        update_read    <= 1'b0;
        update_write   <= 1'b0;
        update_address <= '0;
        write_address  <= '0;
      end else begin
        counted_pipe   <= {counted_pipe[1:0], bin_valid_pipe[4] && updating};
        update_read    <= counted_pipe[2];
        update_write   <= update_read;
        update_address <= bin;
        write_address  <= update_address;
      end
    end

    always_ff @(posedge dpd_clk) begin
      if (clear_writing)
        counts[clear_write_address] <= '0;
      else if (update_write)
        counts[write_address] <= count_held + 36'd1;
    end

    assign histogram_word[stream] = count_held;
  end

  // register answers
  // Histogram accesses other than a frozen read are answered at once with
  // zero, and every other access from a registered decode.
  logic        answer_now, power_read, histogram_read;
  logic        control_access, control_read, state_read, power_write;
  logic [1:0]  power_pending;
  logic        histogram_pending;
  logic [3:0]  histogram_wait;
  logic        answer_power, answer_histogram;
  logic        stream_upper;
  logic [31:0] control_word;
  logic [1:0][31:0] power_half, histogram_half;

  assign answer_now     = cfg_valid && cfg_histogram && (cfg_write || !histogram_freeze);
  assign power_read     = cfg_valid && cfg_power && !cfg_write;
  assign histogram_read = cfg_valid && cfg_histogram && !cfg_write && histogram_freeze;
  assign control_word   = {22'd0, control_held[9:8], 3'd0, control_held[4:0]};

  // answer words, one half of the streams each, selected ahead of cfg_rdata
  // by their own copies of the request
  // The power and peak words are first taken into a register per stream, so
  // that the stream's registers stay beside it and only 32 bits per stream
  // cross to the answer. Each stream's word select is a copy of its own.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [3:0][1:0]  word_replica;
    logic [1:0]       stream_replica;
    logic             high_replica;
    logic [3:0][31:0] stream_word;

    // The word selects follow the address in every cycle, without the read
    // decode as an enable, because that one net spread over both halves
    // took 7.8 ns. The address is held from the request to the answer, since
    // the bus takes one request at a time, and the words are used only in a
    // power answer.
    always_ff @(posedge dpd_clk) begin
      if (dpd_rst) begin
        word_replica   <= '0;
        stream_replica <= '0;
        high_replica   <= 1'b0;
      end else begin
        word_replica <= {4{cfg_addr[1:0]}};
        if (histogram_read) begin
          stream_replica <= cfg_stream[1:0];
          high_replica   <= cfg_addr[0];
        end else if (power_read) begin
          stream_replica <= cfg_stream[1:0];
        end
      end
    end

    for (genvar index = 0; index < 4; index++) begin : g_word
      always_ff @(posedge dpd_clk)
        case (word_replica[index])
          2'd0:    stream_word[index] <= power_latched[4 * half + index][31:0];
          2'd1:    stream_word[index] <= {16'd0, power_latched[4 * half + index][47:32]};
          default: stream_word[index] <= peak[4 * half + index];
        endcase
    end

    always_ff @(posedge dpd_clk) begin
      if (dpd_rst) begin
        power_half[half]     <= '0;
        histogram_half[half] <= '0;
      end else begin
        power_half[half]     <= stream_word[stream_replica];
        histogram_half[half] <= high_replica ? {28'd0, histogram_word[{1'(half), stream_replica}][35:32]}
                                             : histogram_word[{1'(half), stream_replica}][31:0];
      end
    end
  end

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      cfg_ready         <= 1'b0;
      cfg_rdata         <= '0;
      control_access    <= 1'b0;
      control_read      <= 1'b0;
      state_read        <= 1'b0;
      power_write       <= 1'b0;
      power_pending     <= '0;
      histogram_pending <= 1'b0;
      histogram_wait    <= '0;
      answer_power      <= 1'b0;
      answer_histogram  <= 1'b0;
      stream_upper      <= 1'b0;
      host_bin          <= '0;
    end else begin
      control_access <= cfg_valid && (cfg_control || cfg_state);
      control_read   <= cfg_valid && cfg_control && !cfg_write;
      state_read     <= cfg_valid && cfg_state && !cfg_write;
      power_write    <= cfg_valid && cfg_power && cfg_write;

      // the power and peak words pass two registers after the request's
      // copies, so their answer comes four cycles after the request
      power_pending <= {power_pending[0], power_read};
      answer_power  <= power_pending[1];

      // A frozen read is answered nine cycles after the request. It waits
      // for the writes of every update decided up to two cycles after the
      // request, which land four cycles after their decision, and two
      // registers follow the EBR.
      answer_histogram <= 1'b0;
      if (histogram_read) begin
        histogram_pending <= 1'b1;
        histogram_wait    <= 4'd8;
        host_bin          <= cfg_bin;
      end else if (histogram_pending) begin
        histogram_wait <= histogram_wait - 4'd1;
        if (histogram_wait == 4'd1)
          answer_histogram <= 1'b1;
        if (histogram_wait == 4'd0)
          histogram_pending <= 1'b0;
      end

      if (histogram_read || power_read)
        stream_upper <= cfg_stream[2];

      cfg_ready <= answer_now || control_access || power_write || answer_power || answer_histogram;
      cfg_rdata <= (control_read ? control_word : '0)
                 | (state_read ? {taken_any, 15'd0, taken_tick} : '0)
                 | (answer_power ? power_half[stream_upper] : '0)
                 | (answer_histogram ? histogram_half[stream_upper] : '0);
    end
  end

endmodule
