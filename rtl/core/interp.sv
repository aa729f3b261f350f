module interp
  import seginus_pkg::*;
#(
  parameter int VARIANT = 0
) (
  input  logic  loop_clk,
  input  logic  loop_rst,

  input  logic  in_valid,
  /* verilator lint_off UNUSEDSIGNAL */  // bank tags are set after the interpolator
  input  tick_t in,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic  out_tick,
  output tick_t out
);

  localparam int RATE = VARIANT == 0 ? 1 : 2;

  // the output group made from stream-time t leaves while the sideband of
  // stream-time t + SIDE_INDEX is the newest
  localparam int SIDE_INDEX = VARIANT == 0 ? 9 : 5;

  // period timing
  logic [3:0] period_slot;
  logic       started;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      period_slot <= '0;
      started <= 1'b0;
    end else begin
      if (in_valid || period_slot == 4'd11)
        period_slot <= '0;
      else
        period_slot <= period_slot + 4'd1;
      if (in_valid)
        started <= 1'b1;
    end

  logic [5:0] inputs_seen;
  logic [3:0] inputs_wrap;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      inputs_seen <= '0;
      inputs_wrap <= '0;
    end else if (in_valid) begin
      if (inputs_seen != 6'd32)
        inputs_seen <= inputs_seen + 6'd1;
      inputs_wrap <= inputs_wrap + 4'd1;
    end

  // input history writes
  logic [STREAMS-1:0][31:0] held;
  logic                     second;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      held <= '0;
      second <= 1'b0;
    end else begin
      second <= in_valid;
      if (in_valid)
        for (int s = 0; s < STREAMS; s++)
          held[s] <= {in.i[s], in.q[s]};
    end

  logic [STREAMS-1:0]       raw_we;
  logic [STREAMS-1:0][3:0]  raw_addr;
  logic [STREAMS-1:0][31:0] raw_wdata;

  always_comb
    for (int s = 0; s < STREAMS; s++)
      if (VARIANT == 0) begin
        raw_we[s] = in_valid;
        raw_addr[s] = inputs_wrap;
        raw_wdata[s] = {in.i[s], in.q[s]};
      end else begin
        // even sample at the strobe, odd sample one cycle later
        raw_we[s] = in_valid || second;
        raw_addr[s] = in_valid ? {inputs_wrap[2:0], 1'b0} : {inputs_wrap[2:0] - 3'd1, 1'b1};
        raw_wdata[s] = in_valid ? {in.i[s & ~1], in.q[s & ~1]} : held[s | 1];
      end

  // engines
  logic [STREAMS-1:0]       hb1_valid;
  logic [STREAMS-1:0][3:0]  hb1_addr;
  logic [STREAMS-1:0][31:0] hb1_data;
  logic [STREAMS-1:0]       odd_we;
  logic [STREAMS-1:0][3:0]  odd_addr;
  logic [STREAMS-1:0][31:0] odd_wdata;
  logic [STREAMS-1:0][31:0] result, passed;

  always_comb
    for (int s = 0; s < STREAMS; s++)
      if (VARIANT == 0) begin
        odd_we[s] = hb1_valid[s];
        odd_addr[s] = hb1_addr[s];
        odd_wdata[s] = hb1_data[s];
      end else begin
        // the two engines of an antenna finish six cycles apart
        odd_we[s] = hb1_valid[s & ~1] || hb1_valid[s | 1];
        odd_addr[s] = hb1_valid[s & ~1] ? hb1_addr[s & ~1] : hb1_addr[s | 1];
        odd_wdata[s] = hb1_valid[s & ~1] ? hb1_data[s & ~1] : hb1_data[s | 1];
      end

  for (genvar s = 0; s < STREAMS; s++) begin : g_engine
    interp_engine #(
      .RATE (RATE),
      .INDEX(VARIANT == 0 ? 0 : s % 2),
      .PHASE(VARIANT == 0 ? 0 : 6 * (s % 2))
    ) engine (
      .loop_clk   (loop_clk),
      .loop_rst   (loop_rst),
      .period_slot(period_slot),
      .inputs_seen(inputs_seen),
      .inputs_wrap(inputs_wrap),
      .raw_we     (raw_we[s]),
      .raw_addr   (raw_addr[s]),
      .raw_wdata  (raw_wdata[s]),
      .odd_we     (odd_we[s]),
      .odd_addr   (odd_addr[s]),
      .odd_wdata  (odd_wdata[s]),
      .hb1_valid  (hb1_valid[s]),
      .hb1_addr   (hb1_addr[s]),
      .hb1_data   (hb1_data[s]),
      .result     (result[s]),
      .passed     (passed[s])
    );
  end

  // sideband of each stream-time
  typedef struct packed {
    logic       valid;
    logic [7:0] frame;
    logic       frame_start;
    logic       gap;
  } side_t;

  side_t side [SIDE_INDEX + 1];
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      for (int k = 0; k <= SIDE_INDEX; k++)
        side[k] <= '0;
    end else if (in_valid) begin
      side[0] <= '{valid: 1'b1, frame: in.frame, frame_start: in.frame_start, gap: in.gap};
      for (int k = 1; k <= SIDE_INDEX; k++)
        side[k] <= side[k-1];
    end

  // output ticks
  logic       load;
  logic [1:0] rank;
  always_comb begin
    load = started && (period_slot == 4'd0 || period_slot == 4'd3 ||
                       period_slot == 4'd6 || period_slot == 4'd9);
    case (period_slot)
      4'd3:    rank = VARIANT == 0 ? 2'd1 : 2'd0;
      4'd6:    rank = VARIANT == 0 ? 2'd2 : 2'd1;
      4'd9:    rank = VARIANT == 0 ? 2'd3 : 2'd2;
      default: rank = VARIANT == 0 ? 2'd0 : 2'd3;
    endcase
  end

  side_t group, current;
  assign current = rank == 2'd0 ? side[SIDE_INDEX] : group;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      group <= '0;
      out_tick <= 1'b0;
      out <= '0;
      out.gap <= 1'b1;
    end else begin
      // ticks start with the first group made from input, so every unit
      // behind sees the first sample of the sequence as its first tick
      out_tick <= load && current.valid;
      if (load) begin
        group <= current;
        out.frame <= current.frame;
        out.frame_start <= current.frame_start && rank == 2'd0;
        out.gap <= current.gap || !current.valid;
        out.bank <= '0;
        for (int s = 0; s < STREAMS; s++) begin
          logic [31:0] word;
          if (VARIANT == 0)
            word = rank[0] ? result[s] : passed[s];
          else if (s % 2 == 0)
            word = rank[1] ? passed[s + 1] : passed[s];
          else
            word = rank[1] ? result[s] : result[s - 1];
          if (!current.valid)
            word = '0;
          out.i[s] <= word[31:16];
          out.q[s] <= word[15:0];
        end
      end
    end

endmodule
