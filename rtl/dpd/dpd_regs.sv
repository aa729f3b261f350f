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

  logic        write;
  logic        owned;
  logic [31:0] read_value;
  logic [15:0] slip_count;
  logic [15:0] loss_count;

  assign write = cfg_valid && cfg_write;

  // power-on only
  /* verilator lint_off PROCASSINIT */
  logic [1:0] nominal_value = '0;
  /* verilator lint_on PROCASSINIT */

  assign nominal_phase = nominal_value;

  always_ff @(posedge dpd_clk)
    if (!dpd_rst && write && cfg_addr == NOMINAL_PHASE)
      nominal_value <= cfg_wdata[1:0];

  // control and trim, written one cycle after the request so that the
  // decode and the trim registers beside the DAC formatters each get a cycle
  logic        write_held;
  logic [15:0] addr_held;
  logic [16:0] wdata_held;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      write_held <= 1'b0;
      addr_held <= '0;
      wdata_held <= '0;
    end else begin
      write_held <= write;
      addr_held <= cfg_addr;
      wdata_held <= cfg_wdata[16:0];
    end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      release_delay <= 12'(RELEASE_DELAY_RESET);
      hold_frames <= 8'd16;
      enable_mask <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        trim_i[s] <= 17'(GAIN_UNITY);
        trim_q[s] <= '0;
      end
    end else if (write_held) begin
      if (addr_held == RELEASE_DELAY)
        release_delay <= wdata_held[11:0];
      if (addr_held == HOLD_FRAMES)
        hold_frames <= wdata_held[7:0];
      if (addr_held == PA_ENABLE_MASK)
        enable_mask <= wdata_held[7:0];
      for (int s = 0; s < STREAMS; s++) begin
        if (addr_held == TRIM_I + 16'(s))
          trim_i[s] <= wdata_held;
        if (addr_held == TRIM_Q + 16'(s))
          trim_q[s] <= wdata_held;
      end
    end

  // event counters, saturating, cleared by a write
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
      slip_count <= count(slip_count, slip_event, write && cfg_addr == SLIP_COUNT);
      loss_count <= count(loss_count, loss_event, write && cfg_addr == LOSS_COUNT);
    end

  // read mux
  always_comb begin
    owned = 1'b1;
    read_value = '0;
    case (cfg_addr)
      DPD_STATUS:     read_value = 32'({enables_up, guard_hit, held, muted, armed});
      RELEASE_DELAY:  read_value = 32'(release_delay);
      HOLD_FRAMES:    read_value = 32'(hold_frames);
      SLIP_COUNT:     read_value = 32'(slip_count);
      LOSS_COUNT:     read_value = 32'(loss_count);
      MARKER_PHASE:   read_value = 32'(marker_phase);
      NOMINAL_PHASE:  read_value = 32'(nominal_value);
      PA_ENABLE_MASK: read_value = 32'(enable_mask);
      RELEASE_FRAME:  read_value = 32'(release_frame);
      RELEASE_FILL:   read_value = 32'(release_fill);
      default:
        if (cfg_addr[15:4] == 12'h001)
          read_value = cfg_addr[3] ? 32'(signed'(trim_q[cfg_addr[2:0]]))
                                   : 32'(signed'(trim_i[cfg_addr[2:0]]));
        else
          owned = 1'b0;
    endcase
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ready <= cfg_valid && owned;
      cfg_rdata <= (cfg_valid && owned && !cfg_write) ? read_value : '0;
    end

endmodule
