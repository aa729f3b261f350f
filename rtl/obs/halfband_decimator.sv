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

  // history u[m-9..m], newest first
  logic signed [15:0] history_i [10];
  logic signed [15:0] history_q [10];
  logic [2:0]         count;
  logic               newest_even;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 10; k++) begin
        history_i[k] <= '0;
        history_q[k] <= '0;
      end
      count       <= '0;
      newest_even <= 1'b0;
    end else if (in_valid) begin
      history_i[0] <= in_i;
      history_q[0] <= in_q;
      for (int k = 1; k < 10; k++) begin
        history_i[k] <= history_i[k-1];
        history_q[k] <= history_q[k-1];
      end
      newest_even <= ~newest_even;
      if (count != 3'd6)
        count <= count + 3'd1;
    end
  end

  // The pre-adds take the arriving sample straight from the input, a cycle
  // ahead of the history. That cycle pays for the two-cycle sum at the end,
  // so the stage keeps its latency of four cycles.
  logic signed [15:0] window_i [11];
  logic signed [15:0] window_q [11];

  always_comb begin
    window_i[0] = in_i;
    window_q[0] = in_q;
    for (int k = 1; k < 11; k++) begin
      window_i[k] = history_i[k-1];
      window_q[k] = history_q[k-1];
    end
  end

  // v[j] is due once u[2j+5] arrives, so that index is odd and at least 5
  logic fire;
  assign fire = in_valid && newest_even && count >= 3'd5;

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
          pair_i[t] <= 17'(window_i[4-2*t]) + 17'(window_i[6+2*t]);
          pair_q[t] <= 17'(window_q[4-2*t]) + 17'(window_q[6+2*t]);
        end
        centre_i <= window_i[5];
        centre_q <= window_q[5];
        phase    <= 2'b01;
      end
    end
  end

  // i in the first cycle, q in the second, registered inside the multipliers
  logic signed [34:0] product [HB2_TAPS];
  logic signed [15:0] centre_early;
  logic signed [16:0] centre_rounded;
  logic [2:0]         product_valid, product_is_q;

  logic signed [16:0] operand [HB2_TAPS];

  always_comb
    for (int t = 0; t < HB2_TAPS; t++)
      operand[t] = phase[0] ? pair_i[t] : pair_q[t];

  for (genvar t = 0; t < HB2_TAPS; t++) begin : g_tap
    dsp_multiply #(.A_WIDTH(17), .B_WIDTH(18)) multiply (
      .clk, .rst, .a(operand[t]), .b(hb2_coef(t)), .product(product[t])
    );
  end

  // (centre << 17) + 2^17 is the centre plus one, shifted
  always_ff @(posedge clk) begin
    if (rst) begin
      centre_early   <= '0;
      centre_rounded <= '0;
      product_valid  <= '0;
      product_is_q   <= '0;
    end else begin
      centre_early   <= phase[0] ? centre_i : centre_q;
      centre_rounded <= 17'(centre_early) + 17'sd1;
      product_valid  <= {product_valid[1:0], phase[0] | phase[1]};
      product_is_q   <= {product_is_q[1:0], phase[1]};
    end
  end

  // sum in two cycles
  logic signed [37:0] partial_low, partial_high, sum;
  logic signed [19:0] shifted;

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_low  <= '0;
      partial_high <= '0;
    end else begin
      partial_low  <= 38'(product[0]) + 38'(product[1]);
      partial_high <= 38'(product[2]) + (38'(centre_rounded) <<< 17);
    end
  end

  always_comb begin
    sum     = partial_low + partial_high;
    shifted = 20'(sum >>> 18);
  end

  // range test on the top bits, so no second carry chain follows the sum
  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value[19:15] == 5'b00000 || value[19:15] == 5'b11111) return value[15:0];
    else if (value[19])                                      return 16'h8000;
    else                                                     return 16'h7fff;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_i     <= '0;
      out_q     <= '0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      if (product_valid[2] && !product_is_q[2])
        out_i <= saturate(shifted);
      if (product_valid[2] && product_is_q[2]) begin
        out_q     <= saturate(shifted);
        out_valid <= 1'b1;
      end
    end
  end

endmodule
