rtl/seginus_pkg.sv
rtl/dpd/dsp_multiply.sv
rtl/core/cfr_phase.sv
rtl/core/cfr_and_add.sv
rtl/core/cfr_greater.sv
rtl/core/cfr_pulse_mult.sv
rtl/core/cfr_address_lane.sv
rtl/core/cfr_predict_lane.sv
rtl/core/cfr_scale_lane.sv
rtl/core/cfr_pulse_group.sv
rtl/core/cfr_pass.sv
rtl/core/interp_engine.sv
rtl/core/interp.sv
