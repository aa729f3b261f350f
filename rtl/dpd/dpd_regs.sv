module dpd_regs
  import seginus_pkg::*;
#(
  parameter int FILL_BITS           = 6,
  parameter int RELEASE_DELAY_RESET = 600
) (
  input  logic                        dpd_clk,
  input  logic                        dpd_rst,

  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                 cfg_wdata,  // no register is wider than 17 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                        cfg_ready,
  output logic [31:0]                 cfg_rdata,

  input  logic                        frame_first,
  input  logic                        armed,
  input  logic                        muted,
  input  logic                        held,
  input  logic                        guard_hit,
  input  logic                        enables_up,
  input  logic                        slip_event,
  input  logic                        loss_event,
  input  logic [1:0]                  marker_phase,
  input  logic [7:0]                  release_frame,
  input  logic [FILL_BITS-1:0]        release_fill,

  output logic [11:0]                 release_delay,
  output logic [7:0]                  hold_frames,
  output logic [1:0]                  nominal_phase,
  output logic [7:0]                  enable_mask,
  output logic [STREAMS-1:0][16:0]    trim_i,
  output logic [STREAMS-1:0][16:0]    trim_q
);

  localparam logic [15:0] DPD_STATUS     = 16'h0000;
  localparam logic [15:0] RELEASE_DELAY  = 16'h0001;
  localparam logic [15:0] HOLD_FRAMES    = 16'h0002;
  localparam logic [15:0] SLIP_COUNT     = 16'h0003;
  localparam logic [15:0] LOSS_COUNT     = 16'h0004;
  localparam logic [15:0] MARKER_PHASE   = 16'h0005;
  localparam logic [15:0] NOMINAL_PHASE  = 16'h0006;
  localparam logic [15:0] PA_ENABLE_MASK = 16'h0007;
  localparam logic [15:0] RELEASE_FRAME  = 16'h0008;
  localparam logic [15:0] RELEASE_FILL   = 16'h0009;
  localparam logic [15:0] TRIM_I         = 16'h0010;
  localparam logic [15:0] TRIM_Q         = 16'h0018;

  localparam int DACS = STREAMS / 2;

  // request copies, one beside the control registers, one for the trim
  // writes, one for the trim reads and one beside the status read multiplexer
  // The trim writes and reads sit by the formatters, across the device from
  // the bus, so their address arrives split into hits of at most four address
  // bits each, one LUT from the request: the range (three nibble hits per
  // DAC), the register of each stream and the DAC of each read. The hits are
  // combined by the strobes, so the route across the device carries at most
  // one LUT either side of it (a whole 16-bit compare before it took five LUT
  // levels and missed dpd_clk).
  // They have no reset: dpd_rst lasts at least two cycles, which clears
  // cfg_valid and then them, and a reset folded into their input would be one
  // LUT shared by the copies.
  logic        control_valid_replica, control_write_replica;
  logic [15:0] control_addr_replica;
  logic [11:0] control_wdata_replica;
  logic        trim_valid_replica, trim_write_replica;
  logic [16:0] trim_wdata_replica;
  logic        trim_read_valid_replica, trim_read_write_replica;
  logic [3:0]  trim_read_addr_replica;
  logic        status_valid_replica, status_write_replica;
  logic [15:0] status_addr_replica;
  logic [DACS-1:0][2:0] trim_range_replica;
  logic [DACS-1:0]      trim_dac_hit;
  logic [STREAMS-1:0]   trim_hit_i, trim_hit_q;

  always_ff @(posedge dpd_clk) begin
    control_valid_replica <= cfg_valid;
    control_write_replica <= cfg_write;
    control_addr_replica  <= cfg_addr;
    control_wdata_replica <= cfg_wdata[11:0];
    trim_valid_replica    <= cfg_valid;
    trim_write_replica    <= cfg_write;
    trim_wdata_replica    <= cfg_wdata[16:0];
    trim_read_valid_replica <= cfg_valid;
    trim_read_write_replica <= cfg_write;
    trim_read_addr_replica  <= cfg_addr[3:0];
    status_valid_replica  <= cfg_valid;
    status_write_replica  <= cfg_write;
    status_addr_replica   <= cfg_addr;
    for (int d = 0; d < DACS; d++) begin
      trim_range_replica[d] <= {cfg_addr[15:12] == TRIM_I[15:12], cfg_addr[11:8] == TRIM_I[11:8],
                                cfg_addr[7:4] == TRIM_I[7:4]};
      trim_dac_hit[d]       <= cfg_addr[2:1] == 2'(d);
    end
    for (int s = 0; s < STREAMS; s++) begin
      trim_hit_i[s] <= cfg_addr[3:0] == TRIM_I[3:0] + 4'(s);
      trim_hit_q[s] <= cfg_addr[3:0] == TRIM_Q[3:0] + 4'(s);
    end
  end

  // write decode, one registered strobe per register
  logic               control_write, trim_write;
  logic               write_release_delay, write_hold_frames, write_enable_mask;
  logic               write_nominal_phase, clear_slip, clear_loss;
  logic [STREAMS-1:0] write_trim_i, write_trim_q;

  assign control_write = control_valid_replica && control_write_replica;
  assign trim_write = trim_valid_replica && trim_write_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      write_release_delay <= 1'b0;
      write_hold_frames   <= 1'b0;
      write_enable_mask   <= 1'b0;
      write_nominal_phase <= 1'b0;
      clear_slip          <= 1'b0;
      clear_loss          <= 1'b0;
      write_trim_i        <= '0;
      write_trim_q        <= '0;
    end else begin
      write_release_delay <= control_write && control_addr_replica == RELEASE_DELAY;
      write_hold_frames   <= control_write && control_addr_replica == HOLD_FRAMES;
      write_enable_mask   <= control_write && control_addr_replica == PA_ENABLE_MASK;
      write_nominal_phase <= control_write && control_addr_replica == NOMINAL_PHASE && !armed;
      clear_slip          <= control_write && control_addr_replica == SLIP_COUNT;
      clear_loss          <= control_write && control_addr_replica == LOSS_COUNT;
      for (int s = 0; s < STREAMS; s++) begin
        write_trim_i[s] <= trim_write && &trim_range_replica[s / 2] && trim_hit_i[s];
        write_trim_q[s] <= trim_write && &trim_range_replica[s / 2] && trim_hit_q[s];
      end
    end

  // write data, one copy for the control registers and one for the trims of
  // each DAC
  logic [11:0]           control_replica;
  logic [DACS-1:0][16:0] trim_replica;

  always_ff @(posedge dpd_clk) begin
    control_replica <= control_wdata_replica;
    for (int d = 0; d < DACS; d++)
      trim_replica[d] <= trim_wdata_replica;
  end

  // control and trim
  // The control registers sit by their users, so each has a second copy for
  // the read multiplexer, written with the same strobe.
  logic [1:0][11:0] release_delay_replica;
  logic [1:0][7:0]  hold_frames_replica;
  logic [1:0][7:0]  enable_mask_replica;

  // power-on only
  /* verilator lint_off PROCASSINIT */
  logic [1:0][1:0] nominal_replica = '0;
  /* verilator lint_on PROCASSINIT */

  assign release_delay = release_delay_replica[0];
  assign hold_frames = hold_frames_replica[0];
  assign enable_mask = enable_mask_replica[0];
  assign nominal_phase = nominal_replica[0];

  always_ff @(posedge dpd_clk)
    if (!dpd_rst && write_nominal_phase)
      nominal_replica <= {2{control_replica[1:0]}};

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      release_delay_replica <= {2{12'(RELEASE_DELAY_RESET)}};
      hold_frames_replica <= {2{8'd16}};
      enable_mask_replica <= '0;
    end else begin
      if (write_release_delay)
        release_delay_replica <= {2{control_replica}};
      if (write_hold_frames)
        hold_frames_replica <= {2{control_replica[7:0]}};
      if (write_enable_mask)
        enable_mask_replica <= {2{control_replica[7:0]}};
    end

  // A trim write goes to the pending trim, and the formatters take every
  // pending value on the first released tick of each frame at the
  // predistorter output. They read the trim of a tick five and seven cycles
  // after its strobe and that of the tick before one and three cycles after
  // it, so the new value is loaded at the fourth edge after the strobe.
  logic [STREAMS-1:0][16:0] pending_i, pending_q;
  logic [1:0]               first_pipe;
  logic [DACS-1:0]          take_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      first_pipe <= '0;
      take_replica <= '0;
    end else begin
      first_pipe <= {first_pipe[0], frame_first};
      take_replica <= {DACS{first_pipe[1]}};
    end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        pending_i[s] <= 17'(GAIN_UNITY);
        pending_q[s] <= '0;
        trim_i[s] <= 17'(GAIN_UNITY);
        trim_q[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (write_trim_i[s])
          pending_i[s] <= trim_replica[s / 2];
        if (write_trim_q[s])
          pending_q[s] <= trim_replica[s / 2];
        if (take_replica[s / 2]) begin
          trim_i[s] <= pending_i[s];
          trim_q[s] <= pending_q[s];
        end
      end
    end

  // event counters, saturating, cleared by a write
  // The events are registered here first. The clear comes a cycle later than
  // the bus request as well, so a read still returns the count of the cycle
  // of its request. A full flag is kept beside each count, so that its
  // enable is one LUT of registers.
  logic        slip_replica, loss_replica;
  logic [15:0] slip_count;
  logic [15:0] loss_count;
  logic        slip_full;
  logic        loss_full;

  always_ff @(posedge dpd_clk) begin
    slip_replica <= slip_event;
    loss_replica <= loss_event;
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      slip_count <= '0;
      loss_count <= '0;
      slip_full <= 1'b0;
      loss_full <= 1'b0;
    end else begin
      if (clear_slip) begin
        slip_count <= 16'(slip_replica);
        slip_full <= 1'b0;
      end else if (slip_replica && !slip_full) begin
        slip_count <= slip_count + 1'b1;
        slip_full <= slip_count == 16'hFFFE;
      end
      if (clear_loss) begin
        loss_count <= 16'(loss_replica);
        loss_full <= 1'b0;
      end else if (loss_replica && !loss_full) begin
        loss_count <= loss_count + 1'b1;
        loss_full <= loss_count == 16'hFFFE;
      end
    end

  // status copies, taken in the cycle of the request like the address copies
  logic [4:0]           flags_replica;
  logic [1:0]           marker_phase_replica;
  logic [7:0]           release_frame_replica;
  logic [FILL_BITS-1:0] release_fill_replica;

  always_ff @(posedge dpd_clk) begin
    flags_replica         <= {enables_up, guard_hit, held, muted, armed};
    marker_phase_replica  <= marker_phase;
    release_frame_replica <= release_frame;
    release_fill_replica  <= release_fill;
  end

  // read tree, first level
  // Each word is selected whatever the request, and whether it is read is
  // registered beside it and applied in the answer, so the request decode
  // never drives the reset or enable of the word bits.
  logic                  owned, trim_range, read_status;
  logic [DACS-1:0]       read_trim;
  logic [15:0]           status_value, status_word;
  logic [DACS-1:0][16:0] trim_word;
  logic                  status_read;
  logic [DACS-1:0]       trim_read;
  logic                  answer;

  assign trim_range = status_addr_replica[15:4] == 12'h001;
  assign owned = trim_range ||
                 (status_addr_replica[15:4] == 12'h000 && status_addr_replica[3:0] <= RELEASE_FILL[3:0]);
  assign read_status = status_valid_replica && !status_write_replica && owned && !trim_range;

  always_comb
    for (int d = 0; d < DACS; d++)
      read_trim[d] = trim_read_valid_replica && !trim_read_write_replica && &trim_range_replica[d] &&
                     trim_dac_hit[d];

  always_comb begin
    case (status_addr_replica[3:0])
      DPD_STATUS[3:0]:     status_value = 16'(flags_replica);
      RELEASE_DELAY[3:0]:  status_value = 16'(release_delay_replica[1]);
      HOLD_FRAMES[3:0]:    status_value = 16'(hold_frames_replica[1]);
      SLIP_COUNT[3:0]:     status_value = slip_count;
      LOSS_COUNT[3:0]:     status_value = loss_count;
      MARKER_PHASE[3:0]:   status_value = 16'(marker_phase_replica);
      NOMINAL_PHASE[3:0]:  status_value = 16'(nominal_replica[1]);
      PA_ENABLE_MASK[3:0]: status_value = 16'(enable_mask_replica[1]);
      RELEASE_FRAME[3:0]:  status_value = 16'(release_frame_replica);
      RELEASE_FILL[3:0]:   status_value = 16'(release_fill_replica);
      default:             status_value = '0;
    endcase
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      answer      <= 1'b0;
      status_read <= 1'b0;
      trim_read   <= '0;
    end else begin
      // NOMINAL_PHASE is not written while the release is armed, and such a
      // write is left unanswered
      answer      <= status_valid_replica && owned &&
                     !(control_write_replica && control_addr_replica == NOMINAL_PHASE && armed);
      status_read <= read_status;
      trim_read   <= read_trim;
    end

  always_ff @(posedge dpd_clk) begin
    status_word <= status_value;
    for (int d = 0; d < DACS; d++)
      trim_word[d] <= trim_read_addr_replica[3] ? pending_q[{2'(d), trim_read_addr_replica[0]}]
                                                : pending_i[{2'(d), trim_read_addr_replica[0]}];
  end

  // answer, a cycle after the first level
  logic [31:0] read_value;

  always_comb begin
    read_value = status_read ? 32'(status_word) : '0;
    for (int d = 0; d < DACS; d++)
      if (trim_read[d])
        read_value = read_value | 32'(signed'(trim_word[d]));
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= answer;
      cfg_rdata <= read_value;
    end

endmodule
