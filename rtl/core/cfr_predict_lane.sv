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
      sel_g0 <= gain0[pick(phase)];
      sel_g1 <= gain1[pick(phase)];
    end

  // three-multiplier form per tap
  logic signed [16:0] sum_ab0, sum_ab1, c0, c1;
  logic signed [17:0] dmc0, dmc1, cpd0, cpd1;
  logic signed [15:0] a0, b0, a1, b1;

  always_ff @(posedge clk)
    if (rst) begin
      {sum_ab0, sum_ab1, c0, c1} <= '0;
      {dmc0, dmc1, cpd0, cpd1} <= '0;
      {a0, b0, a1, b1} <= '0;
    end else begin
      a0 <= signed'(sel_x[31:16]);
      b0 <= signed'(sel_x[15:0]);
      sum_ab0 <= 17'(signed'(sel_x[31:16])) + 17'(signed'(sel_x[15:0]));
      c0 <= signed'(sel_g0[33:17]);
      dmc0 <= 18'(signed'(sel_g0[16:0])) - 18'(signed'(sel_g0[33:17]));
      cpd0 <= 18'(signed'(sel_g0[33:17])) + 18'(signed'(sel_g0[16:0]));
      a1 <= signed'(sel_older[31:16]);
      b1 <= signed'(sel_older[15:0]);
      sum_ab1 <= 17'(signed'(sel_older[31:16])) + 17'(signed'(sel_older[15:0]));
      c1 <= signed'(sel_g1[33:17]);
      dmc1 <= 18'(signed'(sel_g1[16:0])) - 18'(signed'(sel_g1[33:17]));
      cpd1 <= 18'(signed'(sel_g1[33:17])) + 18'(signed'(sel_g1[16:0]));
    end

  logic signed [33:0] k1_0, k2_0, k3_0, k1_1, k2_1, k3_1;
  always_ff @(posedge clk)
    if (rst)
      {k1_0, k2_0, k3_0, k1_1, k2_1, k3_1} <= '0;
    else begin
      k1_0 <= c0 * sum_ab0;
      k2_0 <= a0 * dmc0;
      k3_0 <= b0 * cpd0;
      k1_1 <= c1 * sum_ab1;
      k2_1 <= a1 * dmc1;
      k3_1 <= b1 * cpd1;
    end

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
  logic [33:0]        sq_i, sq_q;
  logic [33:0]        power;
  always_ff @(posedge clk)
    if (rst) begin
      {p_i, p_q} <= '0;
      {sq_i, sq_q} <= '0;
      power <= '0;
    end else begin
      p_i <= round17(re);
      p_q <= round17(im);
      sq_i <= 34'(p_i * p_i);
      sq_q <= 34'(p_q * p_q);
      power <= sq_i + sq_q;
    end

  always_ff @(posedge clk)
    if (rst)
      power_new <= '0;
    else
      for (int slot = 0; slot < 3; slot++)
        if (FIRST + slot < STREAMS && tag[7] == 2'(slot))
          power_new[FIRST + slot] <= power;

endmodule
