module cfr_pulse_mult (
  input  logic               clk,
  input  logic               rst,
  input  logic signed [11:0] c,
  input  logic        [11:0] h,
  output logic signed [23:0] product
);

  logic [15:0] row_c;
  assign row_c = 16'(c);

  // four chains of three rows of h, the row of h[11] subtracted, so that no
  // more than two carry chains follow each other in either stage
  logic [3:0][15:0] chain;

  for (genvar g = 0; g < 4; g++) begin : g_chain
    // row k leaves the k bits below it unchanged, so its adder starts at bit k
    logic [15:0] first, step1, step2;

    assign first = h[3*g] ? row_c : 16'd0;
    assign step1[0] = first[0];
    assign step2[1:0] = step1[1:0];

    cfr_and_add #(.WIDTH(15)) add1 (.a(first[15:1]), .b(row_c[14:0]), .en(h[3*g+1]), .sum(step1[15:1]));
    cfr_and_add #(.WIDTH(14), .SUBTRACT(g == 3)) add2 (
      .a(step1[15:2]), .b(row_c[13:0]), .en(h[3*g+2]), .sum(step2[15:2])
    );

    always_ff @(posedge clk)
      if (rst)
        chain[g] <= '0;
      else
        chain[g] <= step2;
  end

  // chain g carries weight 8^g. Chains 0 and 1 and chains 2 and 3 are added
  // in pairs, then the pair sums 64 apart, and the low bits of each sum pass
  // through.
  logic [16:0] low, high;
  logic [17:0] top;

  cfr_and_add #(.WIDTH(17)) combine_low (
    .a  (17'(signed'(chain[0][15:3]))),
    .b  (17'(signed'(chain[1]))),
    .en (1'b1),
    .sum(low)
  );

  cfr_and_add #(.WIDTH(17)) combine_high (
    .a  (17'(signed'(chain[2][15:3]))),
    .b  (17'(signed'(chain[3]))),
    .en (1'b1),
    .sum(high)
  );

  cfr_and_add #(.WIDTH(18)) combine_top (
    .a  (18'(signed'(low[16:3]))),
    .b  ({high[14:0], chain[2][2:0]}),
    .en (1'b1),
    .sum(top)
  );

  always_ff @(posedge clk)
    if (rst)
      product <= '0;
    else
      product <= {top, low[2:0], chain[0][2:0]};

endmodule
