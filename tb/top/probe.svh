// design signals the testbench observes, kept in one place
`define PROBE_READER_STROBE  dut.stream_strobe
`define PROBE_READER_WORD    dut.stream_word
`define PROBE_PASS1_STROBE   dut.pass1_in_tick
`define PROBE_PASS1_TICK     dut.pass1_in
`define PROBE_PD_IN_STROBE   dut.pd_in_strobe
`define PROBE_PD_IN_RELEASED dut.pd_in_released
`define PROBE_PD_IN_TICK     dut.pd_in
`define PROBE_LINK_RST       dut.link_rst
`define PROBE_LOOP_RST       dut.loop_rst
`define PROBE_DPD_RST        dut.dpd_rst
`define PROBE_ADC_RST        dut.adc_rst
`define PROBE_HOST_RST       dut.host_rst
`define PROBE_DPD_CLK        dut.dpd_clk
