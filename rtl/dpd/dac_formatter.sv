module dac_formatter (
  input  logic                   dpd_clk,
  // the ODDRX2F resets take dpd_rst asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   dpd_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                   dac_eclk,

  input  logic                   strobe,
  input  logic [1:0][15:0]       in_i,
  input  logic [1:0][15:0]       in_q,
  input  logic [5:0]             ramp_gain,
  input  logic [1:0][16:0]       trim_i,
  input  logic [1:0][16:0]       trim_q,

  output logic [3:0]             dac_data,
  output logic                   dac_clock
);

  // input registers
  // The engines and the ramp sit far from the pins, so the tick, its strobe
  // and the ramp gain are taken on this formatter's own copies first, and the
  // whole formatter runs one cycle behind the predistorter output.
  logic             strobe_replica;
  logic [1:0][15:0] in_i_replica;
  logic [1:0][15:0] in_q_replica;
  logic [5:0]       ramp_gain_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      strobe_replica <= 1'b0;
      ramp_gain_replica <= '0;
    end else begin
      strobe_replica <= strobe;
      ramp_gain_replica <= ramp_gain;
    end

  always_ff @(posedge dpd_clk) begin
    in_i_replica <= in_i;
    in_q_replica <= in_q;
  end

  // input capture
  logic [15:0]      held_i;
  logic [1:0][15:0] held_q;
  logic [13:0]      step;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      held_i <= '0;
      held_q <= '0;
      step <= '0;
    end else begin
      step <= {step[12:0], strobe_replica};
      if (strobe_replica) begin
        held_i <= in_i_replica[1];
        held_q <= in_q_replica;
      end
    end

  // mute ramp, (y * r + 16) >>> 5 with r in 0..32, one word per cycle
  // Word k is selected a cycle before step[k], and the five shifted terms are
  // added in two stages.
  logic signed [15:0] ramp_input;

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      ramp_input <= '0;
    else if (strobe_replica)
      ramp_input <= in_i_replica[0];
    else if (step[0])
      ramp_input <= held_q[0];
    else if (step[1])
      ramp_input <= held_i;
    else if (step[2])
      ramp_input <= held_q[1];

  function automatic logic signed [21:0] term(input logic signed [15:0] value, input logic enable,
                                              input int shift);
    return enable ? 22'(value) <<< shift : '0;
  endfunction

  logic signed [21:0] ramp_low;
  logic signed [21:0] ramp_middle;
  logic signed [21:0] ramp_high;
  logic signed [15:0] ramp_value;
  logic               ramp_full;
  logic signed [21:0] ramp_sum;
  logic signed [15:0] ramped;
  logic signed [15:0] ramped_i;

  assign ramp_sum = ramp_low + ramp_middle + ramp_high;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      ramp_low <= '0;
      ramp_middle <= '0;
      ramp_high <= '0;
      ramp_value <= '0;
      ramp_full <= 1'b0;
      ramped <= '0;
      ramped_i <= '0;
    end else begin
      ramp_low <= term(ramp_input, ramp_gain_replica[0], 0) + term(ramp_input, ramp_gain_replica[1], 1);
      ramp_middle <= term(ramp_input, ramp_gain_replica[2], 2) + term(ramp_input, ramp_gain_replica[3], 3);
      ramp_high <= term(ramp_input, ramp_gain_replica[4], 4) + 22'sd16;
      ramp_value <= ramp_input;
      ramp_full <= ramp_gain_replica[5];

      ramped <= ramp_full ? ramp_value : 16'(ramp_sum >>> 5);
      ramped_i <= ramped;
    end

  // trim, three multipliers shared by the two streams
  // The operands are formed a cycle ahead so that only registers feed the
  // multipliers.
  logic               trim_slot;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [16:0] operand_ab;
  logic signed [16:0] operand_c;
  logic signed [17:0] operand_dc;
  logic signed [17:0] operand_cd;
  logic signed [33:0] k1;
  logic signed [33:0] k2;
  logic signed [33:0] k3;
  logic signed [33:0] k1_held;
  logic signed [33:0] k2_held;
  logic signed [33:0] k3_held;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;

  assign trim_slot = step[5];

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      operand_a <= '0;
      operand_b <= '0;
      operand_ab <= '0;
      operand_c <= '0;
      operand_dc <= '0;
      operand_cd <= '0;
      k1_held <= '0;
      k2_held <= '0;
      k3_held <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      operand_a <= ramped_i;
      operand_b <= ramped;
      operand_ab <= 17'(ramped_i) + 17'(ramped);
      operand_c <= trim_i[trim_slot];
      operand_dc <= 18'(signed'(trim_q[trim_slot])) - 18'(signed'(trim_i[trim_slot]));
      operand_cd <= 18'(signed'(trim_i[trim_slot])) + 18'(signed'(trim_q[trim_slot]));

      k1_held <= k1;
      k2_held <= k2;
      k3_held <= k3;

      sum_re <= 21'((35'(k1_held) - 35'(k3_held) + 35'sd8192) >>> 14);
      sum_im <= 21'((35'(k1_held) + 35'(k2_held) + 35'sd8192) >>> 14);
    end

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) multiply_k1 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (operand_c),
    .b       (operand_ab),
    .product (k1)
  );

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k2 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (operand_a),
    .b       (operand_dc),
    .product (k2)
  );

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k3 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (operand_b),
    .b       (operand_cd),
    .product (k3)
  );

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value[20:15] != {6{value[20]}})
      return value[20] ? -16'sd32768 : 16'sd32767;
    return value[15:0];
  endfunction

  logic [1:0][15:0] trimmed_i;
  logic [1:0][15:0] trimmed_q;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      trimmed_i <= '0;
      trimmed_q <= '0;
    end else if (step[8] || step[10]) begin
      trimmed_i[step[10]] <= saturate(sum_re);
      trimmed_q[step[10]] <= saturate(sum_im);
    end

  // wire frame
  // Words 0 to 3 are I and Q of stream 2d, then of stream 2d+1. The clock
  // pair is high for words 0 and 1 and stays low between frames.
  logic [15:0] word;
  logic        clock_level;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      word <= '0;
      clock_level <= 1'b0;
    end else begin
      word <= '0;
      clock_level <= 1'b0;
      if (step[10]) begin
        word <= trimmed_i[0];
        clock_level <= 1'b1;
      end else if (step[11]) begin
        word <= trimmed_q[0];
        clock_level <= 1'b1;
      end else if (step[12])
        word <= trimmed_i[1];
      else if (step[13])
        word <= trimmed_q[1];
    end

  for (genvar k = 0; k < 4; k++) begin : data_pair
    ODDRX2F serializer (
      .SCLK (dpd_clk),
      .ECLK (dac_eclk),
      .RST  (dpd_rst),
      .D0   (word[4 * k]),
      .D1   (word[4 * k + 1]),
      .D2   (word[4 * k + 2]),
      .D3   (word[4 * k + 3]),
      .Q    (dac_data[k])
    );
  end

  ODDRX2F clock_pair (
    .SCLK (dpd_clk),
    .ECLK (dac_eclk),
    .RST  (dpd_rst),
    .D0   (clock_level),
    .D1   (clock_level),
    .D2   (clock_level),
    .D3   (clock_level),
    .Q    (dac_clock)
  );

endmodule
