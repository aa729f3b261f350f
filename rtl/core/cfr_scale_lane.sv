module cfr_scale_lane #(
  parameter int FIRST    = 0,
  parameter int ANTENNAS = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      in_tick,
  input  logic [31:0]               threshold_sq,
  input  logic [4:0]                shift,
  input  logic [ANTENNAS-1:0][33:0] power,
  input  logic [ANTENNAS-1:0][31:0] x,
  output logic [7:0]                index,
  input  logic [11:0]               scale,
  output logic [ANTENNAS-1:0][11:0] amp_i,
  output logic [ANTENNAS-1:0][11:0] amp_q
);

  localparam int COUNT = ANTENNAS - FIRST < 3 ? ANTENNAS - FIRST : 3;

  function automatic int pick(input logic [1:0] slot);
    int a;
    a = FIRST + int'(slot);
    return a < ANTENNAS ? a : ANTENNAS - 1;
  endfunction

  // own slot counter, which synthesis keeps apart from those of the other
  // lanes because it counts on its own feedback
  logic [1:0] phase;
  always_ff @(posedge clk)
    if (rst || in_tick || phase == 2'd2)
      phase <= '0;
    else
      phase <= phase + 2'd1;

  // second counter for the sample select, which would otherwise share the
  // fan-out of the power select
  logic [1:0] sample_phase;
  always_ff @(posedge clk)
    if (rst || in_tick || sample_phase == 2'd2)
      sample_phase <= '0;
    else
      sample_phase <= sample_phase + 2'd1;

  logic [1:0] tag [8];
  always_ff @(posedge clk)
    if (rst)
      for (int k = 0; k < 8; k++)
        tag[k] <= '0;
    else begin
      tag[0] <= phase;
      for (int k = 1; k < 8; k++)
        tag[k] <= tag[k-1];
    end

  // min(255, value >> k) shifts only the low eight bits, stage by stage, and
  // takes the clamp from the OR of the bits from k + 8 upwards
  function automatic logic [7:0] clamp_shift(input logic [33:0] value, input logic [4:0] k);
    logic [22:0] by16;
    logic [14:0] by8;
    logic [10:0] by4;
    logic [8:0]  by2;
    logic [7:0]  by1;
    logic [41:0] above;
    by16 = k[4] ? 23'(value[33:16]) : value[22:0];
    by8 = k[3] ? by16[22:8] : by16[14:0];
    by4 = k[2] ? by8[14:4] : by8[10:0];
    by2 = k[1] ? by4[10:2] : by4[8:0];
    by1 = k[0] ? by2[8:1] : by2[7:0];
    above[41] = 1'b0;
    for (int b = 40; b >= 0; b--)
      above[b] = above[b+1] | (b < 34 ? value[b] : 1'b0);
    return above[6'(k) + 6'd8] ? 8'd255 : by1;
  endfunction

  logic [33:0] sel_power, excess;
  logic [31:0] x1, x2, x3, x4, x5;

  // a local copy of the threshold, which sits at the pass's decode, up to
  // 107 tiles away; it is written only while the pass is idle
  logic [31:0] threshold_replica;
  always_ff @(posedge clk)
    if (rst)
      threshold_replica <= '0;
    else
      threshold_replica <= threshold_sq;

  always_ff @(posedge clk)
    if (rst) begin
      sel_power <= '0;
      {x1, x2, x3, x4, x5} <= '0;
      excess <= '0;
      index <= '0;
    end else begin
      sel_power <= power[pick(phase)];
      x1 <= x[pick(sample_phase)];
      excess <= sel_power - {2'b00, threshold_replica};
      x2 <= x1;
      index <= clamp_shift(excess, shift);
      x3 <= x2;
      x4 <= x3;
      x5 <= x4;
    end

  // the table read sits between index and s_held
  logic [11:0]        s_held;
  logic signed [15:0] mul_i, mul_q;
  logic signed [12:0] mul_s;
  logic signed [28:0] prod_i, prod_q;
  logic [11:0]        round_i, round_q;

  assign mul_i = signed'(x5[31:16]);
  assign mul_q = signed'(x5[15:0]);
  assign mul_s = signed'({1'b0, s_held});

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(13)) multiply_i (.clk(clk), .rst(rst), .a(mul_i), .b(mul_s), .product(prod_i));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(13)) multiply_q (.clk(clk), .rst(rst), .a(mul_q), .b(mul_s), .product(prod_q));

  function automatic logic [11:0] round12(input logic signed [28:0] value);
    logic signed [28:0] shifted;
    shifted = (value + 29'sd32768) >>> 16;
    if (shifted > 29'sd2047)
      return 12'h7ff;
    else if (shifted < -29'sd2048)
      return 12'h800;
    else
      return shifted[11:0];
  endfunction

  always_ff @(posedge clk)
    if (rst) begin
      s_held <= '0;
      {round_i, round_q} <= '0;
      amp_i <= '0;
      amp_q <= '0;
    end else begin
      s_held <= scale;
      round_i <= round12(prod_i);
      round_q <= round12(prod_q);
      for (int slot = 0; slot < COUNT; slot++)
        if (tag[7] == 2'(slot)) begin
          amp_i[FIRST + slot] <= round_i;
          amp_q[FIRST + slot] <= round_q;
        end
    end

endmodule
