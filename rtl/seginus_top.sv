module seginus_top
  import seginus_pkg::*;
#(
  parameter int VARIANT = 0,
  // From the build flow: the first 32 bits of the commit, and in the state
  // bit 0 for uncommitted changes and bit 1 for a tree without a revision.
  parameter logic [31:0] REVISION       = '0,
  parameter logic [1:0]  REVISION_STATE = 2'b10,
  // frames per position of the link phase training, shortened only by the
  // short testbench cases
  parameter int LINK_TRAIN_FRAMES = 16
) (
  input  logic        link_clk_p,
  input  logic [4:0]  link_data_p,
  input  logic        adc_clk_p,
  input  logic [6:0]  adc_data_p,
  input  logic        cleaner_clk_p,

  output logic [15:0] dac_data_p,
  output logic [3:0]  dac_clk_p,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic [7:0]  pa_enable
);

  // clocks and resets
  logic       link_eclk, link_clk, dac_eclk, dpd_clk, marker_clk, loop_clk, host_clk, adc_clk;
  logic       link_rst, loop_rst, dpd_rst, adc_rst, host_rst;
  logic       power_on, loop_por;
  logic [2:0] clock_status;
  logic [3:0] reset_request, domain_in_reset;
  logic       link_phase_step, link_phase_select;

  clocks clocks (
    .link_clk_p, .cleaner_clk_p, .adc_clk_p,
    .reset_request, .link_phase_step, .link_phase_select,
    .link_eclk, .link_clk, .dac_eclk, .dpd_clk, .marker_clk, .loop_clk, .host_clk, .adc_clk,
    .link_rst, .loop_rst, .dpd_rst, .adc_rst, .host_rst,
    .power_on, .loop_por, .dpd_por(), .clock_status, .domain_in_reset
  );

  // variant, the only core fact the shell sees, and the identity, which
  // reaches the shell through ports so that its netlist stays the same
  logic        core_variant;
  logic [15:0] release_number;

  assign core_variant   = VARIANT != 0;
  assign release_number = {RELEASE_MAJOR, RELEASE_MINOR};

  // register buses, one per domain
  logic        link_cfg_valid, link_cfg_write, link_cfg_ready;
  logic [15:0] link_cfg_addr;
  logic [31:0] link_cfg_wdata, link_cfg_rdata;

  logic        loop_cfg_valid, loop_cfg_write, loop_cfg_ready;
  logic [15:0] loop_cfg_addr;
  logic [31:0] loop_cfg_wdata, loop_cfg_rdata;

  logic        dpd_cfg_valid, dpd_cfg_write, dpd_cfg_ready;
  logic [15:0] dpd_cfg_addr;
  logic [31:0] dpd_cfg_wdata, dpd_cfg_rdata;

  logic        adc_cfg_valid, adc_cfg_write, adc_cfg_ready;
  logic [15:0] adc_cfg_addr;
  logic [31:0] adc_cfg_wdata, adc_cfg_rdata;

  // host-side table and capture ports
  logic        pred_we, dpd_we;
  logic [13:0] pred_addr, dpd_addr;
  logic [33:0] pred_wdata, dpd_wdata;
  logic [13:0] capture_address;
  logic [31:0] capture_data;
  logic        seq_mute_req, seq_muted;

  host_port host (
    .host_clk, .host_rst, .power_on,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .variant(core_variant), .release_number, .revision(REVISION), .revision_state(REVISION_STATE),
    .clock_status, .domain_in_reset, .reset_request,
    .seq_mute_req, .seq_muted,

    .link_clk, .link_rst,
    .link_cfg_valid, .link_cfg_write, .link_cfg_addr, .link_cfg_wdata, .link_cfg_ready, .link_cfg_rdata,
    .loop_clk, .loop_rst,
    .loop_cfg_valid, .loop_cfg_write, .loop_cfg_addr, .loop_cfg_wdata, .loop_cfg_ready, .loop_cfg_rdata,
    .dpd_clk, .dpd_rst,
    .dpd_cfg_valid, .dpd_cfg_write, .dpd_cfg_addr, .dpd_cfg_wdata, .dpd_cfg_ready, .dpd_cfg_rdata,
    .adc_clk, .adc_rst,
    .adc_cfg_valid, .adc_cfg_write, .adc_cfg_addr, .adc_cfg_wdata, .adc_cfg_ready, .adc_cfg_rdata,

    .pred_we, .pred_addr, .pred_wdata,
    .dpd_we, .dpd_addr, .dpd_wdata,
    .capture_address, .capture_data
  );

  // link receiver and elastic buffer
  logic        marker_toggle, link_locked;
  logic [7:0]  marker_frame;
  tick_t       stream_word;
  logic        stream_strobe;

  logic        link_unit_cfg_valid, link_unit_cfg_write, link_unit_cfg_ready;
  logic [15:0] link_unit_cfg_addr;
  logic [31:0] link_unit_cfg_wdata, link_unit_cfg_rdata;
  logic        link_unit_cfg_bus_ready;
  logic [31:0] link_unit_cfg_bus_rdata;

  cfg_pipe link_unit_cfg_pipe (
    .clk(link_clk), .rst(link_rst),
    .bus_valid(link_cfg_valid), .bus_write(link_cfg_write), .bus_addr(link_cfg_addr),
    .bus_wdata(link_cfg_wdata), .bus_ready(link_unit_cfg_bus_ready), .bus_rdata(link_unit_cfg_bus_rdata),
    .unit_valid(link_unit_cfg_valid), .unit_write(link_unit_cfg_write), .unit_addr(link_unit_cfg_addr),
    .unit_wdata(link_unit_cfg_wdata), .unit_ready(link_unit_cfg_ready), .unit_rdata(link_unit_cfg_rdata)
  );

  logic        reader_cfg_valid, reader_cfg_write, reader_cfg_ready;
  logic [15:0] reader_cfg_addr;
  logic [31:0] reader_cfg_wdata, reader_cfg_rdata;
  logic        reader_cfg_bus_ready;
  logic [31:0] reader_cfg_bus_rdata;

  cfg_pipe reader_cfg_pipe (
    .clk(loop_clk), .rst(loop_rst),
    .bus_valid(loop_cfg_valid), .bus_write(loop_cfg_write), .bus_addr(loop_cfg_addr),
    .bus_wdata(loop_cfg_wdata), .bus_ready(reader_cfg_bus_ready), .bus_rdata(reader_cfg_bus_rdata),
    .unit_valid(reader_cfg_valid), .unit_write(reader_cfg_write), .unit_addr(reader_cfg_addr),
    .unit_wdata(reader_cfg_wdata), .unit_ready(reader_cfg_ready), .unit_rdata(reader_cfg_rdata)
  );

  link #(.TRAIN_FRAMES(LINK_TRAIN_FRAMES)) link (
    .link_eclk, .link_clk, .link_rst, .link_data_p,
    .marker_toggle, .marker_frame, .link_locked, .link_phase_step, .link_phase_select,
    .link_cfg_valid(link_unit_cfg_valid), .link_cfg_write(link_unit_cfg_write),
    .link_cfg_addr(link_unit_cfg_addr), .link_cfg_wdata(link_unit_cfg_wdata),
    .link_cfg_ready(link_unit_cfg_ready), .link_cfg_rdata(link_unit_cfg_rdata),
    .loop_clk, .loop_rst, .stream_word, .stream_strobe,
    .loop_cfg_valid(reader_cfg_valid), .loop_cfg_write(reader_cfg_write), .loop_cfg_addr(reader_cfg_addr),
    .loop_cfg_wdata(reader_cfg_wdata), .loop_cfg_ready(reader_cfg_ready), .loop_cfg_rdata(reader_cfg_rdata)
  );

  assign link_cfg_ready = link_unit_cfg_bus_ready;
  assign link_cfg_rdata = link_unit_cfg_bus_rdata;

  // core: interpolator, bank tags, two cfr passes, predistorter
  logic        interp_tick, pass1_in_tick, pass1_tick, pass2_tick;
  tick_t       interp_out, pass1_in, pass1_out, pass2_out;
  logic [STREAMS-1:0] bank_tag;

  interp #(.VARIANT(VARIANT)) interp (
    .loop_clk, .loop_rst,
    .in_valid(stream_strobe), .in(stream_word),
    .out_tick(interp_tick), .out(interp_out)
  );

  logic        tag_cfg_valid, tag_cfg_write, tag_cfg_ready;
  logic [15:0] tag_cfg_addr;
  logic [31:0] tag_cfg_wdata, tag_cfg_rdata;
  logic        tag_cfg_bus_ready;
  logic [31:0] tag_cfg_bus_rdata;

  cfg_pipe tag_cfg_pipe (
    .clk(loop_clk), .rst(loop_rst),
    .bus_valid(loop_cfg_valid), .bus_write(loop_cfg_write), .bus_addr(loop_cfg_addr),
    .bus_wdata(loop_cfg_wdata), .bus_ready(tag_cfg_bus_ready), .bus_rdata(tag_cfg_bus_rdata),
    .unit_valid(tag_cfg_valid), .unit_write(tag_cfg_write), .unit_addr(tag_cfg_addr),
    .unit_wdata(tag_cfg_wdata), .unit_ready(tag_cfg_ready), .unit_rdata(tag_cfg_rdata)
  );

  swap_tag tag (
    .clk(loop_clk), .rst(loop_rst), .por(loop_por),
    .tick_valid(interp_tick), .frame_start(interp_out.frame_start), .frame(interp_out.frame),
    .bank(bank_tag),
    .cfg_valid(tag_cfg_valid), .cfg_write(tag_cfg_write), .cfg_addr(tag_cfg_addr),
    .cfg_wdata(tag_cfg_wdata), .cfg_ready(tag_cfg_ready), .cfg_rdata(tag_cfg_rdata)
  );

  always_comb begin
    pass1_in      = interp_out;
    pass1_in.bank = bank_tag;
  end
  assign pass1_in_tick = interp_tick;

  logic        pass1_cfg_valid, pass1_cfg_write, pass1_cfg_ready;
  logic [15:0] pass1_cfg_addr;
  logic [31:0] pass1_cfg_wdata, pass1_cfg_rdata;
  logic        pass1_cfg_bus_ready;
  logic [31:0] pass1_cfg_bus_rdata;

  cfg_pipe pass1_cfg_pipe (
    .clk(loop_clk), .rst(loop_rst),
    .bus_valid(loop_cfg_valid), .bus_write(loop_cfg_write), .bus_addr(loop_cfg_addr),
    .bus_wdata(loop_cfg_wdata), .bus_ready(pass1_cfg_bus_ready), .bus_rdata(pass1_cfg_bus_rdata),
    .unit_valid(pass1_cfg_valid), .unit_write(pass1_cfg_write), .unit_addr(pass1_cfg_addr),
    .unit_wdata(pass1_cfg_wdata), .unit_ready(pass1_cfg_ready), .unit_rdata(pass1_cfg_rdata)
  );

  cfr_pass #(.VARIANT(VARIANT), .PASS(0)) pass1 (
    .loop_clk, .loop_rst,
    .in_tick(pass1_in_tick), .in(pass1_in), .out_tick(pass1_tick), .out(pass1_out),
    .cfg_valid(pass1_cfg_valid), .cfg_write(pass1_cfg_write), .cfg_addr(pass1_cfg_addr),
    .cfg_wdata(pass1_cfg_wdata), .cfg_ready(pass1_cfg_ready), .cfg_rdata(pass1_cfg_rdata),
    .host_clk, .pred_we, .pred_addr, .pred_wdata
  );

  logic        pass2_cfg_valid, pass2_cfg_write, pass2_cfg_ready;
  logic [15:0] pass2_cfg_addr;
  logic [31:0] pass2_cfg_wdata, pass2_cfg_rdata;
  logic        pass2_cfg_bus_ready;
  logic [31:0] pass2_cfg_bus_rdata;

  cfg_pipe pass2_cfg_pipe (
    .clk(loop_clk), .rst(loop_rst),
    .bus_valid(loop_cfg_valid), .bus_write(loop_cfg_write), .bus_addr(loop_cfg_addr),
    .bus_wdata(loop_cfg_wdata), .bus_ready(pass2_cfg_bus_ready), .bus_rdata(pass2_cfg_bus_rdata),
    .unit_valid(pass2_cfg_valid), .unit_write(pass2_cfg_write), .unit_addr(pass2_cfg_addr),
    .unit_wdata(pass2_cfg_wdata), .unit_ready(pass2_cfg_ready), .unit_rdata(pass2_cfg_rdata)
  );

  cfr_pass #(.VARIANT(VARIANT), .PASS(1)) pass2 (
    .loop_clk, .loop_rst,
    .in_tick(pass1_tick), .in(pass1_out), .out_tick(pass2_tick), .out(pass2_out),
    .cfg_valid(pass2_cfg_valid), .cfg_write(pass2_cfg_write), .cfg_addr(pass2_cfg_addr),
    .cfg_wdata(pass2_cfg_wdata), .cfg_ready(pass2_cfg_ready), .cfg_rdata(pass2_cfg_rdata),
    .host_clk, .pred_we, .pred_addr, .pred_wdata
  );

  // answers are registered again after the or, near the bridge
  always_ff @(posedge loop_clk) begin
    loop_cfg_ready <= !loop_rst && (reader_cfg_bus_ready | tag_cfg_bus_ready | pass1_cfg_bus_ready | pass2_cfg_bus_ready);
    loop_cfg_rdata <= reader_cfg_bus_rdata | tag_cfg_bus_rdata | pass1_cfg_bus_rdata | pass2_cfg_bus_rdata;
  end

  // dpd side: release, predistorter, ramp, trim, dac pins
  tick_t              pd_in, pd_out, pd_observe;
  logic               pd_in_strobe, pd_in_released, pd_out_strobe, pd_out_released, pd_observe_strobe;
  logic [STREAMS-1:0] pd_out_bank;

  logic        path_cfg_valid, path_cfg_write, path_cfg_ready;
  logic [15:0] path_cfg_addr;
  logic [31:0] path_cfg_wdata, path_cfg_rdata;
  logic        path_cfg_bus_ready;
  logic [31:0] path_cfg_bus_rdata;

  cfg_pipe path_cfg_pipe (
    .clk(dpd_clk), .rst(dpd_rst),
    .bus_valid(dpd_cfg_valid), .bus_write(dpd_cfg_write), .bus_addr(dpd_cfg_addr),
    .bus_wdata(dpd_cfg_wdata), .bus_ready(path_cfg_bus_ready), .bus_rdata(path_cfg_bus_rdata),
    .unit_valid(path_cfg_valid), .unit_write(path_cfg_write), .unit_addr(path_cfg_addr),
    .unit_wdata(path_cfg_wdata), .unit_ready(path_cfg_ready), .unit_rdata(path_cfg_rdata)
  );

  dpd_path #(.VARIANT(VARIANT)) dpd (
    .loop_clk, .loop_rst, .loop_tick(pass2_out), .loop_strobe(pass2_tick),
    .dpd_clk, .dpd_rst, .marker_clk, .dac_eclk,
    .marker_toggle, .marker_frame, .link_locked,
    .host_clk, .host_rst, .dpd_we, .dpd_addr, .dpd_wdata,
    .seq_mute_req, .seq_muted,
    .cfg_valid(path_cfg_valid), .cfg_write(path_cfg_write), .cfg_addr(path_cfg_addr),
    .cfg_wdata(path_cfg_wdata), .cfg_ready(path_cfg_ready), .cfg_rdata(path_cfg_rdata),
    .pd_in_tick(pd_in), .pd_in_strobe, .pd_in_released,
    .pd_out_tick(pd_out), .pd_out_strobe, .pd_out_released, .pd_out_bank,
    .pd_observe_tick(pd_observe), .pd_observe_strobe,
    .pa_enable, .dac_data(dac_data_p), .dac_clock(dac_clk_p)
  );

  logic        release_cfg_valid, release_cfg_write, release_cfg_ready;
  logic [15:0] release_cfg_addr;
  logic [31:0] release_cfg_wdata, release_cfg_rdata;
  logic        release_cfg_bus_ready;
  logic [31:0] release_cfg_bus_rdata;

  cfg_pipe release_cfg_pipe (
    .clk(dpd_clk), .rst(dpd_rst),
    .bus_valid(dpd_cfg_valid), .bus_write(dpd_cfg_write), .bus_addr(dpd_cfg_addr),
    .bus_wdata(dpd_cfg_wdata), .bus_ready(release_cfg_bus_ready), .bus_rdata(release_cfg_bus_rdata),
    .unit_valid(release_cfg_valid), .unit_write(release_cfg_write), .unit_addr(release_cfg_addr),
    .unit_wdata(release_cfg_wdata), .unit_ready(release_cfg_ready), .unit_rdata(release_cfg_rdata)
  );

  swap_release release_watch (
    .clk(dpd_clk), .rst(dpd_rst),
    .done({STREAMS{pd_out_strobe}}), .done_bank(pd_out_bank),
    .cfg_valid(release_cfg_valid), .cfg_write(release_cfg_write), .cfg_addr(release_cfg_addr),
    .cfg_wdata(release_cfg_wdata), .cfg_ready(release_cfg_ready), .cfg_rdata(release_cfg_rdata)
  );

  logic        monitor_cfg_valid, monitor_cfg_write, monitor_cfg_ready;
  logic [15:0] monitor_cfg_addr;
  logic [31:0] monitor_cfg_wdata, monitor_cfg_rdata;
  logic        monitor_cfg_bus_ready;
  logic [31:0] monitor_cfg_bus_rdata;

  cfg_pipe monitor_cfg_pipe (
    .clk(dpd_clk), .rst(dpd_rst),
    .bus_valid(dpd_cfg_valid), .bus_write(dpd_cfg_write), .bus_addr(dpd_cfg_addr),
    .bus_wdata(dpd_cfg_wdata), .bus_ready(monitor_cfg_bus_ready), .bus_rdata(monitor_cfg_bus_rdata),
    .unit_valid(monitor_cfg_valid), .unit_write(monitor_cfg_write), .unit_addr(monitor_cfg_addr),
    .unit_wdata(monitor_cfg_wdata), .unit_ready(monitor_cfg_ready), .unit_rdata(monitor_cfg_rdata)
  );

  monitors monitors (
    .dpd_clk, .dpd_rst,
    .in_tick(pd_out_strobe), .in(pd_out),
    .cfg_valid(monitor_cfg_valid), .cfg_write(monitor_cfg_write), .cfg_addr(monitor_cfg_addr),
    .cfg_wdata(monitor_cfg_wdata), .cfg_ready(monitor_cfg_ready), .cfg_rdata(monitor_cfg_rdata)
  );

  // observation receiver and captures
  logic        adc_unit_cfg_valid, adc_unit_cfg_write, adc_unit_cfg_ready;
  logic [15:0] adc_unit_cfg_addr;
  logic [31:0] adc_unit_cfg_wdata, adc_unit_cfg_rdata;
  logic        adc_unit_cfg_bus_ready;
  logic [31:0] adc_unit_cfg_bus_rdata;

  cfg_pipe adc_unit_cfg_pipe (
    .clk(adc_clk), .rst(adc_rst),
    .bus_valid(adc_cfg_valid), .bus_write(adc_cfg_write), .bus_addr(adc_cfg_addr),
    .bus_wdata(adc_cfg_wdata), .bus_ready(adc_unit_cfg_bus_ready), .bus_rdata(adc_unit_cfg_bus_rdata),
    .unit_valid(adc_unit_cfg_valid), .unit_write(adc_unit_cfg_write), .unit_addr(adc_unit_cfg_addr),
    .unit_wdata(adc_unit_cfg_wdata), .unit_ready(adc_unit_cfg_ready), .unit_rdata(adc_unit_cfg_rdata)
  );

  logic        capture_cfg_valid, capture_cfg_write, capture_cfg_ready;
  logic [15:0] capture_cfg_addr;
  logic [31:0] capture_cfg_wdata, capture_cfg_rdata;
  logic        capture_cfg_bus_ready;
  logic [31:0] capture_cfg_bus_rdata;

  cfg_pipe capture_cfg_pipe (
    .clk(dpd_clk), .rst(dpd_rst),
    .bus_valid(dpd_cfg_valid), .bus_write(dpd_cfg_write), .bus_addr(dpd_cfg_addr),
    .bus_wdata(dpd_cfg_wdata), .bus_ready(capture_cfg_bus_ready), .bus_rdata(capture_cfg_bus_rdata),
    .unit_valid(capture_cfg_valid), .unit_write(capture_cfg_write), .unit_addr(capture_cfg_addr),
    .unit_wdata(capture_cfg_wdata), .unit_ready(capture_cfg_ready), .unit_rdata(capture_cfg_rdata)
  );

  obs_unit observation (
    .adc_clk, .adc_rst, .adc_data_p,
    .adc_cfg_valid(adc_unit_cfg_valid), .adc_cfg_write(adc_unit_cfg_write), .adc_cfg_addr(adc_unit_cfg_addr),
    .adc_cfg_wdata(adc_unit_cfg_wdata), .adc_cfg_ready(adc_unit_cfg_ready), .adc_cfg_rdata(adc_unit_cfg_rdata),
    .dpd_clk, .dpd_rst,
    .predistorter_in_tick(pd_in_strobe), .predistorter_in(pd_in),
    .predistorter_out_tick(pd_observe_strobe), .predistorter_out(pd_observe),
    .dpd_cfg_valid(capture_cfg_valid), .dpd_cfg_write(capture_cfg_write), .dpd_cfg_addr(capture_cfg_addr),
    .dpd_cfg_wdata(capture_cfg_wdata), .dpd_cfg_ready(capture_cfg_ready), .dpd_cfg_rdata(capture_cfg_rdata),
    .host_clk, .capture_address, .capture_data
  );

  always_ff @(posedge dpd_clk) begin
    dpd_cfg_ready <= !dpd_rst && (path_cfg_bus_ready | release_cfg_bus_ready | monitor_cfg_bus_ready | capture_cfg_bus_ready);
    dpd_cfg_rdata <= path_cfg_bus_rdata | release_cfg_bus_rdata | monitor_cfg_bus_rdata | capture_cfg_bus_rdata;
  end

  assign adc_cfg_ready = adc_unit_cfg_bus_ready;
  assign adc_cfg_rdata = adc_unit_cfg_bus_rdata;

endmodule
