module dpd_address
  import seginus_pkg::*;
(
  input  logic                       dpd_clk,
  input  logic                       dpd_rst,

  input  tick_t                      in_tick,
  input  logic                       in_strobe,
  input  logic                       in_released,

  output logic                       out_strobe,
  output logic [2:0][STREAMS-1:0]    out_strobe_replica,
  output logic [STREAMS-1:0][15:0]   out_i,
  output logic [STREAMS-1:0][15:0]   out_q,
  output logic [STREAMS-1:0][7:0]    out_address,
  output logic [STREAMS-1:0]         out_bank,
  output logic [7:0]                 out_frame,
  output logic                       out_frame_start,
  output logic                       out_gap,
  output logic                       out_released
);

  // Two streams per cycle share four squarers and two root pipelines, so a
  // tick takes four cycles. Ticks must come at least four cycles apart.
  localparam int PAIRS = STREAMS / 2;
  localparam int ROOT_STAGES = 8;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           pair;
    logic [1:0][15:0]     i;
    logic [1:0][15:0]     q;
    logic [STREAMS-1:0]   bank;
    logic [7:0]           frame;
    logic                 frame_start;
    logic                 gap;
    logic                 released;
  } entry_t;

  // input hold
  // The release changes its tick only in the cycle it raises the strobe, so
  // the hold copies it every cycle instead of on the strobe, which would be
  // one net to 274 enables. The pair to launch is kept as a count rather than
  // decoded from a strobe shift register, so the pair multiplexer is driven
  // by registers. The count has a copy for each of the four picked words, to
  // split the select of the 64 multiplexer bits.
  tick_t           held;
  logic            held_released;
  logic            launch;
  logic [1:0]      pick_pair;
  logic [3:0][1:0] pick_pair_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      held <= '0;
      held_released <= 1'b0;
    end else begin
      held <= in_tick;
      held_released <= in_released;
    end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      launch <= 1'b0;
      pick_pair <= '0;
      pick_pair_replica <= '0;
    end else begin
      if (in_strobe) begin
        launch <= 1'b1;
        pick_pair <= '0;
        pick_pair_replica <= '0;
      end else if (launch) begin
        launch <= pick_pair != 2'(PAIRS - 1);
        pick_pair <= pick_pair + 1'b1;
        for (int k = 0; k < 4; k++)
          pick_pair_replica[k] <= pick_pair_replica[k] + 1'b1;
      end
    end

  // pair select and magnitude
  entry_t pick;

  always_comb begin
    pick.valid = launch;
    pick.pair = pick_pair;
    pick.i[0] = held.i[2 * pick_pair_replica[0]];
    pick.i[1] = held.i[2 * pick_pair_replica[1] + 1];
    pick.q[0] = held.q[2 * pick_pair_replica[2]];
    pick.q[1] = held.q[2 * pick_pair_replica[3] + 1];
    pick.bank = held.bank;
    pick.frame = held.frame;
    pick.frame_start = held.frame_start;
    pick.gap = held.gap;
    pick.released = held_released;
  end

  function automatic logic [11:0] magnitude(input logic [15:0] value);
    logic signed [11:0] scaled;
    scaled = 12'(signed'(value) >>> 4);
    return scaled[11] ? 12'(-scaled) : 12'(scaled);
  endfunction

  // squarers, I and Q of both streams
  // Rows of the symmetric partial-product form, summed by a three-level tree.
  function automatic logic [22:0] square_row(input logic [11:0] value, input int row);
    if (!value[row])
      return '0;
    return (23'(value >> (row + 1)) << (2 * row + 2)) | (23'(1) << (2 * row));
  endfunction

  entry_t            stage_pick;
  logic [1:0][15:0]  pick_i_replica;
  logic [1:0][15:0]  pick_q_replica;
  entry_t            stage_magnitude;
  logic [3:0][11:0]  magnitudes;
  entry_t            stage_pairs;
  logic [22:0]       pair_sums [4][6];
  entry_t            stage_quads;
  logic [22:0]       quad_sums [4][3];
  entry_t            stage_square;
  logic [3:0][22:0]  squares;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      stage_pick <= '0;
      pick_i_replica <= '0;
      pick_q_replica <= '0;
      stage_magnitude <= '0;
      stage_pairs <= '0;
      stage_quads <= '0;
      stage_square <= '0;
      magnitudes <= '0;
      squares <= '0;
      for (int v = 0; v < 4; v++) begin
        for (int k = 0; k < 6; k++)
          pair_sums[v][k] <= '0;
        for (int k = 0; k < 3; k++)
          quad_sums[v][k] <= '0;
      end
    end else begin
      // The picked pair is registered before the magnitudes, in a copy of
      // its own beside them, apart from the entry that travels on.
      stage_pick <= pick;
      pick_i_replica <= pick.i;
      pick_q_replica <= pick.q;

      stage_magnitude <= stage_pick;
      magnitudes[0] <= magnitude(pick_i_replica[0]);
      magnitudes[1] <= magnitude(pick_q_replica[0]);
      magnitudes[2] <= magnitude(pick_i_replica[1]);
      magnitudes[3] <= magnitude(pick_q_replica[1]);

      stage_pairs <= stage_magnitude;
      for (int v = 0; v < 4; v++)
        for (int k = 0; k < 6; k++)
          pair_sums[v][k] <= square_row(magnitudes[v], 2 * k) + square_row(magnitudes[v], 2 * k + 1);

      stage_quads <= stage_pairs;
      for (int v = 0; v < 4; v++)
        for (int k = 0; k < 3; k++)
          quad_sums[v][k] <= pair_sums[v][2 * k] + pair_sums[v][2 * k + 1];

      stage_square <= stage_quads;
      for (int v = 0; v < 4; v++)
        squares[v] <= quad_sums[v][0] + quad_sums[v][1] + quad_sums[v][2];
    end

  // power and clamp
  entry_t           stage_power;
  logic [1:0][15:0] root_input;
  logic [1:0]       clamp;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      stage_power <= '0;
      root_input <= '0;
      clamp <= '0;
    end else begin
      logic [17:0] power;
      stage_power <= stage_square;
      for (int s = 0; s < 2; s++) begin
        power = 18'((24'(squares[2 * s]) + 24'(squares[2 * s + 1])) >> 6);
        root_input[s] <= power[15:0];
        clamp[s] <= |power[17:16];
      end
    end

  // integer square root, one result bit per stage
  entry_t           root_entry [ROOT_STAGES];
  logic [1:0][15:0] root_rest [ROOT_STAGES];
  logic [1:0][10:0] root_remainder [ROOT_STAGES];
  logic [1:0][7:0]  root_value [ROOT_STAGES];
  logic [1:0]       root_clamp [ROOT_STAGES];

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      for (int k = 0; k < ROOT_STAGES; k++) begin
        root_entry[k] <= '0;
        root_rest[k] <= '0;
        root_remainder[k] <= '0;
        root_value[k] <= '0;
        root_clamp[k] <= '0;
      end
    end else begin
      logic [10:0] partial;
      logic [10:0] trial;
      logic [8:0]  remainder_in;
      logic [7:0]  value_in;
      logic [15:0] rest_in;
      for (int k = 0; k < ROOT_STAGES; k++) begin
        root_entry[k] <= (k == 0) ? stage_power : root_entry[k - 1];
        root_clamp[k] <= (k == 0) ? clamp : root_clamp[k - 1];
        for (int s = 0; s < 2; s++) begin
          remainder_in = (k == 0) ? '0 : root_remainder[k - 1][s][8:0];
          value_in = (k == 0) ? '0 : root_value[k - 1][s];
          rest_in = (k == 0) ? root_input[s] : root_rest[k - 1][s];
          partial = {remainder_in, rest_in[15:14]};
          trial = {1'b0, value_in, 2'b01};
          root_rest[k][s] <= {rest_in[13:0], 2'b00};
          if (partial >= trial) begin
            root_remainder[k][s] <= partial - trial;
            root_value[k][s] <= {value_in[6:0], 1'b1};
          end else begin
            root_remainder[k][s] <= partial;
            root_value[k][s] <= {value_in[6:0], 1'b0};
          end
        end
      end
    end

  // collect the four pairs of a tick
  // The pair decode is registered beside the last root stage in one copy per
  // stream and kind of output register, and the strobe leaves in one copy per
  // stream, which feeds the stream's history copies, so that no single net
  // drives the 1,300 enables or crosses all engines.
  entry_t             next_entry;
  entry_t             last_entry;
  logic [STREAMS-1:0] collect_i_replica;
  logic [STREAMS-1:0] collect_q_replica;
  logic [STREAMS-1:0] collect_address_replica;
  logic [STREAMS-1:0] strobe_ahead_replica;

  assign next_entry = root_entry[ROOT_STAGES - 2];
  assign last_entry = root_entry[ROOT_STAGES - 1];

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      collect_i_replica <= '0;
      collect_q_replica <= '0;
      collect_address_replica <= '0;
      strobe_ahead_replica <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        collect_i_replica[s] <= next_entry.valid && next_entry.pair == 2'(s / 2);
        collect_q_replica[s] <= next_entry.valid && next_entry.pair == 2'(s / 2);
        collect_address_replica[s] <= next_entry.valid && next_entry.pair == 2'(s / 2);
        strobe_ahead_replica[s] <= next_entry.valid && next_entry.pair == 2'(PAIRS - 1);
      end
    end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      out_strobe <= 1'b0;
      out_i <= '0;
      out_q <= '0;
      out_address <= '0;
      out_bank <= '0;
      out_frame <= '0;
      out_frame_start <= 1'b0;
      out_gap <= 1'b0;
      out_released <= 1'b0;
    end else begin
      out_strobe <= strobe_ahead_replica[0];
      for (int s = 0; s < STREAMS; s++) begin
        if (collect_i_replica[s])
          out_i[s] <= last_entry.i[s % 2];
        if (collect_q_replica[s])
          out_q[s] <= last_entry.q[s % 2];
        if (collect_address_replica[s])
          out_address[s] <= root_clamp[ROOT_STAGES - 1][s % 2] ? 8'hFF : root_value[ROOT_STAGES - 1][s % 2];
      end
      if (collect_address_replica[STREAMS - 1]) begin
        out_bank <= last_entry.bank;
        out_frame <= last_entry.frame;
        out_frame_start <= last_entry.frame_start;
        out_gap <= last_entry.gap;
        out_released <= last_entry.released;
      end
    end

  // history strobe copies
  // They have no reset, which would put one shared LUT in front of all of
  // them. dpd_rst lasts at least two cycles and clears the strobe before
  // them, and every register they enable is reset as well.
  for (genvar k = 0; k < 3 * STREAMS; k++) begin : strobe_copy
    logic strobe_replica;

    always_ff @(posedge dpd_clk)
      strobe_replica <= strobe_ahead_replica[k % STREAMS];

    assign out_strobe_replica[k / STREAMS][k % STREAMS] = strobe_replica;
  end

endmodule
