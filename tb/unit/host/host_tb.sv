`timescale 1ps/1fs

module host_tb;
  import seginus_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      if (failed <= 30)
        $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  bit variant_b;
  bit early_release;

  initial begin
    variant_b     = $test$plusargs("variant_b");
    early_release = $test$plusargs("early_release");
  end

  // clocks, link and adc drift against the cleaner
  logic host_clk = 0, link_clk = 0, loop_clk = 0, dpd_clk = 0, adc_clk = 0;

  always #8138.021 host_clk = !host_clk;
  always #5425.347 loop_clk = !loop_clk;
  always #4069.010 dpd_clk = !dpd_clk;
  // the adc clock can be stopped without a reset, as no clock of the image can
  bit adc_stopped = 1'b0;

  // a clock that is away stops, shows in clock_status and holds its domain in
  // reset, as the left pll lock and the adc_clk monitor do in the shell
  bit link_away = 1'b0;
  bit adc_away = 1'b0;
  logic [2:0] clock_status;

  always #4069.150 if (!link_away) link_clk = !link_clk;
  always #4068.870 if (!adc_stopped && !adc_away) adc_clk = !adc_clk;

  assign clock_status = {!adc_away, 1'b1, !link_away};

  // resets as the clocks module makes them
  logic       power_on = 1'b1;
  logic       host_rst, link_rst, loop_rst, dpd_rst, adc_rst, loop_por;
  logic [3:0] hold = '0;
  logic [3:0] reset_request;
  logic [3:0] reset_meta, domain_in_reset;

  initial begin
    repeat (40) @(posedge host_clk);
    power_on <= 1'b0;
  end

  domain_reset host_reset (.clk(host_clk), .hold(power_on), .rst(host_rst));
  domain_reset link_reset (.clk(link_clk), .hold(power_on || link_away || hold[0] || reset_request[0]),
    .rst(link_rst));
  domain_reset loop_reset (.clk(loop_clk), .hold(power_on || hold[1] || reset_request[1]), .rst(loop_rst));
  domain_reset dpd_reset (.clk(dpd_clk), .hold(power_on || hold[2] || reset_request[2]), .rst(dpd_rst));
  domain_reset adc_reset (.clk(adc_clk), .hold(power_on || adc_away || hold[3] || reset_request[3]),
    .rst(adc_rst));
  domain_reset loop_power_on (.clk(loop_clk), .hold(power_on), .rst(loop_por));

  always_ff @(posedge host_clk) begin
    reset_meta      <= {adc_rst, dpd_rst, loop_rst, link_rst};
    domain_in_reset <= reset_meta;
  end

  // sequenced resets requested, per domain and in order, one at a time
  logic [3:0][15:0] reset_requests = '0;
  logic [15:0]      request_order = '0;

  for (genvar d = 0; d < 4; d++) begin : g_request
    always @(posedge reset_request[d]) begin
      reset_requests[d] = reset_requests[d] + 1'b1;
      request_order = (request_order << 4) | d;
    end
  end

  always @(reset_request)
    if ((reset_request & (reset_request - 4'd1)) != 4'd0)
      check(0, $sformatf("reset requests 0x%x at once", reset_request));

  // mute handshake of the dpd domain
  logic       seq_mute_req, seq_muted;
  logic [4:0] mute_delay;

  always_ff @(posedge dpd_clk or posedge dpd_rst)
    if (dpd_rst) begin
      mute_delay <= '0;
      seq_muted  <= 1'b1;
    end else begin
      mute_delay <= seq_mute_req ? (mute_delay == '1 ? mute_delay : mute_delay + 1'b1) : '0;
      seq_muted  <= mute_delay == '1;
    end

  // register buses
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

  logic        pred_we, dpd_we;
  logic [13:0] pred_addr, dpd_addr;
  logic [33:0] pred_wdata, dpd_wdata;
  logic [13:0] capture_address;
  logic [31:0] capture_data;

  logic spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic spi_miso;

  // identity as the top level would drive it
  localparam logic [15:0] RELEASE_NUMBER = 16'h0100;
  localparam logic [31:0] REVISION       = 32'hA5C3_0F1E;
  localparam logic [1:0]  REVISION_STATE = 2'b01;

  host_port dut (
    .host_clk, .host_rst, .power_on,
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .variant(variant_b), .release_number(RELEASE_NUMBER), .revision(REVISION), .revision_state(REVISION_STATE),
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

  // capture memory stand-in, two registers of read latency
  logic [31:0] capture_read;

  always_ff @(posedge host_clk) begin
    capture_read <= {18'h2A5A5, capture_address};
    capture_data <= capture_read;
  end

  // far units: a small register file in each domain
  logic        link_file_ready, loop_file_ready, dpd_file_ready;
  logic [31:0] link_file_rdata, loop_file_rdata, dpd_file_rdata;

  cfg_file link_file (.clk(link_clk), .rst(link_rst), .cfg_valid(link_cfg_valid), .cfg_write(link_cfg_write),
    .cfg_addr(link_cfg_addr), .cfg_wdata(link_cfg_wdata), .cfg_ready(link_file_ready), .cfg_rdata(link_file_rdata));
  cfg_file loop_file (.clk(loop_clk), .rst(loop_rst), .cfg_valid(loop_cfg_valid), .cfg_write(loop_cfg_write),
    .cfg_addr(loop_cfg_addr), .cfg_wdata(loop_cfg_wdata), .cfg_ready(loop_file_ready), .cfg_rdata(loop_file_rdata));
  cfg_file dpd_file (.clk(dpd_clk), .rst(dpd_rst), .cfg_valid(dpd_cfg_valid), .cfg_write(dpd_cfg_write),
    .cfg_addr(dpd_cfg_addr), .cfg_wdata(dpd_cfg_wdata), .cfg_ready(dpd_file_ready), .cfg_rdata(dpd_file_rdata));
  cfg_file adc_file (.clk(adc_clk), .rst(adc_rst), .cfg_valid(adc_cfg_valid), .cfg_write(adc_cfg_write),
    .cfg_addr(adc_cfg_addr), .cfg_wdata(adc_cfg_wdata), .cfg_ready(adc_cfg_ready), .cfg_rdata(adc_cfg_rdata));

  assign link_cfg_ready = link_file_ready;
  assign link_cfg_rdata = link_file_rdata;

  // ticks at the pass 1 input
  logic [1:0]  tick_phase;
  logic [4:0]  tick_count;
  logic [7:0]  tick_frame;
  logic        tick_valid, frame_start;
  logic [7:0]  bank;
  logic        tag_ready;
  logic [31:0] tag_rdata;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      tick_phase <= '0;
      tick_count <= '0;
      tick_frame <= '0;
    end else begin
      tick_phase <= tick_phase == 2'd2 ? 2'd0 : tick_phase + 1'b1;
      if (tick_phase == 2'd2) begin
        tick_count <= tick_count == 5'd19 ? 5'd0 : tick_count + 1'b1;
        if (tick_count == 5'd19)
          tick_frame <= tick_frame + 1'b1;
      end
    end

  assign tick_valid  = !loop_rst && tick_phase == 2'd2;
  assign frame_start = tick_count == 5'd0;

  swap_tag tag_unit (
    .clk(loop_clk), .rst(loop_rst), .por(loop_por),
    .tick_valid, .frame_start, .frame(tick_frame), .bank,
    .cfg_valid(loop_cfg_valid), .cfg_write(loop_cfg_write), .cfg_addr(loop_cfg_addr),
    .cfg_wdata(loop_cfg_wdata), .cfg_ready(tag_ready), .cfg_rdata(tag_rdata)
  );

  assign loop_cfg_ready = loop_file_ready | tag_ready;
  assign loop_cfg_rdata = loop_file_rdata | tag_rdata;

  // ticks in flight from the pass 1 input to the last predistorter read:
  // 1,500 ticks (49 us), ten times the real pipeline, so that a table write
  // soon after an early release still meets old ticks; the test can also hold
  // the old ticks back so that a pending swap outlasts a few spi frames
  bit [7:0] flight [$];
  bit       hold_release = 1'b0;
  bit [7:0] previous_bank;
  int       flips = 0;
  bit [7:0] flip_frame;

  always @(posedge loop_clk)
    if (tick_valid) begin
      bit [7:0] entering;
      entering = bank;
      if (entering != previous_bank && flight.size() > 0) begin
        check(frame_start, "bank changes off a frame start");
        flips++;
        flip_frame = tick_frame;
      end
      previous_bank = entering;
      flight.push_back(entering);
    end

  logic [1:0] done_phase;
  logic [7:0] done, done_bank;
  logic       release_ready;
  logic [31:0] release_rdata;

  always @(posedge dpd_clk) begin
    done <= '0;
    if (dpd_rst)
      done_phase <= '0;
    else begin
      done_phase <= done_phase + 1'b1;
      if (done_phase == 2'd3 && flight.size() > 1500 && !hold_release) begin
        // planted fault: the release watch is fed the newest tag in flight
        // instead of the tag of the output that leaves
        done      <= '1;
        done_bank <= early_release ? flight[$] : flight[0];
        void'(flight.pop_front());
      end
    end
  end

  swap_release release_unit (
    .clk(dpd_clk), .rst(dpd_rst), .done, .done_bank,
    .cfg_valid(dpd_cfg_valid), .cfg_write(dpd_cfg_write), .cfg_addr(dpd_cfg_addr),
    .cfg_wdata(dpd_cfg_wdata), .cfg_ready(release_ready), .cfg_rdata(release_rdata)
  );

  assign dpd_cfg_ready = dpd_file_ready | release_ready;
  assign dpd_cfg_rdata = dpd_file_rdata | release_rdata;

  // ownership: no table write may reach a bank that a tick in flight, the
  // current tag or a pending tag can read
  function automatic bit readable(input int stream, input bit which);
    int first, last;
    first = variant_b ? stream & ~1 : stream;
    last  = variant_b ? stream | 1 : stream;
    for (int r = first; r <= last; r++) begin
      if (tag_unit.current[r] == which)
        return 1;
      if (tag_unit.pending && tag_unit.next[r] == which)
        return 1;
      for (int i = 0; i < flight.size(); i++) begin
        bit [7:0] banks;
        banks = flight[i];
        if (banks[r] == which)
          return 1;
      end
    end
    return 0;
  endfunction

  int dpd_writes = 0;
  int pred_writes = 0;
  logic [13:0] last_dpd_addr;
  logic [33:0] last_dpd_wdata;
  logic [33:0] pred_table [256];
  logic [13:0] pred_first_addr;

  always @(posedge host_clk) begin
    if (dpd_we) begin
      dpd_writes++;
      last_dpd_addr  = dpd_addr;
      last_dpd_wdata = dpd_wdata;
      check(!readable(dpd_addr[13:11], dpd_addr[8]), "predistorter table write to a readable bank");
    end
    if (pred_we) begin
      if (pred_writes % 256 == 0)
        pred_first_addr = pred_addr;
      pred_writes++;
      pred_table[pred_addr[7:0]] = pred_wdata;
      check(!readable(pred_addr[12:10], pred_addr[8]), "predictor table write to a readable bank");
      check(pred_addr[13:8] == pred_first_addr[13:8], "expander job changed table or bank");
    end
  end

  // spi master, mode 0, at the 10.24 MHz limit or at 1 MHz
  realtime half_sclk = 48.828ns;

  initial
    if ($test$plusargs("slow_sclk"))
      half_sclk = 500ns;

  task automatic spi_frame(input bit read, input logic [23:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, input int bits = 72);
    logic [71:0] out;
    out = {read, 7'd0, addr, 8'd0, wdata};
    rdata = '0;
    spi_cs_n = 1'b0;
    #(half_sclk);
    for (int b = 0; b < bits; b++) begin
      spi_mosi = b < 72 ? out[71 - b] : 1'b0;
      #(half_sclk);
      spi_sclk = 1'b1;
      if (b >= 40 && b < 72)
        rdata = {rdata[30:0], spi_miso};
      #(half_sclk);
      spi_sclk = 1'b0;
    end
    #(half_sclk);
    spi_cs_n = 1'b1;
    #(4 * half_sclk);
  endtask

  task automatic reg_write(input logic [23:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b0, addr, data, unused);
  endtask

  task automatic reg_read(input logic [23:0] addr, output logic [31:0] data);
    spi_frame(1'b1, addr, '0, data);
  endtask

  function automatic logic [31:0] read_value(input logic [23:0] addr);
    return '0;
  endfunction

  logic [31:0] value;

  task automatic expect_read(input logic [23:0] addr, input logic [31:0] want, input string what);
    reg_read(addr, value);
    check(value == want, $sformatf("%s: read 0x%08x, expected 0x%08x", what, value, want));
  endtask

  // read ERROR, compare, and clear it
  task automatic expect_errors(input logic [4:0] want, input string what);
    reg_read(24'h000004, value);
    check(value[4:0] == want, $sformatf("%s: ERROR 0x%02x, expected 0x%02x", what, value[4:0], want));
    reg_write(24'h000004, 32'h1F);
  endtask

  // a sequenced reset takes a few microseconds, so RESET_CTRL must read zero
  // 10 us after the write
  task automatic expect_reset_done(input logic [3:0][15:0] counted, input logic [3:0] domains, input string what);
    #10us;
    reg_read(24'h000002, value);
    check(value == 32'h0, $sformatf("%s: RESET_CTRL 0x%08x 10 us after the write", what, value));
    check(reset_request == 4'h0, $sformatf("%s: reset_request 0x%x still set", what, reset_request));
    for (int d = 0; d < 4; d++)
      check(reset_requests[d] - counted[d] == 16'(domains[d]),
            $sformatf("%s: %0d reset requests of domain %0d", what, 16'(reset_requests[d] - counted[d]), d));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input string what);
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(24'h000003, value);
      if ((value & mask) == want)
        return;
    end
    check(0, $sformatf("%s: STATUS 0x%08x never reached 0x%08x under 0x%08x", what, value, want, mask));
  endtask

  // expander reference
  function automatic logic [16:0] expand(input int index, input logic signed [23:0] c0,
                                         input logic signed [23:0] c1, input logic signed [23:0] c2);
    longint u, v, sum;
    u = (2 * index + 1) * 128;
    v = (u * u) >>> 16;
    sum = longint'(c0) + ((longint'(c1) * u) >>> 16) + ((longint'(c2) * v) >>> 16);
    if (sum > 65535)
      sum = 65535;
    if (sum < -65536)
      sum = -65536;
    return 17'(sum);
  endfunction

  logic [7:0] live;
  logic [28:0] controls;

  // transfers of the adc bridge, and requests held while the bus is busy
  int adc_transfers = 0;
  int bridge_requests = 0;
  bit bridge_waited;
  bit held_seen;

  always @(posedge adc_clk)
    if (adc_cfg_valid) adc_transfers++;

  always @(posedge dut.g_bridge[3].bridge.req) bridge_requests++;

  always @(posedge host_clk)
    if (dut.spi_held) held_seen = 1'b1;

  initial begin
    logic signed [23:0] c [6];
    int start_writes;
    int first_flips;
    logic [3:0][15:0] requested;

    #20us;
    controls = {spi_miso, reset_request, seq_mute_req, pred_we, dpd_we, link_cfg_valid,
                loop_cfg_valid, dpd_cfg_valid, adc_cfg_valid, bank, done};
    check(!$isunknown(controls), $sformatf("control outputs unknown after reset: %b", controls));
    wait_status(32'h1F, 32'h10, "start-up");

    // identity and far registers
    expect_read(24'h000000, ID_WORD, "ID");
    expect_read(24'h000001, 32'(variant_b), "VARIANT");
    expect_read(24'h000008, 32'(RELEASE_NUMBER), "RELEASE");
    expect_read(24'h000009, REVISION, "REVISION");
    expect_read(24'h00000A, 32'(REVISION_STATE), "REVISION_STATE");
    expect_errors(5'h00, "identity reads");
    reg_read(24'h00000B, value);
    expect_errors(5'h01, "read of an unnamed host offset");
    reg_write(24'h010003, 32'h11110003);
    reg_write(24'h020005, 32'h22220005);
    reg_write(24'h030005, 32'h33330005);
    reg_write(24'h040005, 32'h44440005);
    expect_read(24'h010003, 32'h11110003, "link register");
    expect_read(24'h020005, 32'h22220005, "loop register");
    expect_read(24'h030005, 32'h33330005, "dpd register");
    expect_read(24'h040005, 32'h44440005, "adc register");
    expect_errors(5'h00, "clean accesses");

    // unanswered address and refused swap register write
    expect_read(24'h010100, 32'h0, "unanswered read");
    expect_errors(5'h01, "unanswered read");
    reg_write(24'h02F000, 32'hFF);
    expect_errors(5'h01, "spi write to SWAP_TAG");
    check(tag_unit.current == 8'h00 && !tag_unit.pending, "SWAP_TAG untouched by the spi port");

    // capture read
    expect_read(24'h210123, {18'h2A5A5, 14'h2123}, "reference capture read");

    // predistorter table write goes to the shadow bank
    reg_write(24'h100000 + 2 * ((4 * 3 + 2) * 256 + 8'h55), 32'h1ABCD);
    reg_write(24'h100000 + 2 * ((4 * 3 + 2) * 256 + 8'h55) + 1, 32'h0F0F0);
    check(dpd_writes == 1, "one predistorter write");
    check(last_dpd_addr == {3'd3, 2'd2, 1'b1, 8'h55}, $sformatf("predistorter address 0x%04x", last_dpd_addr));
    check(last_dpd_wdata == {17'h1ABCD, 17'h0F0F0}, "predistorter data");

    // expander job on stream 5, tap 1, pass 1
    c = '{24'sd16384, -24'sd100, -24'sd2000000, 24'sd12345, 24'sd5000000, -24'sd7000000};
    for (int k = 0; k < 6; k++)
      reg_write(24'h000010 + 24'(k), 32'(signed'(c[k])));
    expect_read(24'h000012, 32'(signed'(c[2])), "coefficient read-back");
    start_writes = pred_writes;
    reg_write(24'h000016, 32'h80000000 | 32'h18 | 32'd5);
    reg_write(24'h000006, 32'h20);
    // at 1 MHz a job lasts two frames, so only the swap fits in it
    if (half_sclk < 100ns) begin
      reg_write(24'h000016, 32'h80000000 | 32'd1);
      expect_errors(5'h0A, "swap and second start during an expander job");
    end else begin
      expect_errors(5'h02, "swap during an expander job");
    end
    wait_status(32'h40, 32'h0, "expander done");
    check(pred_writes - start_writes == 256, $sformatf("expander wrote %0d entries", pred_writes - start_writes));
    check(pred_first_addr[13:8] == {1'b1, 3'd5, 1'b1, 1'b1}, "expander table and bank");
    for (int k = 0; k < 256; k++)
      check(pred_table[k] == {expand(k, c[0], c[2], c[4]), expand(k, c[1], c[3], c[5])},
            $sformatf("expander entry %0d", k));

    // swap streams 3 and 5
    first_flips = flips;
    hold_release = 1'b1;
    reg_write(24'h000006, 32'h28);
    expect_errors(5'h00, "swap accepted");
    live = variant_b ? 8'h3C : 8'h28;
    expect_read(24'h000005, 32'(live), "LIVE_BANK after the swap");
    reg_read(24'h000003, value);
    check(value[5], "swap pending after the request");
    reg_write(24'h100000 + 2 * (3 * 4 * 256) + 1, 32'h1);
    expect_errors(5'h04, "table write while pending");
    reg_write(24'h000016, 32'h80000000 | 32'd5);
    expect_errors(5'h08, "expander start while pending");
    reg_write(24'h000006, 32'h01);
    expect_errors(5'h02, "second swap while pending");
    hold_release = 1'b0;
    wait_status(32'h20, 32'h0, "release");
    check(flips == first_flips + 1, "one flip for the swap");
    check(bank == live, $sformatf("tags 0x%02x after the swap", bank));
    reg_read(24'h000007, value);
    check(value[31] && value[7:0] == flip_frame, $sformatf("SWAP_FRAME 0x%08x, flip in frame 0x%02x", value, flip_frame));

    // written bank after the swap is the new shadow
    reg_write(24'h100000 + 2 * ((4 * 3 + 0) * 256 + 8'h01), 32'h7);
    reg_write(24'h100000 + 2 * ((4 * 3 + 0) * 256 + 8'h01) + 1, 32'h9);
    check(last_dpd_addr == {3'd3, 2'd0, 1'b0, 8'h01}, "shadow bank after the swap");

    // an I word held over a swap lands with its Q word in the new shadow bank
    reg_write(24'h100000 + 2 * ((4 * 6 + 1) * 256 + 8'h02), 32'h5);
    reg_write(24'h000006, 32'h40);
    live = live ^ (variant_b ? 8'hC0 : 8'h40);
    wait_status(32'h20, 32'h0, "release of stream 6");
    reg_write(24'h100000 + 2 * ((4 * 6 + 1) * 256 + 8'h02) + 1, 32'h6);
    check(last_dpd_addr == {3'd6, 2'd1, !live[6], 8'h02}, "held I word lands in the new shadow bank");
    check(last_dpd_wdata == {17'h5, 17'h6}, "held I word data");

    // sequenced loop reset during a swap
    reg_write(24'h000006, 32'h01);
    live = live ^ (variant_b ? 8'h03 : 8'h01);
    reg_write(24'h000002, 32'h2);
    for (int tries = 0; tries < 400; tries++) begin
      reg_read(24'h000002, value);
      if (value[3:0] == 4'h0)
        break;
    end
    check(value[3:0] == 4'h0, "loop reset sequence ends");
    wait_status(32'h3F, 32'h10, "loop reset and swap done");
    check(bank == live, $sformatf("tags 0x%02x after the loop reset", bank));
    expect_read(24'h020005, 32'h0, "loop register reset");
    expect_errors(5'h00, "loop reset sequence");

    // sequenced dpd reset during a release
    reg_write(24'h000006, 32'h80);
    live = live ^ (variant_b ? 8'hC0 : 8'h80);
    repeat (3) reg_read(24'h000003, value);
    reg_write(24'h000002, 32'h4);
    wait_status(32'h3F, 32'h10, "dpd reset and swap done");
    check(bank == live, "tags after the dpd reset");

    // access to a domain held in reset, and in the first cycle after it
    hold[3] = 1'b1;
    wait_status(32'h8, 32'h8, "adc in reset");
    expect_read(24'h040005, 32'h0, "read of a domain in reset");
    expect_errors(5'h01, "read of a domain in reset");
    hold[3] = 1'b0;
    wait_status(32'h8, 32'h0, "adc out of reset");
    expect_read(24'h040005, 32'h0, "adc register after its reset");
    expect_errors(5'h00, "first access after the adc reset");

    // link reset with a read in flight
    fork
      reg_read(24'h010003, value);
      begin
        #2.2us;
        hold[0] = 1'b1;
        #1us;
        hold[0] = 1'b0;
      end
    join
    wait_status(32'h1, 32'h0, "link out of reset");
    expect_read(24'h010003, 32'h0, "link register after its reset");
    reg_write(24'h000004, 32'h1F);

    // the domain enters reset while the access waits for its bridge, which
    // holds off after the end of the previous reset
    hold[3] = 1'b1;
    wait_status(32'h8, 32'h8, "adc in reset before the bridge wait");
    adc_transfers = 0;
    bridge_requests = 0;
    bridge_waited = 1'b0;
    fork
      reg_read(24'h040005, value);
      begin
        repeat (31) @(posedge spi_sclk);
        if (2 * half_sclk > 200ns)
          #(2 * half_sclk - 200ns);
        hold[3] = 1'b0;
        for (int cycle = 0; cycle < 4000 && !bridge_waited; cycle++) begin
          @(negedge host_clk);
          bridge_waited = dut.bus_state == 3'd2;
        end
        hold[3] = 1'b1;
      end
    join
    check(bridge_waited, "access decoded while its bridge held off");
    check(value == 0, $sformatf("access refused in the bridge wait reads 0x%08x", value));
    check(adc_transfers == 0 && bridge_requests == 0,
          $sformatf("%0d bridge requests, %0d adc transfers for the refused access", bridge_requests, adc_transfers));
    expect_errors(5'h01, "domain reset while the access waits for its bridge");
    hold[3] = 1'b0;
    wait_status(32'h8, 32'h0, "adc out of reset after the bridge wait");

    // a stopped far clock: the read ends at the bridge time-out, and a write
    // that ends meanwhile waits for it
    adc_stopped = 1'b1;
    held_seen = 1'b0;
    reg_read(24'h040005, value);
    check(value == 0, $sformatf("read of a stopped domain returns 0x%08x", value));
    reg_write(24'h000010, 32'h0001_3579);
    #20us;
    adc_stopped = 1'b0;
    if (half_sclk < 100ns)
      check(held_seen, "write frame ended while the bus waited for the time-out");
    expect_read(24'h000010, 32'h0001_3579, "write after the timed-out read");
    expect_errors(5'h01, "read of a stopped domain");
    expect_read(24'h040005, 32'h0, "adc register once its clock runs again");
    expect_errors(5'h00, "access once the adc clock runs again");

    // sequenced resets with the link clock away: the link request ends once
    // its reset has been held, and the requests after it are served
    reg_write(24'h010003, 32'h1111_0A0A);
    link_away = 1'b1;
    wait_status(32'h101, 32'h001, "link clock away");
    requested = reset_requests;
    reg_write(24'h000002, 32'h1);
    expect_reset_done(requested, 4'h1, "link reset with the link clock away");

    reg_write(24'h040002, 32'd1234);
    expect_read(24'h040002, 32'd1234, "adc register before its reset");
    requested = reset_requests;
    reg_write(24'h000002, 32'h8);
    expect_reset_done(requested, 4'h8, "adc reset after the link request");
    wait_status(32'h8, 32'h0, "adc out of reset with the link clock away");
    expect_read(24'h040002, 32'h0, "adc register after its reset with the link clock away");

    reg_write(24'h020005, 32'h2222_0A0A);
    reg_write(24'h030005, 32'h3333_0A0A);
    reg_write(24'h040005, 32'h4444_0A0A);
    requested = reset_requests;
    reg_write(24'h000002, 32'hF);
    expect_reset_done(requested, 4'hF, "all resets with the link clock away");
    check(request_order == 16'h0123, $sformatf("domains reset in the order 0x%04x", request_order));
    wait_status(32'h1F, 32'h11, "loop, dpd and adc out of reset with the link clock away");
    expect_read(24'h020005, 32'h0, "loop register after RESET_CTRL 0xF with the link clock away");
    expect_read(24'h030005, 32'h0, "dpd register after RESET_CTRL 0xF with the link clock away");
    expect_read(24'h040005, 32'h0, "adc register after RESET_CTRL 0xF with the link clock away");
    expect_errors(5'h00, "resets with the link clock away");

    link_away = 1'b0;
    wait_status(32'h11F, 32'h110, "link clock back");
    expect_read(24'h000002, 32'h0, "RESET_CTRL once the link clock is back");
    expect_read(24'h010003, 32'h0, "link register once the link clock is back");
    expect_errors(5'h00, "link clock back");

    // the same with the adc clock away, and a dpd request behind it
    reg_write(24'h040002, 32'd4321);
    adc_away = 1'b1;
    wait_status(32'h408, 32'h008, "adc clock away");
    requested = reset_requests;
    reg_write(24'h000002, 32'h8);
    reg_write(24'h030002, 32'd61);
    expect_read(24'h030002, 32'd61, "dpd register before its reset");
    reg_write(24'h000002, 32'h4);
    expect_reset_done(requested, 4'hC, "adc and dpd resets with the adc clock away");
    wait_status(32'h1F, 32'h18, "dpd out of reset with the adc clock away");
    expect_read(24'h030002, 32'h0, "dpd register after its reset with the adc clock away");
    expect_errors(5'h00, "resets with the adc clock away");

    adc_away = 1'b0;
    wait_status(32'h41F, 32'h410, "adc clock back");
    expect_read(24'h000002, 32'h0, "RESET_CTRL once the adc clock is back");
    expect_read(24'h040002, 32'h0, "adc register once the adc clock is back");
    expect_errors(5'h00, "adc clock back");

    // short frame
    begin
      logic [31:0] unused;
      spi_frame(1'b0, 24'h000006, 32'h01, unused, 71);
    end
    expect_errors(5'h10, "short frame");
    expect_read(24'h000005, 32'(live), "short frame ignored");

    $display("host_tb: %0d checks passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "host_tb failed");
    $finish;
  end

  initial begin
    #30ms;
    $fatal(1, "host_tb timed out");
  end

endmodule

module cfg_file (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic [31:0] cfg_rdata
);

  logic [31:0] file [16];

  always_ff @(posedge clk)
    if (rst) begin
      cfg_ready <= 1'b0;
      cfg_rdata <= '0;
      for (int k = 0; k < 16; k++)
        file[k] <= '0;
    end else begin
      cfg_ready <= cfg_valid && cfg_addr < 16'h0010;
      cfg_rdata <= '0;
      if (cfg_valid && cfg_addr < 16'h0010) begin
        if (cfg_write)
          file[cfg_addr[3:0]] <= cfg_wdata;
        else
          cfg_rdata <= file[cfg_addr[3:0]];
      end
    end

endmodule
