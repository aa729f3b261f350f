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

  output logic signed [15:0]     out_i,
  output logic signed [15:0]     out_q,
  output logic signed [15:0]     observe_i,
  output logic signed [15:0]     observe_q
);

  localparam logic [33:0] UNITY = {17'sd16384, 17'sd0};

  // tap slots
  // Tap k is read in cycle k after start, while the history is still
  // stable, and its table word is held two cycles later. Every other held
  // word is cleared, so an OR replaces the gain mux. The slot and valid
  // chains are named as replicas so that every engine keeps its own and they
  // are not merged into one net that crosses the device.
  logic [4:0]  slot_replica;
  logic [13:0] valid_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      slot_replica <= '0;
      valid_replica <= '0;
    end else begin
      slot_replica <= {slot_replica[3:0], start};
      valid_replica <= {valid_replica[12:0], start};
    end

  // gain tables, {I, Q} at {bank, index}
  logic [3:0][33:0] table_read;

  for (genvar m = 0; m < 4; m++) begin : gain_table
    dpd_table #(.FILL(m == 0 ? UNITY : '0)) gains (
      .host_clk,
      .write         (table_write[m]),
      .write_address (table_address),
      .write_data    (table_data),
      .dpd_clk,
      .read_address  ({bank, tap_address[m]}),
      .read_data     (table_read[m])
    );
  end

  // Each table output has its own register and nothing else on its net, and
  // the OR of the four is registered a cycle later, so the EBRs of one engine
  // may be placed far apart.
  logic [3:0][33:0] table_held;
  logic [33:0]      gain;

  for (genvar m = 0; m < 4; m++) begin : held
    always_ff @(posedge dpd_clk)
      if (!slot_replica[m + 1])
        table_held[m] <= '0;
      else
        table_held[m] <= table_read[m];
  end

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      gain <= '0;
    else
      gain <= table_held[0] | table_held[1] | table_held[2] | table_held[3];

  // sample select, registered from the slot one cycle ahead
  logic [1:0] sample_slot_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst)
      sample_slot_replica <= '0;
    else if (slot_replica[1])
      sample_slot_replica <= 2'd3;
    else if (slot_replica[0])
      sample_slot_replica <= 2'd2;
    else if (start)
      sample_slot_replica <= 2'd1;
    else
      sample_slot_replica <= '0;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;
  logic signed [15:0] queued_i;
  logic signed [15:0] queued_q;
  logic signed [15:0] waiting_i;
  logic signed [15:0] waiting_q;
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [16:0] aligned_ab;
  logic signed [16:0] gain_i;
  logic signed [17:0] gain_dc;
  logic signed [17:0] gain_cd;

  // complex product, three multipliers
  // The multipliers sit in their own DSP row, so each product is relayed by
  // one register on its way back before the register the sums read.
  logic signed [33:0] k1;
  logic signed [33:0] k2;
  logic signed [33:0] k3;
  logic signed [33:0] k1_relay;
  logic signed [33:0] k2_relay;
  logic signed [33:0] k3_relay;
  logic signed [33:0] k1_held;
  logic signed [33:0] k2_held;
  logic signed [33:0] k3_held;
  logic signed [34:0] part_re;
  logic signed [34:0] part_im;
  logic signed [36:0] sum_re;
  logic signed [36:0] sum_im;
  logic               seed_re_replica;
  logic               seed_im_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      sample_i <= '0;
      sample_q <= '0;
      aligned_i <= '0;
      aligned_q <= '0;
      aligned_ab <= '0;
      queued_i <= '0;
      queued_q <= '0;
      waiting_i <= '0;
      waiting_q <= '0;
      delayed_i <= '0;
      delayed_q <= '0;
      gain_i <= '0;
      gain_dc <= '0;
      gain_cd <= '0;
      k1_relay <= '0;
      k2_relay <= '0;
      k3_relay <= '0;
      k1_held <= '0;
      k2_held <= '0;
      k3_held <= '0;
      part_re <= '0;
      part_im <= '0;
      sum_re <= '0;
      sum_im <= '0;
      seed_re_replica <= 1'b0;
      seed_im_replica <= 1'b0;
    end else begin
      sample_i <= tap_i[sample_slot_replica];
      sample_q <= tap_q[sample_slot_replica];

      queued_i <= sample_i;
      queued_q <= sample_q;
      waiting_i <= queued_i;
      waiting_q <= queued_q;
      delayed_i <= waiting_i;
      delayed_q <= waiting_q;
      aligned_i <= delayed_i;
      aligned_q <= delayed_q;
      aligned_ab <= 17'(delayed_i) + 17'(delayed_q);
      gain_i <= gain[33:17];
      gain_dc <= 18'(signed'(gain[16:0])) - 18'(signed'(gain[33:17]));
      gain_cd <= 18'(signed'(gain[33:17])) + 18'(signed'(gain[16:0]));

      k1_relay <= k1;
      k2_relay <= k2;
      k3_relay <= k3;
      k1_held <= k1_relay;
      k2_held <= k2_relay;
      k3_held <= k3_relay;

      part_re <= 35'(k1_held) - 35'(k3_held);
      part_im <= 35'(k1_held) + 35'(k2_held);

      // the rounding constant seeds each sum, one select copy per sum
      seed_re_replica <= valid_replica[8];
      seed_im_replica <= valid_replica[8];
      sum_re <= (seed_re_replica ? 37'sd8192 : sum_re) + 37'(part_re);
      sum_im <= (seed_im_replica ? 37'sd8192 : sum_im) + 37'(part_im);
    end

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(17)) multiply_k1 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (gain_i),
    .b       (aligned_ab),
    .product (k1)
  );

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k2 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (aligned_i),
    .b       (gain_dc),
    .product (k2)
  );

  dsp_multiply #(.A_WIDTH(16), .B_WIDTH(18)) multiply_k3 (
    .clk     (dpd_clk),
    .rst     (dpd_rst),
    .a       (aligned_q),
    .b       (gain_cd),
    .product (k3)
  );

  // round and saturate
  function automatic logic signed [15:0] saturate(input logic signed [22:0] value);
    if (value[22:15] != {8{value[22]}})
      return value[22] ? -16'sd32768 : 16'sd32767;
    return value[15:0];
  endfunction

  // The output register has twins for the DAC formatters and the
  // observation reference. Both carry the replica name, because synthesis
  // merges a kept register with a twin that is not kept.
  logic signed [15:0] dac_i_replica;
  logic signed [15:0] dac_q_replica;
  logic signed [15:0] observe_i_replica;
  logic signed [15:0] observe_q_replica;

  always_ff @(posedge dpd_clk)
    if (dpd_rst) begin
      dac_i_replica <= '0;
      dac_q_replica <= '0;
      observe_i_replica <= '0;
      observe_q_replica <= '0;
    end else if (valid_replica[13]) begin
      dac_i_replica <= saturate(sum_re[36:14]);
      dac_q_replica <= saturate(sum_im[36:14]);
      observe_i_replica <= saturate(sum_re[36:14]);
      observe_q_replica <= saturate(sum_im[36:14]);
    end

  assign out_i = dac_i_replica;
  assign out_q = dac_q_replica;
  assign observe_i = observe_i_replica;
  assign observe_q = observe_q_replica;

endmodule
