module dpd_stream (
  input  logic                   dpd_clk,
  input  logic                   dpd_rst,

  input  logic                   start,
  input  logic                   bank,
  input  logic [3:0][15:0]       tap_i,
  input  logic [3:0][15:0]       tap_q,
  input  logic [3:0][7:0]        tap_address,

  input  logic                   host_clk,
  input  logic [3:0]             table_write,
  input  logic [8:0]             table_address,
  input  logic [33:0]            table_data,

  output logic                   out_valid,
  output logic signed [15:0]     out_i,
  output logic signed [15:0]     out_q
);

  localparam logic [33:0] UNITY = {17'sd16384, 17'sd0};

  // tap slots
  // Tap k is handled in cycle k after start, while the history is still
  // stable. Each table answers only in its own slot and the others read as
  // zero through the output reset, so an OR replaces the gain mux.
  logic [2:0] slot;
  logic [10:0] stage_valid;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      slot <= '0;
      stage_valid <= '0;
    end else begin
      slot <= {slot[1:0], start};
      stage_valid <= {stage_valid[9:0], start};
    end

  logic [3:0] active;

  assign active = {slot[2:0], start};

  // gain tables, {I, Q} at {bank, index}
  logic [3:0][33:0] table_read;

  for (genvar m = 0; m < 4; m++) begin : gain_table
    logic [33:0] gains [512];

    initial
      for (int k = 0; k < 512; k++)
        gains[k] = (m == 0) ? UNITY : '0;

    always_ff @(posedge host_clk)
      if (table_write[m])
        gains[table_address] <= table_data;

    always_ff @(posedge dpd_clk)
      if (!active[m])
        table_read[m] <= '0;
      else
        table_read[m] <= gains[{bank, tap_address[m]}];
  end

  // the table outputs are registered before the OR because the EBR has no
  // output register here and its clock-to-out is over 4 ns
  logic [3:0][33:0] table_held;
  logic [33:0]      gain;

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      table_held <= '0;
    else
      table_held <= table_read;

  assign gain = table_held[0] | table_held[1] | table_held[2] | table_held[3];

  logic [1:0] sample_slot;

  always_comb begin
    sample_slot = '0;
    for (int k = 1; k < 4; k++)
      if (active[k])
        sample_slot = 2'(k);
  end

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;
  logic signed [15:0] waiting_i;
  logic signed [15:0] waiting_q;
  logic signed [16:0] gain_i;
  logic signed [16:0] gain_q;

  // complex product, three multipliers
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
  logic signed [34:0] part_re;
  logic signed [34:0] part_im;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      sample_i <= '0;
      sample_q <= '0;
      aligned_i <= '0;
      aligned_q <= '0;
      waiting_i <= '0;
      waiting_q <= '0;
      gain_i <= '0;
      gain_q <= '0;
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
      part_re <= '0;
      part_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
    end else begin
      sample_i <= tap_i[sample_slot];
      sample_q <= tap_q[sample_slot];

      waiting_i <= sample_i;
      waiting_q <= sample_q;
      aligned_i <= waiting_i;
      aligned_q <= waiting_q;
      gain_i <= gain[33:17];
      gain_q <= gain[16:0];

      product_a <= aligned_i;
      product_b <= aligned_q;
      product_ab <= 17'(aligned_i) + 17'(aligned_q);
      product_c <= gain_i;
      product_dc <= 18'(gain_q) - 18'(gain_i);
      product_cd <= 18'(gain_i) + 18'(gain_q);

      k1 <= product_c * product_ab;
      k2 <= product_a * product_dc;
      k3 <= product_b * product_cd;

      // one more stage so that the product registers can sit by the multiplier
      k1_held <= k1;
      k2_held <= k2;
      k3_held <= k3;

      part_re <= 35'(k1_held) - 35'(k3_held);
      part_im <= 35'(k1_held) + 35'(k2_held);

      // the rounding constant seeds each sum
      sum_re <= (stage_valid[6] ? 37'sd8192 : sum_re) + 37'(part_re);
      sum_im <= (stage_valid[6] ? 37'sd8192 : sum_im) + 37'(part_im);
    end

  // round and saturate
  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value[22:15] != {8{value[22]}})
      return value[22] ? -16'sd32768 : 16'sd32767;
    return value[15:0];
  endfunction

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      out_valid <= 1'b0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= stage_valid[10];
      if (stage_valid[10]) begin
        out_i <= saturate(sum_re[36:14]);
        out_q <= saturate(sum_im[36:14]);
      end
    end

endmodule
