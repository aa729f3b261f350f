module dac_formatter (
  input  logic                   dpd_clk,
  input  logic                   dpd_rst,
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

  // input capture
  logic [1:0][15:0] held_i;
  logic [1:0][15:0] held_q;
  logic [11:0]      step;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      held_i <= '0;
      held_q <= '0;
      step <= '0;
    end else begin
      step <= {step[10:0], strobe};
      if (strobe) begin
        held_i <= in_i;
        held_q <= in_q;
      end
    end

  // mute ramp, (y * r + 16) >>> 5 with r in 0..32, one word per cycle
  function automatic logic signed [15:0] ramp(input logic signed [15:0] value, input logic [5:0] gain);
    logic signed [21:0] sum;
    if (gain[5])
      return value;
    sum = 22'sd16;
    for (int k = 0; k < 5; k++)
      if (gain[k])
        sum += 22'(value) <<< k;
    return 16'(sum >>> 5);
  endfunction

  logic [1:0]         ramp_word;
  logic signed [15:0] ramp_input;
  logic signed [15:0] ramped;
  logic signed [15:0] ramped_i;

  always_comb begin
    ramp_word = '0;
    for (int k = 1; k < 4; k++)
      if (step[k])
        ramp_word = 2'(k);
    case (ramp_word)
      2'd0:    ramp_input = held_i[0];
      2'd1:    ramp_input = held_q[0];
      2'd2:    ramp_input = held_i[1];
      default: ramp_input = held_q[1];
    endcase
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      ramped <= '0;
      ramped_i <= '0;
    end else begin
      ramped <= ramp(ramp_input, ramp_gain);
      ramped_i <= ramped;
    end

  // trim, three multipliers shared by the two streams
  logic               trim_slot;
  logic signed [15:0] product_a;
  logic signed [15:0] product_b;
  logic signed [16:0] product_ab;
  logic signed [16:0] product_c;
  logic signed [17:0] product_dc;
  logic signed [17:0] product_cd;
  logic signed [33:0] k1;
  logic signed [33:0] k2;
  logic signed [33:0] k3;
  logic signed [33:0] k1_held;
  logic signed [33:0] k2_held;
  logic signed [33:0] k3_held;
  logic signed [20:0] sum_re;
  logic signed [20:0] sum_im;

  assign trim_slot = step[4];

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      product_a <= '0;
      product_b <= '0;
      product_ab <= '0;
      product_c <= '0;
      product_dc <= '0;
      product_cd <= '0;
      k1 <= '0;
      k2 <= '0;
      k3 <= '0;
      k1_held <= '0;
      k2_held <= '0;
      k3_held <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      product_a <= ramped_i;
      product_b <= ramped;
      product_ab <= 17'(ramped_i) + 17'(ramped);
      product_c <= trim_i[trim_slot];
      product_dc <= 18'(signed'(trim_q[trim_slot])) - 18'(signed'(trim_i[trim_slot]));
      product_cd <= 18'(signed'(trim_i[trim_slot])) + 18'(signed'(trim_q[trim_slot]));

      k1 <= product_c * product_ab;
      k2 <= product_a * product_dc;
      k3 <= product_b * product_cd;

      // one more stage so that the product registers can sit by the multiplier
      k1_held <= k1;
      k2_held <= k2;
      k3_held <= k3;

      sum_re <= 21'((35'(k1_held) - 35'(k3_held) + 35'sd8192) >>> 14);
      sum_im <= 21'((35'(k1_held) + 35'(k2_held) + 35'sd8192) >>> 14);
    end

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
    end else if (step[6] || step[8]) begin
      trimmed_i[step[8]] <= saturate(sum_re);
      trimmed_q[step[8]] <= saturate(sum_im);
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
      if (step[8]) begin
        word <= trimmed_i[0];
        clock_level <= 1'b1;
      end else if (step[9]) begin
        word <= trimmed_q[0];
        clock_level <= 1'b1;
      end else if (step[10])
        word <= trimmed_i[1];
      else if (step[11])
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
