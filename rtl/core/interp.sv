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

  // copies of the counters, one for each pair of streams
  localparam int PAIRS = STREAMS / 2;

  // period timing
  logic [3:0]            period_slot;
  logic                  started;
  logic [PAIRS-1:0][3:0] period_slot_replica;
  logic [PAIRS-1:0]      started_replica;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      period_slot <= '0;
      started <= 1'b0;
      period_slot_replica <= '0;
      started_replica <= '0;
    end else begin
      if (in_valid || period_slot == 4'd11)
        period_slot <= '0;
      else
        period_slot <= period_slot + 4'd1;
      if (in_valid)
        started <= 1'b1;
      for (int p = 0; p < PAIRS; p++) begin
        if (in_valid || period_slot_replica[p] == 4'd11)
          period_slot_replica[p] <= '0;
        else
          period_slot_replica[p] <= period_slot_replica[p] + 4'd1;
        if (in_valid)
          started_replica[p] <= 1'b1;
      end
    end

  logic [5:0]            inputs_seen;
  logic [PAIRS-1:0][3:0] inputs_wrap_replica;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      inputs_seen <= '0;
      inputs_wrap_replica <= '0;
    end else if (in_valid) begin
      if (inputs_seen != 6'd32)
        inputs_seen <= inputs_seen + 6'd1;
      for (int p = 0; p < PAIRS; p++)
        inputs_wrap_replica[p] <= inputs_wrap_replica[p] + 4'd1;
    end

  // input history writes. The odd samples are held every cycle, not only
  // at the strobe, because they are read only in the cycle after it, and so
  // the strobe drives no enables here.
  logic [STREAMS-1:0][31:0] held;
  logic                     second;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      held <= '0;
      second <= 1'b0;
    end else begin
      second <= in_valid;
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
        raw_addr[s] = inputs_wrap_replica[s / 2];
        raw_wdata[s] = {in.i[s], in.q[s]};
      end else begin
        // even sample at the strobe, odd sample one cycle later
        raw_we[s] = in_valid || second;
        raw_addr[s] = in_valid ? {inputs_wrap_replica[s / 2][2:0], 1'b0} : {inputs_wrap_replica[s / 2][2:0] - 3'd1, 1'b1};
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
      .inputs_wrap(inputs_wrap_replica[s / 2]),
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

  side_t            side [SIDE_INDEX + 1];
  logic [PAIRS-1:0] side_valid_replica;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      for (int k = 0; k <= SIDE_INDEX; k++)
        side[k] <= '0;
      side_valid_replica <= '0;
    end else if (in_valid) begin
      side[0] <= '{valid: 1'b1, frame: in.frame, frame_start: in.frame_start, gap: in.gap};
      for (int k = 1; k <= SIDE_INDEX; k++)
        side[k] <= side[k-1];
      side_valid_replica <= {PAIRS{side[SIDE_INDEX-1].valid}};
    end

  // output ticks
  function automatic logic load_slot(input logic [3:0] slot);
    return slot == 4'd0 || slot == 4'd3 || slot == 4'd6 || slot == 4'd9;
  endfunction

  function automatic logic [1:0] rank_of(input logic [3:0] slot);
    case (slot)
      4'd3:    return VARIANT == 0 ? 2'd1 : 2'd0;
      4'd6:    return VARIANT == 0 ? 2'd2 : 2'd1;
      4'd9:    return VARIANT == 0 ? 2'd3 : 2'd2;
      default: return VARIANT == 0 ? 2'd0 : 2'd3;
    endcase
  endfunction

  logic       load;
  logic [1:0] rank;
  assign load = started && load_slot(period_slot);
  assign rank = rank_of(period_slot);

  side_t group, current;
  assign current = rank == 2'd0 ? side[SIDE_INDEX] : group;

  // the same decisions for the data of each pair, from its own copies
  logic [PAIRS-1:0]      pair_load, pair_valid, group_valid_replica;
  logic [PAIRS-1:0][1:0] pair_rank;
  always_comb
    for (int p = 0; p < PAIRS; p++) begin
      pair_load[p] = started_replica[p] && load_slot(period_slot_replica[p]);
      pair_rank[p] = rank_of(period_slot_replica[p]);
      pair_valid[p] = pair_rank[p] == 2'd0 ? side_valid_replica[p] : group_valid_replica[p];
    end

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      group <= '0;
      group_valid_replica <= '0;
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
      end
      for (int p = 0; p < PAIRS; p++)
        if (pair_load[p])
          group_valid_replica[p] <= pair_valid[p];
      for (int s = 0; s < STREAMS; s++)
        if (pair_load[s / 2]) begin
          logic [31:0] word;
          if (VARIANT == 0)
            word = pair_rank[s / 2][0] ? result[s] : passed[s];
          else if (s % 2 == 0)
            word = pair_rank[s / 2][1] ? passed[s + 1] : passed[s];
          else
            word = pair_rank[s / 2][1] ? result[s] : result[s - 1];
          if (!pair_valid[s / 2])
            word = '0;
          out.i[s] <= word[31:16];
          out.q[s] <= word[15:0];
        end
    end

endmodule
