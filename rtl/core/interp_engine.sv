module interp_engine
  import seginus_pkg::*;
#(
  parameter int RATE  = 1,
  parameter int INDEX = 0,
  parameter int PHASE = 0
) (
  input  logic              loop_clk,
  input  logic              loop_rst,

  input  logic [3:0]        period_slot,
  input  logic [5:0]        inputs_seen,
  input  logic [3:0]        inputs_wrap,

  input  logic              raw_we,
  input  logic [3:0]        raw_addr,
  input  logic [31:0]       raw_wdata,

  input  logic              odd_we,
  input  logic [3:0]        odd_addr,
  input  logic [31:0]       odd_wdata,

  output logic              hb1_valid,
  output logic [3:0]        hb1_addr,
  output logic [31:0]       hb1_data,

  output logic [31:0]       result,
  output logic [31:0]       passed
);

  localparam int HB2_LAG = 8;

  // local slot
  logic [3:0] slot;
  if (PHASE == 0) begin : g_aligned
    assign slot = period_slot;
  end else begin : g_shifted
    assign slot = period_slot >= 4'(PHASE) ? period_slot - 4'(PHASE) : period_slot + 4'(12 - PHASE);
  end

  // newest own input index, taken at local slot 0 and held for the period
  logic signed [7:0] newest, newest_held;
  logic [3:0]        newest_wrap, newest_wrap_held;
  always_comb
    if (slot == 4'd0) begin
      newest = 8'(RATE) * ($signed({2'b00, inputs_seen}) - 8'sd1) + 8'(INDEX);
      newest_wrap = 4'(RATE) * (inputs_wrap - 4'd1) + 4'(INDEX);
    end else begin
      newest = newest_held;
      newest_wrap = newest_wrap_held;
    end

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      newest_held <= -8'sd1;
      newest_wrap_held <= '0;
    end else begin
      newest_held <= newest;
      newest_wrap_held <= newest_wrap;
    end

  // history memories, written in antenna order
  logic [31:0] raw_a [16];
  logic [31:0] raw_b [16];
  logic [31:0] odd   [16];

  always_ff @(posedge loop_clk)
    if (raw_we) begin
      raw_a[raw_addr] <= raw_wdata;
      raw_b[raw_addr] <= raw_wdata;
    end

  always_ff @(posedge loop_clk)
    if (odd_we)
      odd[odd_addr] <= odd_wdata;

  // operand schedule, distances back from the newest own input
  logic [3:0]         back_a, back_b, back_o;
  logic               use_odd, capture_u, capture_v;
  logic               first, last, hb1;
  logic signed [17:0] coef;

  always_comb begin
    back_a = '0;
    back_b = 4'(HB2_LAG);
    back_o = 4'(HB2_LAG + RATE);
    use_odd = 1'b0;
    capture_u = 1'b0;
    capture_v = 1'b0;
    first = 1'b0;
    last = 1'b0;
    hb1 = 1'b0;
    coef = '0;
    case (slot)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5: begin
        back_a = 4'd6 + slot;
        back_b = 4'd5 - slot;
        coef = hb1_coef(int'(slot));
        first = slot == 4'd0;
        last = slot == 4'd5;
        hb1 = 1'b1;
        capture_v = slot == 4'd3;
      end
      4'd6:  begin back_a = 4'd8; back_o = 4'd8; coef = hb2_coef(0); first = 1'b1; end
      4'd7:  begin back_a = 4'd7; back_o = 4'd9; coef = hb2_coef(1); end
      4'd8:  begin back_a = 4'd9; back_o = 4'd7; coef = hb2_coef(2); last = 1'b1; end
      4'd9:  begin back_a = 4'd7; back_o = 4'd8; coef = hb2_coef(0); first = 1'b1; capture_u = 1'b1; end
      4'd10: begin back_a = 4'd8; back_o = 4'd7; coef = hb2_coef(1); end
      4'd11: begin back_a = 4'd6; back_o = 4'd9; coef = hb2_coef(2); last = 1'b1; end
      default: ;
    endcase
    use_odd = !hb1;
  end

  // schedule registered ahead of the address stage
  logic signed [7:0]  s0_newest;
  logic [3:0]         s0_wrap, s0_back_a, s0_back_b, s0_back_o;
  logic               s0_odd, s0_cap_u, s0_cap_v, s0_first, s0_last, s0_hb1;
  logic signed [17:0] s0_coef;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      s0_newest <= -8'sd1;
      {s0_wrap, s0_back_a, s0_back_b, s0_back_o} <= '0;
      {s0_odd, s0_cap_u, s0_cap_v, s0_first, s0_last, s0_hb1} <= '0;
      s0_coef <= '0;
    end else begin
      s0_newest <= newest;
      s0_wrap <= newest_wrap;
      s0_back_a <= back_a;
      s0_back_b <= back_b;
      s0_back_o <= back_o;
      s0_odd <= use_odd;
      s0_cap_u <= capture_u;
      s0_cap_v <= capture_v;
      s0_first <= first;
      s0_last <= last;
      s0_hb1 <= hb1;
      s0_coef <= coef;
    end

  // raw_b serves the u capture and odd the v capture in the half of the
  // period where the products leave them free, so each memory has one read
  // address. Samples before the first input read as zero, and the selects
  // carry the validity of each read so that masking costs no logic of its own.
  // The engines of one variant run the same schedule, and the selects are
  // named as copies so that every engine keeps its own beside its data path.
  logic [3:0]         addr_a, addr_b, addr_o;
  logic               valid_a_replica, take_b_replica, take_o_replica, keep_u_replica, keep_v_replica;
  logic               s1_first, s1_last, s1_hb1, s1_capture_replica;
  logic signed [17:0] s1_coef;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      {valid_a_replica, take_b_replica, take_o_replica, keep_u_replica, keep_v_replica} <= '0;
      {s1_first, s1_last, s1_hb1, s1_capture_replica} <= '0;
      {addr_a, addr_b, addr_o} <= '0;
      s1_coef <= '0;
    end else begin
      logic valid_b, valid_o;
      valid_b = s0_newest >= $signed({4'd0, s0_back_b});
      valid_o = s0_newest >= $signed({4'd0, s0_back_o});
      addr_a <= s0_wrap - s0_back_a;
      addr_b <= s0_wrap - s0_back_b;
      addr_o <= s0_wrap - s0_back_o;
      valid_a_replica <= s0_newest >= $signed({4'd0, s0_back_a});
      take_b_replica <= !s0_odd && valid_b;
      take_o_replica <= s0_odd && valid_o;
      keep_u_replica <= s0_cap_u && valid_b;
      keep_v_replica <= s0_cap_v && valid_o;
      s1_first <= s0_first;
      s1_last <= s0_last;
      s1_hb1 <= s0_hb1;
      s1_capture_replica <= s0_cap_u || s0_cap_v;
      s1_coef <= s0_coef;
    end

  // operand read and pre-add
  logic [31:0] word_a, word_b, word_o, operand;
  assign word_a = raw_a[addr_a];
  assign word_b = raw_b[addr_b];
  assign word_o = odd[addr_o];
  assign operand = (take_b_replica ? word_b : '0) | (take_o_replica ? word_o : '0);

  logic [16:0] pair_i, pair_q;
  cfr_and_add #(.WIDTH(17)) pre_add_i (
    .a  (17'(signed'(operand[31:16]))),
    .b  (17'(signed'(word_a[31:16]))),
    .en (valid_a_replica),
    .sum(pair_i)
  );
  cfr_and_add #(.WIDTH(17)) pre_add_q (
    .a  (17'(signed'(operand[15:0]))),
    .b  (17'(signed'(word_a[15:0]))),
    .en (valid_a_replica),
    .sum(pair_q)
  );

  logic signed [16:0] sum_i, sum_q;
  logic               s2_first, s2_last, s2_hb1;
  logic [31:0]        captured;

  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      {s2_first, s2_last, s2_hb1} <= '0;
      captured <= '0;
    end else begin
      s2_first <= s1_first;
      s2_last <= s1_last;
      s2_hb1 <= s1_hb1;
      if (s1_capture_replica)
        captured <= (keep_u_replica ? word_b : '0) | (keep_v_replica ? word_o : '0);
    end

  // products, with the operand and product registers inside the multipliers
  logic signed [34:0] prod_i, prod_q;

  assign sum_i = signed'(pair_i);
  assign sum_q = signed'(pair_q);

  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(18)) multiply_i (.clk(loop_clk), .rst(loop_rst), .a(sum_i), .b(s1_coef), .product(prod_i));
  dsp_multiply #(.A_WIDTH(17), .B_WIDTH(18)) multiply_q (.clk(loop_clk), .rst(loop_rst), .a(sum_q), .b(s1_coef), .product(prod_q));

  logic               s3_first_replica, s3_last, s3_hb1;
  always_ff @(posedge loop_clk)
    if (loop_rst)
      {s3_first_replica, s3_last, s3_hb1} <= '0;
    else begin
      s3_first_replica <= s2_first;
      s3_last <= s2_last;
      s3_hb1 <= s2_hb1;
    end

  // accumulate from 2^16, the rounding constant, so that the result needs
  // only a shift. Sums stay below 2^34 in both stages.
  logic signed [34:0] acc_i, acc_q;
  logic               s4_done_replica, s4_hb1;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      acc_i <= '0;
      acc_q <= '0;
      s4_done_replica <= 1'b0;
      s4_hb1 <= 1'b0;
    end else begin
      acc_i <= (s3_first_replica ? 35'sd65536 : acc_i) + prod_i;
      acc_q <= (s3_first_replica ? 35'sd65536 : acc_q) + prod_q;
      s4_done_replica <= s3_last;
      s4_hb1 <= s3_hb1;
    end

  // shift and saturate
  function automatic logic [15:0] round_sat(input logic signed [17:0] shifted);
    if (shifted > 18'sd32767)
      return 16'h7fff;
    else if (shifted < -18'sd32768)
      return 16'h8000;
    else
      return shifted[15:0];
  endfunction

  logic       s5_hb1_done_replica;
  always_ff @(posedge loop_clk)
    if (loop_rst) begin
      result <= '0;
      s5_hb1_done_replica <= 1'b0;
    end else begin
      s5_hb1_done_replica <= s4_done_replica && s4_hb1;
      if (s4_done_replica)
        result <= {round_sat(acc_i[34:17]), round_sat(acc_q[34:17])};
    end

  assign hb1_valid = s5_hb1_done_replica;
  assign hb1_addr = newest_wrap - 4'd6;
  assign hb1_data = result;
  assign passed = captured;

endmodule
