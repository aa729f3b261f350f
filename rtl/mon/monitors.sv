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

  // control register
  logic [4:0] window_log2;
  logic       histogram_run, histogram_freeze;
  logic       clear_histograms, clear_peaks;
  logic       clearing;
  logic [8:0] clear_address;

  logic        cfg_control, cfg_power, cfg_histogram;
  logic [2:0]  cfg_stream;
  logic [8:0]  cfg_bin;

  assign cfg_control   = cfg_addr == 16'h0100;
  assign cfg_power     = cfg_addr >= 16'h0110 && cfg_addr < 16'h0130 && cfg_addr[1:0] != 2'd3;
  assign cfg_histogram = cfg_addr[15:13] == 3'b010;
  assign cfg_stream    = cfg_histogram ? cfg_addr[12:10] : 3'(cfg_addr[5:2] - 4'd4);
  assign cfg_bin       = cfg_addr[9:1];

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      window_log2      <= 5'd16;
      histogram_run    <= 1'b0;
      histogram_freeze <= 1'b0;
      clear_histograms <= 1'b0;
      clear_peaks      <= 1'b0;
    end else begin
      clear_histograms <= 1'b0;
      clear_peaks      <= 1'b0;
      if (cfg_valid && cfg_write && cfg_control) begin
        window_log2      <= cfg_wdata[4:0];
        histogram_run    <= cfg_wdata[8];
        histogram_freeze <= cfg_wdata[9];
        clear_histograms <= cfg_wdata[10];
        clear_peaks      <= cfg_wdata[11];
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

  // windows above 2^16 could overflow the 48-bit sum at full scale
  logic [16:0] window_last;

  assign window_last = window_log2 > 5'd16 ? 17'h0ffff : (17'd1 << window_log2) - 17'd1;

  // energy per stream, one multiplier over two cycles
  logic [3:0] phase;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) phase <= '0;
    else         phase <= {phase[2:0], in_tick};
  end

  logic [STREAMS-1:0][47:0] power_latched;
  logic [STREAMS-1:0][31:0] peak;
  logic [STREAMS-1:0][35:0] histogram_word;
  logic [8:0]               host_bin;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_stream
    logic signed [15:0] sample_i, sample_q, operand;
    logic signed [31:0] product;
    logic [31:0]        energy_partial, energy;
    logic               energy_valid;
    logic               reset_replica;

    always_ff @(posedge dpd_clk)
      reset_replica <= dpd_rst;

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        sample_i <= '0;
        sample_q <= '0;
      end else if (in_tick) begin
        sample_i <= in.i[stream];
        sample_q <= in.q[stream];
      end
    end

    assign operand = phase[0] ? sample_i : sample_q;

    dsp_multiply #(.A_WIDTH(16), .B_WIDTH(16)) square (
      .clk(dpd_clk), .rst(reset_replica), .a(operand), .b(operand), .product(product)
    );

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        energy_partial <= '0;
        energy         <= '0;
        energy_valid   <= 1'b0;
      end else begin
        if (phase[2])
          energy_partial <= product;
        energy_valid <= phase[3];
        if (phase[3])
          energy <= energy_partial + product;
      end
    end

    // mean power
    logic [47:0] accumulator;
    logic [16:0] count;

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        accumulator           <= '0;
        count                 <= '0;
        power_latched[stream] <= '0;
      end else if (energy_valid) begin
        if (count == window_last) begin
          power_latched[stream] <= accumulator + 48'(energy);
          accumulator           <= '0;
          count                 <= '0;
        end else begin
          accumulator <= accumulator + 48'(energy);
          count       <= count + 17'd1;
        end
      end
    end

    // peak hold
    always_ff @(posedge dpd_clk) begin
      if (reset_replica || clear_peaks)
        peak[stream] <= '0;
      else if (energy_valid && energy > peak[stream])
        peak[stream] <= energy;
    end

    // histogram bin
    logic [9:0] root;
    logic [8:0] bin;
    logic [4:0] bin_valid_pipe;

    isqrt_pipe #(.WIDTH(20)) bin_root (
      .clk(dpd_clk), .value(20'(energy >> 12)), .root(root)
    );

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) bin_valid_pipe <= '0;
      else         bin_valid_pipe <= {bin_valid_pipe[3:0], energy_valid};
    end

    assign bin = root > 10'd511 ? 9'd511 : root[8:0];

    // read-modify-write, one update per four cycles so no forwarding is needed
    logic [35:0] counts [512];
    logic [8:0]  read_address, update_address;
    logic [35:0] read_data;
    logic        update_read;
    logic        updating;

    // a frozen histogram leaves the read port to the host
    assign updating     = histogram_run && !histogram_freeze && !clearing;
    assign read_address = bin_valid_pipe[4] && updating ? bin : host_bin;

    always_ff @(posedge dpd_clk)
      read_data <= counts[read_address];

    always_ff @(posedge dpd_clk) begin
      if (reset_replica) begin
        update_read    <= 1'b0;
        update_address <= '0;
      end else begin
        update_read <= bin_valid_pipe[4] && updating;
        if (bin_valid_pipe[4])
          update_address <= bin;
      end
    end

    always_ff @(posedge dpd_clk) begin
      if (clearing)
        counts[clear_address] <= '0;
      else if (update_read)
        counts[update_address] <= read_data + 36'd1;
    end

    assign histogram_word[stream] = read_data;
  end

  // register answers
  logic        histogram_pending;
  logic [1:0]  histogram_wait;
  logic        histogram_high;
  logic [2:0]  histogram_stream;

  always_ff @(posedge dpd_clk) begin
    if (dpd_rst) begin
      cfg_ready         <= 1'b0;
      cfg_rdata         <= '0;
      histogram_pending <= 1'b0;
      histogram_wait    <= '0;
      histogram_high    <= 1'b0;
      histogram_stream  <= '0;
      host_bin          <= '0;
    end else begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
      if (cfg_valid && cfg_histogram && !cfg_write && histogram_freeze) begin
        histogram_pending <= 1'b1;
        histogram_wait    <= 2'd2;
        histogram_high    <= cfg_addr[0];
        histogram_stream  <= cfg_stream;
        host_bin          <= cfg_bin;
      end else if (cfg_valid && (cfg_control || cfg_power || cfg_histogram)) begin
        cfg_ready <= 1'b1;
        if (!cfg_write) begin
          if (cfg_control)
            cfg_rdata <= {22'd0, histogram_freeze, histogram_run, 3'd0, window_log2};
          else if (cfg_power)
            case (cfg_addr[1:0])
              2'd0:    cfg_rdata <= power_latched[cfg_stream][31:0];
              2'd1:    cfg_rdata <= {16'd0, power_latched[cfg_stream][47:32]};
              default: cfg_rdata <= peak[cfg_stream];
            endcase
        end
      end
      if (histogram_pending) begin
        histogram_wait <= histogram_wait - 2'd1;
        if (histogram_wait == 2'd0) begin
          histogram_pending <= 1'b0;
          cfg_ready         <= 1'b1;
          cfg_rdata         <= histogram_high ? {28'd0, histogram_word[histogram_stream][35:32]}
                                              : histogram_word[histogram_stream][31:0];
        end
      end
    end
  end

endmodule
