-Wno-duplicate-definition
rtl/seginus_pkg.sv
rtl/dpd/dsp_multiply.sv
rtl/obs/halfband_decimator.sv
rtl/obs/obs_rx.sv
rtl/obs/obs_pick.sv
rtl/obs/obs_unit.sv
tb/unit/obs/ooc/iddrx1f_register.sv
