module cfr_predict_lane
  import seginus_pkg::*;
#(
  parameter int FIRST = 0
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     in_tick,
  input  logic [STREAMS-1:0][31:0] x,
  input  logic [STREAMS-1:0][31:0] x_older,
  input  logic [STREAMS-1:0][33:0] gain0,
  input  logic [STREAMS-1:0][33:0] gain1,
  output logic [STREAMS-1:0][33:0] power_new
);

  function automatic int pick(input logic [1:0] slot);
    int s;
    s = FIRST + int'(slot);
    return s < STREAMS ? s : STREAMS - 1;
  endfunction

  // own slot counter, which synthesis keeps apart from those of the other
  // lanes because it counts on its own feedback
  logic [1:0] phase;
  always_ff @(posedge clk)
    if (rst || in_tick || phase == 2'd2)
      phase <= '0;
    else
      phase <= phase + 2'd1;

  // second counter for the gain selects, which would otherwise share the
  // fan-out of the sample selects
  logic [1:0] gain_phase;
  always_ff @(posedge clk)
    if (rst || in_tick || gain_phase == 2'd2)
      gain_phase <= '0;
    else
      gain_phase <= gain_phase + 2'd1;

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

  logic [31:0] sel_x, sel_older;
  logic [33:0] sel_g0, sel_g1;
  always_ff @(posedge clk)
    if (rst) begin
      sel_x <= '0;
      sel_older <= '0;
      sel_g0 <= '0;
      sel_g1 <= '0;
    end else begin
      sel_x <= x[pick(phase)];
      sel_older <= x_older[pick(phase)];
      sel_g0 <= gain0[pick(gain_phase)];
      sel_g1 <= gain1[pick(gain_phase)];
    end

  // three-multiplier form per tap, with the operand and product registers
  // inside the multipliers
  logic signed [16:0] sum_ab0, sum_ab1, c0, c1;
  logic signed [17:0] dmc0, dmc1, cpd0, cpd1;
  logic signed [15:0] a0, b0, a1, b1;

  always_comb begin
    a0 = signed'(sel_x[31:16]);
    b0 = signed'(sel_x[15:0]);
    sum_ab0 = 17'(signed'(sel_x[31:16])) + 17'(signed'(sel_x[15:0]));
    c0 = signed'(sel_g0[33:17]);
    dmc0 = 18'(signed'(sel_g0[16:0])) - 18'(signed'(sel_g0[33:17]));
    cpd0 = 18'(signed'(sel_g0[33:17])) + 18'(signed'(sel_g0[16:0]));
    a1 = signed'(sel_older[31:16]);
    b1 = signed'(sel_older[15:0]);
    sum_ab1 = 17'(signed'(sel_older[31:16])) + 17'(signed'(sel_older[15:0]));
    c1 = signed'(sel_g1[33:17]);
    dmc1 = 18'(signed'(sel_g1[16:0])) - 18'(signed'(sel_g1[33:17]));
    cpd1 = 18'(signed'(sel_g1[33:17])) + 18'(signed'(sel_g1[16:0]));
  end

  logic signed [33:0] k1_0, k2_0, k3_0, k1_1, k2_1, k3_1;

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) multiply_k1_0 (.clk(clk), .rst(rst), .a(c0), .b(sum_ab0), .product(k1_0));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k2_0 (.clk(clk), .rst(rst), .a(a0), .b(dmc0), .product(k2_0));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k3_0 (.clk(clk), .rst(rst), .a(b0), .b(cpd0), .product(k3_0));
  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) multiply_k1_1 (.clk(clk), .rst(rst), .a(c1), .b(sum_ab1), .product(k1_1));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k2_1 (.clk(clk), .rst(rst), .a(a1), .b(dmc1), .product(k2_1));
  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k3_1 (.clk(clk), .rst(rst), .a(b1), .b(cpd1), .product(k3_1));

  logic signed [34:0] re0, im0, re1, im1;
  logic signed [35:0] re, im;
  always_ff @(posedge clk)
    if (rst) begin
      {re0, im0, re1, im1} <= '0;
      {re, im} <= '0;
    end else begin
      re0 <= 35'(k1_0) - 35'(k3_0);
      im0 <= 35'(k1_0) + 35'(k2_0);
      re1 <= 35'(k1_1) - 35'(k3_1);
      im1 <= 35'(k1_1) + 35'(k2_1);
      re <= 36'(re0) + 36'(re1);
      im <= 36'(im0) + 36'(im1);
    end

  // (v + 2^13) >>> 14 taken as ((v >>> 13) + 1) >>> 1
  function automatic logic signed [16:0] round17(input logic signed [35:0] value);
    logic signed [23:0] half;
    logic signed [23:0] rounded;
    half = 24'(value >>> 13) + 24'sd1;
    rounded = half >>> 1;
    if (rounded > 24'sd65535)
      return 17'sd65535;
    else if (rounded < -24'sd65536)
      return -17'sd65536;
    else
      return rounded[16:0];
  endfunction

  logic signed [16:0] p_i, p_q;
  logic signed [33:0] sq_i, sq_q;
  logic [33:0]        power;

  assign p_i = round17(re);
  assign p_q = round17(im);

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) square_i (.clk(clk), .rst(rst), .a(p_i), .b(p_i), .product(sq_i));
  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) square_q (.clk(clk), .rst(rst), .a(p_q), .b(p_q), .product(sq_q));

  always_ff @(posedge clk)
    if (rst)
      power <= '0;
    else
      power <= sq_i + sq_q;

  always_ff @(posedge clk)
    if (rst)
      power_new <= '0;
    else
      for (int slot = 0; slot < 3; slot++)
        if (FIRST + slot < STREAMS && tag[7] == 2'(slot))
          power_new[FIRST + slot] <= power;

endmodule
