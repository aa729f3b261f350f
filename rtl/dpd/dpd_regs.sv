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

  // write decode, one registered strobe per register
  logic               write;
  logic               write_release_delay, write_hold_frames, write_enable_mask;
  logic               write_nominal_phase, clear_slip, clear_loss;
  logic [STREAMS-1:0] write_trim_i, write_trim_q;

  assign write = cfg_valid && cfg_write;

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
      write_release_delay <= write && cfg_addr == RELEASE_DELAY;
      write_hold_frames   <= write && cfg_addr == HOLD_FRAMES;
      write_enable_mask   <= write && cfg_addr == PA_ENABLE_MASK;
      write_nominal_phase <= write && cfg_addr == NOMINAL_PHASE;
      clear_slip          <= write && cfg_addr == SLIP_COUNT;
      clear_loss          <= write && cfg_addr == LOSS_COUNT;
      for (int s = 0; s < STREAMS; s++) begin
        write_trim_i[s] <= write && cfg_addr == TRIM_I + 16'(s);
        write_trim_q[s] <= write && cfg_addr == TRIM_Q + 16'(s);
      end
    end

  // write data, one copy for the control registers and one for the trims of
  // each DAC, which sit beside its formatter
  logic [11:0]           control_replica;
  logic [DACS-1:0][16:0] trim_replica;

  always_ff @(posedge dpd_clk) begin
    control_replica <= cfg_wdata[11:0];
    for (int d = 0; d < DACS; d++)
      trim_replica[d] <= cfg_wdata[16:0];
  end

  // power-on only
  /* verilator lint_off PROCASSINIT */
  logic [1:0] nominal_value = '0;
  /* verilator lint_on PROCASSINIT */

  assign nominal_phase = nominal_value;

  always_ff @(posedge dpd_clk)
    if (!dpd_rst && write_nominal_phase)
      nominal_value <= control_replica[1:0];

  // control and trim
  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      release_delay <= 12'(RELEASE_DELAY_RESET);
      hold_frames <= 8'd16;
      enable_mask <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        trim_i[s] <= 17'(GAIN_UNITY);
        trim_q[s] <= '0;
      end
    end else begin
      if (write_release_delay)
        release_delay <= control_replica;
      if (write_hold_frames)
        hold_frames <= control_replica[7:0];
      if (write_enable_mask)
        enable_mask <= control_replica[7:0];
      for (int s = 0; s < STREAMS; s++) begin
        if (write_trim_i[s])
          trim_i[s] <= trim_replica[s / 2];
        if (write_trim_q[s])
          trim_q[s] <= trim_replica[s / 2];
      end
    end

  // event counters, saturating, cleared by a write
  logic [15:0] slip_count;
  logic [15:0] loss_count;

  function automatic logic [15:0] count(input logic [15:0] value, input logic event_seen,
                                        input logic clear);
    if (clear)
      return 16'(event_seen);
    if (event_seen && value != 16'hFFFF)
      return value + 1'b1;
    return value;
  endfunction

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      slip_count <= '0;
      loss_count <= '0;
    end else begin
      slip_count <= count(slip_count, slip_event, clear_slip);
      loss_count <= count(loss_count, loss_event, clear_loss);
    end

  // read tree, first level
  logic                  owned, trim_range;
  logic [15:0]           status_value, status_word;
  logic [DACS-1:0][16:0] trim_word;
  logic                  answer, read_status;
  logic [DACS-1:0]       read_trim;

  assign trim_range = cfg_addr[15:4] == 12'h001;
  assign owned = trim_range || (cfg_addr[15:4] == 12'h000 && cfg_addr[3:0] <= RELEASE_FILL[3:0]);

  always_comb begin
    case (cfg_addr[3:0])
      DPD_STATUS[3:0]:     status_value = 16'({enables_up, guard_hit, held, muted, armed});
      RELEASE_DELAY[3:0]:  status_value = 16'(release_delay);
      HOLD_FRAMES[3:0]:    status_value = 16'(hold_frames);
      SLIP_COUNT[3:0]:     status_value = slip_count;
      LOSS_COUNT[3:0]:     status_value = loss_count;
      MARKER_PHASE[3:0]:   status_value = 16'(marker_phase);
      NOMINAL_PHASE[3:0]:  status_value = 16'(nominal_value);
      PA_ENABLE_MASK[3:0]: status_value = 16'(enable_mask);
      RELEASE_FRAME[3:0]:  status_value = 16'(release_frame);
      RELEASE_FILL[3:0]:   status_value = 16'(release_fill);
      default:             status_value = '0;
    endcase
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      answer      <= 1'b0;
      read_status <= 1'b0;
      read_trim   <= '0;
      status_word <= '0;
      trim_word   <= '0;
    end else begin
      answer      <= cfg_valid && owned;
      read_status <= cfg_valid && !cfg_write && owned && !trim_range;
      for (int d = 0; d < DACS; d++) begin
        read_trim[d] <= cfg_valid && !cfg_write && trim_range && cfg_addr[2:1] == 2'(d);
        trim_word[d] <= cfg_addr[3] ? trim_q[{2'(d), cfg_addr[0]}] : trim_i[{2'(d), cfg_addr[0]}];
      end
      status_word <= status_value;
    end

  // answer, a cycle after the first level
  logic [31:0] read_value;

  always_comb begin
    read_value = read_status ? 32'(status_word) : '0;
    for (int d = 0; d < DACS; d++)
      if (read_trim[d])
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
