module dpd_engine
  import seginus_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic          dpd_clk,
  input  logic          dpd_rst,

  input  tick_t         in_tick,
  input  logic          in_strobe,
  input  logic          in_released,

  input  logic          host_clk,
  input  logic          host_rst,
  input  logic          dpd_we,
  input  logic [13:0]   dpd_addr,
  input  logic [33:0]   dpd_wdata,

  output tick_t         out_tick,
  output logic          out_strobe,
  output logic          out_released,
  output tick_t         observe_tick,
  output logic          observe_strobe,

  output logic          early_strobe,
  output logic          early_released,
  output logic          early_gap
);

  localparam int LATENCY = 16;

  // amplitude addresses
  logic                     address_strobe;
  logic [2:0][STREAMS-1:0]  address_strobe_replica;
  logic [STREAMS-1:0][15:0] address_i;
  logic [STREAMS-1:0][15:0] address_q;
  logic [STREAMS-1:0][7:0]  address_value;
  logic [STREAMS-1:0]       address_bank;
  logic [7:0]               address_frame;
  logic                     address_frame_start;
  logic                     address_gap;
  logic                     address_released;

  dpd_address address_unit (
    .dpd_clk,
    .dpd_rst,
    .in_tick,
    .in_strobe,
    .in_released,
    .out_strobe         (address_strobe),
    .out_strobe_replica (address_strobe_replica),
    .out_i              (address_i),
    .out_q              (address_q),
    .out_address        (address_value),
    .out_bank           (address_bank),
    .out_frame          (address_frame),
    .out_frame_start    (address_frame_start),
    .out_gap            (address_gap),
    .out_released       (address_released)
  );

  // sample history per stream, newest first
  // It is not cleared at a release. The release unit plays at least three
  // zero ticks before every release, and they clear it. Each stream shifts on
  // its own strobe copies, one for I, one for Q and one for the addresses.
  logic [STREAMS-1:0][3:0][15:0] history_i;
  logic [STREAMS-1:0][3:0][15:0] history_q;
  logic [STREAMS-1:0][3:0][7:0]  history_address;
  logic [STREAMS-1:0]            history_bank;
  logic [STREAMS-1:0]            start_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      history_i <= '0;
      history_q <= '0;
      history_address <= '0;
      history_bank <= '0;
      start_replica <= '0;
    end else begin
      start_replica <= address_strobe_replica[2];
      for (int s = 0; s < STREAMS; s++) begin
        if (address_strobe_replica[0][s])
          history_i[s] <= {history_i[s][2:0], address_i[s]};
        if (address_strobe_replica[1][s])
          history_q[s] <= {history_q[s][2:0], address_q[s]};
        if (address_strobe_replica[2][s]) begin
          history_address[s] <= {history_address[s][2:0], address_value[s]};
          history_bank[s] <= address_bank[s];
        end
      end
    end

  // table writes from the host port
  // The address and data register is kept once per stream, so that each copy
  // can sit by the stream's tables in the EBR rows instead of one bus
  // running from the host band to all of them.
  logic [STREAMS-1:0][3:0]  table_write;
  logic [STREAMS-1:0][8:0]  table_address_replica;
  logic [STREAMS-1:0][33:0] table_data_replica;

  always_ff @(posedge host_clk)
    if (host_rst) begin
      table_write <= '0;
      table_address_replica <= '0;
      table_data_replica <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int m = 0; m < 4; m++)
          table_write[s][m] <= dpd_we && dpd_addr[13:11] == 3'(s) && dpd_addr[10:9] == 2'(m);
        table_address_replica[s] <= dpd_addr[8:0];
        table_data_replica[s] <= dpd_wdata;
      end
    end

  // engines
  // In variant B the older taps of an antenna alternate between its even
  // and odd stream, so each engine takes them from its partner.
  logic [STREAMS-1:0][15:0]  engine_i;
  logic [STREAMS-1:0][15:0]  engine_q;
  logic [STREAMS-1:0][15:0]  observe_i;
  logic [STREAMS-1:0][15:0]  observe_q;

  for (genvar s = 0; s < STREAMS; s++) begin : engine
    localparam int PARTNER = s ^ 1;

    logic [3:0][15:0] tap_i;
    logic [3:0][15:0] tap_q;
    logic [3:0][7:0]  tap_address;

    if (VARIANT == 0) begin : own_taps
      assign tap_i = history_i[s];
      assign tap_q = history_q[s];
      assign tap_address = history_address[s];
    end else if (s % 2 == 0) begin : even_taps
      assign tap_i = {history_i[PARTNER][2], history_i[s][1], history_i[PARTNER][1], history_i[s][0]};
      assign tap_q = {history_q[PARTNER][2], history_q[s][1], history_q[PARTNER][1], history_q[s][0]};
      assign tap_address = {history_address[PARTNER][2], history_address[s][1],
                            history_address[PARTNER][1], history_address[s][0]};
    end else begin : odd_taps
      assign tap_i = {history_i[PARTNER][1], history_i[s][1], history_i[PARTNER][0], history_i[s][0]};
      assign tap_q = {history_q[PARTNER][1], history_q[s][1], history_q[PARTNER][0], history_q[s][0]};
      assign tap_address = {history_address[PARTNER][1], history_address[s][1],
                            history_address[PARTNER][0], history_address[s][0]};
    end

    dpd_stream stream_unit (
      .dpd_clk,
      .dpd_rst,
      .start         (start_replica[s]),
      .bank          (history_bank[s]),
      .tap_i,
      .tap_q,
      .tap_address,
      .host_clk,
      .table_write   (table_write[s]),
      .table_address (table_address_replica[s]),
      .table_data    (table_data_replica[s]),
      .out_i         (engine_i[s]),
      .out_q         (engine_q[s]),
      .observe_i     (observe_i[s]),
      .observe_q     (observe_q[s])
    );
  end

  // sideband alongside the engines
  // The output strobe travels here as well, because the engines keep their
  // own valid chains and an AND over all of them would span the device.
  typedef struct packed {
    logic               strobe;
    logic [STREAMS-1:0] bank;
    logic [7:0]         frame;
    logic               frame_start;
    logic               gap;
    logic               released;
  } sideband_t;

  // A packed array, because synthesis would take the stages for a memory and
  // fold the strobe twins into one of its read ports.
  sideband_t [LATENCY-1:0] sideband;
  logic      dac_strobe_replica;
  logic      observe_strobe_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      for (int k = 0; k < LATENCY; k++)
        sideband[k] <= '0;
      dac_strobe_replica <= 1'b0;
      observe_strobe_replica <= 1'b0;
    end else begin
      sideband[0] <= '{address_strobe, address_bank, address_frame, address_frame_start, address_gap, address_released};
      for (int k = 1; k < LATENCY; k++)
        sideband[k] <= sideband[k - 1];
      dac_strobe_replica <= sideband[LATENCY - 2].strobe;
      observe_strobe_replica <= sideband[LATENCY - 2].strobe;
    end

  sideband_t tail;

  assign tail = sideband[LATENCY - 1];

  always_comb begin
    out_tick = '0;
    out_tick.i = engine_i;
    out_tick.q = engine_q;
    out_tick.bank = tail.bank;
    out_tick.frame = tail.frame;
    out_tick.frame_start = tail.frame_start;
    out_tick.gap = tail.gap;
  end

  assign out_strobe = dac_strobe_replica;
  assign out_released = tail.released;

  // The observation reference takes its own copy of the samples and the
  // strobe, the same values in the same cycle, so that one copy can be placed
  // toward the DAC pins and the other toward the observation receiver. The
  // other fields are shared, because the observation reads none of them. The
  // strobe leaves from two twins of the last sideband stage, both named
  // replica, because synthesis merges a kept register with a twin that is
  // not kept.
  always_comb begin
    observe_tick = out_tick;
    observe_tick.i = observe_i;
    observe_tick.q = observe_q;
  end

  assign observe_strobe = observe_strobe_replica;

  // the ramp takes its flags a cycle ahead of the output
  sideband_t ahead;

  assign ahead = sideband[LATENCY - 2];
  assign early_strobe = ahead.strobe;
  assign early_released = ahead.released;
  assign early_gap = ahead.gap;

endmodule
