module dpd_path
  import seginus_pkg::*;
#(
  parameter int VARIANT             = 0,
  parameter int FIFO_DEPTH_LOG2     = 5,
  parameter int RELEASE_DELAY_RESET = VARIANT == 0 ? 636 : 504
) (
  input  logic                loop_clk,
  input  logic                loop_rst,
  input  tick_t               loop_tick,
  input  logic                loop_strobe,

  input  logic                dpd_clk,
  // the enables and output mute take dpd_rst asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                dpd_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                marker_clk,
  input  logic                dac_eclk,

  input  logic                marker_toggle,
  input  logic [7:0]          marker_frame,
  input  logic                link_locked,

  input  logic                host_clk,
  input  logic                host_rst,
  input  logic                dpd_we,
  input  logic [13:0]         dpd_addr,
  input  logic [33:0]         dpd_wdata,
  input  logic                seq_mute_req,
  output logic                seq_muted,

  input  logic                cfg_valid,
  input  logic                cfg_write,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ready,
  output logic [31:0]         cfg_rdata,

  output tick_t               pd_in_tick,
  output logic                pd_in_strobe,
  output logic                pd_in_released,
  output tick_t               pd_out_tick,
  output logic                pd_out_strobe,
  output logic                pd_out_released,
  output logic [STREAMS-1:0]  pd_out_bank,
  output tick_t               pd_observe_tick,
  output logic                pd_observe_strobe,

  output logic [7:0]          pa_enable,
  output logic [15:0]         dac_data,
  output logic [3:0]          dac_clock
);

  // loop to dpd crossing
  tick_t                    head;
  logic                     head_valid;
  logic                     head_new;
  logic [FIFO_DEPTH_LOG2:0] level;
  logic                     pop;

  tick_fifo #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) fifo (
    .loop_clk,
    .loop_rst,
    .in_tick    (loop_tick),
    .in_strobe  (loop_strobe),
    .dpd_clk,
    .dpd_rst,
    .pop,
    .head,
    .head_valid,
    .head_new,
    .level
  );

  // marker
  logic       marker_strobe;
  logic [7:0] marker_number;
  logic [1:0] marker_phase;
  logic       guard_hit;
  logic       locked;
  logic [1:0] nominal_phase;

  marker_capture capture (
    .dpd_clk,
    .dpd_rst,
    .marker_clk,
    .marker_toggle,
    .marker_frame,
    .link_locked,
    .nominal_phase,
    .marker_strobe,
    .marker_number,
    .marker_phase,
    .guard_hit,
    .locked
  );

  // release
  logic [11:0]              release_delay;
  logic [7:0]               hold_frames;
  logic                     ramp_closed;
  logic                     armed;
  logic                     run;
  logic                     held;
  logic                     seq_mute;
  logic                     slip_event;
  logic                     loss_event;
  logic [7:0]               release_frame;
  logic [FIFO_DEPTH_LOG2:0] release_fill;

  tick_release #(.DEPTH_LOG2(FIFO_DEPTH_LOG2)) release_unit (
    .dpd_clk,
    .dpd_rst,
    .marker_strobe,
    .marker_number,
    .locked,
    .seq_mute_req,
    .head,
    .head_valid,
    .head_new,
    .level,
    .pop,
    .release_delay,
    .hold_frames,
    .ramp_closed,
    .out_tick     (pd_in_tick),
    .out_strobe   (pd_in_strobe),
    .out_released (pd_in_released),
    .armed,
    .run,
    .held,
    .seq_mute,
    .slip_event,
    .loss_event,
    .release_frame,
    .release_fill
  );

  // predistorter
  logic early_strobe;
  logic early_released;
  logic early_gap;

  dpd_engine #(.VARIANT(VARIANT)) engine (
    .dpd_clk,
    .dpd_rst,
    .in_tick      (pd_in_tick),
    .in_strobe    (pd_in_strobe),
    .in_released  (pd_in_released),
    .host_clk,
    .host_rst,
    .dpd_we,
    .dpd_addr,
    .dpd_wdata,
    .out_tick     (pd_out_tick),
    .out_strobe   (pd_out_strobe),
    .out_released (pd_out_released),
    .observe_tick   (pd_observe_tick),
    .observe_strobe (pd_observe_strobe),
    .early_strobe,
    .early_released,
    .early_gap
  );

  assign pd_out_bank = pd_out_tick.bank;

  // ramp and enables
  logic [5:0] ramp_gain;
  logic       muted;
  logic       enables_up;
  logic [7:0] enable_mask;

  mute_ramp ramp (
    .dpd_clk,
    .dpd_rst,
    .early_strobe,
    .early_released,
    .early_gap,
    .armed,
    .run,
    .seq_mute,
    .enable_mask,
    .ramp_gain,
    .ramp_closed,
    .muted,
    .enables_up,
    .pa_enable,
    .seq_muted
  );

  // registers
  logic [STREAMS-1:0][16:0] trim_i;
  logic [STREAMS-1:0][16:0] trim_q;

  dpd_regs #(
    .FILL_BITS           (FIFO_DEPTH_LOG2 + 1),
    .RELEASE_DELAY_RESET (RELEASE_DELAY_RESET)
  ) registers (
    .dpd_clk,
    .dpd_rst,
    .cfg_valid,
    .cfg_write,
    .cfg_addr,
    .cfg_wdata,
    .cfg_ready,
    .cfg_rdata,
    .frame_first  (pd_out_strobe && pd_out_released && pd_out_tick.frame_start),
    .armed,
    .muted,
    .held,
    .guard_hit,
    .enables_up,
    .slip_event,
    .loss_event,
    .marker_phase,
    .release_frame,
    .release_fill,
    .release_delay,
    .hold_frames,
    .nominal_phase,
    .enable_mask,
    .trim_i,
    .trim_q
  );

  // DAC formatters
  for (genvar d = 0; d < 4; d++) begin : dac
    dac_formatter formatter (
      .dpd_clk,
      .dpd_rst,
      .dac_eclk,
      .strobe    (pd_out_strobe),
      .in_i      (pd_out_tick.i[2 * d + 1 : 2 * d]),
      .in_q      (pd_out_tick.q[2 * d + 1 : 2 * d]),
      .ramp_gain,
      .trim_i    (trim_i[2 * d + 1 : 2 * d]),
      .trim_q    (trim_q[2 * d + 1 : 2 * d]),
      .dac_data  (dac_data[4 * d + 3 : 4 * d]),
      .dac_clock (dac_clock[d])
    );
  end

endmodule
