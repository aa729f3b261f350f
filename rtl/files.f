rtl/seginus_pkg.sv
rtl/common/cfg_pipe.sv
rtl/shell/domain_reset.sv
rtl/shell/clock_activity.sv
rtl/shell/divider_release.sv
rtl/shell/clocks.sv
rtl/link/link_deserializer.sv
rtl/link/link_lane.sv
rtl/link/link_deskew.sv
rtl/link/link_train.sv
rtl/link/link_rx.sv
rtl/link/link_buffer.sv
rtl/link/link_reader.sv
rtl/link/link.sv
rtl/core/cfr_and_add.sv
rtl/core/cfr_greater.sv
rtl/core/cfr_phase.sv
rtl/core/cfr_pulse_mult.sv
rtl/core/cfr_address_lane.sv
rtl/core/cfr_predict_lane.sv
rtl/core/cfr_scale_lane.sv
rtl/core/cfr_pulse_group.sv
rtl/core/interp_engine.sv
rtl/core/interp.sv
rtl/core/cfr_pass.sv
rtl/dpd/dsp_multiply.sv
rtl/dpd/tick_fifo.sv
rtl/dpd/marker_capture.sv
rtl/dpd/tick_release.sv
rtl/dpd/mute_ramp.sv
rtl/dpd/dpd_address.sv
rtl/dpd/dpd_table.sv
rtl/dpd/dpd_stream.sv
rtl/dpd/dpd_engine.sv
rtl/dpd/dpd_regs.sv
rtl/dpd/dac_formatter.sv
rtl/dpd/dpd_path.sv
rtl/mon/isqrt_pipe.sv
rtl/mon/monitors.sv
rtl/obs/halfband_decimator.sv
rtl/obs/obs_rx.sv
rtl/obs/obs_pick.sv
rtl/obs/obs_unit.sv
rtl/host/spi_target.sv
rtl/host/host_bridge.sv
rtl/host/reset_sequencer.sv
rtl/host/swap_control.sv
rtl/host/table_expander.sv
rtl/host/swap_tag.sv
rtl/host/swap_release.sv
rtl/host/host_port.sv
rtl/seginus_top.sv
