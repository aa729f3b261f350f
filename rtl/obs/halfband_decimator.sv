module halfband_decimator
  import seginus_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // history u[m-10..m], newest first
  logic signed [15:0] history_i [11];
  logic signed [15:0] history_q [11];
  logic [2:0]         count;
  logic               newest_even, arrived;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 11; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      count       <= '0;
      newest_even <= 1'b0;
      arrived     <= 1'b0;
    end else begin
      arrived <= in_valid;
      if (in_valid) begin
        history_i[0] <= in_i;
        history_q[0] <= in_q;
        for (int k = 1; k < 11; k++) begin
          history_i[k] <= history_i[k-1];
          history_q[k] <= history_q[k-1];
        end
        newest_even <= ~newest_even;
        if (count != 3'd6)
          count <= count + 3'd1;
      end
    end
  end

  // v[j] is due once u[2j+5] is in, so the newest index is odd and at least 5
  logic fire;
  assign fire = arrived && !newest_even && count == 3'd6;

  // pre-adds held for the shared multipliers
  logic signed [16:0] pair_i [HB2_TAPS], pair_q [HB2_TAPS];
  logic signed [15:0] centre_i, centre_q;
  logic [1:0]         phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < HB2_TAPS; t++) begin
        pair_i[t] <= '0;
        pair_q[t] <= '0;
      end
      centre_i <= '0;
      centre_q <= '0;
      phase    <= '0;
    end else begin
      phase <= {phase[0], 1'b0};
      if (fire) begin
        for (int t = 0; t < HB2_TAPS; t++) begin
          pair_i[t] <= 17'(history_i[4-2*t]) + 17'(history_i[6+2*t]);
          pair_q[t] <= 17'(history_q[4-2*t]) + 17'(history_q[6+2*t]);
        end
        centre_i <= history_i[5];
        centre_q <= history_q[5];
        phase    <= 2'b01;
      end
    end
  end

  // i in the first cycle, q in the second, registered inside the multipliers
  logic signed [34:0] product [HB2_TAPS];
  logic signed [15:0] centre_early, centre_held;
  logic [1:0]         product_valid, product_is_q;

  logic signed [16:0] operand [HB2_TAPS];

  always_comb
    for (int t = 0; t < HB2_TAPS; t++)
      operand[t] = phase[0] ? pair_i[t] : pair_q[t];

  for (genvar t = 0; t < HB2_TAPS; t++) begin : g_tap
    dsp_multiply #(.A_WIDTH(17), .B_WIDTH(18)) multiply (
      .clk, .rst, .a(operand[t]), .b(hb2_coef(t)), .product(product[t])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_early  <= '0;
      centre_held   <= '0;
      product_valid <= '0;
      product_is_q  <= '0;
    end else begin
      centre_early  <= phase[0] ? centre_i : centre_q;
      centre_held   <= centre_early;
      product_valid <= {product_valid[0], phase[0] | phase[1]};
      product_is_q  <= {product_is_q[0], phase[1]};
    end
  end

  logic signed [37:0] sum;
  logic signed [19:0] shifted;

  always_comb begin
    sum = (38'(centre_held) <<< 17) + 38'(product[0]) + 38'(product[1]) + 38'(product[2]) + 38'sd131072;
    shifted = 20'(sum >>> 18);
  end

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)       return 16'h7fff;
    else if (value < -20'sd32768) return 16'h8000;
    else                          return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_i     <= '0;
      out_q     <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (product_valid[1] && !product_is_q[1])
        out_i <= saturate(shifted);
      if (product_valid[1] && product_is_q[1]) begin
        out_q     <= saturate(shifted);
        out_valid <= 1'b1;
      end
    end
  end

endmodule
