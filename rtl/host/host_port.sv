module host_port
  import seginus_pkg::*;
(
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic        power_on,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        variant,
  input  logic [15:0] release_number,
  input  logic [31:0] revision,
  input  logic [1:0]  revision_state,
  input  logic [2:0]  clock_status,
  input  logic [3:0]  domain_in_reset,
  output logic [3:0]  reset_request,
  output logic        seq_mute_req,
  input  logic        seq_muted,

  input  logic        link_clk,
  input  logic        link_rst,
  output logic        link_cfg_valid,
  output logic        link_cfg_write,
  output logic [15:0] link_cfg_addr,
  output logic [31:0] link_cfg_wdata,
  input  logic        link_cfg_ready,
  input  logic [31:0] link_cfg_rdata,

  input  logic        loop_clk,
  input  logic        loop_rst,
  output logic        loop_cfg_valid,
  output logic        loop_cfg_write,
  output logic [15:0] loop_cfg_addr,
  output logic [31:0] loop_cfg_wdata,
  input  logic        loop_cfg_ready,
  input  logic [31:0] loop_cfg_rdata,

  input  logic        dpd_clk,
  input  logic        dpd_rst,
  output logic        dpd_cfg_valid,
  output logic        dpd_cfg_write,
  output logic [15:0] dpd_cfg_addr,
  output logic [31:0] dpd_cfg_wdata,
  input  logic        dpd_cfg_ready,
  input  logic [31:0] dpd_cfg_rdata,

  input  logic        adc_clk,
  input  logic        adc_rst,
  output logic        adc_cfg_valid,
  output logic        adc_cfg_write,
  output logic [15:0] adc_cfg_addr,
  output logic [31:0] adc_cfg_wdata,
  input  logic        adc_cfg_ready,
  input  logic [31:0] adc_cfg_rdata,

  output logic        pred_we,
  output logic [13:0] pred_addr,
  output logic [33:0] pred_wdata,
  output logic        dpd_we,
  output logic [13:0] dpd_addr,
  output logic [33:0] dpd_wdata,

  output logic [13:0] capture_address,
  input  logic [31:0] capture_data
);

  localparam int DOMAINS = 4;
  localparam int LOOP = 1;
  localparam int DPD = 2;
  localparam logic [15:0] SWAP_ADDRESS = 16'hF000;
  localparam int CAPTURE_WAIT = 6;

  // spi target
  logic        spi_request, spi_write;
  logic [23:0] spi_addr;
  logic [31:0] spi_wdata;
  logic        spi_answer;
  logic [31:0] spi_rdata;
  logic        spi_frame_error, spi_late;
  logic        spi_held;

  spi_target spi (
    .clk(host_clk), .rst(host_rst),
    .spi_sclk, .spi_cs_n, .spi_mosi, .spi_miso,
    .request(spi_request), .request_write(spi_write), .request_addr(spi_addr),
    .request_wdata(spi_wdata),
    .answer(spi_answer), .answer_rdata(spi_rdata),
    .frame_error(spi_frame_error), .late(spi_late)
  );

  // bridges, one per domain
  logic [DOMAINS-1:0]        bridge_start, bridge_idle, bridge_done, bridge_error, bridge_write;
  logic [DOMAINS-1:0][15:0]  bridge_addr;
  logic [DOMAINS-1:0][31:0]  bridge_wdata, bridge_rdata;
  logic [DOMAINS-1:0]        far_clk, far_rst, far_ready;
  logic [DOMAINS-1:0]        far_valid, far_write;
  logic [DOMAINS-1:0][15:0]  far_addr;
  logic [DOMAINS-1:0][31:0]  far_wdata, far_rdata;

  assign far_clk   = {adc_clk, dpd_clk, loop_clk, link_clk};
  assign far_rst   = {adc_rst, dpd_rst, loop_rst, link_rst};
  assign far_ready = {adc_cfg_ready, dpd_cfg_ready, loop_cfg_ready, link_cfg_ready};
  assign far_rdata = {adc_cfg_rdata, dpd_cfg_rdata, loop_cfg_rdata, link_cfg_rdata};

  assign {adc_cfg_valid, dpd_cfg_valid, loop_cfg_valid, link_cfg_valid} = far_valid;
  assign {adc_cfg_write, dpd_cfg_write, loop_cfg_write, link_cfg_write} = far_write;
  assign {adc_cfg_addr, dpd_cfg_addr, loop_cfg_addr, link_cfg_addr}     = far_addr;
  assign {adc_cfg_wdata, dpd_cfg_wdata, loop_cfg_wdata, link_cfg_wdata} = far_wdata;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_bridge
    host_bridge bridge (
      .host_clk, .host_rst,
      .far_in_reset(domain_in_reset[d]),
      .start(bridge_start[d]), .write(bridge_write[d]), .addr(bridge_addr[d]),
      .wdata(bridge_wdata[d]),
      .idle(bridge_idle[d]), .done(bridge_done[d]), .error(bridge_error[d]),
      .rdata(bridge_rdata[d]),
      .far_clk(far_clk[d]), .far_rst(far_rst[d]),
      .cfg_valid(far_valid[d]), .cfg_write(far_write[d]), .cfg_addr(far_addr[d]),
      .cfg_wdata(far_wdata[d]), .cfg_ready(far_ready[d]), .cfg_rdata(far_rdata[d])
    );
  end

  // register bus state
  typedef enum logic [2:0] {BUS_IDLE, BUS_DECODE, BUS_BRIDGE, BUS_WAIT, BUS_CAPTURE} bus_state_t;

  bus_state_t  bus_state;
  logic        bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic [1:0]  bus_domain;
  logic [2:0]  capture_wait;

  // swap controller
  logic               swap_write, swap_accept;
  logic [STREAMS-1:0] live, pending, pair_pending;
  logic               loop_ack, dpd_ack, acknowledged;
  logic [7:0]         swap_frame;
  logic               swap_frame_valid;
  logic               expander_busy;
  logic [2:0]         expander_stream;
  logic               swap_loop_request, swap_loop_write, swap_loop_grant;
  logic [31:0]        swap_loop_wdata;
  logic               swap_dpd_request, swap_dpd_grant;
  logic [DOMAINS-1:0] swap_owner;

  swap_control #(.STREAMS(STREAMS)) swap (
    .clk(host_clk), .rst(host_rst), .power_on, .variant,
    .loop_in_reset(domain_in_reset[LOOP]), .dpd_in_reset(domain_in_reset[DPD]),
    .swap_write, .swap_set(bus_wdata[STREAMS-1:0]), .swap_accept,
    .expander_busy, .expander_stream,
    .live, .pending, .pair_pending, .loop_ack, .dpd_ack, .acknowledged,
    .swap_frame, .swap_frame_valid,
    .loop_request(swap_loop_request), .loop_write(swap_loop_write),
    .loop_wdata(swap_loop_wdata), .loop_grant(swap_loop_grant),
    .loop_done(bridge_done[LOOP] && swap_owner[LOOP]), .loop_error(bridge_error[LOOP]),
    .loop_rdata(bridge_rdata[LOOP]),
    .dpd_request(swap_dpd_request), .dpd_grant(swap_dpd_grant),
    .dpd_done(bridge_done[DPD] && swap_owner[DPD]), .dpd_error(bridge_error[DPD]),
    .dpd_rdata(bridge_rdata[DPD])
  );


  logic [7:0]  block;
  logic [1:0]  block_domain;
  logic        to_bridge, to_table, to_capture;
  logic [2:0]  table_stream;

  assign block        = bus_addr[23:16];
  assign block_domain = 2'(block - 8'd1);
  assign to_bridge    = block >= BLOCK_LINK && block <= BLOCK_ADC;
  assign to_table     = bus_addr[23:14] == 10'h040;
  assign to_capture   = (block == 8'h20 || block == 8'h21) && bus_addr[15:13] == '0;
  assign table_stream = bus_addr[13:11];

  // bridge arbitration, register bus first
  logic [DOMAINS-1:0] bus_wants, swap_wants;

  always_comb begin
    bus_wants  = '0;
    swap_wants = '0;
    if (bus_state == BUS_BRIDGE)
      bus_wants[bus_domain] = 1'b1;
    swap_wants[LOOP] = swap_loop_request;
    swap_wants[DPD]  = swap_dpd_request;

    for (int d = 0; d < DOMAINS; d++) begin
      bridge_start[d] = bridge_idle[d] && (bus_wants[d] || swap_wants[d]);
      bridge_write[d] = bus_write;
      bridge_addr[d]  = bus_addr[15:0];
      bridge_wdata[d] = bus_wdata;
      if (!bus_wants[d]) begin
        bridge_write[d] = d == LOOP && swap_loop_write;
        bridge_addr[d]  = SWAP_ADDRESS;
        bridge_wdata[d] = swap_loop_wdata;
      end
    end

    swap_loop_grant = bridge_start[LOOP] && !bus_wants[LOOP];
    swap_dpd_grant  = bridge_start[DPD] && !bus_wants[DPD];
  end

  always_ff @(posedge host_clk)
    if (host_rst)
      swap_owner <= '0;
    else
      for (int d = 0; d < DOMAINS; d++)
        if (bridge_start[d])
          swap_owner[d] <= !bus_wants[d];

  // host registers
  logic [1:0][23:0] coefficient_c0, coefficient_c1, coefficient_c2;
  logic [4:0]       error_flags;
  logic [3:0]       reset_busy;
  logic             reset_write;
  logic             expander_start;
  logic [16:0]      held_i;

  logic        access_error, swap_refused, table_refused, expander_refused;
  logic        answer;
  logic [31:0] answer_data;

  assign swap_write = bus_state == BUS_DECODE && bus_write && block == BLOCK_HOST
                      && bus_addr[15:0] == 16'h0006;
  assign reset_write = bus_state == BUS_DECODE && bus_write && block == BLOCK_HOST
                       && bus_addr[15:0] == 16'h0002;

  always_comb begin
    expander_start = 1'b0;
    if (bus_state == BUS_DECODE && bus_write && block == BLOCK_HOST
        && bus_addr[15:0] == 16'h0016 && bus_wdata[31])
      expander_start = !expander_busy && acknowledged && !pair_pending[bus_wdata[2:0]];
  end

  function automatic logic [31:0] widen(input logic [23:0] value);
    return 32'(signed'(value));
  endfunction

  function automatic logic [31:0] host_read(input logic [15:0] offset);
    logic [31:0] result;
    case (offset)
      16'h0000: result = ID_WORD;
      16'h0001: result = 32'(variant);
      16'h0002: result = 32'(reset_busy);
      16'h0003: result = {21'd0, clock_status, 1'b0, expander_busy, pending != '0,
                          acknowledged, domain_in_reset};
      16'h0004: result = 32'(error_flags);
      16'h0005: result = 32'(live);
      16'h0007: result = {swap_frame_valid, 23'd0, swap_frame};
      16'h0008: result = 32'(release_number);
      16'h0009: result = revision;
      16'h000A: result = 32'(revision_state);
      16'h0010: result = widen(coefficient_c0[0]);
      16'h0011: result = widen(coefficient_c0[1]);
      16'h0012: result = widen(coefficient_c1[0]);
      16'h0013: result = widen(coefficient_c1[1]);
      16'h0014: result = widen(coefficient_c2[0]);
      16'h0015: result = widen(coefficient_c2[1]);
      default:  result = '0;
    endcase
    return result;
  endfunction

  function automatic logic host_mapped(input logic [15:0] offset);
    return offset <= 16'h000A || (offset >= 16'h0010 && offset <= 16'h0016);
  endfunction

  // register bus
  always_ff @(posedge host_clk)
    if (host_rst) begin
      bus_state        <= BUS_IDLE;
      bus_write        <= 1'b0;
      bus_addr         <= '0;
      bus_wdata        <= '0;
      bus_domain       <= '0;
      capture_wait     <= '0;
      capture_address  <= '0;
      coefficient_c0   <= '0;
      coefficient_c1   <= '0;
      coefficient_c2   <= '0;
      held_i           <= '0;
      dpd_we           <= 1'b0;
      dpd_addr         <= '0;
      dpd_wdata        <= '0;
      access_error     <= 1'b0;
      swap_refused     <= 1'b0;
      table_refused    <= 1'b0;
      expander_refused <= 1'b0;
      answer           <= 1'b0;
      answer_data      <= '0;
    end else begin
      dpd_we           <= 1'b0;
      access_error     <= 1'b0;
      swap_refused     <= 1'b0;
      table_refused    <= 1'b0;
      expander_refused <= 1'b0;
      answer           <= 1'b0;

      case (bus_state)
        BUS_IDLE:
          if (spi_request || spi_held) begin
            bus_write <= spi_write;
            bus_addr  <= spi_addr;
            bus_wdata <= spi_wdata;
            bus_state <= BUS_DECODE;
          end

        BUS_DECODE: begin
          bus_state   <= BUS_IDLE;
          answer      <= !bus_write;
          answer_data <= '0;

          if (block == BLOCK_HOST) begin
            if (!host_mapped(bus_addr[15:0]))
              access_error <= 1'b1;
            else if (!bus_write)
              answer_data <= host_read(bus_addr[15:0]);
            else
              case (bus_addr[15:0])
                16'h0006: swap_refused <= !swap_accept;
                16'h0010: coefficient_c0[0] <= bus_wdata[23:0];
                16'h0011: coefficient_c0[1] <= bus_wdata[23:0];
                16'h0012: coefficient_c1[0] <= bus_wdata[23:0];
                16'h0013: coefficient_c1[1] <= bus_wdata[23:0];
                16'h0014: coefficient_c2[0] <= bus_wdata[23:0];
                16'h0015: coefficient_c2[1] <= bus_wdata[23:0];
                16'h0016: expander_refused <= bus_wdata[31] && !expander_start;
                default: ;
              endcase

          end else if (to_bridge) begin
            // the swap registers belong to the swap controller, and a domain
            // takes transfers only once it has its live banks
            if (domain_in_reset[block_domain]
                || (block_domain == 2'(LOOP) && !loop_ack)
                || (block_domain == 2'(DPD) && !dpd_ack)
                || (bus_write && bus_addr[15:0] == SWAP_ADDRESS
                    && (block_domain == 2'(LOOP) || block_domain == 2'(DPD)))) begin
              access_error <= 1'b1;
            end else begin
              answer     <= 1'b0;
              bus_domain <= block_domain;
              bus_state  <= BUS_BRIDGE;
            end

          end else if (to_table) begin
            if (bus_write && !bus_addr[0]) begin
              held_i <= bus_wdata[16:0];
            end else if (bus_write) begin
              if (acknowledged && !pair_pending[table_stream]) begin
                dpd_we    <= 1'b1;
                dpd_addr  <= {bus_addr[13:9], !live[table_stream], bus_addr[8:1]};
                dpd_wdata <= {held_i, bus_wdata[16:0]};
              end else begin
                table_refused <= 1'b1;
              end
            end

          end else if (to_capture) begin
            if (!bus_write) begin
              answer          <= 1'b0;
              capture_address <= {bus_addr[16], bus_addr[12:0]};
              capture_wait    <= '0;
              bus_state       <= BUS_CAPTURE;
            end

          end else begin
            access_error <= 1'b1;
          end
        end

        BUS_BRIDGE:
          if (domain_in_reset[bus_domain]) begin
            access_error <= 1'b1;
            answer       <= !bus_write;
            answer_data  <= '0;
            bus_state    <= BUS_IDLE;
          end else if (bridge_start[bus_domain]) begin
            bus_state <= BUS_WAIT;
          end

        BUS_WAIT:
          if (bridge_done[bus_domain]) begin
            access_error <= bridge_error[bus_domain];
            answer       <= !bus_write;
            answer_data  <= bridge_rdata[bus_domain];
            bus_state    <= BUS_IDLE;
          end

        default: begin
          capture_wait <= capture_wait + 1'b1;
          if (capture_wait == 3'(CAPTURE_WAIT)) begin
            answer      <= 1'b1;
            answer_data <= capture_data;
            bus_state   <= BUS_IDLE;
          end
        end
      endcase
    end

  // a request that arrives while the bus is busy waits here; the spi target
  // holds its fields until the next frame
  always_ff @(posedge host_clk)
    if (host_rst)
      spi_held <= 1'b0;
    else if (bus_state == BUS_IDLE)
      spi_held <= 1'b0;
    else if (spi_request)
      spi_held <= 1'b1;

  assign spi_answer = answer;
  assign spi_rdata  = answer_data;

  // error flags, write one to clear
  always_ff @(posedge host_clk)
    if (host_rst)
      error_flags <= '0;
    else begin
      if (bus_state == BUS_DECODE && bus_write && block == BLOCK_HOST
          && bus_addr[15:0] == 16'h0004)
        error_flags <= error_flags & ~bus_wdata[4:0];
      if (access_error || spi_late)
        error_flags[0] <= 1'b1;
      if (swap_refused)
        error_flags[1] <= 1'b1;
      if (table_refused)
        error_flags[2] <= 1'b1;
      if (expander_refused)
        error_flags[3] <= 1'b1;
      if (spi_frame_error)
        error_flags[4] <= 1'b1;
    end

  // table expander, predictor tables only
  table_expander expander (
    .clk(host_clk), .rst(host_rst),
    .start(expander_start),
    .stream(bus_wdata[2:0]), .tap(bus_wdata[3]), .pass(bus_wdata[4]),
    .bank(!live[bus_wdata[2:0]]),
    .c0(coefficient_c0), .c1(coefficient_c1), .c2(coefficient_c2),
    .busy(expander_busy), .busy_stream(expander_stream),
    .pred_we, .pred_addr, .pred_wdata
  );

  // sequenced resets
  reset_sequencer sequencer (
    .clk(host_clk), .rst(host_rst),
    .write(reset_write), .wdata(bus_wdata[3:0]), .busy(reset_busy),
    .domain_in_reset, .reset_request,
    // link: left pll unlocked, adc: adc_clk inactive (STATUS bits 8 and 10)
    .clock_away({!clock_status[2], 2'b00, !clock_status[0]}),
    .mute_request(seq_mute_req), .muted(seq_muted)
  );

endmodule
